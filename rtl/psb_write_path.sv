// Partition write bus capture and bank-pair steering
module psb_write_path
  import psb_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  test_enable,

  input  logic                  wr_valid,
  input  logic [SLOT_BITS-1:0]  wr_slot,
  input  logic [6:0]            wr_beat,
  input  logic [BEAT_BITS-1:0]  wr_data,

  output logic [BANK_PAIRS-1:0] pair_write,
  output logic [7:0]            write_address,
  output logic [BEAT_BITS-1:0]  write_data
);

  localparam int GROUP_BITS = SLOT_BITS - 2;

  logic                  capture_clk;
  logic                  beat_valid;
  logic [SLOT_BITS-1:0]  beat_slot;
  logic [6:0]            beat_index;
  logic [GROUP_BITS-1:0] beat_group;

  // Input capture
  psb_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (wr_valid),
    .test_enable (test_enable),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    beat_slot <= wr_slot;
    beat_index <= wr_beat;
    write_data <= wr_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= wr_valid;
    end
  end

  // Pair steering
  assign beat_group = beat_slot[SLOT_BITS-1:2];
  assign write_address = {beat_slot[1:0], beat_index[6:1]};

  always_comb begin
    for (int pair = 0; pair < BANK_PAIRS; pair++) begin
      pair_write[pair] = beat_valid && (beat_group == GROUP_BITS'(pair / 2)) && (beat_index[0] == 1'(pair % 2));
    end
  end

  // Checks
  write_latency : assert property (@(posedge clk) disable iff (reset) wr_valid |=> (pair_write != '0));
  slot_range : assert property (@(posedge clk) disable iff (reset) beat_valid |-> (int'(beat_slot) < SLOTS));

endmodule
