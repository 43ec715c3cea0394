# The platform estimates clock wires at 51 ohm/um, while the tree is routed
# on M4 to M7. M5's values keep the tree from being built for wires that
# slow.
set_wire_rc -clock -layer M5

# The tree builder gives macros a tree of their own, and the clock gates go
# with them, which leaves gated and free branches up to 300 ps apart. The
# SRAM clock pins therefore leave the clock net here, so that one tree
# drives the gates and the registers; cts_post.tcl hangs each SRAM on the
# nearest free leaf of that tree.
set sram_pins 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "SRAM [$inst getName] has no connected clk pin"
  }
  if {[[$iterm getNet] getName] ne "clk"} {
    error "SRAM [$inst getName] is not clocked by clk"
  }
  incr sram_pins
  $iterm disconnect
}
puts "cts_pre: $sram_pins SRAM clock pins taken off the clock net"
if {$sram_pins != 10} {
  error "expected 10 SRAM clock pins, found $sram_pins"
}

# CLOCK GATE COPIES
# Each clock gate drives one leaf cluster of the tree. A gate whose registers
# spread further or number more is copied, each copy with the same enable and
# test inputs and placed at the middle of its share of the registers, found by
# halving the set along its longer side. The tree then reaches every gate at
# the depth of a leaf, so that the gated registers share the trunk with the
# free ones.
proc prs_split_sinks {sinks max_sinks max_span} {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $sinks] <= $max_sinks && max($width, $height) <= $max_span} {
    return [list $sinks]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [prs_split_sinks [lrange $sorted 0 [expr {$half - 1}]] $max_sinks $max_span] \
    [prs_split_sinks [lrange $sorted $half end] $max_sinks $max_span]]
}

set block [ord::get_db_block]
set max_sinks $::env(CTS_GATE_SINKS)
set max_span [ord::microns_to_dbu $::env(CTS_GATE_SPAN)]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set copies 0
foreach gate $gates {
  set net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      set box [$iterm getBBox]
      lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set index 0
  foreach cluster [prs_split_sinks $sinks $max_sinks $max_span] {
    set x 0
    set y 0
    foreach sink $cluster {
      incr x [lindex $sink 1]
      incr y [lindex $sink 2]
    }
    if {$index == 0} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy_$index"]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set copy_net [odb::dbNet_create $block "[$net getName]_copy_$index"]
      $copy_net setSigType CLOCK
      [$copy findITerm GCLK] connect $copy_net
      foreach sink $cluster {
        [lindex $sink 0] disconnect
        [lindex $sink 0] connect $copy_net
      }
      incr copies
    }
    set master [$copy getMaster]
    $copy setLocation [expr {$x / [llength $cluster] - [$master getWidth] / 2}] \
      [expr {$y / [llength $cluster] - [$master getHeight] / 2}]
    $copy setPlacementStatus PLACED
    incr index
  }
}

global_connect
detailed_placement
puts "cts_pre: [llength $gates] clock gates, $copies copies"
