# LVT ON THE CLOCK TREES
# Repair of long clock wires picks its buffers from the whole library, SLVT
# included, which the approved list keeps off the clock trees. Every SLVT
# buffer or inverter reached from a clock port is swapped for its LVT twin.
proc prs_lvt_clock_trees {ports} {
  set block [ord::get_db_block]
  set queue {}
  foreach port $ports {
    lappend queue [[$block findBTerm $port] getNet]
  }
  set seen [dict create]
  set swapped 0
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV)} $master]} {
        set output Y
      } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        set output GCLK
      } else {
        continue
      }
      if {[string match *_ASAP7_75t_SL $master]} {
        set twin [string range $master 0 end-2]L
        $inst swapMaster [[ord::get_db] findMaster $twin]
        puts "lvt_tree: [$inst getName] $master to $twin"
        incr swapped
      }
      set next [[$inst findITerm $output] getNet]
      if {$next ne "NULL"} {
        lappend queue $next
      }
    }
  }
  puts "lvt_tree: $swapped SLVT cells swapped on the trees of $ports"
}
