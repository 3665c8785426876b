{
  "top": "ftu_top",
  "files": [
    "build/ftu_top_eco/src/rtl/ftu_pkg.sv",
    "build/ftu_top_eco/src/rtl/ftu_axi_slave.sv",
    "build/ftu_top_eco/src/rtl/ftu_bucket_search.sv",
    "build/ftu_top_eco/src/rtl/ftu_clock_gate.sv",
    "build/ftu_top_eco/src/rtl/ftu_clock_mux.sv",
    "build/ftu_top_eco/src/rtl/ftu_credit_counter.sv",
    "build/ftu_top_eco/src/rtl/ftu_cycle_counter.sv",
    "build/ftu_top_eco/src/rtl/ftu_distributor.sv",
    "build/ftu_top_eco/src/rtl/ftu_entry_builder.sv",
    "build/ftu_top_eco/src/rtl/ftu_entry_head.sv",
    "build/ftu_top_eco/src/rtl/ftu_entry_sequencer.sv",
    "build/ftu_top_eco/src/rtl/ftu_fp_key.sv",
    "build/ftu_top_eco/src/rtl/ftu_fp_le.sv",
    "build/ftu_top_eco/src/rtl/ftu_hash.sv",
    "build/ftu_top_eco/src/rtl/ftu_hash_reduce.sv",
    "build/ftu_top_eco/src/rtl/ftu_hash_round.sv",
    "build/ftu_top_eco/src/rtl/ftu_head_fifo.sv",
    "build/ftu_top_eco/src/rtl/ftu_lane.sv",
    "build/ftu_top_eco/src/rtl/ftu_lenq.sv",
    "build/ftu_top_eco/src/rtl/ftu_normalize.sv",
    "build/ftu_top_eco/src/rtl/ftu_outbuf.sv",
    "build/ftu_top_eco/src/rtl/ftu_packer.sv",
    "build/ftu_top_eco/src/rtl/ftu_phase_generator.sv",
    "build/ftu_top_eco/src/rtl/ftu_pipe.sv",
    "build/ftu_top_eco/src/rtl/ftu_prefetch_queue.sv",
    "build/ftu_top_eco/src/rtl/ftu_slice.sv",
    "build/ftu_top_eco/src/rtl/ftu_slot.sv",
    "build/ftu_top_eco/src/rtl/ftu_sram_256x128.sv",
    "build/ftu_top_eco/src/rtl/ftu_sram_256x64.sv",
    "build/ftu_top_eco/src/rtl/ftu_sram_64x256.sv",
    "build/ftu_top_eco/src/rtl/ftu_table_loader.sv",
    "build/ftu_top_eco/src/rtl/ftu_top.sv",
    "build/ftu_top_eco/src/rtl/ftu_transport.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "test_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "ftu_tb",
    "files": [
      "build/ftu_top_eco/src/tb/ftu_ref_pkg.sv",
      "build/ftu_top_eco/src/tb/ftu_scoreboard_pkg.sv",
      "build/ftu_top_eco/src/tb/ftu_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/ftu_top_eco/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=short_batches",
      "+test=commits",
      "+test=latency",
      "+test=engines",
      "+test=tables",
      "+test=axi",
      "+test=edges",
      "+test=resets",
      "+test=cases",
      "+test=late_descriptors"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ftu_model.py",
  "macros": [
    "ftu_slice",
    "fakeram7_64x256",
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ftu_top/config.mk",
    "sdc": [
      "constraints/ftu_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}