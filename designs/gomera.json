{
  "top": "gomera",
  "files": [
    "rtl/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "spi_sck",
      "period_ns": 100.0,
      "target_ns": 100.0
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
      "tb/gomera_tb_memory.sv",
      "tb/gomera_tb_spi_host.sv",
      "tb/gomera_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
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
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "gomera_lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/gomera/config.mk",
    "sdc": [
      "constraints/gomera.sdc"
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
