Byte-lane mask ECO on r12
=========================

Run e01 is the development run of the ECO's physical stage on the routed database of run r12. To keep r12's register names, its netlist comes from the original byte-lane patch applied to the RTL at freeze (commit 0919756), synthesized by the flow. It is therefore not the ECO of the current RTL, and it stopped before the detailed route.

The cone match paired 12 registers by function (synthesis kept another member of a merged set in each) and joined 10,762 signals by congruence after ABC's sweep. It moved 134 register pins to new cones: the 64 ``mismatch_mask`` bits, the 64 ``response_value`` bits, two ``response_header`` bits, one ``body`` bit, ``ctl_in_ready``, and one bit each of ``out_ecc`` and ``skid_ecc`` whose parity trees behind a mux could not be proven equal. It added 1,839 cells (263 flip-flops, 4 clock gates, 1,572 logic cells), against 1,010 that synthesis adds to the whole netlist. The frozen netlist folds ``shadow_valid4`` into each byte compare and folds the old read-back terms into the last stages of the read mux, so no start net equals the byte compare or the read mux alone. The match therefore rebuilt the 64 byte compares (909 cells in the ``mismatch_mask`` cones) and the read mux (1,139 cells in the ``response_value`` cones, the mask flip-flops in both counts).

The layout removed 810 start cells that then drove nothing (558 in the old ``response_value`` cones, 200 in the ``mismatch_mask`` cones, 52 in the rest), listed under the ECO's ``[frozen]`` except. Most new cells went to the middle of the control region, between the configuration registers that the read mux reads, and the mask gates into the slice columns beside the ``mismatch_mask`` registers. The four new clock gates took the clock of ``g_stream[0]``'s data gate, 6.7 to 15.2 um away, and each drives its 64 mask flip-flops through its own BUFx12f.

======================================  ==============  ==============
Figure                                  without taps    with taps
======================================  ==============  ==============
Cells added before repair               1,847           1,909
Fill cells cleared                      13,813          14,894
Mean and largest move from target       1.5, 8.8 um     1.5, 10.0 um
Worst setup before repair, estimated    -1,192.5 ps     -509.8 ps
Buffers added by ``repair_design``      269             156
Worst setup after repair, estimated     -930.3 ps       not reached
======================================  ==============  ==============

Slack is at the slow corner on placement parasitics. Without taps, the worst path runs from ``u_control.address[1]`` through the start cell ``_115274_``, a NAND2 that the new read mux loads 64 times::

    64   78.2 1206.9  526.1 1431.6 ^ _115274_/Y (NAND2x1_ASAP7_75t_R)
                            -930.3   slack (VIOLATED)

The start net was held dont_touch, so repair could not buffer it, and the stage now gives each start net with more than four new loads a buffer of its own. ``response_header`` (-758.4 ps) goes through the same decode.

==========================  ===========  ==========
Endpoints (run without      Setup (ps)   Hold (ps)
taps, after repair)
==========================  ===========  ==========
``response_value``          -930.3       +4.6
``response_header``         -758.4       +6.3
``ctl_in_ready``            -219.1       +50.1
``mismatch_mask``           -6.1         +4.3
``body``                    +4.6         +35.6
``byte_mask``               +254.9       +24.7
``compare_stream``          +605.0       -2.0
==========================  ===========  ==========

The ``mismatch_mask`` path runs from ``compare_stream`` through the select and five buffers to slice 3. ``ctl_in_ready`` takes ``ctl_in_valid`` through four new gates of the cone of the RTL at freeze. The worst hold of the design, -136.5 ps on a scan input, is the start design's.

``global_route -end_incremental`` had not ended after 26 minutes, at 3.7 GB, in FastRoute's maze routing. That run locked the start cells after ``global_route -start_incremental``, and the stage now locks them before it. Whether that shortens the incremental route is not known, because the run with taps was stopped after repair (by a signal from outside the stage) and no later run fitted before the memory window of the main route.

The boundary DEF written from the placed ECO database matched the start's (``PASS boundary: die area and 1420 pins equal``), and ``make eco-boundary-bad`` failed its moved pin as it must.

Not done on this run: the incremental global route, detailed route, fill, final report, GDS, the boundary of a final database and ``signoff run signoff/portofino_pex_eco.toml``. The cell count is over the ECO's goal of 1,300 added cells before any buffer, and ``repair_timing`` is not run.
