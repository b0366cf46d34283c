Frozen block built again from synthesis: runs r21 to r23
========================================================

The build folder of runs r16 to r20 was not kept when the machine was replaced, so the frozen block was built again from synthesis with the RTL of commit bc81b08 (and the conditional of commit 6f4fe79), through the flow's own stages only. Each stage was read before the next one started, and three faults found on the way were fixed in the flow at their cause (commit 66ff226). Run r21 is the clock stage, r22 the global route, and r23 the detailed route and its whole sign-off run.

Synthesis, floorplan and placement
----------------------------------

Synthesis took 2 minutes and placement 13 minutes at 8 threads. The floorplan's setup repair now has the 15 ps margin of the later stages. The floorplan check passes on the placed database::

   PASS utilization: 52.6% (99645 cells 14137 um2, macros 24344 um2, core 73180 um2); at most 62% once placed
   PASS scan chains: 16 chains, 19154 flip-flops, 1197 to 1198 long

The chains have 475 links between clock nets, as in r16.

Clock stage (run r21)
---------------------

Run r21 took three tries, each from the same tree (``4_1_cts.odb``).

First try: the enable delay ahead of the repair
   The new step puts a BUFx2 on the clock pin of a clock gate whose enable comes from a port and misses setup, the cure that run r20's mend round found for the slice skid gates. Ahead of the repair, it acted on misses of 55 to 140 ps that the repair would have closed, and gave each slice's main gate two buffers (14 in all). The stage also showed 21 slew violations at SS and 28 at FF, all on clock nets::

      clkbuf_leaf_split_93/A    320.00  446.62 -126.62 (VIOLATED)     (FF)
      clkbuf_leaf_split_93 (BUFx12f) on clknet_2_3_0_g_slice[0].u_slice.g_entry[3].u_gate_entry.gated_clk,
          driver BUFx12f at (68.7, 109.9) um, 28 loads over 8.4 to 70.9 x 40.1 to 145.1 um

   The cause is the leaf split: each split leaf's new buffers hang on its parent net, so one parent came to span the whole branch from a driver at its east edge. Run r20 had signed off 327 ps on such a net in the ``g_entry[2]`` branch.

Second try: parents split, enable delay after the repair
   A parent that the leaf split spreads over more than 48 um now gets one buffer per tile for all its loads, and its driver moves to their median (43 of 84 parents, 133 buffers). The enable delay moved after the repair. The stage then read no slew, capacitance or fanout violation. But a guard that refused any buffer taking a corner's worst hold below zero kept only two of six.

Third try: the hold guard at one buffer's delay
   A buffer may now take a corner's worst hold down by up to 20 ps, which the repair on the global routes restores. Five buffers were kept::

      Gate clock delay: g_slice[0].u_slice.u_gate_skid.u_icg buffer clkbuf_enable_delay_124274, enable slack -12.5 -> 3.8 ps
      Gate clock delay: g_slice[1].u_slice.u_gate_skid.u_icg buffer clkbuf_enable_delay_224275, enable slack -16.0 -> 1.9 ps
      Gate clock delay: g_slice[3].u_slice.u_gate_main.u_icg buffer 1 not kept (enable 12.5 ps)
      Gate clock delay: g_slice[3].u_slice.u_gate_skid.u_icg buffer clkbuf_enable_delay_424278, enable slack -3.4 -> 13.1 ps
      cts after repair slow: setup worst -28.3 ps total -153.2 ps, hold worst -13.0 ps total -21.4 ps
      cts after repair fast: setup worst 122.8 ps total 0.0 ps, hold worst -10.3 ps total -61.4 ps

   The worst setup paths are the arbiter's ``wr_data`` from ``grant_stream`` and the control link's ``ctl_in_valid`` to the state registers. The shadow macro clock pins of slice 3 read +27 to +33 ps late at SS on placement estimates, outside DR-11's 20 ps band before any route.

Global route (run r22)
----------------------

The first global route repaired with the flow's own step and left -38.8 ps at SS, on ``ctl_in_valid`` to the control unit's registers. The path report showed the launch at 574.9 ps of clock network delay. The constraints take the port budgets' reference register when they are read, and the clock stage had read them on placement estimates before its repair. A session that read the constraints again on the global routes gave::

   mean slow 509.4 ps; reference pin 533.9
   grt as written slow: setup worst -38.8 ps total -227.0 ps, hold worst 16.9 ps total 0.0 ps
   grt constraints read again slow: setup worst -10.0 ps total -13.0 ps, hold worst 2.2 ps total 0.0 ps

The repair on the global routes now runs in ``flow/post_global_route.tcl``, after the constraints are read again (the flow's own is skipped). The second global route::

   global route constraints read again slow: setup worst -103.3 ps total -3753.0 ps, hold worst -12.0 ps total -28.1 ps
   [INFO RSZ-0045] Inserted 170 buffers, 1 to split loads.
   [INFO RSZ-0051] Resized 165 instances: 51 up, 0 up match, 0 down, 114 VT
   [INFO RSZ-0032] Inserted 595 hold buffers.
   global route slow: setup worst -10.0 ps total -13.0 ps, hold worst 16.9 ps total 0.0 ps
   global route fast: setup worst 124.0 ps total 0.0 ps, hold worst 9.7 ps total 0.0 ps

No slew, capacitance or fanout violation was reported, and no layer overflowed. The one path left, -10.0 ps from ``ctl_in_valid`` to ``_152555_``, is a control link input to a register of the control unit, which the repair did not close.

Detailed route (run r23)
------------------------

The flow's detailed route ran alone on the machine at 8 threads::

   [INFO DRT-0199]   Number of violations = 33555.     (iteration 0)
   [INFO DRT-0199]   Number of violations = 4558.      (iteration 1)
   [INFO DRT-0199]   Number of violations = 0.         (iteration 22)
   [INFO DRT-0267] cpu time = 14:24:28, elapsed time = 01:55:47, memory = 40872.54 (MB), peak = 44591.28 (MB)

The whole stage took 2 h 0 min at a peak of 45.7 GB. The final report, extraction and GDS took 7 minutes. ``runs/routed.png`` is r23's layout picture.

Sign-off (run full3)
--------------------

``signoff run signoff/portofino_pex.toml -j 8 --record`` on r23 took 18 minutes::

   SIGNOFF FAIL portofino_pex (not signed off): 25 passed; failed: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Passed: lock, size, placement, structure, design, grid, bench, coverage, crossings, equiv, parasitics, corners, lvs, power, macros, ir, gatesim, routing, exceptions, sdc, constrained, rtl, drc, mutants and goals.

Failed:

Setup
   -6.2 ps at SS on 7 of 41,081 endpoints, 17.1 ps in all. The worst path is ``u_arbiter.grant_stream[2]`` to ``u_arbiter.wr_data[302]``, the class that full2 and r20 missed on (-17.3 and -12.3 ps). The control link path that the global route left at -10.0 ps met.

Hold
   -16.2 ps at FF on 54 endpoints in func and 51 in shift, and -4.9 ps at TT on 3 endpoints in func. The FF misses are shadow macro write data pins, such as ``g_slice[0].u_slice.head_data[101]`` to bank 1's ``wd_in[101]``. There the macro's clock arrives at 333 ps and the head register's at 262 ps, against the macro's 50 ps hold time. The macro's clock driver ``clkbuf_macro_1`` alone takes 75 ps into the macro pin's wire. The TT misses run from ``ctl_in_data`` to ``u_control.in_beat``. The flow repairs hold at SS and FF only, and these paths read better than +9.7 ps at FF on the global routes.

Clock slew
   75.3 ps at TT against 60 ps at 2 of 19,157 clock pins, the worst ``g_slice[0].u_slice.g_entry[1].entry_data[103]``. Port-register skew passed.

Electrical
   No pin is over a slew or capacitance limit. The check failed only because the pending row from r20 (327.2 ps at FF on four clock buffer inputs) found nothing to hold, and the row is now removed. The parent split of run r21 is what removed that class of miss.

=====================================  ===================  ===================
Sign-off figure                        r20 (three routes)   r23 (one route)
=====================================  ===================  ===================
Setup at SS                            -12.3 ps, 9 pins     -6.2 ps, 7 pins
Hold, worst corner                     -7.1 ps, 13 pins     -16.2 ps, 54 pins
Hold at TT                             passes               -4.9 ps, 3 pins
Electrical slew                        327.2 ps at 4 pins   passes
Clock slew at TT                       passes               75.3 ps at 2 pins
Checks passed                          26                   25
Detailed routes to build               3 (about 6.5 h)      1 (2 h)
=====================================  ===================  ===================

With the pending rows written for r23, ``signoff run signoff/portofino_pex.toml --only slack,clocks,electrical -j 8`` (in its own output folder) read electrical PASS, and slack and clocks OPEN on exactly the listed rows.

Since a rebuild of r20 would take three whole-block detailed routes and r23 takes one, the signed database is now the flow's own (``SIGNED_RESULTS`` in ``flow/flow.mk``). ``make signoff`` no longer runs the timing ECO's rounds, which stay as stages on the flow's routed database (``make eco-repair``).

Own checks on r23
-----------------

Floorplan check, four-state reset, scan flush (16 chains, 19,154 flip-flops, 7,077 to 7,078 cycles compared each), cell mix (SLVT 3.5% of 100,127 logic cells), reserved M7 tracks (none of 15,252 special and 519 signal shapes on the 1,724 reserved tracks) and drain end pass. Drain flood fails as listed. The clock report, on the sign-off run's extraction, fails::

   clock_report: flip-flop clock slew at TT mean 13.3 ps, worst 75.3 ps (g_slice[0].u_slice.g_entry[1].entry_data[103]$_DFF_P_/CLK), 2 of 19157 pins over 60 ps
   clock_report: port-register skew at SS 29.0 ps (u_arbiter.cmd_skid_full$_SDFF_PP0_/CLK), 0 of 1486 over 44.4 ps (figure only)
   FAIL shadow macro clocks: 3 of 16 more than 20.0 ps from the flip-flop mean ... (SS)
       g_slice[0].u_slice.g_bank[3] -27.3/-15.4 ps; g_slice[3].u_slice.g_bank[0] +25.7/+29.3 ps; g_slice[3].u_slice.g_bank[3] +16.7/+21.1 ps
   FAIL shadow macro clocks: 2 of 16 ... (TT): g_slice[0].u_slice.g_bank[0] +22.3/+25.4 ps; g_slice[3].u_slice.g_bank[0] +23.7/+24.7 ps
   FAIL shadow macro clocks: 3 of 16 ... (FF): g_slice[0].u_slice.g_bank[0] +27.4/+28.1 ps; g_slice[0].u_slice.g_bank[1] +21.5/+22.4 ps; g_slice[3].u_slice.g_bank[0] +22.7/+22.7 ps

The clock report and sign-off agree on the clock slew pin and figure. ``make handoff`` built and checked all nine views on r23 (HANDOFF CHECK PASSED, 4 minutes): insertion delay 380.1 to 513.4 ps at SS and 233.8 to 339.9 ps at FF, ``phy_rd_data[0]`` setup -265.7 ps at SS, ``phy_cmd_valid`` clock-to-output 773.3 ps at SS at 4 fF.

Byte-lane mask ECO on r23 (run e04)
-----------------------------------

``make eco-synth eco-match eco-equiv eco-equiv-bad`` on the rebuilt synthesis: 799 cells to add (4 clock gates, 263 flip-flops, 532 logic) and 132 pins to reconnect, and the proof passes on 403 moved or added inputs and fails the swapped plan as it must. ``make eco-layout`` on r23 then ran through hold repair, where run e03 on r20 had stopped on RSZ-3009. Its cause was a net driven by a new cell whose loads were all held start cells, so the resizer had no load to buffer. Start cells behind new cells are now freed for hold repair, and the stage fails if the repair changes a start cell's master::

   eco: 140 start cells behind new cells freed for hold repair
   [WARNING RSZ-0066] Unable to repair all hold violations.
   [INFO RSZ-0032] Inserted 213 hold buffers.
   eco: 1315 cells added, 32 removed, 7814 fill cells cleared, 109 s in all

After repair, on placement parasitics: setup -18.4 ps (TNS -86.1 ps) and hold -11.5 ps. The ECO's goal of at most 1,300 added cells is missed by 15, because its repair added 489 cells, 213 of them hold buffers. ``make eco-except`` wrote the 32 removed cells into the ECO's sign-off configuration. Its detailed route and sign-off were not run.

Mend session on r23 (probe, not routed)
---------------------------------------

The mend round (``flow/eco_mend.tcl``) was run on r23's database and extraction in a scratch folder, with the flow's settings for it, to judge the next round. Its first reading agrees with sign-off (setup -6.2 ps at SS, hold -16.2 ps at FF), so the session reads r23's parasitics as sign-off does::

   mend after hold func_slow: setup worst 11.0 ps total 0.0 ps, hold worst 10.4 ps total 0.0 ps
   mend after hold func_fast: setup worst 149.7 ps total 0.0 ps, hold worst 5.3 ps total 0.0 ps
   mend after hold shift_fast: setup worst 4741.9 ps total 0.0 ps, hold worst 5.5 ps total 0.0 ps
   ECO cells: 51 added, 17 resized, 2 removed, 68 new, resized or moved
   ECO nets: 147 unrouted for rerouting

It sized four shadow macro clock feeds and took out two (slice 0's bank 0 and slice 3's bank 0), and its figures for those pins are estimates without the rejoined pins' wires. After its incremental global route the session read hold at -84.0 ps at FF (total -46.5 ns), which is not a reading of the extraction: ``eco_finish`` in ``flow/eco_session.tcl`` runs ``estimate_parasitics -global_routing`` after the incremental route, and that replaces every net's extracted parasitics with global route estimates, not only the 147 edited nets'. This cause was found by reading the script and was not tried. The session does not time TT, so r23's three TT hold misses are outside it.

Next
----

#. Read the mend session's figures after its incremental global route on the extraction with only the edited nets estimated, then route its edits keeping the untouched wires, with the DRT-1231 nets freed, and sign the result off.
#. Add the typical corner to the flow's hold repair, or give the control link inputs' hold a margin that covers TT.
#. Bring the shadow macro clocks to the flip-flop mean at the clock stage on more than the tree levels, for example by sizing the feed buffers there.
#. Route the byte-lane ECO on the signed database and sign it off.

The shared load loop of the two splits in ``flow/clock_balance.tcl`` was made one procedure after r21; the balance run again from r21's tree with it wrote a database byte-identical to r21's (SHA-1 c2006cf2).

``make signoff`` had a fault found while reading the chain for this run: ORFS alone makes the clock stage's database a copy of the tree, without the balance and repair, so a clean ``make signoff`` would not have run them. Every target past the clock stage now comes through the project's clock stage rule in ``flow/flow.mk``. Runs r21 to r23 ran the stages one at a time (``make synth floorplan place cts grt route final``), and the rule was tried with ``make boundary-def`` on the built block, where it found each stage up to date.
