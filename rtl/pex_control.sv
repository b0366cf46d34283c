// Control link

module pex_control
  import pex_pkg::*;
#(
  parameter int NUM_STREAMS = 8
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   link_enable,
  input  logic                   scan_en,

  // Control link
  input  logic                   ctl_in_valid,
  output logic                   ctl_in_ready,
  input  logic [63:0]            ctl_in_data,
  output logic                   ctl_out_valid,
  input  logic                   ctl_out_ready,
  output logic [63:0]            ctl_out_data,

  // Test settings
  output logic [LINE_BITS-1:OFFSET_BITS] window_base,
  output logic [7:0]             send_latency,
  output logic [3:0]             cmd_spacing,
  output logic [3:0]             turnaround,
  output logic [3:0]             send_spacing,
  output logic [WINDOW_WIDTH-1:0] ready_min,
  output logic [WINDOW_WIDTH-1:0] ready_max,
  output logic [WINDOW_WIDTH-1:0] done_min,
  output logic [WINDOW_WIDTH-1:0] done_max,
  output logic [6:0]             credit_full,
  output logic [NUM_STREAMS-1:0] stream_enable,
  output logic [NUM_STREAMS-1:0][7:0] read_threshold,
  output logic [NUM_STREAMS-1:0][7:0] pwrite_threshold,
  output logic [NUM_STREAMS-1:0][3:0] burst_length,
  output logic [NUM_STREAMS-1:0][31:0] addr_seed,
  output logic [NUM_STREAMS-1:0][63:0] data_seed,

  // Run state. start pulses one cycle before running rises, and drain_done
  // in the first cycle after the drain. The drain runs on past drain_cycles
  // until send_idle shows no SEND of the drain still open.
  output logic                   running,
  output logic                   draining,
  output logic                   drain_done,
  output logic                   drain_closing,
  output logic                   start,
  input  logic                   idle,
  input  logic                   send_idle,

  // Counter strobes from the other units
  input  logic [NUM_COUNTERS-1:0] count_pulse,
  input  logic [2:0]             dropped_count,

  // Error log readout
  output logic                   log_pop,
  input  logic                   log_rd_valid,
  input  logic [RECORD_BITS-1:0] log_rd_record,
  input  logic [8:0]             log_count,

  // Held ID release
  output logic                   clear_valid,
  output logic                   clear_write,
  output logic [ID_BITS-1:0]     clear_id,
  input  logic                   clear_ready,
  input  logic                   clear_done,
  input  logic                   clear_held
);

  typedef enum logic [3:0] {
    ST_HEADER,
    ST_DECODE,
    ST_DATA,
    ST_WRITE,
    ST_CLEAR,
    ST_CLEAR_WAIT,
    ST_SEND_HEADER,
    ST_SEND_VALUE,
    ST_SEND_COUNTER,
    ST_LOG_POP,
    ST_LOG_WAIT,
    ST_SEND_LOW,
    ST_SEND_HIGH
  } state_t;

  typedef enum logic [1:0] {
    BODY_NONE,
    BODY_VALUE,
    BODY_COUNTERS,
    BODY_LOG
  } body_t;

  // Clamp a 4-bit spacing to 1 to 15
  function automatic logic [3:0] at_least_one(input logic [3:0] value);
    return (value == 4'd0) ? 4'd1 : value;
  endfunction

  // Kind of data beats after the header
  function automatic body_t body_kind(input logic [3:0] opcode);
    case (opcode)
      CTL_READ: return BODY_VALUE;
      CTL_SNAPSHOT: return BODY_COUNTERS;
      CTL_LOG_READ: return BODY_LOG;
      default: return BODY_NONE;
    endcase
  endfunction

  // ---------------------------------------------------------------------
  // Packet state

  state_t      state;
  state_t      state_stay;
  state_t      state_next;
  body_t       body;
  logic [63:0] in_beat;
  logic [3:0]  request_opcode;
  logic [7:0]  request_tag;
  logic [15:0] request_argument;
  logic [63:0] response_header;
  logic [63:0] response_value;
  logic [8:0]  records_left;
  logic [3:0]  counter_index;
  logic        in_waiting;
  logic        in_fire;
  logic        out_free;
  logic        out_load;
  logic [63:0] out_beat;

  assign in_waiting = state == ST_HEADER || state == ST_DATA;
  assign in_fire = ctl_in_valid && ctl_in_ready;
  assign out_free = !ctl_out_valid;

  // Register every beat at the port, with no enable. A WRITE's data beat
  // stands here in ST_WRITE, the cycle after it was taken.
  always_ff @(posedge clk) begin
    in_beat <= ctl_in_data;
  end

  // ---------------------------------------------------------------------
  // Registers

  logic [NUM_COUNTERS-1:0][COUNTER_BITS-1:0] counter;
  logic [NUM_COUNTERS-1:0][COUNTER_BITS-1:0] snapshot;
  logic                                      snapshot_track;
  logic                                      gclk_snapshot;
  logic [23:0] drain_cycles;
  logic        peer_clean;
  logic        idle_q;
  logic        stopped_idle;
  logic [15:0] address;
  logic        address_ok_read;
  logic        address_ok_write;
  logic        address_test;
  logic [63:0] read_value;
  logic        write_now;

  assign address = request_argument;
  assign stopped_idle = !running && !start && idle_q;

  // Decode the register address
  always_comb begin
    address_ok_read = 1'b0;
    address_ok_write = 1'b0;
    address_test = 1'b1;
    read_value = '0;
    case (address)
      REG_IDENT: begin
        address_ok_read = 1'b1;
        read_value = {IDENT_CODE, 28'd0, 4'(NUM_STREAMS)};
      end
      REG_STATUS: begin
        address_ok_read = 1'b1;
        read_value[0] = running;
        read_value[1] = idle_q;
        read_value[2] = draining;
        read_value[3] = peer_clean;
        read_value[4] = log_count != 9'd0;
        read_value[24:16] = log_count;
      end
      REG_WINDOW_BASE: begin
        read_value[LINE_BITS-1:OFFSET_BITS] = window_base;
      end
      REG_SEND_LATENCY: begin
        read_value[7:0] = send_latency;
      end
      REG_SPACING: begin
        read_value[3:0] = cmd_spacing;
        read_value[11:8] = turnaround;
        read_value[19:16] = send_spacing;
      end
      REG_READY_WINDOW: begin
        read_value[WINDOW_WIDTH-1:0] = ready_min;
        read_value[32 +: WINDOW_WIDTH] = ready_max;
      end
      REG_DONE_WINDOW: begin
        read_value[WINDOW_WIDTH-1:0] = done_min;
        read_value[32 +: WINDOW_WIDTH] = done_max;
      end
      REG_CREDIT_FULL: begin
        read_value[6:0] = credit_full;
      end
      REG_DRAIN_CYCLES: begin
        read_value[23:0] = drain_cycles;
        address_test = 1'b0;
      end
      REG_STREAM_ENABLE: begin
        read_value[NUM_STREAMS-1:0] = stream_enable;
      end
      default: begin
      end
    endcase
    if (address >= REG_WINDOW_BASE && address <= REG_STREAM_ENABLE) begin
      address_ok_read = 1'b1;
      address_ok_write = 1'b1;
    end
    for (int s = 0; s < NUM_STREAMS; s++) begin
      if (address == REG_STREAM_MIX + 16'(s)) begin
        address_ok_read = 1'b1;
        address_ok_write = 1'b1;
        read_value[7:0] = read_threshold[s];
        read_value[15:8] = pwrite_threshold[s];
        read_value[19:16] = burst_length[s];
      end
      if (address == REG_STREAM_ADDR_SEED + 16'(s)) begin
        address_ok_read = 1'b1;
        address_ok_write = 1'b1;
        read_value[31:0] = addr_seed[s];
      end
      if (address == REG_STREAM_DATA_SEED + 16'(s)) begin
        address_ok_read = 1'b1;
        address_ok_write = 1'b1;
        read_value = data_seed[s];
      end
    end
    if (address[15:4] == REG_COUNTER[15:4]) begin
      address_ok_read = 1'b1;
      read_value = {32'd0, counter[address[3:0]]};
    end
  end

  assign write_now = state == ST_WRITE && address_ok_write && (stopped_idle || !address_test);

  // Store every field as it is taken, clamped to its range
  always_ff @(posedge clk) begin
    if (reset) begin
      window_base <= '0;
      send_latency <= SEND_LATENCY_RESET;
      cmd_spacing <= CMD_SPACING_RESET;
      turnaround <= TURNAROUND_RESET;
      send_spacing <= SEND_SPACING_RESET;
      ready_min <= READY_MIN_RESET;
      ready_max <= READY_MAX_RESET;
      done_min <= DONE_MIN_RESET;
      done_max <= DONE_MAX_RESET;
      credit_full <= CREDIT_FULL_RESET;
      drain_cycles <= DRAIN_CYCLES_RESET;
      stream_enable <= '1;
      for (int s = 0; s < NUM_STREAMS; s++) begin
        read_threshold[s] <= READ_THRESHOLD_RESET;
        pwrite_threshold[s] <= PWRITE_THRESHOLD_RESET;
        burst_length[s] <= '0;
        addr_seed[s] <= 32'(s + 1);
        data_seed[s] <= 64'(s + 1);
      end
    end else if (write_now) begin
      case (address)
        REG_WINDOW_BASE: begin
          window_base <= in_beat[LINE_BITS-1:OFFSET_BITS];
        end
        REG_SEND_LATENCY: begin
          send_latency <= (in_beat[7:0] < 8'd2) ? 8'd2 : in_beat[7:0];
        end
        REG_SPACING: begin
          cmd_spacing <= at_least_one(in_beat[3:0]);
          turnaround <= in_beat[11:8];
          send_spacing <= at_least_one(in_beat[19:16]);
        end
        REG_READY_WINDOW: begin
          ready_min <= in_beat[WINDOW_WIDTH-1:0];
          ready_max <= in_beat[32 +: WINDOW_WIDTH];
        end
        REG_DONE_WINDOW: begin
          done_min <= in_beat[WINDOW_WIDTH-1:0];
          done_max <= in_beat[32 +: WINDOW_WIDTH];
        end
        REG_CREDIT_FULL: begin
          if (in_beat[6:0] == 7'd0) begin
            credit_full <= 7'd1;
          end else if (in_beat[6:0] > 7'd64) begin
            credit_full <= 7'd64;
          end else begin
            credit_full <= in_beat[6:0];
          end
        end
        REG_DRAIN_CYCLES: begin
          drain_cycles <= in_beat[23:0];
        end
        REG_STREAM_ENABLE: begin
          stream_enable <= in_beat[NUM_STREAMS-1:0];
        end
        default: begin
        end
      endcase
      for (int s = 0; s < NUM_STREAMS; s++) begin
        if (address == REG_STREAM_MIX + 16'(s)) begin
          read_threshold[s] <= in_beat[7:0];
          pwrite_threshold[s] <= in_beat[15:8];
          burst_length[s] <= in_beat[19:16];
        end
        if (address == REG_STREAM_ADDR_SEED + 16'(s)) begin
          addr_seed[s] <= (in_beat[31:0] == 32'd0) ? 32'd1 : in_beat[31:0];
        end
        if (address == REG_STREAM_DATA_SEED + 16'(s)) begin
          data_seed[s] <= (in_beat == 64'd0) ? 64'd1 : in_beat;
        end
      end
    end
  end

  // ---------------------------------------------------------------------
  // Counters and snapshot

  always_ff @(posedge clk) begin
    if (reset) begin
      counter <= '0;
    end else begin
      for (int n = 0; n < NUM_COUNTERS; n++) begin
        if (n == CNT_DROPPED) begin
          counter[n] <= counter[n] + COUNTER_BITS'(count_pulse[n]) + COUNTER_BITS'(dropped_count);
        end else begin
          counter[n] <= counter[n] + COUNTER_BITS'(count_pulse[n]);
        end
      end
    end
  end

  // Load the counters in every cycle that can take a header, because
  // ctl_in_valid arrives too late for a gate enable. A SNAPSHOT then holds
  // the counters of the cycle it was accepted in, and leaving ST_HEADER
  // holds them until its last counter beat is out.
  assign snapshot_track = state == ST_HEADER && ctl_in_ready;

  pex_clock_gate u_gate_snapshot (
    .clk         (clk),
    .enable      (snapshot_track | reset),
    .test_enable (scan_en),
    .gated_clk   (gclk_snapshot)
  );

  always_ff @(posedge gclk_snapshot) begin
    snapshot <= counter;
  end

  // ---------------------------------------------------------------------
  // Run state and drain

  logic [23:0] drain_elapsed;
  logic        drain_time_up;
  logic        drain_end;
  logic        start_ok;
  logic        start_now;
  logic        stop_now;

  // A READY whose beat transfers drain_cycles edges after the reset ends is
  // still answered. Its beat reaches send_idle one edge later, so the drain
  // ends no earlier than the edge after drain_closing rises.
  assign drain_time_up = drain_elapsed >= drain_cycles;
  assign drain_end = drain_closing && send_idle;

  always_ff @(posedge clk) begin
    if (reset) begin
      draining <= 1'b1;
      drain_elapsed <= '0;
      drain_done <= 1'b0;
    end else begin
      if (draining && drain_elapsed != '1) begin
        drain_elapsed <= drain_elapsed + 24'd1;
      end
      drain_done <= drain_end;
      if (drain_end) begin
        draining <= 1'b0;
      end
    end
  end

  // Close the drain to new READYs once its time is up, so that a device
  // repeating READYs cannot hold it open
  always_ff @(posedge clk) begin
    if (reset) begin
      drain_closing <= 1'b0;
    end else begin
      drain_closing <= draining && !drain_end && drain_time_up;
    end
  end

  assign start_ok = stopped_idle && !draining && peer_clean;
  assign start_now = state == ST_DECODE && request_opcode == CTL_START && start_ok;
  assign stop_now = state == ST_DECODE && request_opcode == CTL_STOP;

  always_ff @(posedge clk) begin
    if (reset) begin
      start <= 1'b0;
      running <= 1'b0;
      peer_clean <= 1'b0;
      idle_q <= 1'b0;
    end else begin
      start <= start_now;
      if (stop_now) begin
        running <= 1'b0;
      end else if (start) begin
        running <= 1'b1;
      end
      // Take PEER_CLEAN only after the drain, since a flush during the drain
      // can leave READYs that the drain still answers
      if (state == ST_DECODE && request_opcode == CTL_PEER_CLEAN && !draining) begin
        peer_clean <= 1'b1;
      end
      idle_q <= idle;
    end
  end

  // ---------------------------------------------------------------------
  // Request handling

  logic [3:0]  status;
  logic [15:0] beat_count;
  logic [8:0]  records_asked;
  logic [8:0]  records_read;

  // Read at least one record and never more than the log holds
  assign records_asked = (request_argument == 16'd0) ? 9'd1 :
                         (request_argument > 16'd256) ? 9'd256 : request_argument[8:0];
  assign records_read = (records_asked > log_count) ? log_count : records_asked;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= ST_HEADER;
      body <= BODY_NONE;
      request_opcode <= '0;
      request_tag <= '0;
      request_argument <= '0;
      response_header <= '0;
      response_value <= '0;
      records_left <= '0;
      counter_index <= '0;
    end else begin
      state <= state_next;
      if (state == ST_HEADER && ctl_in_ready) begin
        request_opcode <= ctl_in_data[63:60];
        request_tag <= ctl_in_data[59:52];
        request_argument <= ctl_in_data[15:0];
      end
      if (state == ST_DECODE || state == ST_WRITE || state == ST_CLEAR || state == ST_CLEAR_WAIT) begin
        response_header <= {request_opcode, request_tag, status, 32'd0, beat_count};
        if (status == STATUS_OK) begin
          body <= body_kind(request_opcode);
        end else begin
          body <= BODY_NONE;
        end
      end
      if (state == ST_DECODE) begin
        response_value <= read_value;
        records_left <= records_read;
        counter_index <= '0;
      end
      if (state == ST_SEND_COUNTER && out_free) begin
        counter_index <= counter_index + 1'b1;
      end
      if (state == ST_SEND_HIGH && out_free) begin
        records_left <= records_left - 1'b1;
      end
    end
  end

  // Status and data beat count of the response
  always_comb begin
    status = STATUS_OK;
    beat_count = '0;
    case (request_opcode)
      CTL_WRITE: begin
        if (!address_ok_write) begin
          status = STATUS_BAD_ADDRESS;
        end else if (address_test && !stopped_idle) begin
          status = STATUS_REFUSED;
        end
      end
      CTL_READ: begin
        if (!address_ok_read) begin
          status = STATUS_BAD_ADDRESS;
        end else begin
          beat_count = 16'd1;
        end
      end
      CTL_START: begin
        if (!start_ok) begin
          status = STATUS_NOT_READY;
        end
      end
      CTL_STOP: begin
      end
      CTL_PEER_CLEAN: begin
        if (draining) begin
          status = STATUS_NOT_READY;
        end
      end
      CTL_LOG_READ: begin
        beat_count = {6'd0, records_read, 1'b0};
      end
      CTL_SNAPSHOT: begin
        beat_count = 16'(NUM_COUNTERS);
      end
      CTL_CLEAR_ID: begin
        if (request_argument[15:7] != '0 || (state != ST_DECODE && !clear_held)) begin
          status = STATUS_BAD_ARGUMENT;
        end
      end
      default: begin
        status = STATUS_BAD_OPCODE;
      end
    endcase
  end

  // Step through the request and its response, as if no beat were taken
  always_comb begin
    state_stay = state;
    case (state)
      ST_HEADER, ST_DATA: begin
        // left only when a beat is taken
      end
      ST_DECODE: begin
        if (request_opcode == CTL_WRITE) begin
          state_stay = ST_DATA;
        end else if (request_opcode == CTL_CLEAR_ID && status == STATUS_OK) begin
          state_stay = ST_CLEAR;
        end else begin
          state_stay = ST_SEND_HEADER;
        end
      end
      ST_WRITE: begin
        state_stay = ST_SEND_HEADER;
      end
      ST_CLEAR: begin
        if (clear_ready && clear_done) begin
          state_stay = ST_SEND_HEADER;
        end else if (clear_ready) begin
          state_stay = ST_CLEAR_WAIT;
        end
      end
      ST_CLEAR_WAIT: begin
        if (clear_done) begin
          state_stay = ST_SEND_HEADER;
        end
      end
      ST_SEND_HEADER: begin
        if (out_free) begin
          case (body)
            BODY_VALUE: state_stay = ST_SEND_VALUE;
            BODY_COUNTERS: state_stay = ST_SEND_COUNTER;
            BODY_LOG: begin
              if (records_left == 9'd0) begin
                state_stay = ST_HEADER;
              end else begin
                state_stay = ST_LOG_POP;
              end
            end
            default: state_stay = ST_HEADER;
          endcase
        end
      end
      ST_SEND_VALUE: begin
        if (out_free) begin
          state_stay = ST_HEADER;
        end
      end
      ST_SEND_COUNTER: begin
        if (out_free && counter_index == 4'(NUM_COUNTERS - 1)) begin
          state_stay = ST_HEADER;
        end
      end
      ST_LOG_POP: begin
        state_stay = ST_LOG_WAIT;
      end
      ST_LOG_WAIT: begin
        if (log_rd_valid) begin
          state_stay = ST_SEND_LOW;
        end
      end
      ST_SEND_LOW: begin
        if (out_free) begin
          state_stay = ST_SEND_HIGH;
        end
      end
      ST_SEND_HIGH: begin
        if (out_free) begin
          if (records_left == 9'd1) begin
            state_stay = ST_HEADER;
          end else begin
            state_stay = ST_LOG_POP;
          end
        end
      end
      default: begin
        state_stay = ST_HEADER;
      end
    endcase
  end

  // Move on from ST_HEADER or ST_DATA when a beat is taken
  always_comb begin
    state_next = state_stay;
    if (in_waiting && in_fire) begin
      state_next = state_t'((state == ST_HEADER) ? ST_DECODE : ST_WRITE);
    end
  end

  // Take a beat only while waiting for a header or a WRITE's data, and
  // never before the cycle after the reset ends. Everything but
  // ctl_in_valid comes from registers, to leave the port one gate deep, and
  // keep stops synthesis from folding ctl_in_valid back into those terms.
  (* keep *) logic ready_keep;
  (* keep *) logic ready_taking;

  assign ready_keep = link_enable && !reset && (state_stay == ST_HEADER || state_stay == ST_DATA);
  assign ready_taking = in_waiting && ctl_in_ready;

  always_ff @(posedge clk) begin
    ctl_in_ready <= ready_keep && !(ready_taking && ctl_in_valid);
  end

  assign log_pop = state == ST_LOG_POP;
  assign clear_valid = state == ST_CLEAR;
  assign clear_write = request_argument[6];
  assign clear_id = request_argument[ID_BITS-1:0];

  // ---------------------------------------------------------------------
  // Response output register

  always_comb begin
    out_load = 1'b0;
    out_beat = response_header;
    case (state)
      ST_SEND_HEADER: begin
        out_load = out_free;
      end
      ST_SEND_VALUE: begin
        out_load = out_free;
        out_beat = response_value;
      end
      ST_SEND_COUNTER: begin
        out_load = out_free;
        out_beat = {32'd0, snapshot[counter_index]};
      end
      ST_SEND_LOW: begin
        out_load = out_free;
        out_beat = log_rd_record[63:0];
      end
      ST_SEND_HIGH: begin
        out_load = out_free;
        out_beat = log_rd_record[127:64];
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ctl_out_data <= '0;
    end else if (out_load) begin
      ctl_out_data <= out_beat;
    end
  end

  // Load only into an empty register, so that ctl_out_ready drives nothing
  // but the valid flag
  always_ff @(posedge clk) begin
    ctl_out_valid <= link_enable && (out_load || (ctl_out_valid && !ctl_out_ready));
  end

endmodule
