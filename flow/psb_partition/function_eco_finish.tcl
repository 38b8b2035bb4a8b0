# Partition functional ECO, second round: setup, slew and hold fixes around the
# patch, fill and the final database. Cells of the released database keep their
# size and place, so repair can only add buffers and size the new cells.
source flow/common/read_kit.tcl
source flow/common/stages.tcl
source flow/common/eco.tcl
source flow/common/function_eco.tcl
read_db $::env(RESULTS_DIR)/1_function.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source flow/common/set_parasitics.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set results $::env(RESULTS_DIR)
set reports $results/reports
set stage 2_fix
set route_layers [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)]

read_extraction $results/2_fix_before.spef
read_sdc $::env(SDC_FILE)
report_corner_slack $reports/2_fix_before_slack.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/2_fix_before_electrical.rpt

# Released cells are held; only new cells and new buffers may change
set released {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match eco* [$inst getName]]} {
    lappend released [$inst getName]
  }
}
set_dont_touch [get_cells $released]

set before [snapshot_instances]
global_route -start_incremental
estimate_parasitics -global_routing
repair_design -slew_margin 10
if {[worst_slack -max] < 0} {
  repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_gate_cloning
}
if {[worst_slack -min] < 0} {
  unset_dont_use $::env(HOLD_CELLS)
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
  set_dont_use $::env(HOLD_CELLS)
}
unset_dont_touch [get_cells $released]
foreach inst [[ord::get_db_block] getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend ::eco_added [$inst getName]
  }
}
eco_legalize $before
eco_write_changes $before $reports/2_fix_changes.rpt
eco_route_changes $before $route_layers $reports/2_fix_drc.rpt

# Fill every row again, then the final checks
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
drt::check_drc -output_file $reports/6_final_drc.rpt
if {[file size $reports/6_final_drc.rpt] > 0} {
  error "router rules are broken after fill, see $reports/6_final_drc.rpt"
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
report_design_area
report_corner_slack $reports/6_final_slack.rpt
eco_endpoint_slacks $results/reports/patch.rpt $reports/6_final_endpoints.rpt
report_clock_arrivals $reports/6_final_clock.rpt
report_hold_share $reports/6_final_hold_cells.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -format full_clock_expanded > $reports/6_final_paths.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -format full_clock_expanded > $reports/6_final_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.rpt
if {[info exists ::env(PNR_REPORT_HOOK)]} {
  source $::env(PNR_REPORT_HOOK)
}
