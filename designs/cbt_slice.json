{
  "top": "cbt_slice",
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
    "rtl/cbt_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0667,
      "target_ns": 1.0667
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "biggar_cbt_tb",
    "files": [
      "rtl/cbt_sync.sv",
      "rtl/cbt_reset_sync.sv",
      "rtl/cbt_intake.sv",
      "rtl/cbt_broadcast.sv",
      "rtl/cbt_ack.sv",
      "rtl/cbt_drain_merge.sv",
      "rtl/cbt_apb_slave.sv",
      "rtl/cbt_control.sv",
      "rtl/biggar_cbt.sv",
      "tb/cbt_tb_if.sv",
      "tb/cbt_ref_model.sv",
      "tb/cbt_bench_pkg.sv",
      "tb/biggar_cbt_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "instance": "dut.u_slice_0",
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
  "spec": "doc/specification.rst",
  "model": "tb/cbt_ref_model.sv",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cbt_slice.mk",
    "sdc": [
      "constraints/cbt_slice.sdc"
    ]
  },
  "goal": {
    "figure": "bench_update_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
