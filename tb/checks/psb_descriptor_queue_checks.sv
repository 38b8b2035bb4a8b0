// Descriptor queue invariants, bound into every instance
module psb_descriptor_queue_checks (
  input logic       clk,
  input logic       reset_n,
  input logic       host_desc_ready,
  input logic       skid_valid,
  input logic [8:0] stored,
  input logic       write_issue,
  input logic       read_issue,
  input logic       sram_empty,
  input logic       incoming_valid,
  input logic       head_valid,
  input logic       next_valid,
  input logic       head_pop
);

  localparam int DEPTH = 256;

  ready_gate : assert property (@(posedge clk) !$isunknown(reset_n) |-> (host_desc_ready == (reset_n && !skid_valid)));
  no_overflow : assert property (@(posedge clk) disable iff (reset_n !== 1'b1) stored <= 9'(DEPTH));
  one_access : assert property (@(posedge clk) disable iff (reset_n !== 1'b1) !(write_issue && read_issue));
  empty_flag : assert property (@(posedge clk) disable iff (reset_n !== 1'b1) sram_empty == (stored == 9'd0));
  output_room : assert property (@(posedge clk) disable iff (reset_n !== 1'b1) incoming_valid |-> (!head_valid || !next_valid || head_pop));
  pop_with_head : assert property (@(posedge clk) disable iff (reset_n !== 1'b1) head_pop |-> head_valid);

endmodule

bind psb_descriptor_queue psb_descriptor_queue_checks u_checks (.*);
