# Top clock tree balance and timing repair at the slow and fast corners, with the
# partition's own views, on the tree that the tree stage built
source flow/common/read_kit.tcl
source flow/laumontite_psb/read_partition.tcl
source flow/common/test_ports.tcl
source flow/common/stages.tcl
source flow/laumontite_psb/clock.tcl
read_db $::env(RESULTS_DIR)/4_0_tree.odb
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

# The tree is estimated on M6, as the tree stage built it
set_wire_rc -clock -layer $::env(TOP_CLOCK_WIRE_LAYER)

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
