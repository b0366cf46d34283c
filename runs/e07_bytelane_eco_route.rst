Byte-lane mask ECO on the signed database (runs e07 and e08)
============================================================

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
