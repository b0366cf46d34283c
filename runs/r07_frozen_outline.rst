Placement at the frozen outline
===============================

Run r07 placed the frozen RTL in the outline fixed at freeze, 331 x 222 um. The floorplan check reads 52.0% at the floorplan (13,692 um2 of cells and taps and 24,344 um2 of macros in a 73,180 um2 core), and the flow reports 52% after placement. Timing has ideal clocks.

========================  =========  =========
Figure                    r05        r07
========================  =========  =========
Outline (um)              305 x 205  331 x 222
Utilization at placement  61.3%      52%
Worst setup slack (ps)    -33.3      -84.5
Setup TNS (ns)            -0.57      -0.15
Failing endpoints         37         22
Fast-corner hold (ps)     -10.3      -10.8
========================  =========  =========

The stream paths that failed in r05 are down to -5.7 ps. The worst path now enters at the control link::

   ctl_in_valid (in)              490.0 input budget
   input212/Y  BUFx2              +50.5
   place19802/Y  BUFx10           +53.2
   five gates of the control FSM  +305.8
   u_control.ctl_in_ready/D       919.0 arrival, 834.5 required, slack -84.5

``ctl_in_ready`` is registered from the control FSM's next state, which depends on ``ctl_in_valid`` in the same cycle, so the path has the 398 ps that the 490 ps input budget leaves. The wider control region puts the FSM further from the north pins than in r05. The path is left to timing repair after the clock tree, which can change threshold voltage and size.
