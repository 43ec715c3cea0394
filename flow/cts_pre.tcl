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
