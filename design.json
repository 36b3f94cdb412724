{
  "top": "cvf",
  "files": [
    "build/patched/rtl/cvf_pkg.sv",
    "build/patched/rtl/cvf_clock_gate.sv",
    "build/patched/rtl/cvf_sync.sv",
    "build/patched/rtl/cvf_reset_sync.sv",
    "build/patched/rtl/cvf_prefix_adder.sv",
    "build/patched/rtl/cvf_dot9.sv",
    "build/patched/rtl/cvf_shift_round.sv",
    "build/patched/rtl/cvf_saturation.sv",
    "build/patched/rtl/cvf_requant.sv",
    "build/patched/rtl/cvf_sat_acc.sv",
    "build/patched/rtl/cvf_sat_count.sv",
    "build/patched/rtl/cvf_apb_regs.sv",
    "build/patched/rtl/cvf_loader.sv",
    "build/patched/rtl/cvf_bank_sram.sv",
    "build/patched/rtl/cvf_line_sram.sv",
    "build/patched/rtl/cvf_sequencer.sv",
    "build/patched/rtl/cvf_slice_window.sv",
    "build/patched/rtl/cvf_disp_pass.sv",
    "build/patched/rtl/cvf_xbar.sv",
    "build/patched/rtl/cvf_spatial_pass.sv",
    "build/patched/rtl/cvf_out_pack.sv",
    "build/patched/rtl/cvf_advance_tree.sv",
    "build/patched/rtl/cvf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.84175,
      "target_ns": 0.84175
    },
    {
      "port": "pclk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cvf_tb",
    "files": [
      "build/patched/tb/cvf_tb_pkg.sv",
      "build/patched/tb/cvf_tb_apb.sv",
      "build/patched/tb/cvf_tb_source.sv",
      "build/patched/tb/cvf_tb_sink.sv",
      "build/patched/tb/cvf_tb_scoreboard.sv",
      "build/patched/tb/cvf_tb.sv"
    ],
    "inc": [
      "build/patched/tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 16,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=waitvalid +seed=1",
      "+test=idle",
      "+test=sizes +seed=1",
      "+test=configs",
      "+test=extremes",
      "+test=framing +seed=1",
      "+test=regs",
      "+test=resets +seed=1",
      "+test=resets +seed=2 +verilator+rand+reset+2 +verilator+seed+2",
      "+test=reset_min +seed=3 +verilator+rand+reset+2 +verilator+seed+3"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "build/patched/model/cvf_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/cvf_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_entries_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
