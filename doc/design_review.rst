Portofino-PEX design review
===========================

The plan was reviewed against the block implementation specification by working concrete cases through it. Each row gives the failing case that the review showed, its severity, the fix now in the plan and the interface document, and the test or run that covers it. A result names the run that produced it. Bench results are from the testbench runs of commit c6d3f8e (``signoff run --only lock,design,bench``, 15 of 15 items passed), and model results from ``make model``. A row marked *open* has no result yet.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 26 22 8

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Result
   * - DR-1
     - READY at age 350 with a maximum of 400 and 30 IDs queued: the scan flags the read before its data returns, and all read IDs are lost.
     - high
     - READY-seen vector; the maximum applies only to reads without READY; a late return after SEND is a missing return.
     - bench run ``dr_windows``: READY at the maximum minus one behind 20 queued READYs at full load
     - pass (bench ``dr_windows``)
   * - DR-2
     - A read of an unwritten line holds its stream, and all streams stop within about 20 beats.
     - high
     - A read of an unwritten line is issued as a write to that line and counted.
     - bench run ``dr_start``: start at 50% and 10% read mix, no 1,000-cycle window without a command
     - pass (bench ``dr_start``)
   * - DR-3
     - A write to bank 1 beside a read of bank 0 lands at the read's row.
     - high
     - An address mux for each bank; only the read and the write bank see ``ce_in``.
     - assertion in ``pex_sram_256x128`` on the written row, active in every run; pipeline model
     - pass (assertion in every run; ``dr_banks`` saw 866 same-bank and 2,750 other-bank coincidences; pipeline model). Same-bank bursts cannot be forced from the ports.
   * - DR-4
     - Releasing the line and the read ID at the handshake lets a write overtake the return's shadow read and a reissued ID overwrite the tracker entry being read.
     - high
     - Release at edge 4, after the shadow address is captured.
     - assertion on the read tracker's ports; sustained run with one free ID; pipeline model
     - pass (bench ``limits``; assertions; pipeline model)
   * - DR-5
     - A single output register and plain round robin give intervals of 4 cycles.
     - high
     - Two-entry output stages, alternating slots, a read and a write candidate per stream, local hazard checks.
     - bench run ``workload``: at least 100,000 cycles, both intervals at most 2.0
     - pass (bench ``workload``: 2.000 and 2.000 over 106,000 cycles)
   * - DR-6
     - With ``phy_cmd_ready`` low for four cycles, two SENDs leave one cycle apart.
     - medium
     - Spacing and turnaround enforced at the transfer; SEND time stamped there.
     - bench run ``backpressure``: ready low in bursts of 1 to 5 cycles with a port monitor of every spacing rule
     - pass (bench ``backpressure``)
   * - DR-7
     - With a synchronous reset the outputs stay high for one edge and a transfer is lost.
     - high
     - Superseded by the second review's case 5: reset is synchronized, and the outputs fall one edge before the logic enters reset.
     - bench run ``reset``: monitor of every link through resets at random points; access in the first cycle after reset
     - pass (bench ``reset``)
   * - DR-8
     - Reset with reads and writes outstanding aliases IDs and credits with the running device.
     - high
     - Drain after reset; all IDs busy, stale events counted, credits set to full at its end.
     - bench run ``reset``: device running through reset with 64 reads, 64 writes and SENDs outstanding
     - pass (bench ``reset``)
   * - DR-9
     - Moving the window base or ``send_latency`` during traffic gives false failures.
     - medium
     - Test registers written only while stopped and idle, otherwise refused.
     - bench run ``config``: writes refused during traffic with no record; stop, write and start gives a clean run
     - pass (bench ``config``)
   * - DR-10
     - Consecutive bank-0 writes against bank-0 reads overflow the shadow write queue.
     - medium
     - Four-entry queue per slice; with no room, write slots go to reads.
     - bench run ``dr_banks``; pipeline model
     - pass (bench ``dr_banks`` by random bursts; pipeline model)
   * - DR-11
     - Upper shadow macros clocked 110 ps late with 160 ps slew from the north edge.
     - high
     - Upper pair flipped so that all control and clock pins meet at mid-column.
     - clock tree run: slew and arrival at the 16 shadow clock pins, hold buffers on macro inputs
     - partly met (clock report on the extracted parasitics of sign-off run full2, routed run r16): the 16 shadow clock pins have 16 to 28 ps of slew, and 13 of them arrive within 20 ps of the flip-flop mean at SS; slice 3's banks 0, 2 and 3 arrive up to 31.9 ps early, and slice 0's bank 2 up to 21.2 ps late at FF (full1: 11 pins out at SS, up to 46.6 ps); 228 hold buffers stand in front of 454 of 2,640 macro inputs
   * - DR-12
     - One response event per beat limits both intervals to 3.0.
     - high
     - A 16-bit response beat carries READY, completion, credit and alert together.
     - bench run ``workload`` with every event for every transaction
     - pass (bench ``workload``)
   * - DR-13
     - Closed clock gates hide the synchronous reset from a stopped stream.
     - medium
     - Every clock gate is enabled while reset is asserted.
     - four-state reset simulation; bench run ``reset`` with streams stopped
     - pass (reset check, held-closed gate case fails as it must; bench ``reset``)
   * - DR-14
     - The log write was counted from the wrong edge.
     - low
     - Edges counted from the handshake; flag at edge 6, log write at edge 7.
     - latency asserted in every bench run; assertion on the check record timing
     - pass (latency 6 in every run; assertion ``record_at_edge_six``)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 26 22 8

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Result
   * - 1
     - A single-bit error is corrected before the compare and reported as a pass, so a stuck data line on the module goes unseen.
     - high
     - A single-error flag fails the return with its own flag, and the record lists the corrected words.
     - bench run ``ecc``: single and double errors in data and ECC bits
     - pass (bench ``ecc``)
   * - 2
     - A block reset loses write lines in the output stage and accepted READYs, and the running adapter then matches data to the wrong commands.
     - high
     - START waits for PEER_CLEAN after every reset.
     - bench run ``reset``: START refused until PEER_CLEAN
     - pass (bench ``reset``)
   * - 3
     - A second read of a line lets a waiting write through when the first read returns, and the second read then miscompares.
     - high
     - A candidate on a line with a read outstanding is not issued, and the stream draws another line.
     - bench monitor: never two reads outstanding on one line; protocol model
     - pass (port monitor in every run; protocol model)
   * - 4
     - A lost read blocks its line for good, and the stream's writes stop.
     - high
     - Candidates on a blocked line are redrawn; CLEAR_ID releases the line.
     - bench run ``timeouts``: writes keep flowing after a read timeout
     - pass (bench ``timeouts``: writes flow for 4,000 cycles after a lost read in every stream)
   * - 5
     - The asynchronous reset changes handshake outputs inside the adapter's sampling window and glitches the clock gates.
     - high
     - Reset synchronized for assertion and release; outputs registered low one edge before the logic enters reset.
     - bench run ``reset``; crossings check in sign-off
     - pass (bench ``reset``: outputs low from the second edge after ``rst_n`` is sampled low, no transfer in reset)
   * - 6
     - A completion or READY for an ID that is not outstanding frees or queues it again, and the ID is then handed out twice.
     - high
     - An outstanding bit per ID; other events are logged and ignored.
     - bench run ``protocol``: repeated completion, READY for a free ID; protocol model
     - pass (bench ``protocol``; protocol model)
