// -----------------------------------------------------------------------------
// files_split.f    RTL sources of cvf_split
// -----------------------------------------------------------------------------
rtl/cvf_pkg.sv
rtl/cvf_clock_gate.sv
rtl/cvf_sync.sv
rtl/cvf_reset_sync.sv
rtl/cvf_prefix_adder.sv
rtl/cvf_dot9.sv
rtl/cvf_shift_round.sv
rtl/cvf_saturation.sv
rtl/cvf_requant.sv
rtl/cvf_sat_acc.sv
rtl/cvf_sat_count.sv
rtl/cvf_apb_regs.sv
rtl/cvf_loader.sv
rtl/split/cvf_bank_sram.sv
rtl/cvf_line_sram.sv
rtl/cvf_sequencer.sv
rtl/cvf_slice_window.sv
rtl/cvf_disp_pass.sv
rtl/cvf_xbar.sv
rtl/cvf_spatial_pass.sv
rtl/cvf_out_pack.sv
rtl/cvf_advance_tree.sv
rtl/cvf.sv
