// Ingress invariants, bound into every instance
module psb_ingress_checks
  import psb_pkg::*;
(
  input logic                  clk,
  input logic                  reset_n,
  input logic                  host_wr_ready,
  input logic                  skid_valid,
  input logic [$clog2(260 * 2 * UNITS_PER_PLANE * BEATS_PER_UNIT + 1)-1:0] budget,
  input logic                  accept,
  input logic                  program_valid,
  input logic                  unit_start,
  input logic                  final_unit,
  input logic [6:0]            beat_index,
  input logic [2:0]            unit_index,
  input logic [2:0]            last_unit,
  input logic                  program_end,
  input logic                  steer,
  input logic                  at_last_beat,
  input logic [1:0]            reject_credits,
  input logic                  reject_pop,
  input logic [PARTITIONS-1:0] wr_valid
);

  unit_flags : assert property (@(posedge clk) disable iff (reset_n !== 1'b1) program_valid |-> ((unit_start == (beat_index == 7'd0)) && (final_unit == (unit_index == last_unit))));
  end_on_steer : assert property (@(posedge clk) disable iff (reset_n !== 1'b1) program_end |-> (steer && at_last_beat));
  ready_gate : assert property (@(posedge clk) !$isunknown(reset_n) |-> (host_wr_ready == (reset_n && !skid_valid && (budget != '0))));
  budget_wrap : assert property (@(posedge clk) disable iff (reset_n !== 1'b1) !(accept && (budget == '0)));
  credit_bound : assert property (@(posedge clk) disable iff (reset_n !== 1'b1) reject_credits <= 2'd2);
  one_record : assert property (@(posedge clk) disable iff (reset_n !== 1'b1) !(program_end && reject_pop));
  bus_depth : assert property (@(posedge clk) disable iff (reset_n !== 1'b1) steer |=> $onehot(wr_valid));
  bus_idle : assert property (@(posedge clk) disable iff (reset_n !== 1'b1) !steer |=> (wr_valid == '0));

endmodule

bind psb_ingress psb_ingress_checks u_checks (.*);
