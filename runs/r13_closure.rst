Closure of the frozen block
===========================

Sign-off run ``full1`` (routed run r12) failed slack, clocks, electrical, gatesim, drc and goals. Each class was traced to its cause, fixed there, and tried on a short run before the block was built again from synthesis (runs r14 to r16).

Setup
-----

The worst path of ``full1`` (-131 ps, 149 endpoints) ran from a slice's ``queue_head`` through three buffer levels (0.31 ns), the 4:1 head mux, a hold buffer (0.18 ns) and two wire buffers to the shadow macros' ``wd_in``::

   0.5432 ^ g_slice[2].u_slice.queue_head[0]$_SDFF_PP0_/CLK
   0.6571 ^ .../QN (SDFHx1)
   0.9644 ^ place19124/Y (BUFx3)   fanout 33, 76, 45 through three buffers
   1.1181 v _093651_/Y (AO21x2)    head mux
   1.2990 v hold20608/Y (HB4xp67)
   1.4519 v .../u_shadow.u_macro/wd_in[16]
   -0.1310 slack (VIOLATED)

The cause was logic structure: a wide-fanout pointer selecting 136 bits in the cycle of the macro write. The queue now keeps a copy of its head entry in registers, which drive the write row and data straight from flip-flops, with the write at the same edge (plan, section RTL freeze). On the synthesized netlist at the slow corner with ideal clocks, the path to ``wd_in`` went from 7 cells to 1, and its slack from 381 to 612 ps. The same change removed the head mux from ``entry_index`` to ``ce_in`` and ``sq_room``. The write parity bit (``u_arbiter.wr_data`` to ``out_ecc``, -84 ps) is now formed straight from its data bits (250 to 410 ps at synthesis).

The snapshot gate's enable took ``ctl_in_valid`` in the same cycle (-83 ps). The control unit now registers every beat at the port, and the gate is enabled from registers in every cycle that can take a header, which keeps the counters of the cycle the request was accepted. The ready flip-flop sees ``ctl_in_valid`` through two gates (seven before).

Hold and the clock tree
-----------------------

Most hold misses of ``full1`` were scan inputs fed from another gated branch. The chains are now stitched one clock net at a time within each location group. On the r12 placement:

========================================  ========  ========
Figure                                    before    after
========================================  ========  ========
Scan inputs fed from another clock net    8,630     415
Chain wire (half-perimeter)               33.3 mm   49.0 mm
Chain length (flip-flops)                 1,162-3   1,162-3
========================================  ========  ========

Run r13 tried the clock stage's fixes on r11's tree (same placement). Leaves of gated branches whose loads spread over 24 um are split into tiles with one buffer each, a gate moves up its tree only onto a net with fewer than 16 loads, port registers more than 26 ps ahead of their interface's latest are put behind their own buffer, and ``repair_design`` runs after the tree with the case analysis on ``scan_mode`` lifted, because ``scan_mode``'s port net had never been buffered (680 ps of slew at SS).

=========================================  ==============  ==============
Figure (r11 placement, estimates)          r11             r13
=========================================  ==============  ==============
Clock pins over 60 ps at TT                300             0 (4 at global route)
Port spread at SS, ``phy_``, ``ctl_``      35.9 / 23.0 ps  24.9 / 24.6 ps
Slew, capacitance, fanout violations       3               0
Setup after repair, SS                     -123.1 ps       -107.6 ps
Hold after repair, SS / FF                 +15.5 / -8.6    +12.6 / -16.3
=========================================  ==============  ==============

Power grid
----------

The DRC markers of ``full1`` (560 M6.W.2 and 133 V7.M7.EN.1) sat at the grid's M5-to-M8 via stacks. A 20-row stack under the 1.6 um M8 strap left an upright M6 pad 1.536 um tall, over the 640 nm width limit, and a 21st V7 row past the M7 drawn for the V6 rows. Each stack is now cut to 8 rows (a 600 nm pad, with 11 nm of M7 past the end cuts), and the M8 straps are 0.728 um wide at a 1.8 um pitch, so that each M5 strap keeps its number of cuts. A floorplan with the grid and no signal routing was checked with ``signoff run --only drc``:

==============================  ========  ========
Markers (157 of 782 windows)    old grid  new grid
==============================  ========  ========
M6.W.2                          578       0
V7.M7.EN.1                      125       0
==============================  ========  ========

The reserved M7 tracks stay empty of supply shapes (reserved M7 check). The grid now has 7,626 stacks instead of 2,542, and each stack's M6 pad blocks about 9 M6 tracks over 600 nm.

Build from synthesis (runs r14 and r15)
---------------------------------------

The RTL and flow of commit bc81b08 took the block through synthesis, floorplan and placement (starting utilization 52.4%, 19,154 scan flip-flops in 16 chains with 475 links between clock nets), the clock tree (r14) and global route with repair (r15)::

   cts before repair slow: setup worst -143.9 ps total -12487.6 ps, hold worst -69.1 ps
   cts after repair slow: setup worst -6.9 ps total -58.3 ps, hold worst 15.9 ps
   cts after repair fast: setup worst 127.2 ps total 0.0 ps, hold worst -11.7 ps
   global route slow: setup worst -30.1 ps total -82.0 ps, hold worst 13.9 ps total 0.0 ps
   global route fast: setup worst 114.7 ps total 0.0 ps, hold worst 8.6 ps total 0.0 ps

The balance step split 181 long leaves, delayed 14 gates and moved 101 up their tree. The 16 shadow macros' clock pins came within -15 to +25 ps of the ungated register mean at the slow corner. Global routing had no overflow (20.9% of the resources in use, 1,052,119 um). Its repair inserted 610 hold buffers and left six setup endpoints, the worst the slice skid gates' enables from ``phy_wr_ready`` (-30 ps).

Timing ECO stage
----------------

``make eco-repair`` repairs the routed database with both modes' constraints and the flow's extraction, then re-routes the touched nets. Tried on r12 (run r17), its repair took setup from -131 to -90 ps and hold from -98 to +19.7 ps at SS and from -59.5 to +10.0 ps at FF (estimates on the incremental routes, 3,881 hold buffers). The detailed route after it was stopped at 38 GB on 4 threads, 24 minutes in, because the whole block's router data does not fit beside other work on this machine. It has not yet finished on any database.

Routed block and sign-off run full2 (run r16)
---------------------------------------------

Detailed routing of r15 ended with no violation after about 2 hours 15 minutes on 8 threads, at a peak of 45.5 GB (a swap file was added to the machine during the route, since only 2 GB were left)::

   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 873964 um.
   Total number of vias = 1064947.

The flow's final report, on its own extraction at each corner::

   final slow: setup worst -17.3 ps total -102.5 ps, hold worst 3.5 ps total 0.0 ps
   final fast: setup worst 155.2 ps total 0.0 ps, hold worst -0.7 ps total -1.1 ps

``signoff run signoff/portofino_pex.toml -j 8 --record`` on it (run ``full2``, 27 minutes) passed 23 checks, gatesim, drc and port skew among them, and left these misses:

=================================  ==========================  ==========================
Class (figure)                     full1 (r12)                 full2 (r16)
=================================  ==========================  ==========================
Setup, SS                          -131 ps, 487 endpoints      -17.3 ps, 22 endpoints
Hold, worst mode and corner        -98 ps                      -43.8 ps (shift, scan_in[5])
Hold, func at FF                   -60 ps                      -0.7 ps, 2 endpoints
Electrical slew                    487 ps, 160 pins            391 ps, 139 to 216 pins
Clock slew (TT)                    146 ps, 59 pins             61.2 ps, 1 pin
Port-register skew                 51 ps                       within 44 ps
DRC beyond a stock block           693 markers                 none
Gate-level reset run               failed                      passed
Goals (aspect, outline area)       error                       passed (1.491, 73,482 um2)
=================================  ==========================  ==========================

The worst setup paths are the arbiter's write data from ``grant_stream`` (-17.3 ps) and the slice skid gates' enables from ``phy_wr_ready`` (-16.2 ps). The shift-mode hold misses run from the ``scan_in[5]`` port to the first SI of its chain, which the flow repairs with the functional constraints only. The slew misses sit behind one placement buffer tree in a slice's write-ECC logic, fed by a BUFx2, whose routed wires came out longer than the global route's estimate. All three are what the timing ECO stage (``make eco-repair``) repairs, but it was not run on this database, because its detailed route of the whole block needs the machine's memory alone and the time was not left.

The project's own checks on r16: floorplan check, SLVT share (3.4%), reserved M7 tracks (418 signal shapes on M7, none on a reserved track), scan flush (16 chains, 19,154 flip-flops), four-state reset and the drain case M-1 passed.

The clock report now reads the sign-off run's SPEF. On ``full2`` it gives the command's own clock slew (61.2 ps at TT at the same pin) and a port-register skew of 27.2 ps at SS, 0 of 1,486 registers over 44.4 ps. Review finding DR-11 (shadow macro clock pins within 20 ps of the flip-flop mean) is not yet met: slice 3's banks 0, 2 and 3 arrive up to 31.9 ps early at SS, and slice 0's bank 2 is 21.2 ps late at FF. On ``full1`` 11 pins missed at SS, by up to 46.6 ps.
