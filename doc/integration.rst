Portofino-PEX integration notes
===============================

Portofino-PEX is a hard block of 331 x 222 um in ASAP7, on one clock at 1.125 GHz. It connects to the PHY adapter on its south edge, to the instrument's control subsystem on its north edge and to the tester's scan ports on its west edge, and it takes its supply from straps on M9. These notes give what you need to place it, feed it, clock it and time it in the chip. The ports and their protocols are in the interface document, and the plan gives the reasons behind the floorplan and the clock tree.

The figures here come from run r37, the frozen block after two rounds of the timing ECO (layout from commit 7213a3c), and from its sign-off run ``full9``, unless a line names another run. Run r37 is signed off, and ``full9`` gave ``SIGNOFF PASS portofino_pex: 27 passed`` in both modes (func, shift) at every corner. ``make handoff-one`` built all nine views on r37 and checked them against each other (HANDOFF CHECK PASSED). Earlier signed builds are r28 (``full6``) and r32 (``full7``), and the run table lists every build.

Views
-----

``make handoff`` builds two sets of views. The frozen block's are placed under ``build/handoff/frozen/``, from the signed database, its GDS and netlist, the boundary DEF that ``make boundary-def`` writes and the parasitics that ``make signoff`` extracts. The byte-lane mask ECO's are placed under ``build/handoff/eco/``, from the ECO's signed database. The ECO is signed off on r37 (run e18v after its threshold voltage round, in ``build/eco/flow/results/asap7/portofino_pex/vt``), with the parasitics of its sign-off run ``eco9``, which gave ``SIGNOFF PASS portofino_pex_eco: 28 passed``. Its views were built and checked (HANDOFF CHECK PASSED, 9 views, the same 1,420 pins, outline and 1,724 open reserved M7 tracks as the frozen block's). Setup (+0.5 ps at SS) and hold (+2.4 ps at FF, +8.7 ps at TT, +2.2 ps at SS) pass, so the control link's input budgets are met against the ECO's views too, with less margin than the frozen block's. ``scan_en`` reads 368.5/333.9 ps of setup and hold at SS and 271.3/218.8 ps at FF in the ECO's models. The project's own clock report on the ECO still fails the shadow macro clock band (DR-11) at 8 of the 16 pins at SS, 6 at TT and 5 at FF, worst +30.1 ps at SS, as the frozen block does (see below). The rest of these notes gives the frozen block's figures. ``make handoff-one`` builds one set under ``build/handoff/NAME/``, by default the frozen block's. You can point it at another layout with ``HANDOFF_RESULTS`` (the folder of the database, GDS, netlist and boundary DEF), ``HANDOFF_PARASITICS`` (the folder that holds ``SS.spef`` and ``FF.spef``) and ``HANDOFF_NAME``. Each of ``HANDOFF_DB``, ``HANDOFF_GDS``, ``HANDOFF_NETLIST`` and ``HANDOFF_BOUNDARY`` can also be set alone. Each build stops on the first missing input, checks the views against each other and lists them.

==============================  ===========  =================================================================
File                            Size, r37    Contents
==============================  ===========  =================================================================
``portofino_pex.gds``           149 MB       layout, top cell ``portofino_pex``; the SRAM cells are empty
``portofino_pex.lef``           1.02 MB      abstract: outline, 1,420 pins, obstructions
``portofino_pex_boundary.def``  0.32 MB      outline, pins, tracks and the reserved M7 tracks
``portofino_pex.v``             13.5 MB      routed netlist, without supply connections
``portofino_pex.spef``          173 MB       extracted parasitics
``portofino_pex_slow.lib``      1.19 MB      timing model, SS, 0.63 V, 100 C
``portofino_pex_fast.lib``      1.19 MB      timing model, FF, 0.77 V, 0 C
``portofino_pex_func.sdc``      0.66 MB      functional constraints, values resolved
``portofino_pex_shift.sdc``     0.31 MB      scan shift constraints, values resolved
==============================  ===========  =================================================================

ASAP7 has one set of extraction rules, so the slow and fast SPEF files of the sign-off run are the same file, and one is handed off. The GDS holds the 20 SRAM macros (``fakeram_256x128``, ``fakeram_256x64``, ``fakeregfile_64x64``) as empty cells, because the platform has no layout for them. Take their LEF from the platform at the top, and expect chip-level DRC and LVS to see them as empty.

Pins
----

Every signal pin is on the die edge, 0.144 um deep. Bus bits are spread along their edge in the range shown, alternating between the two layers where two are named.

=====================  =========  =====  ======  ========  ==================
Port                   Direction  Bits   Edge    Layer     x or y (um)
=====================  =========  =====  ======  ========  ==================
``phy_rd_data``        in         576    south   M3        x 0.80 to 329.99
``phy_wr_data``        out        576    south   M5        x 0.97 to 330.16
``phy_rd_valid``       in         1      south   M3        x 100.77
``phy_rd_ready``       out        1      south   M5        x 102.16
``phy_rd_id``          in         8      south   M3, M5    x 103.51 to 113.05
``phy_rsp_valid``      in         1      south   M3        x 114.42
``phy_rsp_ready``      out        1      south   M5        x 115.74
``phy_rsp_event``      in         16     south   M3, M5    x 117.12 to 137.58
``phy_cmd_valid``      out        1      south   M3        x 138.93
``phy_cmd_ready``      in         1      south   M5        x 140.27
``phy_cmd_data``       out        64     south   M3, M5    x 141.63 to 227.48
``phy_wr_valid``       out        1      south   M3        x 228.83
``phy_wr_ready``       in         1      south   M5        x 230.17
``ctl_in_valid``       in         1      north   M5        x 100.57
``ctl_in_ready``       out        1      north   M3        x 101.53
``ctl_in_data``        in         64     north   M3, M5    x 102.49 to 163.09
``clk``                in         1      north   M5        x 164.03
``rst_n``              in         1      north   M3        x 165.00
``ctl_out_valid``      out        1      north   M5        x 165.95
``ctl_out_ready``      in         1      north   M3        x 166.94
``ctl_out_data``       out        64     north   M3, M5    x 167.87 to 228.47
``ctl_check_valid``    out        1      north   M5        x 229.40
``ctl_check_fail``     out        1      north   M3        x 230.37
``scan_mode``          in         1      west    M4        y 2.03
``scan_en``            in         1      west    M6        y 3.54
``scan_in``            in         16     west    M4        y 5.05 to 50.41
``scan_out``           out        16     west    M6        y 6.54 to 51.92
``VDD``                supply     30     top     M9        x 11.02 to 324.22
``VSS``                supply     31     top     M9        x 5.62 to 329.62
=====================  =========  =====  ======  ========  ==================

The return and write words lie over their data slices, so ``phy_rd_data`` and ``phy_wr_data`` span the whole south edge. Each slice's two data words and their ECC bytes are inside the slice's x range, slice 0 at the west end (``phy_rd_data[0]`` at x 0.80 um, ``phy_rd_data[512]`` at x 22.33 um). Take each bit's position from the boundary DEF.

Boundary and reserved tracks
----------------------------

The boundary DEF holds the die area, the track patterns, the pins and 1,724 routing blockages on M7. Each blockage is one M7 wire wide (32 nm) over the full height, on a reserved track at x = 0.144 + 0.192k um, and marked PUSHDOWN. These every-third tracks are kept for the chip's buses over the block. The block routes M7 only on the other two tracks of each period (x = 0.016 and 0.080 + 0.192k um), which the M7 track pattern of the DEF shows, and run r37 put no shape on a reserved track (reserved M7 check).

The LEF abstract obstructs M1 to M6, M8 and M9 over the whole block. On M7 it obstructs each of the block's own tracks by one wire width over the full height (3,448 rectangles), and the M7 landing pads of the supply via stacks (15,252 rectangles), which lie between the two own tracks. Each reserved track is left open, with 32 nm (the M7 spacing) from the reserved wire to the nearest obstruction on either side. A bus routed on the reserved tracks in the chip therefore needs no other rule over the block. Route it on M7 only, in the track's direction, since M8 and M9 are the block's own.

Supply
------

VDD and VSS are pins on M9: straps 1.6 um wide, running the full height of the core (y 0.26 to 221.68 um for VDD and 0.26 to 221.84 um for VSS), at a pitch of 10.8 um for each net and alternating every 5.4 um. The chip's grid must land on every strap along its length.

The static IR drop inside the block was 11.4 mV on VDD (1.63% of 0.70 V) and 9.52 mV on VSS (1.36%) in sign-off run ``full9``, at 174.9 mW (the workload run at TT), with each shadow macro at 3.0 mW and each other macro at 1.5 mW as the block implementation specification sets them. That analysis held every M9 strap at the supply over its whole length, so the drop of the chip's own grid up to the straps adds to it. The chip's grid must leave the block its 1.63% of the rail. If the chip holds each rail to 3% at the cells, as the block is held, the chip's grid may drop at most 1.37% (9.6 mV at 0.70 V) at the worst point of any strap. Feeding the straps at a few points instead of along their length will read higher inside the block.

Clock and reset
---------------

``clk`` is the only clock. Its period is 888.8 ps in functional use and 10 ns in scan shift, and every register and macro is clocked on the rising edge. The clock tree is inside the block and starts at the ``clk`` pin, so the chip's tree must drive that pin early by the block's insertion delay.

=======================================  ============  ============
Insertion delay, rising edge             SS (ps)       FF (ps)
=======================================  ============  ============
Earliest register (timing model)         363.1         227.7
Latest register (timing model)           469.2         301.6
Mean of the registers (sign-off)         441.1         270.5
=======================================  ============  ============

The first two rows are the ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of the hand-off models of run r37, without derates. The mean is the register arrival that the port budgets count from, as sign-off run ``full9`` measured it with 5% derates (331.4 ps at TT). Balance the chip's registers that talk to the block against the mean.

``rst_n`` is active low and asynchronous to ``clk``. It can be driven from any domain, but it is not an asynchronous reset: the block samples it in two flip-flops for assertion and release, and the clock must run while it is low. Take E1 as the first edge at which ``rst_n`` is sampled low. Every ready and valid output is low from edge E1 + 2, and the logic enters reset at edge E1 + 3. Take R1 as the first edge at which it is sampled high again. The logic leaves reset at edge R1 + 3, and ``ctl_in_ready``, ``phy_rd_ready`` and ``phy_rsp_ready`` are high in the following cycle. In functional mode ``rst_n`` must be sampled low at two or more consecutive edges, so hold it low for at least three ``clk`` periods. After a single low sample, ``phy_cmd_valid``, ``phy_wr_valid`` and ``ctl_out_valid`` can rise again in the cycle that ends at R1 + 3 with beats that the logic, reset at E1 + 3, no longer holds, among them an all-zero response beat on the control link. The wire from the pin to the first flip-flop is bounded to one period, and hold is not checked on it.

With ``scan_mode`` high, the two flip-flops are bypassed and ``rst_n`` resets the logic directly, from edge E1 to edge R1, and a single low sample is enough.

Reset and PEER_CLEAN sequence
-----------------------------

The PHY adapter and the device may keep running through the block's reset. Write lines in the block's output stage and READYs that the block accepted before the reset are lost with it, so the adapter's side must be cleared as follows:

#. Assert ``rst_n`` for at least three ``clk`` periods. A transfer that completes at or before edge E1 + 2 is taken as usual, and none completes later while reset lasts.
#. Release ``rst_n``. From edge R1 + 4 the block takes every response beat and every return, because ``phy_rsp_ready`` and ``phy_rd_ready`` stay high in every cycle outside reset.
#. The block drains for ``drain_cycles`` cycles (8,192 after reset). It answers every READY with a SEND under the usual spacing, discards and counts stale events and data, issues no main command and refuses START. The adapter must return the data of every SEND at its usual latency during the drain. The drain ends only once the READY queue and the SEND FIFO are empty.
#. Once the ``draining`` bit of the ``status`` register has cleared, flush or reset the adapter and the device.
#. Send PEER_CLEAN on the control link. Before the drain has ended it is answered ``not ready``.
#. Send START. It is accepted once the block is stopped and idle, the drain has ended and PEER_CLEAN has been received since the last reset.

Set ``drain_cycles`` to cover the device's longest READY, completion and credit time plus ``send_latency``. A READY transferred at or before edge ``drain_cycles``, counted from the edge at which the logic leaves reset, is answered, and later ones are discarded.

The signed database r37 has the drain flood fix: each READY that the drain discards no longer keeps it open, so the drain ends by its bound under a device that sends a READY in every cycle (the project's drain flood case passes on its RTL). The earlier signed database r28 does not meet the last rule under such a device: keep the adapter from repeating READYs without a pause while ``draining`` is set.

Port timing
-----------

The block implementation specification gives each interface an external budget, counted from the mean clock arrival at the block's registers (441.1 ps after the ``clk`` pin at SS in run ``full9``). An input may arrive up to the budget after that mean edge, and may change right at it. An output is valid no later than the budget before the next mean edge, which leaves the budget for the wire and the receiver's setup, and it may change right after the mean edge, so the receiver's hold must be met there.

=============================  ======  ===========  ===========  =======================  ========
Interface                      Mode    Input (ns)   Output (ns)  Driver assumed           Load
=============================  ======  ===========  ===========  =======================  ========
PHY adapter (``phy_*``)        func    0 to 0.355   0 to 0.355   ``BUFx2_ASAP7_75t_R``    4 fF
Control link (``ctl_*``)       func    0 to 0.490   0 to 0.490   ``BUFx2_ASAP7_75t_R``    4 fF
Scan (``scan_*``)              shift   0 to 5.0     0 to 5.0     ``BUFx2_ASAP7_75t_R``    4 fF
=============================  ======  ===========  ===========  =======================  ========

The hand-off SDC files state these budgets in ps and fF, as the project's constraints do, with ``-reference_pin`` on the clock pin of the register nearest the mean arrival at both corners. Sign-off chooses that register at each corner on its own, so its reference pin can differ from the hand-off's. In run ``full9`` it took ``u_tracker.g_ready_time[3].entry[2]`` at SS, ``g_slice[2].u_slice.g_entry[0].entry_data[106]`` at TT and ``g_slice[1].u_slice.g_entry[2].entry_data[127]`` at FF, and the r37 hand-off SDC takes ``g_stream[3].u_stream.wr_line[214]`` at both corners. The timing models state the same ports as arcs from ``clk``:

=========================================  ==================  ==================
Arc, run r37 models, 4 fF load             SS (ps)             FF (ps)
=========================================  ==================  ==================
``phy_*`` input setup, largest             -23.0               -6.1
``phy_*`` input hold, largest              338.5               227.3
``phy_*`` clock to output, latest          713.9               427.5
``phy_*`` clock to output, earliest        534.0               320.4
``ctl_*`` input setup, largest             -141.7              -104.6
``ctl_*`` clock to output, latest          695.4               410.0
``phy_rd_data[0]`` setup and hold          -137.8 and 229.2    -134.2 and 169.4
``phy_cmd_valid`` clock to output          713.8               427.5
=========================================  ==================  ==================

The setup and hold arcs of the models are single values, and the table gives the larger of the rise and fall constraint. The clock-to-output arcs depend on the load alone, and the table gives them at 4 fF, interpolated between the 2.88 and 5.76 fF points of the load index, as the later of the rising and falling output (the earlier in the earliest row). The models hold no derate. Each was written in a session of its own, at one corner, from the functional constraints without a driving cell on the inputs, so that the clock pin's driver is not counted into every arc. Apply the chip's own on-chip variation derates to them. The models are written with ``scan_en`` free, launched at the clock edge as the flow times it, so ``scan_en`` has a setup and a hold arc to ``clk``, and ``scan_in`` and ``scan_out`` have the arcs of the same paths. ``scan_mode`` has no arcs, because it is held low. Time ``scan_en`` at the chip with its setup and hold arcs, because it changes at every shift and capture boundary.

Scan and test modes
-------------------

The block has 16 scan chains of SDFH flip-flops, stitched by location after placement. Each runs from ``scan_in[n]`` to ``scan_out[n]``. The scan flush of run r37 found 19,154 flip-flops, 1,197 or 1,198 to a chain. The SDFH cell has only an inverted output, so every flip-flop inverts the chain, and a chain of odd length (in run r37 every chain but 13 and 14, which hold 1,198) delivers its pattern inverted at ``scan_out``. Take the polarity of each chain from the scan flush of the layout that you receive.

=============  ==============  ============  =================================================
Mode           ``scan_mode``   ``scan_en``   Behaviour
=============  ==============  ============  =================================================
Functional     0               0             reset synchronized, clock gates enabled by logic
Shift          1               1             every flip-flop in its chain, every clock gate
                                             open, reset straight from ``rst_n``
Capture        1               0             functional paths, reset straight from ``rst_n``
=============  ==============  ============  =================================================

Shift runs at 100 MHz. Sign-off times the functional and shift modes. The shift mode holds ``scan_mode`` high and leaves ``scan_en`` free with the scan budget of 0 to 5.0 ns, so the shift and capture paths and ``scan_en`` itself, at the SE pin of every scan flip-flop and clock gate, are timed at the shift clock. The hand-off shift SDC gives ``scan_en`` the same budget. ``scan_out`` is tied low in the RTL and is driven only in the routed netlist.

In capture the flip-flops and clock gates take the PHY adapter and control link inputs, which have no budget in the shift mode. Change those inputs only while ``scan_en`` is high, and hold them through each capture edge. The shift constraints bound each of them to one shift period, and sign-off lists them as static inputs in the shift mode, which it takes on that rule and does not verify. The outputs of those interfaces are bounded the same way, and hold on both is checked in the functional mode.

Estimates
---------

The three SRAM macros have a typical timing view only. Sign-off derates them by 10%, and every slack of the block that passes through a macro is an estimate. The port arcs of the timing models start and end at flip-flops and do not pass through a macro, but the macros' clock pins are among the sinks of the insertion delay above, and the models carry the macros' typical view at both corners without the derate.

Run r37 is signed off by ``full9``, and the views listed above are its own. The project's own clock report on the sign-off parasitics still fails the shadow macro clock band (DR-11), which asks every shadow macro clock pin to be within 20 ps of the flip-flop mean. It fails at 6 of the 16 pins at SS, 5 at TT and 5 at FF, the worst at slice 3's bank 1 (+28.9 ps at SS), and the miss stands as an open item in the project's pending list. The worst setup slack of ``full9``, +6.3 ps at SS, is on an input path (``ctl_in_data[55]`` to its control register) that touches no macro. The worst hold slack, +0.2 ps at FF, is on an input path too (``phy_cmd_ready`` to the arbiter's skid register), and the worst hold at an address pin of a shadow macro, +2.7 ps at FF in the shift mode, is one of the estimates that the typical-only SRAM views leave.
