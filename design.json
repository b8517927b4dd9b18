{
  "top": "stub_finder",
  "files": [
    "rtl/stub_finder_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/lane_ram.sv",
    "rtl/stub_ram.sv",
    "rtl/tile/config_register.sv",
    "rtl/tile/tile_config.sv",
    "rtl/tile/tile_port.sv",
    "rtl/tile/walk_correction.sv",
    "rtl/tile/tile_link.sv",
    "rtl/tile/match_bounds.sv",
    "rtl/tile/window_array.sv",
    "rtl/tile/match_prefix.sv",
    "rtl/tile/match_select.sv",
    "rtl/tile/stub_former.sv",
    "rtl/tile/stub_fifo.sv",
    "rtl/tile/readout_stage.sv",
    "rtl/tile/stub_tile.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.3,
      "target_ns": 7.3
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "stub_finder_tb",
    "files": [
      "tb/stream_checker.sv",
      "tb/readout_checker.sv",
      "tb/stub_finder_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+case=workload",
      "+case=random",
      "+case=alternating",
      "+case=occupancy",
      "+case=config",
      "+case=reset",
      "+case=review",
      "+case=stall",
      "+case=review +ready_random=1",
      "+case=config +ready_random=1",
      "+case=tiles",
      "+case=late_config,silent_lane,early_config"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/stub_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "stub_tile"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/Makefile",
    "sdc": [
      "constraints/stub_finder_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mhits_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
