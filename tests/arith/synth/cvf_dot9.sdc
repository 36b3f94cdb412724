# -----------------------------------------------------------------------------
# cvf_dot9.sdc    stand-alone timing of the nine-tap dot product
# -----------------------------------------------------------------------------

# Clock
create_clock -name clk -period 841.75 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_timing_derate -late 1.05
set_timing_derate -early 0.95
set_case_analysis 0 [get_ports scan_en]

# Operands from the bank or line memories through the bypass choice,
# weights and the step enable from registers
set_input_delay 300 -clock clk [get_ports operand*]
set_input_delay 60 -clock clk [get_ports weight*]
set_input_delay 150 -clock clk [get_ports advance]

# Caller's rounding (180 ps), wire to the memory write pin (200 ps)
# and its setup (55 ps)
set_output_delay 435 -clock clk [get_ports sum*]
