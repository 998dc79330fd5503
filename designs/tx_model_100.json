{
  "top": "tx_model",
  "files": [
    "rtl/tx_galois_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_2p_1024x32.sv",
    "rtl/tx_randomizer.sv",
    "rtl/tx_rs_encoder.sv",
    "rtl/tx_interleaver.sv",
    "rtl/tx_predictor.sv",
    "rtl/tx_memory_bist.sv",
    "rtl/tx_model.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tx_model_tb",
    "files": [
      "tb/tx_model_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 2,
    "plusargs": [
      "+test=workload",
      "+test=tx_stream",
      "+test=tx_adjacent",
      "+test=tx_enable",
      "+test=tx_reset",
      "+test=tx_bist",
      "+test=tx_bist_start"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/txmodel.py",
  "macros": [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/tx_model/config.mk",
    "sdc": [
      "constraints/tx_model_100_func.sdc"
    ]
  },
  "goal": {
    "figure": "power_mw",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
