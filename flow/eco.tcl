source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_drt.odb 5_route.sdc
set_propagated_clock [all_clocks]

# EXTRACTION
# One extraction, read back for each corner. The stock final report reads
# the SPEF once, which leaves the fast corner's hold a few ps off.
proc extract_all { name } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
  puts "eco: $name"
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
}

extract_all 5_4_eco_before

# HOLD ENDPOINTS
# Each endpoint under the margin gets a string of BUFx2 cells at its load
# pin, sized from its slack. repair_timing would also resize cells on
# routed nets that meet timing.
set hold_margin $::env(ECO_HOLD_MARGIN)
set buffer_delay 11.0
set buffer_cell BUFx2_ASAP7_75t_R
set endpoints {}
foreach path [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 -slack_max $hold_margin] {
  set pin [$path pin]
  if { [get_property $pin direction] ne "input" } {
    continue
  }
  set count [expr { int(ceil(($hold_margin - [get_property $path slack]) / $buffer_delay)) }]
  lappend endpoints [list [get_full_name $pin] $count]
}
puts "eco: [llength $endpoints] hold endpoints under $hold_margin ps"

# SETUP ENDPOINTS
set setup_paths [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 -slack_max 0]
puts "eco: [llength $setup_paths] setup endpoints under 0 ps"
foreach path [lrange $setup_paths 0 9] {
  puts "eco: setup [format %.2f [get_property $path slack]] ps at [get_full_name [$path pin]]"
}

if { [llength $endpoints] == 0 } {
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  exit
}

# PLACEMENT
# Fillers make room for the new buffers. Every placed cell is locked while
# the new ones are legalized, so that no routed cell moves.
remove_fillers
set fixed {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend fixed $inst
  }
}
global_route -start_incremental
detailed_placement

set index 0
set touched {}
foreach endpoint $endpoints {
  lassign $endpoint pin_name count
  for {set step 0} {$step < $count} {incr step} {
    set pin [get_pins $pin_name]
    set location [[sta::sta_to_db_pin $pin] getAvgXY]
    lappend touched [get_full_name [get_nets -of_objects $pin]]
    insert_buffer -buffer_cell $buffer_cell -load_pins $pin \
      -location [list [ord::dbu_to_microns [lindex $location 1]] [ord::dbu_to_microns [lindex $location 2]]] \
      -buffer_name eco_route_hold_$index -net_name eco_route_hold_net_$index
    incr index
  }
}
puts "eco: $index hold buffers inserted"
detailed_placement
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}

# ROUTING
# The nets whose pins changed lose their wires and are routed again.
foreach name [lsort -unique $touched] {
  set net [[ord::get_db_block] findNet $name]
  if { $net ne "NULL" && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/eco_maze.log \
  -or_seed $::env(OR_SEED) -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

extract_all 5_4_eco_after
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
