// APB register file checks, bound into the top
module psb_apb_regs_checks (
  input logic        clk,
  input logic        perform,
  input logic [11:0] address,
  input logic        write,
  input logic [31:0] write_data
);

  // perform uses the checks registered at the edge before it, so the bridge's held words
  // must have been the same at that edge and at the two edges before it.
  words_settled : assert property (@(posedge clk) (perform === 1'b1) |->
    (($past(address, 1) === $past(address, 2)) && ($past(address, 2) === $past(address, 3)) &&
     ($past(write, 1) === $past(write, 2)) && ($past(write, 2) === $past(write, 3)) &&
     ($past(write_data, 1) === $past(write_data, 2)) && ($past(write_data, 2) === $past(write_data, 3))));

endmodule

bind psb_apb_regs psb_apb_regs_checks u_checks (.*);
