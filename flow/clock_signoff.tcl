# The sign-off's parasitics name the hierarchy with another divider, so the
# divider is changed only while they are read. The SDC's pin names need the
# database's own divider.
if {$::env(CLOCK_REPORT_SPEF) eq ""} {
  error "clock_signoff: no parasitics given"
}
set ::divider [lindex [exec grep -m1 {^\*DIVIDER} $::env(CLOCK_REPORT_SPEF)] 1]
if {$::divider eq ""} {
  error "clock_signoff: no divider in $::env(CLOCK_REPORT_SPEF)"
}

# Port budgets take their reference register from the clock arrivals that the
# session has when the SDC is read, and clock_report.tcl reads the SDC ahead
# of the parasitics. Here the parasitics come first and its later read is
# skipped.
set ::prs_parasitics 0
rename read_spef prs_read_spef
rename read_sdc prs_read_sdc
proc read_spef {args} {
  if {!$::prs_parasitics} {
    sta::set_path_divider $::divider
    prs_read_spef {*}$args
    sta::set_path_divider /
    set ::prs_parasitics 1
    # Drivers of nets without loads (the tree's dummy loads, unread inputs)
    # have no parasitics and do not count.
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
      error "clock_signoff: unparsed annotation report"
    }
    set loaded {}
    foreach line [split $annotation \n] {
      set name [string trim $line]
      if {$name eq "" || [string match "Found *" $name]} {
        continue
      }
      set pin [get_pins -quiet $name]
      if {$pin eq "" && [get_ports -quiet $name] ne ""} {
        set pin [sta::get_port_pin [get_ports $name]]
      }
      if {$pin eq ""} {
        error "clock_signoff: unparsed annotation line: $line"
      }
      set net [get_nets -quiet -of_objects $pin]
      if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
        lappend loaded $name
      }
    }
    puts "clock_signoff: $unannotated drivers without parasitics and $partial with part of them,\
          [llength $loaded] of them with loads"
    if {[llength $loaded] > 0} {
      error "clock_signoff: loaded nets without full parasitics: [lrange $loaded 0 4]"
    }
  }
}
proc read_sdc {args} {
  read_spef $::env(CLOCK_REPORT_SPEF)
  prs_read_sdc {*}$args
}

# The sign-off's parasitics name nets as its own copy of the final database
# does, whose names carry no escaped dividers, so that copy is read here.
# clock_report.tcl then finds the design loaded.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CLOCK_REPORT_DB)

source [file join [file dirname [info script]] clock_report.tcl]

proc prs_slew {pin} {
  sta::redirect_string_begin
  report_slews $pin
  set line [string trim [sta::redirect_string_end]]
  if {![regexp {\^ ([0-9.]+):([0-9.]+) v ([0-9.]+):([0-9.]+)$} $line -> rise_min rise_max fall_min fall_max]} {
    error "unparsed slew line: $line"
  }
  return [expr {max($rise_max, $fall_max)}]
}

proc prs_worst {pins property} {
  set worst {}
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {$slack eq "" || $slack eq "INF" || $slack eq "-INF"} {
      continue
    }
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name $pin]]
    }
  }
  if {$worst eq ""} {
    error "no $property on [llength $pins] pins"
  }
  return $worst
}

set mean [expr {$sum / [llength $arrivals]}]

# SRAM CLOCK PINS
set macro_arrivals {}
set macro_slews {}
set macro_inputs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [prs_pin [$inst findITerm clk]]
  lappend macro_arrivals [get_property $pin arrival_max_rise]
  lappend macro_slews [prs_slew $pin]
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getName] ne "clk" && [$iterm getNet] ne "NULL"
        && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend macro_inputs [prs_pin $iterm]
    }
  }
}
if {[llength $macro_arrivals] != 10} {
  error "[llength $macro_arrivals] SRAM macros, expected 10"
}
set macro_arrivals [lsort -real $macro_arrivals]
puts [format "clock_report %s: SRAM clock pins, arrival %.1f to %.1f ps against the register mean %.1f ps, slew up to %.1f ps" \
  $corner [lindex $macro_arrivals 0] [lindex $macro_arrivals end] $mean [lindex [lsort -real $macro_slews] end]]

# SRAM INPUTS
lassign [prs_worst $macro_inputs slack_min] slack pin
puts [format "clock_report %s: hold at %d SRAM inputs, worst %.1f ps at %s" $corner [llength $macro_inputs] $slack $pin]
lassign [prs_worst $macro_inputs slack_max] slack pin
puts [format "clock_report %s: setup at %d SRAM inputs, worst %.1f ps at %s" $corner [llength $macro_inputs] $slack $pin]

# CLOCK-GATING CHECKS
set enables {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend enables [prs_pin [$inst findITerm ENA]]
  }
}
lassign [prs_worst $enables slack_max] slack pin
puts [format "clock_report %s: gating setup at %d clock-gate enables, worst %.1f ps at %s" $corner [llength $enables] $slack $pin]
lassign [prs_worst $enables slack_min] slack pin
puts [format "clock_report %s: gating hold at %d clock-gate enables, worst %.1f ps at %s" $corner [llength $enables] $slack $pin]
