Clock tree: gated branches and balance
======================================

Run r08 built the tree on the r07 placement with the scripts of r06 (macro clock pins off the tree, joined to the nearest register leaf afterwards). It missed setup by 255 ps before repair, as r06 had by 395 ps. Runs r09 and r11 are the fixes, and r10 is the global route of r09.

Cause
-----

The tree builder takes the 255 clock gates as macro sinks and gives them a tree of their own, beside the tree of the 3,603 ungated registers::

   [INFO CTS-0011]  Clock net "clk_port_buffered" for macros has 255 sinks.
   [INFO CTS-0011]  Clock net "clk_port_buffered_regs" for registers has 3603 sinks.
   [INFO CTS-0036]  inserted 178 delay buffers

It then delays the whole register tree by a chain of 12 buffers (about 190 ps) to wait for the gates' branches, but balances each gated branch only coarsely. The registers behind the large gates arrived well ahead of the ungated ones (slow corner)::

   ungated registers          mean 395.8 ps
   u_gate_data, stream 1      512 registers, mean 250.4 ps
   u_arbiter.u_gate_line      522 registers, mean 265.1 ps
   u_control.u_gate_snapshot  512 registers, mean 284.8 ps

So hold failed by up to 90 ps at the slow corner, and each early gate's enable lost the gate's lead. The worst path was the snapshot gate's enable, from ``ctl_in_valid`` to a gate clocked 206 ps before the reference register (-203 ps).

Each ICGx1 gate also drives its branch's root buffer over up to 40 um of wire, with 258 ps of slew and 122 ps of delay at the slow corner.

Fixes
-----

``flow/clock_balance.tcl`` reads the built tree in a session of its own, puts a chain of clock buffers (about 16 ps each) in front of every early gate, moves every late gate up its own tree, and moves each macro's feeder to the level that clocks the macro nearest the ungated mean. ``flow/cts_repair.tcl`` then reports the tree and repairs timing in another session. ``flow/pre_cts.tcl`` puts a BUFx12f beside each gate's output, so that the gate never drives a long wire.

Run r09 balanced the tree from a reading in which the clock nets had no wire parasitics, because the parasitics were estimated before the constraints made the clock propagated. A session that read r09 the same way showed -60 ps of setup and no hold miss, which was wrong. Global routing (r10) and a reading with the constraints first both gave the figures in the table. From r11 on, every session reads the constraints before it estimates parasitics. The repair at global route in r10 had not converged after 25 minutes (3,938 hold endpoints, still -88 ps on scan inputs), so it was stopped, and the flow now skips it.

=================================  ===========  ===========  ===========
Figure (slow corner)               r08          r09          r11
=================================  ===========  ===========  ===========
Delay buffers in front of gates    0            341          70
Gates moved up their tree          0            0            42
Register skew before repair        168 ps       not read     140 ps
Worst setup before repair          -254.9 ps    -156.8 ps    -220.8 ps
Worst hold before repair           -89.8 ps     -40.6 ps     -60.9 ps
Worst setup after repair           not run      -178.6 ps    -123.1 ps
Setup TNS after repair             not run      -20.75 ns    -17.87 ns
Worst hold after repair, SS / FF   not run      -139 / -76   +15.5 / -8.6
Instances added by repair          not run      9,656        11,068
=================================  ===========  ===========  ===========

Slack after repair is read in the repair session, with the clock nets' wires estimated on M4 and M5. Run r09's database went on to global and detailed routing (r10, r12) because the fix came while it routed. Run r11 is the fix, routed later from the same placement.

What remains: the skew of 140 ps at the slow corner lies between the registers of the largest gated branches and those of the small tracker gates. The worst setup paths are the snapshot gate's enable from the control link inputs and the shadow macros' write data.
