// Dispatch invariants, bound into every instance
module psb_dispatch_checks
  import psb_pkg::*;
(
  input logic                                  clk,
  input logic                                  reset_n,
  input logic [PARTITIONS-1:0]                 store,
  input logic [PARTITIONS-1:0][SLOTS/4-1:0]    used,
  input logic [CHANNELS-1:0]                   push,
  input logic [CHANNELS-1:0]                   pop,
  input logic [CHANNELS-1:0][$clog2(SLOTS/4+1)-1:0] level,
  input logic [CHANNELS-1:0]                   credit_in,
  input logic [CHANNELS-1:0]                   credit,
  input logic                                  written_valid,
  input logic [1:0]                            written_planes,
  input logic                                  written_mismatch,
  input logic                                  written_reject
);

  localparam int DEPTH = SLOTS / 4;
  localparam int LEVEL_BITS = $clog2(DEPTH + 1);

  for (genvar partition = 0; partition < PARTITIONS; partition++) begin : g_partition
    table_room : assert property (@(posedge clk) disable iff (reset_n !== 1'b1) store[partition] |-> !(&used[partition]));
  end

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_channel
    order_room : assert property (@(posedge clk) disable iff (reset_n !== 1'b1) push[channel] |-> (level[channel] < LEVEL_BITS'(DEPTH)));
    credit_bound : assert property (@(posedge clk) disable iff (reset_n !== 1'b1) credit_in[channel] |-> !credit[channel]);
  end

  one_dispatch : assert property (@(posedge clk) disable iff (reset_n !== 1'b1) (pop & ~credit) == '0);
  reject_kind : assert property (@(posedge clk) disable iff (reset_n !== 1'b1) written_valid |-> (written_reject == ((written_planes == 2'b00) || written_mismatch)));

endmodule

bind psb_dispatch psb_dispatch_checks u_checks (.*);
