{
  "top": "pa_slice",
  "files": [
    "rtl/common/pa_clock_gate.sv",
    "rtl/common/pa_sram_64x256.sv",
    "rtl/slice/pa_slot_allocator.sv",
    "rtl/slice/pa_index_front_end.sv",
    "rtl/slice/pa_cache_row.sv",
    "rtl/slice/pa_assembler.sv",
    "rtl/slice/pa_primitive_fifo.sv",
    "rtl/slice/pa_position_fifo.sv",
    "rtl/slice/pa_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "pa_slice_tb",
    "files": [
      "tb/stream_source.sv",
      "tb/grant_sink.sv",
      "tb/pa_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=latency +slice=all",
      "+test=topologies +slice=all",
      "+test=backpressure +slice=all",
      "+test=clipping +slice=all",
      "+test=shift +slice=all"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/slice_model.py",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pa_slice.mk",
    "sdc": [
      "constraints/pa_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_max_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
