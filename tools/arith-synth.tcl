#!/usr/bin/env gatesyn
# -----------------------------------------------------------------------------
# arith-synth.tcl    stand-alone synthesis of the arithmetic modules
# -----------------------------------------------------------------------------
#
#   gatesyn tools/arith-synth.tcl cvf_dot9 build/arith/synth
#   gatesyn tools/arith-synth.tcl cvf_requant build/arith/synth
#   gatesyn tools/arith-synth.tcl cvf_shift_round build/arith/synth
#
# The constraints are tests/arith/synth/<module>.sdc. Two threads at most.

lassign $argv top out_dir
file mkdir $out_dir

# Slow corner libraries, three thresholds
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {RVT LVT SLVT} {
  lappend libraries $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  foreach group {SIMPLE AO OA} {
    lappend libraries $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
  }
  lappend libraries $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
}
read_liberty $libraries

set_thread_count 2
set_design_rules -same_polarity

# Sources
read_rtl -top $top {rtl/cvf_pkg.sv rtl/cvf_clock_gate.sv rtl/cvf_shift_round.sv rtl/cvf_prefix_adder.sv rtl/cvf_dot9.sv rtl/cvf_requant.sv}
read_sdc tests/arith/synth/$top.sdc

synthesize -effort high
write_netlist $out_dir/$top.v

# Reports
report_results > $out_dir/$top.results.rpt
report_cell_usage > $out_dir/$top.cells.rpt
report_design_area > $out_dir/$top.area.rpt
report_checks -no_wires -path_count 3 > $out_dir/$top.worst.rpt
if {[llength [all_registers]] > 0} {
  report_checks -no_wires -from [all_inputs] -to [all_registers] > $out_dir/$top.before.rpt
  report_checks -no_wires -from [all_registers] -to [all_outputs] > $out_dir/$top.after.rpt
} else {
  report_checks -no_wires -from [all_inputs] -to [all_outputs] > $out_dir/$top.through.rpt
}
