{
  "top": "csi_top",
  "files": [
    "rtl/csi_pkg.sv",
    "rtl/csi_sram_256x128.sv",
    "rtl/csi_sram_256x32.sv",
    "rtl/csi_sram_64x256.sv",
    "rtl/csi_clock_gate.sv",
    "rtl/csi_sync.sv",
    "rtl/csi_reset_sync.sv",
    "rtl/csi_cfg_bridge.sv",
    "rtl/csi_regs.sv",
    "rtl/csi_capture.sv",
    "rtl/csi_chan_buf.sv",
    "rtl/csi_port_sel.sv",
    "rtl/csi_lane.sv",
    "rtl/csi_mac_array.sv",
    "rtl/csi_dft_weight.sv",
    "rtl/csi_coef_buf.sv",
    "rtl/csi_delay_sel.sv",
    "rtl/csi_proj_buf.sv",
    "rtl/csi_quant.sv",
    "rtl/csi_report_seq.sv",
    "rtl/csi_ctrl.sv",
    "rtl/csi_top.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_cfg",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "csi_tb",
    "files": [
      "tb/csi_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+case=workload",
      "+case=configs",
      "+case=framing",
      "+case=reconfig",
      "+case=scale",
      "+case=portsum",
      "+test=stall",
      "+test=backpressure +case=configs,framing,reconfig,scale,portsum,threshold +seed=7",
      "+test=reset_traffic +seed=2",
      "+test=reset_phase +seed=3",
      "+test=reset_bridge +seed=4",
      "+test=commit_reset +seed=5"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/csi_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/csi_func.sdc"
    ]
  },
  "goal": {
    "figure": "report_latency_at_8_lanes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
