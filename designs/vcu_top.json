{
  "top": "vcu_top",
  "files": [
    "rtl/vcu_sync.sv",
    "rtl/vcu_clock_gate.sv",
    "rtl/vcu_reset_sync.sv",
    "rtl/vcu_sram_512x64.sv",
    "rtl/vcu_power_unit.sv",
    "rtl/vcu_coef_lane.sv",
    "rtl/vcu_coef_pipe.sv",
    "rtl/vcu_step_unit.sv",
    "rtl/vcu_flush_unit.sv",
    "rtl/vcu_march_engine.sv",
    "rtl/vcu_slice.sv",
    "rtl/vcu_clock_mux.sv",
    "rtl/vcu_input_stage.sv",
    "rtl/vcu_apb_bridge.sv",
    "rtl/vcu_bist_ctrl.sv",
    "rtl/vcu_credit_fifo.sv",
    "rtl/vcu_flush_ctrl.sv",
    "rtl/vcu_flush_merge.sv",
    "rtl/vcu_pilot_gen.sv",
    "rtl/vcu_quiesce.sv",
    "rtl/vcu_regfile.sv",
    "rtl/vcu_report_ctrl.sv",
    "rtl/vcu_tap.sv",
    "rtl/vcu_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "apb_pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "jtag_tck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "jtag_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vcu_tb",
    "files": [
      "tb/vcu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=hazards",
      "+test=bands",
      "+test=resets",
      "+test=apb",
      "+test=jtag",
      "+test=mbist",
      "+test=misroute",
      "+test=skew",
      "+test=meet",
      "+test=mbist_fault +sram_fault=slice0.sram0:5:0:1,slice0.sram1:37:1:1,slice0.sram2:62:0:2,slice0.sram3:0:1:2,slice1.sram1:20:0:1,slice1.sram2:51:1:1,slice1.sram3:33:0:2,slice1.sram0:14:1:2,slice2.sram2:47:0:1,slice2.sram3:8:1:1,slice2.sram0:26:0:2,slice2.sram1:63:1:2,slice3.sram3:31:0:1,slice3.sram0:58:1:1,slice3.sram1:2:0:2,slice3.sram2:40:1:2"
    ],
    "seconds": 10
  },
  "spec": "doc/specification.rst",
  "model": "model/vcu_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "vcu_slice"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/vcu_top/setup.tcl",
    "sdc": [
      "constraints/vcu_top/flow.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
