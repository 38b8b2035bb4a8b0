# psb_partition, functional mode (ps, fF)

# core_clk
create_clock -name core_clk -period 941 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# Functional mode: no shift
set_case_analysis 0 [get_ports scan_en]
# Functional mode: clock gates follow their enables
set_case_analysis 0 [get_ports test_mode]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has a typical view only, so its delays get 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# West edge: flop to flop through the top's wire. Outside takes 500 ps, enough
# for 350 um of buffered wire to partition 0 or 3 and 50 ps of clock offset
# between the levels. The minimum comes from the designed clock band at FF:
# the top's registers within 5 ps of the partitions' mean and 10 ps either side
# of their own, so a top flop can change a pin 15 ps before the mean edge, or
# capture one 15 ps after it.
set west_inputs [get_ports {core_rst_n wr_* prog_valid* prog_tag* prog_die* prog_planes* prog_row* prog_slots* done_credit cfg_* scan_in*}]
set west_outputs [get_ports {prog_credit* free_* done_valid done_record* scan_out*}]
set_input_delay {*}$outside -max 500 $west_inputs
set_input_delay {*}$outside -min -15 $west_inputs
set_output_delay {*}$outside -max 500 $west_outputs
set_output_delay {*}$outside -min -15 $west_outputs

# East edge: the channel controllers' 380 ps, plus 40 ps for the buffer that
# the top puts at each channel port beside the partition
set channel_inputs [get_ports {ch*_cmd_ready ch*_data_ready ch*_status_valid ch*_status[*]}]
set channel_outputs [get_ports {ch*_cmd_valid ch*_cmd[*] ch*_data_valid ch*_data[*]}]
set_input_delay {*}$outside -max 420 $channel_inputs
set_input_delay {*}$outside -min 0 $channel_inputs
set_output_delay {*}$outside -max 420 $channel_outputs
set_output_delay {*}$outside -min 0 $channel_outputs

# Output slew
# The top's buffers and flops behind these pins hold their inputs to the
# cells' 320 ps. With the cells between the split pair rows, some command
# outputs crossed half the partition on one buffer and reached the top's
# port buffers at 462 ps (run 023), so every output gets a limit with room
# for the top's wire.
set_max_transition 250 [all_outputs]
