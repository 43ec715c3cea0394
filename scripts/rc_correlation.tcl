source $::env(SCRIPTS_DIR)/load.tcl

set script_dir [file dirname [file normalize [info script]]]
set step $::env(RC_STEP)
if { $step ni {extract extracted estimate} } {
  utl::error FLW 970 "rc_correlation: RC_STEP must be extract, extracted or estimate, not $step"
}
set out_dir $::env(RC_DIR)
file mkdir $out_dir
set database [expr { [info exists ::env(RC_DB)] ? $::env(RC_DB) : "5_route_drt.odb" }]
set sdc [expr { [info exists ::env(RC_SDC)] ? $::env(RC_SDC) : "5_route.sdc" }]

load_design $database $sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# TIMING DUMP
# Per corner and check, the slack, data arrival, required time and capture
# clock delay of every constrained endpoint in ps, and the slew at every
# load pin.
proc rc_write_timing { view } {
  foreach corner $::env(CORNERS) {
    foreach delay {max min} {
      set paths [find_timing_paths -scenes $corner -path_delay $delay \
        -group_path_count 1000000 -endpoint_path_count 1]
      if { [llength $paths] == 0 } {
        utl::error FLW 971 "rc_correlation: $view has no $delay paths at $corner"
      }
      set ends [dict create]
      foreach path $paths {
        set name [get_full_name [$path pin]]
        set slack [get_property $path slack]
        if { ![dict exists $ends $name] || $slack < [lindex [dict get $ends $name] 0] } {
          dict set ends $name [list $slack [expr { [$path data_arrival_time] * 1e12 }] \
            [expr { [$path data_required_time] * 1e12 }] [expr { [$path target_clk_delay] * 1e12 }]]
        }
      }
      set worst 1e30
      set total 0.0
      set file [open $::out_dir/$view.$corner.$delay.slack w]
      dict for {name values} $ends {
        puts $file "$name $values"
        set slack [lindex $values 0]
        set worst [expr { min($worst, $slack) }]
        if { $slack < 0 } {
          set total [expr { $total + $slack }]
        }
      }
      close $file
      puts [format "rc_correlation: %s %s %s worst %.2f ps, negative sum %.1f ps, %d endpoints" \
        $view $corner $delay $worst $total [dict size $ends]]
    }

    set scene [sta::find_scene $corner]
    set file [open $::out_dir/$view.$corner.slew w]
    set count 0
    foreach pin [get_pins -hierarchical *] {
      if { ![$pin is_load] } {
        continue
      }
      set slew 0.0
      foreach vertex [$pin vertices] {
        foreach edge {rise fall} {
          set slew [expr { max($slew, [$vertex slew_scenes_string $edge $scene max 0 3]) }]
        }
      }
      puts $file "[get_full_name $pin] $slew"
      incr count
    }
    close $file
    puts "rc_correlation: $view $corner slew at $count load pins"
  }
}

# EXTRACTION
# The DEF, net list and via list are written first, because
# extract_parasitics drops the router's patch wires from the database in
# memory.
if { $step eq "extract" } {
  write_def $out_dir/routed.def

  set file [open $out_dir/nets.txt w]
  foreach net [$block getNets] {
    if { [$net getSigType] in {POWER GROUND} || [$net isSpecial] } {
      continue
    }
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        incr drivers
      } elseif { [$iterm isInputSignal] } {
        incr loads
      }
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        incr drivers
      } else {
        incr loads
      }
    }
    puts $file "[$net getName] [$net getSigType] $drivers $loads [expr { [$net getWire] ne "NULL" }]"
  }
  close $file

  set file [open $out_dir/vias.txt w]
  foreach via [concat [[[ord::get_db] getTech] getVias] [$block getVias]] {
    set cuts [dict create]
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if { $layer ne "NULL" && [$layer getType] eq "CUT" } {
        dict incr cuts [$layer getName]
      }
    }
    if { [dict size $cuts] != 1 } {
      utl::error FLW 972 "rc_correlation: via [$via getName] has cuts on [dict size $cuts] layers"
    }
    dict for {layer count} $cuts {
      puts $file "[$via getName] $layer $count"
    }
  }
  close $file

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $out_dir/extracted.spef
}

# EXTRACTED TIMING
# The input capacitance of every load pin, from the libraries of the first
# corner, goes with it for the Elmore delays.
if { $step eq "extracted" } {
  set file [open $out_dir/load_caps.txt w]
  foreach pin [get_pins -hierarchical *] {
    if { [$pin is_load] && [$pin liberty_port] ne "NULL" } {
      puts $file "[get_full_name $pin] [get_property [$pin liberty_port] capacitance]"
    }
  }
  close $file

  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $out_dir/extracted.spef
  }
  rc_write_timing extracted
}

# ESTIMATES
# global_route leaves every net with detailed wires alone, so the wires are
# taken off in memory first. The database is never written. Global route
# then runs with the hook, pin access and arguments of the grt stage.
if { $step eq "estimate" } {
  report_wire_length -net [get_nets -hierarchical *] -detailed_route -verbose \
    -file $out_dir/wire_length_detailed.txt
  set unwired 0
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr unwired
    }
  }
  puts "rc_correlation: wires of $unwired nets taken off"

  source_env_var_if_exists PRE_GLOBAL_ROUTE_TCL
  set access_args ""
  append_env_var access_args dbProcessNode -db_process_node 1
  append_env_var access_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var access_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  pin_access {*}$access_args
  global_route -congestion_report_file $out_dir/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
  report_wire_length -net [get_nets -hierarchical *] -global_route -verbose -file $out_dir/wire_length.txt

  # Unit capacitance on one metal layer and unit resistance on the cut layer
  # below it, with every other value near zero, so that the estimated totals
  # of a net are its estimated length on that layer and its vias below.
  foreach level {1 2 3 4 5 6 7} {
    foreach other {1 2 3 4 5 6 7} {
      set_layer_rc -layer M$other -resistance 1e-9 -capacitance [expr { $other == $level ? 1.0 : 1e-9 }]
    }
    foreach cut {1 2 3 4 5 6 7 8} {
      set_layer_rc -via V$cut -resistance [expr { $cut == $level - 1 ? 1.0 : 1e-9 }]
    }
    estimate_parasitics -global_routing -spef_file $out_dir/probe_M$level.spef
  }

  # Every RC set is timed on this one global route, because two global
  # routes of the same database differ (1,122,485 and 1,148,860 um in run
  # r13). The fit runs in between and writes the fitted sets, and RC_FIT,
  # when given, names the copy for the flow. RC_SETS then holds {name file}
  # pairs, each file read over the platform values.
  proc rc_time_set { name rc_file } {
    source $::env(PLATFORM_DIR)/setRC.tcl
    if { $rc_file ne "" } {
      source $rc_file
    }
    foreach kind {global_routing placement} {
      estimate_parasitics -$kind -spef_file $::out_dir/${kind}_$name.spef
      rc_write_timing ${kind}_$name
    }
  }
  rc_time_set platform ""

  set fit_args [list --platform $::env(PLATFORM_DIR)/setRC.tcl]
  if { [info exists ::env(RC_FIT)] } {
    lappend fit_args --write $::env(RC_FIT)
  }
  exec python3 [file join $script_dir rc_correlation.py] fit $out_dir {*}$fit_args >@ stdout 2>@ stderr

  foreach {name rc_file} $::env(RC_SETS) {
    rc_time_set $name $rc_file
  }
}
