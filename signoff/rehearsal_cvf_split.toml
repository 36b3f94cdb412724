# -----------------------------------------------------------------------------
# rehearsal_cvf_split.toml    sign-off of a metal-only ECO rehearsal on cvf_split
# -----------------------------------------------------------------------------

# The scratch build is judged with -D build=FOLDER against the unchanged
# layout in -D start=FOLDER, with the [frozen] table of the level's own
# configuration.
include = "signoff/cvf_split.toml"
