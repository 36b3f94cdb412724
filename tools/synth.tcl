# -----------------------------------------------------------------------------
# synth.tcl    gatesyn script for the cvf block
# -----------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
set lib_dir  $platform/lib/NLDM
set out      $::env(CVF_OUT)
file mkdir $out

set_thread_count $::env(CVF_THREADS)

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

# The first file sets the units (ps, fF), so the fakerams come last.
foreach vt {R L SL} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram_256x64.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef
source $platform/setRC.tcl

# DFFHQx4 and DFFLQx4 have no scan twin, scan flops and clock gates are
# placed by the layout flow, and the fractional sizes crowd pin access.
# FAx1 is barred too: the written-out compressor trees of cvf_dot9 mapped to
# chains of it missed the clock by 108 ps, and by 1 ps without it.
set_dont_use {*FAx1_* *DFFHQx4_* *DFFLQx4_* *SDF* *ICG* *x1p*_ASAP7* *xp*_ASAP7*}

# SLVT is held to a third of the cells: at the default leakage price it took
# 44% of them, at 0.4 it takes 24% for 3 ps of slack.
set_layout_estimate -figures {leak_price 0.4}

set_tie_cells -low {TIELOx1_ASAP7_75t_R L} -high {TIEHIx1_ASAP7_75t_R H} -per_port

# -----------------------------------------------------------------------------
# Registers
# -----------------------------------------------------------------------------

# Registers stay as written, so that the RTL check and scan find them all.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------

# The simulation models of the kit cells and macros (rtl/models) are left out:
# synthesis takes those cells from Liberty.
proc file_list {path} {
    set names {}
    set channel [open $path]
    foreach line [split [read $channel] "\n"] {
        set line [string trim [regsub {//.*$|#.*$} $line ""]]
        if {$line eq "" || [string match */models/* $line]} continue
        lappend names $line
    }
    close $channel
    return $names
}

read_rtl -top cvf {*}[file_list $::env(CVF_FILES)]
link_design

# Clock gates are instantiated by the RTL and stay, also when always enabled.
set gates [get_cells -hierarchical -quiet *u_icg*]
if {[llength $gates]} { set_dont_touch $gates }

read_sdc -read_dir /opt/signoff $::env(CVF_SDC)

# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------

synthesize -stages $out/stages -removed $out/removed.tsv

report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_checks -path_count 5 > $out/paths.txt
write_netlist $out/cvf.v
write_register_record $out/registers.tsv
