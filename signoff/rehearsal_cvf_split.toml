# -----------------------------------------------------------------------------
# rehearsal_cvf_split.toml    sign-off of a metal-only ECO rehearsal on cvf_split
# -----------------------------------------------------------------------------

include = "signoff/cvf_split.toml"

# The scratch build is judged with -D build=FOLDER, against the unchanged
# layout in -D start=FOLDER.
[vars]
start = "build/cvf_split"

[frozen]
start  = "$start/final/cvf.def"
keep   = ["base_layers", "ports", "pins", "outline"]
reason = "a metal-only change rewires spare cells and keeps every cell, fill and pin in place"
