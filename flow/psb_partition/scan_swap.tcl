# Scan flops in place of plain flops
# ASAP7's scan flop (SDFH) has QN only, like the DFFHQN that synthesis maps to, so
# D, CLK and QN keep their nets. Flops with an asynchronous reset have no scan twin
# and stay as they are; only the reset synchronizers may have one. SE joins scan_en
# here, and SI stays open until the chains are stitched after the first placement.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x\d)_ASAP7_75t_(\w+)$} $master_name -> size vt]} {
    if {[regexp {^DFF|^DHL|^DLL} $master_name]} {
      if {![string match DFFASRHQN* $master_name] || ![string match *reset_sync* [$inst getName]]} {
        error "no scan twin for [$inst getName] ($master_name)"
      }
      lappend kept "[$inst getName] $master_name"
    }
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach pin {CLK D QN} {
    lappend connections $pin [[$inst findITerm $pin] getNet]
  }
  $inst rename "${name}_plain"
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFH${size}_ASAP7_75t_$vt] $name]
  foreach {pin net} $connections {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  incr swapped
}
global_connect

puts "Scan swap: $swapped flops swapped, [llength $kept] sequential cells kept"
foreach line $kept {
  puts "  kept $line"
}
