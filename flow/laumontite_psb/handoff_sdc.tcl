# Hand-off constraints of one mode, read on the final layout with every corner loaded
source flow/common/read_kit.tcl
source flow/laumontite_psb/read_partition.tcl
read_db $::env(RESULTS_DIR)/final.odb
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/laumontite_psb_$corner.spef
}

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

source scripts/resolve_sdc.tcl
write_resolved_sdc $::env(SDC_FILE) $::env(HANDOFF_SDC)
write_sdc $::env(FLAT_SDC)
