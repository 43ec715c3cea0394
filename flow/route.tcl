# DETAILED ROUTING
# Two full passes and then stepped repair passes, all in one session, since
# the router keeps its violations only in memory. The third full pass of the
# router's own schedule removed 15% of the violations in an hour, and the
# repair steps, which visit only workers with a violation, do that in
# minutes (run r08). The step costs are the router's units (route shape cost
# 8, marker cost 32), and the costs double every seven repair steps, after
# the schedule of the router's own repair passes.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
source_step_tcl PRE DETAIL_ROUTE
if { ![grt::have_routes] } {
  error "route: the database has no global routes"
}
set_propagated_clock [all_clocks]

set shape_cost 8
set marker_cost 32
log_cmd detailed_route -single_step_dr \
  -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log \
  -or_seed $::env(OR_SEED) -verbose 1

# FULL PASSES
drt::step_dr 7 0 3 $shape_cost 0 $shape_cost 0.95 1 1
puts "route: pass 0, [detailed_route_num_drvs] violations"
drt::step_dr 7 -2 3 $shape_cost $shape_cost $shape_cost 0.95 1 1
puts "route: pass 1, [detailed_route_num_drvs] violations"

# REPAIR STEPS
set step 1
foreach scale {1 2 4 8 16} {
  foreach offset {-1 -2 -3 -4 -5 -6 0} {
    if { [detailed_route_num_drvs] == 0 } {
      break
    }
    incr step
    set cost [expr { $scale * $shape_cost }]
    drt::step_dr 7 $offset 8 $cost $marker_cost $cost 0.95 0 0
    puts "route: step $step, window offset $offset, cost $cost, [detailed_route_num_drvs] violations"
  }
}
drt::step_end
puts "route: [detailed_route_num_drvs] violations after $step steps"

# The ECO stage repairs antennas together with its own edits, so that the
# router runs once for both.
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if { ![design_is_routed] } {
  error "route: the design has unrouted nets"
}
report_design_area
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
