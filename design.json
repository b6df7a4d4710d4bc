{
  "top": "dpd",
  "files": [
    "rtl/dpd_clock_gate.sv",
    "rtl/dpd_sram_256x64.sv",
    "rtl/dpd_sram_2048x39.sv",
    "rtl/dpd_envelope.sv",
    "rtl/dpd_lookahead.sv",
    "rtl/dpd_multiplier.sv",
    "rtl/dpd_tap.sv",
    "rtl/dpd_predistorter.sv",
    "rtl/dpd_transient.sv",
    "rtl/dpd_capture.sv",
    "rtl/dpd_axi.sv",
    "rtl/dpd_regs.sv",
    "rtl/dpd_passthru.sv",
    "rtl/dpd.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.888889, "target_ns": 0.888889},
    {"port": "axi_clk", "period_ns": 1.777778, "target_ns": 1.777778}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "axi_rst_n", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "dpd_tb",
    "files": [
      "sim/ICGx1_ASAP7_75t_L.sv",
      "sim/fakeram_256x64.v",
      "sim/fakeram7_2048x39.v",
      "model/dpd_model.sv",
      "tb/dpd_tb_axi.sv",
      "tb/dpd_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 5,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=chain +seed=2",
      "+test=swap +seed=3",
      "+test=capture +seed=4",
      "+test=rails +lead=4 +seed=5",
      "+test=rails +lead=12 +seed=6",
      "+test=resets +seed=7",
      "+test=regs +seed=8",
      "+test=saturation +seed=9",
      "+test=traffic +seed=10"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dpd_model.sv",
  "macros": ["fakeram_256x64", "fakeram7_2048x39"],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["constraints/dpd_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
