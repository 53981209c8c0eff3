{
  "top": "alioth_pa",
  "files": [
    "build/eco/source/rtl/common/pa_clock_gate.sv",
    "build/eco/source/rtl/common/pa_clock_mux.sv",
    "build/eco/source/rtl/common/pa_sync.sv",
    "build/eco/source/rtl/common/pa_reset_sync.sv",
    "build/eco/source/rtl/common/pa_sram_64x256.sv",
    "build/eco/source/rtl/common/pa_sram_256x64.sv",
    "build/eco/source/rtl/common/pa_sram_256x128.sv",
    "build/eco/source/rtl/slice/pa_slot_allocator.sv",
    "build/eco/source/rtl/slice/pa_index_front_end.sv",
    "build/eco/source/rtl/slice/pa_cache_row.sv",
    "build/eco/source/rtl/slice/pa_assembler.sv",
    "build/eco/source/rtl/slice/pa_primitive_fifo.sv",
    "build/eco/source/rtl/slice/pa_position_fifo.sv",
    "build/eco/source/rtl/slice/pa_slice.sv",
    "build/eco/source/rtl/top/pa_shift_clock_divider.sv",
    "build/eco/source/rtl/top/pa_register_bridge.sv",
    "build/eco/source/rtl/top/pa_register_file.sv",
    "build/eco/source/rtl/top/pa_vertex_handshake.sv",
    "build/eco/source/rtl/top/pa_frame_control.sv",
    "build/eco/source/rtl/top/pa_merge_fifo.sv",
    "build/eco/source/rtl/top/pa_merge.sv",
    "build/eco/source/rtl/top/pa_position_intake.sv",
    "build/eco/source/rtl/top/pa_binner_setup.sv",
    "build/eco/source/rtl/top/pa_binner_walk.sv",
    "build/eco/source/rtl/top/pa_binner_queue.sv",
    "build/eco/source/rtl/top/pa_tile_bank_map.sv",
    "build/eco/source/rtl/top/pa_tile_banks.sv",
    "build/eco/source/rtl/top/pa_tile_write_buffer.sv",
    "build/eco/source/rtl/top/pa_tile_update.sv",
    "build/eco/source/rtl/top/pa_tile_dump.sv",
    "build/eco/source/rtl/top/pa_binner_entry_fifo.sv",
    "build/eco/source/rtl/top/pa_binner.sv",
    "build/eco/source/rtl/top/pa_stream_skid.sv",
    "build/eco/source/rtl/top/pa_stream_position.sv",
    "build/eco/source/rtl/top/pa_stream_primitive.sv",
    "build/eco/source/rtl/top/pa_stream_bin.sv",
    "build/eco/source/rtl/top/pa_stream_batch.sv",
    "build/eco/source/rtl/top/pa_stream_tile.sv",
    "build/eco/source/rtl/top/pa_staging_fill.sv",
    "build/eco/source/rtl/top/pa_staging_drain.sv",
    "build/eco/source/rtl/top/pa_staging_beats.sv",
    "build/eco/source/rtl/top/pa_staging.sv",
    "build/eco/source/rtl/top/pa_axi_master.sv",
    "build/eco/source/rtl/top/pa_output.sv",
    "build/eco/source/rtl/top/alioth_pa.sv"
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
      "build/eco/source/tb/stream_source.sv",
      "build/eco/source/tb/axi_write_slave.sv",
      "build/eco/source/tb/axi_protocol_checker.sv",
      "build/eco/source/tb/register_host.sv",
      "build/eco/source/tb/alioth_pa_tb.sv"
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
  "model": "build/eco/source/model/top_model.py",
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
