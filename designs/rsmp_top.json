{
  "top": "rsmp_top",
  "files": [
    "rtl/rsmp_pkg.sv",
    "rtl/common/rsmp_clock_gate.sv",
    "rtl/common/rsmp_clock_root.sv",
    "rtl/common/rsmp_reset_sync.sv",
    "rtl/common/rsmp_sync.sv",
    "rtl/tile/rsmp_tile.sv",
    "rtl/tile/rsmp_tile_coef.sv",
    "rtl/tile/rsmp_tile_column.sv",
    "rtl/tile/rsmp_tile_fifo.sv",
    "rtl/tile/rsmp_tile_hfilter.sv",
    "rtl/tile/rsmp_tile_params.sv",
    "rtl/tile/rsmp_tile_position.sv",
    "rtl/tile/rsmp_tile_segment.sv",
    "rtl/tile/rsmp_tile_vfilter.sv",
    "rtl/top/rsmp_axi_slave.sv",
    "rtl/top/rsmp_coef_bus.sv",
    "rtl/top/rsmp_control_regs.sv",
    "rtl/top/rsmp_feed.sv",
    "rtl/top/rsmp_feeder.sv",
    "rtl/top/rsmp_feeder_fifo.sv",
    "rtl/top/rsmp_feeder_lines.sv",
    "rtl/top/rsmp_interp.sv",
    "rtl/top/rsmp_lane_out.sv",
    "rtl/top/rsmp_lane_pipe.sv",
    "rtl/top/rsmp_offset_store.sv",
    "rtl/top/rsmp_offsets.sv",
    "rtl/top/rsmp_ofs_intake.sv",
    "rtl/top/rsmp_pixel_out.sv",
    "rtl/top/rsmp_ref_intake.sv",
    "rtl/top/rsmp_regif.sv",
    "rtl/top/rsmp_request_crossing.sv",
    "rtl/top/rsmp_reset_ctrl.sv",
    "rtl/top/rsmp_sram_1p_64x64.sv",
    "rtl/top/rsmp_sram_2p_512x32.sv",
    "rtl/top/rsmp_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.6956,
      "target_ns": 8.6956
    },
    {
      "port": "cfg_clk",
      "period_ns": 17.3912,
      "target_ns": 17.3912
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
    "top": "rsmp_top_tb",
    "files": [
      "tb/rsmp_top_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "timescale": "1ns/1ps",
    "seconds": 15,
    "data": [
      "tests/cases/workload.hex",
      "tests/cases/offsets.hex",
      "tests/cases/spread.hex",
      "tests/cases/spread_events.hex",
      "tests/cases/backpressure.hex",
      "tests/cases/write_through.hex",
      "tests/cases/registers.hex",
      "tests/cases/random.hex",
      "tests/cases/random_events.hex",
      "tests/cases/idle.hex",
      "tests/cases/reset_traffic.hex",
      "tests/cases/reset_crossing.hex",
      "tests/cases/gating.hex"
    ],
    "plusargs": [
      "+test=workload",
      "+test=offsets",
      "+test=spread",
      "+test=backpressure",
      "+test=write_through",
      "+test=registers",
      "+test=random +seed=1",
      "+test=random +seed=2 +ofs_delay=20000",
      "+test=idle",
      "+test=reset_traffic",
      "+test=reset_crossing",
      "+test=gating"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rsmp_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "rsmp_tile"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rsmp_top.func.sdc",
      "constraints/rsmp_top.shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_cycles",
    "claimed": 512
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
