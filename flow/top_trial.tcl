source $::env(SCRIPTS_DIR)/util.tcl

set handoff $::env(HANDOFF_DIR)
set trial $::env(TRIAL_DIR)
set corners {SS TT FF}
set margin 10.0
set bus_layer M7
set pin_length 0.2

# TECHNOLOGY AND VIEWS
read_lef $::env(TECH_LEF)
read_lef $handoff/basilisk_prs.lef

set stream [open $handoff/basilisk_prs_func.sdc]
set sdc [string map [list "\\\n" " "] [read $stream]]
close $stream
if { ![regexp -- {-lib_cell (\S+)} $sdc -> driver] } {
  utl::error FLW 921 "the func SDC names no driving cell"
}
set flavour [dict get {R RVT L LVT SL SLVT} [lindex [split $driver _] end]]

# The top's own clock reaches the block's clock pin; the outside delays count
# from the mean arrival at the block's registers, which each model gives.
define_corners {*}$corners
set arrival {}
foreach corner $corners {
  set model $handoff/basilisk_prs_$corner.lib
  read_liberty -corner $corner $model
  read_liberty -corner $corner \
    [lindex [lsort [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_*]] 0]
  set stream [open $model]
  set text [read $stream]
  close $stream
  if { ![regexp {comment : "[^"]*mean clock arrival at the registers: ([^"]*)"} $text -> listed] } {
    utl::error FLW 922 "$model gives no mean clock arrival"
  }
  foreach {clock value unit} [string map {, ""} $listed] {
    dict set arrival $corner $clock $value
  }
}

# TOP
set db [ord::get_db]
set master [$db findMaster basilisk_prs]
set buses {}
foreach mterm [$master getMTerms] {
  if { [$mterm getSigType] != "SIGNAL" } {
    continue
  }
  set name [$mterm getName]
  set direction [string tolower [$mterm getIoType]]
  if { [regexp {^(.*)\[(\d+)\]$} $name -> base bit] } {
    if { [dict exists $buses $base] } {
      lassign [dict get $buses $base] direction low high
      dict set buses $base [list $direction [expr { min($low, $bit) }] [expr { max($high, $bit) }]]
    } else {
      dict set buses $base [list $direction $bit $bit]
    }
  } else {
    dict set buses $name [list $direction {} {}]
  }
}
set ports [lsort [dict keys $buses]]
set stream [open $trial/gpu_trial.v w]
puts $stream "module gpu_trial ([join $ports {, }]);"
foreach port $ports {
  lassign [dict get $buses $port] direction low high
  set range [expr { $low eq "" ? "" : "\[$high:$low\] " }]
  puts $stream "  $direction $range$port;"
}
puts $stream "  basilisk_prs u_block ([join [lmap port $ports { string cat . $port ( $port ) }] {, }]);"
puts $stream "endmodule"
close $stream
read_verilog $trial/gpu_trial.v
link_design gpu_trial

# FLOORPLAN
# The block goes at a whole number of M7 pitches from the origin, so that its
# bands' tracks and the top's are one grid.
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]
set m7 [$tech findLayer $bus_layer]
set pitch [$m7 getPitch]
set width [$m7 getWidth]
set block_x [expr { int(ceil($margin * $dbu / $pitch)) * $pitch }]
set block_y [expr { int($margin * $dbu) }]
set die_x [expr { [$master getWidth] + 2 * $block_x }]
set die_y [expr { [$master getHeight] + 2 * $block_y }]
$block setDieArea [odb::new_Rect 0 0 $die_x $die_y]
source $::env(MAKE_TRACKS)
place_inst -name u_block -origin [list [expr { $block_x / double($dbu) }] [expr { $block_y / double($dbu) }]] \
  -orientation R0 -status FIRM

# TIMING AT THE PORTS
# The boundary lines of the func SDC, each port delay taken from its
# reference register to the top's clock plus the block's mean arrival. The
# delays lose -add_delay, so that each corner replaces the one before.
set kept {set_clock_uncertainty set_propagated_clock set_driving_cell set_load}
set results {}
foreach corner $corners {
  set lines {}
  foreach line [split $sdc \n] {
    if { ![regexp {^(\S+) (\S+) (.*)$} $line -> command value rest] } {
      continue
    }
    if { $command == "create_clock" || $command in $kept
         || ($command == "set_timing_derate" && ![string match {*\[*} $line])
         || ($command == "set_case_analysis" && [string match {*get_ports*} $line]) } {
      lappend lines $line
    } elseif { $command in {set_input_delay set_output_delay} } {
      regexp {get_clocks \{(\S+)\}} $rest -> clock
      set offset [dict get $arrival $corner $clock]
      set value [expr { $command == "set_input_delay" ? $value + $offset : $value - $offset }]
      regsub { -reference_pin \[get_pins \{[^\}]*\}\]} $rest {} rest
      regsub { -add_delay} $rest {} rest
      lappend lines "$command $value $rest"
    }
  }
  set stream [open $trial/boundary_$corner.sdc w]
  puts $stream [join $lines \n]
  close $stream
  read_sdc $trial/boundary_$corner.sdc

  foreach {side check} {max setup min hold} {
    foreach end [sta::find_timing_paths -path_delay $side -scenes $corner -group_path_count 1000000 \
                   -endpoint_path_count 1] {
      set pin [get_full_name [$end pin]]
      set port [expr { [string match u_block/* $pin] ? [get_full_name [get_property $end startpoint]] : $pin }]
      regexp {^(bp_|tl_|m_axi_|apb_|scan_)?} $port -> interface
      set interface [expr { $interface eq "" ? "other" : "$interface*" }]
      set slack [$end slack]
      set key [list $corner $check $interface]
      if { ![dict exists $results $key] || $slack < [lindex [dict get $results $key] 0] } {
        dict set results $key [list $slack $port]
      }
    }
  }
}
set stream [open $trial/ports.txt w]
foreach key [lsort [dict keys $results]] {
  lassign $key corner check interface
  lassign [dict get $results $key] slack port
  set line [format "TRIAL timing %s %s %-8s %+8.1f ps at %s" $corner $check $interface [expr { $slack * 1e12 }] $port]
  puts $line
  puts $stream $line
}
close $stream

# BUS OVER THE BLOCK
# The block's ports stay unconnected here: only the bus is routed, one wire
# on each top M7 track that lies wholly inside a band, pins on the south and
# north die edges.
foreach net [$block getNets] {
  odb::dbNet_destroy $net
}

set bands {}
set section 0
set stream [open $::env(BAND_PLAN)]
foreach line [split [read $stream] \n] {
  if { [string match "#*" $line] } {
    set section [expr { [string trim $line] == "# RESERVED M7 BANDS" }]
  } elseif { $section && [regexp {findLayer M7\] (\d+) (\d+) (\d+) (\d+)} $line -> left bottom right top] } {
    lappend bands [list [expr { $left + $block_x }] [expr { $right + $block_x }]]
  }
}
close $stream
if { [llength $bands] == 0 } {
  utl::error FLW 923 "no reserved M7 bands in $::env(BAND_PLAN)"
}

set grid [$block findTrackGrid $m7]
set half [expr { $width / 2 }]
set length [expr { int($pin_length * $dbu) }]
set wire 0
set counts {}
foreach band [lsort -integer -index 0 $bands] {
  lassign $band left right
  set count 0
  foreach x [$grid getGridX] {
    if { $x - $half < $left || $x + $half > $right } {
      continue
    }
    set net [odb::dbNet_create $block "l2_bus\[$wire\]"]
    foreach {suffix direction y0 y1} [list s INPUT 0 $length n OUTPUT [expr { $die_y - $length }] $die_y] {
      set bterm [odb::dbBTerm_create $net "l2_bus_$suffix\[$wire\]"]
      $bterm setIoType $direction
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $m7 [expr { $x - $half }] $y0 [expr { $x + $half }] $y1
      $bpin setPlacementStatus FIRM
    }
    incr wire
    incr count
  }
  lappend counts $count
}
puts "TRIAL bus: $wire wires on $bus_layer, [join $counts { + }] in the bands"

# The global router overflows on a full band, because the gcells at a band's
# edges count fewer tracks than the band holds, so each wire gets guides of
# its own along its track, on M7 alone. They are whole gcells, since the
# gcell grid follows the guides and a guide one track wide made the detailed
# router need over 6 GB. The router needs a layer of each direction, so M6
# is offered but has no guide.
set rows 100
set gcell [expr { $die_y / $rows }]
set guides $trial/bus.guide
set stream [open $guides w]
foreach net [$block getNets] {
  set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
  set column [expr { ([$box xMin] + [$box xMax]) / 2 / $gcell * $gcell }]
  puts $stream "[$net getName]\n("
  for { set row 0 } { $row < $rows } { incr row } {
    puts $stream "$column [expr { $row * $gcell }] [expr { $column + $gcell }] [expr { ($row + 1) * $gcell }] $bus_layer"
  }
  puts $stream ")"
}
close $stream
set_routing_layers -signal M6-$bus_layer
read_guides $guides
detailed_route -output_drc $trial/route_drc.rpt -verbose 1

# RESULT
if { ![file exists $trial/route_drc.rpt] } {
  utl::error FLW 925 "the detailed router wrote no violation report"
}
set stream [open $trial/route_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $stream]]
close $stream
set routed 0
set strays {}
set outside {}
set walker [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set piece [odb::new_dbWirePathShape]
foreach net [$block getNets] {
  set routing [$net getWire]
  if { $routing == "NULL" } {
    continue
  }
  incr routed
  set stray 0
  set astray 0
  $walker begin $routing
  while { [$walker getNextPath $path] } {
    while { [$walker getNextShape $piece] } {
      set shape [$piece cget -shape]
      if { [$shape isVia] || [[$shape getTechLayer] getName] != $bus_layer } {
        set stray 1
        continue
      }
      set inside 0
      foreach band $bands {
        if { [$shape xMin] >= [lindex $band 0] && [$shape xMax] <= [lindex $band 1] } {
          set inside 1
        }
      }
      set astray [expr { $astray || !$inside }]
    }
  }
  if { $stray } {
    lappend strays [$net getName]
  }
  if { $astray } {
    lappend outside [$net getName]
  }
}
set summary "TRIAL route: $routed of $wire wires routed, $violations violations,\
  [llength $strays] with a via or another layer, [llength $outside] outside the bands"
puts $summary
set stream [open $trial/route.txt w]
puts $stream "TRIAL bus: $wire wires on $bus_layer, [join $counts { + }] in the bands"
puts $stream $summary
close $stream
write_db $trial/gpu_trial.odb
if { $routed != $wire || $violations || [llength $strays] || [llength $outside] } {
  utl::error FLW 924 "the bus over the block did not route clean"
}
