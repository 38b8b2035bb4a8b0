# Partition views for the top, one corner a session: Liberty, parasitics and the abstract
source flow/common/read_kit.tcl
source flow/common/stages.tcl
read_db $::env(RESULTS_DIR)/final.odb
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
source flow/common/set_parasitics.tcl
set results $::env(RESULTS_DIR)
set corner $::env(CORNERS)

# Parasitics of the routed partition
read_extraction $results/psb_partition_$corner.spef
read_sdc $::env(VIEWS_SDC)

# Timing model
# One corner is loaded, so the model's clock-to-output is this corner's own, and
# the SDC has no driving cell on the clock port, which would be counted into
# every arc.
write_timing_model -library_name psb_partition_$corner $results/psb_partition_$corner.lib

# The partition routes up to M6, so the abstract closes M1 to M6 over the whole
# block and leaves M7 free for the top.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results/psb_partition.lef
}
