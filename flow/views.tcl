source $::env(SCRIPTS_DIR)/load.tcl

# The timing model must not count the driving cell that the block's SDC puts
# on every input, since the top drives the ports with its own cells. It
# would add about 25 ps to every arc from the clock port, so
# set_driving_cell is ignored while the SDC is read.
rename set_driving_cell prs_set_driving_cell
proc set_driving_cell {args} {}
load_design 6_final.odb 6_final.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# One corner a session, so that the fast view gets its own clock to output.
set corner [lindex $::env(CORNERS) 0]
write_timing_model -scene $corner $::env(HANDOFF_DIR)/basilisk_prs_$corner.lib

# The reserved M7 bands are routing obstructions inside the block only. They
# are dropped before the abstract is written, so that it shows them free.
if { $corner == "slow" } {
  set block [ord::get_db_block]
  foreach obstruction [$block getObstructions] {
    if { [[[$obstruction getBBox] getTechLayer] getName] == "M7" } {
      odb::dbObstruction_destroy $obstruction
    }
  }
  write_abstract_lef $::env(HANDOFF_DIR)/basilisk_prs.lef
}
