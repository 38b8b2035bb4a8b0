# Partition functional ECO: the patched logic goes into the released routed database
source flow/common/read_kit.tcl
source flow/common/stages.tcl
source flow/common/eco.tcl
source flow/common/function_eco.tcl
read_db $::env(RELEASED_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source flow/common/set_parasitics.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set results $::env(RESULTS_DIR)
set reports $results/reports
set stage 1_function
set route_layers [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)]

# Released timing, for the record
read_extraction $results/1_function_before.spef
read_sdc $::env(SDC_FILE)
report_corner_slack $reports/1_function_before_slack.rpt
eco_endpoint_slacks $results/reports/patch.rpt $reports/1_function_before_endpoints.rpt
report_checks -path_delay max -group_path_count 5 -through [get_pins -hierarchical *attempt_gate*/ENA] \
  -format full_clock_expanded > $reports/1_function_before_paths.rpt

# Fill out, then the patch, the sweep of dead gates and the new cells' places
remove_fillers
set before [snapshot_instances]
global_route -start_incremental
source $results/patch.tcl
eco_sweep
eco_place_new_cells
eco_legalize $before
eco_write_changes $before $reports/1_function_changes.rpt
eco_route_changes $before $route_layers $reports/1_function_drc.rpt

write_db $results/1_function.odb

# Timing of the patched database on extracted wires
read_extraction $results/1_function.spef
read_sdc $::env(SDC_FILE)
report_design_area
report_corner_slack $reports/1_function_slack.rpt
report_checks -path_delay max -group_path_count 5 -through [get_pins -hierarchical *attempt_gate*/ENA] \
  -format full_clock_expanded > $reports/1_function_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/1_function_electrical.rpt
