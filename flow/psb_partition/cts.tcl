# Partition clock tree and timing repair at the slow and fast corners
source flow/common/read_kit.tcl
source flow/common/stages.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
set sdc $::env(SDC_FILE)
read_sdc $sdc
source flow/common/set_parasitics.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set results $::env(RESULTS_DIR)
set reports $results/reports
set stage 4_cts

# Clock tree
# The platform prices clock wire at about 51 ohm/um, while the tree is routed on
# M5 at 19, so the tree is estimated on M5 to keep insertion honest. The bank
# macros stay on the tree: it balances their clock pins with the registers, and
# the rows kept beyond each macro row take the buffers next to their pins.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set tree_options {}
if {[info exists ::env(PNR_CTS_OPTIONS)]} {
  set tree_options $::env(PNR_CTS_OPTIONS)
}
clock_tree_synthesis -buf_list $::env(CLOCK_BUFFERS) -root_buf $::env(CLOCK_ROOT_BUFFER) {*}$tree_options

# Port budgets follow the tree
set ::clock_tree_built 1
read_sdc $sdc
estimate_parasitics -placement

# Setup and hold at both corners
# The west inputs may change 15 ps before the mean clock edge, and the fakeram
# models ask 50 ps of hold at every corner, so at the fast corner many of those
# paths need added delay. The kit's delay cells, kept out of logic by the
# don't-use list, give that in half the area of buffers and are freed for hold
# repair alone. Hold is mended here without margin: the margin is added once, on
# the routed wires, because padding on estimates piles up from stage to stage.
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin 0
set_dont_use $::env(HOLD_CELLS)
detailed_placement
check_placement

# Reports
estimate_parasitics -placement
report_design_area
report_corner_slack $reports/4_cts_slack.rpt
report_clock_arrivals $reports/4_cts_clock.rpt
report_hold_share $reports/4_cts_hold_cells.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -format full_clock_expanded > $reports/4_cts_paths.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -format full_clock_expanded > $reports/4_cts_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_cts_electrical.rpt
if {[info exists ::env(PNR_REPORT_HOOK)]} {
  source $::env(PNR_REPORT_HOOK)
}

write_db $results/4_cts.odb
write_def $results/4_cts.def
