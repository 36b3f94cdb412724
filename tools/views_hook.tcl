# -----------------------------------------------------------------------------
# views_hook.tcl    laypnr settings of the timing views
# -----------------------------------------------------------------------------

# laypnr times the inputs of a gate that carry one signal as switching
# together, which sign-off's timer does not. The views are written with the
# inputs timed one by one, so that they agree with sign-off: with laypnr's
# default, the hold check of pwrite at SS read 5.3 to 7.4 ps pessimistic in
# cvf_split's views.
set_joint_inputs 0
