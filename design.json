{
  "top": "mealhada_spmv",
  "files": [
    "rtl/spmv_sync.sv",
    "rtl/spmv_reset_sync.sv",
    "rtl/spmv_clock_gate.sv",
    "rtl/spmv_sram_256x32.sv",
    "rtl/spmv_fmul.sv",
    "rtl/spmv_fadd.sv",
    "rtl/spmv_lane.sv",
    "rtl/spmv_mat_in.sv",
    "rtl/spmv_decoder.sv",
    "rtl/spmv_xload.sv",
    "rtl/spmv_gather.sv",
    "rtl/spmv_permute.sv",
    "rtl/spmv_ctrl.sv",
    "rtl/spmv_cdc.sv",
    "rtl/spmv_apb.sv",
    "rtl/mealhada_spmv.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "pclk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_mealhada_spmv",
    "files": [
      "tb/tb_mealhada_spmv.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=peak",
      "+test=exact",
      "+test=duplicates",
      "+test=special",
      "+test=framing",
      "+test=sizes",
      "+test=slow +seed=3",
      "+test=gaps +seed=5",
      "+test=registers",
      "+test=reset_clk",
      "+test=reset_pclk"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/spmv_model.py",
  "macros": [
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "flow/func.sdc",
      "flow/shift.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
