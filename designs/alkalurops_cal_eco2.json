{
  "top": "alkalurops_cal",
  "files": [
    "build/eco2/src/rtl/cal_pkg.sv",
    "build/eco2/src/rtl/cal_clk_gate.sv",
    "build/eco2/src/rtl/cal_clk_mux.sv",
    "build/eco2/src/rtl/cal_sync.sv",
    "build/eco2/src/rtl/cal_reset_sync.sv",
    "build/eco2/src/rtl/cal_clocks.sv",
    "build/eco2/src/rtl/cal_resets.sv",
    "build/eco2/src/rtl/cal_idle.sv",
    "build/eco2/src/rtl/cal_input.sv",
    "build/eco2/src/rtl/cal_nco.sv",
    "build/eco2/src/rtl/cal_fir.sv",
    "build/eco2/src/rtl/cal_sub.sv",
    "build/eco2/src/rtl/cal_gather.sv",
    "build/eco2/src/rtl/cal_demod.sv",
    "build/eco2/src/rtl/cal_cordic.sv",
    "build/eco2/src/rtl/cal_divider.sv",
    "build/eco2/src/rtl/cal_hop_seq.sv",
    "build/eco2/src/rtl/cal_solver.sv",
    "build/eco2/src/rtl/cal_tap_build.sv",
    "build/eco2/src/rtl/cal_engine.sv",
    "build/eco2/src/rtl/cal_ring.sv",
    "build/eco2/src/rtl/cal_sram_acc.sv",
    "build/eco2/src/rtl/cal_sram_err.sv",
    "build/eco2/src/rtl/cal_sram_tap.sv",
    "build/eco2/src/rtl/alkalurops_cal.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_smp",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "tst_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "alkalurops_cal_tb",
    "files": [
      "build/eco2/src/macros/fakeram7_128x64.sv",
      "build/eco2/src/macros/fakeram7_256x32.sv",
      "build/eco2/src/macros/fakeram7_64x28.sv",
      "build/eco2/src/tb/cells/AO22x2_ASAP7_75t_L.sv",
      "build/eco2/src/tb/cells/DFFASRHQNx1_ASAP7_75t_L.sv",
      "build/eco2/src/tb/cells/DFFHQNx1_ASAP7_75t_L.sv",
      "build/eco2/src/tb/cells/ICGx2_ASAP7_75t_L.sv",
      "build/eco2/src/tb/cells/INVx1_ASAP7_75t_L.sv",
      "build/eco2/src/tb/alkalurops_cal_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco2/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=loop",
      "+test=converge",
      "+test=vectors",
      "+test=gaps",
      "+test=ring",
      "+test=reset_conv",
      "+test=reset_ring",
      "+test=hopcount",
      "+test=shift",
      "+test=clip"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco2/src/model/calmodel.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram7_256x32",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "eco2.mk",
    "sdc": [
      "constraints/alkalurops_cal.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
