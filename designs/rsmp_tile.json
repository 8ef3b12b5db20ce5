{
  "top": "rsmp_tile",
  "files": [
    "rtl/rsmp_pkg.sv",
    "rtl/common/rsmp_clock_gate.sv",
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
    "rtl/tile/rsmp_tile_vfilter.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.6956,
      "target_ns": 8.6956
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "rsmp_tile_tb",
    "files": [
      "tb/rsmp_tile_tb.sv"
    ],
    "inc": [],
    "seconds": 5,
    "data": [
      "tests/cases/tile_image.hex",
      "tests/cases/tile_strips.hex",
      "tests/cases/tile_offsets.hex",
      "tests/cases/tile_spread.hex",
      "tests/cases/tile_stalls.hex",
      "tests/cases/tile_coefficients.hex",
      "tests/cases/tile_latency.hex"
    ],
    "plusargs": [
      "+test=workload +case=tile_strips",
      "+test=exact +case=tile_offsets",
      "+test=exact +case=tile_spread",
      "+test=exact +case=tile_stalls",
      "+test=coefficients +case=tile_coefficients",
      "+test=ready +case=tile_stalls +seed=1",
      "+test=ready +case=tile_spread +seed=2",
      "+test=starve +case=tile_offsets +seed=3",
      "+test=latency +case=tile_latency",
      "+test=reset +case=tile_strips",
      "+test=random +case=tile_coefficients +seed=4",
      "+test=random +case=tile_offsets +seed=5"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rsmp_model.py",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rsmp_tile.func.sdc",
      "constraints/rsmp_tile.shift.sdc"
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