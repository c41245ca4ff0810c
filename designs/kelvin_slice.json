{
  "top": "kelvin_slice",
  "files": [
    "rtl/common/kelvin_clock_gate.sv",
    "rtl/common/kelvin_ram_128x64_2p.sv",
    "rtl/common/kelvin_ram_256x128.sv",
    "rtl/common/kelvin_ram_256x64.sv",
    "rtl/common/kelvin_reset_sync.sv",
    "rtl/common/kelvin_sync2.sv",
    "rtl/slice/kelvin_slice_allocator.sv",
    "rtl/slice/kelvin_slice_data_pipe.sv",
    "rtl/slice/kelvin_slice_drain_handler.sv",
    "rtl/slice/kelvin_slice_epoch_log.sv",
    "rtl/slice/kelvin_slice_ingress.sv",
    "rtl/slice/kelvin_slice_lookup.sv",
    "rtl/slice/kelvin_slice_merge.sv",
    "rtl/slice/kelvin_slice_miss_handler.sv",
    "rtl/slice/kelvin_slice_output.sv",
    "rtl/slice/kelvin_slice_sweep.sv",
    "rtl/slice/kelvin_slice_walk_queue.sv",
    "rtl/slice/kelvin_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "kelvin_slice_tb",
    "files": [
      "tb/slice/kelvin_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=hits",
      "+test=first_writes",
      "+test=misses",
      "+test=commit_drain",
      "+test=full_log",
      "+test=backpressure",
      "+test=reset",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/kelvin_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/slice/config.mk",
    "sdc": [
      "constraints/kelvin_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_slice_hit_latency_cycles",
    "claimed": 6
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}