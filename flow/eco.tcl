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

# CLOCK NETS
# The tree builder leaves some leaf buffers 40 to 90 um from part of their
# sinks (run r08: 432 ps at six u_bank_arb/gen_write_reg[1] clock pins at TT,
# against the 60 ps that sign-off allows, and 221 ps at the clock gate of
# u_decomp/g_cycle[0]). A register, clock gate or SRAM clock pin over
# ECO_CLOCK_SLEW at the slow corner is first hung on the nearest net of its own tree at the same depth (same gate
# or port, same number of buffers above it) whose driver lies within
# ECO_CLOCK_REHANG um. The pins left over get a BUFx12 at their centroid,
# with one more BUFx12 every ECO_CLOCK_SPAN um back towards the driver. The
# tree keeps to LVT buffers.
proc eco_xy { pin } {
  set location [[sta::sta_to_db_pin $pin] getAvgXY]
  return [list [lindex $location 1] [lindex $location 2]]
}

proc eco_net_pins { net direction } {
  set pins {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if { [get_property $pin direction] eq $direction } {
      lappend pins $pin
    }
  }
  return $pins
}

# Every net of the clk and pclk trees, with its root (the port's net or a
# clock gate's output net) and its depth in buffers below that root.
proc eco_clock_tree {} {
  set tree [dict create]
  set queue {}
  foreach port {clk pclk} {
    set net [get_nets $port]
    lappend queue [list $net [get_full_name $net] 0]
  }
  while { [llength $queue] > 0 } {
    set queue [lassign $queue item]
    lassign $item net root depth
    if { $net in {"" NULL} } {
      continue
    }
    set name [get_full_name $net]
    if { [dict exists $tree $name] } {
      continue
    }
    dict set tree $name [list $net $root $depth]
    foreach pin [eco_net_pins $net input] {
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if { [string match BUF* $master] } {
        set next_root $root
        set next_depth [expr { $depth + 1 }]
      } elseif { [string match ICG* $master] && [string match */CLK [get_full_name $pin]] } {
        set next_root ""
        set next_depth 0
      } else {
        continue
      }
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        set next_net [get_nets -quiet -of_objects $output]
        if { $next_net in {"" NULL} } {
          continue
        }
        if { $next_root eq "" } {
          lappend queue [list $next_net [get_full_name $next_net] $next_depth]
        } else {
          lappend queue [list $next_net $next_root $next_depth]
        }
      }
    }
  }
  return $tree
}

# A clock pin here is a sink of the tree: a register, clock gate or SRAM
# clock pin. Pins of the tree's own buffers are left alone, since a buffer
# stage ahead of a subtree moves the clock of every register in it.
proc eco_clock_sinks { net limit } {
  set sinks {}
  foreach pin [eco_net_pins $net input] {
    if { ![string match BUF* [get_property [get_cells -of_objects $pin] ref_name]]
         && [get_property $pin slew_max] > $limit } {
      lappend sinks $pin
    }
  }
  return $sinks
}

proc eco_clock_violations { limit } {
  set count 0
  dict for {name entry} [eco_clock_tree] {
    incr count [llength [eco_clock_sinks [lindex $entry 0] $limit]]
  }
  return $count
}

proc eco_distance { a b } {
  expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }
}

proc eco_repair_clock_nets { round limit rehang_um span_um } {
  set tree [eco_clock_tree]
  set rehang [ord::microns_to_dbu $rehang_um]
  set span [ord::microns_to_dbu $span_um]
  # Leaf nets: nets that drive at least one register, clock gate or SRAM.
  set leaves [dict create]
  dict for {name entry} $tree {
    lassign $entry net root depth
    set driver [eco_net_pins $net output]
    if { [llength $driver] != 1 } {
      continue
    }
    foreach pin [eco_net_pins $net input] {
      if { ![string match BUF* [get_property [get_cells -of_objects $pin] ref_name]] } {
        dict lappend leaves "$root $depth" [list $name [eco_xy [lindex $driver 0]]]
        break
      }
    }
  }
  set moved 0
  set buffers 0
  set index 0
  dict for {name entry} $tree {
    lassign $entry net root depth
    set driver [eco_net_pins $net output]
    if { [llength $driver] != 1 } {
      continue
    }
    set far [eco_clock_sinks $net $limit]
    if { [llength $far] == 0 } {
      continue
    }
    eco_touch_net $net
    set left {}
    foreach pin $far {
      set xy [eco_xy $pin]
      set best ""
      set best_distance $rehang
      if { [dict exists $leaves "$root $depth"] } {
        foreach leaf [dict get $leaves "$root $depth"] {
          lassign $leaf leaf_name leaf_xy
          set distance [eco_distance $xy $leaf_xy]
          if { $leaf_name ne $name && $distance < $best_distance } {
            set best $leaf_name
            set best_distance $distance
          }
        }
      }
      if { $best eq "" } {
        lappend left $pin
        continue
      }
      set target [lindex [dict get $tree $best] 0]
      puts "eco: clock pin [get_full_name $pin] ([format %.0f [get_property $pin slew_max]] ps) from $name to $best"
      disconnect_pin $net $pin
      connect_pin $target $pin
      eco_touch_net $target
      incr moved
    }
    if { [llength $left] == 0 } {
      continue
    }
    set x 0
    set y 0
    foreach pin $left {
      lassign [eco_xy $pin] pin_x pin_y
      incr x $pin_x
      incr y $pin_y
    }
    set centre [list [expr { $x / [llength $left] }] [expr { $y / [llength $left] }]]
    set start [eco_xy [lindex $driver 0]]
    set stages [expr { max(1, int(ceil(double([eco_distance $start $centre]) / $span))) }]
    set loads $left
    puts "eco: [llength $left] clock pins of $name over $limit ps, $stages BUFx12 stages"
    for {set stage 0} {$stage < $stages} {incr stage} {
      set fraction [expr { double($stage) / $stages }]
      set stage_x [expr { [lindex $centre 0] + ([lindex $start 0] - [lindex $centre 0]) * $fraction }]
      set stage_y [expr { [lindex $centre 1] + ([lindex $start 1] - [lindex $centre 1]) * $fraction }]
      set buffer [insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $loads \
        -location [list [ord::dbu_to_microns [expr { int(round($stage_x)) }]] \
                        [ord::dbu_to_microns [expr { int(round($stage_y)) }]]] \
        -buffer_name eco_r${round}_clkbuf_$index -net_name eco_r${round}_clknet_$index]
      if { $buffer in {"" NULL} } {
        utl::error FLW 913 "eco: no clock buffer inserted for $name"
      }
      [[[sta::sta_to_db_inst $buffer] findITerm Y] getNet] setSigType CLOCK
      set loads [get_pins [get_full_name $buffer]/A]
      incr index
      incr buffers
    }
  }
  puts "eco: round $round, $moved clock pins moved to a nearer leaf, $buffers clock buffers inserted"
}

# DRIVERS OVER THEIR LIMITS
# A driver whose load pins see more than ECO_SLEW at the slow corner, or
# whose own pin is over its capacitance limit, takes the next larger
# equivalent cell of its own threshold voltage, in up to three passes (run r08: 342 pins over the
# 320 ps slew limit at SS, 2 drivers over 23.04 fF).
proc eco_dont_use { name } {
  foreach pattern $::env(DONT_USE_CELLS) {
    if { [string match $pattern $name] } {
      return 1
    }
  }
  return 0
}

proc eco_upsize { inst_name } {
  set cell [get_cells $inst_name]
  set master [get_lib_cells -of_objects $cell]
  set name [get_name $master]
  if { ![regexp {^(.+?)x[p0-9]+f?_ASAP7_75t_(R|L|SL)$} $name -> family vt] } {
    puts "eco: no drive strength in $name of $inst_name"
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
    puts "eco: no larger cell for $inst_name ($name)"
    return 0
  }
  puts "eco: $inst_name $name to $best"
  replace_cell $inst_name $best
  return 1
}

proc eco_electrical_drivers { slew_limit } {
  set drivers [dict create]
  foreach net [get_nets -hierarchical *] {
    set outputs [eco_net_pins $net output]
    if { [llength $outputs] != 1 } {
      continue
    }
    foreach pin [eco_net_pins $net input] {
      if { [get_property $pin slew_max] > $slew_limit } {
        dict set drivers [get_full_name [get_cells -of_objects [lindex $outputs 0]]] 1
        break
      }
    }
  }
  sta::redirect_string_begin
  report_check_types -max_capacitance -violators -digits 4
  foreach line [split [sta::redirect_string_end] \n] {
    if { [regexp {^(\S+)/\S+\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> inst_name] } {
      dict set drivers $inst_name 1
    }
  }
  return [dict keys $drivers]
}

proc eco_repair_drivers { round slew_limit } {
  set count 0
  foreach inst_name [eco_electrical_drivers $slew_limit] {
    if { [regexp {^(SDF|DFF|ICG|fakeram)} [get_property [get_cells $inst_name] ref_name]] } {
      puts "eco: $inst_name is a register, clock gate or SRAM, left as it is"
      continue
    }
    incr count [eco_upsize $inst_name]
  }
  puts "eco: round $round, $count drivers resized for slew or capacitance"
  return $count
}

# Nets whose pins changed without a change of cell (clock pins hung on
# another leaf) lose their wires too.
set ::eco_touched {}
proc eco_touch_net { net } {
  lappend ::eco_touched [sta::sta_to_db_net $net]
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

  eco_repair_clock_nets $round $::env(ECO_CLOCK_SLEW) $::env(ECO_CLOCK_REHANG) $::env(ECO_CLOCK_SPAN)
  # A resized cell keeps its pins, so its nets keep their parasitics and the
  # next pass sees the new slews.
  for {set pass 0} {$pass < 3} {incr pass} {
    if { [eco_repair_drivers $round $::env(ECO_SLEW)] == 0 } {
      break
    }
  }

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
  set clock_count [eco_clock_violations $::env(ECO_CLOCK_SLEW)]
  set driver_count [llength [eco_electrical_drivers $::env(ECO_SLEW)]]
  puts "eco: $setup_count setup endpoints under $::env(ECO_SETUP_MARGIN) ps, $hold_count hold endpoints under $::env(ECO_HOLD_MARGIN) ps, antenna check $antenna_count"
  puts "eco: $clock_count clock pins over $::env(ECO_CLOCK_SLEW) ps, $driver_count drivers over their slew or capacitance limits"
  if { $setup_count > 0 || $hold_count > 0 || $antenna_count > 0 || $clock_count > 0 || $driver_count > 0 } {
    eco_round 1
    orfs_write_db $::env(RESULTS_DIR)/5_4_eco_edit.odb
  }
}
