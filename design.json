{
  "top": "portofino_pex",
  "files": [
    "rtl/pex_pkg.sv",
    "rtl/pex_reset_sync.sv",
    "rtl/pex_clock_gate.sv",
    "rtl/pex_sram_256x128.sv",
    "rtl/pex_sram_256x64.sv",
    "rtl/pex_regfile_64x64.sv",
    "rtl/pex_slice.sv",
    "rtl/pex_error_log.sv",
    "rtl/pex_response.sv",
    "rtl/pex_id_tracker.sv",
    "rtl/pex_check.sv",
    "rtl/pex_stream.sv",
    "rtl/pex_arbiter.sv",
    "rtl/pex_control.sv",
    "rtl/portofino_pex.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "portofino_pex_tb",
    "files": [
      "model/pex_ref_pkg.sv",
      "tb/pex_tb_pkg.sv",
      "tb/pex_test_pkg.sv",
      "tb/portofino_pex_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=config",
      "+test=dr_start",
      "+test=dr_windows",
      "+test=dr_banks",
      "+test=limits",
      "+test=ecc",
      "+test=protocol",
      "+test=timeouts",
      "+test=errorlog",
      "+test=reset"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/pex_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/portofino_pex_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_check_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "the block implementation specification"
    ]
  }
}
