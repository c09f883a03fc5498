{
  "top": "are_tile",
  "files": [
    "rtl/are_pkg.sv",
    "rtl/are_clock_gate.sv",
    "rtl/are_config.sv",
    "rtl/are_fifo.sv",
    "rtl/are_fp32_add.sv",
    "rtl/are_gated_register.sv",
    "rtl/are_lane.sv",
    "rtl/are_link_rx.sv",
    "rtl/are_link_tx.sv",
    "rtl/are_partial_bank.sv",
    "rtl/are_place_counter.sv",
    "rtl/are_port.sv",
    "rtl/are_reset_sync.sv",
    "rtl/are_ring.sv",
    "rtl/are_rx_buffer.sv",
    "rtl/are_slot_map.sv",
    "rtl/are_sram.sv",
    "rtl/are_staging.sv",
    "rtl/are_switch.sv",
    "rtl/are_sync.sv",
    "rtl/are_tile.sv",
    "rtl/are_tm_in.sv",
    "rtl/are_tm_out.sv",
    "rtl/are_tracker.sv",
    "rtl/are_tracker_context.sv",
    "rtl/are_write_queue.sv",
    "rtl/are_xbar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "clk_ring",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "are_tile_tb",
    "files": [
      "model/are_model_pkg.sv",
      "tb/are_tb_pkg.sv",
      "tb/are_tile_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=2",
      "+test=core_reset +seed=3",
      "+test=ring_reset +seed=4",
      "+test=link_flap +seed=5",
      "+test=backpressure +seed=6",
      "+test=slot_reuse +seed=7",
      "+test=phase2_wait,swapped_roles +seed=8",
      "+test=fp_special +seed=9",
      "+test=ring_config +seed=10",
      "+test=staged_write,ingest_abort,ingest_held +seed=21",
      "+test=abort_origination,abort_stale,ring_reset_load +seed=24"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/are_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "are_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/are_tile/settings.tcl",
    "sdc": [
      "constraints/are_tile.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_rx_payload_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
