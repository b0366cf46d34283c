Frozen block built again with the drain flood fix: runs r29 to r32
==================================================================

The RTL of commit 2432e28 has the ID tracker's fix for the drain flood case (the plan, section RTL freeze). Run r28 and its sign-off ``full6`` predate it, so the frozen block was built again from synthesis in a fresh clone with an empty build folder, at 8 threads, by the flow's own stages and then the two mend rounds. The clone was taken at commit 2432e28 and brought to commit 316c598 while the flow's detailed route ran. The commits in between change no input of the stages up to the mend round's session. They change the threshold voltage round's script (``flow/vt_swap.tcl``, which wrote r28's database byte for byte as before on r27) and files that no layout stage reads.

Synthesis, clock stage and global route (run r29)
-------------------------------------------------

Synthesis gives 89,606 cells (89,323 for r21), so ABC's mapping moved by 0.3% for a change of a few gates. The floorplan check on the same RTL and flow (the CI run of commit 316c598) reads::

   PASS utilization: 52.7% (99771 cells 14191 um2, macros 24344 um2, core 73180 um2); at most 62% once placed
   PASS scan chains: 16 chains, 19154 flip-flops, 1197 to 1198 long

The clock stage put seven delay buffers on clock gate clock pins and left no slew, capacitance or fanout violation::

   cts after repair slow: setup worst -29.7 ps total -160.5 ps, hold worst -8.9 ps total -10.4 ps
   cts after repair fast: setup worst 143.8 ps total 0.0 ps, hold worst -10.6 ps total -352.0 ps

The global route has no overflow on any layer (M3 at 37.6% of its resource, M7 at 0.5%). Its repair, with the constraints read again on the global routes' parasitics, inserted 922 hold buffers::

   global route constraints read again slow: setup worst -71.8 ps total -2200.6 ps, hold worst -4.1 ps total -27.6 ps
   global route slow: setup worst -31.2 ps total -87.9 ps, hold worst 17.6 ps total 0.0 ps
   global route fast: setup worst 146.3 ps total 0.0 ps, hold worst 8.6 ps total 0.0 ps

Flow's detailed route (run r30)
-------------------------------

The detailed route reached 0 violations in 1 h 37 min at a peak of 44.4 GB (r23: about 2 h). The flow's final report on its extraction::

   final slow: setup worst -20.8 ps total -140.1 ps, hold worst 10.3 ps total 0.0 ps
   final fast: setup worst 166.2 ps total 0.0 ps, hold worst -18.9 ps total -184.0 ps

Mend rounds (runs r31 and r32)
------------------------------

The mend round's session (``flow/eco_mend.tcl``) read the same figures on r30's own extraction. It sized 31 cells on 39 setup endpoints, moved four register clock pins to nearer leaves and added 104 hold buffers, and then read setup +8.7 ps at SS and hold +5.0 ps at FF, +9.3 ps at TT. It found no driver over the slew limit. The eight macro clock feeds that it judged were already at their largest cell, so it could not move them::

   ECO mend macro clock: g_slice\[0\].u_slice.g_bank\[2\].u_shadow.u_macro feed clkbuf_macro_feed_2 BUFx12f_ASAP7_75t_L -> BUFx12f_ASAP7_75t_L, now +46.1 ps late at SS, +48.2 ps early at FF, 30.5 ps slew
   ECO cells: 104 added, 28 resized, 0 removed, 132 new, resized or moved

The route from the guides reached 0 violations in iteration 20, in 1 h 28 min at a peak of 44.8 GB (violations by iteration 34,214, 4,118, 2,699, 98, 46, then 45 down to 1). The final report of run r31 read::

   final slow: setup worst -3.8 ps total -3.8 ps, hold worst 6.8 ps total 0.0 ps
   final fast: setup worst 169.5 ps total 0.0 ps, hold worst -0.1 ps total -0.1 ps

Setup at SS fell 12.5 ps from the session's +8.7 ps, on ``u_arbiter.grant_stream[3]`` to ``u_arbiter.wr_data[347]``. The path carries two hold buffers (``hold23443`` after the launching register, 137 ps at SS, and ``hold23121`` before the capturing one). Round two only swapped registers for hold, which cannot mend setup, so it now runs the ECO's setup step (``eco/eco_vt_setup.tcl``) first, as the ECO's own round does (commit e215fa5). Run r32 is that round, with no wire changed::

   ECO vt setup: hold23443 HB4xp67_ASAP7_75t_R -> HB4xp67_ASAP7_75t_L, u_arbiter.wr_data[347]$_DFF_P_/D -3.8 -> 34.3 ps
   ECO vt hold: g_slice\[0\].u_slice.head_data\[25\]$_DFF_P_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R, g_slice[0].u_slice.g_bank[2].u_shadow.u_macro/wd_in[25] at func_fast -0.1 -> 7.2 ps
   final slow: setup worst 6.5 ps total 0.0 ps, hold worst 6.8 ps total 0.0 ps
   final fast: setup worst 169.5 ps total 0.0 ps, hold worst 3.0 ps total 0.0 ps

Sign-off full7 and the project's checks
---------------------------------------

``signoff run signoff/portofino_pex.toml -j 8 --record`` in the clone, then the checks of ``make signoff`` one after another (``SIGNOFF_CHECKS``)::

   SIGNOFF PASS portofino_pex: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The clone has no ``../shared`` lock beside it, so the command marked its lock check not applicable. The limits file is the locked one byte for byte, and ``signoff run --only lock`` passes in the development checkout. Its record item wrote 17 figures to ``runs/signoff.csv`` without a comparison.

Of the project's checks, the floorplan check, the four-state reset check (and its failing case), scan flush (16 chains, 19,154 flip-flops), cell mix (SLVT 3.4% of 100,883 logic cells), reserved M7 (no signal or special shape on the 1,724 tracks), drain end and drain flood pass. The clock report fails on DR-11 only::

   FAIL shadow macro clocks: 8 of 16 more than 20.0 ps from the flip-flop mean or over 60.0 ps slew:
       g_slice[0].u_slice.g_bank[0].u_shadow.u_macro +30.7/+36.0 ps, 29.8 ps slew; ...
       g_slice[0].u_slice.g_bank[2].u_shadow.u_macro +44.3/+48.2 ps, 30.5 ps slew; ...
   clock_report: 1486 port registers at SS, latency -21.1 to +37.5 ps against the mean

===================================  ======================  ======================
Figure                               r28, full6              r32, full7
===================================  ======================  ======================
Verdict                              SIGNOFF PASS, 28        SIGNOFF PASS, 27 (lock n/a)
Setup at SS (ps)                     +8.6                    +6.5
Hold at FF, TT, SS (ps)              +2.5, +8.2, +8.4        +3.0, +9.4, +9.6
Clock slew (ps)                      45.5                    43.5
Port-register skew at SS (ps)        27.5                    37.5
Worst electrical slew (ps)           under 320               308.1 at FF
IR drop                              1.63%                   1.63%
Power (mW)                           175.3                   175.2
Cells, synthesized and placed        89,303 and 100,236      89,586 and 100,883
Mutants caught, all and control      28 of 30, 19 of 20      30 of 30, 19 of 20
DR-11 pins out at SS, TT, FF         2, 2, 3 (+29.1 ps)      8, 6, 4 (+48.2 ps)
Drain flood                          FAIL                    PASS
===================================  ======================  ======================

DR-11 reads worse because slice 0's four macro feeds came out 17.7 to 46.1 ps late at SS already in the mend session, at their largest cell, so the band depends on where the clock stage's quantized feed placement lands in each build from synthesis. The row in ``signoff/pending`` has the new figures.

Not run on r32: the hand-off views (``make handoff``), the held route's failing case, and the byte-lane mask ECO's route, round and sign-off. The ECO's synthesis and layout on r32 (run e17, repair slew margin 30%) ran in the clone::

   eco: 2 slew watch nets split
   eco: repair added 302 cells
   eco: 1167 cells added, 29 removed, 19004 fill cells cleared, 123 s in all

``make eco-except`` listed its 29 removed cells in the ECO's sign-off file.
