{
  "top": "dpi_classifier",
  "files": [
    "rtl/dpi_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x32.sv",
    "rtl/rule_table.sv",
    "rtl/session_table.sv",
    "rtl/adu_parser.sv",
    "rtl/issue_window.sv",
    "rtl/session_tracker.sv",
    "rtl/rule_walker.sv",
    "rtl/value_checker.sv",
    "rtl/verdict_unit.sv",
    "rtl/table_port.sv",
    "rtl/ahb_bridge.sv",
    "rtl/ahb_slave.sv",
    "rtl/dpi_classifier.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 13.33, "target_ns": 13.33},
    {"port": "hclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "dpi_classifier_tb",
    "files": ["tb/classifier_model_pkg.sv", "tb/dpi_classifier_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=latency", "+test=registers", "+test=order",
                 "+test=session", "+test=tree_load",
                 "+test=reset +verilator+rand+reset+2 +verilator+seed+7",
                 "+test=protocol", "+test=backpressure +second_seed=3",
                 "+test=tree_load +seed=2", "+test=mixed +seed=1", "+test=mixed +seed=2"]
  },
  "spec": "doc/interface.rst",
  "model": "tb/classifier_model_pkg.sv",
  "macros": ["sky130_sram_1kbyte_1rw1r_32x256_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/dpi_classifier/setup.tcl", "sdc": ["constraints/dpi_classifier.sdc"]},
  "goal": {"figure": "bench_cycles_per_verdict", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
