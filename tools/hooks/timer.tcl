# laypnr times the inputs of a gate that carry one signal as switching together
# (set_joint_inputs 1, its default); sign-off's timer takes them one at a time. On the grade lane
# that put 820 setup and 846 hold ends up to 26 ps below sign-off, on sign-off's own extraction.
if {[info exists ::timing_as_signoff] && $::timing_as_signoff} {
  set_joint_inputs 0
}
