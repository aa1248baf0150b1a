{
  "top": "track_formatter",
  "files": [
    "rtl/common/formatter_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/clock_switch.sv",
    "rtl/common/config_crossing.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/ring_node.sv",
    "rtl/common/scan_output_gate.sv",
    "rtl/common/sram_256x64.sv",
    "rtl/common/status_crossing.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/common/sync_3ff.sv",
    "rtl/group/byte_fifo.sv",
    "rtl/group/data_fifo.sv",
    "rtl/group/frame_control.sv",
    "rtl/group/group_registers.sv",
    "rtl/group/header_encoder.sv",
    "rtl/group/pair_buffer.sv",
    "rtl/group/randomizer.sv",
    "rtl/group/rll_encoder.sv",
    "rtl/group/sequencer.sv",
    "rtl/group/slice_receiver.sv",
    "rtl/group/track_group.sv",
    "rtl/group/track_lane.sv",
    "rtl/top/codeword_input.sv",
    "rtl/top/column_assembler.sv",
    "rtl/top/frame_controller.sv",
    "rtl/top/reset_bypass.sv",
    "rtl/top/set_buffer.sv",
    "rtl/top/set_tag_fifo.sv",
    "rtl/top/shift_clock_divider.sv",
    "rtl/top/slice_sender.sv",
    "rtl/top/top_registers.sv",
    "rtl/top/track_formatter.sv",
    "rtl/top/track_rotator.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "ring_clk",
      "period_ns": 40,
      "target_ns": 40
    },
    {
      "port": "test_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "track_formatter_tb",
    "files": [
      "model/track_model_pkg.sv",
      "tb/formatter_scoreboard_pkg.sv",
      "tb/track_formatter_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=backpressure +seed=2",
      "+test=lengths",
      "+test=ring_traffic",
      "+test=ring_traffic +seed=2",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=reset_min",
      "+test=data_set_wrap",
      "+test=pair_count",
      "+test=seed_bound"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/track_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "track_group"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/track_formatter/setup.tcl",
    "sdc": [
      "constraints/track_formatter/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_input_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
