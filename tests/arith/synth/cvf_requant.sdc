# -----------------------------------------------------------------------------
# cvf_requant.sdc    stand-alone timing of the pass-2 requantizer
# -----------------------------------------------------------------------------

# Clock
create_clock -name clk -period 841.75 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_timing_derate -late 1.05
set_timing_derate -early 0.95
set_case_analysis 0 [get_ports scan_en]

# Sum behind the rank-A final adder, scale and shift from setting registers
set_input_delay 250 -clock clk [get_ports sum*]
set_input_delay 60 -clock clk [get_ports {scale* shift*}]
set_input_delay 150 -clock clk [get_ports advance]

# Packing choice (40 ps) and setup of the output register (30 ps)
set_output_delay 70 -clock clk [get_ports result*]
