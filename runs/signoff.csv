name,figure,value
laumontite_psb,bench_cycles,30378
laumontite_psb,bench_ingress_permille,1000
laumontite_psb,bench_reserved_slot_losses,0
laumontite_psb,cell_area_um2,3611.6
laumontite_psb,core_area_um2,339127
laumontite_psb,die_area_um2,341817
laumontite_psb,excepted_endpoints,592
laumontite_psb,exceptions,16
laumontite_psb,hold_slack_ns,0.00733
laumontite_psb,max_delays_ns,0.941
laumontite_psb,period_ns,0.941
laumontite_psb,power_mw,513.815
laumontite_psb,setup_slack_ns,0.041407
laumontite_psb,synth_cells,13278
laumontite_psb,timed_endpoints,26772
laumontite_psb,wire_length_um,439359
laumontite_psb_eco,bench_cycles,30378
laumontite_psb_eco,bench_ingress_permille,1000
laumontite_psb_eco,bench_reserved_slot_losses,0
laumontite_psb_eco,cell_area_um2,3665.65
laumontite_psb_eco,core_area_um2,339127
laumontite_psb_eco,die_area_um2,341817
laumontite_psb_eco,excepted_endpoints,592
laumontite_psb_eco,exceptions,16
laumontite_psb_eco,hold_slack_ns,0.006975
laumontite_psb_eco,max_delays_ns,0.941
laumontite_psb_eco,period_ns,0.941
laumontite_psb_eco,power_mw,513.695
laumontite_psb_eco,setup_slack_ns,0.041407
laumontite_psb_eco,synth_cells,13542
laumontite_psb_eco,timed_endpoints,26768
laumontite_psb_eco,wire_length_um,437518
psb_partition,bench_cycles,30378
psb_partition,bench_ingress_permille,1000
psb_partition,bench_reserved_slot_losses,0
psb_partition,cell_area_um2,2143.36
psb_partition,core_area_um2,66118.5
psb_partition,die_area_um2,67289.5
psb_partition,excepted_endpoints,0
psb_partition,exceptions,4
psb_partition,hold_slack_ns,0.006625
psb_partition,period_ns,0.941
psb_partition,power_mw,124.462
psb_partition,setup_slack_ns,0.077518
psb_partition,synth_cells,7662
psb_partition,timed_endpoints,18038
psb_partition,wire_length_um,711402
psb_partition_eco,bench_cycles,30378
psb_partition_eco,bench_ingress_permille,1000
psb_partition_eco,bench_reserved_slot_losses,0
psb_partition_eco,cell_area_um2,2213.8
psb_partition_eco,core_area_um2,66118.5
psb_partition_eco,die_area_um2,67289.5
psb_partition_eco,excepted_endpoints,0
psb_partition_eco,exceptions,4
psb_partition_eco,hold_slack_ns,0.0059
psb_partition_eco,period_ns,0.941
psb_partition_eco,power_mw,124.335
psb_partition_eco,setup_slack_ns,0.044431
psb_partition_eco,synth_cells,7662
psb_partition_eco,timed_endpoints,18038
psb_partition_eco,wire_length_um,715727
