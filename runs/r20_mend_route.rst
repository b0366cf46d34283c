Timing ECO mend round routed and signed: run r20
================================================

Run r20 is the timing ECO's mend round (``flow/eco_mend.tcl``, commit fcf4851) on run r18's routed database, routed from its guides and run through the whole sign-off (``signoff run signoff/portofino_pex.toml -j 8 --record``). It comes from the RTL and flow of commit bc81b08 up to r16, the repair round of commit c6bb845 (r18) and the mend round of commit fcf4851.

Mend session
------------

Run r19's mend left three misses on r18's parasitics. Each was read from its path in a session of r18's database and extraction, and the round got a step for each:

Setup at the slice 3 skid gate's enable (-12.1 ps)
   The path runs from ``phy_wr_ready`` (input delay 355 ps on the port's reference register, whose clock arrives at 491 ps) through the port buffer ``input817`` and a 20 fF wire of 35 ps, three gates and a placement buffer to the gate's enable. The gate itself takes its clock from a leaf of the ungated tree at 277 ps past the edge, about 210 ps before the port's reference register, and ICGx1 needs 66 ps of setup at its enable. Sizes and threshold voltages (repair_timing), every clock gate size, and repair with buffering (stopped on RSZ-0074) did not close it in r19. The round now puts a BUFx2 on the gate's clock pin: the gate and its branch come later by the buffer's delay, which the enable gains and the branch's launches (the skid register's output to the write output stage) lose. The step keeps the buffer only if the enable gains and no scene's worst setup or hold slack falls below the lower of its value before and the round's margin. ::

      ECO mend gate clock: g_slice[3].u_slice.u_gate_skid.u_icg delay buffer eco_gate_delay_125735 on its clock, enable slack -12.1 -> 8.0 ps
      mend after setup func_slow: setup worst 7.4 ps total 0.0 ps, hold worst 10.2 ps total 0.0 ps, slew 0 pins worst 0.0 ps

DR-11 at slice 0's bank 2 (+21.5 ps at FF on r18)
   No size of the macro's clock driver (r17) or of its feed buffer (r19) brought the pin within the band. Two other moves were tried in this session and dropped: moving the feed to its driver's input (one tree level up) left banks 0 and 2 some 45 ps early, and moving it to any of 46 other ungated tree nets within 30 um came no nearer the mean. The round now takes the feed out where that leaves the pin nearer the mean, and predicts the new offsets from the feed's own delay, because a pin that joins a net in the session has no parasitics until routed (the tree-net trials above read up to 16 ps early for that reason, so their figures are estimates only). ::

      ECO mend macro clock: g_slice\[0\].u_slice.g_bank\[2\].u_shadow.u_macro feed clkbuf_macro_feed_2 taken out (29.9 ps at SS, 14.6 ps at FF), predicted -17.0 ps late at SS, +6.8 ps early at FF

Hold buffers against setup
   The first session of r20 lost setup again after its hold step: three HB4xp67 hold buffers (about 110 ps each at SS) went on pins whose setup slack had passed the step's 40 ps guard, and setup fell from +7.4 to -14.4 ps. The hold step now checks the pin's setup slack with the buffer in place and takes the buffer out again if it falls under the setup margin (10 ps). In the final session the step added three buffers and took none out. The hold step is shared with the repair round, so a rebuilt repair round (r18) now has the same guard.

The FF clock slew at four buffer inputs of slice 0's ``g_entry[2]`` gated branch (324.3 ps against 320 in the session, 330.4 ps at sign-off on r18) is a wire fault, not a driver fault: the net's driver gives 34 ps at its output, and its extracted route holds three resistances of 448 to 566 ohm in series on the way to the far loads (r18's SPEF, 81 segments, 25.9 fF). No step of the round acts on it.

=====================================  =========================  =========================
Figure (r18's parasitics, session)     Before                     After
=====================================  =========================  =========================
Setup at SS                            -123.2 ps                  +7.4 ps
Data pins over the slew limit          16 at SS                   0
Clock pins over 320 ps at FF           5 (330.4 ps)               4 (324.3 ps)
Hold at FF, func / shift               +7.3 / +9.0 ps             +5.7 / +7.1 ps
Cells changed                          n/a                        4 added, 19 resized, 1 removed
Nets to route again                    n/a                        43
=====================================  =========================  =========================

Route
-----

The route took every signal wire off and routed the block from the mend session's guides (``ECO_MEND_ROUTE_FRESH = 1``), alone on the machine at 8 threads. It took half an hour longer than r18's, in the same number of passes::

   ECO detailed route: 101929 signal nets unrouted to route from their guides
   ECO detailed route: 150.6 min, 1 attempts, peak memory 44.9 GB, 0 violations
   [INFO ANT-0002] Found 0 net violations.

Sign-off
--------

``signoff run signoff/portofino_pex.toml -j 8 --record`` on r20 (29 minutes): SIGNOFF FAIL, 26 passed, slack failed and electrical open on its pending row. Clocks and rtl now pass, and drc, lvs, gatesim, equiv, ir and goals pass as on r18.

===============  ====================================  ====================================
Check            r18                                   r20
===============  ====================================  ====================================
setup at SS      -123.2 ps, 8 endpoints, 490 ps        -12.3 ps, 9 endpoints, 51.7 ps
hold at FF       +6.3 ps                               -7.1 ps, 13 endpoints, both modes
electrical       512 ps on 16 pins at SS; 25.0 fF;     327.2 ps at FF on 4 clock buffer
                 330 ps at FF on 5 clock pins          inputs (open, listed)
clocks           stale pending row only                passes
rtl              3 registers without a partner         passes
===============  ====================================  ====================================

::

   fail setup/func/SS: -0.012323 ns (at least 0), g_slice[1].u_slice.queue_head[0]$_SDFF_PP0_/QN to g_slice[1].u_slice.head_data[11]$_DFF_P_/D; 9 of 41081 endpoints miss, by 0.05169 ns in all
   fail hold/func/FF: -0.007129 ns (at least 0), g_slice[0].u_slice.head_index[0]$_DFF_P_/QN to g_slice[0].u_slice.g_bank[3].u_shadow.u_macro/we_in; 13 of 41062 endpoints miss, by 0.02004 ns in all
   SIGNOFF FAIL portofino_pex (not signed off): 26 passed; failed: slack; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The skid gate's enable, r19's only setup miss, passes. The setup misses are the full2 classes (slice 1's head_data from a four-level buffer tree of fanout 25 to 97 on queue_head[0], and the arbiter's wr_data from grant_stream[3]), which read +7.4 ps or better in the mend session on r18's wires. The hold misses are shadow macro inputs of slices 0 and 1, which read +5.7 ps or better there. A route from the guides alone changes every wire, and on this block it moved these slacks by about 20 ps, more than either round's margin.

Own checks
----------

On r20: floorplan check, four-state reset, scan flush (16 chains, 19,154 flip-flops), cell mix (SLVT 3.4% of 100,427 logic cells), reserved M7 tracks and drain end pass. Port-register skew reads 27.9 ps at SS (limit 44). Drain flood fails as listed. The clock report fails:

* DR-11: 6 of 16 shadow macro pins outside the 20 ps band at SS, 3 at TT and 1 at FF, worst slice 0's bank 0 at +27.0/+27.7 ps at FF (r18: one pin, slice 0's bank 2, at TT and FF). Bank 2 is now within it (+15.1/+16.6 ps at FF). The mend session read every shadow pin within 15 ps after sizing six feed buffers smaller and taking out bank 2's feed; routed, they came 10 to 20 ps later than it read.
* One flip-flop clock pin at 61.9 ps slew at SS (``g_slice[0].u_slice.g_entry[2].entry_data[85]``), against 60 ps; it reads 58.5 ps at TT and 57.1 ps at FF.

Mend estimate on r20
--------------------

A mend session on r20's own extraction, with 25 ps of setup and 15 ps of hold margin, was run in a scratch folder to judge the next round (not routed, not in ``make``). Sizing met setup to +3.3 ps. Its hold step placed 1,409 hold buffers and took out 32 that cost setup, and then read hold at -35 ps at SS: a pin that a buffer was taken from joins its old net again without parasitics in the session, so its estimate has no wire. The guard thus works (seen refusing a buffer that left -79.8 ps of setup at an error-log macro address), but taking a buffer out falsifies the estimate at that pin, and a hold margin of 15 ps is far more than sizing can pay for on this block.

Byte-lane ECO on r20 (run e03)
------------------------------

``make eco-layout`` on r20's database created 799 cells, reconnected 132 pins, removed 32 frozen cells and spliced 263 new flip-flops into the chains (815 cells placed, 3.5 um from their targets on average), and then stopped in its hold repair: ``repair_timing -hold`` failed with RSZ-3009 (insert_buffer failed on ``eco_rectify_607_/Y``, after RSZ-3015 "no loads specified"). On r16 the same stage passed (run e02b). It is not yet diagnosed. A likely cause, from reading the stage and not tested: the stage holds every net that has a start cell's load, also one that a new rectify cell drives, and holds every start cell, so that a hold miss at such a net's load leaves the resizer no load it may buffer.

Next
----

* Route changes move slack by about 20 ps, so a round on a routed database must either keep the untouched wires (every such route so far stopped on DRT-1231) or close with that margin, which sizing alone does not reach for hold. The next round should route with the wires kept and the DRT-1231 nets freed, as ``signoff help closing`` describes for ECOs.
* DR-11 needs the macro clock feeds chosen on routed parasitics, not on session estimates.
* The byte-lane ECO's hold repair on r20 needs its RSZ-3009 diagnosed.
