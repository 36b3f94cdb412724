# -----------------------------------------------------------------------------
# cvf.toml    sign-off configuration of the cvf block
# -----------------------------------------------------------------------------

include = "signoff/cvf.limits.toml"
design  = "design.json"

# Release 1.7 is the metal-only change of eco/cvf.txt, laid in build/cvf-eco
# on the routed layout of release 1.6 in build/cvf. Another layout is judged
# with -D build=FOLDER.
[vars]
build = "build/cvf-eco"
start = "build/cvf"

# Every cell, fill cell and pin of release 1.6 stays where it was.
[frozen]
start  = "$start/final/cvf.def"
keep   = ["base_layers", "ports", "pins", "outline"]
reason = "STATUS[3] CORE_RESET is made on the metal layers alone, from spare cells of release 1.6"

# Files written by the flow (make gds)
[files]
synth = "$build/synth/cvf.v"
def   = "$build/final/cvf.def"
gds   = "$build/final/cvf.gds"

# Hand-off views committed under views/ (make views), against those that
# make handoff has just written from the layout
[[rebuilt]]
committed = "views/cvf.lef"
built     = "$build/handoff/cvf.lef"

[[rebuilt]]
committed = "views/cvf_*.lib"
built     = "$build/handoff/cvf_*.lib"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/cvf_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cvf_shift.sdc"]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched into chains after placement"

# -----------------------------------------------------------------------------
# Port limits left open by the specification
# -----------------------------------------------------------------------------

# The scan ports in both modes, the stream and APB budgets in shift mode, and
# the driver of every port.

[[timing.port]]
name      = ["scan_in*"]
modes     = ["func"]
input_ns  = [0.0, 0.337]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.379]
load_ff   = 5

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
load_ff   = 5

[[timing.port]]
name      = ["vol_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.337]
output_ns = [0.0, 0.337]
load_ff   = 5

[[timing.port]]
name      = ["res_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.379]
output_ns = [0.0, 0.379]
load_ff   = 5

[[timing.port]]
name      = ["paddr*", "psel", "penable", "pwrite", "pwdata*", "prdata*", "pready", "pslverr"]
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
load_ff   = 10

[[timing.port]]
name      = ["*"]
driver    = "BUFx2_ASAP7_75t_R"

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "outside resets, asserted asynchronously and released through cvf_reset_sync"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["shift"]
reason = "outside resets in shift mode; the reset synchronizers are not on a chain"

# Levels into the two-stage synchronizers of the register file (cvf_sync):
# the commit request (pclk to clk), and the acknowledge, status and Gray
# frame count (clk to pclk).
[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.request_q", "u_regs.ack_q", "u_regs.busy_q", "u_regs.cfg_valid", "u_regs.need_q",
          "u_regs.errors_q*", "u_regs.frames_gray_q*"]
reason = "commit request and acknowledge, status levels and the Gray frame count pass through cvf_sync"

# CORE_RESET (release 1.7): the flag flop on clk into two stages on pclk,
# each a spare flop whose QN feeds the next D straight
[[crossing]]
scheme = "synchroniser"
from   = ["spare_rregs_sdf4"]
reason = "the core reset flag passes to the APB side through two spare flops on pclk"

# The configuration copy and its clear flag are written on pclk before the
# request and are read on clk only at the synchronized request.
[[crossing]]
scheme = "qualified"
from   = ["u_regs.copy_q*", "u_regs.copy_clear_q"]
reason = "configuration words held stable by the commit request until the acknowledge"

# The published saturation counts change only at the edge where the frame
# counter moves, at most once a minimum frame, and are taken on pclk when the
# synchronized Gray frame count moves or the synchronized CORE_CONFIGURED is 0.
[[crossing]]
scheme = "qualified"
from   = ["u_sat.p1_closed_q*", "u_sat.sat2*"]
reason = "saturation counts held stable for a frame and taken behind the synchronized frame count"

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

# The block is fed where the top's M8 straps cross its M7 straps. The M7
# straps stand every 10.8 um (VSS from x = 4.860 um, VDD from 5.948 um). The
# top is assumed to run horizontal M8 straps at a pitch of 21.6 um,
# alternating VDD (y = 12.96 and 56.16 um) and VSS (y = 34.56 and 77.76 um),
# with a via stack at every crossing of straps of one net: 66 points a net.

[power]
mode = "func"
sources.VDD = [
    ["M7", 5.948, 12.96], ["M7", 16.748, 12.96], ["M7", 27.548, 12.96], ["M7", 38.348, 12.96], ["M7", 49.148, 12.96], ["M7", 59.948, 12.96], ["M7", 70.748, 12.96], ["M7", 81.548, 12.96], ["M7", 92.348, 12.96], ["M7", 103.148, 12.96], ["M7", 113.948, 12.96], ["M7", 124.748, 12.96], ["M7", 135.548, 12.96], ["M7", 146.348, 12.96], ["M7", 157.148, 12.96], ["M7", 167.948, 12.96], ["M7", 178.748, 12.96], ["M7", 189.548, 12.96], ["M7", 200.348, 12.96], ["M7", 211.148, 12.96], ["M7", 221.948, 12.96], ["M7", 232.748, 12.96], ["M7", 243.548, 12.96], ["M7", 254.348, 12.96], ["M7", 265.148, 12.96], ["M7", 275.948, 12.96], ["M7", 286.748, 12.96], ["M7", 297.548, 12.96], ["M7", 308.348, 12.96], ["M7", 319.148, 12.96], ["M7", 329.948, 12.96], ["M7", 340.748, 12.96], ["M7", 351.548, 12.96],
    ["M7", 5.948, 56.16], ["M7", 16.748, 56.16], ["M7", 27.548, 56.16], ["M7", 38.348, 56.16], ["M7", 49.148, 56.16], ["M7", 59.948, 56.16], ["M7", 70.748, 56.16], ["M7", 81.548, 56.16], ["M7", 92.348, 56.16], ["M7", 103.148, 56.16], ["M7", 113.948, 56.16], ["M7", 124.748, 56.16], ["M7", 135.548, 56.16], ["M7", 146.348, 56.16], ["M7", 157.148, 56.16], ["M7", 167.948, 56.16], ["M7", 178.748, 56.16], ["M7", 189.548, 56.16], ["M7", 200.348, 56.16], ["M7", 211.148, 56.16], ["M7", 221.948, 56.16], ["M7", 232.748, 56.16], ["M7", 243.548, 56.16], ["M7", 254.348, 56.16], ["M7", 265.148, 56.16], ["M7", 275.948, 56.16], ["M7", 286.748, 56.16], ["M7", 297.548, 56.16], ["M7", 308.348, 56.16], ["M7", 319.148, 56.16], ["M7", 329.948, 56.16], ["M7", 340.748, 56.16], ["M7", 351.548, 56.16],
]
sources.VSS = [
    ["M7", 4.860, 34.56], ["M7", 15.660, 34.56], ["M7", 26.460, 34.56], ["M7", 37.260, 34.56], ["M7", 48.060, 34.56], ["M7", 58.860, 34.56], ["M7", 69.660, 34.56], ["M7", 80.460, 34.56], ["M7", 91.260, 34.56], ["M7", 102.060, 34.56], ["M7", 112.860, 34.56], ["M7", 123.660, 34.56], ["M7", 134.460, 34.56], ["M7", 145.260, 34.56], ["M7", 156.060, 34.56], ["M7", 166.860, 34.56], ["M7", 177.660, 34.56], ["M7", 188.460, 34.56], ["M7", 199.260, 34.56], ["M7", 210.060, 34.56], ["M7", 220.860, 34.56], ["M7", 231.660, 34.56], ["M7", 242.460, 34.56], ["M7", 253.260, 34.56], ["M7", 264.060, 34.56], ["M7", 274.860, 34.56], ["M7", 285.660, 34.56], ["M7", 296.460, 34.56], ["M7", 307.260, 34.56], ["M7", 318.060, 34.56], ["M7", 328.860, 34.56], ["M7", 339.660, 34.56], ["M7", 350.460, 34.56],
    ["M7", 4.860, 77.76], ["M7", 15.660, 77.76], ["M7", 26.460, 77.76], ["M7", 37.260, 77.76], ["M7", 48.060, 77.76], ["M7", 58.860, 77.76], ["M7", 69.660, 77.76], ["M7", 80.460, 77.76], ["M7", 91.260, 77.76], ["M7", 102.060, 77.76], ["M7", 112.860, 77.76], ["M7", 123.660, 77.76], ["M7", 134.460, 77.76], ["M7", 145.260, 77.76], ["M7", 156.060, 77.76], ["M7", 166.860, 77.76], ["M7", 177.660, 77.76], ["M7", 188.460, 77.76], ["M7", 199.260, 77.76], ["M7", 210.060, 77.76], ["M7", 220.860, 77.76], ["M7", 231.660, 77.76], ["M7", 242.460, 77.76], ["M7", 253.260, 77.76], ["M7", 264.060, 77.76], ["M7", 274.860, 77.76], ["M7", 285.660, 77.76], ["M7", 296.460, 77.76], ["M7", 307.260, 77.76], ["M7", 318.060, 77.76], ["M7", 328.860, 77.76], ["M7", 339.660, 77.76], ["M7", 350.460, 77.76],
]

# -----------------------------------------------------------------------------
# Faults planted for the project's own checks
# -----------------------------------------------------------------------------

# Each fault damages a built file of the copy, and one check must catch it.
# The damage writes through $build, so it must stay a relative path: an
# absolute one would reach the real build folder from the copy. The final DEF
# is read with the parasitics extracted before the damage, so the layout
# damages keep every footprint and net.

[[fault]]
name    = "stages_rvt"
build   = "make -f scripts/checks.mk BUILD=$build damage-rvt DAMAGED_DEF=$build/final/cvf.def"
command = "make -f scripts/checks.mk BUILD=$build check-stages"
says    = "ranks outside"
needs   = ["$build/final/cvf.def", "$build/final/cvf.SS.spef"]

[[fault]]
name    = "fanout_advance"
build   = "make -f scripts/checks.mk BUILD=$build damage-fanout DAMAGED_DEF=$build/final/cvf.def"
command = "make -f scripts/checks.mk BUILD=$build check-fanout"
says    = "flops drive more than"
needs   = ["$build/final/cvf.def"]

[[fault]]
name    = "slvt_share"
build   = "make -f scripts/checks.mk BUILD=$build damage-slvt DAMAGED_DEF=$build/final/cvf.def"
command = "make -f scripts/checks.mk BUILD=$build check-slvt"
says    = "FAIL   check_slvt: SLVT"
needs   = ["$build/final/cvf.def"]

# The placed layout, which has no clock tree, stands in for the final one.
[[fault]]
name    = "clock_tree_missing"
build   = "cp $build/dplace.def $build/final/cvf.def"
command = "make -f scripts/checks.mk BUILD=$build check-clock"
says    = "has no clock tree"
needs   = ["$build/dplace.def", "$build/final/cvf.def", "$build/final/cvf.SS.spef"]

[[fault]]
name    = "clock_slew_buffer"
build   = "make -f scripts/checks.mk BUILD=$build damage-clock_slew DAMAGED_DEF=$build/final/cvf.def"
command = "make -f scripts/checks.mk BUILD=$build check-clock-slew"
says    = "pin edges over"
needs   = ["$build/final/cvf.def", "$build/final/cvf.SS.spef", "$build/final/cvf.FF.spef"]

# A spare's output on a register's data net, a logic group taken out, and a
# spare flop stitched into a scan chain
[[fault]]
name    = "spare_output"
build   = "make -f scripts/checks.mk BUILD=$build damage-spare_output DAMAGED_DEF=$build/final/cvf.def"
command = "make -f scripts/checks.mk BUILD=$build check-spares"
says    = "connected output"
needs   = ["$build/final/cvf.def", "$build/final/cvf.SS.spef", "$build/spares.txt"]

[[fault]]
name    = "spare_group"
build   = "make -f scripts/checks.mk BUILD=$build damage-spare_group DAMAGED_DEF=$build/final/cvf.def"
command = "make -f scripts/checks.mk BUILD=$build check-spares"
says    = "missing group"
needs   = ["$build/final/cvf.def", "$build/final/cvf.SS.spef", "$build/spares.txt"]

[[fault]]
name    = "spare_scan"
build   = "make -f scripts/checks.mk BUILD=$build damage-spare_scan DAMAGED_DEF=$build/final/cvf.def"
command = "make -f scripts/checks.mk BUILD=$build check-spares"
says    = "on a scan chain"
needs   = ["$build/final/cvf.def", "$build/final/cvf.SS.spef", "$build/spares.txt"]

# A spare of the register group regs with an input moved off its tie onto a
# register's output net, where no change description names it
[[fault]]
name    = "spare_unnamed"
build   = "make -f scripts/checks.mk BUILD=$build damage-spare_unnamed DAMAGED_DEF=$build/final/cvf.def"
command = "make -f scripts/checks.mk BUILD=$build check-spares"
says    = "connected by no change"
needs   = ["$build/final/cvf.def", "$build/final/cvf.SS.spef", "$build/spares.txt", "$start/final/cvf.def"]

[[fault]]
name    = "scan_chain_cut"
build   = "python3 tests/scan/damage_chain.py cut 3 $build/final/cvf.v $build/scan_chains.txt $build/final/cvf.v"
command = "make -f scripts/checks.mk BUILD=$build check-scan"
says    = "differ from the chain list"
needs   = ["$build/final/cvf.v", "$build/scan_chains.txt"]

# The reset of res_valid dropped in the RTL, which make patched carries into
# the patched copy that the four-state run reads
[[fault]]
patch   = "tests/faults/xprop_res_valid.patch"
command = "make patched && make -f scripts/checks.mk check-xprop RTL_FILES=build/patched/rtl/files.f"
says    = "XPROP FAIL"

# A read and a write of one line SRAM in a cycle after reset, which the
# wrapper's check must report
[[fault]]
patch   = "tests/faults/line_sram_collision.patch"
command = "make -f tests/tests.mk bench-run RUNS=workload BENCH_BUILD=build/fault_collision"
says    = "line SRAM written and read in one cycle"

# The bank clock enable without its skid buffer term, so that a beat written
# from the skid buffer finds the bank's clock gated
[[fault]]
patch   = "tests/faults/clock_en_skid.patch"
command = "make -f tests/tests.mk bench-run RUNS=workload BENCH_BUILD=build/fault_clock_en"
says    = "bank accessed with its clock gated"

# The damage of check-floorplan-fails, planted as the placed layout
[[fault]]
name    = "floorplan_pin_side"
build   = "make BUILD=$build -o $build/dplace.odb check-floorplan-fails && cp $build/check/damaged.def $build/dplace.def"
command = "make BUILD=$build -o $build/dplace.odb check-floorplan"
says    = "wrong side"
needs   = ["$build/dplace.def"]
