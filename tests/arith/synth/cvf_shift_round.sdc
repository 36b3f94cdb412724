# -----------------------------------------------------------------------------
# cvf_shift_round.sdc    stand-alone timing of the pass-1 rounding
# -----------------------------------------------------------------------------

# Clock
create_clock -name clk -period 841.75
set_clock_uncertainty -setup 25 [get_clocks clk]
set_timing_derate -late 1.05
set_timing_derate -early 0.95

# Value behind the rank-A final adder, decoded shift from registers
set_input_delay 300 -clock clk [get_ports value*]
set_input_delay 60 -clock clk [get_ports pick*]

# Wire to the bank write pin and its setup
set_output_delay 255 -clock clk [get_ports result*]
