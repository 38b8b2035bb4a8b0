# Top ECO after the partition's functional ECO: the released routed database
# with the partition's new timing views. Netlist, placement, pins and clock tree
# stay; only what the new views call for is fixed, with buffers alone.
source flow/common/read_kit.tcl
source flow/laumontite_psb/read_partition.tcl
source flow/common/test_ports.tcl
source flow/common/stages.tcl
source flow/common/eco.tcl
source flow/common/function_eco.tcl
source flow/laumontite_psb/clock.tcl
read_db $::env(RELEASED_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source flow/common/set_parasitics.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(TOP_MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(TOP_MAX_ROUTING_LAYER)
set results $::env(RESULTS_DIR)
set reports $results/reports
set stage 1_views
set route_layers [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(TOP_MAX_ROUTING_LAYER)]
set liberty_of {}
foreach corner $::env(CORNERS) {
  dict set liberty_of $corner [file dirname $::env(PARTITION_LIBERTY)]/psb_partition_$corner.lib
}

# Released layout against the partition's new views
read_extraction $results/1_views_before.spef
read_sdc $::env(SDC_FILE)
report_corner_slack $reports/1_views_before_slack.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/1_views_before_electrical.rpt
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
set setup [worst_slack -max]
set_port_hold_margin $::env(TOP_PORT_HOLD_MARGIN) $::env(TOP_OUTPUT_HOLD_MARGIN)
set hold [worst_slack -min]
read_sdc $::env(SDC_FILE)
puts [format "ECO: setup %.1f ps, hold %.1f ps with the port margins, %d slew, load and fanout misses" \
  $setup $hold $electrical]

if {$setup < 0 || $hold < 0 || $electrical > 0} {
  # Fill out around the fixes, released cells held
  remove_fillers
  set released {}
  foreach inst [[ord::get_db_block] getInsts] {
    lappend released [$inst getName]
  }
  set_dont_touch [get_cells $released]
  set before [snapshot_instances]
  global_route -start_incremental
  estimate_parasitics -global_routing
  if {$electrical > 0} {
    repair_design -slew_margin 10
  }
  if {$setup < 0} {
    repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_gate_cloning
  }
  set_port_hold_margin $::env(TOP_PORT_HOLD_MARGIN) $::env(TOP_OUTPUT_HOLD_MARGIN)
  if {[worst_slack -min] < 0} {
    unset_dont_use $::env(TOP_HOLD_CELLS)
    repair_timing -hold -hold_margin 0
    set_dont_use $::env(TOP_HOLD_CELLS)
  }
  read_sdc $::env(SDC_FILE)
  unset_dont_touch [get_cells $released]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend ::eco_added [$inst getName]
    }
  }
  eco_legalize $before
  eco_write_changes $before $reports/1_views_changes.rpt
  eco_route_changes $before $route_layers $reports/1_views_drc.rpt
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
} else {
  set out [open $reports/1_views_changes.rpt w]
  puts $out "no change: the released layout meets every limit with the new views"
  close $out
}

# Final checks, as in the released finish
drt::check_drc -output_file $reports/6_final_drc.rpt
if {[file size $reports/6_final_drc.rpt] > 0} {
  error "router rules are broken, see $reports/6_final_drc.rpt"
}
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    error "supply net $net is not connected"
  }
}

write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells [concat $::env(FILL_CELLS) TAPCELL_ASAP7_75t_R] $results/final.v

read_extraction $results/final.spef
read_sdc $::env(SDC_FILE)
foreach corner {slow typical fast} {
  file copy -force $results/final.spef $results/laumontite_psb_$corner.spef
}
report_design_area
report_corner_slack $reports/6_final_slack.rpt
report_top_clock_arrivals $reports/6_final_clock.rpt $liberty_of
report_hold_share $reports/6_final_hold_cells.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -format full_clock_expanded > $reports/6_final_paths.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -format full_clock_expanded > $reports/6_final_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.rpt
if {[info exists ::env(PNR_REPORT_HOOK)]} {
  source $::env(PNR_REPORT_HOOK)
}
