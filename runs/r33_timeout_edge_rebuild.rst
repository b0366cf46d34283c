Frozen block built again with the timeout record change and scan_en timed: runs r33 to r37
==========================================================================================

Two faults needed a new layout. The ID tracker's read and write scans decided a timeout on the response beat of one edge and stamped the record with the next edge, so a READY or completion on the edge that the record named lost to the timeout, against the interface document's section Held IDs. Both records now take ``cycle_last`` (the plan, section RTL freeze). The shift mode held ``scan_en`` at 1 by case analysis, so no signed mode timed it, although it drives the SE pin of every scan flip-flop and clock gate. It is now free in shift with the scan budget of 0 to 5.0 ns, like ``scan_in``, and the hand-off models carry its arcs.

The block was built with one ``make signoff`` in a fresh clone of commit 7213a3c with an empty build folder, at 8 threads. The later commits of this landing change the testbench, the reference model, documents, comments of flow scripts and the hand-off scripts, which no layout stage reads.

Tests of the timeout change
---------------------------

The bench's timeouts run sweeps a READY, and then a completion, across the scan's decision (ages 62 to 136, 38 trials a side) and checks each against the rule. On the tracker before the change it fails::

   READY at the decision: READY of read ID 16 at edge 28469 (age 66), decision edge 28469: timeout record at edge 28469,
   1 unexpected_ready, no SEND and 0 ready_late; expected no timeout record, a SEND and 1 ready_late

The write sweep alone fails the same way on write ID 14 (edge 1756). On the changed tracker every run passes, with 11 READYs and 11 completions on the decision edge. The reference model now also ends a timeout record's window one edge before the READY or completion that lost to it, and on the old tracker it reports 11 read and 11 write timeout records that it did not expect. The mend keeps the decision where it was and stamps the record one edge earlier, so a READY one edge after the record's edge still loses, which the rule allows. Mutants: 30 of 30 caught, 19 of 20 in control, survivor 95 as before (and the same on the ECO's patched copy).

The case ``scan_meets_missing_returns`` placed its lost read's deadline one edge before the decision, which was right only for the old stamp. On the changed tracker it still passed but no longer filled the record register, and mutant 23 survived it. It now places the deadline on the decision edge and fails if read ID 21 times out at its first overdue visit.

Synthesis, clock stage and global route (run r33)
-------------------------------------------------

Synthesis gives 89,615 cells (r29: 89,606). The floorplan check of the CI run on the same RTL reads::

   PASS utilization: 52.7% (99596 cells 14197 um2, macros 24344 um2, core 73180 um2); at most 62% once placed
   PASS scan chains: 16 chains, 19154 flip-flops, 1197 to 1198 long

An early sign-off run on the global placement passed its sdc, constrained and exceptions checks with ``scan_en`` free in shift. The clock stage put 105 delay buffers on the tree and left no slew, capacitance or fanout violation::

   cts after repair slow: setup worst -15.5 ps total -41.8 ps, hold worst -4.1 ps total -4.5 ps
   cts after repair fast: setup worst 156.8 ps total 0.0 ps, hold worst -3.2 ps total -5.5 ps

The global route has no overflow on any layer (M3 at 37.2% of its resource, M7 at 0.4%). Its repair inserted 640 hold buffers::

   global route constraints read again slow: setup worst -60.0 ps total -1649.9 ps, hold worst -4.7 ps total -10.7 ps
   global route slow: setup worst -1.9 ps total -1.9 ps, hold worst 11.2 ps total 0.0 ps
   global route fast: setup worst 168.0 ps total 0.0 ps, hold worst 9.5 ps total 0.0 ps

Flow's detailed route (run r34)
-------------------------------

The detailed route reached 0 violations in 2 h 14 min at a peak of 44.8 GB (r30: 1 h 37 min on the machine of that build, 44.4 GB). Its first iteration alone took 35.5 min and left 32,939 violations. The flow's final report on its extraction::

   final slow: setup worst -4.3 ps total -10.7 ps, hold worst -3.2 ps total -3.7 ps
   final fast: setup worst 178.9 ps total 0.0 ps, hold worst -6.8 ps total -13.5 ps

This route is much nearer closure than r30's (-20.8 ps and -18.9 ps). With ``scan_en`` free, the shift mode's worst setup path at SS is ``scan_en`` to the clock gating check of a tracker clock gate, with 4,103 ps to spare, and its worst hold is -6.8 ps at FF.

A sign-off run on r34 of its parasitics, slack and clocks checks alone (a probe, not a sign-off of the block) read hold -6.8 ps at FF in both modes and one clock pin over the slew limit, which the mend round moves to a nearer leaf. Port-register skew passes. In shift, ``scan_en`` makes every scan flip-flop a port register::

   FAIL  slack        29 of 36 items passed
   FAIL  clocks       8 of 10 items passed
   slew/func/TT: 61.186 ps (at most 60), g_slice[0].u_slice.g_entry[0].entry_data[101]$_DFF_P_/CLK; 1 of 19157 pins over
   port_skew/func/SS/clk: 0.03541 ns (at most 0.04444), u_response.credit_return$_SDFF_PP0_/CLK; 0 of 1486 port registers over
   port_skew/shift/SS/clk: 0.051157 ns (at most 0.5), g_slice[0].u_slice.mismatch_mask[2]$_SDFF_PP0_/CLK; 0 of 19154 port registers over

Round two alone (probe r34v)
----------------------------

Round two changes no wire, so it was tried on r34 directly to see whether the routed round one could be left out of this build. Its setup step brought setup at SS from -4.3 to +7.2 ps with three faster cells, and its port and register hold steps swapped ten cells to slower threshold voltages, but hold stayed short, on input port paths that only a hold buffer mends::

   vt after func_slow: setup worst 7.2 ps total 0.0 ps, hold worst -8.9 ps total -9.9 ps
   vt after func_fast: setup worst 183.2 ps total 0.0 ps, hold worst -3.6 ps total -5.7 ps
   vt after shift_fast: setup worst 4379.8 ps total 0.0 ps, hold worst -0.6 ps total -0.6 ps

The session times SS, FF and TT in both modes with the tree's constraints read again, so its SS hold differs from the flow's report. The probe was stopped before its final report, and it is not part of ``make signoff``.

Mend round (run r35)
--------------------

The mend round's session moved one register clock pin to a nearer leaf, sized seven macro clock feeds and swapped seven cells for setup, and added 25 hold buffers, then took six of them out again where setup would have gone below its margin (``u_control.in_beat[16]`` would have read -39.0 ps). It then read hold much worse than before its buffers, which has not been seen in earlier rounds::

   mend before func_slow: setup worst -4.3 ps total -10.7 ps, hold worst -8.9 ps total -13.1 ps
   mend after hold func_slow: setup worst 11.4 ps total 0.0 ps, hold worst -45.4 ps total -99.6 ps
   mend after hold func_fast: setup worst 175.7 ps total 0.0 ps, hold worst -38.0 ps total -132.9 ps
   ECO cells: 25 added, 10 resized, 0 removed, 35 new, resized or moved

A fresh session on the database that the round saved, with r34's extraction (the 85 changed nets then have no parasitics), reads much better, so the drop is in the round's own session state after it takes buffers out again, not in the database::

   probe func_slow: setup worst 3.4 ps total 0.0 ps, hold worst -1.0 ps total -1.0 ps
   probe func_fast: setup worst 163.7 ps total 0.0 ps, hold worst 1.4 ps total 0.0 ps
   probe func_typ: setup worst 102.4 ps total 0.0 ps, hold worst 4.3 ps total 0.0 ps
   probe shift_fast: setup worst 4379.8 ps total 0.0 ps, hold worst 4.2 ps total 0.0 ps

Its worst hold paths are control link inputs into ``u_control.in_beat[*]``, whose registers are clocked 82 ps after the register that the port budget counts from at SS (488.8 against 406.7 ps) and are reached through a long wire (127 ps of slew at D). Setup is short on the same registers, which is why the round took their hold buffers out again. No routed figure of the round exists yet.

The route from the guides was started by ``make signoff`` at 8 threads and stopped after 4 min of its first iteration, at 31.4 GB, to measure the allocator (next section). So ``make signoff`` did not finish in this build.

Router memory
-------------

Every whole-block route has needed about 45 GB, which keeps any other large job off the machine while it runs, and two such routes take about 4.5 hours of the frozen build on this machine. The mend route was started again twice with the same inputs and 8 threads, and is compared here with r34's route, the flow's route of the same block, which ran to the end with glibc. The mend route's own glibc start matched r34's (pin access 4 min 15 s, 31.4 GB at 20% of the first iteration in 3 min 54 s).

=======================================  ============  =====================  ============================================
Allocator                                Pin access    First iteration, 70%   Memory in the first iteration
=======================================  ============  =====================  ============================================
glibc (r34's route)                      4 min 11 s    22 min 41 s            15.6 GB at 10%, 31.2 GB at 20%, 38.1 at 70%
glibc, ``MALLOC_ARENA_MAX=2``            over 10 min   not reached            stopped
jemalloc (``LD_PRELOAD``)                3 min 10 s    21 min 29 s            29.8 GB at 20%, 7 to 8 GB between bursts,
                                                                              peak 37.9 GB by 70%
=======================================  ============  =====================  ============================================

With two glibc arenas the threads wait on the allocator (427% of 800% CPU), so that run was stopped. jemalloc gives the memory back between bursts and is about 5% faster, but its peak is about the same, so it does not let a second large job share the machine, and the flow keeps the system allocator. Most of the memory is taken in the first fifth of the first iteration, which is where to look next. The jemalloc route's first iteration took 34 min 40 s (r34's 35 min 34 s), with a peak of 38.9 GB and 5.5 GB at its end (r34: 41.2 GB and 39.1 GB). The memory guard stopped it 4 min into its second iteration, when a timing session beside it took the free memory, so its total time and result are not known.

Hand-off views of r34 (probe)
-----------------------------

``make handoff-one`` and ``make handoff-check-bad`` ran on r34's database with its own extraction as both corners' parasitics (r34 is not signed off, so these views are not handed off). The models now have ``scan_en``'s arcs, the shift SDC gives ``scan_en`` its budget, and the two new bad cases fail as they must::

   PASS liberty slow scan_en: setup 369.3 ps, hold 332.3 ps
   PASS liberty fast scan_en: setup 270.8 ps, hold 217.8 ps
   PASS sdc shift scan_en: 2 input delays, bounds -max -min
   HANDOFF CHECK PASSED
   FAIL liberty slow scan_en: no setup or no hold arc (no arcs)
   FAIL sdc shift scan_en: held by set_case_analysis 1 [get_ports {scan_en}]
   handoff-check-bad: the check failed every bad case as expected

Mend route (run r36)
--------------------

The mend route was run again by ``make signoff`` in the same clone, from the mend session's saved database, at 8 threads with the system allocator. It reached 0 violations in 2 h 19 min (8,318 s) at a peak of 45.5 GB. The first iteration took 34 min 51 s and left 33,080 violations, and the second took 44 min 26 s, longer than the first. The flow's final report on its extraction::

   final slow: setup worst -17.0 ps total -24.8 ps, hold worst 3.8 ps total 0.0 ps
   final fast: setup worst 147.6 ps total 0.0 ps, hold worst 0.6 ps total 0.0 ps

So the route took setup 20 ps below the fresh session's reading (+3.4 ps) and brought hold back above zero. The worst setup paths end at ``u_control.address[4]`` and ``address[6]``.

Round two (run r37)
-------------------

Round two swapped three cells on those paths to a faster threshold voltage, and one slew driver, and found no hold miss to mend with a slower one::

   ECO vt setup: wire13381 BUFx12f_ASAP7_75t_R -> BUFx12f_ASAP7_75t_L, u_control.address[6]$_SDFFE_PP0P_/D -15.4 -> -5.6 ps
   ECO vt setup: 3 cells at a faster threshold voltage, 4 tried
   ECO vt slew: place14292 BUFx10_ASAP7_75t_L -> BUFx10_ASAP7_75t_SL, _114343_/A2 320.5 -> 318.3 ps
   ECO vt hold: 0 registers at a slower threshold voltage
   final slow: setup worst 6.8 ps total 0.0 ps, hold worst 2.6 ps total 0.0 ps
   final fast: setup worst 159.7 ps total 0.0 ps, hold worst 0.6 ps total 0.0 ps

Sign-off of r37 (runs full8 and full9)
--------------------------------------

The first sign-off run, ``full8``, started by ``make signoff``, passed every check but one::

   FAIL  crossings    5 of 6 items passed
   fail unlisted/shift: 858 crossings with no [[crossing]] entry: ctl_in_data[59] (asynchronous) to u_control.request_tag[7] (clk),
   ctl_in_valid (asynchronous) to u_control.state[9] (clk), ctl_out_ready (asynchronous) to u_control.ctl_out_valid (clk) and 7 more.
   SIGNOFF FAIL portofino_pex (not signed off): 26 passed; failed: crossings

With ``scan_en`` held at 1, the scan multiplexers took only the scan input in the shift mode, so no path ran from a functional port to a flip-flop. With ``scan_en`` free, the shift mode covers capture as well, and the PHY adapter and control link inputs, which the shift constraints bound to one shift period without a clock, reach the flip-flops and clock gates as asynchronous inputs. The early sign-off run on the global placement does not include the crossings check, so it passed. A first mend gave those ports the scan budget of 0 to 5.0 ns in the shift mode. The crossings check then passed, but the sdc check failed, since the locked limits give those ports no budget in that mode::

   fail input_delay/shift: ctl_in_data[0], ctl_in_data[10], ctl_in_data[11] and 667 more: no [[timing.port]] gives input_ns

So the shift constraints keep their bound. The sign-off configurations of the frozen block and of the ECO now list those ten inputs in a crossing entry of scheme ``static`` for the shift mode: the tester changes them only while ``scan_en`` is high and holds them through each capture edge. The integration notes state that rule. Sign-off does not verify a static entry: it prints it as listed and not verified.

The second run, ``full9``, on the same database with that entry, gave::

   PASS  crossings    7 of 7 items passed, 171 s
           note: listed with a reason, and not verified: other/rst_n, static/phy_cmd_ready
   PASS  slack        36 of 36 items passed, 395 s
   PASS  clocks       10 of 10 items passed, 1544 s
   PASS  drc          3 of 3 items passed, 1926 s
   SIGNOFF PASS portofino_pex: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

and its report.json holds these figures, setup at SS and hold at each corner of the functional mode (shift hold +2.7 ps at FF)::

   setup_slack_func_SS_ns 0.006347   hold_slack_func_FF_ns 0.00018   hold_slack_func_TT_ns 0.010332   hold_slack_func_SS_ns 0.00334
   clocks port_skew/func/SS/clk 0.035349 ns (at most 0.04444); slew/func/TT 32.846 ps (at most 60)
   ir drop/VDD 1.628 % (at most 3); utilisation_pct 54.8; placed_cells 99553; cell_area_um2 15459.5

The shift constraints' comment changed with the entry, and nothing else in them, so the clone kept its layout. The worst hold slack, +0.2 ps at FF, is on ``phy_cmd_ready`` to ``u_arbiter.cmd_skid[1]``, and the worst setup slack, +6.3 ps at SS, on ``ctl_in_data[55]`` to ``u_control.request_tag[3]``. Both are port paths that touch no macro.

The project's checks on r37
---------------------------

``make signoff`` ran the project's checks after ``full8`` on its extraction, which is the same for ``full9``:

- Floorplan check: passes (utilization 52.7% at the floorplan, 16 chains, 19,154 flip-flops).
- Four-state reset check: passes on the RTL, and its held clock gate case fails as it must.
- Scan flush: passes, 16 chains, 19,154 flip-flops.
- Cell mix: passes, SLVT 3.4% of 99,553 logic cells.
- Reserved M7: passes, none of the 519 signal shapes on M7 on a reserved track.
- ``drain-end`` and ``drain-flood``: pass.
- Clock report: fails on DR-11 only::

   FAIL shadow macro clocks: 6 of 16 more than 20.0 ps from the flip-flop mean or over 60.0 ps slew: g_slice[1].u_slice.g_bank[0].u_shadow.u_macro +21.5/+24.6 ps ...
   clock_report: port-register skew at SS 35.3 ps (u_response.credit_return$_SDFF_PP0_/CLK), 0 of 1486 over 44.4 ps (figure only)
   clock_report: flip-flop clock slew at SS mean 18.1 ps, worst 37.7 ps (u_arbiter.wr_data[240]$_DFF_P_/CLK), 0 of 19157 pins over 60 ps

  Five pins are out at TT and five at FF. r32 had 8, 6 and 4 out, worst +48.2 ps at SS, and r37's worst is +28.9 ps. The pending list carries the new figures.

Hand-off views of r37
---------------------

``make handoff-one`` and ``make handoff-check-bad`` ran on r37's database, with the parasitics of ``full8``, which are the same as ``full9``'s::

   PASS liberty slow scan_en: setup 376.6 ps, hold 332.2 ps
   PASS liberty fast scan_en: setup 282.3 ps, hold 217.2 ps
   PASS lef reserved tracks: 1724 of 1724 reserved M7 tracks of the boundary DEF open, with 32 nm to each side
   HANDOFF CHECK PASSED
   handoff-check-bad: the check failed every bad case as expected

Byte-lane mask ECO on r37
-------------------------

``make signoff`` ran the ECO's synthesis and layout beside the frozen sign-off, and was stopped before the ECO's detailed route. ``make eco-except`` wrote the 31 removed cells under ``[frozen] except`` in the ECO's sign-off configuration: four old cones, those of ``u_control.body``, ``ctl_in_ready``, ``response_header`` and ``u_tracker.rd_offer_valid`` (e17 on r32 removed 29 in the first three). A probe then started the ECO's route on a copy of that layout with every start wire kept (``ECO_ROUTE_FRESH=0``). It did not stop on DRT-1231, but its first iteration still passed over the whole die, reaching 10% after 3 min 20 s at 19.4 GB with 0 violations, no faster than a route from the guides. It was stopped there. The ECO's route from the guides, its threshold voltage round and its sign-off then ran in the same clone (runs e18 to e18v, record e18_eco_r37, SIGNOFF PASS in ``eco9``).

Not done
--------

- On this machine each whole-block route takes about 2 h 15 min to 2 h 30 min, so the frozen half of ``make signoff`` from a clean checkout takes about 7 hours and the whole chain about 10, longer than a session's landing window, and release 1.0 waits on a shorter chain.
