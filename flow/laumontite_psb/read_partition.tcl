# Partition views for the top, one Liberty a corner
read_lef $::env(PARTITION_LEF)
set partition_corners $::env(CORNERS)
if {[llength $partition_corners] > 1} {
  foreach corner $partition_corners {
    read_liberty -corner $corner [file dirname $::env(PARTITION_LIBERTY)]/psb_partition_$corner.lib
  }
} else {
  read_liberty $::env(PARTITION_LIBERTY)
}
