# Top clock tree and timing repair at the slow and fast corners
source flow/common/read_kit.tcl
source flow/laumontite_psb/read_partition.tcl
source flow/common/test_ports.tcl
source flow/common/stages.tcl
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
set stage 4_cts
set block [ord::get_db_block]
set liberty_of {}
foreach corner $::env(CORNERS) {
  dict set liberty_of $corner [file dirname $::env(PARTITION_LIBERTY)]/psb_partition_$corner.lib
}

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
# pins are sinks with the insertion delay of their Liberty, so the builder delays
# the branches to the top's flops and the nearer partitions to match the end ones.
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

# The top's registers balanced to the partitions' registers at SS and FF
set ::clock_tree_built 1
read_sdc $sdc
estimate_parasitics -placement
report_top_clock_arrivals $reports/4_cts_tree_built.rpt $liberty_of
balance_top_to_partitions $liberty_of $::env(TOP_BALANCE_BUFFERS) $::env(TOP_BALANCE_TOLERANCE) $reports/4_cts_balance.rpt
global_connect
detailed_placement

# Trunks on the upper layers
set trunks [clock_trunk_nets]
set_net_routing -layers M6-M7 [get_nets $trunks]
puts "Clock trunk nets on M6-M7: [llength $trunks]"

# Port budgets follow the tree
read_sdc $sdc
estimate_parasitics -placement
report_top_clock_arrivals $reports/4_cts_tree.rpt $liberty_of

# Setup and hold at both corners
# Sign-off holds the test ports' nets to the slew limit although case analysis
# holds them still, and repair leaves constant nets alone, so they switch here
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design {*}[test_port_repair_options]
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN)
unset_dont_use $::env(TOP_HOLD_CELLS)
repair_timing -hold -hold_margin 0
set_dont_use $::env(TOP_HOLD_CELLS)
detailed_placement
check_placement

# Reports
estimate_parasitics -placement
report_design_area
report_corner_slack $reports/4_cts_slack.rpt
report_top_clock_arrivals $reports/4_cts_clock.rpt $liberty_of
report_hold_share $reports/4_cts_hold_cells.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -format full_clock_expanded > $reports/4_cts_paths.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -format full_clock_expanded > $reports/4_cts_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_cts_electrical.rpt
if {[info exists ::env(PNR_REPORT_HOOK)]} {
  source $::env(PNR_REPORT_HOOK)
}

write_db $results/4_cts.odb
write_def $results/4_cts.def
