{
  "top": "alioth_pa",
  "files": [
    "rtl/common/pa_clock_gate.sv",
    "rtl/common/pa_clock_mux.sv",
    "rtl/common/pa_revision_bit.sv",
    "rtl/common/pa_sync.sv",
    "rtl/common/pa_reset_sync.sv",
    "rtl/common/pa_sram_64x256.sv",
    "rtl/common/pa_sram_256x64.sv",
    "rtl/common/pa_sram_256x128.sv",
    "rtl/slice/pa_slot_allocator.sv",
    "rtl/slice/pa_index_front_end.sv",
    "rtl/slice/pa_cache_row.sv",
    "rtl/slice/pa_assembler.sv",
    "rtl/slice/pa_primitive_fifo.sv",
    "rtl/slice/pa_position_fifo.sv",
    "rtl/slice/pa_slice.sv",
    "rtl/top/pa_shift_clock_divider.sv",
    "rtl/top/pa_register_bridge.sv",
    "rtl/top/pa_register_file.sv",
    "rtl/top/pa_vertex_handshake.sv",
    "rtl/top/pa_frame_control.sv",
    "rtl/top/pa_merge_fifo.sv",
    "rtl/top/pa_merge.sv",
    "rtl/top/pa_position_intake.sv",
    "rtl/top/pa_binner_setup.sv",
    "rtl/top/pa_binner_walk.sv",
    "rtl/top/pa_binner_queue.sv",
    "rtl/top/pa_tile_bank_map.sv",
    "rtl/top/pa_tile_banks.sv",
    "rtl/top/pa_tile_write_buffer.sv",
    "rtl/top/pa_tile_update.sv",
    "rtl/top/pa_tile_dump.sv",
    "rtl/top/pa_binner_entry_fifo.sv",
    "rtl/top/pa_binner.sv",
    "rtl/top/pa_stream_skid.sv",
    "rtl/top/pa_stream_position.sv",
    "rtl/top/pa_stream_primitive.sv",
    "rtl/top/pa_stream_bin.sv",
    "rtl/top/pa_stream_batch.sv",
    "rtl/top/pa_stream_tile.sv",
    "rtl/top/pa_staging_fill.sv",
    "rtl/top/pa_staging_drain.sv",
    "rtl/top/pa_staging_beats.sv",
    "rtl/top/pa_staging.sv",
    "rtl/top/pa_axi_master.sv",
    "rtl/top/pa_output.sv",
    "rtl/top/alioth_pa.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "test_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "por_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "alioth_pa_tb",
    "files": [
      "tb/stream_source.sv",
      "tb/axi_write_slave.sv",
      "tb/axi_protocol_checker.sv",
      "tb/register_host.sv",
      "tb/alioth_pa_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=strip",
      "+test=multitile",
      "+test=fresh",
      "+test=culled",
      "+test=mixed",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=limits",
      "+test=axi_error",
      "+test=planes",
      "+test=shift"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/top_model.py",
  "macros": [
    "pa_slice",
    "fakeram7_64x256",
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/alioth_pa.mk",
    "sdc": [
      "constraints/alioth_pa.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_prims_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
