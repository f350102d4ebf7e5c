{
  "top": "veq",
  "files": [
    "rtl/veq_booth_pkg.sv",
    "rtl/veq_clock_gate.sv",
    "rtl/veq_sync.sv",
    "rtl/veq_reset_sync.sv",
    "rtl/veq_input_stage.sv",
    "rtl/veq_basis.sv",
    "rtl/veq_delay_line.sv",
    "rtl/veq_tag_pipeline.sv",
    "rtl/veq_prefix_adder.sv",
    "rtl/veq_tap.sv",
    "rtl/veq_sum_tree.sv",
    "rtl/veq_param_sets.sv",
    "rtl/veq_slicer.sv",
    "rtl/veq_output_stage.sv",
    "rtl/veq_datapath.sv",
    "rtl/veq_cfg_front.sv",
    "rtl/veq_reg_core.sv",
    "rtl/veq_switch_ctrl.sv",
    "rtl/veq_bank_ctrl.sv",
    "rtl/veq_sram.sv",
    "rtl/veq_bank.sv",
    "rtl/veq_bist_port.sv",
    "rtl/veq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.65,
      "target_ns": 6.6667
    },
    {
      "port": "cfg_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "veq_tb",
    "files": [
      "tb/veq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=switch",
      "+test=bringup",
      "+test=adapt",
      "+test=bypass",
      "+test=bisttraffic",
      "+test=waitflag",
      "+test=regreset",
      "+test=bistport+clipflag",
      "+test=corereset",
      "+test=regreset +seed=2",
      "+test=corereset +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/veq_model.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/veq.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbols_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
