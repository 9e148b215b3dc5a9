{
  "top": "lpe_top",
  "files": [
    "rtl/lpe_reset_sync.sv",
    "rtl/lpe_clock_gate.sv",
    "rtl/lpe_sram.sv",
    "rtl/lpe_input.sv",
    "rtl/lpe_assign.sv",
    "rtl/lpe_fit.sv",
    "rtl/lpe_join.sv",
    "rtl/lpe_cal.sv",
    "rtl/lpe_pack.sv",
    "rtl/lpe_cfg.sv",
    "rtl/lpe_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 13.02,
      "target_ns": 13.02
    },
    {
      "port": "clk_cfg",
      "period_ns": 26.04,
      "target_ns": 26.04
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
    "top": "lpe_tb",
    "files": [
      "model/lpe_model.sv",
      "tb/lpe_stimulus.sv",
      "tb/lpe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=coef",
      "+test=axi",
      "+test=review",
      "+test=second_review",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=random +seed=4",
      "+test=random +seed=5"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/lpe_model.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/lpe_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": 2048
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
