Byte-lane mask ECO: the gates' feed without its tap and a wider repair slew margin (run e16)
=============================================================================================

Run e15 (record e15_eco_slew_watch) was signed off as ``eco6`` with two weaknesses, and each has its cause in the ECO layout:

* the held-net rule gave the new gates' feed buffer a BUFx4f tap (``eco_tap_70``), one clock stage more than planned, because it marks a clock net only by a clock pin among its loads;
* the new tap net ``eco_tap_net_8`` (64 loads) read 319.4 ps of slew at SS, 0.6 ps inside the limit, against 254.3 ps on the placement estimates that the layout's repair judged with a 15% margin.

Probe e16p judged the two settings for them at placement (``ECO_FEED_TAP=0``, ``ECO_REPAIR_SLEW_MARGIN=30``). Run e16 is that layout, routed, put through the threshold voltage round and signed off.

Layout and route
----------------

``make eco-final`` with the new defaults, 129 s for the layout, the same database as probe e16p::

   eco: 101539 start nets held, 173 of them given a buffer for their new loads
   eco: repair added 291 cells
   eco: 1149 cells added, 32 removed, 18614 fill cells cleared, 129 s in all

``eco_clock.txt``: ``eco_clock_gate_feed_1 on clknet_2_2_0_clk_port_buffered_regs feeds 4 new gates``, with no tap between. The route from the guides (8 threads) took 91 minutes at up to 46.0 GB. Its violations by iteration were 37,111, 5,724, 4,154, 319, 103, 66, 46, 43, 8, 8, 8, 4 (eight times), 1, 1, and 0 in iteration 22. The boundary comparison passed.

The threshold voltage round read setup -68.9 ps at SS before and +3.3 ps after (30 faster cells, 88 tried; the leaf step again gave ``clkbuf_leaf_41_clk_port_buffered_regs`` the RVT cell, ``_154540_/D`` +0.6 to +8.2 ps). Its port hold step gave the input buffer ``input204`` the RVT cell (``in_beat[60]`` +1.9 to +7.4 ps), and the frozen block's hold step gave ``g_slice[3].u_slice.head_data[51]`` the RVT cell (FF hold into slice 3's bank 2 macro +1.6 to +8.7 ps). No pin was over the slew limit at any scene.

Sign-off eco7 and own checks
----------------------------

``signoff run signoff/portofino_pex_eco.toml -j 8 --record`` on e16 after its round. In the same run's reports:

* setup +3.3 ps at SS (``address[14]`` into ``response_value[14]``);
* hold +2.4 ps at SS (``ctl_in_data[5]`` into ``in_beat[5]``, +9.1 ps in e15), +6.0 ps at TT and +3.1 ps at FF (a start path into slice 3's bank 0 macro);
* worst slew 314.1 ps at SS, at ``_098093_/A2``, the one far load of ``net15720`` that the watch leaves as it is (319.4 ps in e15, at the tap net that the wider margin now repairs), 299.4 ps at TT and 293.8 ps at FF.

``make eco-checks`` on e16, with eco7's parasitics: scan flush passes (16 chains, 19,417 flip-flops), cell mix passes (SLVT 3.5% of 101,353 logic cells), reserved M7 passes. The clock report fails on DR-11 by more than on e15:

===============================  ====================  ====================
DR-11, pins out of 16 (worst)    e15                   e16
===============================  ====================  ====================
SS                               3 (+31.4 ps)          3 (+35.8 ps)
TT                               2 (+26.5 ps)          4 (+30.4 ps)
FF                               3 (+26.2 ps)          4 (+28.5 ps)
===============================  ====================  ====================

Slice 3's shadow macros clock about 4 ps later against the flip-flop mean than on e15, and the control input's SS hold margin falls by 6.7 ps. The feed buffer's input now sits on ``clknet_2_2_0_clk_port_buffered_regs`` itself, a BUFx12f input where e15 had the tap's BUFx4f input, so the likely cause is the higher load on that net, which also drives the trunk above ``in_beat``. That cause was read from the figures and not measured net by net.

===============================  ====================  ====================
Figure                           eco6 (e15)            eco7 (e16)
===============================  ====================  ====================
Verdict                          SIGNOFF PASS, 29      SIGNOFF PASS, 29
Setup at SS (ps)                 +3.4                  +3.3
Hold at SS, TT, FF (ps)          +9.1, +5.4, +2.9      +2.4, +6.0, +3.1
Electrical slew, worst (ps)      319.4 at SS           314.1 at SS
Clock slew (ps)                  44.4                  45.1
Port-register skew (ps)          27.9                  27.6
Cells added, removed, resized    1,138, 32, 30         1,149, 32, 30
===============================  ====================  ====================

Which database is kept
----------------------

Both pass sign-off. e16 has the planned feed and 5.9 ps of slew margin where e15 has 0.6 ps, but its worst hold margin falls from +2.9 to +2.4 ps, and the shadow macro clocks move further from the band at every corner. e15 stays the signed ECO database, since the project's own DR-11 check reads worse on e16 and neither run meets it. The defaults in ``eco/eco.mk`` are back at e15's values (``ECO_FEED_TAP=1``, ``ECO_REPAIR_SLEW_MARGIN=15``), the build folder holds e15's databases and eco6's sign-off again, and ``make handoff-one HANDOFF_NAME=eco`` rebuilt the ECO's views from e15. ``runs/signoff.csv`` keeps eco6's figures. The next try is the tap kept and the repair margin alone widened (``ECO_REPAIR_SLEW_MARGIN=30``), which changes no clock net.
