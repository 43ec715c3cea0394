# SETUP AFTER THE LAST GLOBAL ROUTE
# The stage's closing incremental route moves the nets that repair touched,
# which left SRAM write-data pins 44.73 ps short in run r06. They are
# repaired again on the stored routes.
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
global_route -start_incremental
repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) -repair_tns 100
detailed_placement
global_route -end_incremental -resistance_aware
estimate_parasitics -global_routing

# HOLD LEFT AT GLOBAL ROUTE
# Repair at global route stops on a few hold endpoints (RSZ-0064) whose only
# remedy is more delay at the load pin. Each gets a string of BUFx2 cells
# there, sized from its slack, before the nets are routed.
set hold_margin $::env(HOLD_SLACK_MARGIN)
set buffer_delay 11.0
set buffer_cell BUFx2_ASAP7_75t_R
report_worst_slack -min
report_tns -min

set endpoints {}
foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $hold_margin] {
  set pin [$path pin]
  if {[get_property $pin direction] ne "input"} {
    continue
  }
  lappend endpoints [list [get_full_name $pin] [expr {int(ceil(($hold_margin - [get_property $path slack]) / $buffer_delay))}]]
}
puts "route_pre: [llength $endpoints] hold endpoints under $hold_margin ps"

# The first detailed_placement sets up the placer's grid, which
# insert_buffer needs to legalize each new cell.
global_route -start_incremental
detailed_placement
set index 0
foreach endpoint $endpoints {
  lassign $endpoint pin_name count
  for {set step 0} {$step < $count} {incr step} {
    set pin [get_pins $pin_name]
    set location [[sta::sta_to_db_pin $pin] getAvgXY]
    insert_buffer -buffer_cell $buffer_cell -load_pins $pin \
      -location [list [ord::dbu_to_microns [lindex $location 1]] [ord::dbu_to_microns [lindex $location 2]]] \
      -buffer_name eco_hold_$index -net_name eco_hold_net_$index
    incr index
  }
}
puts "route_pre: $index hold buffers inserted"
detailed_placement
global_route -end_incremental -resistance_aware

estimate_parasitics -global_routing
report_worst_slack -min
report_tns -min
report_worst_slack -max
report_tns
