// Gearbox invariants, bound into every instance
module psb_gearbox_checks (
  input logic       clk,
  input logic       reset,
  input logic       fill_valid,
  input logic       open,
  input logic       grant,
  input logic       space,
  input logic       data_valid,
  input logic       data_ready,
  input logic [1:0] buffer_full,
  input logic       write_select,
  input logic [1:0] reserved,
  input logic       spare_valid,
  input logic       word_push
);

  no_overflow : assert property (@(posedge clk) disable iff (reset !== 1'b0) fill_valid |-> !buffer_full[write_select]);
  fill_expected : assert property (@(posedge clk) disable iff (reset !== 1'b0) fill_valid |-> (reserved > 2'(buffer_full[0]) + 2'(buffer_full[1])));
  reserved_range : assert property (@(posedge clk) disable iff (reset !== 1'b0) reserved <= 2'd2);
  grant_space : assert property (@(posedge clk) disable iff (reset !== 1'b0) grant |-> space);
  pin_hold : assert property (@(posedge clk) disable iff (reset !== 1'b0) (data_valid && !data_ready) |=> data_valid);
  no_repeat : assert property (@(posedge clk) disable iff (reset !== 1'b0) (data_valid && data_ready && !spare_valid && !word_push) |=> !data_valid);
  first_word : assert property (@(posedge clk) disable iff (reset !== 1'b0) $past(fill_valid && open && (buffer_full == 2'b00), 2) |-> data_valid);

endmodule

bind psb_gearbox psb_gearbox_checks u_checks (.*);
