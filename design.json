{
  "top": "lateen_bmp",
  "files": [
    "rtl/sync_cell.v",
    "rtl/reset_sync.v",
    "rtl/clock_gate.v",
    "rtl/sram_256x128.v",
    "rtl/sram_64x256.v",
    "rtl/lane_rx.v",
    "rtl/lane_align.v",
    "rtl/skew_buffer.v",
    "rtl/deskew_control.v",
    "rtl/symbol_slip.v",
    "rtl/lane_crossbar.v",
    "rtl/packer.v",
    "rtl/block_buffer.v",
    "rtl/phase_detector.v",
    "rtl/config_port.v",
    "rtl/lateen_bmp.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "rx_clk0",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "rx_clk1",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "rx_clk2",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "rx_clk3",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst0_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst1_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst2_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst3_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lateen_bmp_tb",
    "files": [
      "tb/lateen_bmp_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_lane",
      "+test=reset_lane_long",
      "+test=reset_core",
      "+test=phase",
      "+test=skew_pair",
      "+test=skew_random",
      "+test=skew_shuffle",
      "+test=drift",
      "+test=lane_start",
      "+test=config",
      "+test=block_buffer"
    ],
    "timescale": "1ns/1fs"
  },
  "spec": "doc/spec.rst",
  "model": "model/lateen_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/lateen_bmp.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_client_bits_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
