{
  "top": "ojai_dfe",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x32.sv",
    "rtl/rx_input.sv",
    "rtl/tx_history.sv",
    "rtl/echo_window.sv",
    "rtl/echo_subtract.sv",
    "rtl/dfe_loop.sv",
    "rtl/viterbi_prepare.sv",
    "rtl/viterbi_detector.sv",
    "rtl/decision_release.sv",
    "rtl/sqi_mse.sv",
    "rtl/lms_adapt.sv",
    "rtl/csr_port.sv",
    "rtl/revision_ties.sv",
    "rtl/csr_regs.sv",
    "rtl/ojai_dfe.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "rx_clk", "period_ns": 13.333, "target_ns": 13.333},
    {"port": "reg_clk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rx_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "reg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "ojai_dfe_tb",
    "files": ["tb/csr_host.sv", "tb/case_player.sv", "tb/port_monitor.sv", "tb/ojai_dfe_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=rx_reset",
      "+test=reg_reset",
      "+test=csr_collide",
      "+test=ack_hold",
      "+test=echo_clear",
      "+test=gaps",
      "+test=tail_taps",
      "+test=echo_ends",
      "+test=offset_change",
      "+test=adapt",
      "+test=registers +landings"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ojai_model.py",
  "macros": ["sky130_sram_1kbyte_1rw1r_32x256_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/ojai_dfe_func.sdc"]},
  "goal": {"figure": "logic_cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
