# ECO ROUND, THIRD ON
# Reads the previous round's routed database (ECO_IN) with the SPEF that
# eco_extract.tcl wrote of it (ECO_IN_SPEF), and writes 5_4_eco_edit.odb for
# eco_route.tcl. ECO_ROUND numbers the round's new cells and nets.
#
# The round makes no new clock net. In run r10 the second round's BUFx12 at
# far clock pins, whose nets the edit session timed without wires, made the
# clocks of their registers later than it saw (46.8 ps at FF in sign-off for
# one stage), and hold missed by 17.08 ps at FF at their scan inputs. Here a
# clock net with a pin over ECO3_CLOCK_SLEW ps at the slow corner gets a
# larger driver of the same family and threshold voltage instead; a resized
# cell keeps its pins, so the SPEF stays valid for it and hold is timed on
# extracted wires throughout.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_IN) 5_route.sdc
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_IN_SPEF).spef
}

# Port budgets count from the routed tree, as in eco2.tcl.
set ::clock_tree_built 1
source $::env(FUNC_SDC)

# The first round's procedures, as eco2.tcl takes them: each top-level proc
# command of eco.tcl, without the rest of that file.
set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir eco_lib.tcl]
eco_procs_from [file join $flow_dir eco.tcl]
set ::eco_touched {}
set round $::env(ECO_ROUND)

proc eco_round_clock_drivers { limit } {
  set count 0
  dict for {name entry} [eco_clock_tree] {
    set net [lindex $entry 0]
    set far [eco_clock_sinks $net $limit]
    set driver [eco_net_pins $net output]
    if { [llength $far] == 0 || [llength $driver] != 1 } {
      continue
    }
    set cell [get_cells -of_objects [lindex $driver 0]]
    if { ![string match BUF* [get_property $cell ref_name]] } {
      puts "eco_round: [llength $far] clock pins of $name over $limit ps behind [get_full_name $cell], which is no buffer"
      continue
    }
    puts "eco_round: [llength $far] clock pins of $name over $limit ps"
    incr count [eco_swap_larger $cell]
  }
  puts "eco_round: $count clock drivers resized"
}

set setup_count [setup_endpoints $::env(ECO3_SETUP_MARGIN)]
set hold_count [llength [hold_endpoints $::env(ECO3_HOLD_MARGIN)]]
set clock_count [eco_clock_violations $::env(ECO3_CLOCK_SLEW)]
set driver_count [llength [eco_electrical_drivers $::env(ECO_SLEW)]]
puts "eco_round: round $round, $setup_count setup endpoints under $::env(ECO3_SETUP_MARGIN) ps, $hold_count hold endpoints under $::env(ECO3_HOLD_MARGIN) ps"
puts "eco_round: $clock_count clock pins over $::env(ECO3_CLOCK_SLEW) ps, $driver_count drivers over $::env(ECO_SLEW) ps or their capacitance limit"

set block [ord::get_db_block]
remove_fillers
set before [eco_masters]
global_route -start_incremental

eco_round_clock_drivers $::env(ECO3_CLOCK_SLEW)
repair_design -slew_margin $::env(ECO3_SLEW_MARGIN) -cap_margin $::env(ECO3_CAP_MARGIN)
if { [setup_endpoints $::env(ECO3_SETUP_MARGIN)] > 0 } {
  repair_timing -setup -setup_margin $::env(ECO3_SETUP_MARGIN) \
    -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_buffering
}
eco_hold_strings $round [hold_endpoints $::env(ECO3_HOLD_MARGIN)]
if { [check_antennas -report_file $::env(REPORTS_DIR)/5_6_eco_r${round}_antennas.log] != 0 } {
  repair_antennas
}
eco_legalize_and_unroute $before
global_route -end_incremental

foreach corner $::env(CORNERS) {
  foreach delay {max min} {
    set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
    set worst 0.0
    foreach path $paths {
      set worst [expr { min($worst, [get_property $path slack]) }]
    }
    puts "eco_round: after the edits, as timed before routing: $corner $delay [llength $paths] endpoints under 0 ps, worst [format %.2f $worst] ps"
  }
}
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_edit.odb
