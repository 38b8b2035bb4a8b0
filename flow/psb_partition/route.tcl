# Partition routing: global route, repair, detailed route up to M6, hold on routed wires
source flow/common/read_kit.tcl
source flow/common/stages.tcl
source flow/psb_partition/port_buffers.tcl
source flow/common/test_ports.tcl
read_db $::env(RESULTS_DIR)/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source flow/common/set_parasitics.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set results $::env(RESULTS_DIR)
set reports $results/reports
set stage 5_route
set route_layers [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)]

# Global route; any overflow stops the run
global_route -verbose -congestion_report_file $reports/5_route_congestion.rpt

# Setup repair on global-route wires; hold waits for the routed wires
estimate_parasitics -global_routing
# Sign-off holds the test ports' nets to the slew limit although case analysis
# holds them still: with the 13 um band ten scan enable pins were over it
# (run 019), so their repair runs with the case analysis lifted, here and on
# extracted wires below.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design {*}[test_port_repair_options] -slew_margin 15
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
# Port buffers that repair took out go back, and setup repair then works round
# them without taking any buffer out
restore_port_buffers $::env(PORT_BUFFER) {core_clk scan_en test_mode}
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_buffer_removal
detailed_placement
check_placement
global_route -verbose -congestion_report_file $reports/5_route_congestion.rpt

# Detailed route
detailed_route {*}$route_layers -output_drc $reports/5_route_drc.rpt

# Hold with its margin on extracted wires, the hold cells free as before; the
# new cells are then placed and routed in one incremental round. The
# constraints are read again on the extracted wires, since the port budgets
# start from the register whose clock arrives nearest the mean.
read_extraction $results/5_route.spef
read_sdc $::env(SDC_FILE)
global_route -start_incremental
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_dont_use $::env(HOLD_CELLS)
# Hold cells drive weakly: with the 13 um middle band eight of them drove their
# nets at 327 to 467 ps against the 320 ps limit (run 019). Repair buffers such
# nets, with the hold cells themselves kept as they are so that no faster cell
# takes their place.
set hold_insts [get_cells -filter "ref_name =~ HB*"]
set_dont_touch $hold_insts
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design {*}[test_port_repair_options] -slew_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]
unset_dont_touch $hold_insts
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
report_clock_arrivals $reports/5_route_clock.rpt
report_hold_share $reports/5_route_hold_cells.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -format full_clock_expanded > $reports/5_route_paths.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -format full_clock_expanded > $reports/5_route_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_route_electrical.rpt
if {[info exists ::env(PNR_REPORT_HOOK)]} {
  source $::env(PNR_REPORT_HOOK)
}
