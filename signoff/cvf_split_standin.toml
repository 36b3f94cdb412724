# -----------------------------------------------------------------------------
# cvf_split_standin.toml    power and IR stand-in for cvf_split
# -----------------------------------------------------------------------------

# Sign-off stops at power and ir on cvf_split, since the limits name the power
# of a fakeram_256x128, which the derivative does not hold. This run judges
# the derivative's power and IR drop by the same limits less that one line
# (make power-standin LEVEL=cvf_split writes them), and signs nothing off.
include = ["$limits", "signoff/cvf_split.common.toml", "signoff/cvf_split.power.toml"]
name    = "cvf_split-standin"

[vars]
limits = "build/cvf_split/standin/cvf.limits.toml"
