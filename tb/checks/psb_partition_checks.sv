// Partition latency and credit checks, bound into every instance
module psb_partition_checks
  import psb_pkg::*;
(
  input logic        core_clk,
  input logic        reset,
  input logic [1:0]  credits,
  input logic [1:0]  prog_load,
  input logic [1:0]  data_open,
  input logic [1:0]  read_grant,
  input logic [1:0]  gearbox_idle,
  input logic        ch0_cmd_valid,
  input logic        ch0_cmd_ready,
  input logic [47:0] ch0_cmd,
  input logic        ch0_data_valid,
  input logic        ch1_cmd_valid,
  input logic        ch1_cmd_ready,
  input logic [47:0] ch1_cmd,
  input logic        ch1_data_valid
);

  credit_range : assert property (@(posedge core_clk) disable iff (reset !== 1'b0) credits <= 2'd2);
  one_program : assert property (@(posedge core_clk) disable iff (reset !== 1'b0) !(prog_load[0] && prog_load[1]));
  first_word_ch0 : assert property (@(posedge core_clk) disable iff (reset !== 1'b0) ($past(ch0_cmd_valid && ch0_cmd_ready && (ch0_cmd[47:40] == OPCODE_PROGRAM), 8) && data_open[0]) |-> ch0_data_valid);
  first_word_ch1 : assert property (@(posedge core_clk) disable iff (reset !== 1'b0) ($past(ch1_cmd_valid && ch1_cmd_ready && (ch1_cmd[47:40] == OPCODE_PROGRAM), 8) && data_open[1]) |-> ch1_data_valid);
  read_to_pin_ch0 : assert property (@(posedge core_clk) disable iff (reset !== 1'b0) ($past(read_grant[0] && gearbox_idle[0], 6) && $past(data_open[0])) |-> ch0_data_valid);
  read_to_pin_ch1 : assert property (@(posedge core_clk) disable iff (reset !== 1'b0) ($past(read_grant[1] && gearbox_idle[1], 6) && $past(data_open[1])) |-> ch1_data_valid);

endmodule

bind psb_partition psb_partition_checks u_checks (.*);
