source $::env(SCRIPTS_DIR)/util.tcl

# One scene a session: with several loaded, write_timing_model gives every
# model the slow corner's clock to output.
set scene $::env(CORNERS)
set mode $::env(SDC_MODE)
set view $::env(VIEW)
set handoff $::env(HANDOFF_DIR)

# DESIGN
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# CONSTRAINTS
# The project's SDC is read as the sign-off reads it, in one mode and with the
# clock tree built, so that the port budgets count from the mean arrival.
# A model must not carry the driving cell that the SDC puts on every input,
# because the top drives the ports with its own cells. It would add about
# 25 ps to every arc from the clock port.
# The SDC's calls are kept for the reference registers' arrivals below.
set ::prs_drivers {}
set ::prs_derates {}
if { $view == "model" } {
  rename set_driving_cell prs_set_driving_cell
  proc set_driving_cell { args } {
    lappend ::prs_drivers $args
  }
  rename set_timing_derate prs_set_timing_derate
  proc set_timing_derate { args } {
    lappend ::prs_derates $args
    prs_set_timing_derate {*}$args
  }
}
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
if { $view == "model" } {
  rename set_driving_cell ""
  rename prs_set_driving_cell set_driving_cell
  rename set_timing_derate ""
  rename prs_set_timing_derate set_timing_derate
}

# TIMING MODEL
# write_timing_model counts a clock's source latency into the model.
if { $view == "model" } {
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -scene $scene -library_name basilisk_prs_$scene \
    $handoff/raw/basilisk_prs_$scene.lib

  set clocks [lmap clock [all_clocks] { get_name $clock }]
  set arrivals [open $handoff/raw/basilisk_prs_$scene.arrival w]
  foreach clock $clocks {
    puts $arrivals "$clock\t[format %.2f [mean_clock_arrival $clock]]"
  }
  close $arrivals
}

# CHECKS WITH THE DERATES
# write_timing_model drops the SDC's derates, so setup and hold at the inputs
# are measured again with them. Each input is launched at 0 by a copy of its
# clock for each edge, and searched on its own as write_timing_model does.
# With a path group for each copy, the worst path of a group is the largest
# setup or hold of that edge. The inputs are driven ideally, as in the
# model.
proc record_check { end } {
  global checks
  set start [[$end path] start_path]
  set clock [get_name [$end target_clk]]
  if { ![string match launch_${clock}_* [get_name [get_property $end startpoint_clock]]]
       || [$end check_role] ni {setup hold} } {
    return
  }
  set data [$end data_arrival_time]
  set latency [$end target_clk_delay]
  set margin [expr { [$end check_role] == "setup" ? $data - $latency + [$end margin] \
                                                  : $latency - $data + [$end margin] }]
  set key [list [get_full_name [$start pin]] $clock [$end check_role] [dict get {^ rise v fall} [$start edge]]]
  if { ![dict exists $checks $key] || $margin > [dict get $checks $key] } {
    dict set checks $key $margin
  }
}

if { $view == "model" } {
  set inputs {}
  foreach port [all_inputs] {
    if { ![sta::is_clock [sta::get_port_pin $port]] } {
      lappend inputs $port
    }
  }
  set_false_path -from [get_clocks $clocks] -through $inputs
  foreach clock $clocks {
    foreach edge {rise fall} {
      set launch launch_${clock}_$edge
      create_clock -name $launch -period [get_property [get_clocks $clock] period]
      set_input_delay 0 -clock $launch -$edge -add_delay $inputs
      group_path -name $launch -from [get_clocks $launch]
      foreach other $clocks {
        if { $other != $clock } {
          set_false_path -from [get_clocks $launch] -to [get_clocks $other]
        }
      }
    }
  }

  set checks {}
  foreach port $inputs {
    foreach end [sta::find_timing_paths -from $port -path_delay min_max -group_path_count 1 -endpoint_path_count 1] {
      record_check $end
    }
  }
  set stream [open $handoff/raw/basilisk_prs_$scene.checks w]
  dict for {key margin} $checks {
    puts $stream "[join $key \t]\t[format %.5f [expr { $margin * 1e12 }]]"
  }
  close $stream

  # The early clock to output, without derates like the model's own.
  set_timing_derate -early 1.0 -cell_delay
  set_timing_derate -late 1.0 -cell_delay
  set_timing_derate -early 1.0 -net_delay
  set_timing_derate -late 1.0 -net_delay
  set stream [open $handoff/raw/basilisk_prs_$scene.outputs w]
  foreach edge {rise fall} {
    foreach end [sta::find_timing_paths -${edge}_to [all_outputs] -path_delay min_max -group_path_count 10000000 \
                   -endpoint_path_count 1] {
      puts $stream "[get_full_name [$end pin]]\t$edge\t[$end min_max]\t[format %.5f [expr { [$end data_arrival_time] * 1e12 }]]"
    }
  }
  close $stream

  # The port budgets' reference registers, with the SDC's driving cells and
  # derates as the sign-off times them. check-views offsets the budgets by
  # their early and late arrival.
  foreach derate $::prs_derates {
    set_timing_derate {*}$derate
  }
  foreach driver $::prs_drivers {
    set_driving_cell {*}$driver
  }
  set stream [open $handoff/raw/basilisk_prs_$scene.reference w]
  foreach clock $clocks {
    set pin [lindex [at_mean_arrival $clock] 3]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    puts $stream "$clock\t[get_full_name $pin]\t[format %.5f $early]\t[format %.5f $late]"
  }
  close $stream
}

# CONSTRAINTS OF THE MODE
if { $view == "sdc" } {
  set raw $handoff/raw/basilisk_prs_$mode.sdc
  write_sdc -no_timestamp $raw
  set stream [open $raw]
  set text [read $stream]
  close $stream
  set stream [open $handoff/basilisk_prs_$mode.sdc w]
  puts $stream "# Written by flow/views.tcl from constraints/basilisk_prs.sdc, mode $mode, corner $scene, run on 6_final.odb"
  puts $stream "# Times in ps, capacitances in fF"
  puts -nonewline $stream $text
  close $stream
}

# ABSTRACT
# The reserved M7 bands are routing obstructions of the block's own flow.
# They are dropped before the abstract is written, so that it shows them free
# to the top.
if { $view == "model" && $scene == "SS" } {
  set block [ord::get_db_block]
  foreach obstruction [$block getObstructions] {
    if { [[[$obstruction getBBox] getTechLayer] getName] == "M7" } {
      odb::dbObstruction_destroy $obstruction
    }
  }
  write_abstract_lef $handoff/basilisk_prs.lef
}
