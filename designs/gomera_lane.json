{
  "top": "gomera_lane",
  "files": [
    "rtl/gomera_lane*.v",
    "rtl/gomera_clock_gate.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "gomera_tb",
    "files": [
      "rtl/gomera.v",
      "rtl/gomera_core.v",
      "rtl/gomera_c*.v",
      "rtl/gomera_i*.v",
      "rtl/gomera_lsu*.v",
      "rtl/gomera_m*.v",
      "rtl/gomera_pad*.v",
      "rtl/gomera_r*.v",
      "rtl/gomera_s*.v",
      "rtl/gomera_v*.v",
      "tb/gomera_tb_memory.sv",
      "tb/gomera_tb_spi_host.sv",
      "tb/gomera_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_core.u_lane0",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=isa",
      "+test=traps",
      "+test=ordering",
      "+test=resync",
      "+test=lane_faults",
      "+test=edac_cache",
      "+test=edac_bus",
      "+test=spi",
      "+test=resets"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/gomera_model.py",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/lane/config.mk",
    "sdc": [
      "constraints/gomera_lane.sdc"
    ]
  },
  "goal": {
    "figure": "hit_loads_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
