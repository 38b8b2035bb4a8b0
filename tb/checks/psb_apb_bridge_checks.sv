// APB bridge protocol check, bound into every instance
module psb_apb_bridge_checks (
  input logic clk,
  input logic reset_n,
  input logic psel,
  input logic penable,
  input logic pready
);

  enable_phase : assert property (@(posedge clk) disable iff (reset_n !== 1'b1) (pready && psel) |-> penable);

endmodule

bind psb_apb_bridge psb_apb_bridge_checks u_checks (.*);
