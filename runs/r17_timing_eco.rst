Timing ECO on the routed block
==============================

Run r17 is the timing ECO stage (``make eco-repair``, plan section Timing ECO on the routed block) on the routed database of run r16, whose sign-off run ``full2`` missed setup, hold, electrical slew and clock slew. The stage reads r16's database and its extracted parasitics at the slow and fast corners of both modes, edits it, routes the edited nets again and writes the eco variant's database, which is now the one that is signed off.

Scan inputs
-----------

The first tries of the stage saw no hold miss at the scan inputs, while sign-off had -43.8 ps there. A session at one corner with the shift constraints, as sign-off reads them, found hold paths from only 2 of the 16 ``scan_in`` ports. The first flip-flop of each other chain sits behind a clock gate, and shift holds ``scan_en`` high, so OpenSTA passes no clock through the gate and leaves the path untimed. Sign-off times it. The functional constraints, in which the flow leaves ``scan_en`` free, had the one view that could see these paths, but they cut hold from ``scan_in`` for sign-off's functional mode and did the same in the flow. No stage of the flow had therefore ever repaired them. The cut now applies only where ``scan_en`` is held, and the stage then reads the scan inputs within 3 ps of sign-off::

   eco before func_slow: setup worst -17.3 ps total -111.3 ps, hold worst -41.2 ps total -147.9 ps, slew 192 pins worst 391.0 ps
   eco before func_fast: setup worst 150.6 ps total 0.0 ps, hold worst -32.3 ps total -117.9 ps, slew 216 pins worst 381.0 ps

Shadow macro clocks
-------------------

Each shadow macro has a clock net of its own from its tap. Three macros of slice 3 were up to 31.9 ps early at SS (DR-11 allows 20). The stage tries every drive strength of a macro's clock driver wherever the pin is more than 15 ps from the flip-flop mean, and keeps the one nearest the mean with the slew at most 50 ps. Six BUFx12f became BUFx8:

===================================  ===================  ===================
Shadow macro clock pin (estimates)   Before, SS / FF      After, SS / FF
===================================  ===================  ===================
slice 3, bank 0                      -31.9 / -11.2 ps     -18.7 / -4.9 ps
slice 3, banks 2 and 3               -30.3 / -10.2 ps     -16.9 / -3.7 ps
slice 1, bank 1                      -17.5 / -1.9 ps      -4.2 / +4.5 ps
slice 0, bank 2                      +12.6 / +21.2 ps     unchanged
===================================  ===================  ===================

No size brings slice 0's bank 2 nearer the mean at FF, because a stronger driver loads its own input more.

Repair
------

``repair_design`` inserted 29 buffers on 27 nets, ``repair_timing`` met setup to its 10 ps margin (75 endpoints, 26 resized), and hold repair inserted 418 buffers. Four scan inputs were still short of the 20 ps margin and got a hold buffer each. The first tries had inserted a buffer in front of each early macro instead of sizing its driver, and the new net, which had no parasitics, read 70 ps late; that approach was dropped before the route.

=================================  ===============  ===============
Figure (slow corner unless named)  r16 (full2)      r17, before route
=================================  ===============  ===============
Setup, func                        -17.3 ps         +10.1 ps
Hold, func (scan inputs)           -41.2 ps         +11.1 ps
Hold, func at FF                   -32.3 ps         +9.9 ps
Slew violations                    192 pins         0
Cells added, resized               n/a              451, 31
Nets routed again                  n/a              965
=================================  ===============  ===============

Route
-----

The detailed route runs in a session of its own, because in the repair session, with four scenes of parasitics, it reached 45 GB and started to swap. Alone it still needed 39 to 44 GB, so nothing else could run beside it. The router works over the whole die in every pass, not only around the 965 edited nets. Its first attempt stopped after 1 h 15 min, in its third pass with 976 violations left, on a pin that lost its access point::

   [ERROR DRT-1231] Pin g_slice\[2\].u_slice.shadow4_data\[119\]$_DFF_P_/SI does not have access point
   ECO detailed route attempt 1 stopped on DRT-1231, unrouting 1 nets

The stage took that net's wires off and started the route again, which kept the first attempt's wires and began with 976 violations. The second attempt stopped the same way 1 h later, in its third pass with 1,952 violations, on the next flip-flop of the same chain (``shadow4_data[118]``, whose SI is driven by ``shadow4_data[113]``). Neither flip-flop, nor any cell within 0.6 um of them, was touched by the ECO, so the route was stopped there, and run r17 has no routed database and no sign-off run. Every figure above is an estimate on r16's parasitics.

The router works over the whole die in every pass, not only around the edited nets, which is why each pass took 20 to 30 minutes. Of r16's 179,345 fill and decap cells, 178,135 came back at the same place, so the thousand that moved, and the 451 new cells, are what the existing wires collide with. The retry now frees the signal nets of every cell within 5 um of a failing pin, not only the failing net (commit ff2f83f).

Not run
-------

* The clock slew step found no pin in this run, although r16 has one clock pin at 61.2 ps at TT. It looked for violators of a clock-path limit in the check report, which listed none. It now reads each register clock pin's slew at the slow corner. A repair session of the rewritten stage on r16 (no route) found two pins over 60 ps at SS and upsized their leaf buffers from BUFx12f to BUFx24, which leaves the pin that fails at TT at 62.2 ps at SS (66.9 before). Its other figures equal r17's, apart from hold at FF (+6.8 ps)::

     ECO clock slew: clkbuf_leaf_split_19 BUFx12f_ASAP7_75t_L -> BUFx16f_ASAP7_75t_L, at g_slice[0].u_slice.g_entry[2].entry_data[85]$_DFF_P_/CLK 66.9 ps
     ECO clock slew: clkbuf_leaf_split_19 (BUFx24_ASAP7_75t_L) has no larger size, at g_slice[0].u_slice.g_entry[2].entry_data[85]$_DFF_P_/CLK 62.2 ps

* Slice 0's bank 2 stays 21.2 ps late at FF. The next step is to tap its clock driver one level higher in the tree.
* The sign-off run on the ECO's database, the own checks on it, its boundary DEF and its hand-off views.
