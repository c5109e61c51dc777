{
  "top": "aoa_top",
  "files": [
    "rtl/aoa_clock_gate.sv",
    "rtl/aoa_sync.sv",
    "rtl/aoa_reset_sync.sv",
    "rtl/aoa_ram_256x64.sv",
    "rtl/aoa_ram_64x256.sv",
    "rtl/aoa_mac_lane.sv",
    "rtl/aoa_coef_path.sv",
    "rtl/aoa_tap_path.sv",
    "rtl/aoa_steer_store.sv",
    "rtl/aoa_power.sv",
    "rtl/aoa_ingest.sv",
    "rtl/aoa_seq.sv",
    "rtl/aoa_peak.sv",
    "rtl/aoa_record.sv",
    "rtl/aoa_ahb_regs.sv",
    "rtl/aoa_cdc.sv",
    "rtl/aoa_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.741,
      "target_ns": 0.741
    },
    {
      "port": "clk_fabric",
      "period_ns": 2.222,
      "target_ns": 2.222
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "aoa_tb",
    "files": [
      "model/aoa_model_pkg.sv",
      "tb/aoa_tb_if.sv",
      "tb/aoa_tb_pkg.sv",
      "tb/aoa_tb_probe_pkg.sv",
      "tb/aoa_tb_env.sv",
      "tb/aoa_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=registers",
      "+test=core_reset",
      "+test=steering",
      "+test=fabric_reset",
      "+test=disable",
      "+test=malformed",
      "+test=exponent",
      "+test=backpressure",
      "+test=peaks",
      "+test=streaming",
      "+test=midgroup",
      "+test=workload"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/aoa_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/aoa_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}