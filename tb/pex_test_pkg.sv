// Portofino-PEX test sequences

package pex_test_pkg;

  import pex_ref_pkg::*;
  import pex_tb_pkg::*;

  // One read of M-10: READY at issue time plus age
  typedef struct {
    int id;
    longint issue;
    int age;
    longint ready;
    bit sent;
  } scan_read_t;

  class pex_tests;
    string test;
    real period_ns;
    pex_random random;
    pex_registers registers;
    pex_model model;
    pex_device device;
    pex_control_driver driver;
    pex_monitor monitor;
    longint reads_at_start[16];
    longint writes_at_start[16];
    longint start_edge_of_run;

    // Records read from the log, oldest first, for the checks of the model cases
    record_t log_records[$];

    function new(string name, real period, pex_random source, pex_registers file, pex_model transactions,
                 pex_device phy, pex_control_driver control_link, pex_monitor ports);
      test = name;
      period_ns = period;
      random = source;
      registers = file;
      model = transactions;
      device = phy;
      driver = control_link;
      monitor = ports;
    endfunction

    task automatic run();
      case (test)
        "workload": test_workload();
        "backpressure": test_backpressure();
        "config": test_config();
        "dr_start": test_dr_start();
        "dr_windows": test_dr_windows();
        "dr_banks": test_dr_banks();
        "limits": test_limits();
        "ecc": test_ecc();
        "protocol": test_protocol();
        "timeouts": test_timeouts();
        "errorlog": test_errorlog();
        "reset": begin
          test_reset();
          restart();
          test_models();
        end
        "drain_end": begin
          bring_up();
          model_drain_end();
        end
        "drain_flood": begin
          bring_up();
          drain_flood();
        end
        default: error($sformatf("unknown test %s", test));
      endcase
      finish_run();
    endtask

    // ending
    task automatic finish_run();
      $display("[%0d] %s: %0d commands, %0d write lines, %0d returns, %0d checked, %0d failed, %0d response beats",
               now, test, monitor.commands_total, monitor.lines_total, monitor.returns_total, monitor.strobe_count,
               monitor.fail_count, monitor.beats_total);
      // Loops carry unroll_disable because Verilator, unrolling them, takes many minutes to compile the bench.
      /* verilator unroll_disable */
      for (int s = 0; s < registers.streams; s++) begin
        $display("[%0d] %s: stream %0d issued %0d XREAD and %0d writes", now, test, s, monitor.reads_by_stream[s],
                 monitor.writes_by_stream[s]);
      end
      $display("[%0d] %s: cycles waiting on ready: command %0d, write line %0d, control out %0d, control in %0d", now, test,
               monitor.cmd_waits, monitor.line_waits, monitor.out_waits, monitor.in_waits);
      $display("[%0d] %s: %0d write lines held to their stream's data LFSR", now, test, monitor.data_lines_checked);
      if (monitor.strobe_count > 0) begin
        $display("FIGURE check_latency_cycles %0d", monitor.latency_max);
      end
      if (error_count == 0 && monitor.strobe_count == 0) begin
        error("no return was checked in this run");
      end
      if (error_count != 0) begin
        $display("BENCH FAIL: %0d errors, first: %s", error_count, first_error);
      end else begin
        $display("BENCH PASS");
      end
      $finish;
    endtask

    task automatic fatal(string text);
      error(text);
      finish_run();
    endtask

    task automatic run_cycles(int count);
      /* verilator unroll_disable */
      for (int i = 0; i < count; i++) begin
        @(tick);
        if (error_count > 0 && i % 256 == 0 && error_count >= 10) begin
          finish_run();
        end
      end
    endtask

    function automatic real pick_offset();
      // Keep clear of the rising edge so that the sampled level is defined
      real fraction = real'(random.range(5, 40)) / 100.0;
      return random.chance(50) ? fraction * period_ns : (fraction + 0.55) * period_ns;
    endfunction

    // control link
    task automatic control(input logic [3:0] opcode, input logic [15:0] argument, input bit has_data,
                           input logic [63:0] data, output response_t response);
      int waited = 0;
      @(tick);
      driver.begin_request(opcode, argument, has_data, data);
      while (!driver.response.done && waited < 20000) begin
        @(tick);
        waited++;
      end
      if (!driver.response.done) begin
        fatal($sformatf("control: no response to opcode %0d argument %h", opcode, argument));
      end
      response = driver.response;
    endtask

    function automatic bit check_status(string what, response_t response, logic [3:0] status);
      if (response.aborted) begin
        error($sformatf("%s: cut by a reset", what));
        return 0;
      end
      if (response.header.status != status) begin
        error($sformatf("%s: status %0d, expected %0d", what, response.header.status, status));
        return 0;
      end
      return 1;
    endfunction

    task automatic write_register(logic [15:0] address, logic [63:0] value, logic [3:0] status = STATUS_OK);
      response_t response;
      control(CTL_WRITE, address, 1, value, response);
      void'(check_status($sformatf("WRITE %h = %h", address, value), response, status));
      if (!response.aborted && response.header.status == STATUS_OK) begin
        registers.write(address, value);
        device.latency = registers.send_latency;
      end
    endtask

    task automatic read_register(logic [15:0] address, output logic [63:0] value, input logic [3:0] status = STATUS_OK);
      response_t response;
      control(CTL_READ, address, 0, '0, response);
      value = '0;
      if (check_status($sformatf("READ %h", address), response, status) && status == STATUS_OK) begin
        if (response.beats.size() != 1) begin
          error($sformatf("READ %h: %0d data beats", address, response.beats.size()));
        end else begin
          value = response.beats[0];
        end
      end
    endtask

    task automatic expect_register(logic [15:0] address, logic [63:0] want);
      logic [63:0] value;
      read_register(address, value);
      if (value != want) begin
        error($sformatf("register %h reads %h, expected %h", address, value, want));
      end
    endtask

    task automatic request(logic [3:0] opcode, logic [15:0] argument, logic [3:0] status, string what);
      response_t response;
      control(opcode, argument, 0, '0, response);
      void'(check_status(what, response, status));
    endtask

    // start and stop
    task automatic start_streams(logic [3:0] status = STATUS_OK);
      response_t response;
      monitor.start_pending = 1;
      monitor.main_during_start = 0;
      monitor.data_hold = 1;
      control(CTL_START, '0, 0, '0, response);
      monitor.start_pending = 0;
      void'(check_status("START", response, status));

      // Follow the block's answer, so that one wrong status is reported once
      if (!response.aborted && response.header.status == STATUS_OK) begin
        monitor.reload_data();
        monitor.data_hold = 0;
        monitor.pair_data();
        model.start(response.header_edge);
        monitor.main_after_stop = 0;
        monitor.last_main_any = now;
        monitor.restart_bursts();
        start_edge_of_run = now;
        /* verilator unroll_disable */
        for (int s = 0; s < 16; s++) begin
          reads_at_start[s] = monitor.reads_by_stream[s];
          writes_at_start[s] = monitor.writes_by_stream[s];
        end
      end else if (monitor.main_during_start > 0) begin
        error("main commands after a START that was refused");
      end
      monitor.data_hold = 0;
      monitor.pair_data();
    endtask

    task automatic stop_streams();
      response_t response;
      control(CTL_STOP, '0, 0, '0, response);
      void'(check_status("STOP", response, STATUS_OK));
      model.stop();
      monitor.main_after_stop = 0;
    endtask

    task automatic peer_clean();
      device.flush();
      device.latency = registers.send_latency;
      model.peer_clean();
      monitor.forget_lines();
      request(CTL_PEER_CLEAN, '0, STATUS_OK, "PEER_CLEAN");
    endtask

    task automatic clear_id(bit is_write, int id);
      response_t response;
      string kind = is_write ? "write" : "read";
      control(CTL_CLEAR_ID, 16'({is_write, 6'(id)}), 0, '0, response);
      if (check_status($sformatf("CLEAR_ID %s %0d", kind, id), response, STATUS_OK)) begin
        model.clear_id(is_write, id);
      end
      $display("[%0d] %s: CLEAR_ID of %s ID %0d taken at edge %0d, answered at edge %0d", now, test, kind, id,
               response.header_edge, response.response_edge);
    endtask

    task automatic clear_held_ids();
      int id;
      /* verilator unroll_disable */
      for (int kind = 0; kind < 2; kind++) begin
        id = model.first_held(kind[0]);
        while (id >= 0) begin
          clear_id(kind[0], id);
          id = model.first_held(kind[0]);
        end
      end
    endtask

    // status
    task automatic wait_drain_end(int limit = 40000);
      logic [63:0] status;
      int waited = 0;
      read_register(REG_STATUS, status);
      while (status[STATUS_DRAINING]) begin
        if (waited > limit) begin
          fatal("drain did not end");
        end
        run_cycles(16);
        waited += 16;
        read_register(REG_STATUS, status);
      end
      model.end_drain();
      $display("[%0d] %s: drain ended", now, test);
    endtask

    task automatic wait_device_quiet(int limit = 20000);
      int waited = 0;
      while (!device.quiet()) begin
        if (waited > limit) begin
          fatal($sformatf("device still holds %0d reads and %0d writes", device.reads_held(), device.writes_held()));
        end
        run_cycles(8);
        waited += 8;
      end
    endtask

    task automatic wait_idle(int limit = 20000);
      logic [63:0] status;
      int waited = 0;
      read_register(REG_STATUS, status);
      while (!status[STATUS_IDLE]) begin
        if (waited > limit) begin
          fatal("block did not become idle");
        end
        run_cycles(16);
        waited += 16;
        read_register(REG_STATUS, status);
      end
      monitor.check_idle();
    endtask

    task automatic check_status_register(bit running);
      logic [63:0] status;
      read_register(REG_STATUS, status);
      if (status[STATUS_RUNNING] != running || status[STATUS_DRAINING] || !status[STATUS_PEER_CLEAN]
          || status[STATUS_LOG_NOT_EMPTY] != (model.log_entries > 0) || int'(status[24:16]) != model.log_entries
          || status[63:25] != 0 || status[15:5] != 0) begin
        error($sformatf("status reads %h: expected running=%0d, not draining, peer clean, %0d log entries",
                        status, running, model.log_entries));
      end
    endtask

    // log and counters
    task automatic read_log(int most, output int count);
      response_t response;
      control(CTL_LOG_READ, 16'(most), 0, '0, response);
      count = 0;
      if (!check_status("LOG_READ", response, STATUS_OK)) begin
        return;
      end
      if (response.beats.size() % 2 != 0 || response.beats.size() > 2 * (most == 0 ? 1 : most)) begin
        error($sformatf("LOG_READ %0d: %0d data beats", most, response.beats.size()));
        return;
      end
      count = response.beats.size() / 2;
      /* verilator unroll_disable */
      for (int i = 0; i < count; i++) begin
        model.match_record({response.beats[2*i+1], response.beats[2*i]});
        log_records.push_back({response.beats[2*i+1], response.beats[2*i]});
      end
    endtask

    task automatic read_log_all();
      int count;
      int total = 0;
      run_cycles(16);
      do begin
        read_log(255, count);
        total += count;
      end while (count > 0);
      model.check_log_read_out();
      $display("[%0d] %s: %0d log records read and matched", now, test, total);
    endtask

    task automatic check_counters();
      response_t response;
      control(CTL_SNAPSHOT, '0, 0, '0, response);
      if (!check_status("SNAPSHOT", response, STATUS_OK)) return;
      if (response.beats.size() != NUM_COUNTERS) begin
        error($sformatf("SNAPSHOT: %0d data beats", response.beats.size()));
        return;
      end
      /* verilator unroll_disable */
      for (int n = 0; n < NUM_COUNTERS; n++) begin
        logic [63:0] value = response.beats[n];
        if (value[63:32] != 0) begin
          error($sformatf("counter %0d reads %h, upper bits set", n, value));
        end else if (n == CNT_CONVERTED) begin
          if (longint'(value[31:0]) > model.first_writes_total) begin
            error($sformatf("counter %0d (conversions) is %0d, more than the %0d first writes of lines", n, value[31:0],
                            model.first_writes_total));
          end
        end else if (value[31:0] != 32'(model.counters[n])) begin
          error($sformatf("counter %0d is %0d, expected %0d", n, value[31:0], 32'(model.counters[n])));
        end
      end
      /* verilator unroll_disable */
      for (int n = 0; n < NUM_COUNTERS; n++) begin
        expect_register(REG_COUNTER + 16'(n), response.beats[n]);
      end
      $display("[%0d] %s: counters xread=%0d xwrite=%0d pwrite=%0d send=%0d checked=%0d failed=%0d converted=%0d logged=%0d dropped=%0d",
               now, test, response.beats[0][31:0], response.beats[1][31:0], response.beats[2][31:0], response.beats[3][31:0],
               response.beats[4][31:0], response.beats[5][31:0], response.beats[6][31:0], response.beats[9][31:0],
               response.beats[10][31:0]);
    endtask

    task automatic snapshot_value(int n, output longint value);
      response_t response;
      control(CTL_SNAPSHOT, '0, 0, '0, response);
      value = 0;
      if (check_status("SNAPSHOT", response, STATUS_OK) && response.beats.size() == NUM_COUNTERS) begin
        value = longint'(response.beats[n][31:0]);
      end
    endtask

    // Every enabled stream gets a fair part of the commands, and issues reads where its mix asks for them
    function automatic void check_stream_progress();
      longint total = 0;
      int enabled = 0;
      /* verilator unroll_disable */
      for (int s = 0; s < registers.streams; s++) begin
        if (registers.stream_enable[s]) begin
          enabled++;
          total += monitor.reads_by_stream[s] - reads_at_start[s] + monitor.writes_by_stream[s] - writes_at_start[s];
        end
      end
      if (enabled == 0 || total < 100 * enabled) begin
        return;
      end
      /* verilator unroll_disable */
      for (int s = 0; s < registers.streams; s++) begin
        longint reads = monitor.reads_by_stream[s] - reads_at_start[s];
        longint writes = monitor.writes_by_stream[s] - writes_at_start[s];
        if (!registers.stream_enable[s]) continue;
        if ((reads + writes) * 4 * enabled < total) begin
          error($sformatf("stream %0d issued %0d of %0d commands", s, reads + writes, total));
        end
        if (registers.stream_mix[s][7:0] >= 64 && reads + writes >= 400 && reads == 0) begin
          error($sformatf("stream %0d issued no XREAD in %0d commands with a read threshold of %0d", s, writes,
                          registers.stream_mix[s][7:0]));
        end
      end
    endfunction

    // Stop, let everything finish, and hold the log, counters and status to the model
    task automatic quiesce();
      stop_streams();
      check_stream_progress();
      wait_device_quiet();
      wait_idle();
      read_log_all();
      check_counters();
      check_status_register(0);
      $display("[%0d] %s: stopped and idle, %0d errors so far", now, test, error_count);
    endtask

    // reset
    task automatic release_reset(int drain);
      @(tick);
      driver.begin_request(CTL_WRITE, REG_DRAIN_CYCLES, 1, 64'(drain));
      #(pick_offset());
      reset_level = 1'b1;
      while (!driver.response.done) begin
        @(tick);
      end
      if (check_status("WRITE drain_cycles in the first cycle after reset", driver.response, STATUS_OK)) begin
        registers.write(REG_DRAIN_CYCLES, 64'(drain));
      end
      if (driver.response.header_edge != monitor.release_edge + monitor.leave_lag + 1) begin
        error($sformatf("first control beat after reset taken at edge %0d, rst_n sampled high at %0d",
                        driver.response.header_edge, monitor.release_edge));
      end
      $display("[%0d] %s: reset released at edge %0d, first control beat taken at edge %0d", now, test,
               monitor.release_edge, driver.response.header_edge);
    endtask

    task automatic reset_block(int hold, int drain);
      #(pick_offset());
      reset_level = 1'b0;
      $display("[%0d] %s: rst_n asserted with %0d reads, %0d writes and %0d SENDs outstanding, %0d returns due", now, test,
               model.reads_outstanding(), model.writes_outstanding(), model.send_queue.size(), device.returns.num());
      repeat (hold) @(tick);
      release_reset(drain);
    endtask

    task automatic read_ident();
      logic [63:0] value;
      read_register(REG_IDENT, value);
      if (value[63:32] != IDENT_CODE || value[31:4] != 0 || value[3:0] < 4 || value[3:0] > 12) begin
        fatal($sformatf("ident reads %h", value));
      end
      registers.streams = int'(value[3:0]);
      registers.reset();
      registers.drain_cycles = 64;
      $display("[%0d] %s: %0d streams, %0d lines each", now, test, registers.streams, registers.part_lines());
    endtask

    // Reset from power-up, shorten the drain, and confirm a clean peer
    task automatic bring_up(int drain = 64);
      repeat (6) @(tick);
      release_reset(drain);
      read_ident();
      wait_drain_end();
      start_streams(STATUS_NOT_READY);
      peer_clean();
    endtask

    task automatic set_mix(int reads, int pwrites, int burst);
      /* verilator unroll_disable */
      for (int s = 0; s < registers.streams; s++) begin
        write_register(REG_STREAM_MIX + 16'(s), 64'({4'(burst), 8'(pwrites), 8'(reads)}));
      end
    endtask

    task automatic progress(string what);
      $display("[%0d] %s: %s (%0d checked, %0d errors)", now, test, what, monitor.strobe_count, error_count);
    endtask

    // A stream with a read threshold of 0 draws no read, so it converts none
    task automatic expect_no_conversion(longint earlier);
      longint after;
      snapshot_value(CNT_CONVERTED, after);
      if (after != earlier) error($sformatf("%0d reads converted by write-only streams", after - earlier));
    endtask

    // Run until every line of every enabled stream's part has been read, or written, since the call
    task automatic sweep_lines(bit reads, int limit);
      longint start_edge = now;
      int missing;
      string done = "written";
      monitor.offsets_read = '0;
      monitor.offsets_written = '0;
      do begin
        run_cycles(100);
        missing = 0;
        /* verilator unroll_disable */
        for (int s = 0; s < registers.streams; s++) begin
          if (!registers.stream_enable[s]) continue;
          /* verilator unroll_disable */
          for (int line = s * registers.part_lines(); line < (s + 1) * registers.part_lines(); line++) begin
            if (!(reads ? monitor.offsets_read[line] : monitor.offsets_written[line])) missing++;
          end
        end
      end while (missing > 0 && now - start_edge < limit);
      if (reads) done = "read";
      if (missing > 0) begin
        error($sformatf("%0d lines not %s within %0d cycles", missing, done, limit));
      end
      progress($sformatf("every line %s within %0d cycles", done, now - start_edge));
    endtask

    // Sustained workload: throughput, latency, and activity for power
    task automatic test_workload();
      real check_interval;
      real write_interval;
      bring_up();
      device.ready_delay_min = 6;
      device.ready_delay_max = 40;
      device.done_delay_min = 6;
      device.done_delay_max = 40;
      start_streams();
      monitor.window_first = now + 5000;
      monitor.window_last = now + 105000;
      /* verilator unroll_disable */
      for (int i = 0; i < 106; i++) begin
        run_cycles(1000);
        if (i % 20 == 19) progress($sformatf("%0d cycles of traffic", (i + 1) * 1000));
      end
      quiesce();
      check_interval = monitor.strobes_in_window > 1
                       ? real'(monitor.strobe_last - monitor.strobe_first) / real'(monitor.strobes_in_window - 1) : 1.0e9;
      write_interval = monitor.lines_in_window > 1
                       ? real'(monitor.line_last - monitor.line_first) / real'(monitor.lines_in_window - 1) : 1.0e9;
      $display("[%0d] %s: %0d returns checked and %0d write lines in the 100000-cycle window", now, test,
               monitor.strobes_in_window, monitor.lines_in_window);
      $display("[%0d] %s: longest issue-to-return time %0d cycles", now, test, device.return_time_max);
      $display("FIGURE check_interval_cycles %0.3f", check_interval);
      $display("FIGURE write_interval_cycles %0.3f", write_interval);
      // Judge the figures as printed: one event more or less in the window moves a mean by 0.00004 cycles
      if ($rtoi(check_interval * 1000.0 + 0.5) > 2000) error($sformatf("one return checked every %0.3f cycles, the limit is 2.0", check_interval));
      if ($rtoi(write_interval * 1000.0 + 0.5) > 2000) error($sformatf("one write line every %0.3f cycles, the limit is 2.0", write_interval));
    endtask

    // Back-pressure in bursts on every link, with spacing rules that are not the default
    task automatic test_backpressure();
      logic [63:0] value;
      bring_up();
      driver.in_gap_percent = 30;
      driver.out_stall_percent = 30;
      write_register(REG_WINDOW_BASE, 64'h0_0345_6c00);
      write_register(REG_SPACING, 64'h3_0302);
      write_register(REG_SEND_LATENCY, 64'd24);
      set_mix(140, 100, 3);
      /* verilator unroll_disable */
      for (int s = 0; s < registers.streams; s++) begin
        write_register(REG_STREAM_ADDR_SEED + 16'(s), 64'(s * 77 + 5));
        write_register(REG_STREAM_DATA_SEED + 16'(s), 64'h1234_5678_9abc_0000 + 64'(s));
      end
      device.cmd_stall_percent = 20;
      device.wr_stall_percent = 20;
      device.rsp_gap_percent = 20;
      driver.in_gap_percent = 30;
      driver.out_stall_percent = 30;
      start_streams();
      /* verilator unroll_disable */
      for (int i = 0; i < 12; i++) begin
        run_cycles(1000);
        read_register(REG_STATUS, value);
        if (!value[STATUS_RUNNING]) error("status shows the streams stopped during traffic");
        if (i % 4 == 3) progress("traffic under back-pressure");
      end
      quiesce();

      // A beat held on a stalled link keeps the block from idle. Writes only, and completions that do not wait
      // for the line, so the held command beat or write line is the only thing left.
      driver.in_gap_percent = 0;
      driver.out_stall_percent = 0;
      device.cmd_stall_percent = 0;
      device.wr_stall_percent = 0;
      device.rsp_gap_percent = 0;
      device.done_age = 8;
      set_mix(0, 0, 3);
      /* verilator unroll_disable */
      for (int link = 0; link < 2; link++) begin
        string held = "write line";
        if (link == 0) held = "command beat";
        start_streams();
        run_cycles(300);
        if (link == 0) device.hold_cmd = 1;
        else device.hold_wr = 1;
        run_cycles(20);
        stop_streams();
        run_cycles(200);
        /* verilator unroll_disable */
        for (int i = 0; i < 3; i++) begin
          read_register(REG_STATUS, value);
          if (!(link == 0 ? monitor.cmd_valid_seen : monitor.wr_valid_seen)) begin
            error($sformatf("no %s waiting on the stalled link", held));
          end else if (value[STATUS_IDLE] || value[STATUS_RUNNING]) begin
            error($sformatf("status reads %h with a %s held on its link", value, held));
          end
          run_cycles(50);
        end
        device.hold_cmd = 0;
        device.hold_wr = 0;
        quiesce();
      end
      device.done_age = -1;
      progress("held command beat and write line keep the block from idle");
    endtask

    // Register access, refused writes during traffic, and a clean run after stop, write and start
    task automatic test_config();
      logic [63:0] value;
      logic [15:0] address;
      bring_up();
      expect_register(REG_IDENT, {IDENT_CODE, 28'd0, 4'(registers.streams)});
      /* verilator unroll_disable */
      for (int a = 16'h10; a <= 16'h17; a++) begin
        expect_register(16'(a), registers.read(16'(a)));
      end
      /* verilator unroll_disable */
      for (int s = 0; s < registers.streams; s++) begin
        expect_register(REG_STREAM_MIX + 16'(s), registers.read(REG_STREAM_MIX + 16'(s)));
        expect_register(REG_STREAM_ADDR_SEED + 16'(s), registers.read(REG_STREAM_ADDR_SEED + 16'(s)));
        expect_register(REG_STREAM_DATA_SEED + 16'(s), registers.read(REG_STREAM_DATA_SEED + 16'(s)));
      end
      /* verilator unroll_disable */
      for (int n = 0; n < NUM_COUNTERS; n++) begin
        expect_register(REG_COUNTER + 16'(n), 64'(model.counters[n]));
      end
      check_status_register(0);
      progress("reset values read back");

      // Take values outside each range at the nearest end
      write_register(REG_SEND_LATENCY, 64'd1);
      expect_register(REG_SEND_LATENCY, 64'd2);
      write_register(REG_SEND_LATENCY, 64'hffff_ff00_0000_01ff);
      expect_register(REG_SEND_LATENCY, 64'd255);
      write_register(REG_SPACING, 64'hffff_ffff_fff0_f0f0);
      expect_register(REG_SPACING, 64'h1_0001);
      write_register(REG_SPACING, 64'h000f_0f0f);
      expect_register(REG_SPACING, 64'hf_0f0f);
      write_register(REG_CREDIT_FULL, 64'd0);
      expect_register(REG_CREDIT_FULL, 64'd1);
      write_register(REG_CREDIT_FULL, 64'd100);
      expect_register(REG_CREDIT_FULL, 64'd64);
      write_register(REG_WINDOW_BASE, 64'hffff_ffff_ffff_ffff);
      expect_register(REG_WINDOW_BASE, 64'hf_ffff_fc00);
      write_register(REG_READY_WINDOW, 64'hffff_ffff_ffff_ffff);
      expect_register(REG_READY_WINDOW, 64'h007f_ffff_007f_ffff);
      write_register(REG_DONE_WINDOW, 64'h0012_3456_0000_0789);
      expect_register(REG_DONE_WINDOW, 64'h0012_3456_0000_0789);
      write_register(REG_STREAM_ENABLE, 64'hffff_ffff_ffff_ffff);
      expect_register(REG_STREAM_ENABLE, 64'((32'd1 << registers.streams) - 1));
      write_register(REG_STREAM_MIX, 64'hffff_ffff_ffff_ffff);
      expect_register(REG_STREAM_MIX, 64'h000f_ffff);
      write_register(REG_STREAM_ADDR_SEED + 16'(registers.streams - 1), 64'hffff_0000_dead_beef);
      expect_register(REG_STREAM_ADDR_SEED + 16'(registers.streams - 1), 64'hdead_beef);
      write_register(REG_STREAM_DATA_SEED + 16'(registers.streams - 1), 64'hfeed_0123_4567_89ab);
      expect_register(REG_STREAM_DATA_SEED + 16'(registers.streams - 1), 64'hfeed_0123_4567_89ab);
      write_register(REG_DRAIN_CYCLES, 64'hffff_ffff_ff12_3456);
      expect_register(REG_DRAIN_CYCLES, 64'h12_3456);
      write_register(REG_STREAM_ADDR_SEED, 64'hffff_ffff_0000_0000);
      expect_register(REG_STREAM_ADDR_SEED, 64'd1);
      write_register(REG_STREAM_DATA_SEED, 64'd0);
      expect_register(REG_STREAM_DATA_SEED, 64'd1);
      progress("range limits read back");

      // Hold every bit of every test register once high and once low
      /* verilator unroll_disable */
      for (int pattern = 0; pattern < 3; pattern++) begin
        logic [63:0] value = pattern == 0 ? 64'hffff_ffff_ffff_ffff : pattern == 1 ? 64'h5555_5555_5555_5555
                                                                               : 64'haaaa_aaaa_aaaa_aaaa;
        /* verilator unroll_disable */
        for (int a = 16'h10; a <= 16'h17; a++) begin
          if (a != 16'h16) begin
            write_register(16'(a), value);
            expect_register(16'(a), registers.read(16'(a)));
          end
        end
        /* verilator unroll_disable */
        for (int s = 0; s < registers.streams; s++) begin
          /* verilator unroll_disable */
          for (int kind = 0; kind < 3; kind++) begin
            address = (kind == 0 ? REG_STREAM_MIX : kind == 1 ? REG_STREAM_ADDR_SEED : REG_STREAM_DATA_SEED) + 16'(s);
            write_register(address, value ^ 64'(s * 16'h0101));
            expect_register(address, registers.read(address));
          end
        end
      end
      progress("bit patterns read back from every test register");

      // Put the test registers back to their reset values
      write_register(REG_SEND_LATENCY, 64'd16);
      write_register(REG_SPACING, 64'h1_0001);
      write_register(REG_CREDIT_FULL, 64'd32);
      write_register(REG_WINDOW_BASE, 64'd0);
      write_register(REG_READY_WINDOW, 64'h1000_0000_0000);
      write_register(REG_DONE_WINDOW, 64'h1000_0000_0000);
      write_register(REG_STREAM_ENABLE, 64'hffff);
      /* verilator unroll_disable */
      for (int s = 0; s < registers.streams; s++) begin
        write_register(REG_STREAM_MIX + 16'(s), 64'h4080);
        write_register(REG_STREAM_ADDR_SEED + 16'(s), 64'(s + 1));
        write_register(REG_STREAM_DATA_SEED + 16'(s), 64'(s + 1));
      end

      // Refuse writes to read-only, unused and reserved addresses
      /* verilator unroll_disable */
      for (int a = 0; a < 16'h0120; a++) begin
        if ((a < 16'h0050 || a >= 16'h0100 || a == 16'h0080 || a == 16'h00ff)
            && (registers.kind(16'(a)) == KIND_NONE || registers.kind(16'(a)) == KIND_RO)) begin
          write_register(16'(a), 64'd5, STATUS_BAD_ADDRESS);
        end
      end
      write_register(16'h0200, 64'd5, STATUS_BAD_ADDRESS);
      write_register(16'hffff, 64'd5, STATUS_BAD_ADDRESS);
      read_register(REG_MASK_FIRST, value, STATUS_BAD_ADDRESS);
      read_register(16'h00c3, value, STATUS_BAD_ADDRESS);
      request(4'd0, '0, STATUS_BAD_OPCODE, "opcode 0");
      request(4'd9, '0, STATUS_BAD_OPCODE, "opcode 9");
      request(4'd15, 16'h0011, STATUS_BAD_OPCODE, "opcode 15");
      expect_register(REG_IDENT, {IDENT_CODE, 28'd0, 4'(registers.streams)});
      expect_register(REG_SEND_LATENCY, 64'd16);
      progress("bad addresses and opcodes refused");
      two_requests();

      // Refuse test registers while the streams run
      start_streams();
      run_cycles(2000);
      /* verilator unroll_disable */
      for (int a = 16'h10; a < 16'h50; a++) begin
        if (registers.kind(16'(a)) == KIND_TEST) begin
          write_register(16'(a), 64'h0000_0020_0000_8c10 ^ 64'(a), STATUS_REFUSED);
        end
      end
      write_register(REG_DRAIN_CYCLES, 64'd500);
      start_streams(STATUS_NOT_READY);
      /* verilator unroll_disable */
      for (int a = 16'h10; a < 16'h50; a++) begin
        if (registers.kind(16'(a)) == KIND_TEST) begin
          expect_register(16'(a), registers.read(16'(a)));
        end
      end
      read_register(REG_STATUS, value);
      if (!value[STATUS_RUNNING] || value[STATUS_IDLE]) error($sformatf("status reads %h during traffic", value));
      run_cycles(2000);
      quiesce();
      progress("writes refused during traffic, no record");

      // Stop, write and start again
      write_register(REG_WINDOW_BASE, 64'h8000);
      write_register(REG_SEND_LATENCY, 64'd22);
      write_register(REG_SPACING, 64'h2_0102);
      write_register(REG_READY_WINDOW, 64'h0000_0800_0000_0002);
      write_register(REG_STREAM_ADDR_SEED, 64'd99);
      set_mix(100, 128, 1);
      start_streams();
      run_cycles(4000);
      quiesce();
      progress("clean run after stop, write and start");
    endtask

    // Send a READ while the response to another READ is still held on the link, and take both responses in order
    task automatic two_requests();
      int waited = 0;
      driver.hold_out = 1;
      driver.out_allow = 0;
      @(tick);
      driver.begin_request(CTL_READ, REG_SEND_LATENCY, 0, '0);
      driver.begin_follow(CTL_READ, REG_IDENT, 0, '0);
      run_cycles(20);

      // Let the first header go, so the block sends its data beat and takes the second header
      driver.out_allow = 1;
      while (driver.follow_busy && driver.follow_sent == 0 && waited < 200) begin
        @(tick);
        waited++;
      end
      if (driver.follow_sent == 0) error("control: second request not taken while the first response was held");
      run_cycles(20);
      driver.hold_out = 0;
      waited = 0;
      while (driver.busy && waited < 200) begin
        @(tick);
        waited++;
      end
      if (driver.busy || driver.earlier.size() != 1) begin
        fatal("control: the two responses did not both arrive");
      end
      if (driver.earlier[0].header.status != STATUS_OK || driver.earlier[0].beats.size() != 1
          || driver.earlier[0].beats[0] != registers.read(REG_SEND_LATENCY)) begin
        error($sformatf("control: first of two responses has status %0d and %0d beats",
                        driver.earlier[0].header.status, driver.earlier[0].beats.size()));
      end
      if (driver.response.header.status != STATUS_OK || driver.response.beats.size() != 1
          || driver.response.beats[0] != registers.read(REG_IDENT)) begin
        error($sformatf("control: second of two responses has status %0d and %0d beats", driver.response.header.status,
                        driver.response.beats.size()));
      end
      progress("second request taken while the first response was held");
    endtask

    // Start from reset at 50% and 10% reads, stream subsets, and repeated start and stop
    task automatic test_dr_start();
      longint converted;
      bring_up();
      /* verilator unroll_disable */
      for (int phase = 0; phase < 2; phase++) begin
        set_mix(phase == 0 ? 128 : 26, 64, 0);
        start_streams();
        monitor.main_gap_max = 0;
        run_cycles(3000);
        if (monitor.main_gap_max >= 1000) begin
          error($sformatf("%0d cycles without a command at a %0d%% read mix", monitor.main_gap_max, phase == 0 ? 50 : 10));
        end
        progress($sformatf("%0d%% reads, longest gap between commands %0d cycles", phase == 0 ? 50 : 10, monitor.main_gap_max));
        quiesce();
        snapshot_value(CNT_CONVERTED, converted);
        if (converted == 0) error("no read was converted to a write after START");
      end

      // Every other stream only, long bursts
      write_register(REG_STREAM_ENABLE, 64'h5555);
      set_mix(200, 200, 7);
      start_streams();
      run_cycles(2000);
      quiesce();

      // Read every line of every part, then write every line in whole bursts. A line is free again once its read
      // has returned, so no burst may stop short.
      write_register(REG_STREAM_ENABLE, 64'hffff);
      set_mix(255, 0, 15);
      start_streams();
      sweep_lines(1, 40000);
      quiesce();
      set_mix(0, 0, 15);
      monitor.check_bursts = 1;
      snapshot_value(CNT_CONVERTED, converted);
      start_streams();
      sweep_lines(0, 40000);
      quiesce();
      expect_no_conversion(converted);

      // Writes only, with bursts of a different length in every stream
      /* verilator unroll_disable */
      for (int phase = 0; phase < 2; phase++) begin
        /* verilator unroll_disable */
        for (int s = 0; s < registers.streams; s++) begin
          write_register(REG_STREAM_MIX + 16'(s), 64'({4'(phase == 0 ? 5 + 7 * s : 12 + 5 * s), 8'd0, 8'd0}));
        end
        snapshot_value(CNT_CONVERTED, converted);
        start_streams();
        run_cycles(1500);
        quiesce();
        expect_no_conversion(converted);
      end
      monitor.check_bursts = 0;
      set_mix(255, 255, 15);
      start_streams();
      run_cycles(2000);
      quiesce();
      progress("stream subsets and mixes");

      // Short runs back to back
      set_mix(128, 64, 0);
      /* verilator unroll_disable */
      for (int i = 0; i < 5; i++) begin
        start_streams();
        run_cycles(100 + 50 * i);
        stop_streams();
        wait_device_quiet();
        wait_idle();
      end
      read_log_all();
      check_counters();
      check_status_register(0);
      progress("repeated start and stop");
    endtask

    // READY windows: READY at the maximum minus one behind a queue, then early and late events
    task automatic test_dr_windows();
      bring_up();
      write_register(REG_READY_WINDOW, 64'h0000_012c_0000_0000);
      write_register(REG_SPACING, 64'h8_0001);
      device.ready_age = 299;
      monitor.track_peaks = 1;
      start_streams();
      run_cycles(4000);
      if (monitor.peak_ready_queue < 20) error($sformatf("only %0d READYs queued for SEND", monitor.peak_ready_queue));
      if (monitor.peak_reads != 64) error($sformatf("at most %0d reads outstanding, expected all 64", monitor.peak_reads));
      progress($sformatf("READY at age 299 with up to %0d READYs queued", monitor.peak_ready_queue));
      quiesce();
      device.ready_age = 250;
      monitor.peak_reads = 0;
      monitor.read_ids_used = '0;
      start_streams();
      run_cycles(2000);
      if (monitor.read_ids_used != '1) begin
        error($sformatf("read IDs used after the first part: %h, expected all 64", monitor.read_ids_used));
      end
      quiesce();
      progress("all 64 read IDs free again");

      // Early, late and much too late READYs and completions
      write_register(REG_READY_WINDOW, 64'h0000_0190_0000_001e);
      write_register(REG_DONE_WINDOW, 64'h0000_0190_0000_0014);
      write_register(REG_SPACING, 64'h1_0001);
      device.ready_age = -1;
      device.ready_delay_min = 35;
      device.ready_delay_max = 80;
      device.done_delay_min = 25;
      device.done_delay_max = 80;
      device.read_fault_every = 7;
      device.write_fault_every = 7;
      /* verilator unroll_disable */
      for (int i = 0; i < 3; i++) begin
        device.read_faults.push_back('{READ_READY_AT, 10, '0, 0});
        device.write_faults.push_back('{WRITE_DONE_AT, 5});
      end
      /* verilator unroll_disable */
      for (int i = 0; i < 2; i++) begin
        device.read_faults.push_back('{READ_READY_AT, 401, '0, 0});
        device.read_faults.push_back('{READ_READY_AT, 700, '0, 0});
        device.write_faults.push_back('{WRITE_DONE_AT, 401});
        device.write_faults.push_back('{WRITE_DONE_AT, 800});
      end
      start_streams();
      run_cycles(3000);
      stop_streams();
      wait_device_quiet();
      wait_idle();
      read_log_all();
      clear_held_ids();
      check_counters();
      progress("early, late and timed-out events logged");
      start_streams();
      run_cycles(1500);
      quiesce();

      // Windows one cycle wide: every READY and completion arrives exactly at its age, late enough that all IDs are used
      write_register(REG_READY_WINDOW, 64'h0000_012c_0000_012c);
      write_register(REG_DONE_WINDOW, 64'h0000_0118_0000_0118);
      device.ready_age = 300;
      device.done_age = 280;
      device.credit_apart = 1;
      monitor.read_ids_used = '0;
      monitor.write_ids_used = '0;
      start_streams();
      run_cycles(3000);
      quiesce();
      if (monitor.read_ids_used != '1 || monitor.write_ids_used != '1) begin
        error($sformatf("read IDs used %h, write IDs used %h, expected all", monitor.read_ids_used, monitor.write_ids_used));
      end
      device.ready_age = -1;
      device.done_age = -1;
      device.credit_apart = 0;
      progress("READY windows and completion windows one cycle wide, every ID used");
    endtask

    // Mixed bursts against every bank
    task automatic test_dr_banks();
      bring_up();
      write_register(REG_WINDOW_BASE, 64'h0_0000_7c00);
      /* verilator unroll_disable */
      for (int s = 0; s < registers.streams; s++) begin
        write_register(REG_STREAM_MIX + 16'(s), 64'({4'((s * 5) % 16), 8'd64, 8'(100 + 8 * s)}));
      end
      device.ready_delay_min = 4;
      device.ready_delay_max = 24;
      start_streams();
      run_cycles(8000);
      quiesce();
      $display("[%0d] %s: %0d write commands beside a return of the same bank, %0d of another bank", now, test,
               monitor.bank_same, monitor.bank_other);
      if (monitor.bank_same == 0 || monitor.bank_other == 0) error("bank cases not reached");

      // Hold every READY until the read IDs run out, then answer one bank's reads alone and pack their returns on
      // consecutive edges. The returns come early and fail on latency, and that bank's shadow writes wait in the
      // write queues while the writes go on, so the queues fill.
      device.ready_delay_min = 8;
      device.ready_delay_max = 40;
      write_register(REG_SEND_LATENCY, 64'd48);
      /* verilator unroll_disable */
      for (int round = 0; round < 8; round++) begin
        start_streams();
        run_cycles(400);
        device.hold_ready = 1;
        run_cycles(200);
        device.ready_bank = round % 4;
        device.pack_returns = 1;
        device.hold_ready = 0;
        run_cycles(120);
        device.ready_bank = -1;
        device.pack_returns = 0;
        run_cycles(1200);
        quiesce();
      end
      $display("[%0d] %s: up to %0d returns of one bank on consecutive edges, %0d write commands beside such runs", now,
               test, monitor.bank_run_max, monitor.writes_in_bank_runs);
      if (monitor.bank_run_max < 12 || monitor.writes_in_bank_runs < 24) error("runs of one bank's returns not reached");
    endtask

    // Read IDs, write IDs and credits used up, and a single free read ID
    task automatic test_limits();
      longint checked;
      bring_up();
      monitor.track_peaks = 1;
      device.hold_ready = 1;
      start_streams();
      run_cycles(800);
      if (monitor.peak_reads != 64) error($sformatf("%0d reads outstanding with READY held, expected 64", monitor.peak_reads));
      device.hold_ready = 0;
      run_cycles(800);
      progress($sformatf("read IDs used up at %0d", monitor.peak_reads));

      device.hold_credit = 1;
      run_cycles(800);
      if (monitor.min_credits != 0) error($sformatf("credits fell only to %0d with credits held", monitor.min_credits));
      device.hold_credit = 0;
      run_cycles(800);
      progress("write credits used up");

      // One read ID left: 63 reads wait for READY for 3000 cycles
      device.read_fault_every = 1;
      /* verilator unroll_disable */
      for (int i = 0; i < 63; i++) begin
        device.read_faults.push_back('{READ_READY_AT, 3000, '0, 0});
      end
      checked = monitor.strobe_count;
      monitor.peak_reads = 0;
      run_cycles(2600);
      if (monitor.peak_reads != 64) error($sformatf("%0d reads outstanding with 63 waiting, expected 64", monitor.peak_reads));
      if (monitor.strobe_count - checked < 30) error("returns stopped with one read ID free");
      progress($sformatf("%0d returns checked with one read ID free", monitor.strobe_count - checked));
      run_cycles(1000);
      quiesce();

      // Write IDs used up: credits come back at once, completions are held
      device.credit_apart = 1;
      device.hold_done = 1;
      monitor.peak_writes = 0;
      start_streams();
      run_cycles(800);
      if (monitor.peak_writes != 64) error($sformatf("%0d writes outstanding with completions held, expected 64", monitor.peak_writes));
      device.hold_done = 0;
      run_cycles(800);
      quiesce();
      device.credit_apart = 0;
      progress("write IDs used up");
    endtask

    // Single and double errors and miscompares on returned lines
    task automatic test_ecc();
      read_fault_t fault;
      int word;
      int a;
      int b;
      int c;
      if (ecc_encode(64'd0) != 8'h00 || ecc_encode(64'd1) != 8'h83 || ecc_encode(64'h8000_0000_0000_0000) != 8'hc7) begin
        error($sformatf("ECC model: codes %h %h %h", ecc_encode(64'd0), ecc_encode(64'd1), ecc_encode(64'h8000_0000_0000_0000)));
      end
      bring_up();
      device.read_fault_every = 3;
      /* verilator unroll_disable */
      for (int round = 0; round < 5; round++) begin
        /* verilator unroll_disable */
        for (int kind = 0; kind < 11; kind++) begin
          fault = '{READ_CORRUPT, 0, '0, 0};
          word = random.range(0, 7);
          case (kind)
            0: fault.mask[64 * word + random.range(0, 63)] = 1;
            1: fault.mask[512 + 8 * word + random.range(0, 6)] = 1;
            2: fault.mask[512 + 8 * word + 7] = 1;
            3: begin
              a = random.range(0, 62);
              fault.mask[64 * word + a] = 1;
              fault.mask[64 * word + random.range(a + 1, 63)] = 1;
            end
            4: begin
              fault.mask[64 * word + random.range(0, 63)] = 1;
              fault.mask[512 + 8 * word + random.range(0, 7)] = 1;
            end
            5: begin
              // Three data bits whose positions point outside the code
              do begin
                a = random.range(0, 63);
                b = random.range(0, 63);
                c = random.range(0, 63);
              end while (a == b || b == c || a == c || (data_position(a) ^ data_position(b) ^ data_position(c)) <= 71);
              fault.mask[64 * word + a] = 1;
              fault.mask[64 * word + b] = 1;
              fault.mask[64 * word + c] = 1;
            end
            6: begin
              fault.mask[64 * word + random.range(0, 63)] = 1;
              fault.mask[64 * ((word + 3) % 8) + random.range(0, 63)] = 1;
            end
            7: begin
              fault.mask[64 * word + random.range(0, 63)] = 1;
              fault.recode = 1;
            end
            8: begin
              fault.mask[511:0] = {8{random.word()}} & {64{8'h81}};
              fault.recode = 1;
            end
            9: begin
              fault.mask[64 * word + 8 * random.range(0, 7) +: 8] = 8'h5a;
              fault.mask[512 + 8 * ((word + 1) % 8) + random.range(0, 6)] = 1;
              fault.recode = 1;
            end
            default: begin
              fault.mask[64 * word + 5] = 1;
              fault.mask[64 * word + 40] = 1;
              fault.mask[512 + 8 * ((word + 2) % 8) + 7] = 1;
            end
          endcase
          device.read_faults.push_back(fault);
        end
      end
      start_streams();
      while (device.read_faults.size() > 0) begin
        run_cycles(500);
      end
      run_cycles(500);
      progress("55 corrupted returns sent");
      quiesce();
    endtask

    // Returns and response beats that break the protocol, then clean traffic
    task automatic test_protocol();
      longint at;
      int id;
      bring_up();
      device.read_fault_every = 5;
      device.write_fault_every = 5;
      /* verilator unroll_disable */
      for (int i = 0; i < 3; i++) begin
        device.read_faults.push_back('{READ_TWO_DATA, 0, '0, 0});
        device.read_faults.push_back('{READ_TWO_READY, 0, '0, 0});
        device.read_faults.push_back('{READ_DATA_SHIFT, -1 - i, '0, 0});
        device.write_faults.push_back('{WRITE_TWO_DONE, 0});
      end
      /* verilator unroll_disable */
      for (int i = 0; i < 2; i++) begin
        device.read_faults.push_back('{READ_DATA_SHIFT, 2 + i, '0, 0});
        device.read_faults.push_back('{READ_NO_DATA, 0, '0, 0});
      end
      start_streams();
      run_cycles(1000);

      // Lines with a bad ID or with no SEND for them
      /* verilator unroll_disable */
      for (int i = 0; i < 6; i++) begin
        run_cycles(150);
        at = now + 3;
        case (i)
          0: device.inject_return(at, 8'h41, {line_ecc(512'd7), 512'd7});
          1: device.inject_return(at, 8'h80, '0);
          2: device.inject_return(at, 8'hc5, '1);
          default: begin
            id = random.range(0, 63);
            while (model.reads[id].state != READ_FREE) id = (id + 1) % 64;
            device.inject_return(at, 8'(id), {line_ecc(512'd3), 512'd3});
          end
        endcase
      end
      device.inject_beat(16'h8000);
      run_cycles(2000);
      progress("faulty returns and events during traffic");
      stop_streams();
      wait_device_quiet();
      wait_idle();

      // Events for IDs that are not outstanding, and a credit above the full count
      if (model.credits != registers.credit_full) begin
        error($sformatf("%0d credits at idle, expected %0d", model.credits, registers.credit_full));
      end
      device.inject_beat(16'({6'd5, 1'b1}));
      device.inject_beat(16'({6'd7, 1'b1, 7'd0}));
      device.inject_beat(16'h4000);
      device.inject_beat(16'({6'd9, 1'b1}), now + 10);
      run_cycles(200);
      read_log_all();
      clear_held_ids();
      request(CTL_CLEAR_ID, 16'd5, STATUS_BAD_ARGUMENT, "CLEAR_ID of a read ID that is not held");
      request(CTL_CLEAR_ID, 16'h0047, STATUS_BAD_ARGUMENT, "CLEAR_ID of a write ID that is not held");
      request(CTL_CLEAR_ID, 16'h0400, STATUS_BAD_ARGUMENT, "CLEAR_ID with bit 10 set");
      check_counters();
      progress("unexpected events logged and ignored");

      // Later traffic is clean
      device.read_fault_every = 0;
      device.write_fault_every = 0;
      start_streams();
      run_cycles(3000);
      quiesce();
    endtask

    // Lost READY, completion and data; writes go on after a lost read
    task automatic test_timeouts();
      longint previous[16];
      longint count[16];
      longint total;
      longint start_edge;
      int waiting;
      bring_up();
      write_register(REG_READY_WINDOW, 64'h0000_00c8_0000_0000);
      start_streams();
      run_cycles(600);

      // One read of every stream gets no READY
      device.drop_ready_streams = 16'((32'd1 << registers.streams) - 1);
      start_edge = now;
      while (model.held_ids(0) < registers.streams && now - start_edge < 4000) begin
        run_cycles(8);
      end
      if (model.held_ids(0) != registers.streams) begin
        fatal($sformatf("%0d reads taken as timed out, expected one for each of %0d streams", model.held_ids(0),
                        registers.streams));
      end
      progress("one read of every stream timed out");
      /* verilator unroll_disable */
      for (int window = 0; window < 4; window++) begin
        total = 0;
        /* verilator unroll_disable */
        for (int s = 0; s < registers.streams; s++) previous[s] = monitor.writes_by_stream[s];
        run_cycles(1000);
        /* verilator unroll_disable */
        for (int s = 0; s < registers.streams; s++) begin
          count[s] = monitor.writes_by_stream[s] - previous[s];
          total += count[s];
        end
        /* verilator unroll_disable */
        for (int s = 0; s < registers.streams; s++) begin
          if (count[s] < 10 || count[s] * 4 * registers.streams < total) begin
            error($sformatf("stream %0d wrote %0d of %0d lines in 1000 cycles after its lost read", s, count[s], total));
          end
        end
        progress($sformatf("window %0d after the timeouts: %0d lines written, stream 0 wrote %0d", window, total, count[0]));
      end

      // Release the reads; their lines can then be used again
      monitor.watched.delete();
      /* verilator unroll_disable */
      for (int id = 0; id < NUM_IDS; id++) begin
        if (model.reads[id].state == READ_HELD) begin
          monitor.watched[model.reads[id].line] = -1;
          clear_id(0, id);
        end
      end
      start_edge = now;
      waiting = monitor.watched.num();
      while (waiting > 0 && now - start_edge < 8000) begin
        run_cycles(8);
        waiting = 0;
        foreach (monitor.watched[line]) begin
          if (monitor.watched[line] < 0) waiting++;
        end
      end
      if (waiting > 0) begin
        error($sformatf("%0d lines of released reads were not used again in 8000 cycles", waiting));
      end else begin
        progress($sformatf("every released line used again within %0d cycles", now - start_edge));
      end
      quiesce();

      // Lost completions and lost data
      write_register(REG_DONE_WINDOW, 64'h0000_012c_0000_0000);
      device.read_fault_every = 10;
      device.write_fault_every = 10;
      /* verilator unroll_disable */
      for (int i = 0; i < 3; i++) begin
        device.write_faults.push_back('{WRITE_NO_DONE, 0});
        device.read_faults.push_back('{READ_NO_DATA, 0, '0, 0});
      end
      start_streams();
      start_edge = now;
      while ((model.held_ids(1) < 3 || model.held_ids(0) < 3) && now - start_edge < 6000) begin
        run_cycles(8);
      end
      if (model.held_ids(1) != 3 || model.held_ids(0) != 3) begin
        error($sformatf("%0d write IDs and %0d read IDs held, expected 3 and 3", model.held_ids(1), model.held_ids(0)));
      end
      progress("lost completions and data held their IDs, now released during traffic");
      clear_held_ids();
      run_cycles(1500);
      quiesce();

      // Half the read IDs wait for a READY that never comes while the other half lose their data, so the scan's
      // timeouts meet missing returns at the tracker
      device.read_fault_every = 1;
      /* verilator unroll_disable */
      for (int round = 0; round < 3; round++) begin
        hold_every_read_id(NUM_IDS / 2);
        stop_streams();
        wait_device_quiet();
        clear_held_ids();
        quiesce();
      end
      progress("read timeouts beside missing returns");

      // Hold every read ID again, then release some while the streams still offer reads. The freed ID is then the
      // only one, so the next read takes it at once, and a late second release would let the ID be issued twice.
      hold_every_read_id(NUM_IDS / 2);
      run_cycles(50);

      // Step the release by one cycle each time, because reads and writes take alternate command slots
      /* verilator unroll_disable */
      for (int step = 0; step < 8; step++) begin
        int id = 3 + 8 * step;
        longint reads_before = model.counters[CNT_XREAD];
        clear_id_in_traffic(0, id);
        run_cycles(100 + step);
        progress($sformatf("read ID %0d released in traffic, %0d XREADs after it", id,
                           model.counters[CNT_XREAD] - reads_before));
      end
      stop_streams();
      wait_device_quiet();
      clear_held_ids();
      quiesce();
      progress("held read IDs released while reads waited for an ID");
      release_pairs_behind_link();
      event_at_decision(0);
      event_at_decision(1);
    endtask

    // Hold every read ID, then release two of them while the adapter holds the command link, so that the first is
    // offered but cannot be taken. Once the link moves, consecutive reads take both IDs. The link is let go one edge
    // later at each step, so that one step takes the second ID in the cycle after its release, where a repeated
    // release would leave it free while its read is outstanding.
    task automatic release_pairs_behind_link();
      longint start_edge;
      hold_every_read_id(NUM_IDS / 2);

      /* verilator unroll_disable */
      for (int step = 0; step < 8; step++) begin
        int first = 1 + 8 * step;
        int second = first + 3;
        longint header_edge;
        longint link_edge;
        int waited = 0;

        // Hold the link until the output stage is full
        device.hold_cmd = 1;
        run_cycles(6);

        // Lose the data of both new reads, so that their IDs are held again
        device.read_faults.push_back('{READ_LOST_AT, 4, '0, 0});
        device.read_faults.push_back('{READ_LOST_AT, 4, '0, 0});
        clear_id_in_traffic(0, first);

        // Release the second ID and let the link go a stepped number of edges after its header
        @(tick);
        driver.begin_request(CTL_CLEAR_ID, 16'(second), 0, '0);
        while (driver.sent_beats == 0 && waited < 2000) begin
          @(tick);
          waited++;
        end
        model.clear_id(0, second);
        header_edge = driver.response.header_edge;
        run_cycles(step);
        device.hold_cmd = 0;
        link_edge = now;
        while (!driver.response.done && waited < 2000) begin
          @(tick);
          waited++;
        end
        if (!driver.response.done) fatal($sformatf("control: no response to CLEAR_ID of read ID %0d", second));
        void'(check_status($sformatf("CLEAR_ID read %0d", second), driver.response, STATUS_OK));

        start_edge = now;
        while (model.held_ids(0) < NUM_IDS && now - start_edge < 2000) begin
          run_cycles(8);
        end
        if (model.held_ids(0) != NUM_IDS) begin
          error($sformatf("%0d read IDs held after read IDs %0d and %0d were released and reused, expected all %0d",
                          model.held_ids(0), first, second, NUM_IDS));
        end
        progress($sformatf("read IDs %0d and %0d released behind the held command link, link let go %0d edges after the second header (edge %0d)",
                           first, second, link_edge - header_edge, header_edge));
      end
      stop_streams();
      wait_device_quiet();
      clear_held_ids();
      quiesce();
      progress("held read IDs released in pairs behind the held command link");
      scan_meets_missing_returns();
    endtask

    // Hold every read ID, the last "lost" of them by lost data and the others by a READY that never comes
    task automatic hold_every_read_id(int lost);
      /* verilator unroll_disable */
      for (int i = 0; i < NUM_IDS - lost; i++) device.read_faults.push_back('{READ_NO_READY, 0, '0, 0});
      /* verilator unroll_disable */
      for (int i = 0; i < lost; i++) device.read_faults.push_back('{READ_LOST_AT, 120, '0, 0});
      start_streams();
      wait_every_id_held(0);
    endtask

    // Run until every read or write ID is held
    task automatic wait_every_id_held(bit write);
      longint start_edge = now;
      while (model.held_ids(write) < NUM_IDS && now - start_edge < 4000) begin
        run_cycles(8);
      end
      if (model.held_ids(write) != NUM_IDS) begin
        fatal($sformatf("%0d %s IDs held, expected all %0d", model.held_ids(write), write ? "write" : "read", NUM_IDS));
      end
    endtask

    // Release a held read ID with a fault for its next read (lost data or no READY), and wait for that read
    task automatic release_read_id(string what, int id, bit lose_data, output longint issue);
      if (lose_data) device.read_faults.push_back('{READ_LOST_AT, 1 << 20, '0, 0});
      else device.read_faults.push_back('{READ_NO_READY, 0, '0, 0});
      clear_id_in_traffic(0, id);
      wait_read_issued(what, id, issue);
    endtask

    // Run until a read with an ID is issued, and give its issue edge
    task automatic wait_read_issued(string what, int id, output longint issue, input int limit = 200);
      wait_id_issued(what, 0, id, -1, issue, limit);
    endtask

    task automatic wait_until(longint target);
      while (now < target) @(tick);
    endtask

    // The bench edge of a record's time stamp, taken as the latest one not after now
    function automatic longint record_edge(logic [23:0] stamp);
      return now - ((model.block_time(now) - longint'(stamp)) & TIME_MASK);
    endfunction

    // With every other read ID held, the scan visits each ID once in 64 cycles, so the edge of one timeout decision
    // gives the edges of all later ones. Read IDs "leader" and "follower" are neighbours without READY. In every lap
    // "leader" is overdue again and a lost read's missing return falls on the cycle of its timeout decision, so the
    // decision for "follower" in the next cycle finds the port 2 record register full. Its timeout record must still
    // come within ready_max + 256 cycles of its issue, and a record on the edge of its first overdue visit shows that
    // the case no longer reaches the full register.
    task automatic scan_meets_missing_returns();
      int leader = 20;
      int follower = 21;
      int lost = 61;
      int ready_max = 24;
      int laps = 6;
      longint issue;
      longint send_edge;
      longint ready_edge;
      longint decision;
      longint first_visit;
      longint follower_edge;
      longint start_edge;
      int send_delay;
      int mark;

      // Hold every read ID
      write_register(REG_READY_WINDOW, 64'(ready_max) << 32);
      hold_every_read_id(0);
      read_log_all();

      // Measure the edge of the scan's decision for "leader", and the delay from a READY to its SEND
      release_read_id("scan phase", leader, 0, issue);
      release_read_id("SEND delay", lost, 1, issue);
      give_ready(lost, now + 3);
      wait_read_sent("SEND delay", lost, send_edge);
      send_delay = int'(send_edge - device.reads[lost].ready_edge);
      while (model.reads[leader].state != READ_HELD) @(tick);
      mark = log_records.size();
      read_log_all();
      decision = -1;
      /* verilator unroll_disable */
      for (int i = mark; i < log_records.size(); i++) begin
        if (log_records[i].source == SRC_READ_TIMEOUT && int'(log_records[i].id) == leader) decision = record_edge(log_records[i].stamp);
      end
      if (decision < 0) fatal($sformatf("no timeout record for read ID %0d", leader));
      progress($sformatf("scan decided read ID %0d at edge %0d, a SEND follows its READY by %0d edges", leader, decision,
                         send_delay));

      // Place the first lap far enough ahead for three releases
      decision += 64 * ((now + 150 - decision) / 64 + 1);

      // Release both neighbours so that they are overdue first at the lap's visit
      wait_until(decision - 84);
      mark = log_records.size();
      first_visit = decision + 1;
      release_read_id("first lap", leader, 0, issue);
      release_read_id("first lap", follower, 0, issue);
      if (issue + ready_max + 63 < decision || issue + ready_max + 4 >= decision) begin
        fatal($sformatf("read ID %0d issued at edge %0d, not overdue first at the visit of edge %0d", follower, issue,
                        decision + 1));
      end

      /* verilator unroll_disable */
      for (int lap = 0; lap < laps; lap++) begin
        // Lose the data of a read whose deadline is the edge of the decision for "leader". The timeout record names
        // the edge whose beats the decision looks at, and the missing return of that edge fills the record register
        // in the cycle after it.
        ready_edge = decision - longint'(registers.send_latency) - send_delay;
        wait_until(ready_edge - ready_max - 4);
        release_read_id($sformatf("lap %0d", lap), lost, 1, issue);
        if (ready_edge - issue > ready_max || ready_edge < now + 2) begin
          fatal($sformatf("lap %0d: read ID %0d issued at edge %0d, too late for a READY at edge %0d", lap, lost, issue,
                          ready_edge));
        end
        give_ready(lost, ready_edge);
        wait_read_sent($sformatf("lap %0d", lap), lost, send_edge);
        if (send_edge + longint'(registers.send_latency) != decision) begin
          error($sformatf("lap %0d: SEND of read ID %0d at edge %0d, its deadline misses edge %0d", lap, lost, send_edge,
                          decision));
        end

        // Release "leader" after its timeout, so that it is overdue again at the next lap
        wait_until(decision + 14);
        note_timeout(0, leader);
        if (lap + 1 < laps) begin
          release_read_id($sformatf("lap %0d", lap), leader, 0, issue);
        end
        progress($sformatf("lap %0d: timeout of read ID %0d at edge %0d beside a missing return", lap, leader, decision));
        decision += 64;
      end
      stop_streams();
      wait_device_quiet();
      clear_held_ids();
      quiesce();

      // Check that the full record register turned "follower" away at its first overdue visit
      follower_edge = -1;
      /* verilator unroll_disable */
      for (int i = mark; i < log_records.size(); i++) begin
        if (log_records[i].source == SRC_READ_TIMEOUT && int'(log_records[i].id) == follower && follower_edge < 0) begin
          follower_edge = record_edge(log_records[i].stamp);
        end
      end
      if (follower_edge < 0) begin
        error($sformatf("no timeout record for read ID %0d", follower));
      end else if (follower_edge == first_visit) begin
        error($sformatf("read ID %0d timed out at edge %0d, its first overdue visit, so the missing return did not meet its decision",
                        follower, follower_edge));
      end
      write_register(REG_READY_WINDOW, 64'h0000_00c8_0000_0000);
      progress($sformatf("read ID %0d timed out at edge %0d, after its first overdue visit at edge %0d, beside %0d laps of missing returns",
                         follower, follower_edge, first_visit, laps));
    endtask

    // Hold every write ID by a completion that never comes. The device returns each credit with its write, because
    // a held write never returns its own.
    task automatic hold_every_write_id();
      device.credit_apart = 1;
      device.write_fault_every = 1;
      /* verilator unroll_disable */
      for (int i = 0; i < NUM_IDS; i++) device.write_faults.push_back('{WRITE_NO_DONE, 0});
      start_streams();
      wait_every_id_held(1);
    endtask

    // The device forgets a read or write, so that it sends no READY, completion or data for it
    function automatic void forget_at_device(bit write, int id);
      if (write) device.writes[id].valid = 0;
      else device.reads[id].valid = 0;
    endfunction

    // Run until the scan times out a read or write that gets no READY or completion, and give the edge that its
    // record names
    task automatic wait_scan_timeout(string what, bit write, int id, longint issue, output longint decision);
      int counter = write ? CNT_WRITE_TIMEOUT : CNT_READ_TIMEOUT;
      logic [3:0] source = write ? SRC_WRITE_TIMEOUT : SRC_READ_TIMEOUT;
      longint limit = write ? longint'(registers.done_max) : longint'(registers.ready_max);
      string kind = write ? "write" : "read";
      longint value;
      int mark;
      snapshot_value(counter, value);
      while (value <= model.counters[counter] && now - issue < limit + 300) snapshot_value(counter, value);
      if (value <= model.counters[counter]) begin
        fatal($sformatf("%s: no timeout in the block for %s ID %0d issued at edge %0d", what, kind, id, issue));
      end
      note_timeout(write, id);
      mark = log_records.size();
      read_log_all();
      decision = -1;
      /* verilator unroll_disable */
      for (int i = mark; i < log_records.size(); i++) begin
        if (log_records[i].source == source && int'(log_records[i].id) == id
            && log_records[i].detail[23:0] == 24'(model.block_time(issue))) begin
          decision = record_edge(log_records[i].stamp);
        end
      end
      if (decision < 0) begin
        fatal($sformatf("%s: no timeout record for %s ID %0d issued at edge %0d", what, kind, id, issue));
      end
    endtask

    // A READY or completion on the edge that a timeout record names wins over the timeout, so no unexpected_ready or
    // unexpected_done record may carry the edge and ID of a timeout record. The READY's ID comes from the beat in
    // the detail, because a record with both flags carries the completion's ID.
    function automatic int timeout_races(string what, int from);
      int found = 0;
      response_beat_t beat;
      /* verilator unroll_disable */
      for (int i = from; i < log_records.size(); i++) begin
        if (log_records[i].source != SRC_RESPONSE) continue;
        beat = log_records[i].detail[15:0];
        /* verilator unroll_disable */
        for (int j = from; j < log_records.size(); j++) begin
          if (log_records[j].stamp != log_records[i].stamp) continue;
          if (log_records[i].flags[FLAG_UNEXPECTED_READY] && log_records[j].source == SRC_READ_TIMEOUT
              && log_records[j].id == 8'(beat.ready_id)) begin
            error($sformatf("%s: READY of read ID %0d at edge %0d lost to a read timeout that names the same edge",
                            what, beat.ready_id, record_edge(log_records[i].stamp)));
            found++;
          end
          if (log_records[i].flags[FLAG_UNEXPECTED_DONE] && log_records[j].source == SRC_WRITE_TIMEOUT
              && log_records[j].id == 8'(beat.done_id)) begin
            error($sformatf("%s: completion of write ID %0d at edge %0d lost to a write timeout that names the same edge",
                            what, beat.done_id, record_edge(log_records[i].stamp)));
            found++;
          end
        end
      end
      return found;
    endfunction

    // READY or completion swept across the scan's timeout decision (the Portofino-PEX interface document, sections
    // Held IDs and Error record). With every other ID of its kind held, the scan visits the target once in 64
    // cycles, so the last timeout record of the target gives the edge of its next decision, the first whose age
    // exceeds the window. A READY (completion) on that edge wins: no timeout record, a SEND and ready_late (the ID
    // freed and done_late). One edge later it loses: a timeout record on the decision edge and unexpected_ready
    // (unexpected_done) on its own edge.
    task automatic event_at_decision(bit write);
      string kind = write ? "write" : "read";
      string name = write ? "completion" : "READY";
      string what = write ? "completion at the decision" : "READY at the decision";
      string unexpected_flag = write ? "unexpected_done" : "unexpected_ready";
      string late_flag = write ? "done_late" : "ready_late";
      string answer_kept = write ? "the ID freed" : "a SEND";
      string answer_lost = write ? "the ID held" : "no SEND";
      string answer;
      string outcome;
      logic [3:0] source = write ? SRC_WRITE_TIMEOUT : SRC_READ_TIMEOUT;
      int target = write ? 14 : 16;
      int window = 64;
      int ages[$];
      int first = log_records.size();
      int landed = 0;
      int after = 0;
      int answered = 0;
      int timeouts = 0;
      longint phase;
      longint issue;
      longint cleared;
      longint decision;
      longint event_edge;
      longint ready_edge;
      longint reissue;
      longint sends;
      longint timeout_edge;
      longint probe_edge;
      int trials = 0;
      int age;
      longint latency;
      int slot = 0;
      int mark;
      int unexpected;
      int late;
      int want_late;
      bit freed;
      response_beat_t beat;

      // Hold every other ID of the kind, and stop the device answering the target by itself
      if (write) begin
        write_register(REG_DONE_WINDOW, 64'(window) << 32);
        hold_every_write_id();
        device.hold_done = 1;
      end else begin
        write_register(REG_READY_WINDOW, 64'(window) << 32);
        hold_every_read_id(0);
        device.hold_ready = 1;
      end
      read_log_all();

      // Measure the edge of one decision for the target
      cleared = now;
      clear_id_in_traffic(write, target);
      wait_id_issued(what, write, target, cleared, issue, 2000);
      forget_at_device(write, target);
      wait_scan_timeout(what, write, target, issue, phase);
      progress($sformatf("%s: scan decided %s ID %0d at edge %0d", what, kind, target, phase));

      // Sweep every second age from window - 2 to window + 72. Inside the scan's pass the releases are timed in turn
      // so that the event falls on the decision edge or one edge after it, from the delay of the last CLEAR_ID to
      // its issue, and every third is released at once, so that its event falls anywhere in the pass.
      /* verilator unroll_disable */
      for (int a = window - 2; a <= window + 72; a += 2) ages.push_back(a);
      latency = issue - cleared;
      while (ages.size() > 0) begin
        // Release the target and place its event
        age = ages.pop_front();
        forget_at_device(write, target);
        if (age > window + 1 && age <= window + NUM_IDS) begin
          if (slot < 2) wait_until(now + 1 + ((phase - age + slot - latency - now - 1) % NUM_IDS + NUM_IDS) % NUM_IDS);
          slot = (slot + 1) % 3;
        end
        cleared = now;
        clear_id_in_traffic(write, target);
        wait_id_issued(what, write, target, cleared, issue, 2000);
        latency = issue - cleared;
        if (write) forget_at_device(write, target);
        decision = phase + NUM_IDS * ((issue + window + 1 - phase + NUM_IDS - 1) / NUM_IDS);
        event_edge = issue + age;
        if (event_edge == decision) landed++;
        if (event_edge == decision + 1) after++;
        trials++;
        sends = model.counters[CNT_SEND];
        mark = log_records.size();
        if (write) begin
          beat = '0;
          beat.done_valid = 1;
          beat.done_id = 6'(target);
          device.inject_beat(beat, event_edge);
        end else begin
          give_ready(target, event_edge);
        end

        // Run past the event, and keep the device from answering a new read or write of the target. A new one
        // ends the wait, because its own timeout can come before the log is read. A READY that lost is settled
        // by the model 80 cycles after it.
        reissue = -1;
        ready_edge = -1;
        probe_edge = -1;
        while (now < event_edge + (write ? 40 : 66) && reissue < 0) begin
          @(tick);
          if (!write && ready_edge < 0 && device.reads[target].issue == issue && device.reads[target].ready_given) begin
            ready_edge = device.reads[target].ready_edge;
          end
          if (reissue < 0 && (write ? model.writes[target].state == WRITE_WAITING && model.writes[target].issue > issue
                                    : model.reads[target].state == READ_WAITING && model.reads[target].issue > issue)) begin
            reissue = write ? model.writes[target].issue : model.reads[target].issue;
            if (write) forget_at_device(write, target);
          end
        end
        if (reissue < 0 && !write && model.counters[CNT_SEND] > sends) begin
          wait_id_issued(what, write, target, issue, reissue, 2000);
        end
        if (reissue >= 0) wait_scan_timeout(what, write, target, reissue, probe_edge);
        else read_log_all();

        // Sort the target's records
        timeout_edge = -1;
        unexpected = 0;
        late = 0;
        /* verilator unroll_disable */
        for (int i = mark; i < log_records.size(); i++) begin
          beat = log_records[i].detail[15:0];
          if (log_records[i].source == source && int'(log_records[i].id) == target
              && log_records[i].detail[23:0] == 24'(model.block_time(issue))) begin
            timeout_edge = record_edge(log_records[i].stamp);
          end
          if (log_records[i].source == SRC_RESPONSE && log_records[i].stamp == 24'(model.block_time(event_edge))) begin
            if (write ? log_records[i].flags[FLAG_UNEXPECTED_DONE] && int'(beat.done_id) == target
                      : log_records[i].flags[FLAG_UNEXPECTED_READY] && int'(beat.ready_id) == target) begin
              unexpected++;
            end
            if (write && log_records[i].flags[FLAG_DONE_LATE] && int'(log_records[i].id) == target) late++;
          end
          if (!write && log_records[i].source == SRC_RETURN && log_records[i].flags[FLAG_READY_LATE]
              && int'(log_records[i].id) == target) begin
            late++;
          end
        end
        freed = write ? reissue >= 0 : model.counters[CNT_SEND] > sends;
        answer = freed ? answer_kept : answer_lost;
        outcome = timeout_edge >= 0 ? $sformatf("at edge %0d", timeout_edge) : "none";
        want_late = age > window ? 1 : 0;
        if (freed) answered++;
        if (timeout_edge >= 0) timeouts++;
        $display("[%0d] %s: %s: %s ID %0d issued at edge %0d, %s at age %0d (edge %0d), decision edge %0d: %s, timeout record %s", now, test,
                 what, kind, target, issue, name, age, event_edge, decision, answer, outcome);

        // Judge the outcome by the rule
        if (!write && ready_edge != event_edge) begin
          error($sformatf("%s: READY of read ID %0d at edge %0d, expected %0d", what, target, ready_edge, event_edge));
        end
        if (event_edge <= decision
            && (timeout_edge >= 0 || unexpected != 0 || !freed || late != want_late)) begin
          error($sformatf("%s: %s of %s ID %0d at edge %0d (age %0d), decision edge %0d: timeout record %s, %0d %s, %s and %0d %s; expected no timeout record, %s and %0d %s",
                          what, name, kind, target, event_edge, age, decision, outcome, unexpected, unexpected_flag,
                          answer, late, late_flag, answer_kept, want_late, late_flag));
        end
        if (event_edge > decision && (timeout_edge != decision || unexpected != 1 || freed || late != 0)) begin
          error($sformatf("%s: %s of %s ID %0d at edge %0d (age %0d), decision edge %0d: timeout record %s, %0d %s and %s; expected a timeout record at edge %0d, 1 %s and %s",
                          what, name, kind, target, event_edge, age, decision, outcome, unexpected, unexpected_flag,
                          answer, decision, unexpected_flag, answer_lost));
        end

        // Take the edge of the next decision from this timeout, or from the new read or write that got no event
        if (timeout_edge >= 0) phase = timeout_edge;
        else if (probe_edge >= 0) phase = probe_edge;
        else fatal($sformatf("%s: %s ID %0d neither timed out nor was issued again", what, kind, target));
      end

      // Hold every record of the sweep to the rule, and make sure the sweep met the decision edge
      void'(timeout_races(what, first));
      if (landed < 4) begin
        error($sformatf("%s: %0d %ss landed on the decision edge, expected at least 4, so the sweep no longer reaches it",
                        what, landed, name));
      end
      stop_streams();
      forget_at_device(write, target);
      device.hold_ready = 0;
      device.hold_done = 0;
      wait_device_quiet();
      clear_held_ids();
      quiesce();
      device.credit_apart = 0;
      write_register(write ? REG_DONE_WINDOW : REG_READY_WINDOW, write ? 64'h0000_012c_0000_0000 : 64'h0000_00c8_0000_0000);
      progress($sformatf("%s: %0d %ss at ages %0d to %0d, %0d on the decision edge and %0d one edge after it, %0d answered, %0d timed out",
                         what, trials, name, window - 2, window + 72, landed, after, answered, timeouts));
    endtask

    // The log fills, the record queue overflows, and the oldest records are kept
    task automatic test_errorlog();
      logic [63:0] value;
      int count;
      longint at;
      bring_up();
      driver.out_stall_percent = 30;

      // Returns in every cycle hold the log port, so response records find the queue full
      at = now + 4;
      /* verilator unroll_disable */
      for (int i = 0; i < 60; i++) begin
        device.inject_return(at + i, 8'd3, '0);
      end
      /* verilator unroll_disable */
      for (int i = 0; i < 20; i++) begin
        device.inject_beat(16'h8000, at + 14 + i);
      end
      run_cycles(150);
      if (model.counters[CNT_DROPPED] != 16 || model.log_entries != 64) begin
        error($sformatf("queue case gives %0d records and %0d dropped, expected 64 and 16",
                        model.log_entries, model.counters[CNT_DROPPED]));
      end
      check_status_register(0);
      check_counters();
      read_log_all();
      progress("record queue overflow");

      // More records than the log holds
      at = now + 4;
      /* verilator unroll_disable */
      for (int i = 0; i < 300; i++) begin
        device.inject_return(at + 2 * i, 8'd9, '0);
      end
      run_cycles(700);
      check_status_register(0);
      if (model.log_entries != LOG_DEPTH) error($sformatf("%0d records in a full log", model.log_entries));
      check_counters();
      read_log(0, count);
      if (count != 1) error($sformatf("LOG_READ 0 read %0d records", count));
      read_log(100, count);
      if (count != 100) error($sformatf("LOG_READ 100 read %0d records", count));
      check_status_register(0);
      read_log_all();
      read_log(10, count);
      if (count != 0) error($sformatf("LOG_READ of an empty log read %0d records", count));
      read_register(REG_STATUS, value);
      if (value[STATUS_LOG_NOT_EMPTY] || value[24:16] != 0) error($sformatf("status %h after the log was read empty", value));
      progress("full log keeps the oldest records");

      start_streams();
      run_cycles(1500);
      quiesce();
    endtask

    // Reset alone in mid-traffic with the device running on
    task automatic test_reset();
      logic [63:0] value;
      bring_up();
      write_register(REG_SEND_LATENCY, 64'd200);
      start_streams();
      run_cycles(2000);

      // Slow the device down until every read and write ID is outstanding
      device.ready_delay_min = 150;
      device.ready_delay_max = 250;
      device.done_delay_min = 150;
      device.done_delay_max = 250;
      device.credit_apart = 1;
      run_cycles(600);

      // Hold READYs and completions briefly so that all 64 IDs of each kind are outstanding, with SENDs in flight
      device.hold_ready = 1;
      device.hold_done = 1;
      run_cycles(120);

      // Every link active when rst_n falls: traffic, back-pressure, a response on its way
      device.cmd_stall_percent = 10;
      device.wr_stall_percent = 10;
      driver.out_stall_percent = 30;
      driver.begin_request(CTL_SNAPSHOT, '0, 0, '0);
      repeat (3) @(tick);
      device.hold_ready = 0;
      device.hold_done = 0;
      reset_block(12, 900);
      device.cmd_stall_percent = 0;
      device.wr_stall_percent = 0;
      driver.out_stall_percent = 0;
      start_streams(STATUS_NOT_READY);
      request(CTL_PEER_CLEAN, '0, STATUS_NOT_READY, "PEER_CLEAN during the drain");
      run_cycles(700);
      wait_drain_end();
      $display("[%0d] %s: %0d response beats and %0d returns taken in the drain", now, test, monitor.drain_beats,
               monitor.drain_returns);
      if (monitor.drain_beats == 0 || monitor.drain_returns == 0) error("no stale event reached the drain");
      check_counters();
      expect_register(REG_SEND_LATENCY, 64'd16);
      expect_register(REG_READY_WINDOW, 64'h1000_0000_0000);
      read_register(REG_STATUS, value);
      if (value[STATUS_PEER_CLEAN] || value[STATUS_RUNNING] || value[STATUS_LOG_NOT_EMPTY]) begin
        error($sformatf("status reads %h after the drain", value));
      end
      start_streams(STATUS_NOT_READY);
      peer_clean();
      device.ready_delay_min = 20;
      device.ready_delay_max = 60;
      device.done_delay_min = 20;
      device.done_delay_max = 60;
      device.credit_apart = 0;
      start_streams();
      run_cycles(2000);
      progress("clean traffic after the first reset");

      // Second reset, shorter, at another point of the cycle
      reset_block(8, 400);
      run_cycles(300);
      wait_drain_end();
      check_counters();
      read_log_all();
      peer_clean();
      start_streams();
      run_cycles(1500);
      progress("clean traffic after the second reset");

      // Reset with the streams stopped
      stop_streams();
      wait_device_quiet();
      wait_idle();
      reset_block(10, 64);
      wait_drain_end();
      expect_register(REG_STREAM_ENABLE, 64'((32'd1 << registers.streams) - 1));
      expect_register(REG_DRAIN_CYCLES, 64'd64);
      check_counters();
      peer_clean();
      start_streams();
      run_cycles(1000);
      quiesce();

      // Reset in scan mode, where rst_n reaches the logic without the synchronizer. The outputs are low from the
      // edge after E1, and the readies are high at the edge after R1.
      write_register(REG_SEND_LATENCY, 64'd30);
      scan_level = 1'b1;
      monitor.enter_lag = 1;
      monitor.leave_lag = 0;
      #(pick_offset());
      reset_level = 1'b0;
      repeat (6) @(tick);
      #(pick_offset());
      reset_level = 1'b1;
      repeat (4) @(tick);
      write_register(REG_DRAIN_CYCLES, 64'd64);
      wait_drain_end();
      expect_register(REG_SEND_LATENCY, 64'd16);
      check_counters();
      peer_clean();
      start_streams();
      run_cycles(1000);
      quiesce();
      scan_level = 1'b0;
      monitor.enter_lag = 3;
      monitor.leave_lag = 3;
      progress("reset with scan_mode high");
    endtask

    // Reset in mid-run and give the device its power-up policies, so that the next part starts as after bring_up
    task automatic restart();
      stop_streams();
      wait_device_quiet();
      wait_idle();
      device.set_policies();
      reset_block(8, 64);
      read_ident();
      wait_drain_end();
      start_streams(STATUS_NOT_READY);
      peer_clean();
      progress("block reset for the model counterexamples");
    endtask

    // Counterexamples M-1 to M-10 of the model document, in turn. M-1 also runs alone as drain_end.
    task automatic test_models();
      model_drain_end();
      model_drain_repeats();
      model_clear_late_done();
      model_start_held_line();
      model_peer_clean_in_drain();
      model_drain_covers_latency();
      model_junk_at_deadline();
      model_redraw_write();
      model_eligibility();
      model_ready_at_timeout();
    endtask

    // End of a case: stop, let everything finish, and hold the log and counters to the model
    task automatic end_case(string what, int errors_before);
      stop_streams();
      wait_device_quiet();
      wait_idle();
      settle_case(what, errors_before);
      if (error_count == errors_before) check_status_register(0);
    endtask

    // After a case has failed its own checks, the model takes the block's counters and log as they stand, so that the
    // failure is reported once and the next case starts from agreement. Call it with the block stopped and quiet.
    task automatic settle_case(string what, int errors_before);
      response_t response;
      int dropped = 0;
      if (error_count == errors_before) begin
        read_log_all();
        check_counters();
        return;
      end
      do begin
        control(CTL_LOG_READ, 16'd255, 0, '0, response);
        /* verilator unroll_disable */
        for (int i = 0; i + 1 < response.beats.size(); i += 2) begin
          log_records.push_back({response.beats[i+1], response.beats[i]});
          $display("[%0d] %s: %s: record in the log: %s", now, test, what, record_text({response.beats[i+1], response.beats[i]}));
        end
        dropped += response.beats.size() / 2;
      end while (!response.aborted && response.beats.size() > 0);
      model.expected.delete();
      model.log_queue.delete();
      model.return_writes.delete();
      model.group_branch.delete();
      model.alternative_counters.delete();
      model.log_entries = 0;
      model.last_return_match = -1;
      control(CTL_SNAPSHOT, '0, 0, '0, response);
      if (response.beats.size() == NUM_COUNTERS) begin
        /* verilator unroll_disable */
        for (int n = 0; n < NUM_COUNTERS; n++) begin
          model.counters[n] = longint'(response.beats[n][31:0]);
        end
      end
      $display("[%0d] %s: %s failed; %0d log records read without the model and the block's counters taken, so that the next case starts clean",
               now, test, what, dropped);
    endtask

    // CLEAR_ID during traffic. The block frees the ID a few edges after it takes the header, and a command can
    // reuse it before the response arrives, so the model frees it once the header is taken.
    task automatic clear_id_in_traffic(bit is_write, int id);
      int waited = 0;
      string kind = is_write ? "write" : "read";
      @(tick);
      driver.begin_request(CTL_CLEAR_ID, 16'({is_write, 6'(id)}), 0, '0);
      while (driver.sent_beats == 0 && waited < 2000) begin
        @(tick);
        waited++;
      end
      model.clear_id(is_write, id);
      while (!driver.response.done && waited < 2000) begin
        @(tick);
        waited++;
      end
      if (!driver.response.done) fatal($sformatf("control: no response to CLEAR_ID of %s ID %0d", kind, id));
      void'(check_status($sformatf("CLEAR_ID %s %0d", kind, id), driver.response, STATUS_OK));
      $display("[%0d] %s: CLEAR_ID of %s ID %0d taken at edge %0d, answered at edge %0d", now, test, kind, id,
               driver.response.header_edge, driver.response.response_edge);
    endtask

    // READY for a read that the device holds, at a given edge, in place of the device's own
    function automatic void give_ready(int id, longint at);
      device.reads[id].ready_placed = 1;
      device.inject_beat(16'({6'(id), 1'b1}), at);
    endfunction

    // Records read from the log since an index, of one source and ID, with a flag set (flag -1: any flags)
    function automatic int count_records(int from, logic [3:0] source, int flag, int id);
      int total = 0;
      /* verilator unroll_disable */
      for (int i = from; i < log_records.size(); i++) begin
        if (log_records[i].source == source && int'(log_records[i].id) == id && (flag < 0 || log_records[i].flags[flag])) begin
          total++;
        end
      end
      return total;
    endfunction

    task automatic expect_no_record(string what);
      logic [63:0] value;
      run_cycles(16);
      read_register(REG_STATUS, value);
      if (value[STATUS_LOG_NOT_EMPTY] || value[24:16] != 0) begin
        error($sformatf("%s: %0d records in the log, expected none", what, value[24:16]));
      end
    endtask

    // Run until read IDs 0 to last are all waiting for their READY
    task automatic wait_reads_waiting(string what, int last, int limit = 4000);
      longint start_edge = now;
      bit waiting;
      do begin
        @(tick);
        waiting = 1;
        /* verilator unroll_disable */
        for (int i = 0; i <= last; i++) begin
          if (model.reads[i].state != READ_WAITING) waiting = 0;
        end
      end while (!waiting && now - start_edge < limit);
      if (!waiting) fatal($sformatf("%s: read IDs 0 to %0d not all issued within %0d cycles", what, last, limit));
    endtask

    // Run until the read with an ID has had its SEND, and give the edge of the SEND
    task automatic wait_read_sent(string what, int id, output longint send_edge, input int limit = 200);
      longint start_edge = now;
      send_edge = -1;
      while (send_edge < 0 && now - start_edge < limit) begin
        @(tick);
        foreach (model.send_queue[i]) begin
          if (model.send_queue[i].id == id) send_edge = model.send_queue[i].send_edge;
        end
      end
      if (send_edge < 0) fatal($sformatf("%s: no SEND for read ID %0d within %0d cycles", what, id, limit));
    endtask

    // Run until a write with an ID is issued after an edge, and give its issue edge
    task automatic wait_write_issued(string what, int id, longint after, output longint issue, input int limit = 3000);
      wait_id_issued(what, 1, id, after, issue, limit);
    endtask

    // Run until a read or write with an ID is issued after an edge, and give its issue edge
    task automatic wait_id_issued(string what, bit write, int id, longint after, output longint issue, input int limit);
      longint start_edge = now;
      issue = -1;
      while (issue < 0 && now - start_edge < limit) begin
        @(tick);
        if (write && model.writes[id].state == WRITE_WAITING && model.writes[id].issue > after) issue = model.writes[id].issue;
        if (!write && model.reads[id].state == READ_WAITING && model.reads[id].issue > after) issue = model.reads[id].issue;
      end
      if (issue < 0) begin
        fatal($sformatf("%s: no %s with %s ID %0d within %0d cycles", what, write ? "write" : "XREAD", write ? "write" : "read",
                        id, limit));
      end
    endtask

    // The block's read or write timeout for an ID that the model still takes as late, once the block has shown it
    function automatic void note_timeout(bit write, int id);
      longint issue = write ? model.writes[id].issue : model.reads[id].issue;
      longint limit = write ? longint'(registers.done_max) : longint'(registers.ready_max);
      if (write ? model.writes[id].state != WRITE_LATE : model.reads[id].state != READ_LATE) return;
      model.add_record(model.scan_record(write ? SRC_WRITE_TIMEOUT : SRC_READ_TIMEOUT, id,
                                         write ? model.writes[id].line : model.reads[id].line),
                       issue + limit + 1, now, issue, write ? "write timeout" : "read timeout");
      model.counters[write ? CNT_WRITE_TIMEOUT : CNT_READ_TIMEOUT]++;
      if (write) model.writes[id].state = WRITE_HELD;
      else model.reads[id].state = READ_HELD;
    endfunction

    // M-1: READY 5 in the last cycle of the drain time gets its SEND, READY 6 one cycle later none, and the drain
    // lasts until the data edge of SEND 5
    task automatic model_drain_end();
      int errors = error_count;
      longint last;
      longint due = -1;
      longint cleared = -1;
      longint value;
      longint failed;
      logic [63:0] status;
      response_t response;
      device.hold_ready = 1;
      start_streams();
      wait_reads_waiting("M-1", 6);
      stop_streams();
      run_cycles(20);
      progress("M-1: XREADs with IDs 5 and 6 outstanding, their READYs held");
      reset_block(8, 120);
      last = model.release_edge + registers.drain_cycles;
      give_ready(5, last);
      give_ready(6, last + 1);
      $display("[%0d] %s: M-1: READY 5 at edge %0d, the last cycle of the drain time, and READY 6 at edge %0d", now, test,
               last, last + 1);

      // Read the status until the drain ends
      do begin
        control(CTL_READ, REG_STATUS, 0, '0, response);
        if (model.drain_send_due.exists(5)) due = model.drain_send_due[5];
        if (!check_status("M-1: READ status", response, STATUS_OK) || response.beats.size() != 1) break;
        status = response.beats[0];
        if (!status[STATUS_DRAINING]) cleared = response.header_edge;
      end while (cleared < 0 && now < last + 2000);
      if (due < 0) begin
        error($sformatf("M-1: no SEND for read ID 5, whose READY came at edge %0d, the last cycle of the drain time", last));
      end
      if (model.drain_send_due.exists(6)) begin
        error($sformatf("M-1: SEND for read ID 6, whose READY came at edge %0d, after the drain time", last + 1));
      end
      if (cleared < 0) begin
        fatal("M-1: drain did not end");
      end else if (due >= 0 && cleared < due) begin
        error($sformatf("M-1: status draining read clear at edge %0d, before the data edge %0d of SEND 5", cleared, due));
      end
      $display("[%0d] %s: M-1: data of SEND 5 due at edge %0d, status draining read clear at edge %0d", now, test, due,
               cleared);
      wait_drain_end();
      snapshot_value(CNT_DRAIN_RETURNS, value);
      if (value != 1) error($sformatf("M-1: counter 15 is %0d after the drain, expected 1 for the data of SEND 5", value));
      expect_no_record("M-1");
      if (error_count == errors) check_counters(); else settle_case("M-1", errors);

      // Later reads with the same IDs pass
      peer_clean();
      device.hold_ready = 0;
      failed = monitor.fail_count;
      monitor.read_ids_used = '0;
      start_streams();
      value = now;
      while (!(monitor.read_ids_used[5] && monitor.read_ids_used[6]) && now - value < 3000) run_cycles(8);
      if (!(monitor.read_ids_used[5] && monitor.read_ids_used[6])) error("M-1: no read with ID 5 and 6 after the drain");
      run_cycles(200);
      if (monitor.fail_count != failed) begin
        error($sformatf("M-1: %0d returns failed after the drain, expected every return to pass", monitor.fail_count - failed));
      end
      end_case("M-1", errors);
      progress("M-1: drain end with a drain SEND outstanding");
    endtask

    // The device sends READY 9 in every cycle from reset until well past the latest edge at which the drain may end.
    // READYs after drain_cycles are discarded, so the drain must end once the SENDs of the drain time have had their
    // data time, at most 64 SEND spacings plus send_latency after drain_cycles, whatever the device sends.
    task automatic drain_flood();
      int errors = error_count;
      int id = 9;
      longint last;
      longint bound;
      longint flood_end;
      longint cleared = -1;
      longint open_edge = -1;
      longint last_due = -1;
      longint sends;
      longint value;
      int records = 0;
      logic [63:0] status;
      response_t response;

      // Leave read 9 outstanding at the device across the reset
      device.hold_ready = 1;
      start_streams();
      wait_reads_waiting("drain flood", id);
      stop_streams();
      run_cycles(20);
      progress("drain flood: XREAD with ID 9 outstanding, its READY held");
      device.repeat_ready = id;
      device.reads[id].ready_placed = 1;
      reset_block(8, 120);
      last = model.release_edge + registers.drain_cycles;
      bound = last + 64 * longint'(registers.send_spacing) + longint'(registers.send_latency) + 4;
      flood_end = bound + 200;
      $display("[%0d] %s: drain flood: READY 9 in every cycle, drain time ends at edge %0d, drain must end by edge %0d",
               now, test, last, bound);

      // Read the status while the READYs go on
      while (cleared < 0 && now < flood_end) begin
        control(CTL_READ, REG_STATUS, 0, '0, response);
        if (!check_status("drain flood: READ status", response, STATUS_OK) || response.beats.size() != 1) break;
        status = response.beats[0];
        if (!status[STATUS_DRAINING]) begin
          cleared = response.header_edge;
        end else if (response.header_edge > bound) begin
          open_edge = response.header_edge;
        end
        foreach (model.drain_send_due[i]) begin
          if (model.drain_send_due[i] > last_due) last_due = model.drain_send_due[i];
        end
      end
      // The beat for the next edge is already formed, so the last READY transfers there
      sends = model.counters[CNT_SEND];
      device.repeat_ready = -1;
      device.reads[id].valid = 0;
      $display("[%0d] %s: drain flood: %0d SENDs in the drain, last data due at edge %0d, last READY 9 at edge %0d",
               now, test, sends, last_due, now + 1);
      if (sends == 0) error("drain flood: no SEND for READY 9 in the drain time");
      if (cleared < 0) begin
        error($sformatf("drain flood: status draining still set at edge %0d, %0d cycles after the drain time ended at edge %0d and %0d cycles past the latest end at edge %0d, while READY 9 came in every cycle",
                        open_edge, open_edge - last, last, open_edge - bound, bound));
        do begin
          run_cycles(4);
          control(CTL_READ, REG_STATUS, 0, '0, response);
          if (response.beats.size() == 1 && !response.beats[0][STATUS_DRAINING]) cleared = response.header_edge;
        end while (cleared < 0 && now < flood_end + 2000);
        if (cleared < 0) fatal("drain flood: drain did not end after READY 9 stopped");
        $display("[%0d] %s: drain flood: status draining read clear at edge %0d, after the READYs stopped", now, test, cleared);
      end else begin
        $display("[%0d] %s: drain flood: status draining read clear at edge %0d, %0d cycles after the drain time", now, test,
                 cleared, cleared - last);
      end
      wait_drain_end();

      // READYs after the drain are unexpected, and nothing of the drain is logged. The model cannot tell at which edge
      // the drain ended, so it takes the block's log and counters.
      do begin
        control(CTL_LOG_READ, 16'd255, 0, '0, response);
        /* verilator unroll_disable */
        for (int i = 0; i + 1 < response.beats.size(); i += 2) begin
          record_t record = {response.beats[i+1], response.beats[i]};
          records++;
          if (record.source != SRC_RESPONSE || record.flags != 8'(1 << FLAG_UNEXPECTED_READY) || int'(record.id) != id) begin
            error($sformatf("drain flood: record %s, expected only unexpected_ready for read ID 9", record_text(record)));
          end
        end
      end while (!response.aborted && response.beats.size() > 0);
      model.expected.delete();
      model.log_queue.delete();
      model.log_entries = 0;
      control(CTL_SNAPSHOT, '0, 0, '0, response);
      if (response.beats.size() == NUM_COUNTERS) begin
        if (response.beats[CNT_SEND][31:0] != 32'(sends)) begin
          error($sformatf("drain flood: counter 3 is %0d, expected the %0d SENDs of the drain", response.beats[CNT_SEND][31:0], sends));
        end
        /* verilator unroll_disable */
        for (int n = 0; n < NUM_COUNTERS; n++) model.counters[n] = longint'(response.beats[n][31:0]);
      end
      $display("[%0d] %s: drain flood: %0d unexpected_ready records after the drain, counter 14 is %0d", now, test, records,
               model.counters[CNT_DRAIN_EVENTS]);

      // Traffic after the drain passes
      peer_clean();
      device.hold_ready = 0;
      value = monitor.fail_count;
      start_streams();
      run_cycles(300);
      if (monitor.fail_count != value) error($sformatf("drain flood: %0d returns failed after the drain", monitor.fail_count - value));
      end_case("drain flood", errors);
      progress("drain flood: drain end under READYs in every cycle");
    endtask

    // M-2: READY 3 repeated in the drain is answered once
    task automatic model_drain_repeats();
      int errors = error_count;
      longint start_edge;
      longint due = -1;
      longint repeat_edge[$];
      longint value;
      int ids;
      longint sends;
      logic [63:0] status;
      device.hold_ready = 1;
      value = model.counters[CNT_READY];
      start_streams();
      start_edge = now;
      while (model.reads_outstanding() < NUM_IDS && now - start_edge < 4000) run_cycles(8);
      if (model.reads_outstanding() != NUM_IDS) fatal($sformatf("M-2: %0d reads outstanding, expected 64", model.reads_outstanding()));
      if (model.counters[CNT_READY] != value) begin
        error($sformatf("M-2: %0d READYs before the reset, expected none", model.counters[CNT_READY] - value));
      end
      progress("M-2: 64 reads outstanding without READY");
      reset_block(8, 600);

      // The device answers all 64 reads in the drain. Its READYs no longer wait for write lines, which the reset lost.
      device.ready_age = 0;
      device.hold_ready = 0;
      start_edge = now;
      while (repeat_edge.size() < 3 && now - start_edge < 500) begin
        @(tick);
        if (repeat_edge.size() == 0 && device.reads[3].ready_given) begin
          repeat_edge.push_back(now + 2);
          device.inject_beat(16'({6'd3, 1'b1}), now + 2);
        end
        if (repeat_edge.size() == 1 && model.drain_send_due.exists(3)) begin
          due = model.drain_send_due[3];
          repeat_edge.push_back(now + 2);
          repeat_edge.push_back(now + 5);
          device.inject_beat(16'({6'd3, 1'b1}), now + 2);
          device.inject_beat(16'({6'd3, 1'b1}), now + 5);
        end
      end
      if (due < 0) error("M-2: no SEND for read ID 3 in the drain");
      foreach (repeat_edge[i]) begin
        if (due >= 0 && repeat_edge[i] >= due) begin
          error($sformatf("M-2: repeated READY 3 at edge %0d, not before the data edge %0d of SEND 3", repeat_edge[i], due));
        end
      end
      $display("[%0d] %s: M-2: READY 3 repeated at edges %0d, %0d and %0d, data of SEND 3 due at edge %0d", now, test,
               repeat_edge.size() > 0 ? repeat_edge[0] : -1, repeat_edge.size() > 1 ? repeat_edge[1] : -1,
               repeat_edge.size() > 2 ? repeat_edge[2] : -1, due);
      do begin
        run_cycles(16);
        read_register(REG_STATUS, status);
      end while (status[STATUS_DRAINING] && now - start_edge < 4000);
      ids = model.drain_send_due.num();
      sends = model.counters[CNT_SEND];
      wait_drain_end();
      snapshot_value(CNT_SEND, value);
      if (ids != NUM_IDS || sends != NUM_IDS || value != NUM_IDS) begin
        error($sformatf("M-2: %0d SENDs in the drain for %0d read IDs (counter 3 reads %0d), expected 64, one for each ID",
                        sends, ids, value));
      end
      expect_no_record("M-2");
      if (error_count == errors) check_counters(); else settle_case("M-2", errors);
      device.ready_age = -1;
      peer_clean();
      start_streams();
      run_cycles(500);
      end_case("M-2", errors);
      progress("M-2: repeated READY in the drain");
    endtask

    // M-3: a late completion after a write timeout, with CLEAR_ID after it and before it
    task automatic model_clear_late_done();
      int errors = error_count;
      longint issue;
      longint cleared;
      longint late;
      longint value;
      longint timeouts;
      int mark;
      int found;
      write_register(REG_DONE_WINDOW, 64'd200 << 32);
      device.done_delay_min = 40;
      device.done_delay_max = 80;
      start_streams();
      wait_write_issued("M-3", 7, now, issue);
      device.writes[7].fault.kind = WRITE_DONE_AT;
      device.writes[7].done_due = issue + 400;
      progress($sformatf("M-3: write ID 7 issued at edge %0d, its completion held for 400 cycles", issue));
      run_cycles(int'(issue + 420 - now));
      mark = log_records.size();
      read_log_all();
      if (count_records(mark, SRC_WRITE_TIMEOUT, -1, 7) != 1 || count_records(mark, SRC_RESPONSE, FLAG_UNEXPECTED_DONE, 7) != 1
          || count_records(mark, SRC_RESPONSE, FLAG_DONE_LATE, 7) != 0) begin
        error($sformatf("M-3: %0d write timeout, %0d unexpected_done and %0d done_late records for write ID 7, expected 1, 1 and 0",
                        count_records(mark, SRC_WRITE_TIMEOUT, -1, 7), count_records(mark, SRC_RESPONSE, FLAG_UNEXPECTED_DONE, 7),
                        count_records(mark, SRC_RESPONSE, FLAG_DONE_LATE, 7)));
      end
      clear_id_in_traffic(1, 7);
      cleared = now;
      wait_write_issued("M-3", 7, cleared, issue);
      while (model.writes[7].state != WRITE_FREE && now - issue < 1000) run_cycles(8);
      if (model.writes[7].state != WRITE_FREE) error("M-3: write with ID 7 after CLEAR_ID not completed");
      expect_no_record("M-3: write with ID 7 after CLEAR_ID");
      progress("M-3: timeout, late completion, CLEAR_ID, and a clean write with ID 7");

      // Again, with CLEAR_ID before the late completion. The device keeps the write to itself and its late completion
      // and credit are sent below.
      wait_write_issued("M-3", 7, now, issue);
      device.writes[7].valid = 0;
      snapshot_value(CNT_WRITE_TIMEOUT, timeouts);
      value = timeouts;
      while (value == timeouts && now - issue < 460) snapshot_value(CNT_WRITE_TIMEOUT, value);
      if (value == timeouts) fatal("M-3: no write timeout in the block for write ID 7");
      note_timeout(1, 7);
      clear_id_in_traffic(1, 7);
      cleared = now;
      late = issue + 400;
      if (cleared + 2 >= late) fatal($sformatf("M-3: CLEAR_ID at edge %0d, not before the late completion at %0d", cleared, late));
      device.inject_beat(16'({1'b1, 6'd7, 1'b1, 7'd0}), late);
      wait_write_issued("M-3", 7, cleared, issue, int'(late - 10 - now));
      stop_streams();
      device.writes[7].fault.kind = WRITE_DONE_AT;
      device.writes[7].done_due = late + 40;
      $display("[%0d] %s: M-3: CLEAR_ID at edge %0d, new write with ID 7 at edge %0d, late completion at edge %0d", now, test,
               cleared, issue, late);
      mark = log_records.size();
      run_cycles(int'(late + 80 - now));
      wait_device_quiet();
      wait_idle();
      read_log_all();
      found = -1;
      /* verilator unroll_disable */
      for (int i = mark; i < log_records.size(); i++) begin
        if (log_records[i].source == SRC_RESPONSE && log_records[i].id == 8'd7 && log_records[i].flags[FLAG_UNEXPECTED_DONE]) begin
          found = i;
        end
      end
      if (count_records(mark, SRC_WRITE_TIMEOUT, -1, 7) != 1 || count_records(mark, SRC_RESPONSE, FLAG_UNEXPECTED_DONE, 7) != 1
          || count_records(mark, SRC_RESPONSE, FLAG_DONE_EARLY, 7) != 0 || count_records(mark, SRC_RESPONSE, FLAG_DONE_LATE, 7) != 0) begin
        error($sformatf("M-3: %0d write timeout and %0d unexpected_done records for write ID 7, expected 1 and 1",
                        count_records(mark, SRC_WRITE_TIMEOUT, -1, 7), count_records(mark, SRC_RESPONSE, FLAG_UNEXPECTED_DONE, 7)));
      end else if (log_records[found].stamp == 24'(model.block_time(late))) begin
        error("M-3: the late completion was logged as unexpected_done, expected it to be taken for the new write");
      end
      end_case("M-3", errors);
      write_register(REG_DONE_WINDOW, 64'h1000_0000_0000);
      device.done_delay_min = 8;
      device.done_delay_max = 40;
      progress("M-3: CLEAR_ID before the late completion");
    endtask

    // M-4: the line of a timed-out read stays blocked over STOP and START until CLEAR_ID
    task automatic model_start_held_line();
      int errors = error_count;
      logic [35:0] line;
      int rid = -1;
      longint start_edge;
      longint sends;
      longint value;
      int mark;
      write_register(REG_READY_WINDOW, 64'd100 << 32);
      write_register(REG_STREAM_ENABLE, 64'd1);
      write_register(REG_STREAM_MIX, 64'({4'd15, 8'd0, 8'd255}));
      line = registers.window_base + 36'd12;
      start_streams();
      start_edge = now;
      while (rid < 0 && now - start_edge < 20000) begin
        @(tick);
        /* verilator unroll_disable */
        for (int i = 0; i < NUM_IDS; i++) begin
          if (model.reads[i].state == READ_WAITING && model.reads[i].line == line && model.reads[i].issue == now) rid = i;
        end
      end
      if (rid < 0) fatal("M-4: no read of line offset 12");

      // The device keeps the READY back
      device.reads[rid].valid = 0;
      progress($sformatf("M-4: read ID %0d of line offset 12 at edge %0d, READY withheld", rid, model.reads[rid].issue));
      while (model.reads[rid].state != READ_HELD && now - model.reads[rid].issue < 1000) run_cycles(8);
      if (model.reads[rid].state != READ_HELD) fatal("M-4: the read of line offset 12 did not time out");
      stop_streams();
      wait_device_quiet();
      wait_idle();
      monitor.watched.delete();
      monitor.watched[line] = -1;
      value = monitor.writes_by_stream[0] + monitor.reads_by_stream[0];
      start_streams();
      run_cycles(3000);
      if (monitor.watched[line] >= 0) begin
        error($sformatf("M-4: command to line offset 12 at edge %0d after START, while its read ID %0d is held", monitor.watched[line], rid));
      end
      progress($sformatf("M-4: STOP and START, no command to line offset 12 in 3000 cycles, %0d commands of stream 0",
                         monitor.writes_by_stream[0] + monitor.reads_by_stream[0] - value));

      // The late READY
      stop_streams();
      wait_device_quiet();
      wait_idle();
      snapshot_value(CNT_SEND, sends);
      mark = log_records.size();
      device.inject_beat(16'({6'(rid), 1'b1}), now + 4);
      run_cycles(100);
      snapshot_value(CNT_SEND, value);
      if (value != sends) error($sformatf("M-4: %0d SENDs after the late READY of read ID %0d, expected none", value - sends, rid));
      read_log_all();
      if (count_records(mark, SRC_RESPONSE, FLAG_UNEXPECTED_READY, rid) != 1 || count_records(mark, SRC_READ_TIMEOUT, -1, rid) != 1) begin
        error($sformatf("M-4: %0d read timeout and %0d unexpected_ready records for read ID %0d, expected 1 and 1",
                        count_records(mark, SRC_READ_TIMEOUT, -1, rid), count_records(mark, SRC_RESPONSE, FLAG_UNEXPECTED_READY, rid), rid));
      end

      // CLEAR_ID releases the line
      clear_id(0, rid);
      monitor.watched[line] = -1;
      start_streams();
      start_edge = now;
      while (monitor.watched[line] < 0 && now - start_edge < 8000) run_cycles(8);
      if (monitor.watched[line] < 0) begin
        error("M-4: line offset 12 not written in 8000 cycles after CLEAR_ID");
      end else if (!model.line_written.exists(line)) begin
        error($sformatf("M-4: first command to line offset 12 after CLEAR_ID, at edge %0d, was not a write", monitor.watched[line]));
      end else begin
        progress($sformatf("M-4: line offset 12 written again at edge %0d, %0d cycles after START", monitor.watched[line],
                           monitor.watched[line] - start_edge));
      end
      end_case("M-4", errors);
      write_register(REG_STREAM_ENABLE, 64'hffff);
      write_register(REG_STREAM_MIX, 64'h4080);
      write_register(REG_READY_WINDOW, 64'h1000_0000_0000);
      progress("M-4: START keeps the line of a held read");
    endtask

    // M-5: PEER_CLEAN is refused during the drain and taken after it
    task automatic model_peer_clean_in_drain();
      int errors = error_count;
      longint send_edge;
      logic [63:0] value;
      response_t response;
      device.hold_ready = 1;
      start_streams();
      wait_reads_waiting("M-5", 2);
      stop_streams();
      run_cycles(20);
      reset_block(8, 400);
      give_ready(2, now + 10);
      wait_read_drain_send("M-5", 2, send_edge);
      control(CTL_PEER_CLEAN, '0, 0, '0, response);
      void'(check_status("M-5: PEER_CLEAN in the drain", response, STATUS_NOT_READY));
      if (response.header_edge >= send_edge + registers.send_latency) begin
        error($sformatf("M-5: PEER_CLEAN taken at edge %0d, after the data edge %0d of SEND 2", response.header_edge,
                        send_edge + registers.send_latency));
      end
      progress($sformatf("M-5: READY 2 answered in the drain by the SEND at edge %0d, PEER_CLEAN at edge %0d refused",
                         send_edge, response.header_edge));
      wait_drain_end();
      read_register(REG_STATUS, value);
      if (value[STATUS_PEER_CLEAN]) error("M-5: status shows peer clean after a PEER_CLEAN in the drain");
      peer_clean();
      read_register(REG_STATUS, value);
      if (!value[STATUS_PEER_CLEAN]) error($sformatf("M-5: status reads %h after PEER_CLEAN, peer clean not set", value));
      device.hold_ready = 0;
      start_streams();
      run_cycles(500);
      end_case("M-5", errors);
      progress("M-5: device flushed after the drain");
    endtask

    task automatic wait_read_drain_send(string what, int id, output longint send_edge, input int limit = 200);
      longint start_edge = now;
      while (!model.drain_send_due.exists(id) && now - start_edge < limit) @(tick);
      if (!model.drain_send_due.exists(id)) fatal($sformatf("%s: no SEND for read ID %0d in the drain", what, id));
      send_edge = model.drain_send_due[id] - registers.send_latency;
    endtask

    // M-6: data of a SEND from before the reset arrives in the drain
    task automatic model_drain_covers_latency();
      int errors = error_count;
      longint send_edge;
      longint value;
      write_register(REG_SEND_LATENCY, 64'd40);
      device.hold_ready = 1;
      start_streams();
      wait_reads_waiting("M-6", 4);
      stop_streams();
      run_cycles(20);
      give_ready(4, now + 4);
      wait_read_sent("M-6", 4, send_edge);

      // rst_n falls in the cycle after the SEND's transfer
      #(0.25 * period_ns);
      reset_level = 1'b0;
      $display("[%0d] %s: M-6: rst_n asserted after SEND 4 at edge %0d, its data due at edge %0d", now, test, send_edge,
               send_edge + 40);
      repeat (6) @(tick);
      release_reset(100);
      if (monitor.reset_edge != send_edge + 1) begin
        error($sformatf("M-6: rst_n sampled low at edge %0d, expected %0d", monitor.reset_edge, send_edge + 1));
      end
      wait_drain_end();
      snapshot_value(CNT_DRAIN_RETURNS, value);
      if (value != 1) error($sformatf("M-6: counter 15 is %0d after the drain, expected 1 for the data of SEND 4", value));
      expect_no_record("M-6");
      if (error_count == errors) check_counters(); else settle_case("M-6", errors);
      peer_clean();
      device.hold_ready = 0;
      start_streams();
      run_cycles(500);
      end_case("M-6", errors);
      progress("M-6: data of a SEND from before the reset discarded in the drain");
    endtask

    // M-7: junk data for the SEND FIFO head at its deadline, then the real data, then a reissue of the ID
    task automatic model_junk_at_deadline();
      int errors = error_count;
      logic [35:0] line_a;
      logic [35:0] line_b;
      logic [575:0] data_a;
      logic [7:0] want[4];
      longint send_edge;
      longint due;
      longint start_edge;
      int mark;
      int seen;
      device.hold_ready = 1;
      mark = log_records.size();
      start_streams();
      wait_reads_waiting("M-7", 9);
      line_a = model.reads[9].line;
      give_ready(9, now + 2);
      wait_read_sent("M-7", 9, send_edge);
      due = send_edge + registers.send_latency;
      if (!device.returns.exists(due) || device.returns[due].id != 8'd9) fatal("M-7: the device has no return for SEND 9 at its deadline");
      data_a = device.returns[due].data;
      device.returns[due].data = {line_ecc(~data_a[511:0]), ~data_a[511:0]};
      device.inject_return(due + 1, 8'd9, data_a);
      progress($sformatf("M-7: read ID 9 of line %h, other data at the deadline %0d, its data at %0d", line_a, due, due + 1));

      // ID 9 is issued again to line B
      start_edge = now;
      while (!(model.reads[9].state == READ_WAITING && model.reads[9].issue > due) && now - start_edge < 300) @(tick);
      if (!(model.reads[9].state == READ_WAITING && model.reads[9].issue > due)) fatal("M-7: read ID 9 not issued again");
      line_b = model.reads[9].line;
      if (line_b == line_a) error("M-7: read ID 9 issued again to line A, expected another line");
      give_ready(9, now + 2);
      wait_read_sent("M-7", 9, send_edge);
      due = send_edge + registers.send_latency;
      device.inject_return(due - 3, 8'd9, device.stored_line(line_a));
      progress($sformatf("M-7: read ID 9 of line %h, line A's data at edge %0d, its own at the deadline %0d", line_b, due - 3, due));
      start_edge = now;
      while (!(model.reads[9].state == READ_WAITING && model.reads[9].issue > due) && now - start_edge < 300) @(tick);
      if (!(model.reads[9].state == READ_WAITING && model.reads[9].issue > due)) error("M-7: read ID 9 not free after the early return");
      device.hold_ready = 0;
      run_cycles(300);
      end_case("M-7", errors);

      // The return records of ID 9, in order
      want[0] = 8'(1 << FLAG_MISCOMPARE);
      want[1] = 8'(1 << FLAG_NO_SEND);
      want[2] = 8'((1 << FLAG_LATENCY) | (1 << FLAG_MISCOMPARE));
      want[3] = 8'(1 << FLAG_NO_SEND);
      seen = 0;
      /* verilator unroll_disable */
      for (int i = mark; i < log_records.size(); i++) begin
        if (log_records[i].source == SRC_RETURN && log_records[i].id == 8'd9) begin
          if (seen >= 4 || log_records[i].flags != want[seen]) begin
            error($sformatf("M-7: return record %0d of read ID 9 has flags %s, expected %s", seen,
                            flag_names(SRC_RETURN, log_records[i].flags), seen < 4 ? flag_names(SRC_RETURN, want[seen]) : "none"));
          end
          seen++;
        end
      end
      if (seen != 4) error($sformatf("M-7: %0d return records of read ID 9, expected 4", seen));
      progress("M-7: junk data at the head's deadline");
    endtask

    // M-8: the next write candidate of a stream falls on the line of its lost read
    task automatic model_redraw_write();
      int errors = error_count;
      int rid;
      logic [35:0] line;
      logic [9:0] offset;
      longint start_edge;
      longint last[16];
      longint gap[16];
      longint count[16];
      longint round;
      write_register(REG_READY_WINDOW, 64'd100 << 32);
      start_streams();
      device.drop_ready_streams = 16'd1;
      start_edge = now;
      while (model.held_ids(0) == 0 && now - start_edge < 3000) run_cycles(8);
      if (model.held_ids(0) != 1) fatal($sformatf("M-8: %0d read IDs held, expected 1", model.held_ids(0)));
      rid = model.first_held(0);
      line = model.reads[rid].line;
      offset = 10'(line - registers.window_base);
      if (model.reads[rid].stream != 0) error($sformatf("M-8: held read of stream %0d, expected stream 0", model.reads[rid].stream));
      progress($sformatf("M-8: read ID %0d of line offset %0d timed out", rid, offset));

      // Writes only, and stream 0's first draw on the held line
      stop_streams();
      wait_device_quiet();
      wait_idle();
      set_mix(0, 64, 0);
      write_register(REG_STREAM_ADDR_SEED, 64'({24'h9e3779, offset[7:0]}));
      monitor.watched.delete();
      monitor.watched[line] = -1;
      /* verilator unroll_disable */
      for (int s = 0; s < registers.streams; s++) begin
        last[s] = now;
        gap[s] = 0;
        count[s] = monitor.writes_by_stream[s];
      end
      fork
        start_streams();
        begin
          /* verilator unroll_disable */
          for (int c = 0; c < 2000; c++) begin
            @(tick);
            /* verilator unroll_disable */
            for (int s = 0; s < registers.streams; s++) begin
              if (monitor.writes_by_stream[s] != count[s] || c == 1999) begin
                if (now - last[s] > gap[s]) gap[s] = now - last[s];
                last[s] = now;
                count[s] = monitor.writes_by_stream[s];
              end
            end
          end
        end
      join
      // The arbiter's round is the longest gap between writes of the other streams, which have no held line, in the
      // same cycles. Each gap counts from the START request, so stream 0's first gap includes the dropped candidate.
      round = 0;
      /* verilator unroll_disable */
      for (int s = 1; s < registers.streams; s++) begin
        if (gap[s] > round) round = gap[s];
      end
      if (gap[0] > round) begin
        error($sformatf("M-8: stream 0 went %0d cycles without a write after its candidate fell on the held line, the arbiter's round is %0d cycles",
                        gap[0], round));
      end
      if (monitor.watched[line] >= 0) error($sformatf("M-8: command to the held line at edge %0d", monitor.watched[line]));
      progress($sformatf("M-8: longest gap between writes of stream 0 %0d cycles, of the other streams %0d cycles", gap[0], round));
      stop_streams();
      wait_device_quiet();
      wait_idle();
      clear_id(0, rid);
      end_case("M-8", errors);
      write_register(REG_STREAM_ADDR_SEED, 64'd1);
      set_mix(128, 64, 0);
      write_register(REG_READY_WINDOW, 64'h1000_0000_0000);
      progress("M-8: writes go on after a lost read");
    endtask

    // M-9 port checks, one edge at a time: no write reaches a line before the return of the line's read has passed
    // edge 4, and no read ID is issued again before the return of its last read has passed edge 4
    longint hazard_line_return[logic [35:0]];
    bit hazard_line_reading[logic [35:0]];
    longint hazard_line_write[logic [35:0]];
    longint hazard_id_return[int];
    int hazard_reads;
    int hazard_same_id;
    int hazard_last_id = -1;
    int hazard_close_writes;
    int hazard_close_reads;

    function automatic void forget_hazards();
      hazard_line_return.delete();
      hazard_line_reading.delete();
      hazard_line_write.delete();
      hazard_id_return.delete();
    endfunction

    task automatic watch_hazards(int cycles);
      logic [35:0] line;
      /* verilator unroll_disable */
      for (int c = 0; c < cycles; c++) begin
        @(tick);
        /* verilator unroll_disable */
        for (int i = 0; i < NUM_IDS; i++) begin
          if (model.reads[i].state == READ_FREE && model.reads[i].issue == now) begin
            line = model.reads[i].line;
            hazard_line_return[line] = now;
            hazard_line_reading.delete(line);
            hazard_id_return[i] = now;
          end
          if (model.reads[i].state == READ_WAITING && model.reads[i].issue == now) begin
            line = model.reads[i].line;
            if (hazard_id_return.exists(i) && now <= hazard_id_return[i] + 4) begin
              error($sformatf("M-9: XREAD with read ID %0d at edge %0d, its last read returned at edge %0d", i, now, hazard_id_return[i]));
            end
            if (i == hazard_last_id) hazard_same_id++;
            hazard_last_id = i;
            if (hazard_line_write.exists(line) && now - hazard_line_write[line] <= 8) hazard_close_reads++;
            hazard_line_reading[line] = 1;
            hazard_reads++;
          end
          if (model.writes[i].state == WRITE_WAITING && model.writes[i].issue == now) begin
            line = model.writes[i].line;
            if (hazard_line_reading.exists(line)) begin
              error($sformatf("M-9: write to line %h at edge %0d with a read outstanding", line, now));
            end else if (hazard_line_return.exists(line) && now <= hazard_line_return[line] + 4) begin
              error($sformatf("M-9: write to line %h at edge %0d, its read returned at edge %0d", line, now, hazard_line_return[line]));
            end
            if (hazard_line_return.exists(line) && now - hazard_line_return[line] < 16) hazard_close_writes++;
            hazard_line_write[line] = now;
          end
        end
      end
    endtask

    // M-9: the arbiter's checks one cycle ahead count the command chosen in the cycle before. Steps 1 to 3 show at
    // the ports: no write to a line until the return of its read has passed edge 4, and no read ID issued again
    // before then. The queue depth and a read waiting behind a queued write (steps 4 and 5) do not: the shadow compare
    // of every later read and the assertions queue_overflow (pex_slice) and read_behind_queue (pex_stream) check
    // them in this run.
    task automatic model_eligibility();
      int errors = error_count;
      longint bank_writes;
      longint start_edge;
      forget_hazards();
      hazard_last_id = -1;
      hazard_reads = 0;
      hazard_same_id = 0;
      hazard_close_writes = 0;
      hazard_close_reads = 0;

      // One read ID free: every read times out without READY and CLEAR_ID frees one of them. Stream 0 alone then
      // issues reads and writes in bursts over the same lines.
      write_register(REG_READY_WINDOW, 64'd100 << 32);
      device.hold_ready = 1;
      start_streams();
      start_edge = now;
      while (model.held_ids(0) < NUM_IDS && now - start_edge < 4000) run_cycles(8);
      if (model.held_ids(0) != NUM_IDS) fatal($sformatf("M-9: %0d read IDs held, expected all 64", model.held_ids(0)));
      stop_streams();
      /* verilator unroll_disable */
      for (int i = 0; i < NUM_IDS; i++) device.reads[i].valid = 0;
      device.hold_ready = 0;
      wait_device_quiet();
      wait_idle();
      clear_id(0, 0);
      write_register(REG_STREAM_ENABLE, 64'd1);
      write_register(REG_STREAM_MIX, 64'({4'd15, 8'd64, 8'd128}));
      start_streams();
      watch_hazards(1500);
      if (hazard_reads < 10 || hazard_same_id + 1 < hazard_reads) begin
        error($sformatf("M-9: %0d reads with one read ID free, %0d of them with the ID of the read before, expected at least 10, all but the first",
                        hazard_reads, hazard_same_id));
      end
      progress($sformatf("M-9: %0d reads with one read ID free, each after the return of the one before", hazard_reads));
      stop_streams();
      wait_device_quiet();
      wait_idle();
      clear_held_ids();
      write_register(REG_STREAM_ENABLE, 64'hffff);
      write_register(REG_STREAM_MIX, 64'h4080);
      write_register(REG_READY_WINDOW, 64'h1000_0000_0000);
      end_case("M-9", errors);
      forget_hazards();

      // Full load, at which a stream's read and write candidates meet on one line while read IDs are free
      device.ready_delay_min = 6;
      device.ready_delay_max = 40;
      device.done_delay_min = 6;
      device.done_delay_max = 40;
      hazard_reads = 0;
      hazard_close_writes = 0;
      start_streams();
      watch_hazards(4000);
      progress($sformatf("M-9: %0d reads at full load, %0d writes within 16 cycles of a return of their line", hazard_reads,
                         hazard_close_writes));
      device.ready_delay_min = 8;
      device.ready_delay_max = 40;
      device.done_delay_min = 8;
      device.done_delay_max = 40;
      end_case("M-9", errors);
      forget_hazards();

      // Returns of one bank on consecutive edges fill the write queues while writes to that bank go on
      bank_writes = monitor.writes_in_bank_runs;
      hazard_close_reads = 0;
      hazard_close_writes = 0;
      set_mix(128, 64, 0);
      write_register(REG_SEND_LATENCY, 64'd48);
      /* verilator unroll_disable */
      for (int round = 0; round < 4; round++) begin
        start_streams();
        watch_hazards(400);
        device.hold_ready = 1;
        watch_hazards(200);
        device.ready_bank = round;
        device.pack_returns = 1;
        device.hold_ready = 0;
        watch_hazards(120);
        device.ready_bank = -1;
        device.pack_returns = 0;
        watch_hazards(600);
        end_case("M-9", errors);
        forget_hazards();
      end
      write_register(REG_SEND_LATENCY, 64'd16);
      set_mix(128, 64, 0);
      if (monitor.writes_in_bank_runs - bank_writes < 8) begin
        error($sformatf("M-9: %0d writes beside runs of one bank's returns, expected at least 8", monitor.writes_in_bank_runs - bank_writes));
      end
      progress($sformatf("M-9: %0d writes beside runs of one bank's returns, %0d reads within 8 cycles of a write of their line, %0d writes within 16 cycles of a return of their line",
                         monitor.writes_in_bank_runs - bank_writes, hazard_close_reads, hazard_close_writes));
    endtask

    // M-10: READY at every position of the timeout scan
    task automatic model_ready_at_timeout();
      int errors = error_count;
      scan_read_t reads[$];
      int next_age = 101;
      int first;
      int mark;
      int timeouts = 0;
      int sends = 0;
      int sent_by_id[int];
      int late_by_id[int];
      bit skip;
      bit timed_out;
      int unexpected;
      longint start_edge;
      longint last_due;
      write_register(REG_READY_WINDOW, 64'd100 << 32);
      while (next_age <= 356) begin
        first = reads.size();
        mark = log_records.size();
        skip = 0;
        last_due = 0;
        start_streams();
        start_edge = now;

        // Every second read takes the next READY age, up to 32 reads at a time
        while ((reads.size() - first < 32 && next_age <= 356 || now <= last_due + 150) && now - start_edge < 3000) begin
          @(tick);
          /* verilator unroll_disable */
          for (int i = 0; i < NUM_IDS; i++) begin
            if (model.reads[i].state == READ_WAITING && model.reads[i].issue == now && reads.size() - first < 32 && next_age <= 356) begin
              skip = !skip;
              if (!skip) begin
                scan_read_t item;
                item.id = i;
                item.issue = now;
                item.age = next_age;
                item.ready = -1;
                item.sent = 0;
                give_ready(i, now + next_age);
                last_due = now + next_age;
                next_age++;
                reads.push_back(item);
              end
            end
          end
          /* verilator unroll_disable */
          for (int j = first; j < reads.size(); j++) begin
            if (reads[j].ready < 0 && device.reads[reads[j].id].issue == reads[j].issue && device.reads[reads[j].id].ready_given) begin
              reads[j].ready = device.reads[reads[j].id].ready_edge;
            end
            if (reads[j].ready >= 0 && !(device.reads[reads[j].id].valid && device.reads[reads[j].id].issue == reads[j].issue)) begin
              reads[j].sent = 1;
            end
          end
        end
        stop_streams();

        // A READY that got no SEND is given up by the device
        /* verilator unroll_disable */
        for (int j = first; j < reads.size(); j++) begin
          if (!reads[j].sent && device.reads[reads[j].id].issue == reads[j].issue) device.reads[reads[j].id].valid = 0;
        end
        wait_device_quiet();
        wait_idle();
        read_log_all();
        sent_by_id.delete();
        late_by_id.delete();
        /* verilator unroll_disable */
        for (int j = first; j < reads.size(); j++) begin
          timed_out = 0;
          unexpected = 0;
          /* verilator unroll_disable */
          for (int i = mark; i < log_records.size(); i++) begin
            if (int'(log_records[i].id) != reads[j].id) continue;
            if (log_records[i].source == SRC_READ_TIMEOUT && log_records[i].detail[23:0] == 24'(model.block_time(reads[j].issue))) begin
              timed_out = 1;
            end
            if (log_records[i].source == SRC_RESPONSE && log_records[i].flags[FLAG_UNEXPECTED_READY]
                && log_records[i].stamp == 24'(model.block_time(reads[j].ready))) begin
              unexpected++;
            end
          end
          if (reads[j].ready != reads[j].issue + reads[j].age) begin
            error($sformatf("M-10: READY of read ID %0d at age %0d, expected %0d", reads[j].id, reads[j].ready - reads[j].issue,
                            reads[j].age));
          end
          if (timed_out && reads[j].sent) begin
            error($sformatf("M-10: READY at age %0d: read ID %0d has both a timeout record and a SEND", reads[j].age, reads[j].id));
          end else if (!timed_out && !reads[j].sent) begin
            error($sformatf("M-10: READY at age %0d: read ID %0d has neither a timeout record nor a SEND", reads[j].age, reads[j].id));
          end else if (timed_out && unexpected != 1) begin
            error($sformatf("M-10: READY at age %0d: read ID %0d timed out with %0d unexpected_ready records, expected 1",
                            reads[j].age, reads[j].id, unexpected));
          end else if (!timed_out && unexpected != 0) begin
            error($sformatf("M-10: READY at age %0d: read ID %0d was sent, but its READY was logged as unexpected",
                            reads[j].age, reads[j].id));
          end
          if (timed_out) timeouts++;
          if (reads[j].sent) begin
            sends++;
            if (!sent_by_id.exists(reads[j].id)) sent_by_id[reads[j].id] = 0;
            sent_by_id[reads[j].id]++;
          end
        end

        // Every sent read's return reports ready_late
        /* verilator unroll_disable */
        for (int i = mark; i < log_records.size(); i++) begin
          if (log_records[i].source == SRC_RETURN && log_records[i].flags[FLAG_READY_LATE]) begin
            if (!late_by_id.exists(int'(log_records[i].id))) late_by_id[int'(log_records[i].id)] = 0;
            late_by_id[int'(log_records[i].id)]++;
          end
        end
        foreach (sent_by_id[id]) begin
          if (!late_by_id.exists(id) || late_by_id[id] != sent_by_id[id]) begin
            error($sformatf("M-10: %0d returns of read ID %0d with ready_late, expected %0d", late_by_id.exists(id) ? late_by_id[id] : 0,
                            id, sent_by_id[id]));
          end
        end
        foreach (late_by_id[id]) begin
          if (!sent_by_id.exists(id)) error($sformatf("M-10: return of read ID %0d with ready_late, which had no late READY", id));
        end
        void'(timeout_races("M-10", mark));
        clear_held_ids();
        progress($sformatf("M-10: READY ages %0d to %0d applied", reads[first].age, reads[reads.size() - 1].age));
      end
      end_case("M-10", errors);
      write_register(REG_READY_WINDOW, 64'h1000_0000_0000);
      progress($sformatf("M-10: %0d READYs at ages 101 to 356, %0d met the timeout, %0d were answered with a SEND", reads.size(),
                         timeouts, sends));
    endtask
  endclass

endpackage
