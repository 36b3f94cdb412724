# -----------------------------------------------------------------------------
# settings.tcl    layout settings of the cvf_split derivative
# -----------------------------------------------------------------------------

# Sourced after the settings of cvf, whose values stand wherever this file
# sets none.

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# 272 rows is the tallest core of a multiple of eight rows whose 4:1 die
# stays within the die-area goal: 311.04 x 77.76 um.
set core_rows      272
set macro_height   42.0
set macro_width    16.72
set macro_grid     0.048                ;# M4 pins on track

# West to east, one entry each: logic regions by width (um) and macros by
# instance, orientation and the core edge they are flush with. The halves of
# a bank stand in staggered columns, one at each edge, both facing the pass
# they feed. The last macro stands at the east edge of the core.
set split_columns {
    {region west    25.92}
    {macro  u_bank_a.u_macro_lo MY top}
    {region channel 10.80}
    {macro  u_bank_a.u_macro_hi MY bottom}
    {region pass1   51.84}
    {macro  u_bank_b.u_macro_hi R0 bottom}
    {region channel 10.80}
    {macro  u_bank_b.u_macro_lo R0 top}
    {macro  u_line0.u_macro     MY top}
    {region channel 10.80}
    {macro  u_line1.u_macro     MY bottom}
    {region pass2   {}}
    {macro  u_line2.u_macro     R0 bottom}
    {region channel 10.80}
    {macro  u_line3.u_macro     R0 top}
}

# No macro stands within this distance (um) in front of another macro's pin
# edge, so that rows for the hold buffers of its inputs remain there.
set pin_clearance  8.64

# Volume pins span the bank columns, result pins the pass-2 region.
set north_span     {u_bank_a.u_macro_lo u_bank_b.u_macro_lo}
set south_region   pass2

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------

# The top's M8 straps assumed over the block, y in um, two of each net
# inside the core
set m8_vdd_y       {8.10 51.30}
set m8_vss_y       {29.70 72.90}
