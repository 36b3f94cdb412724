# -----------------------------------------------------------------------------
# settings.tcl    layout settings of the cvf block by stage
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Platform
# -----------------------------------------------------------------------------

set platform_dir   $::env(PLATFORM_DIR)
set build_dir      $::env(CVF_BUILD)
set thread_count   $::env(CVF_THREADS)
set vt_flavours    {R L SL}
set site_name      asap7sc7p5t
set tap_master     TAPCELL_ASAP7_75t_R
set sdc_func       constraints/cvf_func.sdc

# As in synthesis: FAx1 chains are slow, DFFHQx4 has no scan twin, and the
# fractional sizes crowd pin access. Scan flops and clock gates come only
# from the flow's scripts.
set dont_use_cells {*FAx1_* *DFFHQx4_* *DFFLQx4_* *SDF* *ICG* *x1p*_ASAP7* *xp*_ASAP7*}

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

set row_height     0.270
set site_width     0.054
set core_rows      312                  ;# 84.24 um, one bank high
set core_margin    2.16                 ;# eight rows, forty sites
set die_aspect     4                    ;# die width over die height

# Widths of the logic regions, west to east, in um. The macro columns take
# 4 x 16.72 um, and the regions share what is left of the 349.92 um core.
# Each pass places in about 85 um at the placement density, so the pass
# regions are kept near that, with both memories of a pass close to its
# lanes, and the west region takes the rest.
set west_width     80.0
set pass1_width    100.0

# Macro columns, west to east: instances, master, orientation. Two names in
# a column are stacked, the first at the top edge and the second at the bottom.
set macro_columns {
    {u_bank_a.u_macro}                  fakeram_256x128 MY
    {u_bank_b.u_macro}                  fakeram_256x128 R0
    {u_line0.u_macro u_line1.u_macro}   fakeram_256x64  MY
    {u_line2.u_macro u_line3.u_macro}   fakeram_256x64  R0
}

# Bank B and line pair 0/1 stand back to back, pins facing away.
set back_gap       0.0

# Rows are cut this far from each macro, so no cell stands next to its pins.
set macro_keepout  2.16
set tap_distance   25

# Port groups by edge. North and south pins are spread over the region that
# reads or drives them.
set pins_west      {clk rst_n pclk presetn paddr* psel penable pwrite pwdata* prdata* pready pslverr scan_en scan_in* scan_out*}
set pins_north     {vol_*}
set pins_south     {res_*}
set pin_layer_hor  M4
set pin_layer_ver  M5

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------

# M1/M2 rails, M5/M6 straps as the platform's grid, M7 straps as block pins.
set rail_width     0.018
set m5_strap       {width 0.12  spacing 0.072 pitch 5.4  offset 0.300}
set m6_strap       {width 0.288 spacing 0.096 pitch 5.4  offset 0.513}
set m7_strap       {width 0.544 spacing 0.544 pitch 10.8 offset 2.7}
set macro_pg_halo  2.0

# V6 cuts at the default pitch stand 34 nm apart, under the 45 nm rule.
set m6_m7_cut_pitch {0.34 0.08}

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

set place_density  0.60
set signal_layers  M2-M7
set clock_layers   M4-M7
set layer_adjust   0.25
set setup_margin   0
set port_buffer    BUFx3_ASAP7_75t_L
set slvt_share     0.33                 ;# of 35% allowed, room for hold buffers

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

set scan_chains    8
set scan_apb_chain 7
set scan_apb_clock pclk
set scan_excluded  {u_rst_sync* u_sync*}

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------

# Logic groups on a grid of spare_grid_rows rows, with as many columns in
# each logic region as keep every register within spare_reach (um, to the
# group's farthest cell); spare_margin (um) is kept for legalization.
# Register groups stand at the centre of the banks named below. All spares
# are LVT, every input on the group's tie-low.
set spare_prefix        spare_
set spare_vt            L
set spare_tie           TIELOx1
set spare_reach         30.0
set spare_margin        1.5
set spare_grid_rows     3
set spare_logic_rows    3
set spare_register_rows 4
set spare_logic_mix {
    sdf   SDFHx1  2   inv   INVx1   2   nand2 NAND2x1 2   nor2  NOR2x1  2
    and2  AND2x2  2   ao22  AO22x1  2   buf   BUFx2   1   oai22 OAI22x1 1
    xor2  XOR2x1  1   or2   OR2x2   1
}
set spare_register_mix {
    sdf   SDFHx1  6   inv   INVx1   6   ao22  AO22x1  3   and2  AND2x2  3
    nand2 NAND2x1 1   nor2  NOR2x1  1   or2   OR2x2   1
}
set spare_register_banks {
    regs  {u_regs.regs_q* u_regs.copy_q* u_regs.cfg_live*}
    copya {u_loader.copy_a_q*}
    copyb {u_seq.copy_b_q*}
    copyc {u_seq.weight2_c_q* u_seq.scale2_c_q* u_seq.shift2_c_q*}
    sat   {u_sat.* u_regs.sat1_q* u_regs.sat2_q*}
    rst   {u_rst_sync*}
}

# -----------------------------------------------------------------------------
# Timing corners
# -----------------------------------------------------------------------------

# SS with max RC for setup, FF with min RC for hold. ASAP7 has one RC set, so
# both corners take the platform's values.
set corners        {SS FF}
set hold_margin    5

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

set clock_estimate_layer M5
set cts_buffer          BUFx12_ASAP7_75t_SL
set cts_buffers         {BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set cts_root_buffer     BUFx16f_ASAP7_75t_SL
set cts_max_skew        30
set scan_en_fanout      24              ;# loads per net of the scan_en tree

# Gated branches are moved on the tree when their registers miss the mean of
# all registers by more than gate_tolerance (ps), to nets within gate_reach
# (um), the best gate_tries of them timed, for at most gate_rounds rounds,
# where the estimated transition at the new net's loads stays within
# gate_slew_limit (ps).
set gate_tolerance      5
set gate_reach          60
set gate_tries          3
set gate_rounds         3
set gate_slew_limit     84

# Memory clocks: lead over the registers' mean arrival, the estimate of each
# memory's clock gate, of each buffer of its own chain and of the wire to it
# (ps, ps per um), the reach beyond the nearest net of the tree (um), the
# longest chain and the miss that moves a gate to another net (ps).
set memory_clock_lead   10
set memory_gate_delay   40
set memory_buffer_delay 30
set memory_wire_delay   0.45
set memory_reach        20
set memory_chain_max    6
set memory_tolerance    4

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

# Signal wires run on M2 to M7 and reach the cells' M1 pins by vias. M1 wires
# over a decap met its V0 and broke V0.M1.AUX.3 in the deck.
set route_threads  8
set route_bottom   M2
set route_top      M7
set rcx_rules      $platform_dir/rcx_patterns.rules

set fill_cells     {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Decaps take the wide gaps: fillers alone made 561,000 instances.
set decap_cells    {}
foreach vt {R L SL} {
    foreach size {10 6 4 2 1} { lappend decap_cells DECAPx${size}_ASAP7_75t_$vt }
}

# -----------------------------------------------------------------------------
# ECO
# -----------------------------------------------------------------------------

# Setup under eco_setup_floor (ps) on extracted wires is repaired to
# eco_margin, since a setup margin of at least 1 ps is held at sign-off,
# whose extraction reads a few ps apart. A margin of 5 ps once resized cells
# in one dense spot until the router left a violation there.
set eco_passes      4
set eco_setup_floor 5
set eco_margin      5

# Clock sinks more than clock_window (ps) ahead of the latest are made later
# on extracted wires, in at most clock_rounds rounds. The plan allows 30 ps
# of skew; the rest is margin for the repairs that follow.
set clock_window   26
set clock_rounds   8

# Sinks later than clock_latest (ps) on extracted wires are made earlier
# first; the plan allows 300 ps of insertion, and sign-off's extraction
# reads a few ps apart.
set clock_latest   292

# -----------------------------------------------------------------------------
# Derivative
# -----------------------------------------------------------------------------

set level [expr {[info exists ::env(CVF_LEVEL)] ? $::env(CVF_LEVEL) : "cvf"}]
if {$level eq "cvf_split"} {
    source flow/split/settings.tcl
}
