Timing ECO routed and signed: runs r18 and r19
==============================================

Run r18 is the repair round of the timing ECO (run r17's edits, commit c6bb845 of the repair script) routed in detail and run through the whole sign-off (``signoff run signoff/portofino_pex.toml -j 8 --record``, 25 minutes). Run r19 is the mend round that followed it (``flow/eco_mend.tcl``, commit 4d712a7), whose route was not finished. Both come from the RTL and flow of commit bc81b08 up to r16.

Route of the repair round (r18)
-------------------------------

Run r17's route kept the wires of the nets that the repair had not touched, and it stopped twice on DRT-1231 at untouched scan inputs. Each of its first passes still went over the whole die (about 35 minutes at 44 GB), so keeping the wires saved nothing. Run r18 took every signal wire off and routed the block from the global route's guides, as the frozen route did (``ECO_ROUTE_FRESH = 1``, commit a53590f)::

   ECO detailed route: 101000 signal nets unrouted to route from their guides
   ECO detailed route: 119.9 min, 1 attempts, peak memory 44.2 GB, 0 violations
   [INFO ANT-0002] Found 0 net violations.

Sign-off of r18
---------------

24 checks passed, among them hold at every corner in both modes, clock slew and port-register skew, drc, lvs, gatesim, equiv, ir and goals. Four failed:

===============  ==========================================================================
Check            r18 result and cause
===============  ==========================================================================
slack            setup -123.2 ps at SS on 8 endpoints (490 ps in all); hold +6.3 ps (passes)
electrical       512 ps slew on 16 pins at SS, 5 at TT; 25.0 fF on one pin; 330 ps at FF on
                 5 clock buffer inputs
clocks           only the stale pending row (clock slew now passes: remove the row)
rtl              3 registers without a partner, 6 next states unproved through them
===============  ==========================================================================

The setup and slew misses have one cause. The repair session reads the database with ``read_db`` and had never set the flow's dont-use list, so its ``repair_design`` put HB1xp67 delay cells on ten long nets as repeaters. Their new nets had no parasitics in the session (EST-0027), so they read clean there; routed, each drives 21 fF::

     1   21.19  502.68  216.91 1242.10 ^ wire25285/Y (HB1xp67_ASAP7_75t_R)
                               -123.17   slack (VIOLATED)

The rtl miss came from commit bc7dddb, which rewrote the control link's beat-taken step as an if chain so that Icarus would elaborate it. The logic is equal, but with it three registers of the frozen netlist (``timeout_record[1:0]`` and ``event_rec[256]``, named ``_152555_`` to ``_152557_`` by synthesis) found no partner, and the check could not prove six next states through them. ``signoff run --only rtl`` on the r18 database passed with the frozen text (607 s) and with the frozen conditional under an enum cast (592 s), which Icarus accepts, so the cast is now the RTL (commit 6f4fe79).

The project's own checks on r18: floorplan check, four-state reset, scan flush (16 chains, 19,154 flip-flops), cell mix, reserved M7 tracks and drain end passed; drain flood failed as listed; the clock report passed at SS (all 16 shadow macro pins within 20 ps) and failed at TT and FF on slice 0's bank 2 only (+20.8 and +21.5 ps).

Mend round (r19)
----------------

The mend round reads r18's routed database with its own extraction and the dont-use list set, and changes cells in place, so that their wires keep their parasitics:

====================================  =========================  =========================
Figure (r18's parasitics, session)    Before                     After
====================================  =========================  =========================
Setup at SS                           -123.2 ps                  -12.1 ps
Data pins over the slew limit         16 at SS                   0
Clock pins over 320 ps at FF          5 (330.4 ps)               4 (324.3 ps)
Hold at FF, func                      +7.3 ps                    +5.7 ps
Cells changed                         n/a                        3 added, 20 resized
Nets to route again                   n/a                        45
====================================  =========================  =========================

The ten HB1xp67 became BUFx2 (worst load at 44 to 64% of the slew limit). The feed buffers of slice 3's banks 0, 2 and 3 went from BUFx12f to BUFx4f or BUFx5, which brought them within 2 ps of the flip-flop mean, while no feed size moved slice 0's bank 2. Three tries did not close the slice 3 skid gate's enable (-12.1 ps): repair by sizes and Vt, every size of the ICG, and repair with buffering allowed, which stopped on RSZ-0074 (a net whose global route reached one of its three pins). The path crosses from the ``phy_wr_ready`` port buffer over a long wire to the slice, and the gate sits high in the tree, about 210 ps before the port's reference register.

The route of the 45 nets kept the other wires. Its first attempt stopped on DRT-1231 at untouched flip-flops of the tracker (``u_tracker.g_ring[38].entry_id[4]`` SE and others) after a whole-die pass, and the retry freed 732 nets within 5 um of them and began again with 3,667 violations. The session had to end before that attempt did, so the route was stopped, and r19 has no routed database and no sign-off run. Pins without an access point appear in every route that keeps the frozen route's wires (r17 twice, r19 once), and never in a route from the guides alone (r16, r18).

Next
----

* Route the mend round from its guides, which ``ECO_MEND_ROUTE_FRESH = 1`` now makes the default (about two hours), or fold the dont-use list into the repair round and route that once.
* The skid gate's enable needs its input repeated near the port or the port buffer's load split, which only a routed buffer will show.
* Slice 0's bank 2 needs a clock feed from an earlier tree level.
