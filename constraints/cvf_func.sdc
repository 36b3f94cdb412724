# -----------------------------------------------------------------------------
# cvf_func.sdc    functional mode, clk at 1.188 GHz
# -----------------------------------------------------------------------------

set cvf_mode        func
set cvf_clk_period  841.75
set cvf_scan_enable 0

source [file join [file dirname [info script]] cvf_common.sdc]

# -----------------------------------------------------------------------------
# Clock trees
# -----------------------------------------------------------------------------

set_max_transition 84 -clock_path [get_clocks clk]
set_max_transition 84 -clock_path [get_clocks pclk]
