# Scan flop swap

source [file join [file dirname [info script]] open.tcl]
set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net, or give the port one when the RTL leaves it unread.
set enable_port [$block findBTerm scan_en]
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

proc is_sync_first_stage {name} {
  foreach pattern $::scan_sync_first_stage {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Swap each rising-edge flop for the scan flop of the same drive and flavor.
# SDFH has QN only, like DFFHQN, so the swap keeps the logic and the chains invert at every stage.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive flavor]} {
    if {[regexp {^(DFF|ASYNC)} $master]} {
      lappend kept "[$inst getName] $master"
    }
    continue
  }
  set name [$inst getName]
  if {[is_sync_first_stage $name]} {
    lappend kept "$name synchronizer"
    continue
  }
  set pins {}
  foreach pin {D CLK QN} {
    dict set pins $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor] $name]
  dict for {pin net} $pins {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $enable_net
  incr swapped
}

# report
puts "scan swap: $swapped flops swapped, [llength $kept] left as they are"
foreach line $kept {
  puts "  not swapped: $line"
}
write_db $::env(STAGE_OUTPUT)
