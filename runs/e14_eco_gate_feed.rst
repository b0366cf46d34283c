Byte-lane mask ECO: a feed of its own for the new clock gates (run e14)
========================================================================

Sign-off ``eco3`` on run e13 (record e11_eco_route_signoff) failed on slack alone: hold on the control link input ``ctl_in_data[5]`` into ``u_control.in_beat[5]`` (-8.5 ps at SS) and setup of 0.13 ps at the new register ``_154539_``. The cause read from the path was the layout's hook-up of the four new mask clock gates. All four hung on one trunk net of the register tree (``clknet_2_2_1_clk_port_buffered_regs``), which went from 2 to 6 loads and from 14.7 to 26.4 fF. Every register below it was then clocked later than the port budget's reference register. Run e14 is the layout with that cause fixed, routed, put through the threshold voltage round and signed off as ``eco4`` and ``eco5``.

The layout fix
--------------

``eco/eco_layout.tcl`` still finds, for each new gate, the net three buffer levels above its nearest register leaf. It no longer hangs the gate there. The gates of each such trunk net now share one BUFx12f of their own (``eco_clock_gate_feed_1``). That buffer is driven from the net above the trunk and placed beside the trunk's driver, so the trunk keeps its two loads. ``make eco-layout``, 116 s::

   eco: 1 feed buffers for the new clock gates
   eco: 16 leaf buffers under the new clock gates
   eco: 101536 start nets held, 174 of them given a buffer for their new loads
   eco: repair added 280 cells
   eco: 1135 cells added, 32 removed, 17291 fill cells cleared, 116 s in all

``eco_clock.txt`` shows the feed: ``eco_clock_gate_feed_1 on clknet_2_2_0_clk_port_buffered_regs feeds 4 new gates on eco_clock_gate_feed_net_1``.

The layout's held-net rule treats a start net as a clock net only if a clock pin loads it. The net above the trunk has only buffer inputs, so the rule gave the feed buffer a tap buffer as well (``eco_tap_70``, BUFx4f RVT, beside the trunk's driver). The gates' path is therefore ``clkbuf_2_2_0``, ``eco_tap_70``, ``eco_clock_gate_feed_1``, then the gate, the gate's buffer and the leaf buffers. That is one stage more than planned, and it is one of the two cells added beyond e13's 1,133. Sign-off's clock checks pass with it (see below). The rule was not changed, because changing it would need another route.

On placement parasitics, the read-back path into ``response_value[9]`` went from -7.3 ps (e13) to +2.7 ps. Its launching register ``address[1]`` sits below the trunk net and is now clocked 10 ps earlier, as before the ECO. The other worst paths into the new logic are as in e13.

Detailed route
--------------

``make eco-final`` routed every signal net from e14's guides (``eco/eco_route.tcl``, 8 threads) in 91 minutes at up to 45.1 GB. The violations by iteration were 37,086, 5,846, 3,988, 320, 80, 54, 51, 46, 46, 8, then 8, 6, 6, 6, 6, 6, 6, 6, 5, 1, 1, and 0 in iteration 22. The boundary comparison passed (``PASS boundary: die area and 1420 pins equal``).

Sign-off eco4: the round as it ran for eco3
-------------------------------------------

The threshold voltage round (``eco/eco_vt_setup.tcl`` as committed for eco3, then ``flow/eco_vt_hold.tcl``) read setup -57.4 ps at SS before and +0.8 ps after, with hold +2.5 ps at FF. Sign-off ``eco4``, 14 minutes::

   SIGNOFF FAIL portofino_pex_eco (not signed off): 27 passed; failed: slack, electrical

   fail slew/func/SS: 20 pins over; worst _111437_/A1 0.3242 ns (at most 0.32)
   fail slew/func/TT: 10 pins over; worst _111437_/A1 0.322 ns
   fail slew/func/FF: 32 pins over; worst _111437_/A1 0.3364 ns
   fail pending/hold/*: nothing fails under the pending row portofino_pex_eco:slack:hold/*: remove the row
   fail setup/func/SS: -0.000945 ns (at least 0), ctl_in_valid to _154540_/D; 1 of 41612 endpoints miss

The layout fix took the hold misses away at every corner: the worst hold is now +2.5 ps at FF, a start path. Clock slew is 43.3 ps (47.4 in eco3) and port-register skew 28.0 ps (32.6).

Two misses were left. Each was read from its report:

#. Setup, -0.95 ps at SS, from ``ctl_in_valid`` into the new register ``_154540_``. Every data path cell and the register were already SLVT. The port budget's input delay counts from its reference register, ``g_stream[0].u_stream.written[88]``, behind a stream clock gate at 513 ps. The new register hangs on ``clknet_leaf_41`` of the free register tree, at 429 ps. The layout hangs a new register on the nearest leaf of its clock, so a new register on a port path clocks 84 ps ahead of the budget's reference.
#. Electrical slew on one start net, ``net18459``. Its driver is ``place18471`` (BUFx10 LVT), with 132 loads and 22.6 fF of wire. Neither the ECO nor its layout changed this net. At FF, with the same driver and loads, its far pins read 311.1 ps on the frozen block's route (full6's parasitics) and 336.4 ps on e14's. That route has 0.7 fF more wire but a more resistive path to the far loads, at about 18 um from the driver. The round's slew step tried that driver at SLVT and did not keep it. Two faults in the step caused this. It judged each driver at the last pin listed, the least over the limit. It also compared the slow scene's figure (324.2 ps) with the pin's slew property, which is the worst over every scene (333.8 ps at FF after the swap).

Probes on e14's database with its own parasitics, at FF, show how far the driver's cell can help: SLVT reads 333.8 ps, BUFx12f 332.5, BUFx16f 327.5 and BUFx24 324.2. The far pins' slew is the wire's. No cell of the same outline and pins brings it under 320 ps at FF. A split of the net's far loads, which needs a route, is the fix. The loads are RVT already, which has the smallest input capacitance.

Sign-off eco5: the round with a later capturing leaf and the slew step mended
-----------------------------------------------------------------------------

``eco/eco_vt_setup.tcl`` gained one step and one fix, and it ran again on e14's route. No wire changed.

* A setup path still short of the margin, with no faster cell left, gives the leaf buffer that clocks its capturing register the next slower threshold voltage. The swap is kept under the round's rule: the endpoint gains at least 0.5 ps, and no scene's worst setup or hold slack falls. That rule also guards the paths that the leaf's other 21 registers launch. It took ``clkbuf_leaf_41_clk_port_buffered_regs`` from LVT to RVT, and ``_154540_`` went from +0.8 to +8.4 ps in the session. The round's worst setup is now +4.3 ps at SS.
* The slew step now judges each driver at its worst pin over the functional scenes. It took ``place18471`` to SLVT (``_111437_/A1`` 336.4 to 333.8 ps at FF). In the session, no pin is over the limit at SS or TT, and 31 pins are over at FF.

Sign-off ``eco5``, 21 minutes, with the new pending row for the FF slew (the ECO's two slack rows removed, as ``eco4`` asked)::

   SIGNOFF OPEN portofino_pex_eco (not signed off): 28 passed; open: electrical

   fail slew/func/FF: 31 pins over; worst _111437_/A1 0.3338 ns (at most 0.32) [open: ...]
   fail slew/shift/FF: 31 pins over; worst _111437_/A1 0.3338 ns (at most 0.32) [open: ...]

===============================  ====================  ====================  ====================
Figure                           eco3 (e13)            eco4 (e14)            eco5 (e14)
===============================  ====================  ====================  ====================
Setup at SS (ps)                 -0.13                 -0.95                 +4.3
Hold at SS, TT, FF (ps)          -8.5, -5.1, -4.8      passes, +2.5 at FF    +5.7, +4.7, +2.5
Electrical slew, worst (ps)      passes                336.4 at FF           333.8 at FF (open)
Clock slew (ps)                  47.4                  43.3                  43.3
Port-register skew (ps)          32.6                  28.0                  28.0
Cells added, removed, resized    1,133, 32, 37         1,135, 32, 26         1,135, 32, 28
IR drop, power                   1.63%, 175.4 mW       1.63%, 175.4 mW       1.63%, 175.4 mW
===============================  ====================  ====================  ====================

Slack passes in both modes at every corner. The worst setup path is now a start one, ``address[14]`` into ``response_value[10]``, at +4.3 ps. The SS hold path from ``ctl_in_data[5]`` to ``in_beat[5]``, which failed in ``eco3``, reads +5.7 ps. The worst hold is a start path, +2.5 ps at FF from ``g_slice[0].u_slice.head_data[84]`` into slice 0's bank 1 shadow macro; the frozen block's worst, +2.5 ps in ``full6``, is a path into the same macro. Equiv, frozen (outline, pins, pin order and placement: 0 changes beyond the 32 listed removals), routing (0 markers), drc, lvs, gatesim, rtl, mutants (28 of 30, 19 of 20), coverage (99.6% of lines, 99.2% of branches), bench (one check and one write every two cycles with masks set), clocks, ir and power pass. At SS and TT the slew of ``net18459`` now passes (315.5 and 317.2 ps).

The electrical miss stays open in ``signoff/pending`` with its cause.

Probe e14s: the far loads' own buffer among held wires
------------------------------------------------------

``make eco-split-probe`` (``eco/eco_slew_split.tcl``, then ``flow/eco_held_route.py`` at 4 threads) reads the 31 pins over the limit from ``eco5``'s FF slew report. It gives them a BUFx12f of their own at their centroid, (304.5, 56.3) um, clearing 66 fill cells, and routes the two changed nets among the held wires of every other net:

* the router routed both nets with 0 violations in 0.6 minutes at 4.7 GB;
* the held route's check then found corner spacing and end-of-line markers between the new wires and held ones: 5, 3, 3, then 4 over four passes. The check's reports list only corner spacing markers in the first pass, and also end-of-line keep-out, end-of-line spacing and metal spacing markers in the second and third. The nets at the markers were routed again each time. The route stops with ``markers remain after 4 passes`` and writes no clean database.

A second run of the target gave the same counts. This is run r26's finding again: the router does not hold new wires to those rules against special wires. The probe's database therefore does not go to sign-off. The buffer itself is the next fix. It belongs in the ECO layout (``eco/eco_layout.tcl``), with a route from the guides of about 90 minutes, which did not fit in this landing. The probe's target and script stand at commit 7c82109; they were taken out when the ECO layout took the buffer over (record e15_eco_slew_watch).

Own checks and hand-off on e14
------------------------------

``make eco-checks`` on e14's signed database, with ``eco5``'s parasitics:

* scan flush passes (16 chains, 19,417 flip-flops);
* cell mix passes (SLVT 3.5% of 101,339 logic cells, utilization 54.7% of the core);
* reserved M7 passes (none of 1,324 signal shapes and 15,252 special shapes on M7 overlaps the 1,724 reserved tracks);
* the clock report fails only DR-11: 3 of 16 shadow macro pins out at each corner, worst +23.5/+27.0 ps at SS (slice 3's bank 0), against +29.9 ps in e13. Flip-flop clock slew is 47.4 ps at worst (SS), and the port registers lie -18.2 to +26.9 ps from the mean at SS.

``make handoff-one HANDOFF_NAME=eco`` built the nine views from e14's signed database and ``eco5``'s parasitics: HANDOFF CHECK PASSED (1,420 pins, 1,724 open reserved M7 tracks). ``make eco-picture`` drew ``runs/eco_routed.png`` from the same database.

Weaknesses found on the way
---------------------------

* The layout's held-net rule gave the feed buffer a tap buffer of its own, as described above. The gates' path has one more stage than planned.
* The round's slew step had two faults that ``eco3`` did not show. It judged each driver at its last pin listed, and it compared one scene's figure with the all-scene slew property. Both are mended. In e13 the step's one swap was kept, so the faults did not show there.
* The leaf step slows a leaf that also clocks 21 other registers, ``u_control.state`` among them. The round's rule held every scene's worst setup and hold slack, and sign-off passes. The leaf's other registers' margins were not listed one by one.
* A route from the guides moves every start net, so a start net near a limit can cross it (e13: one tap net at SS, mended by the round; e14: ``net18459`` at FF, not mendable by a swap).
