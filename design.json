{
  "top": "bisha_dpd",
  "files": [
    "rtl/actuator.sv",
    "rtl/actuator_shadow.sv",
    "rtl/adapt_shadow.sv",
    "rtl/bank_memory.sv",
    "rtl/bisha_dpd.sv",
    "rtl/capture_unit.sv",
    "rtl/carry_save_merge.sv",
    "rtl/carry_save_multiplier.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_reset.sv",
    "rtl/complex_multiplier.sv",
    "rtl/delay_line.sv",
    "rtl/index_unit.sv",
    "rtl/lms_engine.sv",
    "rtl/packet_unit.sv",
    "rtl/port_arbiter.sv",
    "rtl/register_file.sv",
    "rtl/reset_sync.sv",
    "rtl/row_compressor.sv",
    "rtl/table_memory.sv",
    "rtl/tap_actuator.sv",
    "rtl/tap_sum.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dpd",
      "period_ns": 0.8138,
      "target_ns": 0.8138
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "bisha_dpd_tb",
    "files": [
      "tb/models/fakeregfile_32x46.v",
      "tb/models/fakeregfile_128x64.v",
      "tb/models/ICGx1_ASAP7_75t_L.v",
      "tb/models/BUFx12f_ASAP7_75t_L.v",
      "tb/dpd_model_pkg.sv",
      "tb/dpd_bench_if.sv",
      "tb/dpd_bench_pkg.sv",
      "tb/bisha_dpd_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=reset_hard +seed=2",
      "+test=reset_pass +seed=3",
      "+test=reset_act +seed=4",
      "+test=reset_adapt,status_edges +seed=5",
      "+test=full_scale +seed=6",
      "+test=apply,apply_timing +seed=7",
      "+test=ports +seed=8",
      "+test=capture,capture_reset +seed=9",
      "+test=collide,loop_round +seed=10",
      "+test=parity,apply_pass +seed=11",
      "+test=packets +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/dpd_model_pkg.sv",
  "macros": [
    "fakeregfile_32x46",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "sdc/bisha_dpd_flow.sdc"
    ]
  },
  "goal": {
    "figure": "samples_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Efficient Digital Baseband Predistortion for Modern Wireless Handsets",
      "Multi Look-up Table Digital Predistortion for RF Power Amplifier Linearization"
    ]
  }
}