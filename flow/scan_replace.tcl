set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if { $scan_enable == "NULL" } {
  utl::error FLW 901 "scan_en has no net to tie the scan enables to"
}

# SCAN FLOPS
# The kit's scan_replace crashes on ASAP7, so each DFFHQNx<n> is rebuilt as
# the SDFHx<n> of the same drive and threshold. SDFH has QN only, like the
# flop that it replaces, and SI stays open until the chains are stitched.
set replaced 0
set others {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if { ![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> drive flavour] } {
    if { [$master isSequential] && ![$master isBlock] && ![string match "SDFH*" $master_name] } {
      lappend others "[$inst getName] ($master_name)"
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if { $scan_master == "NULL" } {
    utl::error FLW 902 "no SDFHx${drive}_ASAP7_75t_$flavour for [$inst getName]"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if { $net != "NULL" } {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  incr replaced
}

# Clock gates are the only other sequential cells that the RTL may hold.
set others [lsearch -all -inline -not $others "*ICG*"]
if { [llength $others] > 0 } {
  utl::error FLW 903 "flip-flops without a scan twin: [join [lrange $others 0 9] {, }]"
}
utl::info FLW 904 "replaced $replaced flip-flops with scan flip-flops"
