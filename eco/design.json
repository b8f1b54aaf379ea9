{
  "top": "fmu",
  "files": [
    "build/eco/src/rtl/fmu_pkg.sv",
    "build/eco/src/rtl/fmu_pq_pkg.sv",
    "build/eco/src/rtl/fmu_skid.sv",
    "build/eco/src/rtl/fmu_intake.sv",
    "build/eco/src/rtl/fmu_route.sv",
    "build/eco/src/rtl/fmu_sb_ram.sv",
    "build/eco/src/rtl/fmu_readback.sv",
    "build/eco/src/rtl/fmu_merge.sv",
    "build/eco/src/rtl/fmu_slot_table.sv",
    "build/eco/src/rtl/fmu_update.sv",
    "build/eco/src/rtl/fmu_pipe.sv",
    "build/eco/src/rtl/fmu_reset.sv",
    "build/eco/src/rtl/fmu_clock_gate.sv",
    "build/eco/src/rtl/fmu_clock_div.sv",
    "build/eco/src/rtl/fmu_axi_slave.sv",
    "build/eco/src/rtl/fmu_config.sv",
    "build/eco/src/rtl/fmu_counters.sv",
    "build/eco/src/rtl/fmu_pq_ram.sv",
    "build/eco/src/rtl/fmu_pq_bank.sv",
    "build/eco/src/rtl/fmu_pending.sv",
    "build/eco/src/rtl/fmu_retire.sv",
    "build/eco/src/rtl/fmu_dispatch.sv",
    "build/eco/src/rtl/fmu.sv"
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
      "build/eco/src/tb/fmu_ref_model.sv",
      "build/eco/src/tb/fmu_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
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
      "+test=collide",
      "+test=timeout +then=flush",
      "+test=axi +start=axi +verilator+rand+reset+2",
      "+test=reset +start=together +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/tb/fmu_ref_model.sv",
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
