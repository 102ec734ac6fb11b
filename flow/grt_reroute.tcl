# Whole global route after the repairs
# The step routes the repairs' new cells incrementally, around the routes
# that stand, which leaves more overflow than routing every net again as a
# whole. Hold is then repaired once more on the new routes, since the ends
# that the first repair left at the margin move with their wires, and the
# new cells are placed and routed as the step places and routes its own.
log_cmd global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_whole.rpt \
    {*}$::env(GLOBAL_ROUTE_ARGS)
log_cmd estimate_parasitics -global_routing

# The repair goes through the wrapper of flow/grt_repair.tcl, which pads only
# the ends under the margin; without it the stage stops.
if {[info commands step_repair_timing_helper] eq ""} {
    utl::error FLW 788 "Global routing's repair hook (PRE_GLOBAL_ROUTE_TCL) was not sourced."
}
repair_timing_helper -hold
log_cmd global_route -start_incremental
log_cmd detailed_placement
log_cmd global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_hold.rpt
log_cmd estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide
