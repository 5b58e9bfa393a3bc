{
  "top": "alkalurops_cal",
  "files": [
    "rtl/cal_pkg.sv",
    "rtl/cal_clk_gate.sv",
    "rtl/cal_clk_mux.sv",
    "rtl/cal_sync.sv",
    "rtl/cal_reset_sync.sv",
    "rtl/cal_clocks.sv",
    "rtl/cal_resets.sv",
    "rtl/cal_idle.sv",
    "rtl/cal_input.sv",
    "rtl/cal_nco.sv",
    "rtl/cal_fir.sv",
    "rtl/cal_sub.sv",
    "rtl/cal_gather.sv",
    "rtl/cal_demod.sv",
    "rtl/cal_cordic.sv",
    "rtl/cal_divider.sv",
    "rtl/cal_hop_seq.sv",
    "rtl/cal_solver.sv",
    "rtl/cal_tap_build.sv",
    "rtl/cal_engine.sv",
    "rtl/cal_ring.sv",
    "rtl/cal_sram_acc.sv",
    "rtl/cal_sram_err.sv",
    "rtl/cal_sram_tap.sv",
    "rtl/alkalurops_cal.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_smp", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "tst_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "alkalurops_cal_tb",
    "files": [
      "macros/fakeram7_128x64.sv",
      "macros/fakeram7_256x32.sv",
      "macros/fakeram7_64x28.sv",
      "tb/cells/AO22x2_ASAP7_75t_L.sv",
      "tb/cells/DFFASRHQNx1_ASAP7_75t_L.sv",
      "tb/cells/DFFHQNx1_ASAP7_75t_L.sv",
      "tb/cells/ICGx2_ASAP7_75t_L.sv",
      "tb/cells/INVx1_ASAP7_75t_L.sv",
      "tb/alkalurops_cal_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=latency",
      "+test=converge",
      "+test=vectors",
      "+test=gaps",
      "+test=ring",
      "+test=reset_conv",
      "+test=reset_ring",
      "+test=mu_min",
      "+test=hopcount",
      "+test=shift"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/calmodel.py",
  "macros": ["fakeram7_128x64", "fakeram7_256x32", "fakeram7_64x28"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/alkalurops_cal.func.sdc"]},
  "goal": {"figure": "bench_msps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
