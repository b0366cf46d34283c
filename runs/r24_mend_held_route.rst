Mend rounds on run r23 with the untouched wires held: runs r24 and r25
======================================================================

Run r24 is the timing ECO's mend round (``flow/eco_mend.tcl``) on run r23's routed database and its own extraction, routed with every untouched wire held (``flow/eco_held_route.py``), and signed off as run ``full4``. Run r25 is a second round on r24's database. Both come from the RTL of commit bc81b08 (with the conditional of commit 6f4fe79) and the flow of commit 66ff226 up to r23.

Why a held route
----------------

Every earlier route of an ECO round either kept the untouched wires as ordinary wires and stopped on DRT-1231 (runs r17 and r19), or routed the whole block again from the guides (runs r18 and r20, up to 2.5 hours at 45 GB), which moved setup and hold by about 20 ps against the session that made the edits. ``signoff help closing`` describes a third way for ECOs: make each held net special, with its shapes as special wires, and route only the changed nets.

``flow/eco_held_route.py`` does that in one OpenROAD session from the round's database. Each routed net that the round did not unroute gets its wire's shapes as special wires and is marked special; the router then routes only the unrouted nets among them. Afterwards each held net's wire is put back from a second copy of the database read before the route, and compared shape by shape with its original.

Two faults were found on the way, each in a probe on the mend session of r23:

* The router read the database's stored pin access and then freed it when writing its own, and crashed (signal 11 in ``odb::dbITerm::setAccessPoint`` from ``updateDbAccessPoints``). The script now clears the stored access points first.
* The router's writer removes the ordinary wire of every special net, so all 101,600 held nets came out without a wire. The wires are now put back from the second copy (``dbWire::append``), and all 101,600 compared equal.

The probe routed 148 nets with 0 violations in 8.3 minutes at 8 threads and 21.7 GB.

Round one: feed bypass (first route of r24)
-------------------------------------------

The round now times TT as well (``CORNERS = slow fast typ`` in its session), since sign-off checks hold and clock slew there and run full3 missed both at TT. It got one new step: a register clock pin within 10 ps of the 60 ps clock slew limit joins the nearest leaf net of its own branch (same clock gate or clock port, same number of inversions), when that leaf's driver is at most half as far away. The clock stage's leaf split tiles a long leaf by load count, and one tile had left a register 88 um from its buffer::

   ECO mend clock slew: g_slice[0].u_slice.g_entry[1].entry_data[103]$_DFF_P_/CLK at 78.9 ps moved from clknet_leaf_split_166 (88.2 um) to clknet_leaf_split_28 (4.7 um)
   ECO mend clock slew: g_slice[0].u_slice.g_entry[1].entry_data[39]$_DFF_P_/CLK at 70.9 ps moved from clknet_leaf_split_164 (72.7 um) to clknet_leaf_split_24 (2.8 um)
   ECO mend clock slew: g_slice[0].u_slice.head_data[46]$_DFF_P_/CLK at 52.6 ps moved from clknet_leaf_split_202 (83.5 um) to clknet_leaf_split_194 (2.0 um)

The session read setup +11.0 ps at SS, hold +5.3 ps at FF and +8.3 ps at TT after 52 added and 17 resized cells, 155 nets to route. The held route took 9.5 minutes (0 violations). The final report on its extraction read setup -13.7 ps and hold -20.8 ps at FF (1,127.9 ps in all).

The cause was the round's DR-11 step, which took the feeds of slice 0's bank 0 and slice 3's bank 0 out. That joins the macro's clock driver to the feed's input net, a trunk net of the register tree, which the session times without a wire. Routed, ``clknet_2_1_0_clk_port_buffered_regs`` carried 33.8 fF with 83.6 ps of slew at SS, and every other load of the net came later. The arbiter's ``grant_stream`` launch paths lost 35 ps at ``clkbuf_2_1_1_clk_port_buffered_regs``. The bypass is now off (``ECO_MEND_FEED_BYPASS = 0``); feed sizing stays.

Round one without the bypass (r24, sign-off full4)
--------------------------------------------------

::

   mend before func_slow: setup worst -6.2 ps total -17.1 ps, hold worst 1.2 ps total 0.0 ps
   mend before func_fast: setup worst 149.7 ps total 0.0 ps, hold worst -16.2 ps total -329.0 ps
   mend before func_typ: setup worst 104.0 ps total 0.0 ps, hold worst -5.4 ps total -11.1 ps
   ECO hold mend in mode func at 5 ps: 95 buffers
   mend after hold func_slow: setup worst 10.1 ps total 0.0 ps, hold worst 10.4 ps total 0.0 ps
   mend after hold func_fast: setup worst 149.7 ps total 0.0 ps, hold worst 5.1 ps total 0.0 ps
   mend after hold func_typ: setup worst 104.0 ps total 0.0 ps, hold worst 8.3 ps total 0.0 ps
   ECO cells: 109 added, 15 resized, 0 removed, 124 new, resized or moved
   ECO held route: 9.9 min, 260 nets routed, 101548 held wires put back unchanged, peak memory 20.2 GB, 0 violations
   final slow: setup worst 3.3 ps total 0.0 ps, hold worst 10.0 ps total 0.0 ps
   final fast: setup worst 150.0 ps total 0.0 ps, hold worst -5.4 ps total -26.0 ps

``signoff run signoff/portofino_pex.toml -j 8 --record`` on r24 (run ``full4``, 24 minutes): SIGNOFF FAIL, 24 passed; failed routing, drc, slack and clocks.

* Setup at SS, hold at TT and clock slew at TT now pass: the command failed slack and clocks on those three pending rows for having nothing under them.
* Hold at FF: -5.4 ps on 8 endpoints (26.1 ps in all), in both modes, at slice 0's bank 1 ``wd_in`` and ``addr_in``, against -16.2 ps on 54 in full3. A session on r24's own extraction reads the same -5.4 ps; the route moved these pins by about 10 ps against the mend session. Their data nets are among those that the round's hold buffers split, and the macro's clock reads +28.2 ps against the flip-flop mean at FF, where the session had +22.4 ps.
* Routing: 59 markers (corner spacing on M2, M3 and M4, end-of-line keep-out and spacing on M4), and drc: 27 markers of M2.S.6, M3.S.6 and M4.S.2. 56 of the 59 routing markers lie between a rerouted net and a held one. The router, with the held nets special, did not hold its new wires to those rules against them, and read 0 violations itself.

Round one with the near nets ordinary (not finished)
----------------------------------------------------

The held route then left every routed net within 0.3 um of a rerouted net's guide as an ordinary net, so that the router checks the new wires against it. 23,200 nets came within that distance. The route stopped on DRT-1231 at ``g_stream[1].u_stream.outstanding[248]/SE``, a pin of one of those ordinary nets, and left all 260 nets unrouted; the script failed on it. With the held nets' shapes special, the pin access step found no access point on that pin.

Round one with the nets to route spaced (not finished)
------------------------------------------------------

The held route then gave the 260 nets to route a non-default rule of twice the layers' spacing at their width, as the clock tree's root nets have, so that the router keeps the new wires clear of the held ones by more than the corner and end-of-line rules ask. Its first pass read 4,030 violations (metal spacing and shorts on M2 and M3, at the pins that the held wires crowd), its second 2,444, at 7.5 and 11 minutes a pass. It was stopped there.

A route of the whole block with every wire kept (probe)
-------------------------------------------------------

A plain ``detailed_route`` on r24's held-route database, with every net ordinary and its wire kept, read no violation in the first 20% of its first pass and stopped there, 18 minutes in at 39 GB, on DRT-1231 at the same pin, ``g_stream[1].u_stream.outstanding[248]/SE``. The cells and fill around that flip-flop are the same as in r23, and pin access reported no pin without an access point (``#stdCellPinNoAp = 0``), so the stop comes from the kept wire of the pin's net, which ends where the new pin access puts no point, as in run r17. ``flow/eco_clean_route.tcl`` now takes the wires off the nets of the cells within 5 um of such a pin and routes again, at most three times. On r24 (run through the mend variant's rule by hand, since the held route's output was already there):

* Attempt 1 stopped on the same pin in its first pass, 16 minutes in.
* Attempt 2, with 636 nets unrouted around it, finished its first pass with 2,429 violations (25.8 minutes, 45.9 GB peak) and its second with 1,294 (1,158 of them M2 metal spacing, 4 corner spacing on M2 and M3), and then stopped in its third on DRT-1231 at ``g_slice[2].u_slice.shadow4_data[119]/SI``, a scan input of an untouched flip-flop, as run r17 did.
* Attempt 3 would have unrouted 721 more nets. It was stopped by hand at 82 minutes, so that this landing comes between runs.

Each attempt costs a whole-die pass or more at 40 to 46 GB, and each stop is at a new untouched pin, so this route does not close r24's markers within a session either. The router's own count shows corner spacing among ordinary nets, which confirms that its checks skip the special wires.

Round two (r25, first session)
------------------------------

A round on r24's database with a 10 ps hold margin added 303 hold buffers (56 in shift, 247 in func) and left 616 nets to route, with the session reading hold +2.2 ps at FF: the margin put a buffer on every pin under 10 ps, where r24 had 10 under 2 ps. The round's margin is now 5 ps, as in round one. It was not routed.

Byte-lane ECO on r23 with the held route (run e06)
--------------------------------------------------

``make eco-final`` on r23's database made the same layout as run e04 (1,315 cells added, 32 removed; the goal is 1,300) and then routed it with the held route: 101,358 nets held, 1,624 to route. Its passes read 5,435, 2,934, 2,795 and 2,687 violations (shorts and end-of-line keep-out on M2 and M3 for the most part, 4.5, 6 and 3 minutes a pass at 21 to 24 GB), and it was stopped in the fourth. The byte-lane ECO's new cones lie among cells whose wires the held route cannot move, so the router has no room to repair them. It has not been routed in detail or signed off.
