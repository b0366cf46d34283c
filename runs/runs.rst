Portofino-PEX runs
==================

Each row is one run of the flow that decided something. Slack is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV, 10% on the macros and 30 ps of setup uncertainty. Hold is at the fast corner. Placement runs use ideal clocks and have no hold repair yet. Overflow is from a global route of the placed design. The SRAM macros have a typical-only timing view, so every slack here is an estimate.

====  ====================  =========  ==========  =========  ==========  =========  =====  ======================  ======================
Run   Stage reached         Streams    WNS (ps)    TNS (ns)   Hold (ps)   Overflow   DRC    Area (um2), util        Record
====  ====================  =========  ==========  =========  ==========  =========  =====  ======================  ======================
r01   synthesis             8          n/a         n/a        n/a         n/a        n/a    38,351 (with macros)    r01_synthesis
r02   synthesis             4          n/a         n/a        n/a         n/a        n/a    35,753 (with macros)    r01_synthesis
r03   detailed placement    8          -101.0      -11.83     n/a         n/a        n/a    40,966, 66%             r03_placement
r04   detailed placement    4          -55.5       -7.63      n/a         n/a        n/a    38,031, 61%             r03_placement
r05   detailed placement    4          -33.3       -0.57      -10.3       0          n/a    38,164, 61.3%           r03_placement
r06   clock tree            4          -395.4      -113.16    n/a         n/a        n/a    n/a                     r08_clock_tree
r07   detailed placement    4          -84.5       -0.15      -10.8       n/a        n/a    38,218, 52%             r07_frozen_outline
r08   clock tree            4          -254.9      -10.52     -89.8       n/a        n/a    n/a                     r08_clock_tree
r09   clock tree, repaired  4          -178.6      -20.75     -76.2       n/a        n/a    n/a                     r08_clock_tree
r10   global route          4          -182.6      -32.11     -76.0       0          n/a    n/a                     r08_clock_tree
r11   clock tree, repaired  4          -123.1      -17.87     -8.6        n/a        n/a    n/a                     r08_clock_tree
r12   routed, full1         4          -131.0      -13.85     -59.5       0          693    40,114, 55%             r12_routed
r13   clock tree, repaired  4          -107.6      -16.71     -16.3       n/a        n/a    n/a                     r13_closure
r14   clock tree, repaired  4          -6.9        -0.06      -11.7       n/a        n/a    n/a                     r13_closure
r15   global route          4          -30.1       -0.08      +8.6        0          n/a    n/a                     r13_closure
r16   routed, full2         4          -17.3       -0.11      -43.8       0          0      39,747, 54.3%           r13_closure
r17   timing ECO on r16     4          +10.1       0.00       +9.9        n/a        n/a    n/a                     r17_timing_eco
r18   timing ECO, routed    4          -123.2      -0.49      +6.3        n/a        0      n/a                     r18_timing_eco_route
r19   ECO mend on r18       4          -12.1       -0.01      +5.7        n/a        n/a    n/a                     r18_timing_eco_route
r20   ECO mend, routed      4          -12.3       -0.05      -7.1        n/a        0      n/a                     r20_mend_route
r21   clock tree, repaired  4          -28.3       -0.15      -10.3       n/a        n/a    n/a                     r21_rebuild
r22   global route          4          -10.0       -0.01      +9.7        0          n/a    n/a                     r21_rebuild
r23   routed, full3         4          -6.2        -0.02      -16.2       0          0      39,817, 54.4%           r21_rebuild
e01   ECO placement on r12  4          -930.3      n/a        -136.5      n/a        n/a    n/a                     e01_bytelane_eco
e02b  ECO route, r16        4          -16.1       -0.08      +0.0        0          n/a    n/a                     e02_bytelane_eco
e03   ECO placement, r20    4          -81.7       n/a        n/a         n/a        n/a    n/a                     r20_mend_route
e04   ECO placement, r23    4          -18.4       -0.09      -11.5       n/a        n/a    n/a                     r21_rebuild
r24   ECO mend, held route  4          +3.3        0.00       -5.4        n/a        86     n/a                     r24_mend_held_route
r25   ECO mend on r24       4          +11.4       0.00       +2.2        n/a        n/a    n/a                     r24_mend_held_route
e06   ECO held route, r23   4          n/a         n/a        n/a         n/a        2,687  n/a                     r24_mend_held_route
r26   mend, held passes     4          n/a         n/a        n/a         n/a        24     n/a                     r26_mend_route_passes
r27   mend, guides, full5   4          +8.6        0.00       -0.4        n/a        0      n/a                     r26_mend_route_passes
r28   vt round, full6       4          +8.6        0.00       +2.5        n/a        0      39,829, 54.8%           r26_mend_route_passes
e07   ECO placement, r28    4          -34.0       -0.15      -7.3        n/a        n/a    n/a                     e07_bytelane_eco_route
e08   ECO placement, r28    4          -34.0       -0.12      -7.3        n/a        n/a    n/a                     e07_bytelane_eco_route
e08r  ECO route of e08      4          n/a         n/a        n/a         n/a        467    n/a                     e07_bytelane_eco_route
e09   ECO placement, r28    4          -34.0       n/a        -7.3        n/a        n/a    n/a                     e07_bytelane_eco_route
e10   ECO placement, r28    4          -34.0       n/a        -7.3        n/a        n/a    n/a                     e07_bytelane_eco_route
e11   ECO placement, r28    4          -34.0       n/a        -7.3        n/a        n/a    n/a                     e07_bytelane_eco_route
e12   ECO placement, r28    4          -34.0       n/a        -7.3        n/a        n/a    n/a                     e07_bytelane_eco_route
e11r  ECO route, eco1        4          -89.2       -1.25      -1.4        n/a        0      n/a                     e11_eco_route_signoff
e13   ECO placement, r28    4          -34.0       n/a        -7.3        n/a        n/a    n/a                     e11_eco_route_signoff
e13r  ECO route, vt, eco2   4          -3.8        -0.01      -6.2        n/a        0      15,682, 55.1%           e11_eco_route_signoff
e13v  ECO vt round 2, eco3  4          -0.1        0.00       -4.8        n/a        0      15,682, 55.1%           e11_eco_route_signoff
e14   ECO placement, r28    4          -34.0       n/a        -7.3        n/a        n/a    n/a                     e14_eco_gate_feed
e14r  ECO route, vt, eco4   4          -0.9        0.00       +2.5        n/a        0      15,682, 55.1%           e14_eco_gate_feed
e14v  ECO vt round 3, eco5  4          +4.3        0.00       +2.5        n/a        0      15,682, 55.1%           e14_eco_gate_feed
e14s  ECO slew split probe   4          n/a         n/a        n/a         n/a        4      n/a                     e14_eco_gate_feed
e15   ECO placement, r28    4          -34.0       n/a        -7.3        0          n/a    n/a                     e15_eco_slew_watch
e15v  ECO route, vt, eco6   4          +3.4        0.00       +2.9        n/a        0      15,683, 55.1%           e15_eco_slew_watch
e16p  ECO placement probe   4          -34.0       n/a        -7.3        0          n/a    n/a                     e15_eco_slew_watch
e16v  ECO route, vt, eco7   4          +3.3        0.00       +3.1        n/a        0      15,685, 55.1%           e16_eco_feed_margin
r29   clock tree, grt       4          -31.2       -0.09      +8.6        0          n/a    n/a                     r29_drain_fix_rebuild
r30   routed (flow)         4          -20.8       -0.14      -18.9       n/a        0      n/a                     r29_drain_fix_rebuild
r31   mend, guides          4          -3.8        -0.00      -0.1        n/a        0      n/a                     r29_drain_fix_rebuild
r32   vt round, full7       4          +6.5        0.00       +3.0        n/a        0      15,573, 55.0%           r29_drain_fix_rebuild
r33   clock tree, grt       4          -1.9        -0.00      +9.5        0          n/a    n/a                     r33_timeout_edge_rebuild
r34   routed (flow)         4          -4.3        -0.01      -6.8        n/a        0      n/a                     r33_timeout_edge_rebuild
r34v  vt round alone        4          +7.2        0.00       -3.6        n/a        n/a    n/a                     r33_timeout_edge_rebuild
r35   mend session          4          +11.4       0.00       -38.0       n/a        n/a    n/a                     r33_timeout_edge_rebuild
r36   mend, guides          4          -17.0       -0.02      +0.6        n/a        0      n/a                     r33_timeout_edge_rebuild
r37   vt round, full9       4          +6.3        0.00       +0.2        n/a        0      15,460, 54.8%           r33_timeout_edge_rebuild
e18   ECO placement, r37    4          -29.3       -0.11      +0.7        0          n/a    n/a                     e18_eco_r37
e18r  ECO route (flow)      4          -78.3       -0.76      -5.1        n/a        0      n/a                     e18_eco_r37
e18u  ECO vt, retry, eco8   4          +0.4        0.00       +2.4        n/a        0      15,665, 55.1%           e18_eco_r37
e18v  ECO vt, leaf, eco9    4          +0.5        0.00       +2.4        n/a        0      15,665, 55.1%           e18_eco_r37
====  ====================  =========  ==========  =========  ==========  =========  =====  ======================  ======================

Run r05 comes from commit 0919756 of the RTL with the flow of commit b88adf0.

Run r06 was the first clock tree run, at the planning outline. Its miss of 395 ps, and r08's of 255 ps at the frozen outline, came from the clock gates' own tree (record r08_clock_tree). Runs r07 to r09 come from the frozen RTL (commit 0919756) at the outline fixed at freeze. Slack of r08 is before repair. Slack of r09 and r11 is after repair, and their hold column is the fast corner's. Run r10 is the global route of r09 without repair.

Run r12 is the route of r09's tree (commit 5bd6fa4), and its slack and DRC figures are those of the whole sign-off run ``full1`` (DRC markers beyond a stock block's, in 157 of 782 windows). ``runs/signoff.csv`` holds that run's recorded figures, written by ``signoff run --record``.

Run r17 is the timing ECO stage on r16's routed database, with slack on r16's extracted parasitics after the edits and before the route of the edited nets, from the RTL of commit bc81b08 and the flow of commit 48edbaa. Its detailed route stopped twice on DRT-1231 and was not finished, so it has no sign-off figures.

Run e01 is the byte-lane mask ECO placed on r12's routed database, from the patch at freeze, with slack on placement parasitics before the incremental route.

Runs e11r, e13r and e13v are routed byte-lane mask ECOs on r28 with the figures of their sign-off runs (``eco1``, ``eco2``, ``eco3``): setup and TNS at SS, hold at FF, DRC as the routing check's markers. e13r includes the first threshold voltage round on e13's route, e13v the second. The hold column is the fast corner's; e13v's worst hold is -8.5 ps at SS. Runs e14r and e14v are e14's route with the figures of sign-off ``eco4`` and ``eco5``: e14r with the round as it ran for ``eco3``, e14v with the round's later capturing leaf and its mended slew step. The worst hold of both is +2.5 ps at FF. Probe e14s gives e14v's far loads of one start net a buffer of their own, routed among held wires; its DRC column is the held route check's markers after its fourth pass. Run e15 is e14's layout with the far loads of three start nets near the slew limit on a buffer of their own; e15v is its route after the threshold voltage round, with the figures of sign-off ``eco6`` (SIGNOFF PASS), worst hold +2.9 ps at FF. Probe e16p is e15's layout with the feed buffer's tap left out and a repair slew margin of 30%, placed and routed globally only; e16v is that layout routed, after its round, with the figures of sign-off ``eco7`` (SIGNOFF PASS, worst hold +2.4 ps at SS), not kept because DR-11 reads worse. The placement figures of e13, e14, e15 and e16p are the layout's last report on placement estimates, and their worst paths are start paths (a control input into ``in_beat[16]`` for setup, ``u_arbiter.wr_data[481]`` for hold).

Run e02b is the byte-lane mask ECO on r16's routed database through the incremental global route, with slack on placement parasitics after repair. Its WNS is a start endpoint, and the new logic's worst is -5.9 ps at ``response_value``.

The gate-level reset run of ``full1`` failed through the testbench's drive of the reset and scan inputs, not the netlist (record full1_gatesim_reset).

Run r13 is the clock stage's fixes tried on r11's placement. Runs r14 to r16 are the block built again from synthesis with the RTL and flow of commit bc81b08, and r16's figures are those of the whole sign-off run ``full2``. Its hold column is the worst of either mode and every corner (shift mode at SS, from the ``scan_in[5]`` port). ``runs/signoff.csv`` now holds the figures of ``full2``.

Run r18 is the timing ECO's repair round routed from its guides and signed off as a whole (figures of its sign-off run), from commit a53590f. Run r19 is the mend round on r18's routed database, with slack on r18's parasitics after its edits and before its route, which was stopped; from commit 4d712a7. ``runs/signoff.csv`` now holds the figures of r18's sign-off run. Run r20 is the mend round of commit fcf4851 on r18's routed database, routed from its guides and signed off as a whole (figures of its sign-off run). ``runs/signoff.csv`` now holds the figures of r20's sign-off run. Run e03 is the byte-lane mask ECO on r20's routed database, stopped in its hold repair (RSZ-3009); its WNS is on placement parasitics after setup repair, at a start endpoint (a scan input).

Runs r21 to r23 are the frozen block built again from synthesis, with the RTL of commit bc81b08 (and the conditional of commit 6f4fe79) and the flow of commit 66ff226, routed by the flow's own stages alone (no ECO round). Run r21 is the clock stage, r22 the global route with the constraints read again, and r23's figures are those of the whole sign-off run ``full3``; its hold column is the worst of all corners and modes. Run e04 is the byte-lane mask ECO on r23's routed database through the incremental global route, with slack on placement parasitics after repair.

Run r24 is the mend round on r23's routed database and extraction, timing TT as well, routed with every untouched wire held (``flow/eco_held_route.py``), from the flow of this landing's commit; its figures are those of the whole sign-off run ``full4`` (setup at SS, hold the worst of all corners and modes), and its DRC column counts the 59 routing and 27 drc markers that the held route left. ``runs/signoff.csv`` now holds the figures of ``full4``, although the signed database is still r23's. Run r25 is a second round on r24's database with a 10 ps hold margin, with slack from its session before any route; it was not routed. Run e06 is the byte-lane mask ECO's layout on r23's database (as e04) with the held route, stopped in its fourth pass; its DRC column is the router's own count of violations at that pass.

Run r26 routes r24's edits again with the held route in passes, each pass checked by the router's checker with every net ordinary; its DRC column is the check's count of markers after the sixth and last pass. It has no timing figures of its own, since its edits are r24's. Run r27 is the same edits routed from their guides, and its figures are those of the whole sign-off run ``full5``; ``runs/signoff.csv`` now holds them, and r27 was then the signed database. Run r28 is a round of threshold voltage swaps on r27 (flow of commit dd86b23) that changed no wire; its figures are those of the whole sign-off run ``full6`` (SIGNOFF PASS), ``runs/signoff.csv`` now holds them, and r28 is the signed database. Runs e07 and e08 are the byte-lane mask ECO's layout on r28's database through the incremental global route, with slack on placement parasitics after repair; their worst setup and hold are at start paths (``u_control.in_beat[16]`` and ``u_arbiter.wr_data[481]``) that sign-off passes on r28's extraction, and the paths into the ECO's changed registers read -11.0 ps (e07) and -0.8 ps (e08) of setup. e08 gives hold repair a setup margin of 15 ps.

Run e08r is e08's detailed route from its guides, stopped in its tenth iteration because it did not converge; its DRC column is the router's own count after iteration 9. Runs e09 to e11 are the ECO's layout on r28 with the new clock gates hung two buffer levels above the nearest register leaf (e09), and with the new cells padded by two (e10) and four (e11 and e12) sites a side when legalized, e12 with a larger fill window; their worst slack is still at the start paths named above, and the paths into the changed registers read as in the record.

Runs r29 to r32 are the frozen block built again from synthesis with the drain flood fix (RTL of commit 2432e28) in a fresh clone with an empty build folder, flow of commit e215fa5. Run r29 is the clock stage and global route, with the global route's slack after its repair; r30 is the flow's own detailed route with its final report; r31 is the mend round routed from its guides; r32 is round two (threshold voltage swaps for setup, then hold) with the figures of the whole sign-off run ``full7`` (SIGNOFF PASS), which ``runs/signoff.csv`` now holds for ``portofino_pex``. r32 is the signed database.

Runs r33 to r35 are the frozen block built again from synthesis by one ``make signoff`` in a fresh clone with an empty build folder, from the RTL and constraints of commit 7213a3c (timeout records stamped with the edge that the decision looks at, ``scan_en`` free in shift). Run r33 is the clock stage and global route, with the global route's slack after its repair; r34 is the flow's own detailed route with its final report; probe r34v is round two alone on r34, with its session's figures at SS and FF (its worst hold is -8.9 ps at SS); r35 is the mend round's session on r34, with its figures after its hold buffers and before any route. The mend route was first stopped after a few minutes to measure the router's memory. Run r36 is the mend route from its guides, run again in the same clone, with the flow's final report on its extraction; r37 is round two on r36 with the figures of the whole sign-off run ``full9`` (SIGNOFF PASS), which ``runs/signoff.csv`` now holds for ``portofino_pex``. The run before it on the same database, ``full8``, failed only its crossings check in the shift mode, and ``full9`` has the crossing entry that this named. r37 is the signed database.

Runs e18 to e18v are the byte-lane mask ECO on r37 (record e18_eco_r37), in the clone that built r37, with the ECO scripts of this landing. Run e18 is the layout, with its figures after repair on placement estimates; e18r is its route from the guides, with the flow's final report on its extraction (hold at FF); e18u is the threshold voltage round with each cell tried again for each endpoint, with the figures of sign-off ``eco8``, which failed hold at SS by 1.7 ps (its hold column is the fast corner's); e18v adds the faster capturing leaf for that port hold miss, with the figures of the whole sign-off run ``eco9`` (SIGNOFF PASS), which ``runs/signoff.csv`` now holds for ``portofino_pex_eco``. e18v is the ECO's signed database.
