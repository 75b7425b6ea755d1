# SCAN FLOP SWAP
# ASAP7 has no scan_replace mapping, so every DFFHQN flop is rebuilt as the
# SDFH flop of the same drive and Vt. SI stays open until the chains are
# stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set skip_patterns [expr {[info exists ::env(SCAN_SKIP)] ? $::env(SCAN_SKIP) : {}}]

set scan_enable_net [[$block findBTerm scan_en] getNet]
if { $scan_enable_net == "NULL" } {
  utl::error FLW 901 "scan_en has no net"
}

set swapped 0
set skipped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt] } {
    continue
  }
  set name [$inst getName]
  set skip 0
  foreach pattern $skip_patterns {
    if { [regexp -- $pattern $name] } {
      set skip 1
    }
  }
  if { $skip } {
    incr skipped
    continue
  }

  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${vt}]
  set scan_inst [odb::dbInst_create $block $scan_master "${name}__scan"]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if { $net != "NULL" } {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable_net
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}

puts "Scan swap: $swapped flops replaced, $skipped left off the chains"
