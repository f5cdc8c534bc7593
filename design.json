{
  "top": "rtmr_top",
  "files": [
    "rtl/rtmr_pkg.sv",
    "rtl/rtmr_sram_256x128.sv",
    "rtl/rtmr_sram_256x64.sv",
    "rtl/rtmr_clock_gate.sv",
    "rtl/rtmr_clock_mux.sv",
    "rtl/rtmr_sync.sv",
    "rtl/rtmr_rx_gearbox.sv",
    "rtl/rtmr_block_aligner.sv",
    "rtl/rtmr_descrambler.sv",
    "rtl/rtmr_os_parser.sv",
    "rtl/rtmr_trigger.sv",
    "rtl/rtmr_reencoder.sv",
    "rtl/rtmr_rs_syndrome.sv",
    "rtl/rtmr_tx_gearbox.sv",
    "rtl/rtmr_direction.sv",
    "rtl/rtmr_lane_train.sv",
    "rtl/rtmr_lane_regs.sv",
    "rtl/rtmr_lane_capture.sv",
    "rtl/rtmr_lane.sv",
    "rtl/rtmr_clkgen.sv",
    "rtl/rtmr_reset.sv",
    "rtl/rtmr_axi_lite.sv",
    "rtl/rtmr_regfile.sv",
    "rtl/rtmr_bond_coord.sv",
    "rtl/rtmr_history.sv",
    "rtl/rtmr_timestamp.sv",
    "rtl/rtmr_sb_engine.sv",
    "rtl/rtmr_sb_buffer.sv",
    "rtl/rtmr_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_half_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "rst_quarter_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "rtmr_tb",
    "files": [
      "model/rtmr_model_pkg.sv",
      "tb/rtmr_model_check.sv",
      "tb/rtmr_tb.sv"
    ],
    "inc": [
      "model",
      "tb",
      "tests/cases"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=gaps",
      "+test=fec",
      "+test=lock",
      "+test=capture",
      "+test=sideband",
      "+test=bonding",
      "+test=reset_each",
      "+test=reset_min +seed=1",
      "+test=reset_min +seed=2",
      "+test=triggers",
      "+test=registers +scan"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rtmr_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "rtmr_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rtmr_top/config.mk",
    "sdc": [
      "constraints/rtmr_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_forward_latency_cycles",
    "claimed": 24
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
