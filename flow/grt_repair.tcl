# Repairs of the global-routing step
# The step repairs setup and hold on its routes. Hold is padded only at the
# ends under the margin, as in the clock-tree step and the electrical ECO
# (tools/hold_repair.tcl); ends that meet it keep what they have.
source $::env(HOLD_REPAIR_TCL)
if {[info commands step_repair_timing_helper] eq ""} {
    rename repair_timing_helper step_repair_timing_helper
}
proc repair_timing_helper {args} {
    step_repair_timing_helper {*}[hold_repair_options] {*}$args
}
