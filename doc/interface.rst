Portofino-PEX interface
=======================

Portofino-PEX drives one DIMM slot of the exerciser. It sends command beats and write lines to the PHY adapter on the south edge, takes response beats and returned lines from it, and checks every returned line against its shadow store. The instrument's control subsystem configures the block and reads its results over the control link on the north edge. This document gives what you see at the ports and in the registers, to the level that a testbench needs. Sizes and pipeline structure are in the plan.

All ports are synchronous to the rising edge of ``clk``. A link transfers in a cycle in which its valid and its ready are both high, and "the edge of a transfer" below is the rising edge at which both are sampled high. Every output is driven by a flip-flop.

Ports
-----

============================  ===  =====  ==================================================
Port                          Dir  Width  Use
============================  ===  =====  ==================================================
``clk``                       in   1      core clock, 888.8 ps
``rst_n``                     in   1      reset, active low, asynchronous to ``clk``
``phy_cmd_valid``             out  1      command beat valid
``phy_cmd_ready``             in   1      adapter takes the command beat
``phy_cmd_data``              out  64     command beat
``phy_wr_valid``              out  1      write line valid
``phy_wr_ready``              in   1      adapter takes the write line
``phy_wr_data``               out  576    write line, data [511:0], ECC [575:512]
``phy_rd_valid``              in   1      returned line valid
``phy_rd_ready``              out  1      block takes the returned line
``phy_rd_data``               in   576    returned line, data [511:0], ECC [575:512]
``phy_rd_id``                 in   8      read ID of the returned line
``phy_rsp_valid``             in   1      response beat valid
``phy_rsp_ready``             out  1      block takes the response beat
``phy_rsp_event``             in   16     response beat
``ctl_in_valid``              in   1      control packet beat valid
``ctl_in_ready``              out  1      block takes the control beat
``ctl_in_data``               in   64     control packet beat
``ctl_out_valid``             out  1      response packet beat valid
``ctl_out_ready``             in   1      control subsystem takes the beat
``ctl_out_data``              out  64     response packet beat
``ctl_check_valid``           out  1      one-cycle strobe for each checked return
``ctl_check_fail``            out  1      the checked return failed, valid with the strobe
``scan_mode``                 in   1      test mode, low in functional use
``scan_en``                   in   1      scan shift enable, low in functional use
``scan_in``                   in   16     scan chain inputs
``scan_out``                  out  16     scan chain outputs, low in the RTL
============================  ===  =====  ==================================================

IDs are 6 bits. Bits [7:6] of ``phy_rd_id`` must be zero. A line is 64 bytes, and a line address is a 36-bit number of lines.

ECC
---

Every 64-bit data word k (bits [64k+63:64k]) has an ECC byte at bits [512+8k+7:512+8k] of the same bus. The byte is an extended Hamming (72,64) SECDED code:

* Number the code positions 1 to 71. Positions 1, 2, 4, 8, 16, 32 and 64 hold check bits c0 to c6. Data bits 0 to 63 fill the other positions in increasing order (data bit 0 at position 3, bit 1 at 5, bit 2 at 6, bit 3 at 7, bit 4 at 9, and so on).
* Check bit ci is the XOR of the data bits whose position has bit i set.
* Bit 7 of the ECC byte is the XOR of all 64 data bits and c0 to c6. Bits 6:0 are c6 to c0.

On a return, a word with a non-zero Hamming syndrome and odd overall parity has a single-bit error, which is corrected. A non-zero syndrome with even parity, or a syndrome that points outside positions 1 to 71, is a double error, and such a word is not corrected but compared as received. A zero syndrome with odd parity is a single error in bit 7 of the ECC byte. Write lines carry the same code.

Command beat
------------

=========  ==========  =============================================================
Bits       Field       Meaning
=========  ==========  =============================================================
[1:0]      opcode      0 none, 1 XREAD, 2 XWRITE, 3 PWRITE
[7:2]      id          read ID for XREAD, write ID for XWRITE and PWRITE
[43:8]     line        line address
[47:44]    stream      number of the issuing stream
[48]       send        a SEND is carried
[54:49]    send_id     read ID of the SEND
[63:55]    reserved    zero
=========  ==========  =============================================================

A beat carries a main command (opcode not 0), a SEND, or both. Fields of an absent part are zero. Each XWRITE and PWRITE has exactly one write line on ``phy_wr_data``, and lines go out in the order of their commands. A line can transfer before or after its command beat, since the two links are independent.

Timing rules, enforced at the transfer:

* Two beats with a main command transfer at least ``cmd_spacing`` edges apart.
* When the main command changes between a read (XREAD) and a write (XWRITE or PWRITE), the two transfers are at least ``cmd_spacing + turnaround`` edges apart.
* Two beats with a SEND transfer at least ``send_spacing`` edges apart.
* At most two SENDs, and at most two write commands, are formed in any three cycles. The free tracker read port cycles that this leaves are what bounds the timeout scans, and sustained operation needs only one of each in two cycles.
* An XWRITE or PWRITE is sent only with a write credit. The block starts with ``credit_full`` credits after the drain and takes one for each write command.

Response beat
-------------

=========  ==============  ==========================================================
Bits       Field           Meaning
=========  ==============  ==========================================================
[0]        ready_valid     a READY is carried
[6:1]      ready_id        read ID that is ready
[7]        done_valid      a write completion is carried
[13:8]     done_id         write ID that completed
[14]       credit          one write credit is returned
[15]       alert           device alert
=========  ==============  ==========================================================

A beat can carry all four fields at once. ``phy_rsp_ready`` and ``phy_rd_ready`` are high in every cycle outside reset, so the block never holds back a response or a return.

Read transaction
----------------

1. The block sends XREAD with read ID r. The edge of that transfer is the issue time.
2. The device sends READY for r. The edge of the response beat's transfer is the READY time.
3. The block sends a SEND for r. READYs are answered in the order they arrived. The edge of the SEND's transfer is the SEND time S.
4. The device returns the line with ``phy_rd_id`` = r at the edge S + ``send_latency``.

The block keeps its SENDs in order. A return is matched against the oldest SEND still waiting for data (the head):

===================================================  ====================================  =============
Return                                               Outcome                               Compared
===================================================  ====================================  =============
``phy_rd_id`` [7:6] not zero                         flag ``bad_id``                       no
no SEND waiting, or head's ID differs                flag ``no_send``                      no
head's ID, before S + ``send_latency``               flag ``latency``, head removed        yes
head's ID, at S + ``send_latency``                   head removed                          yes
===================================================  ====================================  =============

When the edge S + ``send_latency`` of the head passes without a return of the head's ID, the head is removed, a ``missing return`` record is logged and the read ID is held. A late line is therefore reported as a missing return and later as ``no_send``.

A compared return is also checked for its READY window: READY time minus issue time must lie within [``ready_min``, ``ready_max``], otherwise flag ``ready_early`` or ``ready_late``. Every return accepted outside the drain gives one ``ctl_check_valid`` strobe. The strobe is registered at the sixth edge after the edge of the return's transfer, so the latency is 6 cycles and you sample it high at the seventh. ``ctl_check_fail`` is high with it when any flag is set, and one error record is then logged at edge 7.

A compared line is ECC-checked and corrected word by word, and compared byte by byte against the shadow store's copy of the line that the tracker holds for the ID. Any differing byte sets ``miscompare``, unless the byte-lane mask of the read's stream leaves it out (see Byte-lane masks). A single-bit error sets ``ecc_single`` and a double error ``ecc_double``, so a corrected error also fails the return.

READY for an ID that is not outstanding, or that already had its READY, is logged (``unexpected_ready``) and otherwise ignored: it gets no SEND.

The block scans its outstanding reads in the background. A read without READY whose age exceeds ``ready_max`` is logged as a read timeout. The scan visits each ID within 256 cycles, so the record's time lies between ``ready_max`` + 1 and ``ready_max`` + 256 cycles after issue.

Write transaction
-----------------

1. The block sends XWRITE or PWRITE with write ID w and the write line. The edge of the command's transfer is the issue time.
2. The device sends a completion for w. The completion's time minus issue time must lie within [``done_min``, ``done_max``], otherwise the completion is logged (``done_early``, ``done_late``). The ID is free again either way.
3. The device returns the write credit, in the same beat or a later one.

A completion for a write ID that is not outstanding is logged (``unexpected_done``) and otherwise ignored. A credit that would raise the count above ``credit_full`` is logged (``credit_overflow``) and ignored. A write to ``credit_full`` moves the credit count by the change in its value, but not below zero, so that the device keeps the credits it holds. An alert is logged. A write without completion whose age exceeds ``done_max`` is logged as a write timeout, within the same 256-cycle scan.

Held IDs
--------

A read or write ID that timed out, or a read whose return went missing, is held out of use. Its late events are then unexpected, so late data can never be matched with a newer transaction. The control link releases a held ID with CLEAR_ID. Releasing a read ID also releases its line, so that the stream can write it again. Send CLEAR_ID only once the device can no longer answer that ID, because a late event after the release is taken for the next transaction with that ID.

The scan decides each timeout on the response beat of one edge, the decision edge, and the timeout record carries that edge as its time. A READY for the ID on the decision edge wins. No timeout record is logged, the ID is not held, the READY gets its SEND and the return reports ``ready_late``. A completion on the decision edge wins in the same way. No timeout record is logged, the ID is freed and the completion is logged as ``done_late``.

Requests on one line or one resource
------------------------------------

======================================================  ==================================================================
Case                                                    Outcome
======================================================  ==================================================================
read and write to one line                              Each stream owns its lines. A write is never issued to a line with
                                                        a read outstanding, and a second read is never issued to a line
                                                        with a read outstanding: the stream draws another line. A read
                                                        issued after a write to the same line returns the new data.
read of a line never written since start                issued as an XWRITE to that line and counted as a conversion
two returns for one ID                                  the first is matched; the second finds no SEND for it (``no_send``)
                                                        unless the ID has been reissued and sent again by then
READY twice for one ID                                  the second is ``unexpected_ready`` and gets no SEND
data without SEND                                       ``no_send``, no shadow access
data at the wrong latency                               early: ``latency`` and compared; late: missing return, then ``no_send``
return for an unknown ID                                ``bad_id`` if bits [7:6] are set, else ``no_send``
two error sources in one cycle                          The return's record is written at its edge 7, ahead of the queue.
                                                        Other records enter a four-entry queue a fixed number of edges
                                                        after their time (see Error record), so the log is in time order
                                                        only within each kind of record. Records that find the queue full
                                                        are dropped and counted.
error log full                                          new records are dropped and counted, the oldest are kept
shadow read and shadow write in one cycle               served together when they are in different banks; a write to the
                                                        bank being read waits in its queue, so the order is free to the user
READY and return of the same ID in one cycle            not possible: a return needs a SEND, which needs the READY first
configuration write during traffic                      a test register is refused with status ``refused`` and no error
                                                        record, while ``drain_cycles`` and the byte-lane masks are taken
reset in mid-traffic                                    see Reset and drain
======================================================  ==================================================================

Control link
------------

Each request packet gets exactly one response packet, in order. A packet starts with a header beat. The block may hold ``ctl_in_ready`` low while it sends a response.

Request header on ``ctl_in_data``:

=========  ==========  ======================================================
Bits       Field       Meaning
=========  ==========  ======================================================
[63:60]    opcode      see below
[59:52]    tag         echoed in the response
[51:16]    reserved    zero
[15:0]     argument    register address, count or ID
=========  ==========  ======================================================

========  ============  =============================================================================
Opcode    Name          Request and response
========  ============  =============================================================================
1         WRITE         argument = register address, followed by one data beat. Response: header only.
2         READ          argument = register address. Response: header and one data beat.
3         START         Response: header only.
4         STOP          Response: header only.
5         LOG_READ      argument = most records to read (0 reads one). Response: header and two beats
                        for each record, oldest first, low half first. Records read are removed.
6         SNAPSHOT      Response: header and the 16 counters, counter 0 first, all taken in the cycle
                        the request was accepted.
7         CLEAR_ID      argument [6] = 0 for a read ID, 1 for a write ID; [5:0] = the ID. Releases a
                        held ID. ``bad argument`` if bits [15:7] are set or the ID is not held.
8         PEER_CLEAN    The control subsystem confirms that the PHY adapter and the device have been
                        reset or flushed since the block's last reset. Response: header only.
========  ============  =============================================================================

Response header on ``ctl_out_data``:

=========  ==========  ======================================================
Bits       Field       Meaning
=========  ==========  ======================================================
[63:60]    opcode      the request's opcode
[59:52]    tag         the request's tag
[51:48]    status      0 ok, 1 refused, 2 bad address, 3 bad opcode, 4 not ready, 5 bad argument
[47:16]    reserved    zero
[15:0]     count       number of data beats that follow
=========  ==========  ======================================================

A request with status other than ok changes nothing, and its response has no data beats. An unknown opcode gives ``bad opcode``, and the block then takes no data beat for it.

Start, stop and idle
--------------------

START is accepted when the block is stopped and idle, the drain has ended and PEER_CLEAN has been received since the last reset. Otherwise the status is ``not ready``. START marks every line unwritten and reloads the stream LFSRs. A line held by a timed-out read stays blocked until its ID is released.

STOP is always accepted. The streams issue no new main command after it, although up to two beats already formed can still transfer, and READYs still get their SENDs.

The block is idle in a cycle when no read or write is outstanding (held IDs aside), no SEND waits for data, no line is in an output stage or a write queue, no return is in the check pipeline and no response beat was taken at the edge that begins the cycle. A return stays in the check pipeline from its edge 0 to its edge 6, or to its edge 7 when it fails. Any response beat counts, also one that carries only an alert, a credit, or an unexpected READY or completion.

The block judges idle in the cycle before the edge of the request's transfer: for START the edge of its header, for a test-register WRITE the edge of its data beat, and for the ``idle`` bit that a READ of ``status`` returns the edge of its header. A response beat that transfers at edge X therefore makes a START whose header transfers at X + 1 get ``not ready``, and a test-register WRITE whose data beat transfers at X + 1 get ``refused``. The same request one edge later is accepted. A return that arrives while the block is stopped and idle has no SEND and fails, so a test-register WRITE whose data beat transfers 1 to 7 edges after it is refused.

Registers
---------

Registers are 64 bits. A register marked *test* defines a test and can be written only while the block is stopped and idle (see Start, stop and idle). A write at other times gets status ``refused`` and leaves the register unchanged. The drain alone does not make the block busy. While no READY or SEND of the drain waits, ``idle`` reads 1 and a test-register WRITE is taken. A write to a read-only or unused address gets ``bad address``, and a READ of an unused address gets ``bad address`` and no data beat. Unused bits read as zero.

=========  ======================  =====  =====================================================  ==============
Address    Name                    Kind   Fields                                                 Reset
=========  ======================  =====  =====================================================  ==============
0x0000     ``ident``               RO     [63:32] 0x50455831, [3:0] number of streams
0x0001     ``status``              RO     [0] running, [1] idle, [2] draining, [3] peer clean,
                                          [4] log not empty, [24:16] log entries
0x0010     ``window_base``         test   [35:10] line address of the window; [9:0] read as 0    0
0x0011     ``send_latency``        test   [7:0] edges from SEND to data, 2 to 255                16
0x0012     ``spacing``             test   [3:0] ``cmd_spacing`` (1 to 15), [11:8]                1, 0, 1
                                          ``turnaround`` (0 to 15), [19:16] ``send_spacing``
                                          (1 to 15)
0x0013     ``ready_window``        test   [22:0] ``ready_min``, [54:32] ``ready_max``            0, 4096
0x0014     ``done_window``         test   [22:0] ``done_min``, [54:32] ``done_max``              0, 4096
0x0015     ``credit_full``         test   [6:0] write credits, 1 to 64                           32
0x0016     ``drain_cycles``        RW     [23:0] length of the drain after reset                 8192
0x0017     ``stream_enable``       test   one bit per stream                                     all ones
0x0020+s   ``stream_mix``          test   [7:0] read threshold, [15:8] PWRITE threshold,         128, 64, 0
                                          [19:16] burst length minus one
0x0030+s   ``stream_addr_seed``    test   [31:0] address LFSR seed, zero takes 0x1                 0x1 + s
0x0040+s   ``stream_data_seed``    test   [63:0] data LFSR seed, zero takes 0x1                  0x1 + s
0x0080+s   ``byte_mask``           RW     [63:0] bytes left out of the compare (see Byte-lane    0
                                          masks), other addresses up to 0x00FF unused
0x0100+n   ``counter``             RO     [31:0] counter n, n = 0 to 15
=========  ======================  =====  =====================================================  ==============

A value outside a field's range is taken at the nearest end of the range and reads back as taken (``credit_full`` written as 100 reads back 64, and a zero seed reads back 1). A WRITE that is refused or has a bad address still takes its data beat.

Operation mix
^^^^^^^^^^^^^

Each enabled stream draws an 8-bit number in every cycle while the block runs. A number below the stream's read threshold is a read, and any other number is a write, which is a PWRITE when a second number is below the PWRITE threshold. The stream keeps one read candidate and one write candidate, each with one pending draw behind it, and a draw of a kind that already has a pending draw is discarded. A candidate issues a burst of consecutive lines of the stream's part of the window, wrapping inside the part. A candidate whose line has a read outstanding is given up with the rest of its burst. A read candidate on a line that has not been written since START is offered as the stream's write, ahead of its write candidate, and each such conversion takes one line of the read burst.

The arbiter gives alternate command slots to reads and writes, and among the streams with an eligible candidate of a slot's kind the slot goes round robin. In sustained operation the block therefore issues exactly one read and one write every two cycles whatever the thresholds, as long as the enabled streams together offer both kinds. A slot that finds no candidate of its kind goes to the other kind, and the kind that lost it takes the following slots until the counts are even again (at most three slots are made up). The read threshold therefore sets how often a stream offers each kind. Threshold 0 makes a write-only stream. With threshold 255 the stream offers a write about once in 256 cycles, and its lines are written mostly by converted reads. Exact throughput needs at least three streams offering each kind.

The address LFSR is a 32-bit xorshift (x ^= x << 13, x ^= x >> 17, x ^= x << 5) and the data LFSR a 64-bit xorshift (x ^= x << 13, x ^= x >> 7, x ^= x << 17), stepped once per issued write, converted reads included. The first write line after START carries the seed. Word 0 of a write line is the data LFSR state and word k is the state XOR the state rotated left by 8k+1. START reloads both LFSRs from their seeds. The address LFSR steps once in each cycle in which the stream is enabled and the block runs, and each step is one draw: bits [15:8] are the number compared with the read threshold, bits [23:16] the one compared with the PWRITE threshold, and bits [k-1:0] the offset in the stream's part of 2^k lines (see Test window) at which a burst starts. The first draw after START is therefore the seed itself.

Counters count from reset and wrap at 2^32:

====  ====================================================================
n     Counts
====  ====================================================================
0     XREAD commands transferred
1     XWRITE commands transferred
2     PWRITE commands transferred
3     SENDs transferred
4     returns checked (strobes)
5     returns failed
6     reads converted to writes, counted when the write is formed
7     READYs accepted outside the drain
8     completions accepted
9     records logged
10    records dropped
11    read timeouts
12    write timeouts
13    missing returns
14    response beats taken in the drain, whether or not their READY is answered
15    returns discarded in the drain
====  ====================================================================

Test window
-----------

The test window is 1,024 lines from ``window_base``. With N streams, stream s owns lines s x 2^k to (s+1) x 2^k - 1 of the window, where 2^k is the largest power of two with N x 2^k <= 1,024. Bits [1:0] of the line's offset in the window select the shadow bank and bits [9:2] the row.

Byte-lane masks
---------------

Each stream has a 64-bit byte-lane mask, ``byte_mask`` at address 0x0080 + s for stream s. When bit k of a stream's mask is set, byte k of every line that the stream reads is left out of the data compare. Byte k is data bits [8k+7:8k], which is byte k mod 8 of word k / 8, and it is also bit k of a record's detail. The stream of a return is the stream field of the XREAD that issued its ID. The reset value 0 compares every byte, and a mask of all ones compares none. Addresses from 0x0080 + the number of streams to 0x00FF are unused and give ``bad address``.

The masks are added by the byte-lane mask ECO. Without it, the whole range 0x0080 to 0x00FF gives ``bad address``.

Writing a mask
^^^^^^^^^^^^^^

A WRITE to a mask is accepted whenever the block is out of reset, whether it runs, is stopped or drains, and gets status ``ok``. It is not a test register, so you can change a mask while traffic runs. Take D as the edge at which the WRITE's data beat transfers. The mask holds the new value from edge D + 1, and a READ that follows returns it. START and STOP leave every mask as it is.

Number the edges of a return from the edge of its transfer, edge 0. The slices register their byte compare at edge 5 and apply the value that the mask holds between edges 4 and 5. The mask adds no stage, so the strobe and the record keep their edges 6 and 7. A return whose edge 0 is at D - 3 or later is therefore compared under the new value, and a return at D - 4 or earlier under the old one.

Reset clears every mask. The masks read zero from the first cycle after reset, and a return taken in that cycle, like every return in the drain, is discarded and counted in counter 15. The first return compared after a reset is therefore checked under the reset value unless you have written a mask since.

ECC and records
^^^^^^^^^^^^^^^

A mask changes only the data compare. ECC check and correction still cover all eight words of the line, so a single-bit or double error in a masked byte, or in the ECC byte of a word whose bytes are all masked, sets ``ecc_single`` or ``ecc_double`` and fails the return as before. The ``single`` field of the record still names such a word. The compare is made on the corrected data, as it is without a mask.

A masked byte never sets ``miscompare``, and its detail bit is 0 whether the byte differs or not. A return whose differing bytes are all masked passes unless another flag is set, and then gives no record. A record does not show the mask, so to tell a masked byte from a matching one, read the mask of the stream that the record's line offset belongs to.

Error record
------------

Each record is 128 bits.

==========  ===========  ==========================================================================
Bits        Field        Meaning
==========  ===========  ==========================================================================
[3:0]       source       1 return, 2 response beat, 3 read timeout, 4 write timeout,
                         5 missing return
[11:4]      flags        per source, below
[19:12]     id           ``phy_rd_id`` as received for a return, else the 6-bit ID
[29:20]     offset       line offset in the window, where known, else 0
[53:30]     time         low 24 bits of the cycle counter at the edge of the event
[61:54]     single       return: the words that had a corrected single-bit error
[63:62]     reserved     zero
[127:64]    detail       return: one bit per byte that miscompared; response: the beat in
                         [79:64]; timeouts: issue time in [87:64]; missing return: SEND
                         time in [87:64]
==========  ===========  ==========================================================================

Records carry these contents by source:

* Return: the return's edge as time and the tracker's line offset. The ECC fields and flags are given only for compared returns, and a ``no_send`` or ``bad_id`` return carries offset 0.
* Response beat: the beat's edge as time. A completion-window record carries the write's line offset. When one beat has both an unexpected READY and an unexpected completion, the record carries the completion's ID, and it carries ID 0 when only the credit or alert flag is set.
* Read and write timeouts: the scan's decision edge (see Held IDs) as time, the line offset, and the issue time in the detail.
* Missing return: the head's deadline edge (S + ``send_latency``) as time, the line offset, and the SEND time in the detail.

Return flags: [0] ``miscompare``, [1] ``ecc_single``, [2] ``ecc_double``, [3] ``latency``, [4] ``ready_early``, [5] ``ready_late``, [6] ``no_send``, [7] ``bad_id``.

Response flags: [0] ``unexpected_ready``, [1] ``unexpected_done``, [2] ``done_early``, [3] ``done_late``, [4] ``credit_overflow``, [5] ``alert``.

The cycle counter is a free-running count of clock edges since reset.

A return's record is written to the log at the return's edge 7. Every other record first enters a four-entry queue, a fixed number of edges after the edge in its time field, and the queue head is written in the next cycle in which no return's record is written:

=====================  ==================================================================
Record                 Edges from its time to the queue
=====================  ==================================================================
response beat          2
write timeout          2
read timeout           3, plus one for each missing-return record that goes ahead of it
                       through the register that the two share
missing return         3
completion window      5
=====================  ==================================================================

Records that enter the queue in one cycle are queued in the order response beat, completion window, read scan (read timeout or missing return), write scan. For events at one edge, a response-beat record is therefore logged ahead of a write-timeout record, and both ahead of a completion-window record. A return's record can follow younger records that were queued before its edge 7, and it goes ahead of older ones still waiting. The log is therefore in time order only among the records of one kind (returns, response beats, completion windows, read timeouts, write timeouts and missing returns). Sort on the time field when you need the order of events across kinds.

Reset and drain
---------------

``rst_n`` is synchronized to ``clk`` for assertion and release, so every output changes only at a clock edge. Take E1 as the first edge at which ``rst_n`` is sampled low. Every ready and valid output is low from edge E1 + 2 on, and the logic behind the ports enters reset at edge E1 + 3. A transfer that completes at or before E1 + 2 is taken by the block as usual, and none can complete later while reset lasts. Take R1 as the first edge at which ``rst_n`` is sampled high again. The logic leaves reset at edge R1 + 3, and ``ctl_in_ready``, ``phy_rd_ready`` and ``phy_rsp_ready`` are high in the cycle that follows, so a packet, a response beat or a return can be taken in the first cycle after reset.

In functional mode ``rst_n`` must be sampled low at two or more consecutive edges, so hold it low for at least three ``clk`` periods. After a single low sample (R1 = E1 + 1), ``phy_cmd_valid``, ``phy_wr_valid`` and ``ctl_out_valid`` can be high again in the cycle that ends at R1 + 3 and offer beats that the logic, reset at E1 + 3, no longer holds. ``ctl_out_valid`` then offers an all-zero response beat that answers no request. The reset in scan mode has no such limit.

Reset clears the log, the counters, the registers and all transactions. The PHY adapter and device may keep running through it. After reset the block drains for ``drain_cycles`` cycles: it takes every response beat and return, answers every READY with a SEND under the usual spacing, discards events and data without logging them, counts them (counters 14 and 15), issues no main command and refuses START. You can write ``drain_cycles`` during the drain to shorten it. The drain lasts at least one cycle and ends only once the READY queue and the SEND FIFO are empty, so every SEND it issued has had its data time. During the drain a READY is queued only if its ID has no READY queued and no SEND waiting, and READYs that arrive after ``drain_cycles`` are discarded, so a device that repeats READYs cannot hold the drain open. Counting from the edge at which the logic leaves reset, a READY transferred at edge ``drain_cycles`` or earlier is answered, and a READY at any later edge is discarded. Credits returned during the drain are ignored. Set ``drain_cycles`` to cover the device's longest READY, completion and credit time plus ``send_latency``. When the drain ends, the write credits are set to ``credit_full`` and all 128 IDs are free.

START also waits for PEER_CLEAN, because write lines still in the output stage and READYs accepted before the reset are lost. PEER_CLEAN is accepted only after the drain has ended (``not ready`` before), so you flush or reset the adapter and device once ``draining`` has cleared and then send it.

Scan
----

With ``scan_mode`` high, reset comes straight from ``rst_n``. The logic then enters reset at E1, the first edge at which ``rst_n`` is sampled low, and every ready and valid output is low from that edge on. It leaves reset at R1, and ``ctl_in_ready``, ``phy_rd_ready`` and ``phy_rsp_ready`` are high in the cycle that follows. With ``scan_en`` high, every flip-flop is in its chain and every clock gate is open. The chains are stitched after placement, so ``scan_out`` is low in the RTL.
