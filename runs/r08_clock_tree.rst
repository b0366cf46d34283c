Clock tree: gated branches and balance
======================================

Run r08 built the tree on the r07 placement with the scripts of r06 (macro clock pins off the tree, joined to the nearest register leaf afterwards). It missed setup by 255 ps before repair, as r06 had by 395 ps. Run r09 is the fix.

Cause
-----

The tree builder takes the 255 clock gates as macro sinks and gives them a tree of their own, beside the tree of the 3,603 ungated registers::

   [INFO CTS-0011]  Clock net "clk_port_buffered" for macros has 255 sinks.
   [INFO CTS-0011]  Clock net "clk_port_buffered_regs" for registers has 3603 sinks.
   [INFO CTS-0036]  inserted 178 delay buffers

It then delays the whole register tree by a chain of 12 buffers (about 190 ps) to wait for the gates' branches, but balances each gated branch only coarsely. A timing read of the tree showed the ungated registers at 387 to 405 ps and the registers behind the large gates well ahead of them (slow corner, midway between early and late)::

   ungated registers          mean 395.8 ps
   u_gate_data, stream 1      512 registers, mean 250.4 ps
   u_arbiter.u_gate_line      522 registers, mean 265.1 ps
   u_control.u_gate_snapshot  512 registers, mean 284.8 ps
   tracker gates              up to 415.5 ps

So the register skew was 168 ps, hold failed by up to 90 ps at the slow corner, and each early gate's enable lost the gate's lead. The worst path was the snapshot gate's enable, from ``ctl_in_valid`` to a gate clocked at 167 ps against a reference register at 373 ps (-203 ps).

A second finding: timing read in the session that edits the tree disagreed with a fresh session on the same database (an ungated mean of 544 ps against 398 ps, and -178 ps against -60 ps after repair). Every decision is therefore made from the first timing update of a fresh session, and each step writes its database for the next.

Fix
---

``flow/clock_balance.tcl`` reads the built tree afresh, puts a chain of clock buffers (about 16 ps each) in front of every gate whose registers are early, and moves each macro's feeder up the tree to the level that clocks the macro nearest the ungated mean. ``flow/cts_repair.tcl`` then reads that database afresh, reports the tree and repairs timing. Clock wires are estimated on M4 and M5 in every stage.

=================================  ===========  ===========
Figure (slow corner)               r08          r09
=================================  ===========  ===========
Delay buffers in front of gates    0            341
Earliest gate ahead of the mean    146 ps       under 8 ps
Register skew before repair        168 ps       96 ps
Macro clock pins against the mean  -146 to +15  +2 to +6 ps
Worst setup before repair          -254.9 ps    -156.8 ps
Worst hold before repair           -89.8 ps     -40.6 ps
Worst setup after repair (fresh)   not run      -60.4 ps
Setup TNS after repair (fresh)     not run      -5.11 ns
Worst hold after repair, SS / FF   not run      +17.7 / +6.0 ps
Instances added by repair          not run      9,656
=================================  ===========  ===========

After repair the worst setup paths end at the shadow macros' write data (``wd_in``, -60 ps) and at the snapshot gate's enable (-60 ps). Hold is met at both corners in the fresh reading. This addresses DR-11: the 20 macro clock pins arrive 2 to 6 ps after the registers' mean with 24 to 43 ps of slew.
