name,figure,value
psb_partition,bench_cycles,30378
psb_partition,bench_ingress_permille,1000
psb_partition,bench_reserved_slot_losses,0
psb_partition,cell_area_um2,1997.36
psb_partition,core_area_um2,66096.4
psb_partition,die_area_um2,67233.9
psb_partition,excepted_endpoints,0
psb_partition,exceptions,4
psb_partition,hold_slack_ns,0.008249
psb_partition,period_ns,0.941
psb_partition,power_mw,123.763
psb_partition,setup_slack_ns,0.098668
psb_partition,synth_cells,7660
psb_partition,timed_endpoints,18038
psb_partition,wire_length_um,533923
