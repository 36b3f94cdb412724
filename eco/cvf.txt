# -----------------------------------------------------------------------------
# cvf.txt    release 1.7 metal-only change on cvf: STATUS[3] CORE_RESET
# -----------------------------------------------------------------------------

# The change of eco/rtl.patch, on the routed layout of release 1.6:
#
#     core_configured_q <= rst_n & (cfg_valid | capture);     // cfg_valid's next state
#     core_reset_q      <= ~rst_n | (core_reset_q & ~(capture & copy_clear_q & core_configured_q));
#     core_reset_meta_n <= ~core_reset_q;                      // pclk
#     core_reset_sync   <= ~core_reset_meta_n;                 // pclk
#     STATUS[3]          = core_reset_sync
#
# Every cell comes from the register group regs beside the register file.
# The flag flop holds the flag, and its QN is the complement that the first
# stage takes. Cell names with numbers only are those of this level's
# netlist of release 1.6. Setup slack at SS of each tap in release 1.6 is
# given beside it.

level cvf

# Copy of cfg_valid. cfg_valid's own output reaches a bank clock enable
# with 152 ps of slack, too little for a tap, so a spare flop on its leaf
# takes its next state.
net        eco_core_configured_n
connect    spare_rregs_sdf2/D       u_regs.cfg_valid/D      # cfg_valid's next state, 424 ps
clock      spare_rregs_sdf2         clknet_leaf_25_clk      u_regs.cfg_valid
connect    spare_rregs_sdf2/QN      eco_core_configured_n

# Clear term, (capture & copy_clear_q) & configured
net        eco_core_reset_clear
connect    spare_rregs_nor20/A      _058452_/Y              # ~(capture & copy_clear_q), the framing flags' clear, 555 ps
connect    spare_rregs_nor20/B      eco_core_configured_n
connect    spare_rregs_nor20/Y      eco_core_reset_clear

# Flag, set while the core reset is asserted and held until cleared
net        eco_core_reset_n
net        eco_core_reset_hold_n
net        eco_core_reset_next
connect    spare_rregs_or20/A       eco_core_reset_n
connect    spare_rregs_or20/B       eco_core_reset_clear
connect    spare_rregs_or20/Y       eco_core_reset_hold_n
connect    spare_rregs_nand20/A     net1989                 # core reset leaf, rst_n polarity, 373 ps
connect    spare_rregs_nand20/B     eco_core_reset_hold_n
connect    spare_rregs_nand20/Y     eco_core_reset_next
connect    spare_rregs_sdf4/D       eco_core_reset_next
clock      spare_rregs_sdf4         clknet_leaf_25_clk      u_regs.errors_q[0]
connect    spare_rregs_sdf4/QN      eco_core_reset_n

# Two stages on pclk, QN straight to D
net        eco_core_reset_meta
connect    spare_rregs_sdf5/D       eco_core_reset_n
clock      spare_rregs_sdf5         clknet_leaf_9_pclk      u_regs.u_sync_status.stage1_q[1]
connect    spare_rregs_sdf5/QN      eco_core_reset_meta
net        eco_core_reset_sync_n
connect    spare_rregs_sdf3/D       eco_core_reset_meta
clock      spare_rregs_sdf3         clknet_leaf_9_pclk      u_regs.u_sync_status.stage2_q[1]
connect    spare_rregs_sdf3/QN      eco_core_reset_sync_n

# Read term. The AND4 gives the complement of bit 3 of the other registers'
# read values, and the NOR2 after it gates that with the read enable into
# prdata[3]. The AO22 clears the complement for a STATUS read of a set flag.
net        eco_status_bit3_n
connect    spare_rregs_ao220/A1     _058341_/Y              # ~(bit 3 of the other read values), 4,143 ps
connect    spare_rregs_ao220/A2     _058322_/Y              # ~(paddr == STATUS), 4,311 ps
connect    spare_rregs_ao220/B1     _058341_/Y
connect    spare_rregs_ao220/B2     eco_core_reset_sync_n
disconnect _064514_/A
connect    spare_rregs_ao220/Y      eco_status_bit3_n
connect    _064514_/A               eco_status_bit3_n
