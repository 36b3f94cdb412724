# -----------------------------------------------------------------------------
# cvf_common.sdc    clocks, ports and exceptions shared by both modes
# -----------------------------------------------------------------------------

if {![info exists ::clock_tree_built]} { set ::clock_tree_built 0 }

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

# Times are in ps and loads in fF, the units of the ASAP7 libraries.

create_clock -name clk  -period $cvf_clk_period [get_ports clk]
create_clock -name pclk -period 10000.0         [get_ports pclk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# -----------------------------------------------------------------------------
# Derates
# -----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The fakeram views are typical only, so they carry twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x*]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Holds the scan enable at its mode value (0 in func, 1 in shift), which selects
# either the functional data pins or the scan chains.
if {![info exists ::cvf_scan_en_free] || !$::cvf_scan_en_free} {
    set_case_analysis $cvf_scan_enable [get_ports scan_en]
}

# -----------------------------------------------------------------------------
# Port groups
# -----------------------------------------------------------------------------

set volume_inputs  [get_ports {vol_valid vol_data[*] vol_start vol_last}]
set volume_outputs [get_ports vol_ready]
set result_inputs  [get_ports res_ready]
set result_outputs [get_ports {res_valid res_data[*] res_keep[*] res_start res_last}]
set apb_inputs     [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set apb_outputs    [get_ports {prdata[*] pready pslverr}]
set scan_core_in   [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_core_out  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set scan_apb_in    [get_ports {scan_in[7]}]
set scan_apb_out   [get_ports {scan_out[7]}]

# -----------------------------------------------------------------------------
# Loads and drivers
# -----------------------------------------------------------------------------

set_load 5  $volume_outputs
set_load 5  $result_outputs
set_load 10 $apb_outputs
set_load 5  [get_ports {scan_out[*]}]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# -----------------------------------------------------------------------------
# Volume and result streams (clk)
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb  [at_mean_arrival pclk]

set_input_delay  {*}$core -max 337 $volume_inputs
set_input_delay  {*}$core -min 0   $volume_inputs
set_output_delay {*}$core -max 337 $volume_outputs
set_output_delay {*}$core -min 0   $volume_outputs

set_input_delay  {*}$core -max 379 $result_inputs
set_input_delay  {*}$core -min 0   $result_inputs
set_output_delay {*}$core -max 379 $result_outputs
set_output_delay {*}$core -min 0   $result_outputs

# -----------------------------------------------------------------------------
# APB (pclk)
# -----------------------------------------------------------------------------

set_input_delay  {*}$apb -max 5000 $apb_inputs
set_input_delay  {*}$apb -min 0    $apb_inputs
set_output_delay {*}$apb -max 5000 $apb_outputs
set_output_delay {*}$apb -min 0    $apb_outputs

# -----------------------------------------------------------------------------
# Scan ports
# -----------------------------------------------------------------------------

# Chains 0 to 6 shift on clk and chain 7 on pclk. In func the scan data is
# unused, so the ports get the stream budgets and stay constrained, and
# scan_en, which is static there, gets the whole period for its tree.
if {$cvf_mode eq "shift"} {
    set scan_in_budget     2000
    set scan_out_budget    2000
    set scan_enable_budget 2000
} else {
    set scan_in_budget     337
    set scan_out_budget    379
    set scan_enable_budget 0
}

set_input_delay  {*}$core -max $scan_enable_budget [get_ports scan_en]
set_input_delay  {*}$core -min 0                   [get_ports scan_en]
set_input_delay  {*}$core -max $scan_in_budget  $scan_core_in
set_input_delay  {*}$core -min 0                $scan_core_in
set_output_delay {*}$core -max $scan_out_budget $scan_core_out
set_output_delay {*}$core -min 0                $scan_core_out
set_input_delay  {*}$apb  -max 2000             $scan_apb_in
set_input_delay  {*}$apb  -min 0                $scan_apb_in
set_output_delay {*}$apb  -max 2000             $scan_apb_out
set_output_delay {*}$apb  -min 0                $scan_apb_out

# -----------------------------------------------------------------------------
# Crossings between clk and pclk
# -----------------------------------------------------------------------------

# clk and pclk are asynchronous. The crossings are the commit request and
# acknowledge, the configuration words that the request holds stable, the
# status levels, the Gray frame count and the saturation counts, which the
# synchronized frame count holds stable. Each ends on a two-stage
# synchronizer or is held stable behind one, so its wire delay is bounded by
# one period of clk and hold is not checked across.
set_max_delay -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks pclk] $cvf_clk_period
set_false_path -hold                -from [get_clocks clk]  -to [get_clocks pclk]
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]  $cvf_clk_period
set_false_path -hold                -from [get_clocks pclk] -to [get_clocks clk]

# -----------------------------------------------------------------------------
# Asynchronous resets
# -----------------------------------------------------------------------------

# rst_n and presetn assert asynchronously and are released through reset
# synchronizers, so their paths have no clock and no hold check applies. The
# bound of 1000 ps holds each path from a reset pin to the clear pins of its
# synchronizer's two flops, the only pins that they reach. The timer
# follows no path through a clear arc, so the bound ends there: the reset
# nets behind the synchronizers are timed by recovery and removal against
# their clocks, which bounds the release alone. The assertion from each
# reset pin to the port flops of vol_ready, res_valid and pready, through the
# clear arcs, is timed by check-reset-path (scripts/checks.mk) against the
# promises of the interface specification (sections 6.1 and 6.2). Those
# limits leave no room for the synchronizer's clear arc on the streams, so
# as constraints they would hold every session on paths that no layout
# meets.
set_max_delay -ignore_clock_latency -from [get_ports {rst_n presetn}] 1000
set_false_path -hold                -from [get_ports {rst_n presetn}]
