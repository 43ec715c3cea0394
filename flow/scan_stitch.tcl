set block [ord::get_db_block]
set db [ord::get_db]
set clock_chains 15

# CLOCK DOMAINS
# A flop's domain is the clock port that its CLK pin reaches backwards
# through buffers, inverters and clock gates.
proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc clock_port { net } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set bterms [$net getBTerms]
    if { [llength $bterms] > 0 } {
      return [[lindex $bterms 0] getName]
    }
    set driver [driver_of $net]
    if { $driver == "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if { $next == "NULL" } {
      set inputs {}
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] } {
          lappend inputs $iterm
        }
      }
      if { [llength $inputs] != 1 } {
        return ""
      }
      set next [lindex $inputs 0]
    }
    set net [$next getNet]
    if { $net == "NULL" } {
      return ""
    }
  }
  return ""
}

set flops [dict create clk {} pclk {}]
foreach inst [$block getInsts] {
  if { ![string match "SDFH*" [[$inst getMaster] getName]] } {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set domain [expr { $clock_net == "NULL" ? "" : [clock_port $clock_net] }]
  if { ![dict exists $flops $domain] } {
    utl::error FLW 921 "scan flop [$inst getName] is clocked by '$domain', not by clk or pclk"
  }
  dict lappend flops $domain $inst
}

# A synchronizer's first stage is the meta register of prs_sync and
# prs_reset_sync. A chain must not end there, since its output would then
# feed the scan-out port, a path that crossings treats as unsynchronized.
proc first_stage { inst } {
  set leaf [lindex [split [$inst getName] /] end]
  return [regexp {^meta(\\?\[[0-9]+\\?\])?\$} $leaf]
}

# CHAIN ORDER
# Fifteen chains share the clk flops and one takes the pclk flops, so no
# chain crosses a clock and none needs a lockup latch. Each clk chain takes
# a vertical stripe of flops, climbs its western half and
# comes back down its eastern half, so that it starts and ends at the south
# edge, where its scan ports are.
proc by_x { insts } {
  return [lmap entry [lsort -integer -index 0 [lmap inst $insts { list [lindex [$inst getLocation] 0] $inst }]] { lindex $entry 1 }]
}
proc by_y { insts { order -increasing } } {
  return [lmap entry [lsort $order -integer -index 0 [lmap inst $insts { list [lindex [$inst getLocation] 1] $inst }]] { lindex $entry 1 }]
}

proc stripe_order { stripe } {
  set stripe [by_x $stripe]
  set half [expr { [llength $stripe] / 2 }]
  set up [by_y [lrange $stripe 0 [expr { $half - 1 }]]]
  set down [by_y [lrange $stripe $half end] -decreasing]
  set path [concat $up $down]

  # Flops behind one clock gate stay together, taken where the path first
  # meets their group. A shift from a gated branch into a free one, which
  # the tree clocks apart, then happens only a few times a chain.
  set groups [dict create]
  foreach flop $path {
    dict lappend groups [[$flop findITerm CLK] getNet] $flop
  }
  set chain {}
  dict for {clock_net members} $groups {
    lappend chain {*}$members
  }
  for { set index [expr { [llength $chain] - 1 }] } { $index >= 0 } { incr index -1 } {
    if { ![first_stage [lindex $chain $index]] } {
      break
    }
  }
  if { $index < 0 } {
    utl::error FLW 922 "a scan chain holds only synchronizer first stages"
  }
  set last [lindex $chain $index]
  return [concat [lreplace $chain $index $index] [list $last]]
}

set chains {}
set clock_flops [by_x [dict get $flops clk]]
set count [llength $clock_flops]
for { set chain 0 } { $chain < $clock_chains } { incr chain } {
  set first [expr { $chain * $count / $clock_chains }]
  set last [expr { ($chain + 1) * $count / $clock_chains - 1 }]
  lappend chains [stripe_order [lrange $clock_flops $first $last]]
}
lappend chains [stripe_order [dict get $flops pclk]]

# STITCHING
proc output_net { inst } {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

proc port_net { name } {
  set bterm [[ord::get_db_block] findBTerm $name]
  if { $bterm == "NULL" } {
    utl::error FLW 923 "port $name is missing"
  }
  set net [$bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# The RTL ties each scan output low. The tie cell, and the port buffer if
# placement added one, are taken out, and a buffer beside the port drives
# it from the end of the chain.
proc remove_unloaded { inst } {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    set driver [driver_of $net]
    if { [llength [$net getITerms]] == ($driver != "NULL") && [llength [$net getBTerms]] == 0 } {
      set source [expr { $driver == "NULL" ? "NULL" : [$driver getInst] }]
      odb::dbNet_destroy $net
      if { $source != "NULL" } {
        remove_unloaded $source
      }
    }
  }
}

set index 0
foreach chain $chains {
  set previous [port_net "scan_in\[$index\]"]
  foreach flop $chain {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [output_net $flop]
  }

  set out_net [port_net "scan_out\[$index\]"]
  set driver [driver_of $out_net]
  if { $driver != "NULL" } {
    $driver disconnect
    remove_unloaded [$driver getInst]
  }
  regexp {_ASAP7_75t_([A-Z]+)$} [[[lindex $chain end] getMaster] getName] -> flavour
  set buffer_master [$db findMaster BUFx2_ASAP7_75t_$flavour]
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  set pin [lindex [[$block findBTerm "scan_out\[$index\]"] getBPins] 0]
  set box [$pin getBBox]
  $buffer setLocation [$box xMin] [[$block getCoreArea] yMin]
  $buffer setPlacementStatus PLACED
  foreach iterm [$buffer getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm connect $previous
    } elseif { [$iterm isOutputSignal] } {
      $iterm connect $out_net
    }
  }

  utl::info FLW 924 "scan chain $index: [llength $chain] flops"
  incr index
}
global_connect
