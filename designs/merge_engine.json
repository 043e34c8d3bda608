{
  "top": "merge_engine",
  "files": [
    "rtl/common/skid_buffer.sv",
    "rtl/common/stream_stage.sv",
    "rtl/common/sram_1r1w.sv",
    "rtl/common/sram_1rw.sv",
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
    "rtl/engine/merge_engine.sv"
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
  "bench": {
    "top": "merge_engine_tb",
    "files": [
      "tb/engine_case_pkg.sv",
      "tb/engine_memory.sv",
      "tb/engine_port_check.sv",
      "tb/engine_writer.sv",
      "tb/merge_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=sustained",
      "+test=one_lane",
      "+test=virus",
      "+test=edge",
      "+test=multijob",
      "+test=stalls +seed=3",
      "+test=resets +seed=5",
      "+test=bist",
      "+test=bist_fault +sram_fault=fakeregfile_128x64",
      "+test=random +seed=11",
      "+test=widths",
      "+test=read_order +seed=13"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/engine.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeregfile_32x46",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/merge_engine.cfg",
    "sdc": [
      "constraints/merge_engine.func.sdc"
    ]
  },
  "goal": {
    "figure": "keys_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
