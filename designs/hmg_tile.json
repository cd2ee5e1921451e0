{
  "top": "hmg_tile",
  "files": [
    "rtl/hmg_pkg.sv",
    "rtl/hmg_clk_gate.sv",
    "rtl/hmg_sram_2p256x16.sv",
    "rtl/hmg_ingress.sv",
    "rtl/hmg_hist_unit.sv",
    "rtl/hmg_cluster_extract.sv",
    "rtl/hmg_tile_merge.sv",
    "rtl/hmg_tile_ctrl.sv",
    "rtl/hmg_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "hmg_top_tb",
    "files": [
      "rtl/hmg_sync.sv",
      "rtl/hmg_reset_sync.sv",
      "rtl/hmg_clk_gfmux.sv",
      "rtl/hmg_clk_rst.sv",
      "rtl/hmg_sram_2p256x32.sv",
      "rtl/hmg_frame_decoder.sv",
      "rtl/hmg_bcast_pipe.sv",
      "rtl/hmg_list_fifo.sv",
      "rtl/hmg_top_merge.sv",
      "rtl/hmg_peak_picker.sv",
      "rtl/hmg_frame_buffer.sv",
      "rtl/hmg_readout.sv",
      "rtl/hmg_top.sv",
      "tb/hmg_frame_ref.sv",
      "tb/hmg_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_tile0",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=long_range",
      "+test=reset_core",
      "+test=reset_rd",
      "+test=stall",
      "+test=forward",
      "+test=offsets",
      "+test=window",
      "+test=short_frames",
      "+test=errors",
      "+test=random +seed=1",
      "+test=clusters"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/hmg_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/tile/config.mk",
    "sdc": [
      "constraints/hmg_tile_short_range.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
