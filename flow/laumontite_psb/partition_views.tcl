# Provisional partition views from its placed database, one corner a session
source flow/common/read_kit.tcl
read_db $::env(PARTITION_DB)
read_sdc $::env(PARTITION_SDC)
source flow/common/set_parasitics.tcl
estimate_parasitics -placement

set views $::env(VIEWS_DIR)
set corner $::env(CORNERS)
write_timing_model -library_name psb_partition_$corner $views/psb_partition_$corner.lib

# The partition routes up to M6, so the abstract closes M1 to M6 over the whole
# block and leaves M7 free for the top.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/psb_partition.lef
}
