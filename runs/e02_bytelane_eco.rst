Byte-lane mask ECO on r16
=========================

Run e02 is the ECO's physical stage on the routed database of run r16 (``6_final.odb`` and its ``1_2_yosys.v``), with the patched RTL of ``eco/bytelane.patch`` as it stands, synthesized by ``make eco-synth``. It ran through placement, repair and the incremental global route on four threads, and stopped before the detailed route. Run e02a found two faults in the layout script (see the end of this record), and the figures below are those of run e02b, made with them fixed.

Cone match and patch
--------------------

With the cone match of run e01, r16's netlist still needed 1,676 added cells (1,409 logic). The mismatch_mask cones took 841 cells and the response_value cones 961, flip-flops included, because the patched synthesis folds the mask select into the byte compare's last gate and groups the byte compare's XORs differently from the start, so neither its OR4s nor its read-mux stages meet a start net. The patch now keeps the start's old next-state nets of those 128 registers and adds the masks as one gate stage at each register input (the plan, section Physical stage):

===============================  ===========  ===========
Cells in the plan                e01 method   e02
===============================  ===========  ===========
Flip-flops                       263          263
Clock gates                      4            4
Logic                            1,409        540
Total                            1,676        807
===============================  ===========  ===========

The rectification is 402 cells (128 in the compare stage, the rest in the read-back leg and decode). ``make eco-equiv`` applied the plan to the start netlist and proved it with ABC's ``cec``::

    eco_equiv: every added flip-flop and clock gate has the patched netlist's clock
    eco_equiv: 404 moved or added state inputs compared on 22342 cut points
    eco_equiv: PASS, 404 moved or added register and clock gate inputs proved equal

Every other register, clock gate and macro input keeps a start signal that the cone match's sweep proved equal. The first run of the proof failed on the clock gates' ``SE`` pins: the cone match had tied ``scan_en`` to 0 at the four new gates, because a port that reaches only state inputs never enters the sweep. That is fixed in ``eco/cone_match.py``. ``make eco-equiv-bad`` swaps two ``mismatch_mask`` sources and fails as it must. A proof of the whole netlists (every register input) was stopped after 29 minutes without a verdict, since both sides are separate syntheses with reordered ECC parity trees, so only the changed inputs are proved.

Layout
------

====================================================  ======================
Figure (run e02b)                                     Value
====================================================  ======================
Cells created from the plan                           807
Taps on start nets with more than four new loads      13
Taps on start nets with start and new loads           165
BUFx12f beside the new clock gates                    4
Buffers into the start chains                         11
Buffers by ``repair_design``                          102 (37 cells resized)
Hold buffers                                          76
Cells added in all                                    1,178
Start cells removed                                   35
Fill cells cleared                                    7,487
Mean and largest move from target, first pass         3.3, 26.3 um
Nets rerouted by ``global_route -end_incremental``    1,501
Incremental global route                              4 s, no overflow
====================================================  ======================

Each start cell was held dont_touch through repair. Holding the start nets as well stops ``repair_timing`` on ODB-0372, and leaving them free stopped ``repair_design`` on RSZ-3006 (it buffered a start net with a held load). Every start net that has start loads is therefore held, and each one that also feeds new cells got a tap of its own, so the resizer works only on new nets. The same error came back on the QN net of a new flip-flop that drove a start SI pin, which is why every splice back into a start chain has a buffer.

Slack is at the slow corner on placement parasitics, after repair:

==========================  ===========  ==========
Endpoints (run e02b)        Setup (ps)   Hold (ps)
==========================  ===========  ==========
``response_value``          -5.9         +0.0
``mismatch_mask``           +66.0        +10.8
``response_header``         +45.4        +36.0
``ctl_in_ready``            +44.3        +52.0
``byte_mask``               +243.6       +68.7
``compare_stream``          +618.6       +34.4
Whole block                 -16.1        +0.0
==========================  ===========  ==========

The worst endpoint of the block is a start one, the enable of ``g_slice[3].u_slice.u_gate_capture``, which the held start cells cannot repair. The ``response_value`` miss is the start's read mux with the new leg's one gate at its end::

    6    6.9   94.1  100.0  604.6 ^ u_control.address[1]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
    1    0.7   49.0   43.7 1289.1 v _119631_/Y (AOI211x1_ASAP7_75t_R)
    1    0.7   19.2   26.4 1315.5 v eco_rectify_443_/Y (AO21x1_ASAP7_75t_SL)
                              -5.9   slack (VIOLATED)

The start path reaches the old next-state net with 20.5 ps to spare, and the AO21 takes 26.4 ps. Only resizing start cells of that cone, which this stage holds, or moving the OR ahead of the start's last stage would close it. The mask leg itself (the select of ``address[1:0]`` through the taps) is not the critical part, so a registered select would not help.

Incremental route
-----------------

The start has no signal net without a wire. Before ``global_route -end_incremental``, 1,178 nets (the new ones) had no wire and 326 changed nets still had their start wires, none of them a net that the ECO left unchanged. The router took those wires off itself and routed all 1,501 nets in 4 s, and no changed net kept a start wire afterwards. Run e01 destroyed the changed nets' wires in the script instead, and the router, which counts the wires that it finds at ``-start_incremental`` as blockages and frees only those that it takes off, kept their tracks blocked. That is the likely reason why e01's route did not end, but e02 also adds far fewer cells before repair (835 against e01's 1,909 with taps), so the cause was not isolated by a run of its own.

Scan
----

All 263 new flip-flops are on the chains. ``make scan-flush`` on e02b's ``eco_global_route.odb`` passed::

    scan_netlist: 0 broken chains in the trace
    SCAN FLUSH PASS: 16 chains, 19417 flip-flops

The four 64-flip-flop mask segments went into chains 9 and 10 (three of them into chain 10), which now hold 1,263 and 1,389 flip-flops against 1,197 to 1,200 in the others, so the longest chain and the shift time grow by 16%.

Faults in e02a and what was not done
------------------------------------

* In e02a the new flip-flops got the prefix ``eco_`` (the scan master was chosen before the name), and the ungated ones (``compare_stream`` and three merged registers) were hung on ``clknet_leaf_142_clk_port_buffered_regs``, because the leaf search counted only DFF cells and the start's flip-flops are SDFH. Both are fixed for e02b. E02a otherwise gave 1,174 added cells and -19.7 ps at ``response_value``.
* ``response_value`` misses setup by 5.9 ps at placement (above), so the timing goal of the new logic is not met.
* Not run: the detailed route, fill, final report, GDS, ``make eco-boundary`` and ``signoff run signoff/portofino_pex_eco.toml``. The ``[frozen]`` except list still holds e01's cells, and ``make eco-except`` must be run on e02b's ``eco_removed.txt`` (35 cells).
* Shift-mode hold on the new scan links was not checked, and the proof covers the plan, not the taps, scan buffers and repair cells.
