# -----------------------------------------------------------------------------
# cvf_shift.sdc    scan shift mode, both clocks at 100 MHz
# -----------------------------------------------------------------------------

set cvf_mode        shift
set cvf_clk_period  10000.0
set cvf_scan_enable 1

source [file join [file dirname [info script]] cvf_common.sdc]

# -----------------------------------------------------------------------------
# Clock trees
# -----------------------------------------------------------------------------

set_max_transition 84 -clock_path [get_clocks clk]
set_max_transition 84 -clock_path [get_clocks pclk]
