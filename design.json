{
  "top": "ncic",
  "files": [
    "rtl/ncic_pkg.sv",
    "rtl/ncic_clock_gate.sv",
    "rtl/ncic_sync.sv",
    "rtl/ncic_reset_sync.sv",
    "rtl/ncic_sram_512x64.sv",
    "rtl/ncic_sram_512x32.sv",
    "rtl/ncic_sram_256x64.sv",
    "rtl/ncic_sample_in.sv",
    "rtl/ncic_window_buffers.sv",
    "rtl/ncic_tap_store.sv",
    "rtl/ncic_mac_lane.sv",
    "rtl/ncic_mac_array.sv",
    "rtl/ncic_scrambler.sv",
    "rtl/ncic_despreader.sv",
    "rtl/ncic_regenerator.sv",
    "rtl/ncic_subtractor.sv",
    "rtl/ncic_pass_sequencer.sv",
    "rtl/ncic_chip_out.sv",
    "rtl/ncic_ring_node.sv",
    "rtl/ncic_registers.sv",
    "rtl/ncic.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "fe_clk",
      "period_ns": 32.552,
      "target_ns": 32.552
    },
    {
      "port": "ring_clk",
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
      "port": "fe_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ncic_tb",
    "files": [
      "model/ncic_model.sv",
      "tb/ncic_tb_pkg.sv",
      "tb/ncic_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=slots",
      "+test=leads",
      "+test=cpich",
      "+test=commit",
      "+test=taps",
      "+test=backpressure",
      "+test=markers",
      "+test=resets",
      "+test=reset_sweep",
      "+test=ring",
      "+test=saturation"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ncic_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/ncic_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
