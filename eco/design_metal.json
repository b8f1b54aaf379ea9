{
  "top": "fmu",
  "files": [
    "build/metal/src/rtl/fmu_pkg.sv",
    "build/metal/src/rtl/fmu_pq_pkg.sv",
    "build/metal/src/rtl/fmu_skid.sv",
    "build/metal/src/rtl/fmu_intake.sv",
    "build/metal/src/rtl/fmu_route.sv",
    "build/metal/src/rtl/fmu_sb_ram.sv",
    "build/metal/src/rtl/fmu_readback.sv",
    "build/metal/src/rtl/fmu_merge.sv",
    "build/metal/src/rtl/fmu_slot_table.sv",
    "build/metal/src/rtl/fmu_update.sv",
    "build/metal/src/rtl/fmu_pipe.sv",
    "build/metal/src/rtl/fmu_reset.sv",
    "build/metal/src/rtl/fmu_clock_gate.sv",
    "build/metal/src/rtl/fmu_clock_div.sv",
    "build/metal/src/rtl/fmu_axi_slave.sv",
    "build/metal/src/rtl/fmu_config.sv",
    "build/metal/src/rtl/fmu_counters.sv",
    "build/metal/src/rtl/fmu_pq_ram.sv",
    "build/metal/src/rtl/fmu_pq_bank.sv",
    "build/metal/src/rtl/fmu_pending.sv",
    "build/metal/src/rtl/fmu_retire.sv",
    "build/metal/src/rtl/fmu_dispatch.sv",
    "build/metal/src/rtl/fmu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.136,
      "target_ns": 1.136
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "fmu_tb",
    "files": [
      "build/metal/src/tb/fmu_ref_model.sv",
      "build/metal/src/tb/fmu_tb.sv"
    ],
    "inc": [
      "build/metal/src/tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=bank +start=core +verilator+rand+reset+2",
      "+test=wrap",
      "+test=overdraw",
      "+test=tile_end",
      "+test=collide +then=write_queue",
      "+test=timeout +then=flush",
      "+test=axi +start=axi +verilator+rand+reset+2 +then=dispatch_held",
      "+test=reset +start=together +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/metal/src/tb/fmu_ref_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/fmu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_quads_per_lane_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
