# -----------------------------------------------------------------------------
# pdn.tcl    power grid, M1 rails to M7 block pins
# -----------------------------------------------------------------------------

source flow/settings.tcl
source flow/load.tcl

open_stage floorplan

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer strap} [list M5 $m5_strap M6 $m6_strap M7 $m7_strap] {
    add_pdn_stripe -grid core -layer $layer \
        -width [dict get $strap width] -spacing [dict get $strap spacing] \
        -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

# -----------------------------------------------------------------------------
# Macro grids
# -----------------------------------------------------------------------------

# The fakerams bring their supply on M4 stripes, which the M5 straps cross.
define_pdn_grid -name fakeram -voltage_domains CORE -macro -default \
    -orient {R0 R180 MX MY} -halo [list $macro_pg_halo $macro_pg_halo $macro_pg_halo $macro_pg_halo]
add_pdn_connect -grid fakeram -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
