// Allocator invariants, bound into every instance
module psb_allocator_checks
  import psb_pkg::*;
(
  input logic                            clk,
  input logic                            reset_n,
  input logic                            grant_valid,
  input logic [SLOT_BITS-1:0]            grant_slot,
  input logic                            grant_take,
  input logic [2:0]                      grant_channel,
  input logic                            fill_pulse,
  input logic [PARTITIONS-1:0][SLOTS-1:0] release_slots,
  input logic [PARTITIONS-1:0][SLOTS-1:0] free_mask
);

  for (genvar partition = 0; partition < PARTITIONS; partition++) begin : g_owner
    release_held : assert property (@(posedge clk) disable iff (reset_n !== 1'b1) (release_slots[partition] & free_mask[partition]) == '0);
  end

  take_with_grant : assert property (@(posedge clk) disable iff (reset_n !== 1'b1) grant_take |-> grant_valid);
  fill_from_free : assert property (@(posedge clk) disable iff (reset_n !== 1'b1) fill_pulse |-> free_mask[grant_channel[2:1]][grant_slot]);

endmodule

bind psb_allocator psb_allocator_checks u_checks (.*);
