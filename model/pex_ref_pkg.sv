// Portofino-PEX reference model

package pex_ref_pkg;

  // sizes
  localparam int NUM_IDS = 64;
  localparam int WINDOW_LINES = 1024;
  localparam int LOG_DEPTH = 256;
  localparam int LOG_QUEUE_DEPTH = 4;
  localparam int SCAN_CYCLES = 256;
  localparam int CHECK_LATENCY = 6;
  localparam longint TIME_MASK = 64'hff_ffff;

  // command beat
  localparam logic [1:0] OP_NONE = 2'd0;
  localparam logic [1:0] OP_XREAD = 2'd1;
  localparam logic [1:0] OP_XWRITE = 2'd2;
  localparam logic [1:0] OP_PWRITE = 2'd3;

  typedef struct packed {
    logic [8:0] reserved;
    logic [5:0] send_id;
    logic send;
    logic [3:0] stream;
    logic [35:0] line;
    logic [5:0] id;
    logic [1:0] opcode;
  } command_beat_t;

  // response beat
  typedef struct packed {
    logic alert;
    logic credit;
    logic [5:0] done_id;
    logic done_valid;
    logic [5:0] ready_id;
    logic ready_valid;
  } response_beat_t;

  // control link
  localparam logic [3:0] CTL_WRITE = 4'd1;
  localparam logic [3:0] CTL_READ = 4'd2;
  localparam logic [3:0] CTL_START = 4'd3;
  localparam logic [3:0] CTL_STOP = 4'd4;
  localparam logic [3:0] CTL_LOG_READ = 4'd5;
  localparam logic [3:0] CTL_SNAPSHOT = 4'd6;
  localparam logic [3:0] CTL_CLEAR_ID = 4'd7;
  localparam logic [3:0] CTL_PEER_CLEAN = 4'd8;

  localparam logic [3:0] STATUS_OK = 4'd0;
  localparam logic [3:0] STATUS_REFUSED = 4'd1;
  localparam logic [3:0] STATUS_BAD_ADDRESS = 4'd2;
  localparam logic [3:0] STATUS_BAD_OPCODE = 4'd3;
  localparam logic [3:0] STATUS_NOT_READY = 4'd4;
  localparam logic [3:0] STATUS_BAD_ARGUMENT = 4'd5;

  typedef struct packed {
    logic [3:0] opcode;
    logic [7:0] tag;
    logic [35:0] reserved;
    logic [15:0] argument;
  } request_header_t;

  typedef struct packed {
    logic [3:0] opcode;
    logic [7:0] tag;
    logic [3:0] status;
    logic [31:0] reserved;
    logic [15:0] count;
  } response_header_t;

  // registers
  localparam logic [15:0] REG_IDENT = 16'h0000;
  localparam logic [15:0] REG_STATUS = 16'h0001;
  localparam logic [15:0] REG_WINDOW_BASE = 16'h0010;
  localparam logic [15:0] REG_SEND_LATENCY = 16'h0011;
  localparam logic [15:0] REG_SPACING = 16'h0012;
  localparam logic [15:0] REG_READY_WINDOW = 16'h0013;
  localparam logic [15:0] REG_DONE_WINDOW = 16'h0014;
  localparam logic [15:0] REG_CREDIT_FULL = 16'h0015;
  localparam logic [15:0] REG_DRAIN_CYCLES = 16'h0016;
  localparam logic [15:0] REG_STREAM_ENABLE = 16'h0017;
  localparam logic [15:0] REG_STREAM_MIX = 16'h0020;
  localparam logic [15:0] REG_STREAM_ADDR_SEED = 16'h0030;
  localparam logic [15:0] REG_STREAM_DATA_SEED = 16'h0040;
  localparam logic [15:0] REG_MASK_FIRST = 16'h0080;
  localparam logic [15:0] REG_COUNTER = 16'h0100;
  localparam logic [31:0] IDENT_CODE = 32'h5045_5831;

  localparam int STATUS_RUNNING = 0;
  localparam int STATUS_IDLE = 1;
  localparam int STATUS_DRAINING = 2;
  localparam int STATUS_PEER_CLEAN = 3;
  localparam int STATUS_LOG_NOT_EMPTY = 4;

  typedef enum int {KIND_NONE, KIND_RO, KIND_RW, KIND_TEST} register_kind_t;

  // counters
  localparam int NUM_COUNTERS = 16;
  localparam int CNT_XREAD = 0;
  localparam int CNT_XWRITE = 1;
  localparam int CNT_PWRITE = 2;
  localparam int CNT_SEND = 3;
  localparam int CNT_CHECKED = 4;
  localparam int CNT_FAILED = 5;
  localparam int CNT_CONVERTED = 6;
  localparam int CNT_READY = 7;
  localparam int CNT_DONE = 8;
  localparam int CNT_LOGGED = 9;
  localparam int CNT_DROPPED = 10;
  localparam int CNT_READ_TIMEOUT = 11;
  localparam int CNT_WRITE_TIMEOUT = 12;
  localparam int CNT_MISSING = 13;
  localparam int CNT_DRAIN_EVENTS = 14;
  localparam int CNT_DRAIN_RETURNS = 15;

  // error record
  localparam logic [3:0] SRC_RETURN = 4'd1;
  localparam logic [3:0] SRC_RESPONSE = 4'd2;
  localparam logic [3:0] SRC_READ_TIMEOUT = 4'd3;
  localparam logic [3:0] SRC_WRITE_TIMEOUT = 4'd4;
  localparam logic [3:0] SRC_MISSING = 4'd5;

  localparam int FLAG_MISCOMPARE = 0;
  localparam int FLAG_ECC_SINGLE = 1;
  localparam int FLAG_ECC_DOUBLE = 2;
  localparam int FLAG_LATENCY = 3;
  localparam int FLAG_READY_EARLY = 4;
  localparam int FLAG_READY_LATE = 5;
  localparam int FLAG_NO_SEND = 6;
  localparam int FLAG_BAD_ID = 7;

  localparam int FLAG_UNEXPECTED_READY = 0;
  localparam int FLAG_UNEXPECTED_DONE = 1;
  localparam int FLAG_DONE_EARLY = 2;
  localparam int FLAG_DONE_LATE = 3;
  localparam int FLAG_CREDIT_OVERFLOW = 4;
  localparam int FLAG_ALERT = 5;

  typedef struct packed {
    logic [63:0] detail;
    logic [1:0] reserved;
    logic [7:0] single;
    logic [23:0] stamp;
    logic [9:0] offset;
    logic [7:0] id;
    logic [7:0] flags;
    logic [3:0] source;
  } record_t;

  // error reporting
  longint now = 0;
  int error_count = 0;
  string first_error = "";

  function automatic void error(string text);
    error_count++;
    if (error_count == 1) begin
      first_error = text;
    end
    if (error_count <= 40) begin
      $display("ERROR @%0d: %s", now, text);
    end
  endfunction

  function automatic string flag_names(logic [3:0] source, logic [7:0] flags);
    string return_names[8] = '{"miscompare", "ecc_single", "ecc_double", "latency", "ready_early", "ready_late", "no_send", "bad_id"};
    string response_names[8] = '{"unexpected_ready", "unexpected_done", "done_early", "done_late", "credit_overflow", "alert", "bit6", "bit7"};
    string text = "";
    for (int i = 0; i < 8; i++) begin
      if (flags[i]) begin
        text = {text, text == "" ? "" : "+", source == SRC_RETURN ? return_names[i] : response_names[i]};
      end
    end
    return text;
  endfunction

  function automatic string record_text(record_t record);
    return $sformatf("src=%0d flags=%02h id=%02h offset=%0d time=%06h single=%02h rsv=%0d detail=%016h",
                     record.source, record.flags, record.id, record.offset, record.stamp, record.single,
                     record.reserved, record.detail);
  endfunction

  // ECC code positions: data bits fill the positions that are not powers of two
  function automatic int data_position(int bit_index);
    int position = bit_index + 1;
    for (int i = 0; i < 7; i++) begin
      if ((1 << i) <= position) position++;
    end
    return position;
  endfunction

  function automatic logic [7:0] ecc_encode(logic [63:0] data);
    logic [6:0] check = '0;
    logic [7:0] code;
    // Loops carry unroll_disable because Verilator, unrolling them, takes many minutes to compile the bench.
    /* verilator unroll_disable */
    for (int j = 0; j < 64; j++) begin
      if (data[j]) begin
        check ^= 7'(data_position(j));
      end
    end
    code[6:0] = check;
    code[7] = ^data ^ ^check;
    return code;
  endfunction

  function automatic logic [63:0] line_ecc(logic [511:0] data);
    logic [63:0] code;
    /* verilator unroll_disable */
    for (int k = 0; k < 8; k++) begin
      code[8*k +: 8] = ecc_encode(data[64*k +: 64]);
    end
    return code;
  endfunction

  typedef struct {
    logic [63:0] data;
    bit single;
    bit double;
  } ecc_result_t;

  // Decode one word. A double error leaves the data as received.
  function automatic ecc_result_t ecc_decode(logic [63:0] data, logic [7:0] code);
    ecc_result_t result;
    logic [6:0] syndrome = code[6:0];
    logic parity = ^data ^ ^code;
    int target;
    result.data = data;
    result.single = 0;
    result.double = 0;
    /* verilator unroll_disable */
    for (int j = 0; j < 64; j++) begin
      if (data[j]) begin
        syndrome ^= 7'(data_position(j));
      end
    end
    if (syndrome == 0 && parity) begin
      result.single = 1;
    end else if (syndrome != 0 && (!parity || syndrome > 71)) begin
      result.double = 1;
    end else if (syndrome != 0) begin
      result.single = 1;
      target = -1;
      /* verilator unroll_disable */
      for (int j = 0; j < 64; j++) begin
        if (data_position(j) == int'(syndrome)) begin
          target = j;
        end
      end
      if (target >= 0) begin
        result.data[target] = ~data[target];
      end
    end
    return result;
  endfunction

  // Register file
  class pex_registers;
    int streams;
    logic [35:0] window_base;
    int send_latency;
    int cmd_spacing;
    int turnaround;
    int send_spacing;
    longint ready_min;
    longint ready_max;
    longint done_min;
    longint done_max;
    int credit_full;
    longint drain_cycles;
    logic [15:0] stream_enable;
    logic [19:0] stream_mix[16];
    logic [31:0] addr_seed[16];
    logic [63:0] data_seed[16];

    function new(int count);
      streams = count;
      reset();
    endfunction

    function void reset();
      window_base = '0;
      send_latency = 16;
      cmd_spacing = 1;
      turnaround = 0;
      send_spacing = 1;
      ready_min = 0;
      ready_max = 4096;
      done_min = 0;
      done_max = 4096;
      credit_full = 32;
      drain_cycles = 8192;
      stream_enable = 16'((32'd1 << streams) - 1);
      /* verilator unroll_disable */
      for (int s = 0; s < 16; s++) begin
        stream_mix[s] = {4'd0, 8'd64, 8'd128};
        addr_seed[s] = 32'(s + 1);
        data_seed[s] = 64'(s + 1);
      end
    endfunction

    function int part_lines();
      int lines = WINDOW_LINES;
      while (lines * streams > WINDOW_LINES) begin
        lines = lines / 2;
      end
      return lines;
    endfunction

    function register_kind_t kind(logic [15:0] address);
      if (address == REG_IDENT || address == REG_STATUS) return KIND_RO;
      if (address >= REG_COUNTER && address < REG_COUNTER + NUM_COUNTERS) return KIND_RO;
      if (address == REG_DRAIN_CYCLES) return KIND_RW;
      if (address >= REG_WINDOW_BASE && address <= REG_STREAM_ENABLE) return KIND_TEST;
      if (address >= REG_STREAM_MIX && address < REG_STREAM_MIX + 16'(streams)) return KIND_TEST;
      if (address >= REG_STREAM_ADDR_SEED && address < REG_STREAM_ADDR_SEED + 16'(streams)) return KIND_TEST;
      if (address >= REG_STREAM_DATA_SEED && address < REG_STREAM_DATA_SEED + 16'(streams)) return KIND_TEST;
      return KIND_NONE;
    endfunction

    static function longint clamp(longint value, longint low, longint high);
      if (value < low) return low;
      if (value > high) return high;
      return value;
    endfunction

    // Store a write as the block does, every field at the nearest end of its range
    function void write(logic [15:0] address, logic [63:0] value);
      case (address)
        REG_WINDOW_BASE: window_base = {value[35:10], 10'd0};
        REG_SEND_LATENCY: send_latency = int'(clamp(longint'(value[7:0]), 2, 255));
        REG_SPACING: begin
          cmd_spacing = int'(clamp(longint'(value[3:0]), 1, 15));
          turnaround = int'(value[11:8]);
          send_spacing = int'(clamp(longint'(value[19:16]), 1, 15));
        end
        REG_READY_WINDOW: begin
          ready_min = longint'(value[22:0]);
          ready_max = longint'(value[54:32]);
        end
        REG_DONE_WINDOW: begin
          done_min = longint'(value[22:0]);
          done_max = longint'(value[54:32]);
        end
        REG_CREDIT_FULL: credit_full = int'(clamp(longint'(value[6:0]), 1, 64));
        REG_DRAIN_CYCLES: drain_cycles = longint'(value[23:0]);
        REG_STREAM_ENABLE: stream_enable = value[15:0] & 16'((32'd1 << streams) - 1);
        default: begin
          if (address >= REG_STREAM_MIX && address < REG_STREAM_MIX + 16) stream_mix[address[3:0]] = value[19:0];
          if (address >= REG_STREAM_ADDR_SEED && address < REG_STREAM_ADDR_SEED + 16) begin
            addr_seed[address[3:0]] = value[31:0] == 0 ? 32'd1 : value[31:0];
          end
          if (address >= REG_STREAM_DATA_SEED && address < REG_STREAM_DATA_SEED + 16) begin
            data_seed[address[3:0]] = value == 0 ? 64'd1 : value;
          end
        end
      endcase
    endfunction

    // Value read back from a configuration register
    function logic [63:0] read(logic [15:0] address);
      logic [63:0] value = '0;
      case (address)
        REG_IDENT: value = {IDENT_CODE, 28'd0, 4'(streams)};
        REG_WINDOW_BASE: value[35:0] = window_base;
        REG_SEND_LATENCY: value[7:0] = 8'(send_latency);
        REG_SPACING: begin
          value[3:0] = 4'(cmd_spacing);
          value[11:8] = 4'(turnaround);
          value[19:16] = 4'(send_spacing);
        end
        REG_READY_WINDOW: begin
          value[22:0] = 23'(ready_min);
          value[54:32] = 23'(ready_max);
        end
        REG_DONE_WINDOW: begin
          value[22:0] = 23'(done_min);
          value[54:32] = 23'(done_max);
        end
        REG_CREDIT_FULL: value[6:0] = 7'(credit_full);
        REG_DRAIN_CYCLES: value[23:0] = 24'(drain_cycles);
        REG_STREAM_ENABLE: value[15:0] = stream_enable;
        default: begin
          if (address >= REG_STREAM_MIX && address < REG_STREAM_MIX + 16) value[19:0] = stream_mix[address[3:0]];
          if (address >= REG_STREAM_ADDR_SEED && address < REG_STREAM_ADDR_SEED + 16) value[31:0] = addr_seed[address[3:0]];
          if (address >= REG_STREAM_DATA_SEED && address < REG_STREAM_DATA_SEED + 16) value = data_seed[address[3:0]];
        end
      endcase
      return value;
    endfunction
  endclass

  // Expected record, with the edges that its time fields may name
  typedef struct {
    record_t record;
    longint first_edge;
    longint last_edge;
    longint detail_edge;
    int group;
    int branch;
    bit logged;
    bit matched;
    string what;
  } expected_record_t;

  // Outcome of one return
  typedef struct {
    bit strobe;
    bit fail;
    record_t record;
  } return_outcome_t;

  typedef enum int {READ_FREE, READ_WAITING, READ_LATE, READ_READY, READ_TENTATIVE, READ_SENT, READ_HELD} read_state_t;
  typedef enum int {WRITE_FREE, WRITE_WAITING, WRITE_LATE, WRITE_UNSURE, WRITE_HELD} write_state_t;

  typedef struct {
    read_state_t state;
    longint issue;
    longint ready;
    logic [35:0] line;
    int stream;
    longint write_serial;
    logic [15:0] ready_beat;
  } read_entry_t;

  typedef struct {
    write_state_t state;
    longint issue;
    logic [35:0] line;
    int group;
  } write_entry_t;

  typedef struct {
    int id;
    longint arrival;
    bit tentative;
  } ready_item_t;

  typedef struct {
    int id;
    longint send_edge;
  } send_item_t;

  typedef struct {
    longint serial;
    logic [35:0] line;
  } write_command_t;

  typedef struct {
    longint entry_edge;
    int index;
  } queued_record_t;

  // Transaction model of the block as seen at its ports
  class pex_model;
    pex_registers registers;

    // epoch state
    bit in_reset;
    bit draining;
    bit running;
    longint release_edge;
    longint time_base;
    bit time_base_known;

    // transactions
    read_entry_t reads[NUM_IDS];
    write_entry_t writes[NUM_IDS];
    ready_item_t ready_queue[$];
    send_item_t send_queue[$];
    int credits;

    // SENDs of the drain, by read ID: the edge of their data time
    longint drain_send_due[int];

    // shadow copy, filled from the write lines in command order
    write_command_t pending_commands[$];
    logic [511:0] pending_lines[$];
    longint write_serial;
    longint line_serial[logic [35:0]];
    longint line_data_serial[logic [35:0]];
    logic [511:0] line_data[logic [35:0]];
    longint line_written[logic [35:0]];
    bit line_busy[logic [35:0]];
    longint first_writes_total;

    // counters and log
    longint counters[NUM_COUNTERS];
    longint alternative_counters[int][2][NUM_COUNTERS];
    expected_record_t expected[$];
    int log_entries;
    int return_writes[longint];
    queued_record_t log_queue[$];
    int next_group;
    int group_branch[int];
    int last_return_match;
    int records_seen[string];

    // expected check strobes, by the cycle at which they are sampled
    bit strobe_fail[longint];

    function new(pex_registers file);
      registers = file;
      write_serial = 0;
      next_group = 1;
      release_edge = 0;
      time_base = 0;
      clear_epoch();
    endfunction

    function void clear_epoch();
      in_reset = 1;
      draining = 0;
      running = 0;
      time_base_known = 0;
      /* verilator unroll_disable */
      for (int i = 0; i < NUM_IDS; i++) begin
        reads[i].state = READ_FREE;
        reads[i].issue = 0;
        writes[i].state = WRITE_FREE;
        writes[i].issue = 0;
        writes[i].group = 0;
      end
      ready_queue.delete();
      send_queue.delete();
      drain_send_due.delete();
      pending_commands.delete();
      pending_lines.delete();
      line_busy.delete();
      line_written.delete();
      credits = 0;
      first_writes_total = 0;
      last_return_match = -1;
      /* verilator unroll_disable */
      for (int n = 0; n < NUM_COUNTERS; n++) begin
        counters[n] = 0;
      end
      alternative_counters.delete();
      group_branch.delete();
      expected.delete();
      log_entries = 0;
      return_writes.delete();
      log_queue.delete();
    endfunction

    // The logic enters reset after the given cycle
    function void enter_reset(longint cycle);
      longint late[$];
      clear_epoch();
      registers.reset();
      foreach (strobe_fail[key]) begin
        if (key > cycle) late.push_back(key);
      end
      foreach (late[i]) begin
        strobe_fail.delete(late[i]);
      end
    endfunction

    // The logic leaves reset at the given cycle and drains
    function void leave_reset(longint cycle);
      in_reset = 0;
      draining = 1;
      release_edge = cycle;
    endfunction

    function void end_drain();
      if (ready_queue.size() != 0) begin
        error($sformatf("the drain ended with %0d READYs unanswered", ready_queue.size()));
      end
      ready_queue.delete();
      drain_send_due.delete();
      draining = 0;
      credits = registers.credit_full;
    endfunction

    // A new test starts with every line unwritten; lines written after the START request stay written
    function void start(longint cycle);
      logic [35:0] old[$];
      running = 1;
      foreach (line_written[line]) begin
        if (line_written[line] < cycle) old.push_back(line);
      end
      foreach (old[i]) begin
        line_written.delete(old[i]);
      end
    endfunction

    function void stop();
      running = 0;
    endfunction

    // A PEER_CLEAN puts the write lines in step with the commands again
    function void peer_clean();
      pending_commands.delete();
      pending_lines.delete();
    endfunction

    function longint block_time(longint cycle);
      return (cycle - time_base) & TIME_MASK;
    endfunction

    function logic [9:0] offset_of(logic [35:0] line);
      return 10'(line - registers.window_base);
    endfunction

    // records and the log port
    function void add_record(record_t record, longint first_edge, longint last_edge, longint detail_edge, string what,
                             int group = 0, int branch = 0, longint queue_edge = -1);
      expected_record_t entry;
      entry.record = record;
      entry.first_edge = first_edge;
      entry.last_edge = last_edge;
      entry.detail_edge = detail_edge;
      entry.group = group;
      entry.branch = branch;
      entry.logged = 0;
      entry.matched = 0;
      entry.what = what;
      expected.push_back(entry);
      if (group != 0) begin
        return;
      end
      if (record.source == SRC_RETURN) begin
        return_writes[first_edge + CHECK_LATENCY + 1] = expected.size() - 1;
      end else if (queue_edge >= 0 && log_queue.size() >= LOG_QUEUE_DEPTH) begin
        counters[CNT_DROPPED]++;
      end else begin
        queued_record_t item;
        item.entry_edge = queue_edge;
        item.index = expected.size() - 1;
        log_queue.push_back(item);
      end
    endfunction

    function void log_write(int index);
      if (log_entries < LOG_DEPTH) begin
        log_entries++;
        counters[CNT_LOGGED]++;
        expected[index].logged = 1;
      end else begin
        counters[CNT_DROPPED]++;
      end
    endfunction

    // The return's record takes its fixed cycle; queued records take the free ones
    function void log_port(longint cycle);
      if (return_writes.exists(cycle)) begin
        log_write(return_writes[cycle]);
        return_writes.delete(cycle);
      end else if (log_queue.size() > 0 && log_queue[0].entry_edge < cycle) begin
        log_write(log_queue[0].index);
        void'(log_queue.pop_front());
      end
    endfunction

    function record_t response_record(logic [7:0] flags, logic [7:0] id, logic [9:0] offset, logic [15:0] beat);
      record_t record = '0;
      record.source = SRC_RESPONSE;
      record.flags = flags;
      record.id = id;
      record.offset = offset;
      record.detail[15:0] = beat;
      return record;
    endfunction

    function record_t scan_record(logic [3:0] source, int id, logic [35:0] line);
      record_t record = '0;
      record.source = source;
      record.id = 8'(id);
      record.offset = offset_of(line);
      return record;
    endfunction

    function void count_event(int counter, int group = 0, int branch = 0);
      if (group == 0) begin
        counters[counter]++;
      end else begin
        alternative_counters[group][branch][counter]++;
      end
    endfunction

    // Ages of outstanding reads and writes at the start of a cycle
    function void begin_cycle(longint cycle);
      if (in_reset || draining) begin
        return;
      end
      /* verilator unroll_disable */
      for (int i = 0; i < NUM_IDS; i++) begin
        longint age = cycle - reads[i].issue;
        if (reads[i].state == READ_WAITING && age > registers.ready_max) begin
          reads[i].state = READ_LATE;
        end
        if (reads[i].state == READ_LATE && age > registers.ready_max + SCAN_CYCLES) begin
          add_record(scan_record(SRC_READ_TIMEOUT, i, reads[i].line), reads[i].issue + registers.ready_max + 1,
                     cycle - 1, reads[i].issue, "read timeout");
          counters[CNT_READ_TIMEOUT]++;
          reads[i].state = READ_HELD;
        end
        age = cycle - writes[i].issue;
        if (writes[i].state == WRITE_WAITING && age > registers.done_max) begin
          writes[i].state = WRITE_LATE;
        end
        if (writes[i].state == WRITE_LATE && age > registers.done_max + SCAN_CYCLES) begin
          add_record(scan_record(SRC_WRITE_TIMEOUT, i, writes[i].line), writes[i].issue + registers.done_max + 1,
                     cycle - 1, writes[i].issue, "write timeout");
          counters[CNT_WRITE_TIMEOUT]++;
          writes[i].state = WRITE_HELD;
        end
      end
    endfunction

    // Returned line
    function return_outcome_t return_line(longint cycle, logic [7:0] id, logic [575:0] line);
      return_outcome_t outcome;
      record_t record = '0;
      outcome.strobe = 0;
      outcome.fail = 0;
      outcome.record = '0;
      if (in_reset) begin
        return outcome;
      end
      if (draining) begin
        counters[CNT_DRAIN_RETURNS]++;
        return outcome;
      end
      outcome.strobe = 1;
      record.source = SRC_RETURN;
      record.id = id;
      if (id[7:6] != 0) begin
        record.flags[FLAG_BAD_ID] = 1;
      end else if (send_queue.size() == 0 || send_queue[0].id != int'(id)) begin
        record.flags[FLAG_NO_SEND] = 1;
      end else begin
        send_item_t head = send_queue.pop_front();
        int rid = int'(id[5:0]);
        longint age = reads[rid].ready - reads[rid].issue;
        logic [511:0] want = line[511:0];
        if (cycle < head.send_edge + longint'(registers.send_latency)) begin
          record.flags[FLAG_LATENCY] = 1;
        end
        if (age < registers.ready_min) record.flags[FLAG_READY_EARLY] = 1;
        if (age > registers.ready_max) record.flags[FLAG_READY_LATE] = 1;
        record.offset = offset_of(reads[rid].line);
        if (line_data_serial.exists(reads[rid].line) && line_data_serial[reads[rid].line] == reads[rid].write_serial) begin
          want = line_data[reads[rid].line];
        end else begin
          error($sformatf("read %0d of line %h returned before its write line was seen", rid, reads[rid].line));
        end
        /* verilator unroll_disable */
        for (int k = 0; k < 8; k++) begin
          ecc_result_t word = ecc_decode(line[64*k +: 64], line[512 + 8*k +: 8]);
          if (word.single) begin
            record.flags[FLAG_ECC_SINGLE] = 1;
            record.single[k] = 1;
          end
          if (word.double) begin
            record.flags[FLAG_ECC_DOUBLE] = 1;
          end
          /* verilator unroll_disable */
          for (int b = 0; b < 8; b++) begin
            if (word.data[8*b +: 8] != want[64*k + 8*b +: 8]) begin
              record.detail[8*k + b] = 1;
              record.flags[FLAG_MISCOMPARE] = 1;
            end
          end
        end
        reads[rid].state = READ_FREE;
        reads[rid].issue = cycle;
        line_busy.delete(reads[rid].line);
      end
      outcome.fail = record.flags != 0;
      outcome.record = record;
      counters[CNT_CHECKED]++;
      if (outcome.fail) begin
        counters[CNT_FAILED]++;
        add_record(record, cycle, cycle, -1, {"return ", flag_names(SRC_RETURN, record.flags)});
      end
      strobe_fail[cycle + CHECK_LATENCY + 1] = outcome.fail;
      return outcome;
    endfunction

    // Response beat
    function void response(longint cycle, logic [15:0] beat);
      response_beat_t fields = beat;
      logic [7:0] flags = '0;
      logic [7:0] record_id = '0;
      if (in_reset) begin
        return;
      end
      if (draining) begin
        // A READY in the drain is answered unless its ID already waits, or drain_cycles has passed
        if (fields.ready_valid) begin
          ready_item_t item;
          bit waiting = drain_send_due.exists(int'(fields.ready_id)) && drain_send_due[int'(fields.ready_id)] >= cycle;
          foreach (ready_queue[i]) begin
            if (ready_queue[i].id == int'(fields.ready_id)) waiting = 1;
          end
          item.id = int'(fields.ready_id);
          item.arrival = cycle;
          item.tentative = 0;
          if (!waiting && cycle <= release_edge + registers.drain_cycles) begin
            ready_queue.push_back(item);
          end
        end
        counters[CNT_DRAIN_EVENTS]++;
        return;
      end
      if (fields.ready_valid) begin
        int rid = int'(fields.ready_id);
        ready_item_t item;
        item.id = rid;
        item.arrival = cycle;
        item.tentative = 0;
        case (reads[rid].state)
          READ_WAITING: begin
            reads[rid].state = READ_READY;
            reads[rid].ready = cycle;
            ready_queue.push_back(item);
            counters[CNT_READY]++;
          end
          READ_LATE: begin
            // The scan may or may not have taken this read as timed out, so its path shows later
            reads[rid].state = READ_TENTATIVE;
            reads[rid].ready = cycle;
            reads[rid].ready_beat = beat;
            item.tentative = 1;
            ready_queue.push_back(item);
          end
          default: begin
            flags[FLAG_UNEXPECTED_READY] = 1;
            record_id = 8'(rid);
          end
        endcase
      end
      if (fields.done_valid) begin
        int wid = int'(fields.done_id);
        longint age = cycle - writes[wid].issue;
        logic [9:0] offset = offset_of(writes[wid].line);
        case (writes[wid].state)
          WRITE_WAITING: begin
            if (age < registers.done_min) begin
              add_record(response_record(8'(1 << FLAG_DONE_EARLY), 8'(wid), offset, beat), cycle, cycle, -1,
                         "done_early", 0, 0, cycle + 1);
            end
            writes[wid].state = WRITE_FREE;
            counters[CNT_DONE]++;
          end
          WRITE_LATE: begin
            // Either done_late, or the scan took it first and the completion is unexpected
            int group = next_group;
            next_group = next_group + 1;
            add_record(response_record(8'(1 << FLAG_DONE_LATE), 8'(wid), offset, beat), cycle, cycle, -1,
                       "done_late", group, 0);
            // A completion on the decision edge wins, so a timeout it lost to is stamped before its edge
            add_record(scan_record(SRC_WRITE_TIMEOUT, wid, writes[wid].line), writes[wid].issue + registers.done_max + 1,
                       cycle - 1, writes[wid].issue, "write timeout", group, 1);
            add_record(response_record(8'(1 << FLAG_UNEXPECTED_DONE), 8'(wid), '0, beat), cycle, cycle, -1,
                       "unexpected_done", group, 1);
            count_event(CNT_DONE, group, 0);
            count_event(CNT_WRITE_TIMEOUT, group, 1);
            writes[wid].state = WRITE_UNSURE;
            writes[wid].group = group;
          end
          default: begin
            flags[FLAG_UNEXPECTED_DONE] = 1;
            record_id = 8'(wid);
          end
        endcase
      end
      if (fields.credit) begin
        if (credits >= registers.credit_full) begin
          flags[FLAG_CREDIT_OVERFLOW] = 1;
        end else begin
          credits++;
        end
      end
      if (fields.alert) begin
        flags[FLAG_ALERT] = 1;
      end
      if (flags != 0) begin
        add_record(response_record(flags, record_id, '0, beat), cycle, cycle, -1, {"response ", flag_names(SRC_RESPONSE, flags)},
                   0, 0, cycle);
      end
    endfunction

    // Path of an unsure READY, once the block shows it
    function void settle_tentative(bit accepted);
      int rid = ready_queue[0].id;
      $display("model: READY for read %0d at age %0d %s", rid, reads[rid].ready - reads[rid].issue,
               accepted ? "was answered, so the return is ready_late" : "was ignored, so the read had timed out");
      if (accepted) begin
        counters[CNT_READY]++;
        reads[rid].state = READ_READY;
        return;
      end
      // A READY on the decision edge wins, so a timeout it lost to is stamped before its edge
      add_record(scan_record(SRC_READ_TIMEOUT, rid, reads[rid].line), reads[rid].issue + registers.ready_max + 1,
                 reads[rid].ready - 1, reads[rid].issue, "read timeout");
      add_record(response_record(8'(1 << FLAG_UNEXPECTED_READY), 8'(rid), '0, reads[rid].ready_beat),
                 reads[rid].ready, reads[rid].ready, -1, "unexpected_ready");
      counters[CNT_READ_TIMEOUT]++;
      reads[rid].state = READ_HELD;
      void'(ready_queue.pop_front());
    endfunction

    // Command beat; returns the rule it breaks, if any
    function string command(longint cycle, logic [63:0] data);
      command_beat_t beat = data;
      string problem = "";
      if (beat.send) begin
        int sid = int'(beat.send_id);
        while (ready_queue.size() > 0 && ready_queue[0].id != sid && ready_queue[0].tentative) begin
          settle_tentative(0);
        end
        if (ready_queue.size() == 0 || ready_queue[0].id != sid) begin
          problem = $sformatf("SEND for read ID %0d, while the oldest READY unanswered is %s", sid,
                              ready_queue.size() ? $sformatf("%0d", ready_queue[0].id) : "none");
        end else begin
          if (ready_queue[0].tentative) begin
            settle_tentative(1);
          end
          void'(ready_queue.pop_front());
          if (draining) begin
            drain_send_due[sid] = cycle + longint'(registers.send_latency);
          end else begin
            send_item_t item;
            reads[sid].state = READ_SENT;
            item.id = sid;
            item.send_edge = cycle;
            send_queue.push_back(item);
          end
        end
        counters[CNT_SEND]++;
      end
      if (beat.opcode == OP_XREAD) begin
        int rid = int'(beat.id);
        if (reads[rid].state != READ_FREE) begin
          problem = $sformatf("XREAD with read ID %0d, which is in state %s", rid, reads[rid].state.name());
        end else if (line_busy.exists(beat.line)) begin
          problem = $sformatf("XREAD to line %h, which has a read outstanding", beat.line);
        end else if (!line_written.exists(beat.line)) begin
          problem = $sformatf("XREAD to line %h, which was not written since START", beat.line);
        end
        reads[rid].state = READ_WAITING;
        reads[rid].issue = cycle;
        reads[rid].line = beat.line;
        reads[rid].stream = int'(beat.stream);
        reads[rid].write_serial = line_serial.exists(beat.line) ? line_serial[beat.line] : -1;
        line_busy[beat.line] = 1;
        counters[CNT_XREAD]++;
      end else if (beat.opcode == OP_XWRITE || beat.opcode == OP_PWRITE) begin
        int wid = int'(beat.id);
        write_command_t item;
        if (writes[wid].state == WRITE_UNSURE) begin
          settle_group(writes[wid].group, 0);
        end
        if (writes[wid].state != WRITE_FREE) begin
          problem = $sformatf("write with write ID %0d, which is in state %s", wid, writes[wid].state.name());
        end else if (line_busy.exists(beat.line)) begin
          problem = $sformatf("write to line %h, which has a read outstanding", beat.line);
        end else if (credits <= 0) begin
          problem = $sformatf("write with write ID %0d sent without a write credit", wid);
        end
        credits--;
        writes[wid].state = WRITE_WAITING;
        writes[wid].issue = cycle;
        writes[wid].line = beat.line;
        writes[wid].group = 0;
        if (!line_written.exists(beat.line)) begin
          first_writes_total++;
          line_written[beat.line] = cycle;
        end
        item.serial = write_serial++;
        item.line = beat.line;
        line_serial[beat.line] = item.serial;
        pending_commands.push_back(item);
        counters[beat.opcode == OP_XWRITE ? CNT_XWRITE : CNT_PWRITE]++;
        pair_write_lines();
      end
      return problem;
    endfunction

    function void write_line(logic [575:0] line);
      pending_lines.push_back(line[511:0]);
      pair_write_lines();
    endfunction

    function void pair_write_lines();
      while (pending_commands.size() > 0 && pending_lines.size() > 0) begin
        write_command_t item = pending_commands.pop_front();
        logic [511:0] data = pending_lines.pop_front();
        if (line_serial[item.line] == item.serial) begin
          line_data[item.line] = data;
          line_data_serial[item.line] = item.serial;
        end
      end
    endfunction

    // Choose one path of a group of alternative records
    function void settle_group(int group, int branch);
      if (group_branch.exists(group)) begin
        return;
      end
      group_branch[group] = branch;
      $display("model: late completion %0d %s", group, branch == 0 ? "logged as done_late" : "came after its write timeout");
      foreach (expected[i]) begin
        if (expected[i].group == group && expected[i].branch == branch) begin
          log_write(i);
        end
      end
      /* verilator unroll_disable */
      for (int n = 0; n < NUM_COUNTERS; n++) begin
        counters[n] += alternative_counters[group][branch][n];
      end
      /* verilator unroll_disable */
      for (int i = 0; i < NUM_IDS; i++) begin
        if (writes[i].state == WRITE_UNSURE && writes[i].group == group) begin
          writes[i].state = branch == 0 ? WRITE_FREE : WRITE_HELD;
        end
      end
    endfunction

    function int unsettled_groups();
      int open[int];
      foreach (expected[i]) begin
        if (expected[i].group != 0 && !group_branch.exists(expected[i].group)) begin
          open[expected[i].group] = 1;
        end
      end
      return open.num();
    endfunction

    // End of a cycle: missing returns, unanswered unsure READYs, the log port
    function void end_of_cycle(longint cycle);
      if (in_reset) begin
        return;
      end
      while (!draining && send_queue.size() > 0 && send_queue[0].send_edge + longint'(registers.send_latency) <= cycle) begin
        send_item_t head = send_queue.pop_front();
        longint due = head.send_edge + longint'(registers.send_latency);
        add_record(scan_record(SRC_MISSING, head.id, reads[head.id].line), due, due + 2, head.send_edge,
                   "missing return", 0, 0, cycle + 1);
        counters[CNT_MISSING]++;
        reads[head.id].state = READ_HELD;
      end
      if (!draining && ready_queue.size() > 0 && ready_queue[0].tentative
          && cycle - ready_queue[0].arrival > 64 + 16 * longint'(registers.send_spacing)) begin
        settle_tentative(0);
      end
      log_port(cycle);
    endfunction

    // Release of a held ID by CLEAR_ID
    function void clear_id(bit is_write, int id);
      if (is_write) begin
        if (writes[id].state == WRITE_UNSURE) begin
          settle_group(writes[id].group, 1);
        end
        writes[id].state = WRITE_FREE;
      end else begin
        if (reads[id].state == READ_HELD) begin
          line_busy.delete(reads[id].line);
        end
        reads[id].state = READ_FREE;
      end
    endfunction

    function int reads_outstanding();
      int total = 0;
      /* verilator unroll_disable */
      for (int i = 0; i < NUM_IDS; i++) begin
        if (reads[i].state != READ_FREE && reads[i].state != READ_HELD) total++;
      end
      return total;
    endfunction

    function int writes_outstanding();
      int total = 0;
      /* verilator unroll_disable */
      for (int i = 0; i < NUM_IDS; i++) begin
        if (writes[i].state != WRITE_FREE && writes[i].state != WRITE_HELD) total++;
      end
      return total;
    endfunction

    function int held_ids(bit is_write);
      int total = 0;
      /* verilator unroll_disable */
      for (int i = 0; i < NUM_IDS; i++) begin
        if (is_write ? writes[i].state == WRITE_HELD : reads[i].state == READ_HELD) total++;
      end
      return total;
    endfunction

    function int first_held(bit is_write);
      /* verilator unroll_disable */
      for (int i = 0; i < NUM_IDS; i++) begin
        if (is_write ? writes[i].state == WRITE_HELD : reads[i].state == READ_HELD) return i;
      end
      return -1;
    endfunction

    // log read-out
    function bit same_record(expected_record_t entry, record_t got);
      record_t want = entry.record;
      if (got.source != want.source || got.flags != want.flags || got.id != want.id || got.offset != want.offset
          || got.single != want.single || got.reserved != 0) begin
        return 0;
      end
      if (entry.detail_edge >= 0) begin
        want.detail = '0;
        want.detail[23:0] = 24'(block_time(entry.detail_edge));
      end
      if (got.detail != want.detail) begin
        return 0;
      end
      /* verilator unroll_disable */
      for (longint e = entry.first_edge; e <= entry.last_edge; e++) begin
        if (24'(block_time(e)) == got.stamp) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // Take the cycle counter's start from the first record read, then hold every record to it
    function void learn_time_base(record_t got);
      foreach (expected[i]) begin
        if (!expected[i].matched && expected[i].record.source == got.source && expected[i].record.flags == got.flags
            && expected[i].record.id == got.id) begin
          longint base = expected[i].detail_edge >= 0 ? expected[i].detail_edge - longint'(got.detail[23:0])
                                                      : expected[i].first_edge - longint'(got.stamp);
          while (base < release_edge - (TIME_MASK + 1) / 2) base += TIME_MASK + 1;
          while (base > release_edge + (TIME_MASK + 1) / 2) base -= TIME_MASK + 1;
          time_base = base;
          time_base_known = 1;
          $display("model: record times count from cycle %0d, the logic left reset at cycle %0d", base, release_edge);
          if (base < release_edge - 3 || base > release_edge + 3) begin
            error($sformatf("record times count from cycle %0d, not from the end of reset at cycle %0d", base, release_edge));
          end
          return;
        end
      end
    endfunction

    function void match_record(record_t got);
      int found = -1;
      if (!time_base_known) begin
        learn_time_base(got);
      end
      foreach (expected[i]) begin
        if (!expected[i].matched && (expected[i].logged || (expected[i].group != 0 && !group_branch.exists(expected[i].group)))
            && same_record(expected[i], got)) begin
          found = i;
          break;
        end
      end
      if (found < 0) begin
        error($sformatf("log record not expected: %s", record_text(got)));
        return;
      end
      if (expected[found].group != 0 && !group_branch.exists(expected[found].group)) begin
        settle_group(expected[found].group, expected[found].branch);
      end
      if (got.source == SRC_RETURN) begin
        if (found < last_return_match) begin
          error($sformatf("return record out of order in the log: %s", record_text(got)));
        end
        last_return_match = found;
      end
      expected[found].matched = 1;
      log_entries--;
      records_seen[expected[found].what]++;
    endfunction

    // Once the log has been read empty, every logged record must have been seen
    function void check_log_read_out();
      foreach (expected[i]) begin
        if (expected[i].logged && !expected[i].matched) begin
          error($sformatf("%s record missing from the log: %s (cycle %0d)", expected[i].what,
                          record_text(expected[i].record), expected[i].first_edge));
        end
      end
      if (unsettled_groups() != 0) begin
        error($sformatf("%0d late completions were logged neither as done_late nor as a write timeout", unsettled_groups()));
      end
      foreach (records_seen[what]) begin
        $display("model: %0d %s records", records_seen[what], what);
      end
      records_seen.delete();
      expected.delete();
      log_entries = 0;
      last_return_match = -1;
    endfunction
  endclass

endpackage
