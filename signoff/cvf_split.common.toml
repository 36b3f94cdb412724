# -----------------------------------------------------------------------------
# cvf_split.common.toml    sign-off settings of cvf_split but its limits
# -----------------------------------------------------------------------------

design  = "design_split.json"

# Release 1.7 is the metal-only change of eco/cvf_split.txt, laid in
# build/cvf_split-eco on the routed layout of release 1.6 in build/cvf_split.
# Another layout is judged with -D build=FOLDER.
[vars]
build = "build/cvf_split-eco"
start = "build/cvf_split"

# Every cell, fill cell and pin of release 1.6 stays where it was.
[frozen]
start  = "$start/final/cvf.def"
keep   = ["base_layers", "ports", "pins", "outline"]
reason = "STATUS[3] CORE_RESET is made on the metal layers alone, from spare cells of release 1.6"

# Files written by the flow (make gds LEVEL=cvf_split)
[files]
synth = "$build/synth/cvf.v"
def   = "$build/final/cvf.def"
gds   = "$build/final/cvf.gds"

# Hand-off views committed under views/ (make views), against those that
# make handoff has just written from the layout
[[rebuilt]]
committed = "views/cvf_split/cvf.lef"
built     = "$build/handoff/cvf.lef"

[[rebuilt]]
committed = "views/cvf_split/cvf_*.lib"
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

# The sources at the top's assumed M8 straps are generated into
# signoff/cvf_split.power.toml (make power-sources LEVEL=cvf_split).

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
build   = "make -f scripts/checks.mk LEVEL=cvf_split BUILD=$build damage-rvt DAMAGED_DEF=$build/final/cvf.def"
command = "make -f scripts/checks.mk LEVEL=cvf_split BUILD=$build check-stages"
says    = "ranks outside"
needs   = ["$build/final/cvf.def", "$build/final/cvf.SS.spef"]

[[fault]]
name    = "fanout_advance"
build   = "make -f scripts/checks.mk LEVEL=cvf_split BUILD=$build damage-fanout DAMAGED_DEF=$build/final/cvf.def"
command = "make -f scripts/checks.mk LEVEL=cvf_split BUILD=$build check-fanout"
says    = "flops drive more than"
needs   = ["$build/final/cvf.def"]

[[fault]]
name    = "slvt_share"
build   = "make -f scripts/checks.mk LEVEL=cvf_split BUILD=$build damage-slvt DAMAGED_DEF=$build/final/cvf.def"
command = "make -f scripts/checks.mk LEVEL=cvf_split BUILD=$build check-slvt"
says    = "FAIL   check_slvt: SLVT"
needs   = ["$build/final/cvf.def"]

# The placed layout, which has no clock tree, stands in for the final one.
[[fault]]
name    = "clock_tree_missing"
build   = "cp $build/dplace.def $build/final/cvf.def"
command = "make -f scripts/checks.mk LEVEL=cvf_split BUILD=$build check-clock"
says    = "has no clock tree"
needs   = ["$build/dplace.def", "$build/final/cvf.def", "$build/final/cvf.SS.spef"]

[[fault]]
name    = "clock_slew_buffer"
build   = "make -f scripts/checks.mk LEVEL=cvf_split BUILD=$build damage-clock_slew DAMAGED_DEF=$build/final/cvf.def"
command = "make -f scripts/checks.mk LEVEL=cvf_split BUILD=$build check-clock-slew"
says    = "pin edges over"
needs   = ["$build/final/cvf.def", "$build/final/cvf.SS.spef", "$build/final/cvf.FF.spef"]

# A spare's output on a register's data net, a logic group taken out, and a
# spare flop stitched into a scan chain
[[fault]]
name    = "spare_output"
build   = "make -f scripts/checks.mk LEVEL=cvf_split BUILD=$build damage-spare_output DAMAGED_DEF=$build/final/cvf.def"
command = "make -f scripts/checks.mk LEVEL=cvf_split BUILD=$build check-spares"
says    = "connected output"
needs   = ["$build/final/cvf.def", "$build/final/cvf.SS.spef", "$build/spares.txt"]

[[fault]]
name    = "spare_group"
build   = "make -f scripts/checks.mk LEVEL=cvf_split BUILD=$build damage-spare_group DAMAGED_DEF=$build/final/cvf.def"
command = "make -f scripts/checks.mk LEVEL=cvf_split BUILD=$build check-spares"
says    = "missing group"
needs   = ["$build/final/cvf.def", "$build/final/cvf.SS.spef", "$build/spares.txt"]

[[fault]]
name    = "spare_scan"
build   = "make -f scripts/checks.mk LEVEL=cvf_split BUILD=$build damage-spare_scan DAMAGED_DEF=$build/final/cvf.def"
command = "make -f scripts/checks.mk LEVEL=cvf_split BUILD=$build check-spares"
says    = "on a scan chain"
needs   = ["$build/final/cvf.def", "$build/final/cvf.SS.spef", "$build/spares.txt"]

# A spare of the register group regs with an input moved off its tie onto a
# register's output net, where no change description names it
[[fault]]
name    = "spare_unnamed"
build   = "make -f scripts/checks.mk LEVEL=cvf_split BUILD=$build damage-spare_unnamed DAMAGED_DEF=$build/final/cvf.def"
command = "make -f scripts/checks.mk LEVEL=cvf_split BUILD=$build check-spares"
says    = "connected by no change"
needs   = ["$build/final/cvf.def", "$build/final/cvf.SS.spef", "$build/spares.txt", "$start/final/cvf.def"]

[[fault]]
name    = "scan_chain_cut"
build   = "python3 tests/scan/damage_chain.py cut 3 $build/final/cvf.v $build/scan_chains.txt $build/final/cvf.v"
command = "make -f scripts/checks.mk LEVEL=cvf_split BUILD=$build check-scan"
says    = "differ from the chain list"
needs   = ["$build/final/cvf.v", "$build/scan_chains.txt"]

# The reset of res_valid dropped in the RTL, which make patched carries into
# the patched copy that the four-state run reads
[[fault]]
patch   = "tests/faults/xprop_res_valid.patch"
command = "make patched && make -f scripts/checks.mk LEVEL=cvf_split check-xprop RTL_FILES=build/patched/rtl/files_split.f"
says    = "XPROP FAIL"

# A read and a write of bank A in a cycle after reset, which the check of
# the two-macro bank wrapper must report. The bench reads the patched copy,
# so make patched carries the planted fault into it.
[[fault]]
patch   = "tests/faults/bank_collision.patch"
build   = "make patched"
fails   = "bench"

# The bank clock enable without its skid buffer term, which the check of
# the two-macro bank wrapper must report
[[fault]]
patch   = "tests/faults/clock_en_skid.patch"
build   = "make patched"
fails   = "bench"

# The damage of check-floorplan-fails, planted as the placed layout
[[fault]]
name    = "floorplan_pin_side"
build   = "make LEVEL=cvf_split BUILD=$build -o $build/dplace.odb check-floorplan-fails && cp $build/check/damaged.def $build/dplace.def"
command = "make LEVEL=cvf_split BUILD=$build -o $build/dplace.odb check-floorplan"
says    = "wrong side"
needs   = ["$build/dplace.def"]
