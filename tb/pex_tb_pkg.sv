// Portofino-PEX testbench components

package pex_tb_pkg;

  import pex_ref_pkg::*;

  // Falling clock edge, for the test sequences, and the level they put on rst_n
  event tick;
  bit reset_level = 1'b0;
  bit scan_level = 1'b0;

  // Values at the ports, sampled at a rising edge
  typedef struct {
    bit rst_n;
    bit cmd_valid;
    bit cmd_ready;
    logic [63:0] cmd_data;
    bit wr_valid;
    bit wr_ready;
    logic [575:0] wr_data;
    bit rd_valid;
    bit rd_ready;
    logic [575:0] rd_data;
    logic [7:0] rd_id;
    bit rsp_valid;
    bit rsp_ready;
    logic [15:0] rsp_event;
    bit in_valid;
    bit in_ready;
    logic [63:0] in_data;
    bit out_valid;
    bit out_ready;
    logic [63:0] out_data;
    bit check_valid;
    bit check_fail;
  } port_sample_t;

  // Inputs that the device drives after an edge
  typedef struct {
    bit cmd_ready;
    bit wr_ready;
    bit rd_valid;
    logic [575:0] rd_data;
    logic [7:0] rd_id;
    bit rsp_valid;
    logic [15:0] rsp_event;
  } device_drive_t;

  // Inputs that the control driver drives after an edge
  typedef struct {
    bit in_valid;
    logic [63:0] in_data;
    bit out_ready;
  } control_drive_t;

  // Small deterministic generator, so that a run repeats whatever the simulator's seed
  class pex_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9e37_79b9_7f4a_7c15;
      if (state == 0) state = 1;
    endfunction

    function longint unsigned next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int range(int low, int high);
      if (high <= low) return low;
      return low + int'(next() % 64'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function logic [63:0] word();
      return 64'(next());
    endfunction
  endclass

  // Faults the device can put on one read or one write
  typedef enum int {
    READ_NORMAL,
    READ_NO_READY,
    READ_TWO_READY,
    READ_READY_AT,
    READ_NO_DATA,
    READ_LOST_AT,
    READ_DATA_SHIFT,
    READ_TWO_DATA,
    READ_CORRUPT
  } read_fault_kind_t;

  typedef struct {
    read_fault_kind_t kind;
    int value;
    logic [575:0] mask;
    bit recode;
  } read_fault_t;

  typedef enum int {
    WRITE_NORMAL,
    WRITE_NO_DONE,
    WRITE_DONE_AT,
    WRITE_TWO_DONE
  } write_fault_kind_t;

  typedef struct {
    write_fault_kind_t kind;
    int value;
  } write_fault_t;

  typedef struct {
    bit valid;
    logic [35:0] line;
    longint issue;
    longint ready_due;
    bit ready_placed;
    bit ready_given;
    longint ready_edge;
    read_fault_t fault;
  } device_read_t;

  typedef struct {
    bit valid;
    logic [35:0] line;
    longint issue;
    bit has_line;
    longint done_due;
    bit done_placed;
    bit credit_given;
    write_fault_t fault;
  } device_write_t;

  typedef struct {
    logic [7:0] id;
    logic [575:0] data;
    longint issue;
  } scheduled_return_t;

  typedef struct {
    int id;
    logic [35:0] line;
    longint issue;
  } unpaired_write_t;

  // PHY adapter and NVDIMM-P device
  class pex_device;
    pex_random random;
    longint cycle;

    // policies
    int ready_delay_min;
    int ready_delay_max;
    int ready_age;
    int done_age;
    bit hold_ready;
    int done_delay_min;
    int done_delay_max;
    bit hold_done;
    bit hold_credit;
    bit credit_apart;
    int latency;
    int cmd_stall_percent;
    bit hold_cmd;
    bit hold_wr;
    int wr_stall_percent;
    int rsp_gap_percent;
    read_fault_t read_faults[$];
    write_fault_t write_faults[$];
    logic [15:0] drop_ready_streams;
    int read_fault_every;
    int write_fault_every;
    int ready_bank;
    int repeat_ready;
    bit pack_returns;
    longint last_return_at;

    // state
    device_read_t reads[NUM_IDS];
    device_write_t writes[NUM_IDS];
    logic [511:0] memory[logic [35:0]];
    int line_pending[logic [35:0]];
    unpaired_write_t unpaired_writes[$];
    logic [511:0] early_lines[$];
    scheduled_return_t returns[longint];
    logic [15:0] extra_beats[$];
    longint extra_beat_due[$];
    int credits_due;
    int cmd_stall;
    int wr_stall;
    bit beat_valid;
    logic [15:0] beat;
    int read_count;
    int write_count;

    // figures
    longint return_time_max;

    function new(pex_random source);
      random = source;
      cycle = 0;
      last_return_at = 0;
      return_time_max = 0;
      beat_valid = 0;
      beat = '0;
      cmd_stall = 0;
      wr_stall = 0;
      set_policies();
      flush();
    endfunction

    // Put every policy back to its power-up value
    function void set_policies();
      ready_delay_min = 8;
      ready_delay_max = 40;
      ready_age = -1;
      done_age = -1;
      hold_ready = 0;
      done_delay_min = 8;
      done_delay_max = 40;
      hold_done = 0;
      hold_credit = 0;
      credit_apart = 0;
      latency = 16;
      cmd_stall_percent = 0;
      hold_cmd = 0;
      hold_wr = 0;
      wr_stall_percent = 0;
      rsp_gap_percent = 0;
      read_fault_every = 0;
      write_fault_every = 0;
      drop_ready_streams = '0;
      ready_bank = -1;
      repeat_ready = -1;
      pack_returns = 0;
      read_faults.delete();
      write_faults.delete();
    endfunction

    // Forget every transaction, as a reset or flush of the adapter and device does
    function void flush();
      // Loops carry unroll_disable because Verilator, unrolling them, takes many minutes to compile the bench.
      /* verilator unroll_disable */
      for (int i = 0; i < NUM_IDS; i++) begin
        reads[i].valid = 0;
        writes[i].valid = 0;
      end
      line_pending.delete();
      unpaired_writes.delete();
      early_lines.delete();
      returns.delete();
      extra_beats.delete();
      extra_beat_due.delete();
      credits_due = 0;
      beat_valid = 0;
      beat = '0;
      read_count = 0;
      write_count = 0;
    endfunction

    function read_fault_t next_read_fault();
      read_fault_t fault;
      fault.kind = READ_NORMAL;
      fault.value = 0;
      fault.mask = '0;
      fault.recode = 0;
      read_count++;
      if (read_faults.size() > 0 && (read_fault_every <= 1 || read_count % read_fault_every == 0)) begin
        fault = read_faults.pop_front();
      end
      return fault;
    endfunction

    function write_fault_t next_write_fault();
      write_fault_t fault;
      fault.kind = WRITE_NORMAL;
      fault.value = 0;
      write_count++;
      if (write_faults.size() > 0 && (write_fault_every <= 1 || write_count % write_fault_every == 0)) begin
        fault = write_faults.pop_front();
      end
      return fault;
    endfunction

    // Put a returned line on the first free edge at or after the one asked for
    function longint schedule_return(longint at, logic [7:0] id, logic [575:0] data, longint issue);
      scheduled_return_t item;
      while (returns.exists(at)) at++;
      item.id = id;
      item.data = data;
      item.issue = issue;
      returns[at] = item;
      return at;
    endfunction

    function void inject_return(longint at, logic [7:0] id, logic [575:0] data);
      void'(schedule_return(at, id, data, -1));
    endfunction

    function void inject_beat(logic [15:0] value, longint at = 0);
      extra_beats.push_back(value);
      extra_beat_due.push_back(at);
    endfunction

    function logic [575:0] stored_line(logic [35:0] line);
      logic [511:0] data = memory.exists(line) ? memory[line] : '0;
      return {line_ecc(data), data};
    endfunction

    // Transfers at this edge
    function void observe(port_sample_t s);
      if (s.cmd_valid && s.cmd_ready) begin
        command_beat_t command = s.cmd_data;
        if (command.send) begin
          take_send(int'(command.send_id));
        end
        if (command.opcode == OP_XREAD) begin
          take_read(command);
        end else if (command.opcode == OP_XWRITE || command.opcode == OP_PWRITE) begin
          take_write(command);
        end
      end
      if (s.wr_valid && s.wr_ready) begin
        take_line(s.wr_data[511:0]);
      end
      if (s.rsp_valid && s.rsp_ready) begin
        response_beat_t sent = s.rsp_event;
        if (sent.ready_valid && reads[sent.ready_id].valid && reads[sent.ready_id].ready_placed) begin
          reads[sent.ready_id].ready_given = 1;
          reads[sent.ready_id].ready_edge = cycle;
        end
        beat_valid = 0;
      end
      if (s.rd_valid && s.rd_ready && returns.exists(cycle)) begin
        scheduled_return_t item = returns[cycle];
        if (item.issue >= 0 && cycle - item.issue > return_time_max) begin
          return_time_max = cycle - item.issue;
        end
      end
      returns.delete(cycle);
    endfunction

    function void take_read(command_beat_t command);
      int id = int'(command.id);
      if (reads[id].valid) begin
        error($sformatf("device: XREAD with read ID %0d, which the device still holds", id));
      end
      reads[id].valid = 1;
      reads[id].line = command.line;
      reads[id].issue = cycle;
      reads[id].ready_placed = 0;
      reads[id].ready_given = 0;
      reads[id].fault = next_read_fault();
      if (drop_ready_streams[command.stream]) begin
        drop_ready_streams[command.stream] = 0;
        reads[id].fault.kind = READ_NO_READY;
      end
      if (reads[id].fault.kind == READ_READY_AT || reads[id].fault.kind == READ_LOST_AT) begin
        reads[id].ready_due = cycle + reads[id].fault.value;
      end else if (ready_age >= 0) begin
        reads[id].ready_due = cycle + ready_age;
      end else begin
        reads[id].ready_due = cycle + random.range(ready_delay_min, ready_delay_max);
      end
      if (reads[id].fault.kind == READ_NO_READY) begin
        reads[id].valid = 0;
      end
    endfunction

    function void take_write(command_beat_t command);
      int id = int'(command.id);
      if (writes[id].valid) begin
        error($sformatf("device: write with write ID %0d, which the device still holds", id));
      end
      writes[id].valid = 1;
      writes[id].line = command.line;
      writes[id].issue = cycle;
      writes[id].has_line = 0;
      writes[id].done_placed = 0;
      writes[id].fault = next_write_fault();
      writes[id].done_due = cycle + random.range(done_delay_min, done_delay_max);
      if (writes[id].fault.kind == WRITE_DONE_AT) begin
        writes[id].done_due = cycle + writes[id].fault.value;
      end else if (done_age >= 0) begin
        writes[id].done_due = cycle + done_age;
      end
      if (!line_pending.exists(command.line)) line_pending[command.line] = 0;
      line_pending[command.line]++;
      begin
        unpaired_write_t item;
        item.id = id;
        item.line = command.line;
        item.issue = cycle;
        if (early_lines.size() > 0) begin
          store_line(item, early_lines.pop_front());
        end else begin
          unpaired_writes.push_back(item);
        end
      end
      writes[id].credit_given = credit_apart;
      if (credit_apart) begin
        credits_due++;
      end
    endfunction

    function void take_line(logic [511:0] data);
      if (unpaired_writes.size() > 0) begin
        store_line(unpaired_writes.pop_front(), data);
      end else begin
        early_lines.push_back(data);
      end
    endfunction

    // The write may have completed already and its ID been used again, so the line comes from the command
    function void store_line(unpaired_write_t item, logic [511:0] data);
      int id = item.id;
      memory[item.line] = data;
      line_pending[item.line]--;
      if (!writes[id].valid || writes[id].issue != item.issue) begin
        return;
      end
      writes[id].has_line = 1;
      if (writes[id].fault.kind != WRITE_DONE_AT && done_age < 0 && writes[id].done_due <= cycle) begin
        writes[id].done_due = cycle + random.range(1, 4);
      end
      if (writes[id].fault.kind == WRITE_NO_DONE) begin
        writes[id].valid = 0;
      end
    endfunction

    function void take_send(int id);
      read_fault_t fault = reads[id].fault;
      logic [575:0] data;
      longint at = cycle + latency;
      if (!reads[id].valid || !reads[id].ready_given) begin
        error($sformatf("device: SEND for read ID %0d, which has no READY at the device", id));
        return;
      end
      data = stored_line(reads[id].line);

      // A read whose READY repeats in every cycle is answered for each SEND and stays held
      if (id == repeat_ready) begin
        void'(schedule_return(at, 8'(id), data, -1));
        return;
      end
      reads[id].valid = 0;
      // Packed returns follow each other on consecutive edges, as early as their SENDs allow, so a run of them reads
      // one shadow bank in every cycle
      if (pack_returns && last_return_at >= cycle && last_return_at + 1 < at) begin
        at = last_return_at + 1;
      end
      case (fault.kind)
        READ_NO_DATA, READ_LOST_AT: return;
        READ_DATA_SHIFT: at = at + fault.value;
        READ_CORRUPT: begin
          data[511:0] = data[511:0] ^ fault.mask[511:0];
          if (fault.recode) data[575:512] = line_ecc(data[511:0]);
          data[575:512] = data[575:512] ^ fault.mask[575:512];
        end
        default: ;
      endcase
      at = schedule_return(at, 8'(id), data, reads[id].issue);
      if (at > last_return_at) last_return_at = at;
      if (fault.kind == READ_TWO_DATA) begin
        void'(schedule_return(at + 3, 8'(id), data, -1));
      end
    endfunction

    // Next beat on the response link, made of whatever is due
    function void make_beat();
      response_beat_t next = '0;
      int ready_id = -1;
      int done_id = -1;
      if (extra_beats.size() > 0 && extra_beat_due[0] <= cycle + 1) begin
        beat = extra_beats.pop_front();
        void'(extra_beat_due.pop_front());
        beat_valid = 1;
        return;
      end
      if (random.chance(rsp_gap_percent)) begin
        return;
      end
      if (repeat_ready >= 0) begin
        ready_id = repeat_ready;
      end else if (!hold_ready) begin
        /* verilator unroll_disable */
        for (int i = 0; i < NUM_IDS; i++) begin
          if (reads[i].valid && !reads[i].ready_placed && reads[i].ready_due <= cycle + 1
              && (ready_bank < 0 || int'(reads[i].line[1:0]) == ready_bank)
              && (reads[i].fault.kind == READ_READY_AT || reads[i].fault.kind == READ_LOST_AT || ready_age >= 0 || !line_pending.exists(reads[i].line)
                  || line_pending[reads[i].line] == 0)
              && (ready_id < 0 || reads[i].ready_due < reads[ready_id].ready_due)) begin
            ready_id = i;
          end
        end
      end
      if (!hold_done) begin
        /* verilator unroll_disable */
        for (int i = 0; i < NUM_IDS; i++) begin
          if (writes[i].valid && !writes[i].done_placed && writes[i].done_due <= cycle + 1
              && (writes[i].has_line || writes[i].fault.kind == WRITE_DONE_AT || done_age >= 0)
              && (done_id < 0 || writes[i].done_due < writes[done_id].done_due)) begin
            done_id = i;
          end
        end
      end
      if (ready_id >= 0) begin
        next.ready_valid = 1;
        next.ready_id = 6'(ready_id);
        reads[ready_id].ready_placed = 1;
        if (reads[ready_id].fault.kind == READ_TWO_READY) begin
          inject_beat(16'({6'(ready_id), 1'b1}), cycle + 3);
        end
      end
      if (done_id >= 0) begin
        next.done_valid = 1;
        next.done_id = 6'(done_id);
        writes[done_id].done_placed = 1;
        writes[done_id].valid = 0;
        if (!writes[done_id].credit_given) credits_due++;
        if (writes[done_id].fault.kind == WRITE_TWO_DONE) begin
          inject_beat(16'({6'(done_id), 1'b1, 7'd0}), cycle + 3);
        end
      end
      if (credits_due > 0 && !hold_credit) begin
        next.credit = 1;
        credits_due--;
      end
      if (next != 0) begin
        beat = next;
        beat_valid = 1;
      end
    endfunction

    // One edge: take what transferred, then choose the inputs for the next edge
    function device_drive_t step(port_sample_t s, longint at);
      device_drive_t drive;
      cycle = at;
      observe(s);
      if (!beat_valid) begin
        make_beat();
      end
      if (cmd_stall > 0) begin
        cmd_stall--;
      end else if (random.chance(cmd_stall_percent)) begin
        cmd_stall = random.range(1, 5);
      end
      if (wr_stall > 0) begin
        wr_stall--;
      end else if (random.chance(wr_stall_percent)) begin
        wr_stall = random.range(1, 5);
      end
      drive.cmd_ready = cmd_stall == 0 && !hold_cmd;
      drive.wr_ready = wr_stall == 0 && !hold_wr;
      drive.rsp_valid = beat_valid;
      drive.rsp_event = beat_valid ? beat : '0;
      drive.rd_valid = 0;
      drive.rd_id = '0;
      drive.rd_data = '0;
      if (returns.exists(cycle + 1)) begin
        drive.rd_valid = 1;
        drive.rd_id = returns[cycle + 1].id;
        drive.rd_data = returns[cycle + 1].data;
      end
      return drive;
    endfunction

    function int reads_held();
      int total = 0;
      /* verilator unroll_disable */
      for (int i = 0; i < NUM_IDS; i++) begin
        if (reads[i].valid) total++;
      end
      return total;
    endfunction

    function int writes_held();
      int total = 0;
      /* verilator unroll_disable */
      for (int i = 0; i < NUM_IDS; i++) begin
        if (writes[i].valid) total++;
      end
      return total;
    endfunction

    // Nothing of the device's own is left to send. A READY that the block ignored gets no SEND, so it is dropped.
    function bit quiet();
      /* verilator unroll_disable */
      for (int i = 0; i < NUM_IDS; i++) begin
        if (reads[i].valid && reads[i].ready_given && cycle - reads[i].ready_edge > 1000) begin
          reads[i].valid = 0;
        end
      end
      return reads_held() == 0 && writes_held() == 0 && returns.num() == 0 && extra_beats.size() == 0
             && credits_due == 0 && !beat_valid;
    endfunction
  endclass

  // Request on the control link and its response
  typedef struct {
    logic [3:0] opcode;
    logic [7:0] tag;
    logic [15:0] argument;
    bit has_data;
    logic [63:0] data;
  } request_t;

  typedef struct {
    bit done;
    bit aborted;
    response_header_t header;
    logic [63:0] beats[$];
    longint header_edge;
    longint response_edge;
  } response_t;

  // Control link driver and response monitor
  class pex_control_driver;
    pex_random random;
    int in_gap_percent;
    int out_stall_percent;
    request_t request;
    bit busy;
    int sent_beats;
    response_t response;
    int beats_expected;
    bit header_seen;
    int out_stall;
    logic [7:0] next_tag;
    longint last_header_edge;

    // a second request, sent while the first one's response is still due
    request_t follow;
    bit follow_busy;
    int follow_sent;
    longint follow_header_edge;
    response_t earlier[$];
    bit hold_out;
    int out_allow;

    function new(pex_random source);
      random = source;
      in_gap_percent = 0;
      out_stall_percent = 0;
      follow_busy = 0;
      follow_sent = 0;
      hold_out = 0;
      out_allow = 0;
      busy = 0;
      out_stall = 0;
      next_tag = 8'h11;
      last_header_edge = -1;
      response.done = 0;
      response.aborted = 0;
    endfunction

    function void begin_request(logic [3:0] opcode, logic [15:0] argument, bit has_data, logic [63:0] data);
      request.opcode = opcode;
      request.tag = next_tag;
      next_tag = next_tag + 8'd37;
      request.argument = argument;
      request.has_data = has_data;
      request.data = data;
      sent_beats = 0;
      header_seen = 0;
      beats_expected = 0;
      response.done = 0;
      response.aborted = 0;
      response.beats.delete();
      response.header = '0;
      busy = 1;
    endfunction

    // Queue a request behind the current one. Its beats go out once the current request is sent.
    function void begin_follow(logic [3:0] opcode, logic [15:0] argument, bit has_data, logic [63:0] data);
      follow.opcode = opcode;
      follow.tag = next_tag;
      next_tag = next_tag + 8'd37;
      follow.argument = argument;
      follow.has_data = has_data;
      follow.data = data;
      follow_sent = 0;
      follow_busy = 1;
      earlier.delete();
    endfunction

    // A reset of the block cuts the request and its response
    function void abort();
      follow_busy = 0;
      if (busy) begin
        busy = 0;
        response.aborted = 1;
        response.done = 1;
      end
    endfunction

    function control_drive_t step(port_sample_t s, longint at);
      control_drive_t drive;
      int beats_to_send = request.has_data ? 2 : 1;
      int follow_beats = follow.has_data ? 2 : 1;
      if (busy && sent_beats < beats_to_send && s.in_valid && s.in_ready) begin
        if (sent_beats == 0) begin
          last_header_edge = at;
          response.header_edge = at;
        end
        sent_beats++;
      end else if (follow_busy && s.in_valid && s.in_ready) begin
        if (follow_sent == 0) follow_header_edge = at;
        follow_sent++;
      end
      if (s.out_valid && s.out_ready) begin
        if (out_allow > 0) out_allow--;
        take_response_beat(s.out_data, at);
      end
      drive.in_valid = 0;
      drive.in_data = '0;
      beats_to_send = request.has_data ? 2 : 1;
      follow_beats = follow.has_data ? 2 : 1;
      if (busy && sent_beats < beats_to_send) begin
        if (!(sent_beats > 0 && random.chance(in_gap_percent))) begin
          drive.in_valid = 1;
          drive.in_data = sent_beats == 0 ? header_beat(request) : request.data;
        end
      end else if (follow_busy && follow_sent < follow_beats) begin
        drive.in_valid = 1;
        drive.in_data = follow_sent == 0 ? header_beat(follow) : follow.data;
      end
      if (out_stall > 0) begin
        out_stall--;
      end else if (random.chance(out_stall_percent)) begin
        out_stall = random.range(1, 5);
      end
      drive.out_ready = out_stall == 0 && (!hold_out || out_allow > 0);
      return drive;
    endfunction

    static function logic [63:0] header_beat(request_t item);
      request_header_t header = '0;
      header.opcode = item.opcode;
      header.tag = item.tag;
      header.argument = item.argument;
      return header;
    endfunction

    // The queued request becomes the current one when the response before it is complete
    function void promote_follow();
      earlier.push_back(response);
      request = follow;
      sent_beats = follow_sent;
      header_seen = 0;
      beats_expected = 0;
      response.done = 0;
      response.aborted = 0;
      response.beats.delete();
      response.header = '0;
      response.header_edge = follow_header_edge;
      busy = 1;
      follow_busy = 0;
    endfunction

    function void take_response_beat(logic [63:0] data, longint at);
      if (!busy || sent_beats == 0) begin
        error($sformatf("control: response beat %h with no request waiting", data));
        return;
      end
      if (!header_seen) begin
        response_header_t header = data;
        header_seen = 1;
        response.header = header;
        beats_expected = int'(header.count);
        if (header.opcode != request.opcode || header.tag != request.tag) begin
          error($sformatf("control: response opcode %0d tag %h to request opcode %0d tag %h",
                          header.opcode, header.tag, request.opcode, request.tag));
        end
        if (header.reserved != 0) begin
          error($sformatf("control: response header %h has reserved bits set", data));
        end
        if (header.status != STATUS_OK && header.count != 0) begin
          error($sformatf("control: response with status %0d has %0d data beats", header.status, header.count));
        end
      end else begin
        response.beats.push_back(data);
      end
      if (header_seen && response.beats.size() == beats_expected) begin
        if (request.has_data && sent_beats < 2 && response.header.opcode != 4'(0) && response.header.status != STATUS_BAD_OPCODE) begin
          error("control: response before the request's data beat was taken");
        end
        response.done = 1;
        response.response_edge = at;
        busy = 0;
        if (follow_busy) promote_follow();
      end
    endfunction
  endclass

  typedef struct {
    longint at;
    bit fail;
  } pending_strobe_t;

  // Port rules of the interface, checked at every edge
  class pex_monitor;
    pex_model model;
    pex_registers registers;

    // reset phases
    bit armed;
    bit resetting;
    bit reset_seen;
    longint reset_edge;
    longint release_edge;
    bit live;
    bit just_entered;

    // Edges from rst_n sampled low to the first sample with every output low, and from rst_n sampled high to the
    // edge at which the logic leaves reset. The scan-mode reset sets its own.
    int enter_lag;
    int leave_lag;

    // command rules
    bit have_main;
    longint last_main_edge;
    bit last_main_read;
    bit have_send;
    longint last_send_edge;
    bit start_pending;
    int main_during_start;
    int main_after_stop;

    // checked returns
    pending_strobe_t strobes[$];
    longint latency_max;
    longint strobe_count;
    longint fail_count;

    // measurements
    longint window_first;
    longint window_last;
    longint strobe_first;
    longint strobe_last;
    longint strobes_in_window;
    longint line_first;
    longint line_last;
    longint lines_in_window;
    longint drain_beats;
    longint drain_returns;
    longint last_main_any;
    longint main_gap_max;
    bit track_peaks;
    int peak_reads;
    int peak_writes;
    int peak_ready_queue;
    int min_credits;
    longint writes_by_stream[16];
    longint reads_by_stream[16];
    logic [63:0] read_ids_used;
    logic [63:0] write_ids_used;
    longint watched[logic [35:0]];
    bit check_bursts;
    bit burst_started[16];
    logic [35:0] burst_last[16];
    int burst_run[16];
    longint commands_total;
    longint lines_total;
    longint returns_total;
    longint beats_total;
    longint bank_same;
    longint bank_other;
    int bank_run;
    int bank_run_max;
    longint writes_in_bank_runs;
    bit cmd_valid_seen;
    bit wr_valid_seen;
    longint cmd_waits;
    longint line_waits;
    longint out_waits;
    longint in_waits;
    longint last_return_edge;
    logic [35:0] last_return_line;

    // data pattern of every stream
    logic [63:0] data_state[16];
    bit data_loaded[16];
    bit data_hold;
    int line_streams[$];
    logic [63:0] line_words[$];
    longint data_lines_checked;

    // lines used since the last sweep began
    logic [WINDOW_LINES-1:0] offsets_read;
    logic [WINDOW_LINES-1:0] offsets_written;

    function new(pex_model transactions, pex_registers file);
      model = transactions;
      registers = file;
      armed = 0;
      resetting = 0;
      reset_seen = 0;
      reset_edge = 0;
      release_edge = 0;
      live = 0;
      just_entered = 0;
      enter_lag = 3;
      leave_lag = 3;
      have_main = 0;
      have_send = 0;
      last_main_edge = 0;
      last_send_edge = 0;
      last_main_read = 0;
      start_pending = 0;
      main_during_start = 0;
      main_after_stop = 0;
      latency_max = 0;
      strobe_count = 0;
      fail_count = 0;
      window_first = -1;
      window_last = -1;
      strobe_first = -1;
      strobe_last = -1;
      strobes_in_window = 0;
      line_first = -1;
      line_last = -1;
      lines_in_window = 0;
      drain_beats = 0;
      drain_returns = 0;
      last_main_any = 0;
      main_gap_max = 0;
      track_peaks = 0;
      peak_reads = 0;
      peak_writes = 0;
      peak_ready_queue = 0;
      min_credits = 1000;
      read_ids_used = '0;
      write_ids_used = '0;
      check_bursts = 0;
      restart_bursts();
      commands_total = 0;
      lines_total = 0;
      returns_total = 0;
      beats_total = 0;
      bank_same = 0;
      bank_other = 0;
      bank_run = 0;
      bank_run_max = 0;
      writes_in_bank_runs = 0;
      cmd_valid_seen = 0;
      wr_valid_seen = 0;
      cmd_waits = 0;
      line_waits = 0;
      out_waits = 0;
      in_waits = 0;
      last_return_edge = -100;
      last_return_line = '0;
      data_lines_checked = 0;
      data_hold = 0;
      offsets_read = '0;
      offsets_written = '0;
      /* verilator unroll_disable */
      for (int i = 0; i < 16; i++) begin
        writes_by_stream[i] = 0;
        reads_by_stream[i] = 0;
        data_loaded[i] = 0;
        data_state[i] = '0;
      end
    endfunction

    // Advance the 64-bit xorshift of the data pattern by one write
    static function logic [63:0] next_data(logic [63:0] state);
      logic [63:0] x = state;
      x ^= x << 13;
      x ^= x >> 7;
      x ^= x << 17;
      return x;
    endfunction

    // START reloads every stream's data LFSR from its seed
    function void reload_data();
      /* verilator unroll_disable */
      for (int i = 0; i < 16; i++) begin
        data_state[i] = registers.data_seed[i];
        data_loaded[i] = 1;
      end
    endfunction

    // Lines and commands that a reset parted are never paired
    function void forget_lines();
      line_streams.delete();
      line_words.delete();
      /* verilator unroll_disable */
      for (int i = 0; i < 16; i++) data_loaded[i] = 0;
    endfunction

    // Word 0 of each write line is its stream's data LFSR state, one step per write in command order
    function void pair_data();
      while (!data_hold && line_streams.size() > 0 && line_words.size() > 0) begin
        int stream = line_streams.pop_front();
        logic [63:0] word = line_words.pop_front();
        if (!data_loaded[stream]) continue;
        data_lines_checked++;
        if (word != data_state[stream]) begin
          error($sformatf("stream %0d write line word 0 is %h, expected data LFSR state %h", stream, word,
                          data_state[stream]));
          data_state[stream] = word;
        end
        data_state[stream] = next_data(data_state[stream]);
      end
    endfunction

    function void restart_bursts();
      /* verilator unroll_disable */
      for (int i = 0; i < 16; i++) begin
        burst_started[i] = 0;
        burst_run[i] = 0;
      end
    endfunction

    // Writes of a stream come in bursts of consecutive lines of its part, wrapping inside the part
    function void check_burst(int stream, logic [35:0] line);
      int part = registers.part_lines();
      int length = int'(registers.stream_mix[stream][19:16]) + 1;
      logic [35:0] base = registers.window_base + 36'(stream * part);
      logic [35:0] next = base + 36'((int'(burst_last[stream] - base) + 1) % part);
      if (burst_started[stream] && line == next) begin
        burst_run[stream]++;
        return;
      end
      if (burst_started[stream] && burst_run[stream] % length != 0) begin
        error($sformatf("stream %0d left its burst of %0d lines after %0d lines, at line %h instead of %h", stream, length,
                        burst_run[stream], line, next));
      end
      burst_started[stream] = 1;
      burst_run[stream] = 1;
      burst_last[stream] = line;
    endfunction

    function bit in_window(longint at);
      return window_first >= 0 && at >= window_first && (window_last < 0 || at <= window_last);
    endfunction

    // Reset phases: ports live up to edge E1 + 2, low from E1 + 3 to R1 + 3
    function void track_reset(port_sample_t s, longint at);
      just_entered = 0;
      if (!s.rst_n && !reset_seen) begin
        reset_seen = 1;
        reset_edge = at;
        release_edge = -1;
      end
      if (reset_seen && s.rst_n && release_edge < 0) begin
        release_edge = at;
      end
      if (reset_seen && !resetting && at == reset_edge + enter_lag) begin
        resetting = 1;
        armed = 1;
      end
      if (resetting && release_edge >= 0 && at == release_edge + leave_lag + 1) begin
        resetting = 0;
        reset_seen = 0;
      end
      live = armed && !resetting;
    endfunction

    function void check_low(port_sample_t s, longint at);
      if (s.cmd_valid || s.wr_valid || s.rd_ready || s.rsp_ready || s.in_ready || s.out_valid || s.check_valid) begin
        error($sformatf("reset: an output is high at edge %0d (rst_n sampled low at %0d): cmd_valid=%0d wr_valid=%0d rd_ready=%0d rsp_ready=%0d ctl_in_ready=%0d ctl_out_valid=%0d ctl_check_valid=%0d",
                        at, reset_edge, s.cmd_valid, s.wr_valid, s.rd_ready, s.rsp_ready, s.in_ready, s.out_valid, s.check_valid));
      end
    endfunction

    // Events of one edge, in the order the block takes them
    function void step(port_sample_t s, longint at);
      bit was_resetting = resetting;
      track_reset(s, at);
      if (!armed) begin
        return;
      end
      if (resetting) begin
        if (!was_resetting) begin
          just_entered = 1;
          enter_reset(at - 1);
        end
        check_low(s, at);
        if (release_edge >= 0 && at == release_edge + leave_lag) begin
          model.leave_reset(at);
          have_main = 0;
          have_send = 0;
          start_pending = 0;
        end
        return;
      end
      if (release_edge >= 0 && at == release_edge + leave_lag + 1 && (!s.in_ready || !s.rd_ready || !s.rsp_ready)) begin
        error($sformatf("reset: ctl_in_ready=%0d phy_rd_ready=%0d phy_rsp_ready=%0d in the first cycle after reset (edge %0d)",
                        s.in_ready, s.rd_ready, s.rsp_ready, at));
      end else if (!model.in_reset && (!s.rd_ready || !s.rsp_ready)) begin
        error($sformatf("phy_rd_ready=%0d phy_rsp_ready=%0d outside reset", s.rd_ready, s.rsp_ready));
      end
      cmd_valid_seen = s.cmd_valid;
      wr_valid_seen = s.wr_valid;
      if (s.cmd_valid && !s.cmd_ready) cmd_waits++;
      if (s.wr_valid && !s.wr_ready) line_waits++;
      if (s.out_valid && !s.out_ready) out_waits++;
      if (s.in_valid && !s.in_ready) in_waits++;
      model.begin_cycle(at);
      if (s.rd_valid && s.rd_ready) begin
        take_return(s, at);
      end
      if (s.rsp_valid && s.rsp_ready) begin
        beats_total++;
        if (model.draining) drain_beats++;
        model.response(at, s.rsp_event);
      end
      if (s.cmd_valid && s.cmd_ready) begin
        take_command(s.cmd_data, at);
      end
      if (s.wr_valid && s.wr_ready) begin
        take_line(s.wr_data, at);
      end
      check_strobe(s, at);
      model.end_of_cycle(at);
      if (model.ready_queue.size() > peak_ready_queue) peak_ready_queue = model.ready_queue.size();
      if (!model.draining && model.credits < min_credits) min_credits = model.credits;
      if (track_peaks) begin
        int reads = model.reads_outstanding();
        int writes = model.writes_outstanding();
        if (reads > peak_reads) peak_reads = reads;
        if (writes > peak_writes) peak_writes = writes;
      end
      if (model.running && at - last_main_any > main_gap_max) begin
        main_gap_max = at - last_main_any;
      end
    endfunction

    // The logic is in reset from the edge after E1 + 2
    function void enter_reset(longint at);
      pending_strobe_t kept[$];
      model.enter_reset(at);
      forget_lines();
      foreach (strobes[i]) begin
        if (strobes[i].at + CHECK_LATENCY + 1 <= at) kept.push_back(strobes[i]);
      end
      strobes = kept;
    endfunction

    function void take_return(port_sample_t s, longint at);
      return_outcome_t outcome;
      returns_total++;
      if (model.draining) drain_returns++;
      if (s.rd_id[7:6] == 0 && model.send_queue.size() > 0 && model.send_queue[0].id == int'(s.rd_id)) begin
        logic [35:0] line = model.reads[s.rd_id[5:0]].line;
        if (at == last_return_edge + 1 && line[1:0] == last_return_line[1:0]) begin
          bank_run++;
        end else begin
          bank_run = 1;
        end
        if (bank_run > bank_run_max) bank_run_max = bank_run;
        last_return_edge = at;
        last_return_line = line;
      end
      outcome = model.return_line(at, s.rd_id, s.rd_data);
      if (outcome.strobe) begin
        pending_strobe_t item;
        item.at = at;
        item.fail = outcome.fail;
        strobes.push_back(item);
      end
    endfunction

    // ctl_check_valid is registered at the sixth edge after the return, so it is sampled at the seventh
    function void check_strobe(port_sample_t s, longint at);
      while (strobes.size() > 0 && strobes[0].at + CHECK_LATENCY + 1 < at) begin
        error($sformatf("no ctl_check_valid for the return at edge %0d", strobes[0].at));
        void'(strobes.pop_front());
      end
      if (!s.check_valid) begin
        return;
      end
      if (strobes.size() == 0) begin
        error("ctl_check_valid with no return to answer");
        return;
      end
      begin
        pending_strobe_t item = strobes.pop_front();
        longint latency = at - item.at - 1;
        if (latency > latency_max) latency_max = latency;
        if (latency != CHECK_LATENCY) begin
          error($sformatf("ctl_check_valid for the return at edge %0d after %0d cycles, not %0d", item.at, latency, CHECK_LATENCY));
        end
        if (s.check_fail != item.fail) begin
          error($sformatf("ctl_check_fail=%0d for the return at edge %0d, expected %0d", s.check_fail, item.at, item.fail));
        end
        strobe_count++;
        if (s.check_fail) fail_count++;
        if (in_window(at)) begin
          if (strobe_first < 0) strobe_first = at;
          strobe_last = at;
          strobes_in_window++;
        end
      end
    endfunction

    function void take_command(logic [63:0] data, longint at);
      command_beat_t beat = data;
      string problem;
      commands_total++;
      if (beat.reserved != 0) begin
        error($sformatf("command beat %h has reserved bits set", data));
      end
      if (beat.opcode == OP_NONE && (beat.id != 0 || beat.line != 0 || beat.stream != 0)) begin
        error($sformatf("command beat %h without a main command has main fields set", data));
      end
      if (!beat.send && beat.send_id != 0) begin
        error($sformatf("command beat %h without a SEND has send_id set", data));
      end
      if (beat.opcode == OP_NONE && !beat.send) begin
        error($sformatf("command beat %h carries nothing", data));
      end
      if (beat.send) begin
        if (have_send && at - last_send_edge < registers.send_spacing) begin
          error($sformatf("SEND %0d edges after the last one, send_spacing is %0d", at - last_send_edge, registers.send_spacing));
        end
        have_send = 1;
        last_send_edge = at;
      end
      if (beat.opcode != OP_NONE) begin
        check_main(beat, at);
      end
      problem = model.command(at, data);
      if (problem != "") begin
        error(problem);
      end
    endfunction

    function void check_main(command_beat_t beat, longint at);
      bit is_read = beat.opcode == OP_XREAD;
      int stream = int'(beat.stream);
      logic [35:0] offset = beat.line - registers.window_base;
      int part = registers.part_lines();
      if (have_main) begin
        longint gap = at - last_main_edge;
        longint least = registers.cmd_spacing + (is_read != last_main_read ? registers.turnaround : 0);
        if (gap < least) begin
          error($sformatf("%s %0d edges after the last main command (%s), at least %0d required",
                          is_read ? "XREAD" : "write", gap, last_main_read ? "XREAD" : "write", least));
        end
      end
      if (watched.exists(beat.line) && watched[beat.line] < 0) begin
        watched[beat.line] = at;
      end
      have_main = 1;
      last_main_edge = at;
      last_main_read = is_read;
      last_main_any = at;
      if (model.draining || model.in_reset) begin
        error("main command during the drain");
      end else if (!model.running) begin
        if (start_pending) begin
          main_during_start++;
        end else begin
          main_after_stop++;
          if (main_after_stop > 2) begin
            error("main command issued after STOP");
          end
        end
      end
      if (stream >= registers.streams || !registers.stream_enable[stream]) begin
        error($sformatf("main command from stream %0d, which is not enabled", stream));
      end else if (offset >= 36'(WINDOW_LINES) || int'(offset) / part != stream) begin
        error($sformatf("stream %0d issued line %h, outside its part of the window", stream, beat.line));
      end else begin
        logic [19:0] mix = registers.stream_mix[stream];
        if (is_read && mix[7:0] == 0) begin
          error($sformatf("stream %0d issued XREAD with a read threshold of 0", stream));
        end
        if (beat.opcode == OP_PWRITE && mix[15:8] == 0 && mix[7:0] == 0) begin
          error($sformatf("stream %0d issued PWRITE with a PWRITE threshold of 0", stream));
        end
      end
      if (check_bursts && !is_read && stream < 16) begin
        check_burst(stream, beat.line);
        burst_last[stream] = beat.line;
      end
      if (offset < 36'(WINDOW_LINES)) begin
        if (is_read) offsets_read[offset[9:0]] = 1;
        else offsets_written[offset[9:0]] = 1;
      end
      if (is_read) begin
        reads_by_stream[stream & 15]++;
        read_ids_used[beat.id] = 1;
      end else begin
        writes_by_stream[stream & 15]++;
        write_ids_used[beat.id] = 1;
        line_streams.push_back(stream & 15);
        pair_data();
        if (at - last_return_edge <= 3) begin
          if (offset[1:0] == 2'(last_return_line - registers.window_base)) bank_same++;
          else bank_other++;
          if (bank_run >= 4 && at - last_return_edge <= 1) writes_in_bank_runs++;
        end
      end
    endfunction

    function void take_line(logic [575:0] line, longint at);
      logic [63:0] code = line_ecc(line[511:0]);
      logic [63:0] state = line[63:0];
      lines_total++;
      if (code != line[575:512]) begin
        error($sformatf("write line ECC %h, expected %h", line[575:512], code));
      end

      // Check the data pattern: word k is the LFSR state XOR the state rotated left by 8k + 1
      /* verilator unroll_disable */
      for (int k = 1; k < 8; k++) begin
        logic [63:0] rotated = (state << (8 * k + 1)) | (state >> (63 - 8 * k));
        if (line[64 * k +: 64] != (state ^ rotated)) begin
          error($sformatf("write line word %0d is %h, expected %h from word 0 %h", k, line[64 * k +: 64], state ^ rotated,
                          state));
          break;
        end
      end
      if (model.draining || model.in_reset) begin
        error("write line during the drain");
      end
      model.write_line(line);
      line_words.push_back(state);
      pair_data();
      if (in_window(at)) begin
        if (line_first < 0) line_first = at;
        line_last = at;
        lines_in_window++;
      end
    endfunction

    // After STOP and idle: every command has its write line and nothing is outstanding
    function void check_idle();
      if (model.pending_commands.size() != 0 || model.pending_lines.size() != 0) begin
        error($sformatf("idle with %0d write commands and %0d write lines unpaired",
                        model.pending_commands.size(), model.pending_lines.size()));
      end
      if (model.reads_outstanding() != 0 || model.writes_outstanding() != 0 || model.send_queue.size() != 0) begin
        error($sformatf("idle with %0d reads, %0d writes and %0d SENDs outstanding",
                        model.reads_outstanding(), model.writes_outstanding(), model.send_queue.size()));
      end
    endfunction
  endclass

endpackage
