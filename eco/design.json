{
  "top": "dedx_trigger",
  "files": [
    "build/eco/src/rtl/dedx_pkg.sv",
    "build/eco/src/rtl/sync_2ff.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/clock_mux.sv",
    "build/eco/src/rtl/clock_controller.sv",
    "build/eco/src/rtl/sram_256x32.sv",
    "build/eco/src/rtl/hit_input.sv",
    "build/eco/src/rtl/edge_pairing.sv",
    "build/eco/src/rtl/charge_conversion.sv",
    "build/eco/src/rtl/slot_allocator.sv",
    "build/eco/src/rtl/write_crossbar.sv",
    "build/eco/src/rtl/track_queue.sv",
    "build/eco/src/rtl/beta_veto.sv",
    "build/eco/src/rtl/sort_engine.sv",
    "build/eco/src/rtl/trigger_arbiter.sv",
    "build/eco/src/rtl/trigger_fifo.sv",
    "build/eco/src/rtl/packet_decoder.sv",
    "build/eco/src/rtl/config_registers.sv",
    "build/eco/src/rtl/dedx_trigger.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_hit",
      "period_ns": 12.475,
      "target_ns": 12.475
    },
    {
      "port": "clk_lnk",
      "period_ns": 15.593,
      "target_ns": 15.593
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_hit_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_lnk_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dedx_trigger_tb",
    "files": [
      "build/eco/src/tb/dedx_model.sv",
      "build/eco/src/tb/dedx_trigger_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=engine_rate",
      "+test=latency",
      "+test=latency_hit",
      "+test=config",
      "+test=contention",
      "+test=slots",
      "+test=edges",
      "+test=queue",
      "+test=fifo_full",
      "+test=resets",
      "+test=reset_sweep"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/tb/dedx_model.sv",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_track",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
