{
  "top": "fsa_top",
  "files": [
    "rtl/common/fsa_pkg.sv",
    "rtl/common/fsa_clock_gate.sv",
    "rtl/common/fsa_regfile_128x64.sv",
    "rtl/common/fsa_reset_sync.sv",
    "rtl/common/fsa_sram_256x128.sv",
    "rtl/common/fsa_sram_256x64.sv",
    "rtl/common/fsa_sync.sv",
    "rtl/bank/fsa_bank.sv",
    "rtl/bank/fsa_bank_assembly.sv",
    "rtl/bank/fsa_bank_config.sv",
    "rtl/bank/fsa_bank_drop_walker.sv",
    "rtl/bank/fsa_bank_ecc_correct.sv",
    "rtl/bank/fsa_bank_ecc_encode.sv",
    "rtl/bank/fsa_bank_link_table.sv",
    "rtl/bank/fsa_bank_page_map.sv",
    "rtl/bank/fsa_bank_read_pipe.sv",
    "rtl/bank/fsa_bank_release_queue.sv",
    "rtl/bank/fsa_bank_sequencer.sv",
    "rtl/reorder/fsa_reorder.sv",
    "rtl/reorder/fsa_reorder_arbiter.sv",
    "rtl/reorder/fsa_reorder_command.sv",
    "rtl/reorder/fsa_reorder_config.sv",
    "rtl/reorder/fsa_reorder_fifo.sv",
    "rtl/reorder/fsa_reorder_intake.sv",
    "rtl/reorder/fsa_reorder_store.sv",
    "rtl/reorder/fsa_reorder_walk.sv",
    "rtl/reorder/fsa_reorder_window.sv",
    "rtl/top/fsa_config.sv",
    "rtl/top/fsa_egress_buffer.sv",
    "rtl/top/fsa_merge.sv",
    "rtl/top/fsa_merge_pair.sv",
    "rtl/top/fsa_order_queue.sv",
    "rtl/top/fsa_plane_cost.sv",
    "rtl/top/fsa_spray.sv",
    "rtl/top/fsa_timebase.sv",
    "rtl/top/fsa_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "ts_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ts_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fsa_tb",
    "files": [
      "model/fsa_ref_pkg.sv",
      "tb/fsa_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=resets",
      "+test=ecc",
      "+test=config",
      "+test=bandwidth",
      "+test=deadlock",
      "+test=backpressure",
      "+test=restart,restarts_streaming,drops_streaming,parallel_skips,restart_burst,restart_burst_pair,restart_queue_depth,drops_every_page,stale_slot_arrivals",
      "+test=window,intake_stall,staggered_skips,every_source,link_before_ready,sweep_free_cycle,skip_span_8192",
      "+test=random +seed=1",
      "+test=models,intake_full_rate,restart_streaming,resync_release,skip_streaming,empty_skip_streaming,empty_skip_timeout_write,own_stream_skip,held_skip_streaming"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fsa_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fsa_bank",
    "fsa_reorder"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/fsa_top.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
