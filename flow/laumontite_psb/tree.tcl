# Top clock tree builder, with the partition's budget view (RL-05): the tree
# depends on the partition's pins and designed latency only, not on its layout.
# The balance and the repairs follow in the clock tree stage, with the
# partition's own views.
source flow/common/read_kit.tcl
source flow/laumontite_psb/read_partition.tcl
source flow/laumontite_psb/clock.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
set sdc $::env(SDC_FILE)
read_sdc $sdc
source flow/common/set_parasitics.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(TOP_MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(TOP_MAX_ROUTING_LAYER)
set results $::env(RESULTS_DIR)
set reports $results/reports
set block [ord::get_db_block]

# SRAM clock pins off the tree
# The tree builder would put both SRAMs on a macro tree with the partition pins and
# clock them long before the top's flops. They get buffers of their own after
# the tree instead.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    set iterm [$inst findITerm clk]
    if {[[$iterm getNet] getName] ne "core_clk"} {
      error "[$inst getName] is clocked by [[$iterm getNet] getName], not core_clk"
    }
    lappend sram_clock_pins $iterm
    $iterm disconnect
  }
}

# Clock tree
# The trunks run on M6 and M7, so the tree is estimated on M6. The partition clock
# pins are sinks with the designed latency of the budget view, so the builder
# delays the branches to the top's flops and the nearer partitions to match the
# end ones.
set_wire_rc -clock -layer $::env(TOP_CLOCK_WIRE_LAYER)
clock_tree_synthesis -buf_list $::env(TOP_CLOCK_BUFFERS) -root_buf $::env(TOP_CLOCK_ROOT_BUFFER) \
  -max_skew $::env(TOP_CLOCK_MAX_SKEW)

# SRAM clock buffers
# Each SRAM gets a buffer of its own beside its clock pin, driven from the net
# above the leaf of its nearest register. Hung on that leaf itself, the SRAM's pin
# and wire slowed the leaf's edges past the clock slew limit.
set core_tree_nets [buffered_clock_nets core_clk]
set sram_buffer_master [[ord::get_db] findMaster $::env(TOP_SRAM_CLOCK_BUFFER)]
foreach iterm $sram_clock_pins {
  set sram [$iterm getInst]
  lassign [$sram getLocation] x y
  set best ""
  set best_distance 1e18
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL" || [llength [$clock_net getBTerms]] > 0} {
      continue
    }
    set driver [$clock_net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] || $clock_net ni $core_tree_nets} {
      continue
    }
    lassign [$inst getLocation] flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $driver
    }
  }
  set leaf_buffer [$best getInst]
  set parent_net [[$leaf_buffer findITerm A] getNet]
  set name "[string map {. _} [$sram getName]]_clock"
  set buffer [odb::dbInst_create $block $sram_buffer_master ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent_net
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  set box [$iterm getBBox]
  $buffer setLocation [expr {[$box xMax] + 1000}] [expr {[$box yMin]}]
  $buffer setPlacementStatus PLACED
  puts "SRAM [$sram getName]: clock buffer beside its pin, fed beside leaf [$leaf_buffer getName]"
}

write_db $results/4_0_tree.odb
