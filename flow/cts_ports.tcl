# PORT REGISTERS
# Registers on port paths must stand within 5% of the period of the clk
# mean at every corner (46.9 ps), and the tree left them up to 64 ps early
# and 58 ps late at SS (run r15). An early register gets a BUFx4 ahead of
# its clock pin, shared with the other early port registers of its net, and
# a late one moves from its buffer's output to that buffer's input, until
# each lies within CTS_PORT_SKEW ps of the mean at SS.
proc prs_clock_mean {} {
  set sum 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![string match *pclk* [[[$inst findITerm CLK] getNet] getName]]} {
      set sum [expr {$sum + [get_property [sta::find_pin [$inst getName]/CLK] arrival_max_rise]}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}

set port_registers [dict create]
foreach prefix {bp_ tl_ m_axi_ scan_} {
  set inputs [get_ports -quiet -filter "direction == input" ${prefix}*]
  set outputs [get_ports -quiet -filter "direction == output" ${prefix}*]
  if {[llength $inputs]} {
    foreach end [sta::find_timing_paths -from $inputs -path_delay max -group_path_count 10000000 \
                   -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set pin [$end pin]
      if {![$pin is_top_level_port]} {
        dict set port_registers [[sta::sta_to_db_inst [$pin instance]] getName] 1
      }
    }
  }
  if {[llength $outputs]} {
    foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
      if {![$pin is_top_level_port]} {
        dict set port_registers [[sta::sta_to_db_inst [$pin instance]] getName] 1
      }
    }
  }
}

set block [ord::get_db_block]
set port_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set port_limit $::env(CTS_PORT_SKEW)
set port_index 0
set moves {}
set reverted 0
for {set round 0} {$round < 4} {incr round} {
  set mean [prs_clock_mean]
  set early [dict create]
  set late {}
  dict for {name unused} $port_registers {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set iterm [$inst findITerm CLK]
    if {[string match *pclk* [[$iterm getNet] getName]]} {
      continue
    }
    set arrival [get_property [sta::find_pin $name/CLK] arrival_max_rise]
    if {$arrival < $mean - $port_limit} {
      dict lappend early [[$iterm getNet] getName] $iterm
    } elseif {$arrival > $mean + $port_limit} {
      lappend late $iterm
    }
  }
  puts [format "cts_ports: round %d, clk mean %.1f ps at SS, %d port registers early on %d nets, %d late" \
    $round $mean [tcl::mathop::+ 0 {*}[lmap net [dict keys $early] {llength [dict get $early $net]}]] \
    [dict size $early] [llength $late]]
  if {[dict size $early] == 0 && [llength $late] == 0} {
    break
  }
  dict for {net_name iterms} $early {
    set x 0
    set y 0
    foreach iterm $iterms {
      set box [$iterm getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set name clk_port_delay_$port_index
    set buffer [odb::dbInst_create $block $port_master $name]
    set output [odb::dbNet_create $block ${name}_clk]
    $output setSigType CLOCK
    [$buffer findITerm A] connect [$block findNet $net_name]
    [$buffer findITerm Y] connect $output
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $output
    }
    $buffer setLocation [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
    $buffer setPlacementStatus PLACED
    incr port_index
  }
  foreach iterm $late {
    set driver NULL
    foreach candidate [[$iterm getNet] getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      puts "cts_ports: [[$iterm getInst] getName] is late behind no buffer"
      continue
    }
    set parent [[$driver findITerm A] getNet]
    lappend moves [list $iterm [$iterm getNet] $parent]
    $iterm disconnect
    $iterm connect $parent
  }
  estimate_parasitics -placement

  # A move onto a net that spans a whole branch can break the clock-pin
  # slew, so such a move is taken back.
  foreach move $moves {
    lassign $move iterm leaf parent
    sta::redirect_string_begin
    report_slews [sta::find_pin "[[$iterm getInst] getName]/CLK"]
    set line [string trim [sta::redirect_string_end]]
    set slew 0.0
    foreach value [regexp -all -inline {[0-9.]+} [lrange [split $line] 1 end]] {
      set slew [expr {max($slew, $value)}]
    }
    if {$slew > $::env(CTS_PORT_SLEW)} {
      $iterm disconnect
      $iterm connect $leaf
      incr reverted
    }
  }
  set moves {}
  estimate_parasitics -placement
}
puts "cts_ports: $reverted moves taken back for clock-pin slew over $::env(CTS_PORT_SLEW) ps"
puts "cts_ports: $port_index delay buffers ahead of port registers"
