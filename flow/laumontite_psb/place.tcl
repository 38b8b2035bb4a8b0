# Top placement: first placement, scan stitching, timing-driven placement
source flow/common/read_kit.tcl
source flow/laumontite_psb/read_partition.tcl
source flow/common/test_ports.tcl
read_db $::env(RESULTS_DIR)/2_floorplan.odb
read_sdc $::env(SDC_FILE)
source flow/common/set_parasitics.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(TOP_MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(TOP_MAX_ROUTING_LAYER)
set results $::env(RESULTS_DIR)
set reports $results/reports

# First placement, for the order of the scan chains
global_placement -density $::env(TOP_PLACE_DENSITY) -random_seed $::env(PLACE_SEED)
source flow/laumontite_psb/scan_stitch.tcl

# Timing-driven placement
global_placement -incremental -timing_driven -density $::env(TOP_PLACE_DENSITY) -random_seed $::env(PLACE_SEED)
estimate_parasitics -placement
# Sign-off holds the test ports' nets to the slew limit although case analysis
# holds them still, and repair leaves constant nets alone, so they switch here
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design {*}[test_port_repair_options]
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Spare cells beside the logic that a change is likely to touch, legalized with
# the rest and then fixed
source flow/common/spares.tcl
add_spare_clusters $::env(TOP_SPARE_CLUSTERS) $::env(SPARE_CELLS) $::env(SPARE_TIE_CELL) $::env(SPARE_TIES)
detailed_placement
fix_spare_cells
improve_placement
check_placement

# Reports
estimate_parasitics -placement
report_design_area
report_worst_slack -max > $reports/3_place_slack.rpt
report_tns >> $reports/3_place_slack.rpt
report_worst_slack -min >> $reports/3_place_slack.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -format full_clock_expanded > $reports/3_place_paths.rpt
report_failing_paths -format tsv -max_count 200 -file $reports/3_place_failing.tsv
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.rpt

write_db $results/3_place.odb
write_def $results/place.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $results/place.v

# Congestion probe
# A global route of the placed top gives the overflow; it is not kept.
global_route -verbose -allow_congestion -congestion_iterations 30 -congestion_report_file $reports/3_place_congestion.rpt
