# laumontite_psb, functional mode (ps, fF)

# Clocks
create_clock -name core_clk -period 941 [get_ports core_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Functional mode: no shift
set_case_analysis 0 [get_ports scan_en]
# Functional mode: clock gates follow their enables
set_case_analysis 0 [get_ports test_mode]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have typical views only, so their delays get 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival apb_clk]

# Host interface
set host_inputs [get_ports {host_wr_valid host_wr_data[*] host_wr_tag[*] host_desc_valid host_desc_data[*] host_cpl_ready}]
set host_outputs [get_ports {host_wr_ready host_desc_ready host_cpl_valid host_cpl_data[*]}]
set_input_delay {*}$core_outside -max 500 $host_inputs
set_input_delay {*}$core_outside -min 0 $host_inputs
set_output_delay {*}$core_outside -max 500 $host_outputs
set_output_delay {*}$core_outside -min 0 $host_outputs

# Scan ports carry nothing in this mode. Most run straight to a partition, so
# 250 ps leaves the wire its share of the partition's 500 ps. Chain 8 holds the
# apb_clk flops, so its ports belong to apb_clk.
set apb_chain 8
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < [llength [get_ports scan_in*]]} {incr chain} {
  if {$chain != $apb_chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
  }
}
set_input_delay {*}$core_outside -max 250 [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max 250 [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]

# Channel interfaces
set channel_inputs [get_ports {ch*_cmd_ready ch*_data_ready ch*_status_valid ch*_status[*]}]
set channel_outputs [get_ports {ch*_cmd_valid ch*_cmd[*] ch*_data_valid ch*_data[*]}]
set_input_delay {*}$core_outside -max 380 $channel_inputs
set_input_delay {*}$core_outside -min 0 $channel_inputs
set_output_delay {*}$core_outside -max 380 $channel_outputs
set_output_delay {*}$core_outside -min 0 $channel_outputs

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 5000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs
set_input_delay {*}$apb_outside -max 250 [get_ports "scan_in\[$apb_chain\]"]
set_input_delay {*}$apb_outside -min 0 [get_ports "scan_in\[$apb_chain\]"]
set_output_delay {*}$apb_outside -max 250 [get_ports "scan_out\[$apb_chain\]"]
set_output_delay {*}$apb_outside -min 0 [get_ports "scan_out\[$apb_chain\]"]

# APB request into core_clk: the request passes a two-flop synchronizer, and
# address, data and direction are held while it is up. The core registers them
# one edge after the synchronizer's output, two edges after its first stage can
# catch the request, so a bound of one core period on their path leaves another
# period for the later launch through the bridge's clock gate and for skew.
set_max_delay -ignore_clock_latency 941 -from [get_clocks apb_clk] -to [get_clocks core_clk]
# The core samples the held words only after the request has passed both
# synchronizer stages, so hold is not a concern.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]

# Acknowledge and the core's reset state back into apb_clk: read data and error
# change only at the edge that raises the acknowledge, which follows the request
# and not the core reset, and the bridge loads them two edges after its first
# synchronizer stage can catch the acknowledge, so one core period bounds them too.
set_max_delay -ignore_clock_latency 941 -from [get_clocks core_clk] -to [get_clocks apb_clk]
# The bridge samples them only after the acknowledge has passed both
# synchronizer stages, so hold is not a concern.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]

# Resets assert asynchronously at their synchronizers; one core period bounds
# the wire from the west pins.
set_max_delay -ignore_clock_latency 941 -from [get_ports {core_rst_n apb_rst_n}]
# Release is taken up by the synchronizers' two stages, so removal is not timed
# here.
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}]
