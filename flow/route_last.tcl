# DETAILED ROUTING, SECOND PART
# The router reads the routed database of the first part and goes on with
# passes that rip up only nets in violation. A plain detailed_route on a
# database whose nets all have wires would first run three incremental
# passes, which route nothing here but visit every worker, at about 45
# minutes each (measured on this database at 10 threads). The passes are
# therefore stepped one by one. The first step is one incremental pass, which
# visits every worker and finds the violations (a repair step cannot be first,
# since the router keeps no violations in the database); the later ones visit
# only workers with a violation, with
# the window offset moved each step and the costs doubled every seven steps,
# after the schedule of the router's own repair passes. The step costs are
# the router's units (route shape cost 8, marker cost 32).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_first.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

set shape_cost 8
set marker_cost 32
detailed_route -single_step_dr \
  -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log \
  -or_seed $::env(OR_SEED) -verbose 1

set step 0
drt::step_dr 7 0 3 $shape_cost 0 $shape_cost 0.95 3 1
puts "route_last: step $step, [detailed_route_num_drvs] violations"
foreach scale {1 2 4 8 16} {
  foreach offset {-1 -2 -3 -4 -5 -6 0} {
    if { [detailed_route_num_drvs] == 0 } {
      break
    }
    incr step
    set cost [expr { $scale * $shape_cost }]
    drt::step_dr 7 $offset 8 $cost $marker_cost $cost 0.95 0 0
    puts "route_last: step $step, window offset $offset, cost $cost, [detailed_route_num_drvs] violations"
  }
}
drt::step_end
puts "route_last: [detailed_route_num_drvs] violations after $step steps"

# The ECO stage repairs antennas together with its own edits, so that the
# router runs once for both.
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if { ![design_is_routed] } {
  error "route_last: the design has unrouted nets"
}
report_design_area
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
