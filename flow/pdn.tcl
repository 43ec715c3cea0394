# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 runs at half the stock pitch, because the 18 nm rails between its
# straps set most of the static drop.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 straps stand only between and beside the reserved bands, which the
# floorplan marks as M7 obstructions over the full height.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if { [[$box getTechLayer] getName] == "M7" } {
    lappend bands [list [expr { [$box xMin] / double($dbu) }] [expr { [$box xMax] / double($dbu) }]]
  }
}
set bands [lsort -real -index 0 $bands]
if { [llength $bands] == 0 } {
  utl::error FLW 911 "no reserved M7 bands in the floorplan"
}

set m7_width 0.544
set m7_pitch 7.2
set m7_clearance 0.6
set pair [expr { 3 * $m7_width }]
set core_left [expr { [$core xMin] / double($dbu) }]
set core_right [expr { [$core xMax] / double($dbu) }]
set gap_left $core_left
foreach band [concat $bands [list [list $core_right $core_right]]] {
  set gap_right [lindex $band 0]
  set room [expr { $gap_right - $gap_left - 2 * $m7_clearance - $pair }]
  if { $room >= 0 } {
    set count [expr { int($room / $m7_pitch) + 1 }]
    set used [expr { ($count - 1) * $m7_pitch + $pair }]
    set offset [expr { $gap_left - $core_left + ($gap_right - $gap_left - $used) / 2 }]
    add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_width \
      -pitch $m7_pitch -offset [format %.3f $offset] -number_of_straps $count
  }
  set gap_left [lindex $band 1]
}

add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 0.7 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 0.7 -pitch 5.4 -offset 2.0

# Via arrays at the default cut pitch break the deck's V6 and V8 spacing.
# The M1 to M2 ties take a cut every 0.54 um instead of every 36 nm. The
# dense ties were two thirds of the supply cuts that each router worker
# loads and keeps until its batch ends (run r14: 3.1 million cuts, 31 MB a
# worker).
add_pdn_connect -grid core -layers {M1 M2} -cut_pitch {0.54 0.54}
# One cut a layer at each M2 to M5 crossing. The arrays' 90 nm M3 bars stood
# within 0.3 um of 56% of the router's violations outside the macros, on 31%
# of the area (run r14).
add_pdn_connect -grid core -layers {M2 M5} -max_rows 1 -max_columns 1
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRIDS
set macro_masters {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macro_masters [[$inst getMaster] getName]
  }
}
define_pdn_grid -name macros -voltage_domains CORE -macro -cells [lsort -unique $macro_masters] \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
