Byte-lane mask ECO: a buffer of their own for the far loads of start nets near the slew limit (run e15)
=======================================================================================================

Sign-off ``eco5`` on run e14 (record e14_eco_gate_feed) stood open on one item: the slew of one start net at FF. ``net18459`` (driver ``place18471``, 132 loads) read up to 333.8 ps at 31 pins against 320 ps. The ECO does not change that net. Its route from the guides routes every start net again, though, and gave the net's far loads, about 18 um from the driver, a more resistive path than the frozen route, where they read 311.1 ps. Probes on e14's parasitics showed that no driver cell of the same outline and pins can mend it, and a buffer routed among held wires (probe e14s) left markers that the router does not check against held wires. Run e15 puts that buffer into the ECO layout, so that it is routed with everything else from the guides.

The fix: a watch on the start's route, and a split in the layout
-----------------------------------------------------------------

The cause is general: any start net whose far loads come near a limit on the start's route can cross it on the ECO's new route. So the rule is written for every net, not for ``net18459`` alone.

#. ``make eco-slew-watch`` (``eco/eco_slew_watch.tcl``) reads the start database (r28) with its own extraction, at every scene of both modes. It tightens the design's slew limit by ``ECO_SLEW_WATCH_MARGIN`` (20 ps), from the 320 ps that the report gives, and lists each net with a load pin over 300 ps, with every load's place and worst slew (``eco_slew_watch.txt``, about 5 minutes at 4 threads)::

      eco slew watch: limit 320.0 ps, watch level 300.0 ps
      eco slew watch: net15720, 1 loads, 1 over 300.0 ps
      eco slew watch: net15738, 1 loads, 1 over 300.0 ps
      eco slew watch: net16627, 82 loads, 9 over 300.0 ps
      eco slew watch: net18459, 132 loads, 35 over 300.0 ps
      eco slew watch: net18736, 82 loads, 23 over 300.0 ps

#. ``eco/eco_layout.tcl``, after the scan splice, moves each listed net's loads over the level to a BUFx12f (LVT) at their mean. The start net then drives the buffer through one pin. ``net18459``'s driver is at (306.9, 74.1) um and its far loads' mean is at (304.8, 56.6) um. The buffer and its net are held like start cells during repair, so the held-net rule gives the buffer no tap of its own. ``net15720`` and ``net15738`` each have one load over the level, 137 um from the driver. These are two-pin wires whose length the route cannot change much, so they are left as they are. ``make eco-layout``, 114 s::

      eco: eco_slew_split_1 takes 9 far loads of net16627 at (188.5, 67.2) um
      eco: eco_slew_split_2 takes 35 far loads of net18459 at (304.8, 56.6) um
      eco: eco_slew_split_3 takes 22 far loads of net18736 at (74.5, 32.0) um
      eco: 3 slew watch nets split
      eco: 101539 start nets held, 174 of them given a buffer for their new loads
      eco: repair added 280 cells
      eco: 1138 cells added, 32 removed, 17657 fill cells cleared, 114 s in all

   The list gives each slew to a tenth of a ps, and the layout takes the loads over 300.0 ps as written. One of ``net18736``'s 23 pins over the level reads 300.0 ps in the list, so 22 move.

The layout's last report on placement estimates reads as e14's did: worst setup -33.97 ps, worst hold -7.34 ps, TNS -110.29 ps. These are start paths that the route and the threshold voltage round settle. The global route has no overflow.

The probe ``make eco-split-probe`` and its script were taken out, since the layout now does what they did.

The threshold voltage round's setup and port hold loops are now one procedure, ``swap_paths``, with the delay, the order of threshold voltages, the capturing register and the port filter as arguments. It runs for the first time on e15's route.

Detailed route and the threshold voltage round
----------------------------------------------

``make eco-final`` routed every signal net from e15's guides (``eco/eco_route.tcl``, 8 threads) in 97 minutes at up to 45.2 GB. The violations by iteration were 37,034, 5,856, 3,988, 304, 145, 73, 63, 63, 15, 15, 15, 9, 8, 8, 6, 6, 6, 6, 6, 5, 1, 1, and 0 in iteration 22, nearly the same course as e14's. The boundary comparison passed (``PASS boundary: die area and 1420 pins equal``).

The round on e15's own extraction, 282 s for the setup part and 253 s for the hold part::

   vt setup before func_slow: setup worst -53.4 ps total -605.1 ps, hold worst 5.2 ps total 0.0 ps, slew 0 pins worst 0.0 ps
   vt setup before func_fast: setup worst 138.2 ps total 0.0 ps, hold worst 2.9 ps total 0.0 ps, slew 0 pins worst 0.0 ps
   ECO vt setup: func round 1, 43 paths short of 3 ps
   ECO vt setup: 32 cells at a faster threshold voltage, 86 tried
   ECO vt setup leaf: clkbuf_leaf_41_clk_port_buffered_regs BUFx12f_ASAP7_75t_L -> BUFx12f_ASAP7_75t_R, _154540_/D -2.1 -> 5.5 ps
   ECO vt port hold: 0 cells at a slower threshold voltage
   ECO vt slew: 0 drivers at a faster threshold voltage
   vt setup after func_slow: setup worst 3.4 ps total 0.0 ps, hold worst 5.2 ps total 0.0 ps, slew 0 pins worst 0.0 ps
   ECO vt hold: 0 registers at a slower threshold voltage

No pin is over the slew limit at any scene, before or after the round, so the split did what it was for. The setup misses before the round are the read-back paths into ``response_value`` and the control input register ``_154540_``, as in e14. The round's new procedure ``swap_paths`` gave them faster cells in the same way, and the leaf step gave ``_154540_``'s leaf the RVT cell, as it did on e14.

Sign-off eco6
-------------

``signoff run signoff/portofino_pex_eco.toml -j 8 --record``, 20 minutes, with the FF slew row taken out of ``signoff/pending``::

   PASS  frozen       5 of 5 items passed, 172 s
           note: placement: frozen.except allows 32 changes
   PASS  equiv        6 of 6 items passed, 188 s
   PASS  electrical   13 of 13 items passed, 192 s
   PASS  slack        36 of 36 items passed, 194 s
   PASS  clocks       10 of 10 items passed, 775 s
   PASS  drc          3 of 3 items passed, 1050 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS portofino_pex_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

===============================  ====================  ====================
Figure                           eco5 (e14)            eco6 (e15)
===============================  ====================  ====================
Setup at SS (ps)                 +4.3                  +3.4
Hold at SS, TT, FF (ps)          +5.7, +4.7, +2.5      +9.1, +5.4, +2.9
Electrical slew, worst (ps)      333.8 at FF (open)    319.4 at SS, 299.2 at TT, 291.6 at FF
Clock slew (ps)                  43.3                  44.4
Port-register skew (ps)          28.0                  27.9
Cells added, removed, resized    1,135, 32, 28         1,138, 32, 30
Utilization, cells placed        55.1%, 101,339        55.1%, 101,342
IR drop, power                   1.63%, 175.4 mW       1.63%, 175.4 mW
===============================  ====================  ====================

The worst setup path is a start one, ``address[14]`` into ``response_value[8]``, at +3.4 ps. The worst hold is +2.9 ps at FF from ``g_slice[0].u_slice.head_index[2]`` into slice 0's bank 1 shadow macro, a start path into the same macro as before. The SS hold path from ``ctl_in_data[5]`` to ``in_beat[5]`` reads +9.1 ps.

The slew of ``net18459``'s far loads no longer comes near the limit. The closest pin is now ``eco_rectify_455_/A1``, at 319.4 ps at SS, 0.6 ps inside the limit. It is one of 64 loads of ``eco_tap_net_8``, a net that the ECO adds, which the BUFx4f tap ``eco_tap_8`` drives. The watch reads only start nets on the start's route, and the layout's repair sizes the new nets on placement estimates with 15% of slew margin. That margin did not hold on the routed wires here: in ``eco5`` no pin at SS read more than 315.5 ps. This is the narrowest margin that eco6 passes with, and it is listed as a weakness. ``_098093_/A2``, the one far load of ``net15720`` that the layout left as it was, reads 299.2 ps at TT and 291.6 ps at FF (313.6 ps at worst on the frozen route).

The pending row on the FF slew (``portofino_pex_eco:electrical:slew/*/FF``) was taken out before the run, since the round's session read no pin over the limit. ``runs/signoff.csv`` now holds eco6's figures beside full6's.

Own checks and hand-off
-----------------------

``make eco-checks`` on e15 after its round, with eco6's parasitics:

* scan flush passes: ``SCAN FLUSH PASS: 16 chains, 19417 flip-flops``;
* cell mix passes: ``PASS SLVT share: 3.5% of 101342 logic cells, at most 32%``;
* reserved M7 passes: none of 15,252 special shapes or 1,339 signal shapes on M7 overlaps the 1,724 reserved tracks;
* the clock report fails on DR-11 alone, at each corner. Flip-flop clock slew passes (worst 48.6 ps at SS), and the port registers read -18.6 to +27.2 ps against the mean at SS::

     FAIL shadow macro clocks: 3 of 16 more than 20.0 ps from the flip-flop mean or over 60.0 ps slew: g_slice[3].u_slice.g_bank[0].u_shadow.u_macro +28.4/+31.4 ps, 27.5 ps slew; g_slice[3].u_slice.g_bank[1].u_shadow.u_macro +16.6/+20.7 ps, 26.5 ps slew; g_slice[3].u_slice.g_bank[3].u_shadow.u_macro +19.5/+23.4 ps, 26.6 ps slew

  TT has 2 pins out and FF 3, worst +26.5 and +26.2 ps. e14 had 3 at each corner, worst +27.0 ps at SS. The ECO keeps the frozen block's macro clock feeds, and each route from the guides moves these pins by a few ps. The ``eco_clock_report`` row in ``signoff/pending`` has e15's figures.

``make handoff-one HANDOFF_NAME=eco`` on e15 after its round, with eco6's parasitics, built the nine views again: ``HANDOFF CHECK PASSED``. ``make eco-picture`` drew ``runs/eco_routed.png`` from the same database.

What this run does not show
---------------------------

* The split buffers add one stage on the far loads' paths. The round and eco6 time them, and none of them is on the ten worst setup paths at SS or the five worst hold paths at FF in eco6's reports, but the margins of the paths through them were not listed one by one.
* The watch looks at start nets only. The ECO's own tap net ``eco_tap_net_8`` ends 0.6 ps inside the slew limit at SS (see above).
* ``make signoff`` was not run from a clean checkout. It would run three whole-block detailed routes one after another (about 110, 104 and 97 minutes), which is more than a session holds.

Probe e16p: two layout settings for the next ECO route, judged at placement
---------------------------------------------------------------------------

Two weaknesses of e15 have their cause in the layout, and each now has a setting in ``eco/eco_layout.tcl``, passed by ``eco/eco.mk`` at the value that built e15:

* ``ECO_FEED_TAP`` (1 for e15). At 0, the net that drives the new gates' feed buffer counts as a clock net in the held-net rule, so the feed takes no tap. The rule marks a clock net only by a clock pin among its loads, and that net has only buffer inputs.
* ``ECO_REPAIR_SLEW_MARGIN`` (15 for e15), the new logic's repair slew margin in percent. A probe session on e15's placed database read 254.3 ps of slew at ``eco_rectify_455_/A1`` on placement estimates, and sign-off read 319.4 ps at SS once routed, 26% more. At 15% the repair takes any slew under 272 ps as met.

With the defaults, ``make eco-layout`` gave the same database byte for byte as e15's layout, with the same added cells, places, removals, clock hook-up, scan splices and guides. ``make eco-layout-probe ECO_PROBE_NAME=e16p ECO_FEED_TAP=0 ECO_REPAIR_SLEW_MARGIN=30`` lays out the ECO in ``build/eco/probe/e16p``, up to the incremental global route (137 s):

===============================  ====================  ====================
Figure (placement estimates)     e15                   e16p
===============================  ====================  ====================
Cells added (goal at most 1300)  1,138                 1,149
Taps for new loads               174                   173
Repair cells                     280                   291
Feed buffer driven by            eco_tap_70            clkbuf_2_2_0
Slew at the 64-load tap (ps)     254.3                 209.8
Setup into response_value (ps)   +2.7                  +1.9
Setup, hold into byte_mask (ps)  +344.9, +37.3         +340.0, +51.0
Hold into mismatch_mask (ps)     +26.4                 +24.8
Worst setup, hold (ps)           -33.97, -7.34         -33.97, -7.34
===============================  ====================  ====================

The slew row is read at ``eco_rectify_455_/A1``, a load of ``eco_tap_net_8``. The global route has no overflow. Both settings do what they are for on placement estimates, and the new logic's worst paths move by a few ps. The worst figures are start paths, which the route and the round settle. e16p is not routed. Its route from the guides, the round and a sign-off take about 2.5 hours, which did not fit before this landing. Run e16 then routed it and signed it off, and it was not kept (record e16_eco_feed_margin).
