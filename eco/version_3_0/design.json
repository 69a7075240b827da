{
  "top": "nht_top",
  "files": [
    "build/nht16_1250_3_0/src/rtl/nht_sync.sv",
    "build/nht16_1250_3_0/src/rtl/nht_clock_gate.sv",
    "build/nht16_1250_3_0/src/rtl/nht_clock_mux.sv",
    "build/nht16_1250_3_0/src/rtl/nht_sram.sv",
    "build/nht16_1250_3_0/src/rtl/nht_secded_pkg.sv",
    "build/nht16_1250_3_0/src/rtl/nht_secded_enc.sv",
    "build/nht16_1250_3_0/src/rtl/nht_secded_dec.sv",
    "build/nht16_1250_3_0/src/rtl/nht_ingress.sv",
    "build/nht16_1250_3_0/src/rtl/nht_bank_queue.sv",
    "build/nht16_1250_3_0/src/rtl/nht_bank_arbiter.sv",
    "build/nht16_1250_3_0/src/rtl/nht_bank.sv",
    "build/nht16_1250_3_0/src/rtl/nht_rob.sv",
    "build/nht16_1250_3_0/src/rtl/nht_table_counter.sv",
    "build/nht16_1250_3_0/src/rtl/nht_table_port.sv",
    "build/nht16_1250_3_0/src/nht16/rtl/nht_cfg.sv",
    "build/nht16_1250_3_0/src/nht16/rtl/nht_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "cfg_clk",
      "period_ns": 1.6,
      "target_ns": 1.6
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "nht_tb",
    "files": [
      "build/nht16_1250_3_0/src/tb/nht_model.sv",
      "build/nht16_1250_3_0/src/tb/nht_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=repeat_one",
      "+test=conflict",
      "+test=table",
      "+test=ecc",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=both_resets",
      "+test=saturate",
      "+test=axi_errors",
      "+test=hazards",
      "+test=counter_clear"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/nht16_1250_3_0/src/tb/nht_model.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/nht16_1250_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookups_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
