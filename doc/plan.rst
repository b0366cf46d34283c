Portofino-PEX implementation plan
=================================

Portofino-PEX is the host side of an NVDIMM-P exerciser for one DIMM slot. Four traffic streams issue randomized XREAD, XWRITE and PWRITE commands toward the PHY adapter on the south edge. Every line that comes back is ECC-checked and compared against a shadow copy of what was written, and its response windows and SEND-to-data latency are checked. Results go to an error log and to a pass/fail strobe, and the control link on the north edge configures the block and reads its results. The block is flat, in ASAP7, on one clock at 1.125 GHz (888.8 ps). The top module and its sign-off level are both ``portofino_pex``.

What you see at the ports and registers is in the interface document. This plan gives the structure behind it, the sizes and margins, and the floorplan, clock, power and scan plans.

Units
-----

=================  ====================  =================================================================
Unit               Module                Function
=================  ====================  =================================================================
Stream (x 4)       ``pex_stream``        address LFSR, burst counter, 64-bit data LFSR, operation mix, the
                                         line state of its part of the window, one read and one write
                                         candidate with the 512-bit write line held in a register
Arbiter            ``pex_arbiter``       read and write slots, round robin, ID, credit, queue and hazard
                                         checks one cycle ahead, command beats, two-entry output stages,
                                         spacing and turnaround at the transfer
ID tracker         ``pex_id_tracker``    free lists, outstanding, held and READY-seen bits, READY queue,
                                         SEND FIFO, the two tracker macros, the timeout scan, the cycle
                                         counter
Response decoder   ``pex_response``      the four fields of a response beat, response records
Data slice (x 4)   ``pex_slice``         128 bits of the line: return ECC check and correction, write ECC
                                         and output stage, four shadow macros with their address muxes and
                                         write queue, the bank mux, the byte compare
Check control      ``pex_check``         tracker lookup by returned ID, shadow read address, window and
                                         latency checks, merge of slice results, pass/fail, error record
Error log          ``pex_error_log``     256 x 128-bit circular log in two macros, the event queue, readout
Control link       ``pex_control``       packet parser, registers, counters, snapshots, start and stop,
                                         drain after reset
Wrappers           see below             every macro, clock gate and synchronizer is instantiated through
                                         a wrapper
=================  ====================  =================================================================

The wrappers are ``pex_sram_256x128``, ``pex_sram_256x64``, ``pex_regfile_64x64``, ``pex_clock_gate`` and ``pex_reset_sync``.

``NUM_STREAMS`` sets the number of streams (4 to 12). It is 4, the count whose synthesized size comes nearest the planned 50,000 cells, as the run record of the first synthesis shows.

Size
----

The block implementation specification estimates about 50,000 cells. At ``NUM_STREAMS`` = 4, the fewest it allows, flat synthesis of the RTL with the fixes made after freeze gives 89,303 cells as the sign-off command counts them (87,344 at freeze), and layout adds buffers, hold cells, the clock tree and taps. The estimate is therefore corrected to about 90,000 cells after synthesis and about 105,000 once routed. Nothing was padded or cut to meet either figure.

The table shows where the cells go. It comes from ``make unit-size``, a synthesis that keeps the unit boundaries, so it counts about 8% more cells than the flat run, which optimizes across them (commit bd4746b).

===================  ===========  ======  ==========  ===========  ===============  ======
Unit                 Logic cells  Share   Flip-flops  Clock gates  Cell area (um2)  Macros
===================  ===========  ======  ==========  ===========  ===============  ======
Traffic streams (4)  31,858       32.9%   4,488       8            3,979            0
Arbiter              3,977        4.1%    751         1            540              0
ID tracker           18,429       19.0%   3,881       192          2,380            2
Response unit        358          0.4%    97          0            44               0
Check unit           1,473        1.5%    517         0            221              0
Check slices (4)     25,824       26.7%   7,312       52           3,829            16
Error log            3,634        3.8%    680         5            505              2
Control unit         11,098       11.5%   1,971       1            1,380            0
Reset synchronizer   14           0.0%    3           0            1                0
Top-level glue       83           0.1%    1           0            5                0
Total                96,748       100.0%  19,701      259          12,884           20
===================  ===========  ======  ==========  ===========  ===============  ======

Three units take four fifths of the cells. Each stream keeps two bits per line of its part of the test window and a 64-bit data LFSR with its next-state logic, the ID tracker keeps per-ID state for 128 IDs with a clock gate on each ID's READY time, and each slice carries 128 bits of the line through the check pipeline, with its ECC logic and a four-entry write queue.

Memories
--------

=============  =====================  =====  ==============  ======================================================
Use            Macro                  Count  Size (um)       Organization
=============  =====================  =====  ==============  ======================================================
Shadow store   fakeram_256x128 (1RW)  16     16.72 x 84.0    4 banks x 4 slices, bank b of slice s holds bits
                                                             128s+127:128s of the bank's lines
Error log      fakeram_256x64 (1RW)   2      16.72 x 42.0    one 128-bit record across both
Trackers       fakeregfile_64x64      2      8.36 x 28.0     one word per read ID and one per write ID
               (1R1W)
=============  =====================  =====  ==============  ======================================================

The shadow store covers the 1,024-line test window. Bits [1:0] of a line's offset select the bank and bits [9:2] the row, so consecutive lines fall in different banks. A tracker word holds the line address (36 bits), the stream number (4 bits) and the issue time (24 bits).

All three macros have a typical timing view only. Timing therefore derates them by 10%, and the 218 ps shadow access is planned as 240 ps. Every macro input has 50 ps of setup and hold, and every pin sits on one vertical edge on M4: read data at the bottom, write data in the middle, and address, control and clock at the top.

The simulation models of the macros are the project's own (write replaces the word, a read returns the old word when the same row is written, and the output holds between reads).

Command issue
-------------

A command beat carries one main command and, in its own field, one SEND. The sustained load of one read, one write and one SEND every two cycles therefore fills every beat, so the arbiter alternates a read slot and a write slot. A slot with no eligible candidate of its kind goes to the other kind, and a beat is never left empty while any stream has an eligible candidate.

Each stream keeps a read and a write candidate, so a blocked candidate of one kind never holds the other. The arbiter checks all candidates one cycle ahead against free IDs, write credits, write-queue room, output-stage room and hazards, and registers its choice. That check counts the previous command's read ID, line and queue slot as already taken. Both outbound links have a two-entry output stage (a main and a skid register), so the arbiter pushes against registered occupancy and never needs the incoming ready in the same cycle. Command spacing, turnaround and SEND spacing are enforced where the beat is transferred, and the SEND time is stamped in the transfer cycle.

Line hazards are local to a stream, because each stream owns its part of the window and keeps two bits per line (written, read outstanding):

* A read candidate on a line that has not been written since start is issued as a write to that line and counted.
* A candidate of either kind on a line with a read outstanding is not issued, and the stream draws another line in the next cycle. A lost read therefore never stops its stream.
* A read is never issued to a line whose shadow write still waits in a write queue.
* The read-outstanding bit clears when the return's shadow address has been captured (edge 4 below), or when the control link releases the held read ID.

Return check pipeline
---------------------

Returns are checked in a fixed pipeline that never stalls. Edge 0 is the clock edge at which the return's handshake completes.

====  ==========================================================  ===============================================
Edge  Check control                                               Each slice
====  ==========================================================  ===============================================
0     return ID and valid captured at the pins                    return words captured at the pins
1     read tracker samples the ID; SEND FIFO head compared        ECC syndromes registered
2     tracker word registered; bank, row and stream formed        corrected data, single and double flags
3                                                                 the read bank's macros capture the row; other
                                                                  banks may write
4     read ID and line released                                   240 ps access and 4:1 bank mux, shadow data
                                                                  registered
5     ready window and SEND-to-data results registered            byte compare, 16-bit mismatch mask registered
6     pass/fail on ``ctl_check_valid`` and ``ctl_check_fail``;
      error record registered
7     error-log macros capture the record
====  ==========================================================  ===============================================

The flag leaves one edge inside the limit of 7 and the log write meets it exactly, so the late byte-lane mask change must add no stage. Each bank has its own address mux: the bank being read takes the read row, the bank being written takes the write row, and only those two banks see ``ce_in``. Each slice has a four-entry shadow write queue, drained in order whenever the head entry's bank is not being read. A copy of the head entry is kept in registers of its own and drives the macros' write row and data, so no pointer mux stands between a flip-flop and the macro pins. The copy is loaded when the head moves on and when a push enters an empty queue. When a queue has no room, the arbiter gives write slots to reads.

The read tracker is read once per read, by the return at edge 1. In free read-port cycles a background scan reads outstanding IDs. The write tracker is read when a completion arrives and by its own scan.

Response handling
-----------------

A response beat carries a READY, a write completion, a credit and an alert at once, so one beat every two cycles carries the whole sustained load. A READY is accepted only for an outstanding read without READY-seen. It sets the READY-seen bit and queues the ID with its arrival time for a SEND. A completion is accepted only for an outstanding write. Anything else is logged and leaves the queues and free lists unchanged, so a faulty device can never make the block hand out one ID twice.

The SEND FIFO holds each SEND's read ID, SEND time and READY time. The block never deasserts ``phy_rd_ready`` while a SEND is outstanding, because a fixed-latency return cannot be held off.

Configuration, start and reset
------------------------------

Registers that define a test are written only while the block is stopped and idle, and START clears every stream's line state. The control link accepts packets from the first cycle after reset.

``rst_n`` is synchronized for both assertion and release by ``pex_reset_sync``. Its second stage gates the next state of every ready and valid output register, and a third register gives the synchronous reset of all logic one edge later. The outputs therefore fall at a clock edge, one edge before the logic behind them enters reset, and the running PHY adapter never sees a change outside its sampling window. No flip-flop has an asynchronous reset, so that every one can become a scan flip-flop. Clock gates are enabled while reset is asserted, so gated registers see it.

After reset the block drains for ``drain_cycles``. It answers every READY with a SEND, discards and counts stale events and data, offers no ID and refuses START. START also waits for PEER_CLEAN, because write lines in the output stage and READYs accepted before the reset are lost with the reset, and only a reset or flush of the adapter and device clears their side.

Sizes and margins
-----------------

Throughput
  One 64-byte line every two cycles at 1.125 GHz is 36 GB/s each way. With 64 read IDs and one read every two cycles, every read's issue-to-return time must be at most 128 cycles (113.8 ns), of which about 14 are the block's own (arbiter and output stage 3, tracker and SEND 4, check pipeline 7).

Check latency
  The flag is registered at edge 6 and the log write is at edge 7, against the specification's limit of 7 cycles.

Shadow read path
  From edge 3 to edge 4 the macro access takes 240 ps with its derate. The period less 30 ps of setup uncertainty and 5% derate leaves about 815 ps, so about 575 ps remain for the wire from the far end of the column (up to 170 um), the 4:1 bank mux and the register setup.

Tracker-to-bank path
  From edge 1 to edge 2 the regfile access, the offset subtraction and the bank decode are registered beside the tracker macros. From edge 2 to edge 3 the row travels at most about 100 um sideways to the four slice columns and through the bank address mux.

Write queue depth
  Writes to one bank in consecutive cycles against reads of that bank every two cycles add one entry every two cycles. Four entries cover a burst of six such writes, after which the arbiter gives write slots to reads.

Stream windows
  With ``NUM_STREAMS`` streams each stream owns 2^k lines, the largest power of two with ``NUM_STREAMS`` x 2^k <= 1,024 (128 lines for 8 streams).

Time stamps
  Issue times wrap at 2^24 cycles and every window is below 2^23 cycles, so a modular difference is always correct.

Floorplan
---------

The outline is fixed at RTL freeze at 331 um wide and 222 um tall (aspect 1.49, long side south). The core is inset by at least four sites at the sides and one row at the top and bottom, and holds 6,121 sites by 820 rows (330.53 x 221.4 um, 73,180 um2).

The core is sized so that cells, taps and macros fill 52% of it at the floorplan, with the scan flip-flops in place and before any buffer is added:

=====================================  ==========
Item                                   Area (um2)
=====================================  ==========
Standard cells, scan flip-flops        13,396
included (87,489 cells)
20 macros                              24,344
Taps (10,168 cells, 0.41% of the       296
core)
Sum                                    38,036
=====================================  ==========

The core area is the cells and macros over 52% less the taps' share, 37,740 / (0.52 - 0.0041) = 73,150 um2. The width is then set by the aspect of 1.49 kept from the planning outline, and both sides are rounded up to whole sites and rows, which gives 52.0% (build of the frozen RTL, floorplan stage). The four slice columns take 197.76 um of the width and 168 um of the height, so the control region is 132.77 um wide and the south band 53.35 um tall.

The datapath is bit-sliced. Slice s owns return words 2s and 2s+1, write words 2s and 2s+1, and the four macros that hold bits 128s+127:128s of the four banks. Each slice is a column 49.44 um wide (16.72 + 16 + 16.72): two face-to-face pairs of shadow macros with a 16 um channel between the macros of each pair. The lower pair (banks 0 and 1) stands in MY and R0 with its control pins at its top, and the upper pair (banks 2 and 3) is flipped vertically, flush with the north core edge, with its control pins at its bottom. All four macros' address, control and clock pins then meet at the middle of the column, where the slice's address muxes, write queue and a clock-tree leaf sit. Read data leaves at the column's two ends, and the bank mux sits at the foot of the channel, above the slice's compare logic. Slices 0 and 1 fill the west part of the core and slices 2 and 3 the east part. A band 53.35 um tall along the south edge holds each slice's pin registers, ECC logic, compare and output stage below its column.

The control region, 132.77 um wide, sits between slices 1 and 2 (4 x 49.44 + 132.77 = 330.53 um). Check control, the arbiter and the two tracker macros are at its south end, next to the ID, command and response pins. The streams fill its middle, and the control link and the two error-log macros its north end. The read address and the write line therefore travel at most about 100 um sideways to reach a column.

Pins: the south edge carries each slice's return and write words inside the slice's x range, on M3 and M5, and the command, response and ID pins in the control region's range. The north edge carries the control link, ``clk`` and ``rst_n`` above the control region. The west edge carries the scan pins within the south band's height.

Power grid and routing
----------------------

Signal routing uses M2 to M7. Every third M7 track is kept empty across the whole block for the chip's buses, by removing it from the M7 track pattern and by a routing blockage that the boundary DEF carries. M8 and M9 carry only power. The grid has M1 and M2 rails, M5 and M6 straps (M5 straps cross the macros and join their M4 supply pins), via stacks to M8 that avoid the reserved M7 tracks, and an M8 and M9 mesh whose M9 straps are the block's supply pins. Static IR drop must stay within 3% per rail at the workload's power, with each shadow macro at 3.0 mW and each other macro at 1.5 mW.

Clock tree and scan
-------------------

About 19,200 flip-flops (flat synthesis, commit bd4746b) and 20 macro clock pins hang on one tree from ``clk``. The macros' clock pins are left off the tree during clock tree synthesis and joined afterwards to the register leaf beside them, so that they are neither clocked early nor on long wires. The targets are under 30 ps of skew at the port registers and 60 ps of clock slew.

The tree builder gives the 259 clock gates a tree of their own and balances their branches only coarsely, so the flow balances them after the tree is built. Each gate's output drives a BUFx12f placed beside it, because an ICGx1 cannot drive the wire to its branch. A gate whose registers arrive early gets a chain of clock buffers in front of its clock pin, about 16 ps each, and a late gate is moved up its own tree. Each macro's feeder is moved to the tree level that clocks the macro nearest the ungated registers' mean. Every such decision is taken from one timing reading in a session of its own, with the constraints read before the parasitics are estimated, and the repair follows in another session.

A leaf whose registers spread over more than 24 um is split into tiles with one buffer each, hung on the leaf's parent net. A parent that this spreads over more than 48 um is split in turn, with a buffer per tile for every one of its loads, so that all registers of the branch stay the same number of levels from its gate (run r21: one parent in slice 0's ``g_entry[3]`` branch had reached 28 loads over 62 x 105 um and 420 ps of slew at SS). After the repair of the clock stage, a clock gate whose enable comes from a port and still misses setup gets up to two BUFx2 on its clock pin, which moves the enable's required time later. A buffer is kept only if the enable gains and no corner's worst setup slack falls, nor its worst hold slack by more than 20 ps; the slice skid gates' enables from ``phy_wr_ready`` are the case (five buffers in run r21).

The port budgets count from a register at the registers' mean clock arrival, which the constraints pick when they are read. The repair on the global routes therefore reads the constraints again on the global routes' parasitics, as sign-off reads them on the extraction (``flow/post_global_route.tcl``): in run r22 the register picked at the clock stage arrived 24.5 ps after the mean, and the control link inputs read -38.8 ps against -10.0 ps with the constraints read again. Setup is repaired to a 15 ps margin and slew to a 25% margin at both stages, because the detailed route moved slack by up to 20 ps and slew by up to 22% against the estimates (runs r16, r18 and r20).

Scan uses SDFH cells (QN only, so chains invert), 16 chains stitched by location after placement, with the scan ports on the west edge. Within each chain's region the flip-flops of one clock gate (or of the ungated clock) are stitched one after another, and the chain moves to another gate's flip-flops only once they are used up. A link between two gated branches sees their skew in the built tree, which is where most of the scan-input hold misses of run full1 were. Clock gates are ICG cells whose test enable is ``scan_en``.

Timing ECO on the routed block
------------------------------

The last violations of the routed block are fixed by ECO on its database, by ``make eco-repair``, in mend rounds (variants ``mend`` and ``mend2``), each on the database before it. The rounds are stages on the flow's own routed database (run r23). Round one adds hold buffers, sizes cells and clock feeds and moves clock pins, and routes every net from its guide (``mend``). Round two (``mend2``, ``eco/eco_vt_setup.tcl`` and ``flow/eco_vt_hold.tcl``) only swaps cells for others of the same outline and pins at another threshold voltage: faster ones on setup paths short of its margin, then slower ones on the registers that launch hold misses under 2 ps, so that no wire changes and it needs no route. Round two's database is the signed database (``build/flow/results/asap7/portofino_pex/mend2``; runs r28, r32 and r37). Sign-off, the own checks, the boundary DEF and the hand-off read the signed database. The repair round that ran ahead of the mend round up to run r20 was taken out once the flow's own stages closed within about 20 ps.

A round reads the routed database with its extracted parasitics at SS, FF and TT in both modes, since sign-off holds hold and clock slew at TT too. The parasitics are read ahead of the constraints, so that the port budgets take their reference register from the extracted clock arrivals, as sign-off does. It reads the flow's dont-use list and changes cells in place wherever it can, so that their wires keep their parasitics:

#. Every driver over the slew or capacitance limit is sized until its loads are 20% under it.
#. A register clock pin within 10 ps of the 60 ps clock slew limit joins the nearest leaf net of its own branch (the same clock gate's output or the clock port, through the same number of inverters), where that leaf's driver is at most half as far away. The clock stage's leaf split tiles a leaf by load count and left registers up to 88 um from their buffer (run r23).
#. The feed buffer of a shadow macro clock outside the DR-11 band is sized. Taking a feed out, which joins the macro's driver to a trunk net of the register tree, made that net's other loads up to 35 ps later once routed (run r24), so it is off.
#. Setup is repaired to 10 ps by sizes and threshold voltages. A clock gate whose enable still misses tries every size and then up to two BUFx2 on its clock pin, kept only where no scene's worst setup or hold slack falls.
#. Hold slack under 5 ps gets a hold buffer on the load pin, in each mode at every corner, taken out again where the pin's setup slack falls under 10 ps. The scan inputs' first SI pins are held to 20 ps of hold in the functional mode, where the flow times them with ``scan_en`` free.
#. Only new and resized cells are legalized, the rows are filled again, and every net whose pins changed or moved is routed again, globally in the same session and in detail in a session of its own.

Each round's detailed route is one of two. The first round routes every signal net again from its guide (``eco/eco_route.tcl``, about 2.5 hours at 45 GB, so it runs alone), which moved setup and hold by about 20 ps against the round's session in run r20. The second round holds every untouched wire (``flow/eco_held_route.py``), since it has few edits: the held nets become special nets with their shapes as special wires, the router routes only the unrouted nets among them, and the held wires are put back and compared shape by shape. It routed run r24's 260 nets in 10 minutes at 20 GB and leaves every untouched net's extraction as it was. The router does not hold its new wires to the corner spacing and end-of-line rules against special wires (59 routing and 27 drc markers in r24), so the held route checks each pass with the router's checker, every net ordinary again, and routes the nets at the markers again in the next pass. On r24's edits six passes left 59, 47, 39, 36, 27 and 24 markers (run r26): the passes shrink the count without reaching zero, and the route then fails. A route that kept the untouched wires as ordinary wires stopped on DRT-1231 at untouched pins (runs r17 and r24) and took 46 GB.

Late change
-----------

A per-stream 64-bit byte-lane mask, set by a configuration packet, will exclude bytes from the data compare. It is made later as an ECO on the routed database. The design leaves for it the stream number in the tracker word and in the check pipeline, the reserved register range 0x0080 to 0x00FF, and free placement area beside each slice's compare logic.

Byte-lane mask ECO
------------------

The byte-lane masks (Portofino-PEX interface, section Byte-lane masks) are built as an ECO on the frozen design. The RTL and testbench changes are kept as a patch, ``eco/bytelane.patch``, which ``make eco-src`` applies to a copy of the frozen sources in ``build/eco/src``. The frozen files stay as they are, so ``make`` still rebuilds the frozen design. To change the ECO, you edit the copy that ``make eco-edit`` makes and regenerate the patch with ``make eco-patch``.

The change lands in three places:

* ``pex_control`` holds the four 64-bit masks at 0x0080 to 0x0083, each on its own clock gate, and adds them to the register decode and read-back. Writes are taken in any state, like ``drain_cycles``.
* The top selects the mask of the compared line's stream by ``compare_stream``, which check control already registers at edge 4 and which the frozen RTL leaves unconnected.
* Each slice clears the masked bits of its 16-bit byte compare before the ``mismatch_mask`` register at edge 5.

The select and the mask gate sit in the cycle from edge 4 to edge 5, so the check pipeline keeps its edges. That cycle holds only the byte compare and its register in each slice. The new path runs from the ``compare_stream`` register at the south end of the control region through the 4:1 select and up to about 140 um of wire to the farthest slice's compare. With two buffers on that wire it is estimated at about 300 ps, against the 889 ps period.

Synthesis of the patched RTL (``make eco-synth``), compared with the frozen RTL synthesized by the same flow, adds these cells (for the frozen RTL the flow gives the same cell counts as the r12 build):

================  =====  ================================================================
Cells             Added  Use
================  =====  ================================================================
Flip-flops        260    256 mask bits, and 4 bits of ``compare_stream`` that synthesis
                         removed from the frozen netlist as unloaded
Clock gates       4      one per mask
Logic             649    clear on reset, decode and read-back, stream select, mask gates in
                         the slices
Buffers           97     inserted by synthesis
Total             1,010
================  =====  ================================================================

The ECO's own target is at most 1,300 added cells. On the routed block the 64 selected-mask nets need one or two buffers each to reach the slices (at most 128), each new gate's output gets its BUFx12f and the 260 flip-flops join the nearest leaves of the tree (about 20 cells), and about 140 cells are left for hold repair on the new paths. The outline, pins, pin order and placement of the frozen routed block are kept, and the new cells go into the free area left beside each slice's compare logic and at the south end of the control region.

``make eco-bench`` runs the bench on the patched copy. Its workload writes a random mask to every stream before START and must still check one return and issue one write every two cycles. The mask cases follow the ECC run, as the run ``test=ecc,masks``, because the bench allows at most twelve runs. They cover masked and unmasked differing bytes in every slice, a different mask for each stream with returns packed and out of ID order, masks toggled while traffic runs (returns on both sides of a change), ECC errors in masked bytes, and reset.

The patch applies to the frozen files as they stand after the changes listed under RTL freeze. Since the control link change, the masks load from ``in_beat`` instead of ``write_data``. A WRITE's data beat is still registered at the edge D at which it transfers, and the register write is still made in ``ST_WRITE``, so a mask holds its new value from D + 1 as the interface document states, like every other register. The bench case that writes masks while traffic runs holds each return to that edge, and it must see returns on both sides of a change.

Physical stage
^^^^^^^^^^^^^^

``make eco-final`` builds the ECO in ``build/eco/flow`` from a routed block, by default ``build/flow``'s ``6_final.odb`` (``ECO_START``), and from the netlist that ``make eco-synth`` gives for the patched copy (``ECO_SYNTH``). It runs on ``ECO_THREADS`` threads, four by default, with OpenMP held to the same number.

The cone match (``eco/cone_match.py``) compares the patched netlist with the start's synthesized netlist. Both are cut at their flip-flops, clock gates, macros and ports, joined into one network and swept by ABC's ``fraig``, so that signals proven equal share a node. Registers are paired by name. A register that only one netlist has is paired with one of the other whose next state is equal, because synthesis keeps a different member of each set of merged registers. XOR and XNOR trees summed in another order are joined by the set of signals that they sum, and cells of one function with equal inputs by congruence. Every register, clock gate or macro input whose function differs is moved to the patched netlist's cone, and the cone is copied only back to signals that the start design has. Synthesis buffers are not copied. A merge that cannot be proven leaves two signals apart, so a missed match costs cells but never changes the function. An input port that reaches only state inputs (``scan_en`` at the new clock gates) never enters the sweep, and it is taken straight from the start's port. The layout then takes the output of the port's input buffer, so that the port net keeps its one load.

The masks' gate stage at the 64 ``mismatch_mask`` and 64 ``response_value`` registers is not copied from the patched netlist. Synthesis folds the mask select into each byte compare and the mask read-back into the last stages of the read mux, so no start net equals either half, and copying those cones rebuilt the byte compares and the read mux (1,676 added cells on r16's netlist). The start netlist already forms the old next state of both registers, so the stage keeps that net and puts one gate stage in front of each register:

* ``mismatch_mask`` takes the old next state ANDed with the inverted mask bit of the compared stream, selected by ``compare_stream``.
* ``response_value`` takes the old next state ORed with the mask selected by ``address[1:0]``, when the state is ``ST_DECODE``, the block is out of reset and the address is 0x0080 to 0x0083. The start's read mux gives zero at those addresses, so an OR is enough.

The stage is written in ``eco/bytelane_rectify.sv``. ``make eco-rectify`` maps it for area with ABC's ``amap`` (402 cells), since every one of its cells is an added cell, and the cone match joins its ports to the start's register pins and to the patched netlist's registers (the table in ``rectify_bindings``). The binding names ``u_control.state[7]`` as the one-hot ``ST_DECODE`` bit of the synthesized state register, which holds only while synthesis encodes the state machine in the same way. The proof below fails if it does not.

``make eco-equiv`` applies the plan to the start netlist, as the layout does, and proves with ABC's ``cec`` that every register and clock gate input that the plan moves or adds equals the patched synthesis, with registers paired by name and by the cone match's pairs. Every other input keeps a start signal that the sweep proved equal to the patched one. It also checks that each new flip-flop and clock gate takes the patched netlist's clock. ``make eco-equiv-bad`` swaps the sources of two ``mismatch_mask`` pins in a copy of the plan, which the proof must fail. The proof covers the plan, not the buffers, scan links and repair cells that the layout adds. ``make eco-netlist`` writes the start netlist with the plan applied, and the cells that then drive nothing swept out, as ``build/eco/netlist/portofino_pex_eco.v``. That is the netlist which the layout implements, and the ECO's sign-off reads it as the synthesized netlist. Against the patched synthesis itself, sign-off's equivalence check left 57 ECC registers of the slices undecided (run e11), since the ECO keeps the start's ECC trees and the patched synthesis sums the same bits in another order.

The layout script (``eco/eco_layout.tcl``) then works on the routed database:

#. It creates the new cells (registers and clock gates keep their names, other cells get the prefix ``eco_``), reconnects the changed pins and removes every start cell that no longer drives anything. The removed cells are listed in ``eco_removed.txt`` with the register pin whose old cone held them. A start net that gains more than four new loads feeds them through a BUFx4f of its own (``eco_tap_*``).
#. Each new cell is put at the mean of the start cells that it connects to, or of its new neighbours. Nets of a port or of a port's input buffer are left out of that mean, since they span the die (in run e11 an inverter of ``scan_mode`` went to the die's corner, 207 um from its load). Fill cells within 4 um and 1.5 um (about two rows) of each target are removed, and ``detailed_placement`` places the new cells with every other cell locked and four sites of padding on each side of every new cell. Without the padding, the new cells beside the mask registers packed to 1,000 pins in a 5 um square and the detailed route did not converge there.
#. A new flip-flop is joined to the nearest leaf of its clock gate's branch. A new clock gate takes its clock from a feed BUFx12f of its own, which the net above the trunk three buffer levels above the nearest register leaf drives and which stands beside the trunk's driver. The gate drives a BUFx12f of its own, which drives one BUFx12f leaf for each group of at most 16 of the gate's registers (groups halved at the median of their longer side), so that gate and buffers stand in for the tree levels of a start gate's branch and the mask registers are clocked with the registers that read them. On the clock net of a start gate they were clocked about 100 ps early, which cost 205 hold buffers (run e08), and one buffer for 64 registers read 116.8 ps of clock slew at TT (run e11). With all four gates on the trunk net itself (``clknet_2_2_1``), it went from 2 to 6 loads and made the registers below it later, so that one control link input path missed hold by up to 8.5 ps (run e13, sign-off ``eco3``). With the feed, the trunk keeps its two loads and that path holds with +5.7 ps at SS (run e14, sign-off ``eco5``). The net above the trunk has only buffer inputs, so the held-net rule below also gives the feed a BUFx4f tap, one stage more than planned. ``ECO_FEED_TAP=0`` counts that net as a clock net and leaves the tap out; run e16 routed it and was not kept, since DR-11 and the control input hold read worse (record e16_eco_feed_margin), so the signed ECO (run e15) is built with the tap.
#. New flip-flops are created as SDFH cells and spliced into the chains, with ``SE`` from the scan enable net of their neighbour. A flip-flop on a start leaf goes in behind the nearest start flip-flop of that leaf. The flip-flops of a new clock gate are chained among themselves by nearest neighbour and go in as one segment behind the start flip-flop nearest to the first of them, so that only the links at the two ends cross between branches. The splices are listed in ``eco_scan.txt``.
#. A start net with a load pin within 20 ps of the 320 ps slew limit on the start's own route and extraction (``make eco-slew-watch``, ``eco/eco_slew_watch.tcl``, every scene) gives its loads over that level a BUFx12f of their own at their mean, which the start net drives through one pin. The buffer and its net are held like start cells during repair, so the buffer takes no tap. A net with a single load over the level is a two-pin wire or has one far pin, and it is left as it is. The route from the guides routes every start net again, and in run e14 it put the far pins of ``net18459`` (132 loads) at 333.8 ps at FF, against 311.1 ps on the frozen route, where no cell of the driver's outline and pins could mend them. On r28 the watch lists five nets, and three of them are split (run e15).
#. ``repair_design``, ``repair_timing -setup`` and ``repair_timing -hold`` work on the new logic only, and their cells are placed in the same way. ``repair_design`` keeps a slew margin of ``ECO_REPAIR_SLEW_MARGIN`` percent, 30 by default. Run e15 took 15, and one new net then read 26% more slew once routed than on placement estimates, 0.6 ps inside the limit. Every start cell is set dont_touch, and so is every start net that still has a start load. Such a net that also feeds new cells first gets a BUFx4f of its own for them, because the resizer stops on ODB-0372 when it rebuffers a held net and on RSZ-3006 when it buffers a net with a held load. The BUFx4f goes beside the start pin nearest the new loads, so that the start net gains one pin and no long wire: placed at the new loads' mean (run e11), it took the reset synchronizer's output from 1.6 to 11.2 fF and 48 ps more clock-to-output at SS. A start net left with new loads only, such as an old next-state net, stays free. For the same reason each link from a new flip-flop back into a start chain goes through a BUFx2.
#. The changed nets are routed again by ``global_route -end_incremental`` and ``detailed_route``. They keep their start wires until the global route, which takes them off and gives their tracks back. The router counts every wire that it finds at ``global_route -start_incremental`` as a blockage and frees the tracks only of the wires that it takes off itself, so a wire destroyed by the script would leave its tracks blocked. The script reports the changed nets that still carry start wires after the route, which must be none. The rows are filled again (cells named ``ECO_FILL_*``), and the result goes through the flow's final report and GDS steps.

The routed ECO then gets a threshold voltage round (variant ``vt``, ``eco/eco_vt_setup.tcl``): on the routed database and its extraction, each setup path of the functional mode short of 3 ps gets faster cells of the same outline and pins on its data path (RVT to LVT, LVT to SLVT), each kept only if its endpoint gains and no scene's worst setup or hold slack falls below the lower of its value before and zero, and each cell tried again for every endpoint and at every faster voltage (``ECO_VT_RETRY=1``; run e18v on r37 stopped at -3.6 ps at SS when a cell was tried once in the whole round, and reached +3.8 ps with the retry, while the frozen block's round two keeps the search that r37 was signed with); a path still short with no faster cell left gives the leaf buffer that clocks its capturing register the next slower threshold voltage, under the same rule (run e14: a new register on a control input, clocked 84 ps ahead of the port budget's reference register, from -0.95 ps in sign-off ``eco4`` to a pass); a port hold miss with no slower cell left on its data path gives the leaf buffer that clocks its capturing register the next faster threshold voltage (``ECO_VT_HOLD_LEAF=1``; run e18v: ``ctl_in_data[4]`` into ``u_control.in_beat[4]``, -1.7 ps at SS in sign-off ``eco8`` and +2.2 ps in ``eco9``); the driver of each pin over the slew limit takes the next faster threshold voltage, judged at its worst pin over the functional scenes; then the frozen block's own round (``flow/eco_vt_hold.tcl``) mends hold. No wire changes, so the round needs no route, and the sign-off's ``frozen`` check counts such swaps as resized cells, not as placement changes (a probe on run e11). Its database (``build/eco/flow/results/asap7/portofino_pex/vt``) is the ECO's signed one, which ``make handoff``, ``make eco-checks`` and the boundary comparison read. The round is needed because the ECO's route from the guides moves every wire: run e11's read-back path into ``response_value`` read -5 ps of setup on placement estimates and -89 ps in sign-off.

``make eco-layout`` stops after the global route and writes the database and its guides, so that you can judge placement and timing first. ``make eco-route`` then routes in detail in a session of its own, and starts only when ``ECO_ROUTE_MEMORY_GB`` (40 GB) is available. It routes every signal net from its guide (75 minutes at 45.6 GB for run e11; run e08's knot of new cells did not converge in 161 minutes), and each ECO stage is redone only when its inputs change. Run e11's route came out with 909,678 um of wire, 3.7% more than the start's 876,805 um, which is part of why its slack moved.

The ECO keeps the outline and pins of the start, which ``make eco-boundary`` checks. It writes the ECO's boundary DEF with ``scripts/boundary_def.tcl`` and compares its die area and pins with the start's boundary DEF (``eco/boundary_compare.py``). ``make eco-boundary-bad`` moves one pin by one M3 pitch in a copy, which the comparison must fail. ``signoff run signoff/portofino_pex_eco.toml`` judges the ECO database against the start under its ``[frozen]`` table, whose ``except`` list names each start cell that the ECO removes. ``make eco-except`` writes that list from ``eco_removed.txt``, grouped by old cone.

RTL freeze
----------

The RTL is frozen at commit 0919756, with ``NUM_STREAMS`` at 4 and the outline above. From freeze on, an RTL change needs a reason from a report, a review finding or a failing test, and each such change is listed in this section with that reason. Six changes have been made since freeze, two in ``pex_control``, two in ``pex_slice`` and two in ``pex_id_tracker``.

Drain end (model case M-1)
   The drain closed to new READYs one edge early and could end at the edge before the drain time was over, so a READY transferred in the drain's last cycles was either refused or still unanswered when the drain ended. Case M-1 of the model document failed on it in ``make drain-end``, and a READY one cycle earlier stopped the run on the tracker's assertion ``drain_ends_quiet``. ``drain_closing`` now rises at the edge ``drain_cycles`` after the logic leaves reset, and the drain ends at a later edge at which ``send_idle`` is high, so a READY transferred at the last edge of the drain time is answered and a later one is discarded. A drain therefore lasts two cycles longer than before for the same ``drain_cycles``.

Control link input timing (run full1)
   The slow-corner setup check of run full1 found ``ctl_in_valid`` reaching the snapshot clock gate's enable in the same cycle (-83 ps) and the ``ctl_in_ready`` flip-flop through the next-state logic (-39 ps), and ``ctl_in_data`` reaching ``write_data`` (-7 ps), within the control link's input budget of 0.490 ns. Every control input now meets a register at the port:

   * The snapshot gate is enabled from registers in every cycle that can take a header (``ST_HEADER`` with ``ctl_in_ready`` high). The counters are still taken in the cycle the SNAPSHOT was accepted, and the state leaves ``ST_HEADER`` at that edge, which holds them until the last counter beat is sent. The gate stays enabled during reset (DR-13).
   * The ready flip-flop sees ``ctl_in_valid`` through two gates, and the rest of its next-state logic comes from registers.
   * Every data beat is registered at the port with no enable, and a WRITE takes its data from that register in ``ST_WRITE``.

   The cost is clock power. The 512 snapshot flip-flops are now clocked whenever the link waits for a request, which adds about 0.7 mW at the workload (run full1 gives 1.3 uW for each of the always-clocked counter flip-flops), or about 4% of the block's clock power. Enabling the gate from the decoded request in ``ST_DECODE`` would cost nothing, but it takes the counters one cycle later than the interface document states, so it was not used.

Shadow write head (run full1)
   In run full1 at the slow corner, the worst setup path (-131 ps, 149 endpoints) runs from ``queue_head`` through three buffer levels and the 4:1 head mux to ``wd_in``. The same mux lies on the paths from ``entry_index`` to ``ce_in`` (-49 ps) and to ``sq_room`` (-35 ps). The shadow write queue now keeps a copy of its head entry in registers, on a clock gate of its own, and the copy drives the macros' write row, write data and bank decode. The macro write stays at the same edge, so the check pipeline and its model are unchanged. The assertion ``head_copy`` holds the copy to the head entry.

Write ECC parity bit (run full1)
   In run full1 at the slow corner, ``u_arbiter.wr_data`` misses ``out_ecc`` by up to 84 ps at the parity bits alone, which synthesis formed two to three gates deeper than the check bits. The parity bit of each write word's ECC byte is now formed straight from the 35 data bits it covers, which gives the same value.

Drain flood (``make drain-flood``)
   A device that sent a READY in every cycle held the drain open: on run r28's RTL the status bit ``draining`` still read set 197 cycles past the latest end that the interface document allows (section Reset and drain), and cleared only once the READYs stopped. The tracker's ``send_idle`` was low in every cycle with a READY in the drain, also one that the closing drain discards, and the control unit ends the drain only when ``send_idle`` is high. ``send_idle`` now waits only for a READY that the drain queues (``ready_drain_push``), which keeps the guard of model case M-1 for a READY taken in the drain's last cycle (record drain_flood_fix).

Timeout record time (interface document, section Held IDs)
   The read and write scans decide a timeout on the response beat of one edge, but their records carried the next edge as their time, so a READY or completion on the edge that a record named lost to the timeout, against the rule that the interface document gives. Both records now take ``cycle_last``, the edge of the beat whose READY or completion the decision looks at, and a READY or completion on that edge wins. A scan record still enters the error log queue at the same edge, now one edge later relative to its time field.

The byte-lane mask of the late change is made outside the frozen files, as the patch of the byte-lane mask ECO. Its reason is the block implementation specification's late change, which adds the per-stream mask set by a configuration packet.
