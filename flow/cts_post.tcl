proc prs_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# A register is gated when a clock gate lies between it and the clk port.
proc prs_is_gated {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [prs_driver $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return 1
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

proc prs_register_means {} {
  set block [ord::get_db_block]
  set sums {0 0 0 0}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {[string match *pclk* [$net getName]]} {
      continue
    }
    set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    set index [expr {[prs_is_gated $net] ? 0 : 2}]
    lset sums $index [expr {[lindex $sums $index] + $arrival}]
    lset sums [expr {$index + 1}] [expr {[lindex $sums [expr {$index + 1}]] + 1}]
  }
  lassign $sums gated_sum gated_count free_sum free_count
  return [list [expr {$gated_sum / $gated_count}] [expr {$free_sum / $free_count}]]
}


# SINKS ON TRUNK NETS
# The tree builder leaves a few registers and gates on nets that also drive
# buffers, such as a gate copy on a level-five net of 16 leaves whose clock
# pin read 115 ps at SS (run r17). Each such sink moves to the nearest leaf
# net below its own net, which keeps its gating and adds one or two levels.
proc prs_is_sink {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[$iterm getIoType] eq "INPUT"
    && ([string match SDFH* [$master getName]] || [string match ICG* [$master getName]])}]
}

proc prs_leaf_nets {net} {
  set leaves {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set buffers {}
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] eq "INPUT" && [string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend buffers $output
        }
      }
    }
    if {[llength $buffers] == 0 && $current ne $net} {
      lappend leaves $current
    }
    set queue [concat $queue $buffers]
  }
  return $leaves
}

set block [ord::get_db_block]
set moved 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set sinks {}
  set drives_buffer 0
  foreach iterm [$net getITerms] {
    if {[prs_is_sink $iterm]} {
      lappend sinks $iterm
    } elseif {[$iterm getIoType] eq "INPUT" && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set drives_buffer 1
    }
  }
  if {!$drives_buffer || [llength $sinks] == 0} {
    continue
  }
  set leaves {}
  foreach leaf [prs_leaf_nets $net] {
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend leaves [list $leaf [lindex [[$iterm getInst] getLocation] 0] [lindex [[$iterm getInst] getLocation] 1]]
      }
    }
  }
  if {[llength $leaves] == 0} {
    continue
  }
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    set best ""
    foreach leaf $leaves {
      set distance [expr {abs([lindex $leaf 1] - $x) + abs([lindex $leaf 2] - $y)}]
      if {$best eq "" || $distance < [lindex $best 1]} {
        set best [list [lindex $leaf 0] $distance]
      }
    }
    $iterm disconnect
    $iterm connect [lindex $best 0]
    incr moved
  }
}
puts "cts_post: $moved sinks moved from trunk nets to a leaf"

# FREE REGISTER STAGES
# The registers outside the clock gates sit one gate and one subtree level
# nearer the root than the gated ones (run r15: 312 and 395 ps at SS), and
# port registers of both kinds must stay within 5% of the period of the
# mean. Each group of free registers on a tree net therefore gets BUFx4
# stages of its own, one at a time while the gap exceeds half a stage.
proc prs_free_groups {} {
  set block [ord::get_db_block]
  set groups {}
  set queue [list [[$block findBTerm clk] getNet]]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set registers {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match SDFH* [$master getName]]} {
        lappend registers $iterm
      } elseif {[string match BUF* [$master getName]]} {
        set output [[[$iterm getInst] findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      }
    }
    if {[llength $registers] > 0} {
      lappend groups [list $net $registers]
    }
  }
  return $groups
}

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
lassign [prs_register_means] gated_mean free_mean
puts [format "cts_post: mean clock arrival at SS %.1f ps gated, %.1f ps free" $gated_mean $free_mean]
set block [ord::get_db_block]
set stage_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set stage_delay $::env(CTS_FREE_STAGE)
for {set stage 0} {$stage < 4 && $gated_mean - $free_mean > $stage_delay / 2} {incr stage} {
  set index 0
  foreach group [prs_free_groups] {
    lassign $group net registers
    set x 0
    set y 0
    foreach iterm $registers {
      set box [$iterm getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set name clk_free_stage_${stage}_$index
    set buffer [odb::dbInst_create $block $stage_master $name]
    set output [odb::dbNet_create $block ${name}_clk]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    foreach iterm $registers {
      $iterm disconnect
      $iterm connect $output
    }
    $buffer setLocation [expr {$x / [llength $registers] - [$stage_master getWidth] / 2}] \
      [expr {$y / [llength $registers] - [$stage_master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    incr index
  }
  estimate_parasitics -placement
  lassign [prs_register_means] gated_mean free_mean
  puts [format "cts_post: stage %d on %d free groups, mean clock arrival at SS %.1f ps gated, %.1f ps free" \
    $stage $index $gated_mean $free_mean]
}

# SRAM CLOCK PINS
# The SRAMs get a small tree of their own: a BUFx12 at the middle of each
# half of the macro row and one at each clock pin. Each half hangs on the
# trunk net nearest to it whose arrival lies one SRAM subtree ahead of the
# registers' mean, so that the SRAMs are clocked about as early as the
# registers that write them, which their 50 ps hold time needs.
proc prs_new_buffer {name input x y} {
  set block [ord::get_db_block]
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $net
}

set block [ord::get_db_block]
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst findITerm clk] getNet] eq "NULL"} {
    set box [[$inst findITerm clk] getBBox]
    lappend sram_pins [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}] \
      [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
if {[llength $sram_pins] != 10} {
  error "expected 10 SRAM clock pins off the tree, found [llength $sram_pins]"
}

lassign [prs_register_means] gated_mean free_mean
set sram_target [expr {$gated_mean - $::env(CTS_SRAM_SUBTREE)}]

# Trunk nets drive at least one more buffer.
set trunk {}
set queue [list [[$block findBTerm clk] getNet]]
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] eq "INPUT" && [string match BUF* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} {
        continue
      }
      lappend queue $output
      set arrival [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
      if {$arrival <= $sram_target} {
        lappend trunk [list $output [lindex [$inst getLocation] 0] [lindex [$inst getLocation] 1] $arrival]
      }
    }
  }
}
if {[llength $trunk] == 0} {
  error "no trunk net arrives before [format %.1f $sram_target] ps"
}
set sram_pins [lsort -integer -index 1 $sram_pins]
set index 0
foreach half [list [lrange $sram_pins 0 4] [lrange $sram_pins 5 9]] side {west east} {
  set x 0
  set y 0
  foreach pin $half {
    incr x [lindex $pin 1]
    incr y [lindex $pin 2]
  }
  set x [expr {$x / 5}]
  set y [expr {$y / 5}]
  set best {}
  foreach candidate $trunk {
    lassign $candidate net net_x net_y arrival
    set cost [expr {abs($net_x - $x) + abs($net_y - $y) + 1000.0 * ($sram_target - $arrival)}]
    if {$best eq "" || $cost < [lindex $best 1]} {
      set best [list $net $cost $arrival]
    }
  }
  lassign $best root cost arrival
  puts [format "cts_post: %s SRAMs behind %s, %.1f ps at SS, target %.1f ps" $side [$root getName] $arrival $sram_target]
  set middle [prs_new_buffer sram_clkbuf_$side $root $x $y]
  foreach pin $half {
    lassign $pin inst_name pin_x pin_y
    set net [prs_new_buffer sram_clkbuf_$index $middle $pin_x $pin_y]
    [[$block findInst $inst_name] findITerm clk] connect $net
    puts "cts_post: $inst_name clk from sram_clkbuf_$index behind sram_clkbuf_$side"
    incr index
  }
}
estimate_parasitics -placement
source [file join [file dirname [info script]] cts_ports.tcl]
source [file join [file dirname [info script]] lvt_tree.tcl]
prs_lvt_clock_trees {clk pclk}

lassign [prs_register_means] gated_mean free_mean
puts [format "cts_post: mean clock arrival at SS %.1f ps gated, %.1f ps free" $gated_mean $free_mean]

global_connect
detailed_placement

# TIMING REPAIR
# The SDC is read again on the final tree, so that each port delay counts
# from the mean clock arrival at its registers.
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
lassign [prs_register_means] gated_mean free_mean
puts [format "cts_post: mean clock arrival at SS %.1f ps gated, %.1f ps free" $gated_mean $free_mean]
report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -format end -group_path_count 20
report_checks -path_delay min -format end -group_path_count 20
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
