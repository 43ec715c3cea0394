# ECO ROUND FOUR
# Reads the third round's routed database (5_4_eco_r3.odb) with the SPEF that
# eco_extract.tcl wrote of it, and writes 5_4_eco_edit.odb for eco_route.tcl.
# What sign-off run r11 left, as read on that database:
# - setup -24.72 ps at SS at 45 endpoints, 39 of them behind
#   u_unpack/wire24508, a BUFx16f that the third round's repair_design put
#   behind u_unpack/wire24218 on a net of 72 loads. The edit session timed
#   the new net without wires and saw no miss; sign-off gives the stage
#   30.6 ps and the path 29.7 ps more than in run r10 (slack +4.92 ps there).
#   The buffers named in ECO4_REMOVE_BUFFERS are taken out again.
# - slew over 320 ps at 52 pins at SS: long nets of one or two loads behind
#   BUFx12 along the macro row (358 ps at u_tile_buf/_6808_/B2) and a net of
#   82 loads in the packer. A net with load pins over ECO4_SLEW ps gets one
#   BUFx12f: half way to its far pins when every load is far (a repeater
#   halves the wire on each side), at their centroid when some are near.
# - clock-pin slew at TT up to 66.1 ps at two pins of
#   clknet_4_0__leaf_u_bank_arb/write_reg_clk[7], after the third round made
#   its driver a BUFx12f: the wire, not the driver, is the cause. Clock pins
#   over ECO4_CLOCK_SLEW ps at the slow corner move to a leaf net of their
#   own tree at the same depth whose driver is within ECO4_CLOCK_REHANG um
#   and whose own pins are under ECO4_CLOCK_TARGET ps; no clock net is made.
# repair_design does not run: in round three it judged new nets without
# wires. Setup sizing and hold strings follow, as in round three.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_r3.odb 5_route.sdc
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_r3.spef
}
set ::clock_tree_built 1
source $::env(FUNC_SDC)

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir eco_lib.tcl]
eco_procs_from [file join $flow_dir eco.tcl]
set ::eco_touched {}
set round 4

# Buffers taken out: the loads of each buffer's output net go back to its
# input net, and the buffer and its output net are deleted. remove_buffers
# is not used: under incremental global routing it stops with GRT-0703 (no
# segment at a pin) when it merges the two nets.
proc eco4_remove_buffers { names } {
  set block [ord::get_db_block]
  foreach name $names {
    set inst [$block findInst $name]
    if { $inst eq "NULL" } {
      utl::error FLW 940 "eco4: no instance $name to remove"
    }
    if { ![string match BUF* [[$inst getMaster] getName]] } {
      utl::error FLW 941 "eco4: $name is no buffer"
    }
    set in_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm Y] getNet]
    if { $in_net eq "NULL" || $out_net eq "NULL" } {
      utl::error FLW 942 "eco4: buffer $name has an unconnected pin"
    }
    set in_sta [get_nets -of_objects [get_pins $name/A]]
    set out_sta [get_nets -of_objects [get_pins $name/Y]]
    set count 0
    foreach pin [eco_net_pins $out_sta input] {
      disconnect_pin $out_sta $pin
      connect_pin $in_sta $pin
      incr count
    }
    if { [llength [eco_net_pins $out_sta input]] != 0 } {
      utl::error FLW 943 "eco4: loads left on the output net of $name"
    }
    set out_name [$out_net getName]
    disconnect_pin $in_sta [get_pins $name/A]
    disconnect_pin $out_sta [get_pins $name/Y]
    delete_instance [get_cells $name]
    delete_net $out_sta
    if { [$block findInst $name] ne "NULL" || [$block findNet $out_name] ne "NULL" } {
      utl::error FLW 944 "eco4: buffer $name or its net $out_name is still there"
    }
    lappend ::eco_touched $in_net
    puts "eco4: buffer $name removed, its $count loads back on [$in_net getName]"
  }
}

# Signal nets with load pins over the limit at the slow corner, each with
# its far pins. Clock nets are left to the clock step.
proc eco4_slew_nets { limit } {
  set clock_nets [dict create]
  dict for {name entry} [eco_clock_tree] {
    dict set clock_nets $name 1
  }
  set found {}
  foreach net [get_nets -hierarchical *] {
    set name [get_full_name $net]
    if { [dict exists $clock_nets $name] } {
      continue
    }
    set driver [eco_net_pins $net output]
    if { [llength $driver] != 1 } {
      continue
    }
    set loads [eco_net_pins $net input]
    set far {}
    foreach pin $loads {
      if { [get_property $pin slew_max] > $limit } {
        lappend far $pin
      }
    }
    if { [llength $far] > 0 } {
      lappend found [list $net [lindex $driver 0] $loads $far]
    }
  }
  return $found
}

proc eco4_repeaters { round limit } {
  set index 0
  foreach entry [eco4_slew_nets $limit] {
    lassign $entry net driver loads far
    set x 0
    set y 0
    set worst 0
    foreach pin $far {
      lassign [eco_xy $pin] pin_x pin_y
      incr x $pin_x
      incr y $pin_y
      set worst [expr { max($worst, [get_property $pin slew_max]) }]
    }
    set centre [list [expr { $x / [llength $far] }] [expr { $y / [llength $far] }]]
    if { [llength $far] == [llength $loads] } {
      set start [eco_xy $driver]
      set centre [list [expr { ([lindex $start 0] + [lindex $centre 0]) / 2 }] \
                       [expr { ([lindex $start 1] + [lindex $centre 1]) / 2 }]]
      set where "half way"
    } else {
      set where "at the centroid"
    }
    set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $far \
      -location [list [ord::dbu_to_microns [lindex $centre 0]] [ord::dbu_to_microns [lindex $centre 1]]] \
      -buffer_name eco_r${round}_slew_$index -net_name eco_r${round}_slew_net_$index]
    if { $buffer in {"" NULL} } {
      utl::error FLW 945 "eco4: no repeater inserted on [get_full_name $net]"
    }
    puts "eco4: [get_full_name $net] ([get_full_name $driver]): [llength $far] of [llength $loads] loads over $limit ps (worst [format %.0f $worst] ps), BUFx12f $where"
    incr index
  }
  puts "eco4: round $round, $index repeaters inserted"
}

# Clock pins over the limit move to a leaf net of their own tree and depth
# whose driver lies within rehang_um and whose pins all read under target.
proc eco4_rehang_clock_pins { limit rehang_um target } {
  set tree [eco_clock_tree]
  set rehang [ord::microns_to_dbu $rehang_um]
  set leaves [dict create]
  dict for {name entry} $tree {
    lassign $entry net root depth
    set driver [eco_net_pins $net output]
    if { [llength $driver] != 1 } {
      continue
    }
    set sinks 0
    set slowest 0
    foreach pin [eco_net_pins $net input] {
      if { ![string match BUF* [get_property [get_cells -of_objects $pin] ref_name]] } {
        incr sinks
        set slowest [expr { max($slowest, [get_property $pin slew_max]) }]
      }
    }
    if { $sinks > 0 && $slowest < $target } {
      dict lappend leaves "$root $depth" [list $name [eco_xy [lindex $driver 0]]]
    }
  }
  set moved 0
  set left 0
  set taken [dict create]
  dict for {name entry} $tree {
    lassign $entry net root depth
    foreach pin [eco_clock_sinks $net $limit] {
      set xy [eco_xy $pin]
      set best ""
      set best_distance $rehang
      if { [dict exists $leaves "$root $depth"] } {
        foreach leaf [dict get $leaves "$root $depth"] {
          lassign $leaf leaf_name leaf_xy
          set distance [eco_distance $xy $leaf_xy]
          # At most two pins join any one net, so that no leaf is overloaded.
          if { $leaf_name ne $name && $distance < $best_distance
               && (![dict exists $taken $leaf_name] || [dict get $taken $leaf_name] < 2) } {
            set best $leaf_name
            set best_distance $distance
          }
        }
      }
      if { $best eq "" } {
        puts "eco4: clock pin [get_full_name $pin] ([format %.1f [get_property $pin slew_max]] ps) on $name: no leaf within $rehang_um um"
        incr left
        continue
      }
      set target_net [lindex [dict get $tree $best] 0]
      puts "eco4: clock pin [get_full_name $pin] ([format %.1f [get_property $pin slew_max]] ps) from $name to $best ([format %.1f [ord::dbu_to_microns $best_distance]] um)"
      disconnect_pin $net $pin
      connect_pin $target_net $pin
      eco_touch_net $net
      eco_touch_net $target_net
      dict incr taken $best
      incr moved
    }
  }
  puts "eco4: $moved clock pins moved to a nearer leaf, $left left"
}

set setup_count [setup_endpoints $::env(ECO4_SETUP_MARGIN)]
set hold_count [llength [hold_endpoints $::env(ECO4_HOLD_MARGIN)]]
set clock_count [eco_clock_violations $::env(ECO4_CLOCK_SLEW)]
puts "eco4: $setup_count setup endpoints under $::env(ECO4_SETUP_MARGIN) ps, $hold_count hold endpoints under $::env(ECO4_HOLD_MARGIN) ps, $clock_count clock pins over $::env(ECO4_CLOCK_SLEW) ps"

remove_fillers
set before [eco_masters]
global_route -start_incremental

eco4_remove_buffers $::env(ECO4_REMOVE_BUFFERS)
eco4_rehang_clock_pins $::env(ECO4_CLOCK_SLEW) $::env(ECO4_CLOCK_REHANG) $::env(ECO4_CLOCK_TARGET)
eco4_repeaters $round $::env(ECO4_SLEW)
if { [setup_endpoints $::env(ECO4_SETUP_MARGIN)] > 0 } {
  repair_timing -setup -setup_margin $::env(ECO4_SETUP_MARGIN) \
    -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_buffering
}
eco_hold_strings $round [hold_endpoints $::env(ECO4_HOLD_MARGIN)]
if { [check_antennas -report_file $::env(REPORTS_DIR)/5_7_eco_r${round}_antennas.log] != 0 } {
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
    puts "eco4: after the edits, as timed before routing (new nets without wires): $corner $delay [llength $paths] endpoints under 0 ps, worst [format %.2f $worst] ps"
  }
}
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_edit.odb
