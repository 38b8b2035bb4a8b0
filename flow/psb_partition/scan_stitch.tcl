# Scan chains stitched by place
# The flops are cut into horizontal strips of equal count, one chain a strip, and
# strips go to chains in the order of their scan_in pins from south to north. A
# chain runs east along the lower half of its strip and back west along the upper
# half, so that it starts and ends near the west edge. SDFH has QN only, so each
# chain inverts at every flop.
set db [ord::get_db]
set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set chain_limit $::env(SCAN_CHAIN_MAX)
set enable_fanout $::env(SCAN_ENABLE_FANOUT)
set buffer [$db findMaster BUFx2_ASAP7_75t_R]
set leaf_buffer [$db findMaster BUFx4_ASAP7_75t_R]
set chain_buffer_master [$db findMaster BUFx12f_ASAP7_75t_R]

proc pin_y {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc centre {instances} {
  set x 0
  set y 0
  foreach inst $instances {
    lassign [$inst getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  set count [llength $instances]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc place_at {inst location} {
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
}

# Removes cells left driving nothing, such as the ties that held scan_out low
proc remove_dangling {net} {
  set block [ord::get_db_block]
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    if {![regexp {^(TIE|BUF|INV)} [[$inst getMaster] getName]]} {
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dangling $input
    }
  }
}

# Scan flops and their places
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flop_count [llength $flops]
if {$flop_count > $chain_count * $chain_limit} {
  error "$flop_count scan flops do not fit $chain_count chains of $chain_limit"
}

# Chains in the order of their scan_in pins
set chain_order {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend chain_order [list $chain [pin_y "scan_in\[$chain\]"]]
}
set chain_order [lsort -integer -index 1 $chain_order]

set flops [lsort -integer -index 2 $flops]
set enable_net [[$block findBTerm scan_en] getNet]
for {set strip 0} {$strip < $chain_count} {incr strip} {
  set chain [lindex $chain_order $strip 0]
  set first [expr {$strip * $flop_count / $chain_count}]
  set last [expr {($strip + 1) * $flop_count / $chain_count - 1}]
  set members [lrange $flops $first $last]
  set half [expr {[llength $members] / 2}]
  set eastward [lsort -integer -index 1 [lrange $members 0 [expr {$half - 1}]]]
  set westward [lsort -integer -decreasing -index 1 [lrange $members $half end]]
  set order {}
  foreach member [concat $eastward $westward] {
    lappend order [lindex $member 0]
  }

  # A synchronizer's first stage never ends a chain
  if {[string match *first_stage* [[lindex $order end] getName]]} {
    set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
  }

  # Shift path
  set in_term [$block findBTerm "scan_in\[$chain\]"]
  set shift_net [$in_term getNet]
  if {$shift_net eq "NULL"} {
    set shift_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_term connect $shift_net
  }
  set position 0
  foreach flop $order {
    [$flop findITerm SI] connect $shift_net
    set output [$flop findITerm QN]
    set shift_net [$output getNet]
    if {$shift_net eq "NULL"} {
      set shift_net [odb::dbNet_create $block "scan_chain_${chain}_$position"]
      $output connect $shift_net
    }
    incr position
  }

  set out_term [$block findBTerm "scan_out\[$chain\]"]
  set tied [$out_term getNet]
  if {$tied ne "NULL"} {
    $out_term disconnect
    remove_dangling $tied
  }
  set out_net [odb::dbNet_create $block "scan_out\[$chain\]"]
  $out_term connect $out_net
  set out_buffer [odb::dbInst_create $block $buffer "scan_out_buffer_$chain"]
  [$out_buffer findITerm A] connect $shift_net
  [$out_buffer findITerm Y] connect $out_net
  place_at $out_buffer [centre [list [lindex $order end]]]

  # Scan enable: a leaf buffer for every few flops along the chain, a chain buffer above them
  set chain_net [odb::dbNet_create $block "scan_enable_$chain"]
  set chain_buffer [odb::dbInst_create $block $chain_buffer_master "scan_enable_buffer_$chain"]
  [$chain_buffer findITerm A] connect $enable_net
  [$chain_buffer findITerm Y] connect $chain_net
  set leaves {}
  for {set group 0} {$group * $enable_fanout < [llength $order]} {incr group} {
    set sinks [lrange $order [expr {$group * $enable_fanout}] [expr {($group + 1) * $enable_fanout - 1}]]
    set leaf_net [odb::dbNet_create $block "scan_enable_${chain}_$group"]
    set leaf [odb::dbInst_create $block $leaf_buffer "scan_enable_buffer_${chain}_$group"]
    [$leaf findITerm A] connect $chain_net
    [$leaf findITerm Y] connect $leaf_net
    foreach flop $sinks {
      [$flop findITerm SE] connect $leaf_net
    }
    place_at $leaf [centre $sinks]
    lappend leaves $leaf
  }
  place_at $chain_buffer [centre $leaves]
  puts "Scan chain $chain: [llength $order] flops, [llength $leaves] enable buffers"
}

# The enable tree stays as built; placement would otherwise rebuild it from inverters
set_dont_touch [get_cells scan_enable_buffer_*]
global_connect
