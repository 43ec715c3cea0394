# CLOCK TREE FIGURES
# Insertion delay and skew over the clk registers, the common share of the
# worst setup paths, and clock-pin slew, at the one corner of the session.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CLOCK_REPORT_DB) $::env(CLOCK_REPORT_SDC)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_REPORT_SPEF)] && $::env(CLOCK_REPORT_SPEF) ne ""} {
  read_spef $::env(CLOCK_REPORT_SPEF)
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set corner $::env(CORNERS)
set block [ord::get_db_block]

proc prs_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc prs_quantile {values fraction} {
  return [lindex $values [expr {min([llength $values] - 1, int([llength $values] * $fraction))}]]
}

# CLOCK-PIN SLEW
set slews {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set iterm [$inst findITerm clk]
  } elseif {[string match SDFH* [$master getName]] || [string match ICG* [$master getName]]} {
    set iterm [$inst findITerm CLK]
  } else {
    continue
  }
  if {[$iterm getNet] eq "NULL"} {
    error "[$inst getName] has no clock net"
  }
  sta::redirect_string_begin
  report_slews [prs_pin $iterm]
  set line [string trim [sta::redirect_string_end]]
  if {![regexp {\^ ([0-9.]+):([0-9.]+) v ([0-9.]+):([0-9.]+)$} $line -> rise_min rise_max fall_min fall_max]} {
    error "unparsed slew line: $line"
  }
  lappend slews [list [expr {max($rise_max, $fall_max)}] [$inst getName]]
}
set slews [lsort -real -index 0 $slews]
set over 0
foreach entry $slews {
  if {[lindex $entry 0] > 60.0} {
    incr over
  }
}
puts [format "clock_report %s: clock-pin slew over %d pins, median %.1f ps, 99th percentile %.1f ps, worst %.1f ps at %s, %d over 60 ps" \
  $corner [llength $slews] [lindex [prs_quantile $slews 0.5] 0] [lindex [prs_quantile $slews 0.99] 0] \
  [lindex [lindex $slews end] 0] [lindex [lindex $slews end] 1] $over]

# INSERTION DELAY AND SKEW
set arrivals {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm CLK]
  if {[string match *pclk* [[$iterm getNet] getName]]} {
    continue
  }
  lappend arrivals [get_property [prs_pin $iterm] arrival_max_rise]
}
set arrivals [lsort -real $arrivals]
set sum 0.0
foreach arrival $arrivals {
  set sum [expr {$sum + $arrival}]
}
puts [format "clock_report %s: insertion delay over %d clk registers, min %.1f ps, mean %.1f ps, max %.1f ps, skew %.1f ps" \
  $corner [llength $arrivals] [lindex $arrivals 0] [expr {$sum / [llength $arrivals]}] [lindex $arrivals end] \
  [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]

# COMMON SHARE
# The common part of a path's clock is read from its reconvergence
# pessimism, which is the 10% spread of the late and early derates over it.
sta::redirect_string_begin
report_checks -path_delay max -group_path_count 300 -endpoint_path_count 1 -format full -path_group clk
set text [sta::redirect_string_end]
set shares {}
set losses {}
set latencies {}
set pessimism 0.0
foreach line [split $text \n] {
  if {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock network delay \(propagated\)} $line -> value]} {
    lappend latencies $value
  } elseif {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $line -> value]} {
    set pessimism $value
  } elseif {[regexp {slack \((MET|VIOLATED)\)} $line]} {
    if {[llength $latencies] == 2 && [lindex $latencies 0] > 0 && [lindex $latencies 1] > 0} {
      lassign $latencies launch capture
      set common [expr {$pessimism / 0.10}]
      lappend shares [expr {$common / $launch}]
      lappend losses [expr {0.05 * ($launch + $capture - 2 * $common)}]
    }
    set latencies {}
    set pessimism 0.0
  }
}
if {[llength $shares] == 0} {
  error "no register to register path in the worst 300 of clk"
}
set shares [lsort -real $shares]
set losses [lsort -real $losses]
puts [format "clock_report %s: common share of the clock over %d worst register paths, 10th percentile %.2f, median %.2f; derate on the rest median %.1f ps, worst %.1f ps" \
  $corner [llength $shares] [prs_quantile $shares 0.1] [prs_quantile $shares 0.5] \
  [prs_quantile $losses 0.5] [lindex $losses end]]

report_worst_slack -max
report_worst_slack -min
