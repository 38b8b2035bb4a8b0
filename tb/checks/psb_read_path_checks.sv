// Read path invariants, bound into every instance
module psb_read_path_checks
  import psb_pkg::*;
(
  input logic                  clk,
  input logic                  reset,
  input logic [BANK_PAIRS-1:0] pair_write,
  input logic [BANK_PAIRS-1:0] pair_read,
  input logic [1:0]            grant,
  input logic                  issue_blocked,
  input logic                  read_valid,
  input logic                  read_channel
);

  write_first : assert property (@(posedge clk) disable iff (reset !== 1'b0) (pair_write & pair_read) == '0);
  single_grant : assert property (@(posedge clk) disable iff (reset !== 1'b0) !(grant[0] && grant[1]));
  write_wait : assert property (@(posedge clk) disable iff (reset !== 1'b0) issue_blocked |=> !issue_blocked);
  read_latency_ch0 : assert property (@(posedge clk) disable iff (reset !== 1'b0) ($past(grant[0], 3) && !$past(issue_blocked, 2) && !$past(reset) && !$past(reset, 2)) |-> (read_valid && !read_channel));
  read_latency_ch1 : assert property (@(posedge clk) disable iff (reset !== 1'b0) ($past(grant[1], 3) && !$past(issue_blocked, 2) && !$past(reset) && !$past(reset, 2)) |-> (read_valid && read_channel));

endmodule

bind psb_read_path psb_read_path_checks u_checks (.*);
