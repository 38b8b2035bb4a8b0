// APB bridge protocol check, bound into every instance
module psb_apb_bridge_checks (
  input logic clk,
  input logic reset_n,
  input logic psel,
  input logic penable,
  input logic pready,
  input logic [31:0] read_data,
  input logic error,
  input logic answer_due
);

  enable_phase : assert property (@(posedge clk) disable iff (reset_n !== 1'b1) (pready && psel) |-> penable);

  // The core's answer must hold while the synchronized acknowledge can load it
  answer_held : assert property (@(posedge clk) disable iff (reset_n !== 1'b1) answer_due |-> ($stable(read_data) && $stable(error)));

endmodule

bind psb_apb_bridge psb_apb_bridge_checks u_checks (.*, .answer_due(state == STATE_REQUEST && acknowledge_seen));
