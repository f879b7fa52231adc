# One layout stage under the router: the stage's script, then the checks by which the run ends.
# Before the clock tree the placed stages end on the clocked and timed checks alone, since setup
# and slew are repaired later.
source tools/router_hooks.tcl
source $::env(STAGE)
if {[info exists ::env(END_CHECKS)] && $::env(END_CHECKS) ne ""} {
    check_run $::env(END_CHECKS)
}
