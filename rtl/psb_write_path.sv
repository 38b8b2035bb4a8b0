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
  logic [5:0]            beat_row;
  logic [BANK_PAIRS-1:0] pin_pair;
  logic [BANK_PAIRS-1:0] beat_pair;

  // Pair decode ahead of the capture flops, which keeps it off the read arbiter's path
  always_comb begin
    for (int pair = 0; pair < BANK_PAIRS; pair++) begin
      pin_pair[pair] = (wr_slot[SLOT_BITS-1:2] == GROUP_BITS'(pair / 2)) && (wr_beat[0] == 1'(pair % 2));
    end
  end

  // Input capture
  psb_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (wr_valid),
    .test_enable (test_enable),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    beat_slot <= wr_slot;
    beat_row <= wr_beat[6:1];
    beat_pair <= pin_pair;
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
  assign write_address = {beat_slot[1:0], beat_row};
  assign pair_write = {BANK_PAIRS{beat_valid}} & beat_pair;

endmodule
