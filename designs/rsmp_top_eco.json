{
  "top": "rsmp_top",
  "files": [
    "build/eco/src/rtl/rsmp_pkg.sv",
    "build/eco/src/rtl/common/rsmp_clock_gate.sv",
    "build/eco/src/rtl/common/rsmp_clock_root.sv",
    "build/eco/src/rtl/common/rsmp_reset_sync.sv",
    "build/eco/src/rtl/common/rsmp_sync.sv",
    "build/eco/src/rtl/tile/rsmp_tile.sv",
    "build/eco/src/rtl/tile/rsmp_tile_coef.sv",
    "build/eco/src/rtl/tile/rsmp_tile_column.sv",
    "build/eco/src/rtl/tile/rsmp_tile_fifo.sv",
    "build/eco/src/rtl/tile/rsmp_tile_hfilter.sv",
    "build/eco/src/rtl/tile/rsmp_tile_params.sv",
    "build/eco/src/rtl/tile/rsmp_tile_position.sv",
    "build/eco/src/rtl/tile/rsmp_tile_segment.sv",
    "build/eco/src/rtl/tile/rsmp_tile_vfilter.sv",
    "build/eco/src/rtl/top/rsmp_axi_slave.sv",
    "build/eco/src/rtl/top/rsmp_coef_bus.sv",
    "build/eco/src/rtl/top/rsmp_control_regs.sv",
    "build/eco/src/rtl/top/rsmp_feed.sv",
    "build/eco/src/rtl/top/rsmp_feeder.sv",
    "build/eco/src/rtl/top/rsmp_feeder_fifo.sv",
    "build/eco/src/rtl/top/rsmp_feeder_lines.sv",
    "build/eco/src/rtl/top/rsmp_interp.sv",
    "build/eco/src/rtl/top/rsmp_lane_out.sv",
    "build/eco/src/rtl/top/rsmp_lane_pipe.sv",
    "build/eco/src/rtl/top/rsmp_offset_store.sv",
    "build/eco/src/rtl/top/rsmp_offsets.sv",
    "build/eco/src/rtl/top/rsmp_ofs_intake.sv",
    "build/eco/src/rtl/top/rsmp_pixel_out.sv",
    "build/eco/src/rtl/top/rsmp_ref_intake.sv",
    "build/eco/src/rtl/top/rsmp_regif.sv",
    "build/eco/src/rtl/top/rsmp_request_crossing.sv",
    "build/eco/src/rtl/top/rsmp_reset_ctrl.sv",
    "build/eco/src/rtl/top/rsmp_sram_1p_64x64.sv",
    "build/eco/src/rtl/top/rsmp_sram_2p_512x32.sv",
    "build/eco/src/rtl/top/rsmp_top.sv"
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
      "build/eco/src/tb/rsmp_top_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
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
