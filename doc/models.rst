Portofino-PEX protocol models
=============================

Ordering and ID reuse are the block's main risk, so the protocol between the block and the device and the check pipeline that reads and writes the protocol's state are model-checked in Murphi. Rumur turns each model into a C verifier that explores every reachable state, checks the invariants and assertions in each state, and then checks that the liveness properties can be reached from every state. Both models are written at the smallest size at which requests collide.

==========================  ==================================================================
File                        Content
==========================  ==================================================================
``model/pex_protocol.m``    messages between the block and a device that may misbehave
``model/pex_pipeline.m``    the return check pipeline, arbiter eligibility, READY-seen vector
                            and shadow write queue, one clock edge at a time
``model/model.mk``          the ``model`` target
==========================  ==================================================================

Running the models
------------------

You run both models with ``make model``. It needs the ``rumur`` package and a C compiler, and fails when either is missing, when a verifier reports an error, or when a verifier ends without reporting that it found none. Generated code, verifiers and logs go to ``build/model/``, and a failing run leaves its error trace in ``build/model/NAME.log``. The target runs outside CI. Each verifier uses four threads (``MODEL_THREADS``).

The results below were measured on the development machine with four threads.

==================  ===========  ==========  ========  ===============
Model               States       Rules run   Time (s)  Result
==================  ===========  ==========  ========  ===============
``pex_protocol``    5,586,198    66,119,904  177       no error found
``pex_pipeline``    16,782,608   28,570,248  46        no error found
==================  ===========  ==========  ========  ===============

Repeated runs took between 164 s and 177 s for the protocol model and between 46 s and 52 s for the pipeline model. The pipeline model chooses the inputs of one edge in four steps, so its state count includes those intermediate states. The protocol model's time is mostly the liveness check. With three data versions and one credit it took 264 s, too close to the five-minute limit, so it was cut to two versions and two credits.

Protocol model
--------------

The model holds the block's ID tracker and stream state, a device, and the control subsystem's actions. The block side has the read and write IDs with their states (free, issued, READY queued, SEND waiting for data, held, busy in the drain), the READY queue, the SEND FIFO, the write credits, one stream's written and read-outstanding bits and its read and write candidates, and the shadow store as one data version per line. The device keeps its own view of each ID, its memory, the credits it owes, and the order of its READYs and of the SENDs it received.

Every message of the interface document is a rule: XREAD, XWRITE (PWRITE behaves the same), READY, SEND, returned data, completion, credit, the read and write timeouts of the scan, the missing return at the head's deadline, CLEAR_ID, STOP and START, block reset with the device running on, the drain, and PEER_CLEAN with a flush of the device. A read candidate on an unwritten line is issued as a write, and a candidate on a line with a read outstanding is drawn again.

The device may misbehave in every way the interface document lists: a READY it does not owe (repeated, or for a free ID), data without SEND, early data, data at the deadline with the wrong content, a read or write it drops (missing READY, missing data, missing completion), a completion it does not owe, and a credit it does not owe. A rule lets the device calm down at any point. From then on it behaves, and nobody resets the block or clears an ID, which is how the liveness properties are stated for a well-behaved device.

Time is abstracted to the order of events. A well-behaved device returns each SEND's data at its deadline, so the head's deadline can pass without data only when the device misbehaves or no longer holds the read. The drain time is taken to cover every event the device starts itself and the data of SENDs issued before the reset.

========================================  =============================================================
Check                                     How
========================================  =============================================================
ID ownership                              The device asserts that it never sees a read or write ID that
                                          is still live. Invariants hold every ID in at most one queue
                                          entry, in the state that matches its queue.
Line hazards                              The device asserts that no read or write reaches a line with a
                                          read outstanding. An invariant ties each read-outstanding bit
                                          to a live or held read of that line.
Data                                      At a compared return, pass must equal "the data is the version
                                          written before the read was issued", and data from a behaving
                                          device must pass. A read of an unwritten line would read an
                                          undefined shadow entry, which the verifier reports.
Order                                     The device asserts that SENDs follow its READY order. A return
                                          is compared only as the SEND FIFO head, and only for an ID
                                          waiting for data.
Credits                                   Credits stay in 0 to ``credit_full``. With a behaving device the
                                          block's credits and the device's owed credits add up to
                                          ``credit_full``.
Records                                   An error record with a device that has behaved since the last
                                          reset is an error.
Deadlock freedom                          From every state a calm device brings the block back to idle
                                          with the drain over, and from every state writes can be issued
                                          again unless every write ID or every line is held. No state is
                                          without a move.
========================================  =============================================================

The device's order checks are waived after any device fault. Its ID, hazard and credit checks are waived only after a fault that leaves it and the block disagreeing (a READY, data or credit it does not owe), because its own view is then wrong. The block-side invariants and the data check are never waived.

Size: two read IDs, two write IDs, two lines of one stream, two write credits and two data versions. Lines of different streams never collide, so one stream with two lines is the smallest size at which hazards collide. A write always stores a version that differs from the line's current content, as the data LFSR does.

Pipeline model
--------------

The model is one rule per clock edge, with the plan's edge numbering (edge 0 is the handshake). It holds the read IDs with their state, the READY-seen vector, the read tracker entries, the read-outstanding bits, the return pipeline, one slice's four-entry shadow write queue, and the background scan.

At each edge the model chooses a return (of a modelled ID with READY seen, or of any other ID with a bank), one arbiter command (a read with a free ID or a write, within the arbiter's rules), a READY for an outstanding ID, and the scan's sample and timeout decision. Then it applies the plan's table:

* Edge 1: the tracker is read by the returned ID. The scan may use the read port only in a cycle without a return at edge 1.
* Edge 2: the tracker word gives the bank and row.
* Edge 3: the read bank's macros capture the read row. The queue head is written in the same edge when its bank is a different one, and waits otherwise.
* Edge 4: the read ID, its READY-seen bit and the line's read-outstanding bit are released.
* Edges 5 to 7: the return only occupies its stage, and the error-log port is granted to the record at edge 7.

The arbiter's rules are the plan's: a read needs a free ID, no read outstanding on its line and no write to its line in the queue. A write needs no read outstanding on its line and room in the queue, and without room the write slot goes to a read. The pipeline never stalls, and no bypass is modelled beyond those the plan states and the arbiter rule that these models led to (decision 7 below).

==========================================  ========================================================
Check                                       How
==========================================  ========================================================
Shadow read sees the last earlier write     At edge 3 no write issued before the read is still in
                                            the queue, and no write issued after the read drains
                                            before the read's edge 3.
Tracker entry intact (DR-4)                 At edge 1 the tracker entry is not written in the same
                                            edge and still holds the returning read's line.
ID and line ownership                       A read is issued only with an ID that is really free and
                                            to a line without a read or a queued write. A write is
                                            issued only to a line without a read outstanding.
Write queue                                 A write never finds the queue full.
READY-seen vector                           A READY-seen bit is set only for an outstanding or
                                            returning read, so a held ID never has a SEND queued.
Log write at edge 7 (DR-14)                 The port grant registered at edge 6 matches the record
                                            at edge 7.
==========================================  ========================================================

The log check holds by construction: one return enters per edge and the pipeline never stalls, so no two records meet at edge 7. It guards against changes to the stage timing.

Size: two modelled read IDs, two banks of two rows, and a four-entry write queue. Two rows are needed because the bank address mux and the queue matter only when a read and a write meet in one bank at different rows, and two banks because a write to one bank beside a read of the other is the normal case. Two modelled IDs cannot load a bank hard enough to fill the queue, so returns of all other IDs are added as background returns that have a bank and nothing else.

What the models leave out
-------------------------

The protocol model leaves out:

* exact time, that is the response windows, ``send_latency``, spacing and turnaround, and the scan period (a timeout or a deadline is an event that a misbehaving device allows)
* the write line as a transfer of its own, and the output stage lost in a reset (the command and its line reach the device together)
* the three fields of a response beat arriving together (they are separate events)
* more than one stream, the arbiter's slots, and configuration writes
* the check pipeline (a return is checked in one step, and the pipeline model covers its timing)
* ECC, alerts, the error log's capacity and the counters
* the synchronized reset's edge timing (a block reset is one event)

The pipeline model leaves out:

* device latency (a READY can follow its read and a return its READY by one edge, which is shorter than the real device and so only adds behaviour)
* the SEND FIFO and the SEND-to-data and window checks of edge 5
* the write tracker and the completion scan
* the three other slices, which share the queue control
* reset, CLEAR_ID and stream ownership of lines (any line can be written)
* the error queue and LOG_READ as separate users of the log port

Counterexamples and their tests
-------------------------------

Each counterexample below came up while the models were written, and each becomes a testbench case. The events are given in the order the testbench applies them, with the outcome the testbench checks.

Cases M-1 to M-10 run in the bench run ``reset`` (``+test=reset``), after that run's own reset checks, because the sign-off bench already has the twelve runs it may hold. M-1 can also be run alone as ``+test=drain_end`` through ``make drain-end``. Between the two parts the testbench stops the streams, waits for the device and the block to go quiet, gives the device its power-up settings and resets the block with a 64-cycle drain. It then reads the ident register, waits for the drain to end and sends PEER_CLEAN, as at power-up, so the reference model and the block start the cases from agreement. A failed check does not stop the later cases, but a fatal check or ten errors end the run. The last line of the run log gives the first error.

M-1 Drain ends with a drain SEND outstanding
   The drain ended on its timer while a READY answered in the drain was still queued. The ID was then free, and the SEND was sent, or its data matched, against the next read with that ID. Decision 1 fixes it.

   1. Issue XREADs with IDs 5 and 6 and hold their READYs.
   2. Assert ``rst_n``. After reset, write ``drain_cycles`` to a short value.
   3. Send READY 5 in the last cycle of the drain time, and READY 6 one cycle after it.
   4. Expect SEND 5 with its data discarded and counted in counter 15, no SEND for ID 6, status ``draining`` set until the data edge of SEND 5, and no record.
   5. Send PEER_CLEAN and START, and run reads with IDs 5 and 6. Expect every return to pass.

   Run: bench ``reset`` (``+test=reset``) and ``make drain-end`` (``+test=drain_end``), task ``model_drain_end``. It passes. With ``drain_cycles`` at 120 and the logic out of reset at edge 283, READY 5 at edge 403 gets its SEND with data due at edge 423, status ``draining`` reads clear at edge 428, and READY 6 at edge 404 is discarded. The RTL at freeze failed the case because it ended the drain one cycle early. READY 5 at edge 403 got no SEND, and a READY at edge 402 stopped the run on the assertion ``drain_ends_quiet`` of ``pex_id_tracker``. The fix is listed in the plan, section RTL freeze.

M-2 Repeated READY overflows the READY queue in the drain
   The drain answered every READY, so a device that repeats READYs filled the READY queue past one entry per ID. Decision 2 fixes it.

   1. Issue 64 reads and assert ``rst_n`` before any READY.
   2. In the drain, send a READY for each ID, and send READY 3 three more times before the data of SEND 3 is due.
   3. Expect exactly 64 SENDs, one for each ID, and no record.

   Run: bench ``reset`` (``+test=reset``), task ``model_drain_repeats``.

M-3 CLEAR_ID while the device still holds the ID
   A write timed out, CLEAR_ID released it, and the reissued write ID was live twice at the device. The block cannot see this, so decision 3 is a rule for the user. The test checks the documented outcome.

   1. Set ``done_max`` to 200. Issue a write with ID 7 and hold its completion for 400 cycles.
   2. Expect a write timeout record for ID 7, then ``unexpected_done`` when the completion arrives. Send CLEAR_ID 7 and expect the next write with ID 7 to complete without a record.
   3. Repeat with CLEAR_ID sent before the late completion. Expect the late completion to be taken for the new write and the new write's own completion to be logged as ``unexpected_done``.

   Run: bench ``reset`` (``+test=reset``), task ``model_clear_late_done``.

M-4 START clears the line of a held read
   START cleared every line's read-outstanding bit, so a line whose read had timed out was written while the device could still answer the read. Decision 4 fixes it.

   1. Issue a read to line offset 12 and withhold its READY until the read timeout record.
   2. Send STOP and then START.
   3. Expect no read or write to offset 12 from its stream. Send the late READY and expect ``unexpected_ready`` and no SEND.
   4. Send CLEAR_ID for the read ID and expect offset 12 to be written again.

   Run: bench ``reset`` (``+test=reset``), task ``model_start_held_line``.

M-5 Device flushed during the drain
   The control subsystem flushed the device while the drain still had a READY to answer. The block then sent a SEND for a READY the device had forgotten. Decision 5 fixes it.

   1. Issue XREAD with ID 2, assert ``rst_n``, and send READY 2 in the drain.
   2. Send PEER_CLEAN during the drain. Expect status ``not ready``.
   3. After status ``draining`` clears, flush the device and send PEER_CLEAN. Expect status ``ok`` and START accepted.

   Run: bench ``reset`` (``+test=reset``), task ``model_peer_clean_in_drain``.

M-6 Data of a SEND from before the reset arrives after the drain
   With a drain shorter than the data of SENDs issued before the reset, a behaving device's data arrived after the drain and was logged as ``no_send``. Decision 6 states the length the drain needs.

   1. Issue XREAD with ID 4, let the device give READY, and assert ``rst_n`` in the cycle after SEND 4 transfers.
   2. Return the data at SEND time plus ``send_latency``.
   3. Expect the data discarded and counted in counter 15, and no record.

   Run: bench ``reset`` (``+test=reset``), task ``model_drain_covers_latency``.

M-7 Junk data at the head's deadline
   The device sent data for the SEND FIFO head's ID at the deadline without it being the head's data, and then its real data. The block takes the first as the head's return, releases the ID and line, and the device still holds the read. This is the case "two returns for one ID" of the interface document. The second return is ``no_send`` only while the ID has not been reissued and sent again. After that it is matched to the newer read, compared with that read's line and flagged. No design change follows, and the model waives its device-side checks after such a fault.

   1. Issue XREAD with ID 9 to line A. After READY and SEND, return other data with ID 9 at the deadline. Expect ``miscompare``.
   2. Return line A's data with ID 9 one cycle later. Expect ``no_send``.
   3. Let ID 9 be reissued to line B. After READY and SEND, return line A's data with ID 9 three cycles before the deadline. Expect ``latency`` and ``miscompare``, then ``no_send`` for line B's data at the deadline, and ID 9 free afterwards.

   Run: bench ``reset`` (``+test=reset``), task ``model_junk_at_deadline``.

M-8 A waiting write candidate stops writes after a lost read
   A write candidate that waits on a line with a read outstanding, as first planned, stops its stream's writes for good after a lost read (Portofino-PEX design review, second review, case 4). The model fails its liveness check with that rule and passes with the redraw rule now in the plan.

   1. Issue a read to a line and withhold its READY until the read timeout record.
   2. Make the stream's next write candidate fall on that line.
   3. Expect writes to the stream's other lines to continue without a gap longer than the arbiter's round.

   Run: bench ``reset`` (``+test=reset``), task ``model_redraw_write``.

M-9 Arbiter acts on eligibility one cycle old
   The arbiter checks its candidates one cycle ahead. When the ID, the read-outstanding bit and the queue slot are taken only when the command enters the output stage, the next cycle's check does not see them. The model found a second read of a line issued in the cycle after the first, the same read ID issued twice in a row, a read issued in the cycle after a write to its line was queued, and a write that found the queue full. Decision 7 fixes it.

   1. Leave one read ID free and give one stream a read and a write candidate on the same line.
   2. Expect the read, and no write to that line until the return passes edge 4.
   3. Expect the next read to wait for a free ID, not to reuse the ID just issued.
   4. Fill a slice's queue to three entries behind returns that read the head's bank every cycle, and offer writes to that bank in two consecutive write slots. Expect the second slot to go to a read and the queue never to hold more than four entries.
   5. Issue a write to a line and offer a read of the same line in the next cycle. Expect the read not to be issued until the write has left the queue.

   Run: bench ``reset`` (``+test=reset``), task ``model_eligibility``. Steps 4 and 5 cannot be seen at the ports. They are covered only by the shadow compare of later reads and by the RTL assertions on queue overflow and on a read issued behind a queued write.

M-10 READY and timeout at the same edge
   The scan's timeout decision for a read and the read's READY fell on one edge. The ID was held and had a SEND queued at the same time, so its return would later have released a held ID. Decision 8 fixes it.

   1. Set ``ready_max`` to 100 and issue one read.
   2. Send its READY at issue time plus 101 to 356, one value for each run, so that every position of the 256-cycle scan is met.
   3. Expect in every run either a timeout record, ``unexpected_ready`` and no SEND, or no timeout record, a SEND and ``ready_late`` on the return. Never both a timeout record and a SEND.

   Run: bench ``reset`` (``+test=reset``), task ``model_ready_at_timeout``.

Checks against known faults
---------------------------

Each check was also run against a copy of a model with one known fault put back, to show that it fails. All of these runs failed as expected.

==========================================  ============  =====================================================
Fault put back                              Model         Failing check
==========================================  ============  =====================================================
SENDs taken from the back of the READY      protocol      SEND out of READY order
queue
read of an unwritten line issued as a read  protocol      read of an undefined shadow entry
read-outstanding bit cleared at SEND        protocol      read-outstanding bit matches the read IDs
release at edge 1 instead of edge 4 (DR-4)  pipeline      shadow write overtakes an earlier read
read issued to a line with a queued write   pipeline      shadow read misses a write issued before the read
==========================================  ============  =====================================================

Decisions
---------

The specification did not settle the following when the models were written, and the models depend on them. The interface document now states decision 4 and the first half of decision 1.

1. The drain ends when ``drain_cycles`` have passed and, after that, the READY queue and the SEND FIFO are empty. READYs after ``drain_cycles`` are discarded and counted in counter 14, so the end comes at most 64 SEND spacings plus ``send_latency`` later.
2. In the drain a READY is queued only when its ID has no READY queued and no SEND waiting for data. Other READYs are discarded and counted in counter 14.
3. CLEAR_ID must be sent only when the device can no longer answer the ID: after its late event has been logged, or after the adapter and device have been reset or flushed. A late event for a cleared and reissued ID is taken for the new transaction.
4. START clears the written bits of every line. The read-outstanding bit of a line whose read ID is held stays set until CLEAR_ID releases it.
5. PEER_CLEAN is accepted only after the drain has ended, and otherwise gets status ``not ready``. You flush the adapter and device after status ``draining`` clears.
6. ``drain_cycles`` must cover the device's longest READY, completion and credit time and ``send_latency``. The reset value of 8,192 covers the reset values of ``ready_max`` and ``done_max`` (4,096) and the largest ``send_latency``.
7. The arbiter's check one cycle ahead counts the command it chose in the previous cycle: that command's read ID, its line's read-outstanding bit and its queue slot are taken as used.
8. The scan decides a read timeout on the response beat of one edge, and a READY for that ID on that edge wins. The edge is the time that the timeout record would carry, one edge before the timeout would be registered. No timeout is registered, the READY gets its SEND, and the return reports ``ready_late``.
