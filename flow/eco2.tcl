# ECO ROUND TWO
# Reads the first round's routed database (5_4_eco_r1.odb) with the SPEF that
# eco_extract.tcl wrote of it, repairs what sign-off run r09 still found, and
# writes 5_4_eco_edit.odb for eco_route.tcl:
# - 19 clock pins over 60 ps at the slow corner (73.4 ps at TT in sign-off,
#   limit 60), behind two leaf nets of the write-register trees that the first
#   round's moved pins overloaded;
# - a port register 112 ps from the mean clock arrival at SS (limit 46.9),
#   behind two of the first round's clock stages;
# - 76 slew pins at SS, 154 at FF and two outputs over the capacitance limit;
# - setup -9.04 ps at SS and hold -13.60 ps at FF;
# - the router's one M4 spacing violation, on a net whose wires it kept.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_r1.odb 5_route.sdc
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_r1.spef
}

# PORT BUDGETS
# 5_route.sdc keeps the reference registers that the SDC chose right after the
# clock tree. Read again on the routed tree, the SDC chooses them as sign-off
# does: on r09's database, m_axi_wready to u_axi_mgr/m_axi_wstrb[27] then
# read -8.20 ps at the slow corner (sign-off: -9.04 at SS), against +11.57
# from the written SDC.
set ::clock_tree_built 1
source $::env(FUNC_SDC)

# PROCEDURES OF THE FIRST ROUND
# Each top-level proc command of eco.tcl is evaluated; the rest of that file
# (loading, the round itself) is not run.
proc eco2_first_round_procs { path } {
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
    utl::error FLW 920 "eco2: no procedures in $path"
  }
  puts "eco2: $count procedures from $path"
}
eco2_first_round_procs [file join [file dirname [file normalize [info script]]] eco.tcl]
set ::eco_touched {}

# PORT REGISTERS
# Registers (not clock gates) of clk that an interface port reaches or that
# reach one, as sign-off's port-skew item counts them. A register more than
# ECO2_PORT_SKEW ps after the mean arrival at the slow corner (as measured by
# the helper that the SDC sources: the middle of early and late arrival, and
# its mean over every register) moves to the net of its
# own tree, within ECO2_PORT_REHANG um, whose driver's arrival lies nearest
# the mean. It stays behind its own clock gate. An early register is only
# reported (none was over the limit in run r09).
proc eco2_port_registers {} {
  set registers [dict create]
  # scan_en is held by case analysis in both sign-off modes and reaches
  # every register here, where it is free: only the chains' own ports count.
  foreach prefix {bp_ tl_ m_axi_ scan_in scan_out} {
    set inputs [get_ports -quiet -filter "direction == input" ${prefix}*]
    set outputs [get_ports -quiet -filter "direction == output" ${prefix}*]
    set pins {}
    if { [llength $inputs] } {
      lappend pins {*}[get_fanout -from $inputs -endpoints_only -flat]
    }
    if { [llength $outputs] } {
      lappend pins {*}[get_fanin -to $outputs -startpoints_only -flat]
    }
    foreach pin $pins {
      if { [$pin is_top_level_port] } {
        continue
      }
      set cell [get_cells -of_objects $pin]
      if { ![regexp {^(SDF|DFF)} [get_property $cell ref_name]] } {
        continue
      }
      set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
      if { [llength $clock_pin] == 1 && "clk" in [lmap clock [get_property $clock_pin clocks] {get_name $clock}] } {
        dict set registers [get_full_name $clock_pin] $clock_pin
      }
    }
  }
  return $registers
}

proc eco2_arrival { pin } {
  get_property $pin arrival_max_rise
}

proc eco2_repair_port_clocks { limit rehang_um } {
  # Arrivals as the helper measures them: the middle of the early and late
  # arrival, in the timer's units.
  lassign [::clock_arrival::measure clk] name pins means
  set mean [sta::time_sta_ui [dict get $means slow]]
  set middle [dict create]
  dict for {pin corners} $pins {
    if { [dict exists $corners slow] } {
      dict set middle [sta::get_full_name $pin] [sta::time_sta_ui [dict get $corners slow]]
    }
  }
  set tree [eco_clock_tree]
  # Tree net of every clock pin, and every net's driver pin.
  set net_of [dict create]
  dict for {net_name entry} $tree {
    foreach pin [eco_net_pins [lindex $entry 0] input] {
      dict set net_of [get_full_name $pin] $net_name
    }
  }
  set rehang [ord::microns_to_dbu $rehang_um]
  set moved 0
  set far 0
  dict for {pin_name pin} [eco2_port_registers] {
    if { ![dict exists $middle $pin_name] } {
      puts "eco2: port register clock $pin_name has no measured arrival"
      continue
    }
    set offset [expr { [dict get $middle $pin_name] - $mean }]
    if { $offset < -$limit } {
      puts "eco2: port register clock $pin_name [format %.1f $offset] ps from the mean, early, left as it is"
    }
    if { $offset <= $limit } {
      continue
    }
    incr far
    if { ![dict exists $net_of $pin_name] } {
      puts "eco2: port register clock $pin_name [format %.1f $offset] ps from the mean, not on the tree"
      continue
    }
    set net_name [dict get $net_of $pin_name]
    lassign [dict get $tree $net_name] net root depth
    set driver [eco_net_pins $net output]
    # The candidate's driver against the present one, in late arrival.
    set own_arrival [eco2_arrival [lindex $driver 0]]
    set xy [eco_xy $pin]
    set best ""
    set best_error [expr { abs($offset) }]
    dict for {candidate entry} $tree {
      lassign $entry candidate_net candidate_root candidate_depth
      if { $candidate eq $net_name || $candidate_root ne $root } {
        continue
      }
      set candidate_driver [eco_net_pins $candidate_net output]
      if { [llength $candidate_driver] != 1 || [eco_distance $xy [eco_xy $candidate_driver]] > $rehang } {
        continue
      }
      set estimate [expr { $offset + [eco2_arrival $candidate_driver] - $own_arrival }]
      if { abs($estimate) < $best_error } {
        set best $candidate
        set best_error [expr { abs($estimate) }]
      }
    }
    if { $best eq "" } {
      puts "eco2: port register clock $pin_name [format %.1f $offset] ps from the mean, no nearer net of its tree"
      continue
    }
    puts "eco2: port register clock $pin_name [format %.1f $offset] ps from the mean, from $net_name to $best (estimate [format %.1f $best_error] ps)"
    set target [lindex [dict get $tree $best] 0]
    disconnect_pin $net $pin
    connect_pin $target $pin
    eco_touch_net $net
    eco_touch_net $target
    incr moved
  }
  puts "eco2: [format %.1f $mean] ps mean clk arrival at the slow corner, $far port registers over $limit ps, $moved moved"
}

# ONE ROUND
# Clock pins first, with one BUFx12 at the centroid of each net's pins over
# the limit and no move to another leaf (the first round's moves overloaded
# the leaves that took them). Then the port registers, repair_design for slew
# and capacitance (it buffers nets, which resizing alone left over), setup to
# the margin, and BUFx2 strings at hold endpoints under the margin. The rest
# is as in the first round: unchanged cells locked during legalization, and
# every net on a changed cell routed again.
proc eco2_round {} {
  set block [ord::get_db_block]
  remove_fillers
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  global_route -start_incremental

  eco_repair_clock_nets 2 $::env(ECO2_CLOCK_SLEW) 0 1000
  eco2_repair_port_clocks $::env(ECO2_PORT_SKEW) $::env(ECO2_PORT_REHANG)

  repair_design -slew_margin $::env(ECO2_SLEW_MARGIN) -cap_margin $::env(ECO2_CAP_MARGIN)
  puts "eco2: [llength [eco_electrical_drivers $::env(ECO_SLEW)]] drivers over $::env(ECO_SLEW) ps or their capacitance limit after repair_design"

  if { [setup_endpoints $::env(ECO2_SETUP_MARGIN)] > 0 } {
    repair_timing -setup -setup_margin $::env(ECO2_SETUP_MARGIN) \
      -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_buffering
  }

  set endpoints [hold_endpoints $::env(ECO2_HOLD_MARGIN)]
  puts "eco2: [llength $endpoints] hold endpoints under $::env(ECO2_HOLD_MARGIN) ps"
  set index 0
  foreach endpoint $endpoints {
    lassign $endpoint pin_name count
    for {set step 0} {$step < $count} {incr step} {
      set pin [get_pins $pin_name]
      set location [[sta::sta_to_db_pin $pin] getAvgXY]
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin \
        -location [list [ord::dbu_to_microns [lindex $location 1]] [ord::dbu_to_microns [lindex $location 2]]] \
        -buffer_name eco_r2_hold_$index -net_name eco_r2_hold_net_$index
      incr index
    }
  }
  puts "eco2: $index hold buffers inserted"

  if { [check_antennas -report_file $::env(REPORTS_DIR)/5_5_eco2_antennas.log] != 0 } {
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
  puts "eco2: [llength $changed] new or resized instances"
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
  # Nets whose wires the router kept through every repair step of the first
  # round, with a violation on them, are routed again from scratch.
  foreach name $::env(ECO2_REROUTE_NETS) {
    set net [$block findNet $name]
    if { $net eq "NULL" } {
      set net [$block findNet [string map {\[ \\[ \] \\]} $name]]
    }
    if { $net eq "NULL" } {
      utl::error FLW 921 "eco2: no net $name to route again"
    }
    dict set touched $name $net
  }
  foreach net [dict values $touched] {
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco2: [dict size $touched] nets to route again"
  global_route -end_incremental
}

set setup_count [setup_endpoints $::env(ECO2_SETUP_MARGIN)]
set hold_count [llength [hold_endpoints $::env(ECO2_HOLD_MARGIN)]]
set clock_count [eco_clock_violations $::env(ECO2_CLOCK_SLEW)]
set driver_count [llength [eco_electrical_drivers $::env(ECO_SLEW)]]
puts "eco2: $setup_count setup endpoints under $::env(ECO2_SETUP_MARGIN) ps, $hold_count hold endpoints under $::env(ECO2_HOLD_MARGIN) ps"
puts "eco2: $clock_count clock pins over $::env(ECO2_CLOCK_SLEW) ps, $driver_count drivers over $::env(ECO_SLEW) ps or their capacitance limit"
eco2_round
foreach corner $::env(CORNERS) {
  foreach delay {max min} {
    set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
    set worst 0.0
    foreach path $paths {
      set worst [expr { min($worst, [get_property $path slack]) }]
    }
    puts "eco2: after the edits, as timed before routing: $corner $delay [llength $paths] endpoints under 0 ps, worst [format %.2f $worst] ps"
  }
}
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_edit.odb
