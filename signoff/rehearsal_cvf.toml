# -----------------------------------------------------------------------------
# rehearsal_cvf.toml    sign-off of a metal-only ECO rehearsal on cvf
# -----------------------------------------------------------------------------

include = "signoff/cvf.toml"

# The scratch build is judged with -D build=FOLDER, against the unchanged
# layout in -D start=FOLDER.
[vars]
start = "build/cvf"

[frozen]
start  = "$start/final/cvf.def"
keep   = ["base_layers", "ports", "pins", "outline"]
reason = "a metal-only change rewires spare cells and keeps every cell, fill and pin in place"
