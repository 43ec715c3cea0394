# DETAILED ROUTING, FIRST PART
# The router's first three passes (0 to 2) rip up and reroute every net, and
# at this size each takes about an hour at the pinned thread count. They run
# as a stage of their own, whose database the second part continues, so that
# routing can span two sessions and each part is rebuilt only when its inputs
# change. The arguments are those of the flow's detailed routing step.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
source_step_tcl PRE DETAIL_ROUTE
if { ![grt::have_routes] } {
  error "route_first: the database has no global routes"
}
set_propagated_clock [all_clocks]

log_cmd detailed_route \
  -output_drc $::env(REPORTS_DIR)/5_2_route_first_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze_first.log \
  -or_seed $::env(OR_SEED) -droute_end_iter 2 -verbose 1 -drc_report_iter_step 1

orfs_write_db $::env(RESULTS_DIR)/5_2_route_first.odb
