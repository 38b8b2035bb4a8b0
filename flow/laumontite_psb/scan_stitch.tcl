# Top scan chains stitched by place
# Chains keep to one clock. The apb_clk flops take the chain TOP_APB_SCAN_CHAIN,
# whose ports the shift constraints time against apb_clk; the core_clk flops are
# cut into horizontal strips of equal count for the other chains, in the order of
# their scan_in pins from south to north. A chain
# runs east along the lower half of its strip and back west along the upper half,
# so it starts and ends near the west edge. SDFH has QN only, so each chain inverts
# at every flop. The partitions' chains pass through on their own ports.
set db [ord::get_db]
set block [ord::get_db_block]
set chain_count $::env(TOP_SCAN_CHAINS)
set chain_limit $::env(SCAN_CHAIN_MAX)
set enable_fanout $::env(SCAN_ENABLE_FANOUT)
set buffer [$db findMaster BUFx2_ASAP7_75t_R]
set strong_buffer [$db findMaster BUFx4_ASAP7_75t_R]
set trunk_buffer [$db findMaster BUFx8_ASAP7_75t_R]
set root_buffer [$db findMaster BUFx12f_ASAP7_75t_R]
set input_buffer [$db findMaster $::env(TOP_SCAN_IN_BUFFER)]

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

# The clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? [$inst findITerm CLK] : [$inst findITerm A]}]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return ""
}

# Removes cells left driving nothing, such as the ties that held scan_out low
proc remove_dangling {net} {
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

# Scan flops by clock
set core_flops {}
set apb_flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set port [clock_port [$inst findITerm CLK]]
  switch -- $port {
    core_clk { lappend core_flops [list $inst $x $y] }
    apb_clk { lappend apb_flops [list $inst $x $y] }
    default { error "scan flop [$inst getName] has no clock port behind it" }
  }
}

# Chains in the order of their scan_in pins, the apb_clk chain apart
set apb_chain $::env(TOP_APB_SCAN_CHAIN)
set chain_order {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {$chain != $apb_chain} {
    lappend chain_order [list $chain [pin_y "scan_in\[$chain\]"]]
  }
}
set chain_order [lsort -integer -index 1 $chain_order]

set members_of [dict create $apb_chain $apb_flops]
set core_flops [lsort -integer -index 2 $core_flops]
set core_count [llength $core_flops]
set strips [llength $chain_order]
for {set strip 0} {$strip < $strips} {incr strip} {
  set first [expr {$strip * $core_count / $strips}]
  set last [expr {($strip + 1) * $core_count / $strips - 1}]
  dict set members_of [lindex $chain_order $strip 0] [lrange $core_flops $first $last]
}

set enable_net [[[lindex $core_flops 0 0] findITerm SE] getNet]
set chain_buffers {}
set longest 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lsort -integer -index 2 [dict get $members_of $chain]]
  set half [expr {[llength $members] / 2}]
  set eastward [lsort -integer -index 1 [lrange $members 0 [expr {$half - 1}]]]
  set westward [lsort -integer -decreasing -index 1 [lrange $members $half end]]
  set order {}
  foreach member [concat $eastward $westward] {
    lappend order [lindex $member 0]
  }
  set longest [expr {max($longest, [llength $order])}]

  # A synchronizer's first stage never ends a chain
  if {[string match *first_stage* [[lindex $order end] getName]]} {
    set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
  }

  # Shift path, with a buffer at each port. The tester may change scan_in at the
  # clock edge, so its buffer is a delay cell, which keeps hold in shift mode.
  set in_term [$block findBTerm "scan_in\[$chain\]"]
  set in_net [$in_term getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_term connect $in_net
  }
  set in_buffer ""
  foreach iterm [$in_net getITerms] {
    if {[regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      set in_buffer [$iterm getInst]
    }
  }
  if {$in_buffer eq ""} {
    set in_buffer [odb::dbInst_create $block $input_buffer "scan_in_buffer_$chain"]
    [$in_buffer findITerm A] connect $in_net
  }
  set shift_net [[$in_buffer findITerm Y] getNet]
  if {$shift_net eq "NULL"} {
    set shift_net [odb::dbNet_create $block "scan_chain_${chain}_in"]
    [$in_buffer findITerm Y] connect $shift_net
  }
  place_at $in_buffer [centre [list [lindex $order 0]]]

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
  # The chain may end up to a strip's width and more from its port, and the
  # buffer is kept as placed: a BUFx2 there drove chain 0's port at 326 ps
  # against 320 ps (run 016), so the stronger buffer drives every scan output.
  set out_buffer [odb::dbInst_create $block $strong_buffer "scan_out_buffer_$chain"]
  [$out_buffer findITerm A] connect $shift_net
  [$out_buffer findITerm Y] connect $out_net
  place_at $out_buffer [centre [list [lindex $order end]]]

  # Scan enable: a leaf buffer for every few flops along the chain, a chain buffer above them
  set chain_net [odb::dbNet_create $block "scan_enable_$chain"]
  set chain_buffer [odb::dbInst_create $block $strong_buffer "scan_enable_buffer_$chain"]
  [$chain_buffer findITerm Y] connect $chain_net
  lappend chain_buffers $chain_buffer
  set leaves {}
  for {set group 0} {$group * $enable_fanout < [llength $order]} {incr group} {
    set sinks [lrange $order [expr {$group * $enable_fanout}] [expr {($group + 1) * $enable_fanout - 1}]]
    set leaf_net [odb::dbNet_create $block "scan_enable_${chain}_$group"]
    set leaf [odb::dbInst_create $block $buffer "scan_enable_buffer_${chain}_$group"]
    [$leaf findITerm A] connect $chain_net
    [$leaf findITerm Y] connect $leaf_net
    foreach flop $sinks {
      [$flop findITerm SE] connect $leaf_net
    }
    place_at $leaf [centre $sinks]
    lappend leaves $leaf
  }
  place_at $chain_buffer [centre $leaves]
  set clock [expr {$chain == $apb_chain ? "apb_clk" : "core_clk"}]
  puts "Scan chain $chain ($clock): [llength $order] flops, [llength $leaves] enable buffers"
}

# Scan enable trunk
# The port's buffer cannot drive the chain buffers along the whole strip, so a
# root buffer beside it feeds one trunk buffer for every four chains, placed in
# the middle of their chain buffers.
set root [odb::dbInst_create $block $root_buffer scan_enable_root_buffer]
set root_net [odb::dbNet_create $block scan_enable_root]
[$root findITerm A] connect $enable_net
[$root findITerm Y] connect $root_net
place_at $root [[[$enable_net getFirstOutput] getInst] getLocation]
set by_height [lsort -integer -index 1 [lmap chain_buffer $chain_buffers {list $chain_buffer [lindex [$chain_buffer getLocation] 1]}]]
for {set group 0} {$group * 4 < [llength $by_height]} {incr group} {
  set members [lmap entry [lrange $by_height [expr {$group * 4}] [expr {$group * 4 + 3}]] {lindex $entry 0}]
  set trunk [odb::dbInst_create $block $trunk_buffer "scan_enable_trunk_buffer_$group"]
  set trunk_net [odb::dbNet_create $block "scan_enable_trunk_$group"]
  [$trunk findITerm A] connect $root_net
  [$trunk findITerm Y] connect $trunk_net
  foreach chain_buffer $members {
    [$chain_buffer findITerm A] connect $trunk_net
  }
  place_at $trunk [centre $members]
}

# The chain length is a target of the specification; a miss is reported and
# left for the integration to settle, since the top's chain count is fixed by its ports.
if {$longest > $chain_limit} {
  puts "Warning: the longest top chain holds $longest flops, over the limit of $chain_limit;\
    [expr {[llength $core_flops] + [llength $apb_flops]}] flops need at least\
    [expr {int(ceil(double([llength $core_flops]) / $chain_limit)) + 1}] chains"
}

# The enable tree and the port buffers stay as built; placement would otherwise
# rebuild the tree from inverters, and timing repair drops a port buffer that
# drives a single flop, which leaves the port without one
set_dont_touch [get_cells {scan_enable_* scan_in_buffer_* scan_out_buffer_*}]
global_connect
