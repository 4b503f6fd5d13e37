{
  "top": "rast",
  "files": [
    "rtl/rast_tie.sv",
    "rtl/rast_sync.sv",
    "rtl/rast_test_mux.sv",
    "rtl/rast_reset_sync.sv",
    "rtl/rast_clock_gate.sv",
    "rtl/rast_sram.sv",
    "rtl/rast_ingest.sv",
    "rtl/rast_decimator.sv",
    "rtl/rast_vector_fill.sv",
    "rtl/rast_span_expander.sv",
    "rtl/rast_coalescer.sv",
    "rtl/rast_bank.sv",
    "rtl/rast_readout.sv",
    "rtl/rast_cdc_fifo.sv",
    "rtl/rast.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_acq",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "clk_disp",
      "period_ns": 13.333,
      "target_ns": 13.333
    }
  ],
  "reset": {
    "port": "rst_acq_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_disp_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rast_tb",
    "files": [
      "model/rast_model.sv",
      "tb/rast_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=records +seed=1",
      "+test=merge +seed=2",
      "+test=sweep_stream +seed=3",
      "+test=acq_reset +seed=4",
      "+test=disp_reset +seed=5",
      "+test=both_reset +seed=6",
      "+test=murphi",
      "+test=random +seed=7",
      "+test=tall_spans +seed=8",
      "+test=short_stream +seed=9"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/rast_model.sv",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/stages.mk",
    "sdc": [
      "constraints/rast_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_columns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
