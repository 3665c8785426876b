{
  "top": "ftu_slice",
  "files": [
    "rtl/ftu_pkg.sv",
    "rtl/ftu_slice.sv",
    "rtl/ftu_lane.sv",
    "rtl/ftu_normalize.sv",
    "rtl/ftu_hash.sv",
    "rtl/ftu_hash_round.sv",
    "rtl/ftu_hash_reduce.sv",
    "rtl/ftu_bucket_search.sv",
    "rtl/ftu_fp_key.sv",
    "rtl/ftu_fp_le.sv",
    "rtl/ftu_sram_64x256.sv",
    "rtl/ftu_sram_256x128.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ftu_tb",
    "files": [
      "rtl/ftu_axi_slave.sv",
      "rtl/ftu_clock_gate.sv",
      "rtl/ftu_clock_mux.sv",
      "rtl/ftu_credit_counter.sv",
      "rtl/ftu_cycle_counter.sv",
      "rtl/ftu_distributor.sv",
      "rtl/ftu_entry_builder.sv",
      "rtl/ftu_entry_head.sv",
      "rtl/ftu_entry_sequencer.sv",
      "rtl/ftu_head_fifo.sv",
      "rtl/ftu_lenq.sv",
      "rtl/ftu_outbuf.sv",
      "rtl/ftu_packer.sv",
      "rtl/ftu_phase_generator.sv",
      "rtl/ftu_pipe.sv",
      "rtl/ftu_prefetch_queue.sv",
      "rtl/ftu_slot.sv",
      "rtl/ftu_sram_256x64.sv",
      "rtl/ftu_table_loader.sv",
      "rtl/ftu_top.sv",
      "rtl/ftu_transport.sv",
      "tb/ftu_ref_pkg.sv",
      "tb/ftu_scoreboard_pkg.sv",
      "tb/ftu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=short_batches",
      "+test=latency",
      "+test=engines",
      "+test=tables",
      "+test=axi",
      "+test=edges",
      "+test=resets",
      "+test=commits",
      "+test=cases",
      "+test=late_descriptors"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ftu_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ftu_slice/config.mk",
    "sdc": [
      "constraints/ftu_slice_func.sdc"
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