# Top routing: global route, repair, detailed route up to M7, hold on routed wires
source flow/common/read_kit.tcl
source flow/laumontite_psb/read_partition.tcl
source flow/common/test_ports.tcl
source flow/common/stages.tcl
source flow/laumontite_psb/clock.tcl
read_db $::env(RESULTS_DIR)/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source flow/common/set_parasitics.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(TOP_MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(TOP_MAX_ROUTING_LAYER)
set results $::env(RESULTS_DIR)
set reports $results/reports
set stage 5_route
set route_layers [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(TOP_MAX_ROUTING_LAYER)]
set liberty_of {}
foreach corner $::env(CORNERS) {
  dict set liberty_of $corner [file dirname $::env(PARTITION_LIBERTY)]/psb_partition_$corner.lib
}

# Clock trunks on M6 and M7, as at the tree
set_net_routing -layers M6-M7 [get_nets [clock_trunk_nets]]

# Global route; any overflow stops the run
global_route -verbose -congestion_report_file $reports/5_route_congestion.rpt

# Setup repair on global-route wires; hold waits for the routed wires
estimate_parasitics -global_routing
# Sign-off holds the test ports' nets to the slew limit although case analysis
# holds them still, and repair leaves constant nets alone, so they switch here.
# The margin and the length bound cover what the routed wires add to these
# long nets: with a bound of 150 um the router's detour took one scan_en pin
# to 374 ps against 320 ps (run 014).
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design {*}[test_port_repair_options] -slew_margin 15 -max_wire_length 100
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN)
detailed_placement
check_placement
global_route -verbose -congestion_report_file $reports/5_route_congestion.rpt

# Detailed route
detailed_route {*}$route_layers -output_drc $reports/5_route_drc.rpt

# Hold with its margin on extracted wires; the new cells are placed and routed
# in one incremental round. The constraints are read again on the extracted
# wires, since the port budgets start from the register whose clock arrives
# nearest the mean.
read_extraction $results/5_route.spef
read_sdc $::env(SDC_FILE)
global_route -start_incremental
# The test ports' nets once more, now on extracted wires
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design {*}[test_port_repair_options] -slew_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]
# The core clock's ports get extra hold margin for flat timing (clock.tcl)
set_port_hold_margin $::env(TOP_PORT_HOLD_MARGIN) $::env(TOP_OUTPUT_HOLD_MARGIN)
unset_dont_use $::env(TOP_HOLD_CELLS)
repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN)
set_dont_use $::env(TOP_HOLD_CELLS)
read_sdc $::env(SDC_FILE)
detailed_placement
global_route -end_incremental
detailed_route {*}$route_layers -output_drc $reports/5_route_drc.rpt
set violations [detailed_route_num_drvs]
puts "Router violations: $violations"
if {$violations} {
  error "$violations router violations left"
}

write_db $results/5_route.odb
write_def $results/5_route.def

# Reports on extracted wires
read_extraction $results/5_route.spef
read_sdc $::env(SDC_FILE)
report_design_area
report_corner_slack $reports/5_route_slack.rpt
report_top_clock_arrivals $reports/5_route_clock.rpt $liberty_of
report_hold_share $reports/5_route_hold_cells.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -format full_clock_expanded > $reports/5_route_paths.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -format full_clock_expanded > $reports/5_route_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_route_electrical.rpt
if {[info exists ::env(PNR_REPORT_HOOK)]} {
  source $::env(PNR_REPORT_HOOK)
}
