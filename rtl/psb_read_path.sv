// The read path arbitrates the two channels' beat requests into an issue register and
// returns one 256-bit beat a cycle through a mux flop. The issue register drives its pair
// in the next cycle unless the write stream takes that pair, in which case the write goes
// first and the read is issued again one cycle later, since a write never hits the same
// pair twice in a row. The pair select is delayed to the cycle in which the macros drive
// their read data, and pairs that did not read are masked out of the AND-OR tree.
module psb_read_path
  import psb_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic                                 test_enable,

  // Writes of this cycle
  input  logic [BANK_PAIRS-1:0]                pair_write,
  input  logic [7:0]                           write_address,

  // Beat requests per channel
  input  logic [1:0]                           request,
  input  logic [1:0][SLOT_BITS-1:0]            request_slot,
  input  logic [1:0][6:0]                      request_beat,
  output logic [1:0]                           grant,

  // Bank pairs
  output logic [BANK_PAIRS-1:0]                pair_enable,
  output logic [BANK_PAIRS-1:0][7:0]           pair_address,
  input  logic [BANK_PAIRS-1:0][BEAT_BITS-1:0] pair_read_data,

  // Returned beat
  output logic                                 read_valid,
  output logic                                 read_channel,
  output logic [BEAT_BITS-1:0]                 read_data
);

  localparam int PAIR_BITS = SLOT_BITS - 1;

  logic [1:0][PAIR_BITS-1:0] request_pair;
  logic                      prefer_second;
  logic                      read_any;
  logic                      issue_clk;
  logic                      issue_valid;
  logic                      issue_channel;
  logic [BANK_PAIRS-1:0]     issue_pair;
  logic [7:0]                issue_address;
  logic                      issue_blocked;
  logic [BANK_PAIRS-1:0]     pair_read;
  logic                      select_valid;
  logic                      select_channel;
  logic [BANK_PAIRS-1:0]     select_pair;
  logic [BEAT_BITS-1:0]      mux_data;
  logic                      mux_clk;

  // Request decode
  always_comb begin
    for (int channel = 0; channel < 2; channel++) begin
      request_pair[channel] = {request_slot[channel][SLOT_BITS-1:2], request_beat[channel][0]};
    end
  end

  // Round robin between the channels, held while a blocked read waits
  assign issue_blocked = issue_valid && ((issue_pair & pair_write) != '0);
  assign grant[0] = !issue_blocked && request[0] && (!request[1] || !prefer_second);
  assign grant[1] = !issue_blocked && request[1] && (!request[0] || prefer_second);
  assign read_any = grant[0] || grant[1];

  always_ff @(posedge clk) begin
    if (reset) begin
      prefer_second <= 1'b0;
    end else if (read_any) begin
      prefer_second <= grant[0];
    end
  end

  // Issue register
  psb_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (read_any),
    .test_enable (test_enable),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue_channel <= grant[1];
    issue_address <= grant[1] ? {request_slot[1][1:0], request_beat[1][6:1]} : {request_slot[0][1:0], request_beat[0][6:1]};
    for (int pair = 0; pair < BANK_PAIRS; pair++) begin
      issue_pair[pair] <= (grant[1] ? request_pair[1] : request_pair[0]) == PAIR_BITS'(pair);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_valid <= 1'b0;
    end else if (!issue_blocked) begin
      issue_valid <= read_any;
    end
  end

  // Pair access, writes first
  always_comb begin
    for (int pair = 0; pair < BANK_PAIRS; pair++) begin
      pair_read[pair] = issue_valid && issue_pair[pair] && !pair_write[pair];
      pair_enable[pair] = pair_write[pair] || pair_read[pair];
      pair_address[pair] = pair_write[pair] ? write_address : issue_address;
    end
  end

  // Select delayed to the read data cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= issue_valid && !issue_blocked;
    end
  end

  always_ff @(posedge clk) begin
    select_channel <= issue_channel;
    select_pair <= pair_read;
  end

  // AND-OR mux over the pairs
  always_comb begin
    mux_data = '0;
    for (int pair = 0; pair < BANK_PAIRS; pair++) begin
      mux_data = mux_data | ({BEAT_BITS{select_pair[pair]}} & pair_read_data[pair]);
    end
  end

  // Mux flop
  psb_clock_gate u_mux_gate (
    .clk         (clk),
    .enable      (select_valid),
    .test_enable (test_enable),
    .gated_clk   (mux_clk)
  );

  always_ff @(posedge mux_clk) begin
    read_data <= mux_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_channel <= select_channel;
  end

endmodule
