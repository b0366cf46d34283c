Byte-lane mask ECO on the signed database (runs e07 to e11)
===========================================================

Both runs take the byte-lane mask ECO (``eco/bytelane.patch``, the block implementation specification's section Late change) onto run r28, the frozen block's signed database (sign-off ``full6``, SIGNOFF PASS), with ``make eco-layout``: the cone match and plan of the ECO's synthesis, the placement of the new cells beside each slice's compare logic, the scan splice, repair of the new logic with every start cell held, and the incremental global route. The ECO's synthesis, match and equivalence proof are those of the landing before (799 cells to add, 403 inputs proved).

Run e07: layout as before
-------------------------

The layout script as it ran on r23 (run e04), 115 s on 4 threads::

   eco: created 799 cells
   eco: 12 start nets with more than four new loads got a buffer for them
   eco: removed 32 frozen cells that drive nothing now
   eco: spliced 263 new flip-flops into the scan chains
   eco: 101536 start nets held, 157 of them given a buffer for their new loads
   eco: repair added 481 cells
   eco: 1307 cells added, 32 removed, 7795 fill cells cleared, 115 s in all

On placement parasitics after repair, the worst setup slack (-34.0 ps at ``u_control.in_beat[16]``) and hold slack (-7.3 ps at ``u_arbiter.wr_data[481]``) are start paths that sign-off passes on r28's extraction; the estimate has no wire for them. The paths into the ECO's changed registers are the ones that count here, and one of them missed::

   g_slice[1].u_slice.mismatch_mask[9]$_SDFF_PP0_/D   -11.0 ps setup at SS
     shadow4_data[76] -> hold22380 -> XOR2 -> hold22381 -> OR4 -> hold22382 -> OA21 -> hold22383
       -> eco_rectify_619_ (OA211x2) -> hold25429 (HB4xp67, 116.1 ps) -> D

The path from the shadow read register already carries four of the start's hold buffers. The ECO's hold repair put a fifth (``hold25429``) on the rectify gate's output, for the short path from the mask register through the gate's other input, and took the long path's setup slack from positive to -11.0 ps. Hold repair ran with no setup margin, so nothing stopped a buffer that left the path at a few picoseconds on estimates, and legalization did the rest.

Run e08: hold repair with a setup margin
----------------------------------------

``eco/eco_layout.tcl`` now runs ``repair_timing -hold -setup_margin 15``. The same counts (1,307 cells added, 205 of them hold buffers), 107 s::

   eco: worst paths to *mismatch_mask*      +8.8 ps setup, hold +0.3 ps
   eco: worst paths to *response_value*     -0.8 ps setup, hold -1.1 ps
   eco: worst paths to *response_header*   +66.2 ps setup
   eco: worst paths to *ctl_in_ready*      +64.1 ps setup
   eco: worst paths to *byte_mask*        +176.3 ps setup
   eco: worst paths to *compare_stream*   +632.2 ps setup

``response_value`` read +4.6 ps of setup in e07, and its hold -1.1 ps in both. The repair ends with RSZ-0066 (not every hold miss repaired) in both runs, on the start paths above. These are placement estimates; the extracted figures come from the route and sign-off.

The ECO's own goal is at most 1,300 added cells (the plan, section Byte-lane mask ECO: 1,010 cells in synthesis, up to 128 buffers on the selected-mask nets, about 20 clock leaf cells and about 140 for hold repair). Both runs add 1,307, 7 over: the match reuses start cells, so it creates 799 where synthesis has 1,010, but the repair added 481 cells, 205 of them hold buffers, where the plan allowed about 140 for hold.

Run e08's detailed route: stopped, not converging
-------------------------------------------------

``make eco-route`` routed every signal net of e08 from its guide (``eco/eco_route.tcl``, 8 threads). Against the frozen block's mend round on the same database size (run r27), the violations fell much more slowly and stalled:

=========  =======  =======  =======  =======  =====  =====  =====  =====  =====  =====
Iteration  0        1        2        3        4      5      6      7      8      9
=========  =======  =======  =======  =======  =====  =====  =====  =====  =====  =====
r27        33,729   4,594    3,048    130      39     37     37     8      8      8
e08        38,232   6,687    4,927    1,251    841    698    556    533    477    467
=========  =======  =======  =======  =======  =====  =====  =====  =====  =====  =====

Each late iteration took 6 to 9 minutes and removed 2 to 10% of what was left, at up to 45.6 GB. At iteration 7 the violations were M2 end-of-line keep-out (132), M2 shorts (83), M3 shorts (45) and spacing and cut spacing on M2 to V4. The route was stopped after 161 minutes in its tenth iteration, so it wrote no database.

The cause is in the placement. A count of cell area and pins in 5 um squares (fill and taps left out) found three squares at x 170 to 180 um, y 100 to 115 um in the control region at 93 to 95% cell area and 950 to 1,007 pins, where the start database's worst square has 693 pins. In a 20 x 25 um window there, the ECO took the start's 1,739 cells to 2,398: 275 rectify gates, 176 of the ECO's hold buffers and the mask registers.

Two causes, two fixes, each judged on the layout:

Run e09, the mask gates' clock. 159 of the ECO's 204 hold buffers sat on the mask read-back paths (``byte_mask`` to ``response_value``) and 40 on ``byte_mask`` to ``mismatch_mask``. At FF on placement parasitics the mask registers were clocked at 214 to 218 ps and ``response_value`` at 317.5 ps. The layout had hung each new clock gate on the clock net of the nearest frozen gate, which here was a stream gate on the early gate tree, and a new gate drives its registers through one BUFx12f where a frozen gate's branch has two or more tree levels. Each new gate now hangs two buffer levels above the nearest register leaf (``clknet_3_4_0`` and ``clknet_3_3_0`` of the register tree).

Run e10 and e11, spreading. The new cells are legalized with placement padding on each side (two sites in e10, four in e11), in a fill window of 3.0 x 1.2 um (e10) or 4.0 x 1.5 um (e11) around each target.

=====================================  ===========  ===========  ===========  ===========
Layout (placement parasitics)          e08          e09          e10          e11
=====================================  ===========  ===========  ===========  ===========
Cells added (goal 1,300)               1,307        1,103        1,095        1,099
Hold buffers added                     205          1            1            1
Worst square, cell area                95.1%        93.8%        85.5%        82.3%
Worst square, pins                     1,007        1,001        897          849
Setup into ``mismatch_mask`` (ps)      +8.8         +16.6        +15.6        +13.5
Setup into ``response_value`` (ps)     -0.8         +2.2         +1.4         -5.4
Hold into the changed registers (ps)   -1.1         +7.7         +27.5        +27.6
=====================================  ===========  ===========  ===========  ===========

A global route of every net with all wires taken off, as the detailed route starts, gives no overflow on e08 or on e11 (21.8% of the resources used on each, 1,095,721 and 1,095,950 um), so it does not see the stall, which is pin access in a few squares. The layouts are judged by the pin count of the worst square instead.

A larger fill window (6.0 x 2.0 um, run e12, with e11's padding) left the worst square at 847 pins and ``response_value`` at -3.5 ps, so the window is not what holds the cells together.

The flow keeps e11's settings, and the layout rebuilt with them repeats e11's counts and slacks. Its worst square still has 849 pins against the start's 693, and ``response_value`` reads -5.4 ps of setup on placement estimates, which the route is expected to move. Neither e09 to e11 has been routed: the next detailed route of the ECO (about 2.5 hours) starts from e11's layout, and the ECO has no sign-off yet.
