{
  "top": "fmu",
  "files": [
    "rtl/fmu_pkg.sv",
    "rtl/fmu_pq_pkg.sv",
    "rtl/fmu_skid.sv",
    "rtl/fmu_intake.sv",
    "rtl/fmu_route.sv",
    "rtl/fmu_sb_ram.sv",
    "rtl/fmu_readback.sv",
    "rtl/fmu_merge.sv",
    "rtl/fmu_slot_table.sv",
    "rtl/fmu_update.sv",
    "rtl/fmu_pipe.sv",
    "rtl/fmu_reset.sv",
    "rtl/fmu_clock_gate.sv",
    "rtl/fmu_clock_div.sv",
    "rtl/fmu_axi_slave.sv",
    "rtl/fmu_config.sv",
    "rtl/fmu_counters.sv",
    "rtl/fmu_pq_ram.sv",
    "rtl/fmu_pq_bank.sv",
    "rtl/fmu_pending.sv",
    "rtl/fmu_retire.sv",
    "rtl/fmu_dispatch.sv",
    "rtl/fmu.sv"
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
      "tb/fmu_ref_model.sv",
      "tb/fmu_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=random +seed=1 +then=route_forwarding",
      "+test=random +seed=2",
      "+test=bank +start=core +verilator+rand+reset+2 +then=route_idle_limit",
      "+test=wrap +then=route_row_validity",
      "+test=overdraw +then=slot_held_step,slot_head_open,slot_head_pressure,slot_pressure_edge,route_held_read",
      "+test=tile_end +then=slot_held_tile_end,slot_two_past,slot_single,route_folded_ends",
      "+test=collide +then=write_queue",
      "+test=timeout +then=flush",
      "+test=axi +start=axi +verilator+rand+reset+2 +then=dispatch_held,route_strobes",
      "+test=reset +start=together +verilator+rand+reset+2 +verilator+seed+12 +then=resets_edge,resets_core_edge,resets_inside,resets_late,resets_minimum"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/fmu_ref_model.sv",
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
