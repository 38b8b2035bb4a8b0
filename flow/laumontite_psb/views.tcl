# Top views for chip integration, one corner a session: Liberty and the abstract
source flow/common/read_kit.tcl
source flow/common/stages.tcl
source flow/laumontite_psb/read_partition.tcl
read_db $::env(RESULTS_DIR)/final.odb
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
source flow/common/set_parasitics.tcl
set results $::env(RESULTS_DIR)
set corner $::env(CORNERS)

# Parasitics of the routed top; the partitions come in through their own Liberty
read_extraction $results/views_$corner.spef
read_sdc $::env(VIEWS_SDC)

# Timing model
# One corner is loaded, so the clock-to-output is this corner's own, and the SDC
# has no driving cell on the clock port, which would be counted into every arc.
write_timing_model -library_name laumontite_psb_$corner $results/laumontite_psb_$corner.lib

# The top routes up to M7; M8 and M9 carry its supply straps
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results/laumontite_psb.lef
}
