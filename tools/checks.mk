# -----------------------------------------------------------------------------
# checks.mk    simulator command lines of the project's own checks
# -----------------------------------------------------------------------------

# Gate-level scan shift: $(1) file list, $(2) folder of the chain header.
# The cell models carry timing checks that a zero-delay run would trip.
check_scan_sim  = poppy sim --timescale 1ns/1ps --threads 1 -nospecify -I $(2) -f $(1) --top tb_scan

# Four-state RTL run after both resets: $(1) file list
check_xprop_sim = poppy sim --timescale 1ns/1ps --threads 1 -f $(1) --top tb_xprop
