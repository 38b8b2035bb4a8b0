# Top scan flops in place of plain flops
# SDFH has QN only, as DFFHQN has, so D, CLK and QN keep their nets, SE joins
# scan_en and SI waits for the stitch. ASAP7 has no scan flop with an asynchronous
# reset, so the flops of the top's three psb_reset_sync instances stay plain; any
# other flop without a scan twin stops the floorplan.
set db [ord::get_db]
set block [ord::get_db_block]
set reset_synchronizers {u_core_reset_sync u_apb_reset_sync u_apb_bridge.u_core_reset_catch}

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

proc in_reset_synchronizer {name} {
  foreach prefix $::reset_synchronizers {
    if {[regexp "^[string map {. \\.} $prefix]\\.(first_stage|sync_reset_n)\\$" $name]} {
      return 1
    }
  }
  return 0
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set name [$inst getName]
  if {![regexp {^DFFHQN(x\d)_ASAP7_75t_(\w+)$} $master_name -> size vt]} {
    if {[regexp {^DFF|^DHL|^DLL} $master_name]} {
      if {![string match DFFASRHQN* $master_name] || ![in_reset_synchronizer $name]} {
        error "no scan twin for $name ($master_name)"
      }
      lappend kept "$name $master_name"
    }
    continue
  }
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

puts "Scan swap: $swapped flops swapped, [llength $kept] kept in the reset synchronizers"
foreach line $kept {
  puts "  kept $line"
}
