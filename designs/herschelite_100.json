{
  "top": "herschelite",
  "files": [
    "rtl/tx_galois_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_reset.sv",
    "rtl/column_lane.sv",
    "rtl/frame_builder.sv",
    "rtl/group_address.sv",
    "rtl/group_formatter.sv",
    "rtl/herschelite.sv",
    "rtl/memory_bist.sv",
    "rtl/mhpp_core.sv",
    "rtl/output_formatter.sv",
    "rtl/packet_formatter.sv",
    "rtl/register_file.sv",
    "rtl/reset_mux.sv",
    "rtl/reset_sync.sv",
    "rtl/sccc_encoder.sv",
    "rtl/slot_scheduler.sv",
    "rtl/spi_port.sv",
    "rtl/spi_shift.sv",
    "rtl/sram_1p_1024x64.sv",
    "rtl/sram_1p_2048x64.sv",
    "rtl/sram_2p_1024x32.sv",
    "rtl/sync_cell.sv",
    "rtl/ts_receiver.sv",
    "rtl/ts_receiver_fifo.sv",
    "rtl/tx_interleaver.sv",
    "rtl/tx_memory_bist.sv",
    "rtl/tx_model.sv",
    "rtl/tx_predictor.sv",
    "rtl/tx_randomizer.sv",
    "rtl/tx_rs_encoder.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "ts_main_clk",
      "period_ns": 37.0,
      "target_ns": 37.0
    },
    {
      "port": "ts_ens_clk",
      "period_ns": 37.0,
      "target_ns": 37.0
    },
    {
      "port": "spi_sclk",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "herschelite_tb",
    "files": [
      "tb/ts_source.sv",
      "tb/spi_master.sv",
      "tb/ts_sink.sv",
      "tb/herschelite_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=p24_quarter",
      "+test=p36_mixed",
      "+test=groups",
      "+test=lost_sync",
      "+test=drop",
      "+test=soft_resets",
      "+test=reset_chip",
      "+test=bist",
      "+test=spi",
      "+test=test_mode",
      "+test=irq_polarity"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/chip.py",
  "macros": [
    "RM_IHPSG13_1P_2048x64_c2_bm_bist",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "tx_model"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/herschelite/config.mk",
    "sdc": [
      "constraints/herschelite_100_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_encode_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
