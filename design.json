{
  "top": "oduxc",
  "files": [
    "rtl/fakeregfile_128x64.sv",
    "rtl/fakeregfile_64x64.sv",
    "rtl/oduxc_aligner.sv",
    "rtl/oduxc_axi_regs.sv",
    "rtl/oduxc_clock_gate.sv",
    "rtl/oduxc_clock_mux.sv",
    "rtl/oduxc_clock_root.sv",
    "rtl/oduxc_context_rf.sv",
    "rtl/oduxc_credit_return.sv",
    "rtl/oduxc_egress_fifo.sv",
    "rtl/oduxc_elastic_buffer.sv",
    "rtl/oduxc_express_in.sv",
    "rtl/oduxc_ingress_fifo.sv",
    "rtl/oduxc_jc_insert.sv",
    "rtl/oduxc_mapper.sv",
    "rtl/oduxc_mapper_constants.sv",
    "rtl/oduxc_mapper_decide.sv",
    "rtl/oduxc_measure.sv",
    "rtl/oduxc_reset_sync.sv",
    "rtl/oduxc_sram_1r1w.sv",
    "rtl/oduxc_sram_2clk.sv",
    "rtl/oduxc_switch.sv",
    "rtl/oduxc_sync.sv",
    "rtl/oduxc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "cli_clk",
      "period_ns": 1.142857,
      "target_ns": 1.142857
    },
    {
      "port": "line_clk",
      "period_ns": 1.176471,
      "target_ns": 1.176471
    },
    {
      "port": "scan_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cli_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "line_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "oduxc_tb",
    "files": [
      "model/oduxc_model_pkg.sv",
      "tb/oduxc_tb.sv"
    ],
    "inc": [
      "model",
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=capacity",
      "+test=adjacent",
      "+test=flex80",
      "+test=express",
      "+test=gating",
      "+test=resets +seed=3",
      "+test=reset_sweep +seed=5",
      "+test=reset_sweep_all +seed=5",
      "+test=cm_tracking",
      "+test=errors",
      "+test=provisioning"
    ]
  },
  "spec": "doc/specification.rst",
  "model": [
    "model/oduxc_model_pkg.sv",
    "model/oduxc_gmp_reference.svh",
    "model/oduxc_client_pattern.svh",
    "model/oduxc_demapper.svh",
    "model/oduxc_express_checker.svh",
    "model/oduxc_credit_model.svh"
  ],
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/oduxc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_slot_words_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
