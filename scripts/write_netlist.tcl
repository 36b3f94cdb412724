# -----------------------------------------------------------------------------
# write_netlist.tcl    Verilog netlist of a layout for simulation
# -----------------------------------------------------------------------------

source scripts/check_design.tcl

if {![info exists ::env(CHECK_VERILOG)] || $::env(CHECK_VERILOG) eq ""} {
    check_fail "no output named in CHECK_VERILOG"
}
open_checked_netlist
write_verilog $::env(CHECK_VERILOG)
puts "netlist $::env(CHECK_VERILOG) written from $::env(CHECK_DEF)"
