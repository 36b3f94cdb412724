# -----------------------------------------------------------------------------
# cvf.toml    sign-off configuration of the cvf block
# -----------------------------------------------------------------------------

include = "signoff/cvf.limits.toml"
design  = "design.json"

[files]
synth = "build/cvf/synth/cvf.v"
def   = "build/cvf/final/cvf.def"
gds   = "build/cvf/final/cvf.gds"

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
