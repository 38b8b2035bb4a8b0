// The register file answers the bridge's four-phase requests in core_clk. It performs an
// access once the synchronized request has been up for a cycle, and the acknowledge then
// follows the request alone, so the answer stays as loaded until the request falls, also
// through a core reset. A flag set by the core reset makes it answer with an error, and
// change nothing, until the bridge has noticed the reset and the request is low.
module psb_apb_regs
  import psb_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   test_enable,

  // Bridge, held while request is up
  input  logic                   request,
  input  logic [11:0]            address,
  input  logic                   write,
  input  logic [31:0]            write_data,
  output logic                   acknowledge,
  output logic [31:0]            read_data,
  output logic                   error,
  input  logic                   bridge_core_running,

  // Configuration
  output logic [RETRY_BITS-1:0]  retry_limit,
  output logic [ROW_BITS-2:0]    retry_stride,
  output logic [4:0]             plane_bit,
  output logic [CHANNELS*5-1:0]  reserve,

  // Status
  input  logic [CHANNELS*5-1:0]  held,
  input  logic [63:0]            last_completion,
  input  logic [8:0]             descriptor_level,
  input  logic [8:0]             completion_level
);

  localparam logic [31:0] ID_VALUE = {16'h5053, 8'(BANK_PAIRS), 8'h01};
  localparam int RESERVE_LIMIT = SLOTS - 8;

  logic                   request_seen;
  logic                   request_ready;
  logic                   reset_flag;
  logic                   bridge_view;
  logic                   bridge_noticed;
  logic                   perform;
  logic                   aligned;
  logic [9:0]             word;
  logic                   is_id;
  logic                   is_retry_limit;
  logic                   is_retry_stride;
  logic                   is_plane_bit;
  logic                   is_reserve;
  logic                   is_held;
  logic                   is_last_low;
  logic                   is_last_high;
  logic                   is_levels;
  logic [2:0]             channel;
  logic [4:0]             reserve_value;
  logic [4:0]             partner_reserve;
  logic                   read_only;
  logic                   known;
  logic                   value_error;
  logic                   decode_error;
  logic                   decode_error_q;
  logic                   refused;
  logic                   write_enable;
  logic [31:0]            value;
  logic                   config_clk;
  logic                   answer_clk;

  // Request into core_clk. The synchronizer is not reset, so that right after a core reset
  // it shows the request as it is and a request still up keeps the reset flag set.
  psb_sync u_request_sync (
    .clk      (clk),
    .reset_n  (1'b1),
    .async_in (request),
    .sync_out (request_seen)
  );

  // The bridge's view of the core reset, also not reset here, so that it shows whether
  // the bridge has noticed this reset yet.
  psb_sync u_bridge_view_sync (
    .clk      (clk),
    .reset_n  (1'b1),
    .async_in (bridge_core_running),
    .sync_out (bridge_view)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bridge_noticed <= 1'b0;
    end else if (!bridge_view) begin
      bridge_noticed <= 1'b1;
    end
  end

  // Set by the core reset. It clears once the request is seen low after the bridge has
  // noticed the reset, so a request that the bridge raised before it noticed is refused.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reset_flag <= 1'b1;
    end else if (!request_ready && bridge_noticed) begin
      reset_flag <= 1'b0;
    end
  end

  // The held words are sampled one edge after the synchronized request, so they get the
  // same two edges to settle as the request had in the synchronizer.
  always_ff @(posedge clk) begin
    request_ready <= request_seen;
  end

  assign perform = request_ready && !acknowledge;

  // Address decode
  assign aligned = (address[1:0] == 2'b00);
  assign word = address[11:2];
  assign is_id = (word == 10'h000);
  assign is_retry_limit = (word == 10'h004);
  assign is_retry_stride = (word == 10'h005);
  assign is_plane_bit = (word == 10'h006);
  assign is_reserve = (word[9:3] == 7'h01);
  assign is_held = (word[9:3] == 7'h02);
  assign is_last_low = (word == 10'h018);
  assign is_last_high = (word == 10'h019);
  assign is_levels = (word == 10'h01a);
  assign channel = word[2:0];

  // Write checks
  assign reserve_value = write_data[4:0];
  assign partner_reserve = reserve[(channel^3'd1)*5 +: 5];
  assign read_only = is_id || is_held || is_last_low || is_last_high || is_levels;
  assign known = read_only || is_retry_limit || is_retry_stride || is_plane_bit || is_reserve;
  assign value_error = (is_plane_bit && (write_data[4:0] > 5'd23)) || (is_reserve && ((reserve_value > 5'(RESERVE_LIMIT)) || ((6'(reserve_value) + 6'(partner_reserve)) > 6'(SLOTS))));
  assign decode_error = !aligned || !known || (write && (read_only || value_error));

  // Write checks registered with request_ready, off the path to the register enables
  always_ff @(posedge clk) begin
    decode_error_q <= decode_error;
  end

  assign refused = reset_flag || decode_error_q;
  assign write_enable = perform && write && !refused;

  // Configuration registers
  psb_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (write_enable || !reset_n),
    .test_enable (test_enable),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!reset_n) begin
      retry_limit <= RETRY_BITS'(3);
      retry_stride <= (ROW_BITS-1)'(256);
      plane_bit <= 5'd8;
      for (int index = 0; index < CHANNELS; index++) begin
        reserve[index*5 +: 5] <= 5'd4;
      end
    end else begin
      if (is_retry_limit) begin
        retry_limit <= write_data[RETRY_BITS-1:0];
      end
      if (is_retry_stride) begin
        retry_stride <= write_data[ROW_BITS-2:0];
      end
      if (is_plane_bit) begin
        plane_bit <= write_data[4:0];
      end
      for (int index = 0; index < CHANNELS; index++) begin
        if (is_reserve && (channel == 3'(index))) begin
          reserve[index*5 +: 5] <= reserve_value;
        end
      end
    end
  end

  // Read data
  always_comb begin
    value = 32'd0;
    if (is_id) begin
      value = ID_VALUE;
    end
    if (is_retry_limit) begin
      value[RETRY_BITS-1:0] = retry_limit;
    end
    if (is_retry_stride) begin
      value[ROW_BITS-2:0] = retry_stride;
    end
    if (is_plane_bit) begin
      value[4:0] = plane_bit;
    end
    if (is_reserve) begin
      value[4:0] = reserve[channel*5 +: 5];
    end
    if (is_held) begin
      value[4:0] = held[channel*5 +: 5];
    end
    if (is_last_low) begin
      value = last_completion[31:0];
    end
    if (is_last_high) begin
      value = last_completion[63:32];
    end
    if (is_levels) begin
      value[8:0] = descriptor_level;
      value[24:16] = completion_level;
    end
  end

  // The acknowledge is not reset. A core reset must not drop it while the request is up,
  // because the bridge may be about to load the answer that it qualifies.
  always_ff @(posedge clk) begin
    acknowledge <= request_ready;
  end

  psb_clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (perform),
    .test_enable (test_enable),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    error <= refused;
    read_data <= (refused || write) ? 32'd0 : value;
  end

endmodule
