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
global_connect
detailed_placement

# TIMING REPAIR
# The SDC is read again now that the tree is built, so that each port
# delay counts from the mean clock arrival at its registers.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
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
