# Partition views for the top
read_lef $::env(PARTITION_LEF)
read_liberty $::env(PARTITION_LIBERTY)
