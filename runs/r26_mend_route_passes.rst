Mend round one routed again: held passes (run r26), a route from the guides (run r27), and the threshold voltage round (run r28)
================================================================================================================================

Both runs route the edits of run r24's mend session (``flow/eco_mend.tcl`` on run r23's routed database, 109 cells added, 15 resized, 260 nets to route; ``mend/6_0_mend_global_route.odb``), from the RTL of commit bc81b08 (with the conditional of commit 6f4fe79) and the flow of commit 66ff226 up to r23. Run r24's held route had left 59 routing and 27 drc markers of corner spacing and end-of-line rules between its new wires and the held ones (sign-off run ``full4``).

Run r26: the held route in passes
---------------------------------

``flow/eco_held_route.py`` now checks each pass and routes again the nets at its markers:

* After a pass, every net is ordinary again and the router's checker (``drt::check_drc``) runs over vertical strips around the routed nets. A marker counts when it names two nets and one of them was routed in the pass, as the sign-off command's routing check counts them.
* Each strip runs in an OpenROAD process of its own, on a GCell grid of 1.857 um. In one process the checker kept its memory from strip to strip (43.5 GB after six strips); at the route's 0.57 um grid a single 28 um strip took 25.8 GB. On the coarse grid the same strip took 8.1 GB and 39 s and found the same 15 markers.
* The nets that the markers name lose their wires, and the next pass routes them among the held wires, at most six passes.
* OpenROAD's Python mode turns every exit status into 1, so each step writes its verdict to a file, and a step that ends without one fails the route.

The check, seen failing on a bad input: on r24's held route (the first pass here, the same 260 nets and 0 router violations) it found 59 markers, the same 58 distinct pairs and places as the sign-off command's ``routing/violations.txt`` of ``full4``.

The passes (8 threads)::

   pass  nets routed  route min  peak GB  markers  nets freed
   1     260          10.0       20.5     59       83
   2      83           8.0       16.7     47       70
   3      70           7.4       12.4     39       55
   4      55           7.1       12.6     36       55
   5      55           6.3       13.0     27       43
   6      43           6.5       12.1     24       36

   ECO held route: FAILED: markers remain after 6 passes

The 24 markers left are corner spacing on M2 (9) and M3 (15). Every net routed again among held wires meets a held one at about half a marker (47 of 83, 39 of 70), so the count falls by about a fifth per pass and does not reach zero in a bounded number of passes. The cause is the router's: it does not apply the convex corner spacing and end-of-line rules against special wires, and the held wires are special for the route.

Two probes on the first pass's database, each stopped:

* The 83 nets at the markers kept their wires as ordinary nets, so that the router sees the markers between them; the pin access was computed with no wire in place and the route given ``-no_pin_access``. Iteration 0 reached 10 % in 11 minutes at 31 GB, about 110 minutes for one pass over the die, and was stopped.
* A square on each corner of every held shape near the nets to route (8 nm past the corner on M2 and M3, 24 nm on M4 to M7), so that the router's spacing check stands for the corner rule: 2,461,046 squares, and the router read 6,999, 3,558, 3,495 and 2,518 violations in its first four iterations. Stopped; the squares close tracks that the real rule leaves open beside every held line end.

Neither is in the flow. The held route stays for ECOs with few nets and fails plainly when markers remain. The mend round's first round and the byte-lane ECO now route from the guides (``eco/eco_route.tcl``), and ``make eco-route`` holds wires only with ``ECO_ROUTE_HELD=1``.

The put-back comparison, seen failing on a bad input: ``make held-route-bad`` holds the first 500 routed nets of the signed database and puts one of them back from its neighbour's wire. The comparison named that one net and no other::

   ECO held route comparison: 500 nets held and put back; it named the one put back from another net's wire (_000000_), as it should

Run r27: round one routed from its guides (sign-off full5)
----------------------------------------------------------

The same edits, with every signal net routed again from its guide (``eco/eco_route.tcl`` through the round's ``6_1_fill.odb`` rule, 8 threads): 33,729 violations after iteration 0, then 4,594, and 0 at the end, in 6,213 s (103.5 minutes) at up to 44.6 GB; 0 antenna violations. The flow's final report read setup +9.2 ps and hold -5.0 ps at FF. The whole sign-off run ``full5`` (``make signoff`` with r27 as the signed database)::

   FAIL  slack        34 of 38 items passed
        fail hold/func/FF: -0.00038 ns (at least 0), g_slice[0].u_slice.head_data[123]$_DFF_P_/QN to g_slice[0].u_slice.g_bank[0].u_shadow.u_macro/wd_in[123]; 1 of 41062 endpoints miss
        fail hold/shift/FF: -0.00038 ns, the same pin
   PASS  routing      6 of 6 items passed
   FAIL  clocks       10 of 12 items passed   (only the pending rows on clock slew at TT, which nothing fails under)
   PASS  drc          3 of 3 items passed
   SIGNOFF FAIL portofino_pex (not signed off): 26 passed; failed: slack, clocks

Figures: setup +8.6 ps at SS, hold +8.4 ps at SS and +8.2 ps at TT, -0.4 ps at FF on one pin, clock slew 45.5 ps, 0 drc violations beyond a stock block's. The slack check's other two failures and the clocks check's two are pending rows that nothing fails under any more (setup at SS, hold at TT, clock slew at TT in both modes), and they are removed. The project's own checks ran in part on r27 (floorplan, reset) and were stopped at the clock report so that the landing falls between runs; they have not been run in full on r27.

Run r28: round two by threshold voltage (session only)
-------------------------------------------------------

``flow/eco_vt_hold.tcl`` (variant ``mend2``) gives the register that launches each hold miss under 2 ps the next slower threshold voltage of the same cell, whose outline and pin shapes it checks to be the same, so that no wire changes and no route is needed. It fails if any net or cell position changed. Its first session refused the scan flip-flops' RVT cell, since the dont-use list names ``SDF*``; the list keeps that family from synthesis and repair, so a placed cell of the family may now take its other threshold voltage::

   ECO vt hold: g_slice\[0\].u_slice.head_data\[123\]$_DFF_P_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R, g_slice[0].u_slice.g_bank[0].u_shadow.u_macro/wd_in[123] at func_fast -0.4 -> 6.3 ps
   ECO vt hold: g_slice\[0\].u_slice.head_data\[102\]$_DFF_P_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R, g_slice[0].u_slice.g_bank[1].u_shadow.u_macro/wd_in[102] at func_fast 2.0 -> 13.2 ps
   vt after func_slow: setup worst 9.9 ps total 0.0 ps, hold worst 9.2 ps total 0.0 ps
   vt after func_fast: setup worst 151.8 ps total 0.0 ps, hold worst 2.5 ps total 0.0 ps
   vt after shift_fast: setup worst 4738.8 ps total 0.0 ps, hold worst 4.9 ps total 0.0 ps

These are the session's figures on r27's extraction. The flow's final report on r28 (``do-6_report``, 331 s) read setup +9.2 ps and hold -2.1 ps; that report reads the SPEF once for every corner, so its fast-corner hold is not sign-off's.

Sign-off full6 on r28
---------------------

``make signoff`` with r28 (``mend2/6_final.odb`` and its GDS) as the signed database and the two FF hold rows taken out of ``signoff/pending`` first (``signoff run -j 8 --record``, 1,091 s to its last check)::

   PASS  slack        36 of 36 items passed, 196 s
   PASS  clocks       10 of 10 items passed, 756 s
   PASS  routing      6 of 6 items passed, 791 s
   PASS  drc          3 of 3 items passed
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS portofino_pex: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures (``runs/signoff.csv``): setup +8.6 ps at SS, +108.5 at TT, +153.1 at FF; hold +8.4 ps at SS, +8.2 at TT, +2.5 at FF, the same in shift mode but for SS (+10.5); clock slew 45.5 ps; port-register skew 27.5 ps; IR drop 1.63%; utilization 54.8%; 0 drc violations beyond a stock block's; 0 router violations; power 175.3 mW at TT (123.6 mW of it in the macros). The two swapped registers moved no wire, so the layout picture is byte-identical to r27's.
