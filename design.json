{
  "top": "biggar_cbt",
  "files": [
    "rtl/cbt_pkg.sv",
    "rtl/cbt_skid.sv",
    "rtl/cbt_sram_64x256.sv",
    "rtl/cbt_sram_array.sv",
    "rtl/cbt_directory.sv",
    "rtl/cbt_merge.sv",
    "rtl/cbt_update_queue.sv",
    "rtl/cbt_slice_input.sv",
    "rtl/cbt_granule_ctrl.sv",
    "rtl/cbt_drain_engine.sv",
    "rtl/cbt_sequencer.sv",
    "rtl/cbt_slice_regs.sv",
    "rtl/cbt_feedthrough_station.sv",
    "rtl/cbt_slice.sv",
    "rtl/cbt_sync.sv",
    "rtl/cbt_reset_sync.sv",
    "rtl/cbt_intake.sv",
    "rtl/cbt_broadcast.sv",
    "rtl/cbt_ack.sv",
    "rtl/cbt_drain_merge.sv",
    "rtl/cbt_apb_slave.sv",
    "rtl/cbt_control.sv",
    "rtl/biggar_cbt.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0667,
      "target_ns": 1.0667
    },
    {
      "port": "pclk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "biggar_cbt_tb",
    "files": [
      "tb/cbt_tb_if.sv",
      "tb/cbt_ref_model.sv",
      "tb/cbt_bench_pkg.sv",
      "tb/biggar_cbt_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=ack +seed=2",
      "+test=regs +seed=3",
      "+test=drain +seed=4",
      "+test=stall +seed=5",
      "+test=rate +seed=6",
      "+test=granule +seed=7",
      "+test=reset_clk +seed=8 +min_reset +verilator+rand+reset+2",
      "+test=reset_apb +seed=9 +min_reset +verilator+rand+reset+2",
      "+test=random +seed=10",
      "+test=random +seed=11",
      "+test=random +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/cbt_ref_model.sv",
  "macros": [
    "cbt_slice",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/biggar_cbt.mk",
    "sdc": [
      "constraints/biggar_cbt.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ack_latency_max_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
