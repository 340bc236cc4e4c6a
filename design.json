{
  "top": "bosham_bas",
  "files": [
    "rtl/bas_pkg.sv",
    "rtl/bas_sync.sv",
    "rtl/bas_clock_gate.sv",
    "rtl/bas_sram_64x256.sv",
    "rtl/bas_sram_64x28.sv",
    "rtl/bas_sram_256x64.sv",
    "rtl/bas_user_list.sv",
    "rtl/bas_lane_rx.sv",
    "rtl/bas_map.sv",
    "rtl/bas_xbar.sv",
    "rtl/bas_bank.sv",
    "rtl/bas_ba_packer.sv",
    "rtl/bas_ba_skid.sv",
    "rtl/bas_ba_asm.sv",
    "rtl/bas_reg_port.sv",
    "rtl/bas_cmd.sv",
    "rtl/bas_counters.sv",
    "rtl/bosham_bas.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.2195,
      "target_ns": 1.2195
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "bosham_bas_tb",
    "files": [
      "model/bas_ref_model.sv",
      "tb/bosham_bas_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=2",
      "+test=contention +seed=3",
      "+test=sequence +seed=4",
      "+test=errors +seed=5",
      "+test=lists +seed=6",
      "+test=sessions +seed=7",
      "+test=commands +seed=8",
      "+test=core_reset +seed=9",
      "+test=reg_reset +seed=10",
      "+test=backpressure +seed=11",
      "+test=random +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bas_ref_model.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_64x28",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/bosham_bas_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_ba_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
