{
  "top": "src_translator",
  "files": [
    "rtl/src_pkg.sv",
    "rtl/src_sync.sv",
    "rtl/src_reset_sync.sv",
    "rtl/src_clock_gate.sv",
    "rtl/src_toggle_sync.sv",
    "rtl/src_clock_reset.sv",
    "rtl/src_multiplier.sv",
    "rtl/src_round_saturate.sv",
    "rtl/src_sram_1p.sv",
    "rtl/src_sram_2p.sv",
    "rtl/src_input_fifo.sv",
    "rtl/src_down_mixer.sv",
    "rtl/src_decimator.sv",
    "rtl/src_resampler.sv",
    "rtl/src_interpolator.sv",
    "rtl/src_up_mixer.sv",
    "rtl/src_output_fifo.sv",
    "rtl/src_swap.sv",
    "rtl/src_control.sv",
    "rtl/src_translator.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.2727,
      "target_ns": 7.2727
    },
    {
      "port": "axi_clk",
      "period_ns": 14.5454,
      "target_ns": 14.5454
    },
    {
      "port": "rx_clk",
      "period_ns": 58.8,
      "target_ns": 58.8
    },
    {
      "port": "tx_clk",
      "period_ns": 58.8,
      "target_ns": 58.8
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "src_translator_tb",
    "files": [
      "model/src_model.sv",
      "tb/src_translator_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=restart +seed=1",
      "+test=resets +seed=2",
      "+test=swap +seed=3",
      "+test=axi +seed=4",
      "+test=ratios +seed=5",
      "+test=clockgate +seed=6",
      "+test=rates +seed=7",
      "+test=idle",
      "+test=drift +seed=8",
      "+test=ports +seed=9",
      "+test=stops +seed=10"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/src_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_output_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
