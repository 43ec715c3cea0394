# SRAM CLOCK PINS
# The SRAMs get a small tree of their own, fed from the root net of the free
# register tree: a BUFx12 at the middle of each half of the macro row and one
# at each clock pin. They are then clocked about as early as the gated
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

set root [$block findNet clknet_0_clk_regs]
if {$root eq "NULL"} {
  error "the free register tree has no net clknet_0_clk_regs"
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
  set middle [prs_new_buffer sram_clkbuf_$side $root [expr {$x / 5}] [expr {$y / 5}]]
  foreach pin $half {
    lassign $pin inst_name pin_x pin_y
    set net [prs_new_buffer sram_clkbuf_$index $middle $pin_x $pin_y]
    [[$block findInst $inst_name] findITerm clk] connect $net
    puts "cts_post: $inst_name clk from sram_clkbuf_$index behind sram_clkbuf_$side"
    incr index
  }
}
source [file join [file dirname [info script]] lvt_tree.tcl]
prs_lvt_clock_trees {clk pclk}

# REGISTER TREE LATENCY
# The tree builder puts delay buffers ahead of the free register tree to
# match the subtrees behind the clock gates. The SRAM subtree then loads
# that tree's root net, which left the free registers 43 ps after the gated
# ones on average at SS (run r06), about one and a half buffers. Whole
# buffers are taken off the end of the chain while the two means come closer.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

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

set block [ord::get_db_block]
set regs_root [$block findInst clkbuf_regs_0_clk]
if {$regs_root eq "NULL"} {
  error "the free register tree has no root buffer clkbuf_regs_0_clk"
}
set delay_chain {}
set net [[$regs_root findITerm A] getNet]
while {1} {
  set driver [prs_driver $net]
  if {$driver eq "NULL" || ![string match delaybuf_* [[$driver getInst] getName]] || [llength [$net getITerms]] != 2} {
    break
  }
  set delay_chain [linsert $delay_chain 0 [$driver getInst]]
  set net [[[$driver getInst] findITerm A] getNet]
}
lassign [prs_register_means] gated_mean free_mean
puts "cts_post: [llength $delay_chain] delay buffers ahead of the free register tree"
puts [format "cts_post: mean clock arrival at SS %.1f ps gated, %.1f ps free" $gated_mean $free_mean]

if {[llength $delay_chain] > 0} {
  set chain_start [get_property [get_pins [[lindex $delay_chain 0] getName]/A] arrival_max_rise]
  set chain_end [get_property [get_pins [[lindex $delay_chain end] getName]/Y] arrival_max_rise]
  set step [expr {($chain_end - $chain_start) / [llength $delay_chain]}]
  set cut [expr {min([llength $delay_chain], max(0, round(($free_mean - $gated_mean) / $step)))}]
  puts [format "cts_post: %.1f ps a delay buffer, %d taken off the free register tree" $step $cut]
  if {$cut > 0} {
    set removed [lrange $delay_chain end-[expr {$cut - 1}] end]
    set regs_input [$regs_root findITerm A]
    $regs_input disconnect
    $regs_input connect [[[lindex $removed 0] findITerm A] getNet]
    foreach buffer $removed {
      set output [[$buffer findITerm Y] getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
    }
  }
}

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
