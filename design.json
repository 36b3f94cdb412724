{
  "top": "cvf",
  "files": [
    "rtl/cvf_pkg.sv",
    "rtl/cvf_clock_gate.sv",
    "rtl/cvf_sync.sv",
    "rtl/cvf_reset_sync.sv",
    "rtl/cvf_prefix_adder.sv",
    "rtl/cvf_dot9.sv",
    "rtl/cvf_shift_round.sv",
    "rtl/cvf_saturation.sv",
    "rtl/cvf_requant.sv",
    "rtl/cvf_sat_acc.sv",
    "rtl/cvf_sat_count.sv",
    "rtl/cvf_apb_regs.sv",
    "rtl/cvf_loader.sv",
    "rtl/cvf_bank_sram.sv",
    "rtl/cvf_line_sram.sv",
    "rtl/cvf_sequencer.sv",
    "rtl/cvf_slice_window.sv",
    "rtl/cvf_disp_pass.sv",
    "rtl/cvf_xbar.sv",
    "rtl/cvf_spatial_pass.sv",
    "rtl/cvf_out_pack.sv",
    "rtl/cvf_advance_tree.sv",
    "rtl/cvf.sv"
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
      "tb/cvf_tb_pkg.sv",
      "tb/cvf_tb_apb.sv",
      "tb/cvf_tb_source.sv",
      "tb/cvf_tb_sink.sv",
      "tb/cvf_tb_scoreboard.sv",
      "tb/cvf_tb.sv"
    ],
    "inc": [
      "tb"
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
  "model": "model/cvf_model.py",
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
