// Write path checks, bound into every instance
module psb_write_path_checks
  import psb_pkg::*;
(
  input logic                  clk,
  input logic                  reset,
  input logic                  wr_valid,
  input logic                  beat_valid,
  input logic [SLOT_BITS-1:0]  beat_slot,
  input logic [BANK_PAIRS-1:0] pair_write
);

  write_latency : assert property (@(posedge clk) disable iff (reset !== 1'b0) wr_valid |=> (pair_write != '0));
  slot_range : assert property (@(posedge clk) disable iff (reset !== 1'b0) beat_valid |-> (int'(beat_slot) < SLOTS));

endmodule

bind psb_write_path psb_write_path_checks u_checks (.*);
