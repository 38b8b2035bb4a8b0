# Top ECO on the routed database: last timing, slew and hold fixes, routed incrementally
source flow/common/read_kit.tcl
source flow/laumontite_psb/read_partition.tcl
source flow/common/test_ports.tcl
source flow/common/stages.tcl
source flow/common/eco.tcl
source flow/laumontite_psb/clock.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source flow/common/set_parasitics.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(TOP_MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(TOP_MAX_ROUTING_LAYER)
set results $::env(RESULTS_DIR)
set reports $results/reports
set stage 5_1_eco
set route_layers [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(TOP_MAX_ROUTING_LAYER)]

# Timing of the routed database. The constraints are read again once the
# wires are extracted, since the port budgets start from the register whose
# clock arrives nearest the mean, and that register depends on the wires.
read_extraction $results/5_1_eco_before.spef
read_sdc $::env(SDC_FILE)
report_corner_slack $reports/5_1_eco_before_slack.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_1_eco_before_electrical.rpt

# The core clock's ports keep the extra hold margin that the routed hold
# repair gave them (clock.tcl)
set_port_hold_margin $::env(TOP_PORT_HOLD_MARGIN) $::env(TOP_OUTPUT_HOLD_MARGIN)

# Hold cells on short setup paths, then any hold, slew or load miss left
set before [snapshot_instances]
global_route -start_incremental
trim_hold_cells $::env(TOP_ECO_SETUP_TARGET) $::env(TOP_HOLD_MARGIN) $::env(TOP_HOLD_CELLS) $reports/5_1_eco_changes.rpt
# Hold repair with a margin also pads every endpoint that passes narrowly (96
# cells and 10 ps of setup on the first ECO run), so it runs just under zero
# here, after the routed repair gave every path its margin. The core clock's
# ports keep theirs through their port delays.
if {[worst_slack -min] < 0} {
  unset_dont_use $::env(TOP_HOLD_CELLS)
  repair_timing -hold -hold_margin -0.1
  set_dont_use $::env(TOP_HOLD_CELLS)
}
read_sdc $::env(SDC_FILE)
# Slew and load on the routed wires' global-route estimate, which repair reads;
# the hold cells keep their size, so their nets get buffers instead
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
puts "ECO: $electrical slew, load and fanout misses on extracted wires"
estimate_parasitics -global_routing
set hold_insts [get_cells -filter "ref_name =~ HB*"]
set_dont_touch $hold_insts
repair_design -slew_margin 10
unset_dont_touch $hold_insts

# A hold cell that drives an output port itself, as hold repair leaves those on
# the host outputs with their 40 ps margin, is too weak for the port's load
# (334 ps against 320 on host_cpl_data[31], run 023); a port buffer goes after it
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match HB* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net ne "NULL" && [llength [$net getBTerms]] > 0} {
    insert_buffer -buffer_cell $::env(TOP_PORT_BUFFER) -net [$net getName] -buffer_name port_hold_buffer
  }
}

place_and_route_changes $before $route_layers $reports/5_1_eco_drc.rpt

write_db $results/5_1_eco.odb
write_def $results/5_1_eco.def

# Reports on extracted wires
read_extraction $results/5_1_eco.spef
read_sdc $::env(SDC_FILE)
report_design_area
report_corner_slack $reports/5_1_eco_slack.rpt
report_hold_share $reports/5_1_eco_hold_cells.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -format full_clock_expanded > $reports/5_1_eco_paths.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -format full_clock_expanded > $reports/5_1_eco_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_1_eco_electrical.rpt
if {[info exists ::env(PNR_REPORT_HOOK)]} {
  source $::env(PNR_REPORT_HOOK)
}
