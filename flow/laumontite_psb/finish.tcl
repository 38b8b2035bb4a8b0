# Top finish: fill, final checks, final database, netlist and parasitics
source flow/common/read_kit.tcl
source flow/laumontite_psb/read_partition.tcl
source flow/common/stages.tcl
source flow/laumontite_psb/clock.tcl
read_db $::env(RESULTS_DIR)/5_1_eco.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source flow/common/set_parasitics.tcl
set results $::env(RESULTS_DIR)
set reports $results/reports
set stage 6_final
set liberty_of {}
foreach corner $::env(CORNERS) {
  dict set liberty_of $corner [file dirname $::env(PARTITION_LIBERTY)]/psb_partition_$corner.lib
}

# Fill every row of the strip and the column
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Final checks: router rules with the fill in place, and supply connections
drt::check_drc -output_file $reports/6_final_drc.rpt
if {[file size $reports/6_final_drc.rpt] > 0} {
  error "router rules are broken after fill, see $reports/6_final_drc.rpt"
}
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    error "supply net $net is not connected"
  }
}

# The database and DEF go out before extraction, which drops the router's patches
write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells [concat $::env(FILL_CELLS) TAPCELL_ASAP7_75t_R] $results/final.v

# Parasitics for the hand-off, one file a corner; the kit has one set of
# extraction rules, so the files differ only in name
read_extraction $results/final.spef
read_sdc $::env(SDC_FILE)
foreach corner {slow typical fast} {
  file copy -force $results/final.spef $results/laumontite_psb_$corner.spef
}

# Reports on extracted wires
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
