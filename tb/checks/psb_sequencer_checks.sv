// Sequencer order checks, bound into every instance
module psb_sequencer_checks
  import psb_pkg::*;
(
  input logic        clk,
  input logic        reset,
  input logic        prog_load,
  input logic        pending_valid,
  input logic        data_open,
  input logic        command_empty,
  input logic        confirm_push,
  input logic        gearbox_idle,
  input logic        read_active,
  input logic        read_grant,
  input logic        cmd_valid,
  input logic [47:0] cmd,
  input logic        retry,
  input logic        status_take,
  input logic [7:0]  status_value
);

  pending_free : assert property (@(posedge clk) disable iff (reset !== 1'b0) prog_load |-> !pending_valid);
  data_after_setup : assert property (@(posedge clk) disable iff (reset !== 1'b0) data_open |-> command_empty);
  confirm_after_data : assert property (@(posedge clk) disable iff (reset !== 1'b0) confirm_push |-> (gearbox_idle && !read_active));
  reads_in_plane : assert property (@(posedge clk) disable iff (reset !== 1'b0) read_grant |-> read_active);
  opcode_known : assert property (@(posedge clk) disable iff (reset !== 1'b0) cmd_valid |-> (cmd[47:40] == OPCODE_PROGRAM || cmd[47:40] == OPCODE_CONFIRM_MORE || cmd[47:40] == OPCODE_CONFIRM_LAST));
  retry_reissue : assert property (@(posedge clk) disable iff (reset !== 1'b0) $past(retry, 2) |-> cmd_valid);
  protected_final : assert property (@(posedge clk) disable iff (reset !== 1'b0) (status_take && !status_value[7]) |-> !retry);

endmodule

bind psb_sequencer psb_sequencer_checks u_checks (.*);
