# -----------------------------------------------------------------------------
# cvf_split.toml    sign-off configuration of the cvf_split derivative
# -----------------------------------------------------------------------------

# The limits of the specification, the settings of the derivative, and the
# IR-drop sources at the top's assumed M8 straps
include = ["signoff/cvf_split.limits.toml", "signoff/cvf_split.common.toml", "signoff/cvf_split.power.toml"]
name    = "cvf_split"
