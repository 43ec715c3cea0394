source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_drt.odb 5_route.sdc
set_propagated_clock [all_clocks]

# PARASITICS
# The router's database is timed on the SPEF that eco_extract.tcl wrote,
# read back for each corner (the stock final report reads the SPEF once,
# which leaves the fast corner's hold a few ps off). This session extracts
# nothing, since extraction drops the router's patch wires.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_r0.spef
}
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# ENDPOINTS
# Hold endpoints under the margin, each with the number of BUFx2 cells that
# its slack calls for, and setup endpoints under the setup margin.
proc hold_endpoints { margin } {
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 -slack_max $margin] {
    set pin [$path pin]
    if { [get_property $pin direction] ne "input" } {
      continue
    }
    set count [expr { int(ceil(($margin - [get_property $path slack]) / 11.0)) }]
    lappend endpoints [list [get_full_name $pin] $count]
  }
  return $endpoints
}

proc setup_endpoints { margin } {
  set paths [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 -slack_max $margin]
  foreach path [lrange $paths 0 9] {
    puts "eco: setup [format %.2f [get_property $path slack]] ps at [get_full_name [$path pin]]"
  }
  return [llength $paths]
}

# ONE ROUND
# repair_timing sizes and swaps threshold voltage on the extracted
# parasitics. Pin swaps, gate cloning and buffer removal are left out, so that
# every edit shows as a new or resized instance, and so is buffering, which
# needs the global routes of the nets (RSZ-0074 on the routed database). Then
# each hold endpoint gets its BUFx2 string at the load pin. Unchanged cells
# are locked while the changed ones are legalized, so that no routed cell
# moves, and every net on a changed cell loses its wires, to be routed again
# by eco_route.tcl.
proc eco_round { round } {
  set block [ord::get_db_block]
  remove_fillers
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  global_route -start_incremental

  if { [setup_endpoints $::env(ECO_SETUP_MARGIN)] > 0 } {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) \
      -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_buffering
  }

  set endpoints [hold_endpoints $::env(ECO_HOLD_MARGIN)]
  puts "eco: round $round, [llength $endpoints] hold endpoints under $::env(ECO_HOLD_MARGIN) ps"
  set index 0
  foreach endpoint $endpoints {
    lassign $endpoint pin_name count
    for {set step 0} {$step < $count} {incr step} {
      set pin [get_pins $pin_name]
      set location [[sta::sta_to_db_pin $pin] getAvgXY]
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin \
        -location [list [ord::dbu_to_microns [lindex $location 1]] [ord::dbu_to_microns [lindex $location 2]]] \
        -buffer_name eco_r${round}_hold_$index -net_name eco_r${round}_hold_net_$index
      incr index
    }
  }
  puts "eco: round $round, $index hold buffers inserted"

  # Antenna diodes join the same round, so that the router runs once.
  if { [check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_r${round}_antennas.log] != 0 } {
    repair_antennas
  }

  set changed {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName] } {
      lappend changed $inst
    } elseif { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "eco: round $round, [llength $changed] new or resized instances"
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set touched [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: round $round, [dict size $touched] nets to route again"
  global_route -end_incremental
}

# ONE ROUND AT MOST
# The edited database goes to eco_route.tcl in a session of its own, since
# the router takes about 40 GB beside the timer's parasitics (run r08 was
# killed for memory with both in one session). Without an edit, no database
# is written and the router's database passes on unchanged.
if { $::env(ECO_ROUNDS) > 1 } {
  utl::error FLW 912 "ECO_ROUNDS is at most 1"
}
if { $::env(ECO_ROUNDS) == 1 } {
  set setup_count [setup_endpoints $::env(ECO_SETUP_MARGIN)]
  set hold_count [llength [hold_endpoints $::env(ECO_HOLD_MARGIN)]]
  set antenna_count [check_antennas]
  puts "eco: $setup_count setup endpoints under $::env(ECO_SETUP_MARGIN) ps, $hold_count hold endpoints under $::env(ECO_HOLD_MARGIN) ps, antenna check $antenna_count"
  if { $setup_count > 0 || $hold_count > 0 || $antenna_count > 0 } {
    eco_round 1
    orfs_write_db $::env(RESULTS_DIR)/5_4_eco_edit.odb
  }
}
