# -----------------------------------------------------------------------------
# cvf_split.limits.toml    specification limits of the cvf_split block
# -----------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 100000                          # ceiling, twice the estimated 50,000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"                        # M8 and M9 carry the top's power

# Eight fakeram_256x64, four in the displacement banks
[power]
macro_mw.fakeram_256x64  = 2.0

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.84175                # 1.188 GHz
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = ["clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = ["pclk"]
modes          = ["func", "shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.025]

# -----------------------------------------------------------------------------
# Functional port budgets
# -----------------------------------------------------------------------------

# Volume stream, abutting the correlation-volume builder
[[timing.port]]
name      = ["vol_*"]
modes     = ["func"]
input_ns  = [0.0, 0.337]
output_ns = [0.0, 0.337]
load_ff   = 5

# Result stream, decoded by the flow-update unit before capture
[[timing.port]]
name      = ["res_*"]
modes     = ["func"]
input_ns  = [0.0, 0.379]
output_ns = [0.0, 0.379]
load_ff   = 5

# APB
[[timing.port]]
name      = ["paddr*", "psel", "penable", "pwrite", "pwdata*", "prdata*", "pready", "pslverr"]
modes     = ["func"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
load_ff   = 10

# -----------------------------------------------------------------------------
# Goals
# -----------------------------------------------------------------------------

# Sustained result rate, 2.1 G entries/s at 1.188 GHz
[[goal]]
figure = "bench_entries_per_kcycle"
min    = 1768

# Outline of cvf at 53% starting utilization of its frozen RTL: 12,141 um2
# of cells and macros in a 22,908 um2 core, inside a 4:1 die with 2.16 um
# core margins (313.6 x 78.4 um)
[[goal]]
figure = "die_area_um2"
max    = 24600
