source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(LAYER_PARASITICS_FILE)

set block [ord::get_db_block]
set failures {}

proc fail { message } {
  global failures
  lappend failures $message
  puts "FAIL: $message"
}

# CONSTRAINTS
# The SDC is read as written, not as the flow rewrote it, so a name that
# matches nothing in the placed netlist shows as a read warning.
sta::redirect_string_begin
read_sdc $::env(FUNC_SDC)
set messages [sta::redirect_string_end]
foreach line [split $messages "\n"] {
  if { [regexp {(WARNING|ERROR) STA-} $line] } {
    fail "SDC: $line"
  }
}

# An asynchronous input that the SDC bounds by set_max_delay alone, with no
# port budget, counts as constrained, as it does at sign-off.
proc bounded { item kind } {
  set objects [expr { $kind == "port" ? [get_ports -quiet $item] : [get_pins -quiet $item] }]
  if { [llength $objects] == 0 } {
    return 0
  }
  sta::redirect_string_begin
  if { $kind == "port" } {
    report_checks -from $objects -format full
  } else {
    report_checks -to $objects -format full
  }
  return [regexp {max_delay} [sta::redirect_string_end]]
}

sta::redirect_string_begin
check_setup -verbose
set setup_report [sta::redirect_string_end]
set kind ""
foreach line [split $setup_report "\n"] {
  set item [string trim $line]
  if { [string match "Warning:*" $line] } {
    set kind [expr { [string match "*input ports*" $line] || [string match "*output ports*" $line] ? "port" : "pin" }]
    set header $line
  } elseif { $item != "" && $kind != "" } {
    if { [bounded $item $kind] } {
      puts "note: $item is bounded by set_max_delay alone"
    } else {
      fail "check_setup: $header $item"
    }
  }
}

# MACROS
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    fail "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if { [$box xMin] % $grid || [$box yMin] % $grid } {
    fail "macro $name is off the manufacturing grid"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
       || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    fail "macro $name lies outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
         && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      fail "macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}
if { [llength $macros] == 0 } {
  fail "no macros in the placed design"
}

if { [catch { check_placement -verbose } message] } {
  fail "check_placement: $message"
}

# SUPPLIES
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { ($type == "POWER" || $type == "GROUND") && [$iterm getNet] == "NULL" } {
      if { [incr open_pins] <= 10 } {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is open"
      }
    }
  }
}
if { $open_pins > 10 } {
  fail "[expr { $open_pins - 10 }] more supply pins are open"
}

# The kit gives M8 and M9 no resistance, which stops the grid analysis.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  sta::redirect_string_begin
  set status [catch { check_power_grid -net [$net getName] } message]
  set report [sta::redirect_string_end]
  if { $status || [regexp {(WARNING|ERROR) PSM-} $report] } {
    fail "check_power_grid [$net getName]: [string range "$message $report" 0 400]"
  }
}

# TIMING
# Reported, not judged: the tree is not built yet.
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

if { [llength $failures] > 0 } {
  puts "placement check: [llength $failures] failures"
  exit 1
}
puts "placement check: clean"
