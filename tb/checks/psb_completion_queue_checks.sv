// Completion queue invariants, bound into every instance
module psb_completion_queue_checks
  import psb_pkg::*;
(
  input logic                  clk,
  input logic                  reset_n,
  input logic                  host_cpl_valid,
  input logic [PARTITIONS-1:0] capture_valid,
  input logic [PARTITIONS-1:0] hold_valid,
  input logic [PARTITIONS-1:0] hold_written,
  input logic [PARTITIONS-1:0] credit_out,
  input logic                  reject_valid,
  input logic [1:0]            reject_out,
  input logic [8:0]            reserved,
  input logic [8:0]            stored,
  input logic                  write_issue,
  input logic                  read_issue,
  input logic                  read_pending,
  input logic                  sram_empty,
  input logic                  first_load,
  input logic                  first_valid,
  input logic                  second_valid
);

  localparam int DEPTH = 256;

  for (genvar partition = 0; partition < PARTITIONS; partition++) begin : g_hold
    hold_free : assert property (@(posedge clk) disable iff (reset_n !== 1'b1) capture_valid[partition] |-> (!hold_valid[partition] || hold_written[partition]));
    credited : assert property (@(posedge clk) disable iff (reset_n !== 1'b1) capture_valid[partition] |-> credit_out[partition]);
  end

  valid_gate : assert property (@(posedge clk) !$isunknown(reset_n) |-> (host_cpl_valid == (reset_n && first_valid)));
  no_overflow : assert property (@(posedge clk) disable iff (reset_n !== 1'b1) stored <= 9'(DEPTH));
  reserve_exact : assert property (@(posedge clk) disable iff (reset_n !== 1'b1) reserved == stored + 9'(reject_out));
  one_access : assert property (@(posedge clk) disable iff (reset_n !== 1'b1) !(write_issue && read_issue));
  empty_flag : assert property (@(posedge clk) disable iff (reset_n !== 1'b1) sram_empty == (stored == 9'd0));
  reject_credited : assert property (@(posedge clk) disable iff (reset_n !== 1'b1) reject_valid |-> (reject_out != 2'd0));
  output_room : assert property (@(posedge clk) disable iff (reset_n !== 1'b1) read_pending |-> (first_load || !second_valid));

endmodule

bind psb_completion_queue psb_completion_queue_checks u_checks (.*);
