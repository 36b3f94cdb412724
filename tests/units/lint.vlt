// -----------------------------------------------------------------------------
// lint.vlt    lint waivers for the port units
// -----------------------------------------------------------------------------

`verilator_config

// The synchronized core reset clears the stream port flops asynchronously and
// every other control flop synchronously, as the reset scheme requires.
lint_off -rule SYNCASYNCNET -file "*/cvf_loader.sv"
lint_off -rule SYNCASYNCNET -file "*/cvf_out_pack.sv"
lint_off -rule SYNCASYNCNET -file "*/cvf_apb_regs.sv"

// Package constants that a single unit does not use
lint_off -rule UNUSEDPARAM -file "*/cvf_pkg.sv"
