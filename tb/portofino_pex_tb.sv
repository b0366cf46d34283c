// Portofino-PEX top-level testbench

module portofino_pex_tb;

  import pex_ref_pkg::*;
  import pex_tb_pkg::*;
  import pex_test_pkg::*;

  // ports
  logic clk = 1'b0;
  logic rst_n;
  logic phy_cmd_valid;
  logic phy_cmd_ready = 1'b0;
  logic [63:0] phy_cmd_data;
  logic phy_wr_valid;
  logic phy_wr_ready = 1'b0;
  logic [575:0] phy_wr_data;
  logic phy_rd_valid = 1'b0;
  logic phy_rd_ready;
  logic [575:0] phy_rd_data = '0;
  logic [7:0] phy_rd_id = '0;
  logic phy_rsp_valid = 1'b0;
  logic phy_rsp_ready;
  logic [15:0] phy_rsp_event = '0;
  logic ctl_in_valid = 1'b0;
  logic ctl_in_ready;
  logic [63:0] ctl_in_data = '0;
  logic ctl_out_valid;
  logic ctl_out_ready = 1'b0;
  logic [63:0] ctl_out_data;
  logic ctl_check_valid;
  logic ctl_check_fail;
  logic scan_mode;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  portofino_pex dut (
    .clk(clk),
    .rst_n(rst_n),
    .phy_cmd_valid(phy_cmd_valid),
    .phy_cmd_ready(phy_cmd_ready),
    .phy_cmd_data(phy_cmd_data),
    .phy_wr_valid(phy_wr_valid),
    .phy_wr_ready(phy_wr_ready),
    .phy_wr_data(phy_wr_data),
    .phy_rd_valid(phy_rd_valid),
    .phy_rd_ready(phy_rd_ready),
    .phy_rd_data(phy_rd_data),
    .phy_rd_id(phy_rd_id),
    .phy_rsp_valid(phy_rsp_valid),
    .phy_rsp_ready(phy_rsp_ready),
    .phy_rsp_event(phy_rsp_event),
    .ctl_in_valid(ctl_in_valid),
    .ctl_in_ready(ctl_in_ready),
    .ctl_in_data(ctl_in_data),
    .ctl_out_valid(ctl_out_valid),
    .ctl_out_ready(ctl_out_ready),
    .ctl_out_data(ctl_out_data),
    .ctl_check_valid(ctl_check_valid),
    .ctl_check_fail(ctl_check_fail),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  real period_ns = 0.8888;
  string test = "workload";
  int seed = 1;
  longint cycle = 0;
  bit ready_to_run = 1'b0;

  pex_random random;
  pex_registers registers;
  pex_model model;
  pex_device device;
  pex_control_driver driver;
  pex_monitor monitor;

  // clock and reset
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Copy the levels in a process of this module. Verilator does not re-evaluate a netlist's gates behind a
  // continuous assignment from a package variable that class code writes between edges, so rst_n and scan_mode
  // would reach the flip-flops but not the scan-mode reset gates.
  initial begin
    rst_n = reset_level;
    scan_mode = scan_level;
    forever begin
      @(reset_level or scan_level);
      rst_n = reset_level;
      scan_mode = scan_level;
    end
  end

  // Every output comes from a flip-flop, so it changes only at a rising edge
  logic [711:0] outputs_now;
  logic [711:0] outputs_early = '0;
  logic [711:0] outputs_late = '0;

  assign outputs_now = {phy_cmd_valid, phy_cmd_data, phy_wr_valid, phy_wr_data, phy_rd_ready, phy_rsp_ready,
                        ctl_in_ready, ctl_out_valid, ctl_out_data, ctl_check_valid, ctl_check_fail};

  always @(negedge clk) begin
    outputs_late = outputs_now;
    -> tick;
  end

  always @(posedge clk) begin
    #(period_ns / 10.0);
    outputs_early = outputs_now;
  end

  // Sample every port at the edge, check it, and drive the inputs for the next edge
  always @(posedge clk) begin
    port_sample_t s;
    device_drive_t device_drive;
    control_drive_t control_drive;
    cycle = cycle + 1;
    pex_ref_pkg::now = cycle;
    if (ready_to_run) begin
      s.rst_n = rst_n;
      s.cmd_valid = phy_cmd_valid;
      s.cmd_ready = phy_cmd_ready;
      s.cmd_data = phy_cmd_data;
      s.wr_valid = phy_wr_valid;
      s.wr_ready = phy_wr_ready;
      s.wr_data = phy_wr_data;
      s.rd_valid = phy_rd_valid;
      s.rd_ready = phy_rd_ready;
      s.rd_data = phy_rd_data;
      s.rd_id = phy_rd_id;
      s.rsp_valid = phy_rsp_valid;
      s.rsp_ready = phy_rsp_ready;
      s.rsp_event = phy_rsp_event;
      s.in_valid = ctl_in_valid;
      s.in_ready = ctl_in_ready;
      s.in_data = ctl_in_data;
      s.out_valid = ctl_out_valid;
      s.out_ready = ctl_out_ready;
      s.out_data = ctl_out_data;
      s.check_valid = ctl_check_valid;
      s.check_fail = ctl_check_fail;
      if (monitor.armed && (outputs_now != outputs_early || outputs_now != outputs_late)) begin
        error("an output changed between rising edges");
      end
      monitor.step(s, cycle);
      if (monitor.just_entered) begin
        driver.abort();
        monitor.drain_beats = 0;
        monitor.drain_returns = 0;
      end

      // No transfer is seen before reset has acted or while the logic is in reset
      if (!monitor.live) begin
        s.cmd_valid = 0;
        s.wr_valid = 0;
        s.rd_ready = 0;
        s.rsp_ready = 0;
        s.in_ready = 0;
        s.out_valid = 0;
      end
      device_drive = device.step(s, cycle);
      control_drive = driver.step(s, cycle);
      phy_cmd_ready <= device_drive.cmd_ready;
      phy_wr_ready <= device_drive.wr_ready;
      phy_rd_valid <= device_drive.rd_valid;
      phy_rd_id <= device_drive.rd_id;
      phy_rd_data <= device_drive.rd_data;
      phy_rsp_valid <= device_drive.rsp_valid;
      phy_rsp_event <= device_drive.rsp_event;
      ctl_in_valid <= control_drive.in_valid;
      ctl_in_data <= control_drive.in_data;
      ctl_out_ready <= control_drive.out_ready;
      if (error_count >= 20) begin
        $display("BENCH FAIL: %s", first_error);
        $finish;
      end
    end
  end

  // run selection
  longint watchdog_cycles = 60000;
  pex_tests tests;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    random = new(longint'(seed) * 7919 + longint'(test.len()) * 104729);
    registers = new(8);
    model = new(registers);
    device = new(random);
    driver = new(random);
    monitor = new(model, registers);
    tests = new(test, period_ns, random, registers, model, device, driver, monitor);
    if (test == "workload") watchdog_cycles = 150000;
    if (test == "dr_start") watchdog_cycles = 100000;
    if (test == "reset") watchdog_cycles = 100000;
    ready_to_run = 1'b1;
    $display("[0] %s: seed %0d, clock %0.4f ns", test, seed, period_ns);
    tests.run();
  end

  // watchdog
  initial begin
    wait (ready_to_run);
    repeat (watchdog_cycles) @(posedge clk);
    error($sformatf("watchdog: %s still running after %0d cycles", test, watchdog_cycles));
    $display("BENCH FAIL: %s", first_error);
    $finish;
  end

endmodule
