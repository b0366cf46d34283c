// ID tracker

module pex_id_tracker
  import pex_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  output logic [TIME_BITS-1:0]   cycle_now,

  // Configuration. drain_closing is high once drain_cycles have passed in
  // the drain; a READY whose beat transfers while it is high is discarded.
  input  logic                   draining,
  input  logic                   drain_closing,
  input  logic [7:0]             send_latency,
  input  logic [WINDOW_WIDTH-1:0] ready_max,
  input  logic [WINDOW_WIDTH-1:0] done_min,
  input  logic [WINDOW_WIDTH-1:0] done_max,

  // Free IDs and SENDs for the arbiter, all from registers. A take pops the
  // offered value at the next edge.
  output logic                   rd_id_avail,
  output logic [ID_BITS-1:0]     rd_id_free,
  input  logic                   rd_id_take,
  output logic                   wr_id_avail,
  output logic [ID_BITS-1:0]     wr_id_free,
  input  logic                   wr_id_take,
  output logic                   send_avail,
  output logic [ID_BITS-1:0]     send_id,
  input  logic                   send_take,

  // Command transfer, registered at the edge of the transfer: high in the
  // cycle after it, with the transferred beat
  input  logic                   cmd_fire,
  input  logic [63:0]            cmd_beat,

  // Response events from pex_response, registered at the beat's edge
  input  logic                   rsp_ready_valid,
  input  logic [ID_BITS-1:0]     rsp_ready_id,
  input  logic                   rsp_done_valid,
  input  logic [ID_BITS-1:0]     rsp_done_id,
  input  logic                   rsp_drain,
  input  logic [TIME_BITS-1:0]   rsp_time,
  input  logic [15:0]            rsp_beat,
  output logic                   rsp_ready_accept,
  output logic                   rsp_done_accept,

  // Return lookup from pex_check
  input  logic                   lookup_valid,
  input  logic [ID_BITS-1:0]     lookup_id,
  output logic                   lookup_hit,
  output logic                   lookup_early,
  output logic [TIME_BITS-1:0]   lookup_ready_time,
  output logic [63:0]            lookup_word,

  // Release from pex_check, registered at edge 3
  input  logic                   release_valid,
  input  logic [ID_BITS-1:0]     release_id,
  input  logic [STREAM_BITS-1:0] release_stream,
  input  logic [OFFSET_BITS-1:0] release_offset,

  // Line release to the streams, registered at edge 4
  output logic                   line_release_valid,
  output logic [STREAM_BITS-1:0] line_release_stream,
  output logic [OFFSET_BITS-1:0] line_release_offset,

  // CLEAR_ID from pex_control. A request transfers when clear_valid and
  // clear_ready are high. clear_done pulses when it is finished, with
  // clear_held high when the ID was held and is now free.
  input  logic                   clear_valid,
  input  logic                   clear_write,
  input  logic [ID_BITS-1:0]     clear_id,
  output logic                   clear_ready,
  output logic                   clear_done,
  output logic                   clear_held,

  // Records for log ports 1 (completion window), 2 (read scan and missing
  // return) and 3 (write scan)
  output logic                   done_rec_valid,
  output logic [RECORD_BITS-1:0] done_rec,
  output logic                   read_rec_valid,
  output logic [RECORD_BITS-1:0] read_rec,
  output logic                   write_rec_valid,
  output logic [RECORD_BITS-1:0] write_rec,

  // Counter pulses (CNT_SEND, CNT_READ_TIMEOUT, CNT_WRITE_TIMEOUT,
  // CNT_MISSING), registered
  output logic [NUM_COUNTERS-1:0] count_pulse,
  output logic                   idle,

  // No READY waits for its SEND and no SEND for its data. The drain must
  // not end while this is low, because a SEND of the drain left in the
  // FIFO would be matched against a new read of the same ID.
  output logic                   send_idle
);

  // Place the fields of the tracker word (line, stream, issue time)
  localparam int WORD_STREAM_LSB = LINE_BITS;
  localparam int WORD_TIME_LSB = LINE_BITS + STREAM_BITS;

  // A SEND waits at most 255 cycles for its data, so the low bits of its
  // deadline identify the deadline edge
  localparam int DEADLINE_BITS = 9;

  localparam int COUNT_BITS = ID_BITS + 1;

  // Find the first set bit
  function automatic logic [ID_BITS-1:0] first_set(input logic [NUM_IDS-1:0] vector);
    logic [ID_BITS-1:0] index;
    index = '0;
    for (int i = NUM_IDS - 1; i >= 0; i--) begin
      if (vector[i]) begin
        index = ID_BITS'(i);
      end
    end
    return index;
  endfunction

  function automatic logic [NUM_IDS-1:0] one_hot(input logic enable, input logic [ID_BITS-1:0] index);
    logic [NUM_IDS-1:0] vector;
    vector = '0;
    vector[index] = enable;
    return vector;
  endfunction

  // Pack an error record
  function automatic logic [RECORD_BITS-1:0] record(input logic [3:0] source,
                                                    input logic [7:0] flags,
                                                    input logic [ID_BITS-1:0] id,
                                                    input logic [OFFSET_BITS-1:0] offset,
                                                    input logic [TIME_BITS-1:0] time_stamp,
                                                    input logic [63:0] detail);
    logic [RECORD_BITS-1:0] result;
    result = '0;
    result[REC_SOURCE_LSB +: 4] = source;
    result[REC_FLAGS_LSB +: 8] = flags;
    result[REC_ID_LSB +: 8] = 8'(id);
    result[REC_OFFSET_LSB +: OFFSET_BITS] = offset;
    result[REC_TIME_LSB +: TIME_BITS] = time_stamp;
    result[REC_DETAIL_LSB +: 64] = detail;
    return result;
  endfunction

  // Count the cycles

  logic [TIME_BITS-1:0] cycle_last;

  // Keep the count of the edge just passed as its time stamp
  always_ff @(posedge clk) begin
    if (reset) begin
      cycle_now <= '0;
      cycle_last <= '0;
    end else begin
      cycle_now <= cycle_now + 1'b1;
      cycle_last <= cycle_now;
    end
  end

  // Decode the transferred beat

  logic [1:0]             cmd_opcode;
  logic [ID_BITS-1:0]     cmd_id;
  logic [LINE_BITS-1:0]   cmd_line;
  logic [STREAM_BITS-1:0] cmd_stream;
  logic [ID_BITS-1:0]     cmd_send_id;
  logic                   issue_read;
  logic                   issue_write;
  logic                   send_fire;
  logic [63:0]            issue_word;

  assign cmd_opcode = cmd_beat[CMD_OPCODE_LSB +: 2];
  assign cmd_id = cmd_beat[CMD_ID_LSB +: ID_BITS];
  assign cmd_line = cmd_beat[CMD_LINE_LSB +: LINE_BITS];
  assign cmd_stream = cmd_beat[CMD_STREAM_LSB +: STREAM_BITS];
  assign cmd_send_id = cmd_beat[CMD_SEND_ID_LSB +: ID_BITS];

  assign issue_read = cmd_fire && cmd_opcode == OP_XREAD;
  assign issue_write = cmd_fire && (cmd_opcode == OP_XWRITE || cmd_opcode == OP_PWRITE);
  assign send_fire = cmd_fire && cmd_beat[CMD_SEND_BIT];

  // Stamp the edge of the transfer, which is the edge just passed
  assign issue_word = {cycle_last, cmd_stream, cmd_line};

  // Hold the per-ID state

  logic [NUM_IDS-1:0] rd_free;
  logic [NUM_IDS-1:0] rd_outstanding;
  logic [NUM_IDS-1:0] rd_ready_seen;
  logic [NUM_IDS-1:0] rd_held;
  logic [NUM_IDS-1:0] wr_free;
  logic [NUM_IDS-1:0] wr_outstanding;
  logic [NUM_IDS-1:0] wr_held;

  logic [TIME_BITS-1:0] ready_time [NUM_IDS];

  // Accept response events

  logic ready_accept;
  logic done_accept;
  logic ready_drain_push;

  assign ready_accept = rsp_ready_valid && !rsp_drain && rd_outstanding[rsp_ready_id] && !rd_ready_seen[rsp_ready_id];
  assign done_accept = rsp_done_valid && !rsp_drain && wr_outstanding[rsp_done_id];

  // In the drain a READY is queued for a SEND once per ID, and only until
  // drain_cycles have passed. READY-seen marks the ID until its SEND's
  // deadline, so the queue never overflows and a device that repeats READYs
  // cannot hold the drain open.
  logic drain_closing_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      drain_closing_last <= 1'b0;
    end else begin
      drain_closing_last <= drain_closing;
    end
  end

  assign ready_drain_push = rsp_ready_valid && rsp_drain && draining && !drain_closing_last && !rd_ready_seen[rsp_ready_id];

  assign rsp_ready_accept = ready_accept;
  assign rsp_done_accept = done_accept;

  // Register the queued READY before it is written into the stores. READY-seen
  // is set at once, so a repeated READY is refused in the next cycle, and the
  // 64 clock-gate enables start from registers.
  logic                 ready_push;
  logic                 ready_time_write;
  logic                 ready_queued;
  logic [ID_BITS-1:0]   ready_queued_id;
  logic [TIME_BITS-1:0] ready_queued_time;

  assign ready_push = ready_accept || ready_drain_push;

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_queued <= 1'b0;
      ready_time_write <= 1'b0;
    end else begin
      ready_queued <= ready_push;
      ready_time_write <= ready_accept;
    end
  end

  always_ff @(posedge clk) begin
    ready_queued_id <= rsp_ready_id;
    ready_queued_time <= rsp_time;
  end

  // Keep the READY time of every accepted READY, one clock gate per ID
  for (genvar i = 0; i < NUM_IDS; i++) begin : g_ready_time
    logic gated_clk;

    pex_clock_gate u_gate (
      .clk         (clk),
      .enable      (reset || (ready_time_write && ready_queued_id == ID_BITS'(i))),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    logic [TIME_BITS-1:0] entry;

    always_ff @(posedge gated_clk) begin
      entry <= ready_queued_time;
    end

    assign ready_time[i] = entry;
  end

  // Queue READYs and SENDs

  // SENDs leave in READY order, so both queues share one ring of IDs. From
  // the oldest entry on, the ring holds SENDs waiting for data (head to
  // stamp), SENDs taken but not yet transferred (stamp to take) and READYs
  // waiting for a SEND (take to tail). Every entry is a different read ID,
  // so 64 entries never overflow.
  logic [ID_BITS-1:0]       ring_id [NUM_IDS];
  logic [DEADLINE_BITS-1:0] ring_deadline [NUM_IDS];
  logic [ID_BITS-1:0]       ring_tail;
  logic [ID_BITS-1:0]       ring_take;
  logic [ID_BITS-1:0]       ring_stamp;
  logic [ID_BITS-1:0]       ring_head;
  logic [COUNT_BITS-1:0]    ready_count;
  logic [2:0]               sends_pending;
  logic [COUNT_BITS-1:0]    send_count;
  logic                     send_pop;
  logic [DEADLINE_BITS-1:0] send_deadline;
  logic [ID_BITS-1:0]       head_id;
  logic [DEADLINE_BITS-1:0] head_deadline;
  logic                     head_valid;
  logic                     head_due;
  logic                     return_hit;
  logic                     return_early;
  logic                     return_missing;
  logic                     drain_expired;
  logic [1:0]               send_take_history;

  assign send_deadline = DEADLINE_BITS'(cycle_last + TIME_BITS'(send_latency));

  // Write the ID at the READY and the deadline at the SEND's transfer
  for (genvar i = 0; i < NUM_IDS; i++) begin : g_ring
    logic                     id_clk;
    logic                     deadline_clk;
    logic [ID_BITS-1:0]       entry_id;
    logic [DEADLINE_BITS-1:0] entry_deadline;

    pex_clock_gate u_id_gate (
      .clk         (clk),
      .enable      (reset || (ready_queued && ring_tail == ID_BITS'(i))),
      .test_enable (scan_en),
      .gated_clk   (id_clk)
    );

    pex_clock_gate u_deadline_gate (
      .clk         (clk),
      .enable      (reset || (send_fire && ring_stamp == ID_BITS'(i))),
      .test_enable (scan_en),
      .gated_clk   (deadline_clk)
    );

    always_ff @(posedge id_clk) begin
      entry_id <= ready_queued_id;
    end

    always_ff @(posedge deadline_clk) begin
      entry_deadline <= send_deadline;
    end

    assign ring_id[i] = entry_id;
    assign ring_deadline[i] = entry_deadline;
  end

  // Match the return against the head, and remove a head whose deadline
  // edge passed without its data. The drain sends no lookup, so its SENDs
  // leave the FIFO at their deadlines without a record.
  assign head_valid = send_count != '0;
  assign head_due = head_valid && head_deadline == cycle_last[DEADLINE_BITS-1:0];
  assign return_hit = lookup_valid && head_valid && head_id == lookup_id;
  assign return_early = return_hit && !head_due;
  assign return_missing = head_due && !return_hit && !draining;
  assign drain_expired = head_due && draining;

  assign send_pop = return_hit || return_missing || drain_expired;

  // Keep the head entry in registers, so that the match and the deadline
  // compare start from flip-flops. The next entry is read ahead, and the
  // deadline of a SEND transferred in the same cycle bypasses the ring.
  logic [ID_BITS-1:0] next_head;

  assign next_head = ring_head + 1'b1;

  always_ff @(posedge clk) begin
    if (send_pop) begin
      head_id <= ring_id[next_head];
      if (send_fire && ring_stamp == next_head) begin
        head_deadline <= send_deadline;
      end else begin
        head_deadline <= ring_deadline[next_head];
      end
    end else if (!head_valid) begin
      head_id <= ring_id[ring_stamp];
      head_deadline <= send_deadline;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ring_tail <= '0;
      ring_take <= '0;
      ring_stamp <= '0;
      ring_head <= '0;
      ready_count <= '0;
      sends_pending <= '0;
      send_count <= '0;
    end else begin
      ring_tail <= ring_tail + ID_BITS'(ready_queued);
      ring_take <= ring_take + ID_BITS'(send_take);
      ring_stamp <= ring_stamp + ID_BITS'(send_fire);
      ring_head <= ring_head + ID_BITS'(send_pop);
      ready_count <= ready_count + COUNT_BITS'(ready_queued) - COUNT_BITS'(send_take);
      sends_pending <= sends_pending + 3'(send_take) - 3'(send_fire);
      send_count <= send_count + COUNT_BITS'(send_fire) - COUNT_BITS'(send_pop);
    end
  end

  // Take at most two SENDs in three cycles. Each SEND brings one return that
  // reads the read tracker, so this leaves the timeout scan a third of the
  // read port even when returns come back to back.
  always_ff @(posedge clk) begin
    if (reset) begin
      send_take_history <= '0;
    end else begin
      send_take_history <= {send_take_history[0], send_take};
    end
  end

  assign send_avail = ready_count != '0 && send_take_history != 2'b11;
  assign send_id = ring_id[ring_take];

  // Answer the lookup at edge 1
  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_hit <= 1'b0;
      lookup_early <= 1'b0;
    end else begin
      lookup_hit <= return_hit;
      lookup_early <= return_early;
    end
  end

  always_ff @(posedge clk) begin
    lookup_ready_time <= ready_time[lookup_id];
  end

  // Release held IDs

  logic               clear_busy;
  logic               clear_is_write;
  logic [ID_BITS-1:0] clear_target;
  logic               clear_read_wait;
  logic               clear_read;
  logic               clear_stage1;
  logic               clear_stage2;
  logic               clear_stage3;
  logic               clear_reading;
  logic [ID_BITS-1:0] clear_line_id;
  logic [STREAM_BITS-1:0] clear_line_stream;
  logic [OFFSET_BITS-1:0] clear_line_offset;
  logic               clear_write_now;
  logic               clear_not_held;

  assign clear_ready = !clear_busy;

  // A held read waits for a free read port cycle, then follows the return
  // pipeline's timing so that its release never meets a return's release
  assign clear_reading = clear_stage1 || clear_stage2 || clear_stage3;
  assign clear_read_wait = clear_busy && !clear_is_write && rd_held[clear_target] && !clear_reading;
  assign clear_read = clear_read_wait && !return_hit && !return_missing;
  assign clear_write_now = clear_busy && clear_is_write && wr_held[clear_target];
  assign clear_not_held = clear_busy && !clear_reading && (clear_is_write ? !wr_held[clear_target] : !rd_held[clear_target]);

  always_ff @(posedge clk) begin
    if (reset) begin
      clear_busy <= 1'b0;
      clear_stage1 <= 1'b0;
      clear_stage2 <= 1'b0;
      clear_stage3 <= 1'b0;
      clear_done <= 1'b0;
      clear_held <= 1'b0;
    end else begin
      clear_stage1 <= clear_read;
      clear_stage2 <= clear_stage1;
      clear_stage3 <= clear_stage2;
      clear_done <= clear_write_now || clear_not_held || clear_stage3;
      clear_held <= clear_write_now || clear_stage3;
      if (clear_valid && clear_ready) begin
        clear_busy <= 1'b1;
      end else if (clear_write_now || clear_not_held || clear_stage3) begin
        clear_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear_valid && clear_ready) begin
      clear_is_write <= clear_write;
      clear_target <= clear_id;
    end
  end

  // Read the read tracker

  logic               rd_read_enable;
  logic [ID_BITS-1:0] rd_read_addr;
  logic [63:0]        rd_read_data;
  logic               read_scan_read;
  logic [ID_BITS-1:0] read_scan_pointer;

  // A missing return reads its line for the record. It never meets a
  // matched return, so the port is free in that cycle.
  assign rd_read_enable = return_hit || return_missing || clear_read || read_scan_read;

  logic [ID_BITS-1:0] rd_other_addr;

  // Form the address of the other readers ahead of the late match result
  always_comb begin
    if (head_due && !draining) begin
      rd_other_addr = head_id;
    end else if (clear_read_wait) begin
      rd_other_addr = clear_target;
    end else begin
      rd_other_addr = read_scan_pointer;
    end
  end

  assign rd_read_addr = return_hit ? lookup_id : rd_other_addr;

  pex_regfile_64x64 u_read_tracker (
    .clk          (clk),
    .read_enable  (rd_read_enable),
    .read_addr    (rd_read_addr),
    .read_data    (rd_read_data),
    .write_enable (issue_read),
    .write_addr   (cmd_id),
    .write_data   (issue_word),
    .write_mask   ({64{1'b1}})
  );

  assign lookup_word = rd_read_data;

  // Keep the cleared line until its release, three cycles after its read
  // like a return's
  always_ff @(posedge clk) begin
    if (clear_stage1) begin
      clear_line_id <= clear_target;
      clear_line_stream <= rd_read_data[WORD_STREAM_LSB +: STREAM_BITS];
      clear_line_offset <= rd_read_data[OFFSET_BITS-1:0];
    end
  end

  // Release the ID and the line at edge 4

  logic                   free_valid;
  logic [ID_BITS-1:0]     free_id;

  assign free_valid = release_valid || clear_stage3;
  assign free_id = release_valid ? release_id : clear_line_id;

  always_ff @(posedge clk) begin
    if (reset) begin
      line_release_valid <= 1'b0;
    end else begin
      line_release_valid <= free_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (release_valid) begin
      line_release_stream <= release_stream;
      line_release_offset <= release_offset;
    end else begin
      line_release_stream <= clear_line_stream;
      line_release_offset <= clear_line_offset;
    end
  end

  // Scan for read timeouts

  logic                   read_candidate;
  logic                   read_scan_wait;
  logic                   read_scan1;
  logic [ID_BITS-1:0]     read_scan1_id;
  logic                   read_scan2;
  logic [ID_BITS-1:0]     read_scan2_id;
  logic [TIME_BITS-1:0]   read_scan2_issue;
  logic [OFFSET_BITS-1:0] read_scan2_offset;
  logic                   read_scan3;
  logic                   read_scan3_expired;
  logic [ID_BITS-1:0]     read_scan3_id;
  logic [TIME_BITS-1:0]   read_scan3_issue;
  logic [OFFSET_BITS-1:0] read_scan3_offset;
  logic [TIME_BITS-1:0]   read_limit;
  logic [TIME_BITS-1:0]   read_margin;
  logic                   read_overdue;
  logic                   read_timeout;
  logic                   read_rewind;
  logic                   timeout_pending;
  logic                   timeout_store;
  logic                   missing1;

  // Visit one ID per cycle, and wait on an ID without READY for a free
  // read port cycle
  assign read_candidate = rd_outstanding[read_scan_pointer] && !rd_ready_seen[read_scan_pointer];
  assign read_scan_wait = return_hit || return_missing || clear_read_wait || timeout_pending || read_rewind;
  assign read_scan_read = read_candidate && !read_scan_wait;

  // read_limit is cycle_now - ready_max - 1, so the sign of its difference
  // to the issue time tells whether the age exceeds ready_max
  always_ff @(posedge clk) begin
    if (reset) begin
      read_limit <= '0;
    end else begin
      read_limit <= cycle_now - TIME_BITS'(ready_max);
    end
  end

  // Compare one edge after the read and decide one edge later, against the
  // ID's state in the cycle of the decision
  assign read_margin = read_limit - read_scan2_issue;

  // A READY in this cycle wins over the timeout
  assign read_overdue = read_scan3 && read_scan3_expired && rd_outstanding[read_scan3_id] && !rd_ready_seen[read_scan3_id]
                        && !(rsp_ready_valid && rsp_ready_id == read_scan3_id);

  // The port-2 record register is shared with missing returns. When it is
  // still full, the scan drops the ID and restarts from it.
  assign timeout_store = !timeout_pending || !missing1;
  assign read_timeout = read_overdue && timeout_store;
  assign read_rewind = read_overdue && !timeout_store;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_scan_pointer <= '0;
      read_scan1 <= 1'b0;
      read_scan2 <= 1'b0;
      read_scan3 <= 1'b0;
    end else begin
      if (read_rewind) begin
        read_scan_pointer <= read_scan3_id;
      end else if (!read_candidate || read_scan_read) begin
        read_scan_pointer <= read_scan_pointer + 1'b1;
      end
      read_scan1 <= read_scan_read;
      read_scan2 <= read_scan1 && !read_rewind;
      read_scan3 <= read_scan2 && !read_rewind;
    end
  end

  always_ff @(posedge clk) begin
    read_scan1_id <= read_scan_pointer;
    read_scan2_id <= read_scan1_id;
    read_scan2_issue <= rd_read_data[WORD_TIME_LSB +: TIME_BITS];
    read_scan2_offset <= rd_read_data[OFFSET_BITS-1:0];
    read_scan3_expired <= !read_margin[TIME_BITS-1];
    read_scan3_id <= read_scan2_id;
    read_scan3_issue <= read_scan2_issue;
    read_scan3_offset <= read_scan2_offset;
  end

  // Form the port 2 records

  logic [ID_BITS-1:0]     missing1_id;
  logic [TIME_BITS-1:0]   missing1_time;
  logic [TIME_BITS-1:0]   missing1_send;
  logic [TIME_BITS-1:0]   send_base;
  logic [RECORD_BITS-1:0] timeout_record;

  always_ff @(posedge clk) begin
    if (reset) begin
      missing1 <= 1'b0;
      timeout_pending <= 1'b0;
      read_rec_valid <= 1'b0;
    end else begin
      missing1 <= return_missing;
      read_rec_valid <= missing1 || timeout_pending;
      if (read_timeout) begin
        timeout_pending <= 1'b1;
      end else if (!missing1) begin
        timeout_pending <= 1'b0;
      end
    end
  end

  // Track the SEND time whose deadline is the edge just passed, so that the
  // missing record needs no subtraction
  always_ff @(posedge clk) begin
    if (reset) begin
      send_base <= '0;
    end else begin
      send_base <= cycle_now - TIME_BITS'(send_latency);
    end
  end

  always_ff @(posedge clk) begin
    missing1_id <= head_id;
    missing1_time <= cycle_last;
    missing1_send <= send_base;
  end

  // Load the record on the expiry alone, which keeps the ID state lookup off
  // its enable. A load without a timeout leaves timeout_pending low, so the
  // record is never sent. The record's time is the edge of the beat whose READY
  // the decision looks at, so a READY on that edge wins.
  always_ff @(posedge clk) begin
    if (read_scan3 && read_scan3_expired && timeout_store) begin
      timeout_record <= record(SRC_READ_TIMEOUT, 8'd0, read_scan3_id, read_scan3_offset, cycle_last, 64'(read_scan3_issue));
    end
  end

  // The missing record carries the deadline edge and the SEND time
  always_ff @(posedge clk) begin
    if (missing1) begin
      read_rec <= record(SRC_MISSING, 8'd0, missing1_id, rd_read_data[OFFSET_BITS-1:0], missing1_time, 64'(missing1_send));
    end else begin
      read_rec <= timeout_record;
    end
  end

  // Read the write tracker

  logic               wr_read_enable;
  logic [ID_BITS-1:0] wr_read_addr;
  // Write records need only the offset and the issue time
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]        wr_read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic               write_scan_read;
  logic [ID_BITS-1:0] write_scan_pointer;

  assign wr_read_enable = done_accept || write_scan_read;
  assign wr_read_addr = done_accept ? rsp_done_id : write_scan_pointer;

  pex_regfile_64x64 u_write_tracker (
    .clk          (clk),
    .read_enable  (wr_read_enable),
    .read_addr    (wr_read_addr),
    .read_data    (wr_read_data),
    .write_enable (issue_write),
    .write_addr   (cmd_id),
    .write_data   (issue_word),
    .write_mask   ({64{1'b1}})
  );

  // Check the completion window

  logic                   done1;
  logic [ID_BITS-1:0]     done1_id;
  logic [TIME_BITS-1:0]   done1_time;
  logic [15:0]            done1_beat;
  logic                   done2;
  logic [ID_BITS-1:0]     done2_id;
  logic [TIME_BITS-1:0]   done2_time;
  logic [15:0]            done2_beat;
  logic [TIME_BITS-1:0]   done2_issue;
  logic [OFFSET_BITS-1:0] done2_offset;
  logic                   done3;
  logic [ID_BITS-1:0]     done3_id;
  logic [TIME_BITS-1:0]   done3_time;
  logic [15:0]            done3_beat;
  logic [TIME_BITS-1:0]   done3_age;
  logic [OFFSET_BITS-1:0] done3_offset;
  logic                   done_early;
  logic                   done_late;
  logic [7:0]             done_flags;

  always_ff @(posedge clk) begin
    if (reset) begin
      done1 <= 1'b0;
      done2 <= 1'b0;
      done3 <= 1'b0;
      done_rec_valid <= 1'b0;
    end else begin
      done1 <= done_accept;
      done2 <= done1;
      done3 <= done2;
      done_rec_valid <= done3 && (done_early || done_late);
    end
  end

  // Read the issue time at edge A+1 and register it at A+2
  always_ff @(posedge clk) begin
    done1_id <= rsp_done_id;
    done1_time <= rsp_time;
    done1_beat <= rsp_beat;
    done2_id <= done1_id;
    done2_time <= done1_time;
    done2_beat <= done1_beat;
    done2_issue <= wr_read_data[WORD_TIME_LSB +: TIME_BITS];
    done2_offset <= wr_read_data[OFFSET_BITS-1:0];
    done3_id <= done2_id;
    done3_time <= done2_time;
    done3_beat <= done2_beat;
    done3_age <= done2_time - done2_issue;
    done3_offset <= done2_offset;
  end

  assign done_early = done3_age < TIME_BITS'(done_min);
  assign done_late = done3_age > TIME_BITS'(done_max);

  always_comb begin
    done_flags = '0;
    done_flags[FLAG_DONE_EARLY] = done_early;
    done_flags[FLAG_DONE_LATE] = done_late;
  end

  always_ff @(posedge clk) begin
    done_rec <= record(SRC_RESPONSE, done_flags, done3_id, done3_offset, done3_time, 64'(done3_beat));
  end

  // Scan for write timeouts

  logic                   write_candidate;
  logic                   write_scan1;
  logic [ID_BITS-1:0]     write_scan1_id;
  logic                   write_scan2;
  logic [ID_BITS-1:0]     write_scan2_id;
  logic [TIME_BITS-1:0]   write_scan2_issue;
  logic [OFFSET_BITS-1:0] write_scan2_offset;
  logic                   write_scan3;
  logic                   write_scan3_expired;
  logic [ID_BITS-1:0]     write_scan3_id;
  logic [TIME_BITS-1:0]   write_scan3_issue;
  logic [OFFSET_BITS-1:0] write_scan3_offset;
  logic [TIME_BITS-1:0]   write_limit;
  logic [TIME_BITS-1:0]   write_margin;
  logic                   write_timeout;

  assign write_candidate = wr_outstanding[write_scan_pointer];
  assign write_scan_read = write_candidate && !done_accept;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_limit <= '0;
    end else begin
      write_limit <= cycle_now - TIME_BITS'(done_max);
    end
  end

  assign write_margin = write_limit - write_scan2_issue;

  // A completion in this cycle wins over the timeout
  assign write_timeout = write_scan3 && write_scan3_expired && wr_outstanding[write_scan3_id]
                         && !(rsp_done_valid && rsp_done_id == write_scan3_id);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_scan_pointer <= '0;
      write_scan1 <= 1'b0;
      write_scan2 <= 1'b0;
      write_scan3 <= 1'b0;
      write_rec_valid <= 1'b0;
    end else begin
      if (!write_candidate || write_scan_read) begin
        write_scan_pointer <= write_scan_pointer + 1'b1;
      end
      write_scan1 <= write_scan_read;
      write_scan2 <= write_scan1;
      write_scan3 <= write_scan2;
      write_rec_valid <= write_timeout;
    end
  end

  always_ff @(posedge clk) begin
    write_scan1_id <= write_scan_pointer;
    write_scan2_id <= write_scan1_id;
    write_scan2_issue <= wr_read_data[WORD_TIME_LSB +: TIME_BITS];
    write_scan2_offset <= wr_read_data[OFFSET_BITS-1:0];
    write_scan3_expired <= !write_margin[TIME_BITS-1];
    write_scan3_id <= write_scan2_id;
    write_scan3_issue <= write_scan2_issue;
    write_scan3_offset <= write_scan2_offset;
  end

  // The record's time is the edge of the beat whose completion the decision
  // looks at, so a completion on that edge wins
  always_ff @(posedge clk) begin
    write_rec <= record(SRC_WRITE_TIMEOUT, 8'd0, write_scan3_id, write_scan3_offset, cycle_last, 64'(write_scan3_issue));
  end

  // Update the read ID state

  logic [NUM_IDS-1:0] rd_issue_set;
  logic [NUM_IDS-1:0] rd_ready_set;
  logic [NUM_IDS-1:0] rd_release_set;
  logic [NUM_IDS-1:0] rd_clear_set;
  logic [NUM_IDS-1:0] rd_missing_set;
  logic [NUM_IDS-1:0] rd_expired_set;
  logic [NUM_IDS-1:0] rd_timeout_set;
  logic [NUM_IDS-1:0] rd_take_set;

  assign rd_issue_set = one_hot(issue_read, cmd_id);
  assign rd_ready_set = one_hot(ready_push, rsp_ready_id);
  assign rd_release_set = one_hot(free_valid, free_id);
  assign rd_clear_set = one_hot(clear_stage3, clear_line_id);
  assign rd_missing_set = one_hot(return_missing, head_id);
  assign rd_expired_set = one_hot(drain_expired, head_id);
  assign rd_timeout_set = one_hot(read_timeout, read_scan3_id);
  assign rd_take_set = one_hot(rd_id_take, rd_id_free);

  always_ff @(posedge clk) begin
    if (reset) begin
      rd_free <= '1;
      rd_outstanding <= '0;
      rd_ready_seen <= '0;
      rd_held <= '0;
    end else begin
      rd_free <= (rd_free & ~rd_take_set) | rd_release_set;
      rd_outstanding <= (rd_outstanding & ~rd_release_set & ~rd_missing_set & ~rd_timeout_set) | rd_issue_set;
      rd_ready_seen <= (rd_ready_seen & ~rd_release_set & ~rd_missing_set & ~rd_expired_set & ~rd_issue_set) | rd_ready_set;
      rd_held <= (rd_held & ~rd_clear_set) | rd_missing_set | rd_timeout_set;
    end
  end

  // Update the write ID state

  logic [NUM_IDS-1:0] wr_issue_set;
  logic [NUM_IDS-1:0] wr_done_set;
  logic [NUM_IDS-1:0] wr_clear_set;
  logic [NUM_IDS-1:0] wr_timeout_set;
  logic [NUM_IDS-1:0] wr_take_set;

  assign wr_issue_set = one_hot(issue_write, cmd_id);
  assign wr_done_set = one_hot(done_accept, rsp_done_id);
  assign wr_clear_set = one_hot(clear_write_now, clear_target);
  assign wr_timeout_set = one_hot(write_timeout, write_scan3_id);
  assign wr_take_set = one_hot(wr_id_take, wr_id_free);

  always_ff @(posedge clk) begin
    if (reset) begin
      wr_free <= '1;
      wr_outstanding <= '0;
      wr_held <= '0;
    end else begin
      wr_free <= (wr_free & ~wr_take_set) | wr_done_set | wr_clear_set;
      wr_outstanding <= (wr_outstanding & ~wr_done_set & ~wr_timeout_set) | wr_issue_set;
      wr_held <= (wr_held & ~wr_clear_set) | wr_timeout_set;
    end
  end

  // Offer free IDs

  // Each offer is a register that changes only on its take or while it is
  // empty. The next offer is the first free ID other than the one offered,
  // picked from registers alone, so the late take only drives the final
  // select (about ten gate levels in all). A freed ID is offered from the
  // cycle after it enters the free vector.
  logic               rd_offer_valid;
  logic               wr_offer_valid;
  logic [NUM_IDS-1:0] rd_others;
  logic [NUM_IDS-1:0] wr_others;
  logic [1:0]         wr_take_history;

  assign rd_others = rd_free & ~one_hot(rd_offer_valid, rd_id_free);
  assign wr_others = wr_free & ~one_hot(wr_offer_valid, wr_id_free);

  always_ff @(posedge clk) begin
    if (reset) begin
      rd_offer_valid <= 1'b0;
      rd_id_free <= '0;
      wr_offer_valid <= 1'b0;
      wr_id_free <= '0;
    end else begin
      if (rd_id_take || !rd_offer_valid) begin
        rd_offer_valid <= rd_others != '0;
        rd_id_free <= first_set(rd_others);
      end
      if (wr_id_take || !wr_offer_valid) begin
        wr_offer_valid <= wr_others != '0;
        wr_id_free <= first_set(wr_others);
      end
    end
  end

  // Take at most two write IDs in three cycles, so completions leave the
  // write scan a third of the write tracker's read port
  always_ff @(posedge clk) begin
    if (reset) begin
      wr_take_history <= '0;
    end else begin
      wr_take_history <= {wr_take_history[0], wr_id_take};
    end
  end

  // Offer no ID during the drain
  assign rd_id_avail = rd_offer_valid && !draining;
  assign wr_id_avail = wr_offer_valid && !draining && wr_take_history != 2'b11;

  // Count the events

  always_ff @(posedge clk) begin
    if (reset) begin
      count_pulse <= '0;
    end else begin
      count_pulse <= '0;
      count_pulse[CNT_SEND] <= send_fire;
      count_pulse[CNT_READ_TIMEOUT] <= read_timeout;
      count_pulse[CNT_WRITE_TIMEOUT] <= write_timeout;
      count_pulse[CNT_MISSING] <= return_missing;
    end
  end

  // Report idle

  // A READY that the drain queues keeps send_idle low, so the drain cannot end
  // with that READY left behind. A READY that the closing drain discards does not,
  // so a device that repeats READYs cannot hold the drain open.
  assign send_idle = !ready_drain_push && !ready_queued && ready_count == '0 && send_count == '0 && sends_pending == '0;
  assign idle = send_idle && !cmd_fire && rd_outstanding == '0 && wr_outstanding == '0;

  // Check the invariants

  logic draining_last;

  always_ff @(posedge clk) begin
    draining_last <= draining;
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      read_tracker_ports : assert (!(rd_read_enable && issue_read && rd_read_addr == cmd_id));
      write_tracker_ports : assert (!(wr_read_enable && issue_write && wr_read_addr == cmd_id));
      one_release : assert (!(release_valid && clear_stage3));
      read_issue_unused : assert (!(issue_read && (rd_outstanding[cmd_id] || rd_held[cmd_id] || rd_free[cmd_id])));
      write_issue_unused : assert (!(issue_write && (wr_outstanding[cmd_id] || wr_held[cmd_id] || wr_free[cmd_id])));
      read_take_offered : assert (!(rd_id_take && !rd_id_avail));
      write_take_offered : assert (!(wr_id_take && !wr_id_avail));
      send_take_offered : assert (!(send_take && !send_avail));
      ring_room : assert (!(ready_queued && ready_count + COUNT_BITS'(sends_pending) + send_count == COUNT_BITS'(NUM_IDS)));
      head_copy : assert (!head_valid || (head_id == ring_id[ring_head] && head_deadline == ring_deadline[ring_head]));
      send_in_order : assert (!(send_fire && cmd_send_id != ring_id[ring_stamp]));
      send_was_taken : assert (!(send_fire && sends_pending == '0));
      drain_ends_quiet : assert (!(draining_last && !draining && !send_idle));
      head_not_past : assert (!head_valid || DEADLINE_BITS'(head_deadline - cycle_last[DEADLINE_BITS-1:0]) <= DEADLINE_BITS'(256));
    end
  end

endmodule
