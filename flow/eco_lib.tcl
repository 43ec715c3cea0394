# ECO PROCEDURES FOR THE THIRD ROUND ON
# eco.tcl and eco2.tcl stay as they ran rounds one and two (their stages
# would otherwise run again), so the steps that all rounds share are written
# here once for the rounds to come; eco2.tcl holds its own copies.

# Evaluates each top-level proc command of a file, and nothing else of it.
proc eco_procs_from { path } {
  set file [open $path]
  set text [read $file]
  close $file
  set command ""
  set count 0
  foreach line [split $text \n] {
    append command $line \n
    if { ![info complete $command] } {
      continue
    }
    if { [regexp {^\s*proc\s} $command] } {
      uplevel #0 $command
      incr count
    }
    set command ""
  }
  if { $count == 0 } {
    utl::error FLW 930 "eco: no procedures in $path"
  }
  puts "eco: $count procedures from $path"
}

# Master of every instance, to find the new and resized ones afterwards.
proc eco_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# A string of BUFx2 cells at each hold endpoint's load pin, as many as its
# slack calls for ({pin count} pairs from hold_endpoints of eco.tcl).
proc eco_hold_strings { round endpoints } {
  set index 0
  foreach endpoint $endpoints {
    lassign $endpoint pin_name count
    for {set step 0} {$step < $count} {incr step} {
      set location [[sta::sta_to_db_pin [get_pins $pin_name]] getAvgXY]
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $pin_name] \
        -location [list [ord::dbu_to_microns [lindex $location 1]] [ord::dbu_to_microns [lindex $location 2]]] \
        -buffer_name eco_r${round}_hold_$index -net_name eco_r${round}_hold_net_$index
      incr index
    }
  }
  puts "eco: round $round, [llength $endpoints] hold endpoints, $index hold buffers inserted"
}

# Unchanged cells are locked while the new and resized ones are legalized,
# so that no routed cell moves; then every net on a changed cell, and every
# net in ::eco_touched, loses its wires, to be routed again by eco_route.tcl.
proc eco_legalize_and_unroute { before } {
  set changed {}
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { ![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName] } {
      lappend changed $inst
    } elseif { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "eco: [llength $changed] new or resized instances"
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set touched [dict create]
  foreach net $::eco_touched {
    dict set touched [$net getName] $net
  }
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
  puts "eco: [dict size $touched] nets to route again"
}

# The next larger cell of an instance's family and threshold voltage, put in
# its place by the database (replace_cell looks the name up again, and misses
# the tree builder's names with escaped brackets and slashes). Returns 1 when
# the cell changed.
proc eco_swap_larger { cell } {
  set master [get_lib_cells -of_objects $cell]
  set name [get_name $master]
  if { ![regexp {^(.+?)x[p0-9]+f?_ASAP7_75t_(R|L|SL)$} $name -> family vt] } {
    puts "eco: no drive strength in $name of [get_full_name $cell]"
    return 0
  }
  set area [get_property $master area]
  set best ""
  set best_area 0
  foreach candidate [get_lib_cells -quiet */${family}x*_ASAP7_75t_$vt] {
    set candidate_name [get_name $candidate]
    if { [eco_dont_use $candidate_name] || ![sta::equiv_cells $master $candidate] } {
      continue
    }
    set candidate_area [get_property $candidate area]
    if { $candidate_area > $area && ($best eq "" || $candidate_area < $best_area) } {
      set best $candidate_name
      set best_area $candidate_area
    }
  }
  if { $best eq "" } {
    puts "eco: no larger cell for [get_full_name $cell] ($name)"
    return 0
  }
  puts "eco: [get_full_name $cell] $name to $best"
  [sta::sta_to_db_inst $cell] swapMaster [[ord::get_db] findMaster $best]
  return 1
}
