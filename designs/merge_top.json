{
  "top": "merge_top",
  "files": [
    "rtl/common/skid_buffer.sv",
    "rtl/common/stream_stage.sv",
    "rtl/common/sram_1r1w.sv",
    "rtl/common/sram_1rw.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/clock_buffer.sv",
    "rtl/engine/bit_unpacker.sv",
    "rtl/engine/block_encoder.sv",
    "rtl/engine/block_packer.sv",
    "rtl/engine/block_sizer.sv",
    "rtl/engine/delta_bounds.sv",
    "rtl/engine/engine_control.sv",
    "rtl/engine/lane_decoder.sv",
    "rtl/engine/merge_tree.sv",
    "rtl/engine/read_staging.sv",
    "rtl/engine/run_fetcher.sv",
    "rtl/engine/sram_bist.sv",
    "rtl/engine/tree_node.sv",
    "rtl/engine/write_port.sv",
    "rtl/engine/merge_engine.sv",
    "rtl/top/ack_merge.sv",
    "rtl/top/channel_arbiter.sv",
    "rtl/top/clock_divider.sv",
    "rtl/top/core_status.sv",
    "rtl/top/job_dispatcher.sv",
    "rtl/top/pipe_skid.sv",
    "rtl/top/pipe_stages.sv",
    "rtl/top/read_crossbar.sv",
    "rtl/top/reg_block.sv",
    "rtl/top/request_bridge.sv",
    "rtl/top/reset_pipe.sv",
    "rtl/top/response_merge.sv",
    "rtl/top/response_route.sv",
    "rtl/top/spine_queue.sv",
    "rtl/top/write_crossbar.sv",
    "rtl/top/merge_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "merge_top_tb",
    "files": [
      "tb/top_axi_master.sv",
      "tb/top_channel.sv",
      "tb/merge_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=sustained",
      "+test=virus",
      "+test=basic",
      "+test=contention",
      "+test=busy",
      "+test=bist",
      "+test=bist_fault +sram_fault=fakeregfile_128x64",
      "+test=rst_core +seed=2",
      "+test=rst_reg +seed=3",
      "+test=rst_both +seed=4",
      "+test=order +seed=5",
      "+test=random +seed=9"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/engine.py",
  "macros": [
    "merge_engine",
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeregfile_32x46",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/merge_top.cfg",
    "sdc": [
      "constraints/merge_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "min_engine_keys_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
