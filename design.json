{
  "top": "dedx_trigger",
  "files": [
    "rtl/dedx_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_controller.sv",
    "rtl/sram_256x32.sv",
    "rtl/hit_input.sv",
    "rtl/edge_pairing.sv",
    "rtl/charge_conversion.sv",
    "rtl/slot_allocator.sv",
    "rtl/write_crossbar.sv",
    "rtl/track_queue.sv",
    "rtl/beta_veto.sv",
    "rtl/sort_engine.sv",
    "rtl/trigger_arbiter.sv",
    "rtl/trigger_fifo.sv",
    "rtl/packet_decoder.sv",
    "rtl/config_registers.sv",
    "rtl/dedx_trigger.sv"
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
      "tb/dedx_model.sv",
      "tb/dedx_trigger_tb.sv"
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
  "model": "tb/dedx_model.sv",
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