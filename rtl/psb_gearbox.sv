// The gearbox turns the channel's 256-bit beats into 32-bit words, word 0 (bits 31:0) first.
// Two beat buffers let one beat drain while the next is read, and a read may be requested
// whenever a buffer is neither full nor awaited. The two-entry output stage beside the pin
// keeps one word per cycle while ready is high: ready only loads the pin entry, and the
// upstream side sees a registered ready (spare entry empty).
module psb_gearbox
  import psb_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 test_enable,

  // Beat requests
  output logic                 space,
  input  logic                 grant,

  // Returned beats
  input  logic                 fill_valid,
  input  logic [BEAT_BITS-1:0] fill_data,

  // Sequencer
  input  logic                 open,
  output logic                 idle,

  // Channel pins
  output logic                 data_valid,
  input  logic                 data_ready,
  output logic [31:0]          data
);

  logic [1:0]           reserved;
  logic [1:0]           buffer_full;
  logic                 write_select;
  logic                 read_select;
  logic [2:0]           word;
  logic [BEAT_BITS-1:0] buffer0;
  logic [BEAT_BITS-1:0] buffer1;
  logic                 buffer0_clk;
  logic                 buffer1_clk;
  logic [BEAT_BITS-1:0] current_beat;
  logic [31:0]          next_word;
  logic                 word_valid;
  logic                 word_ready;
  logic                 word_push;
  logic                 drained;
  logic                 spare_valid;
  logic [31:0]          spare_data;
  logic                 spare_clk;
  logic                 load_pin;
  logic                 pin_clk;

  // Buffer accounting
  assign space = !reserved[1];

  always_ff @(posedge clk) begin
    if (reset) begin
      reserved <= 2'd0;
    end else begin
      reserved <= reserved + 2'(grant) - 2'(drained);
    end
  end

  // Beat buffers
  psb_clock_gate u_buffer0_gate (
    .clk         (clk),
    .enable      (fill_valid && !write_select),
    .test_enable (test_enable),
    .gated_clk   (buffer0_clk)
  );

  psb_clock_gate u_buffer1_gate (
    .clk         (clk),
    .enable      (fill_valid && write_select),
    .test_enable (test_enable),
    .gated_clk   (buffer1_clk)
  );

  always_ff @(posedge buffer0_clk) begin
    buffer0 <= fill_data;
  end

  always_ff @(posedge buffer1_clk) begin
    buffer1 <= fill_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_select <= 1'b0;
    end else if (fill_valid) begin
      write_select <= !write_select;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_full <= 2'b00;
    end else begin
      for (int index = 0; index < 2; index++) begin
        if (fill_valid && (write_select == 1'(index))) begin
          buffer_full[index] <= 1'b1;
        end else if (drained && (read_select == 1'(index))) begin
          buffer_full[index] <= 1'b0;
        end
      end
    end
  end

  // Word select
  assign current_beat = read_select ? buffer1 : buffer0;
  assign next_word = current_beat[word*32+:32];
  assign word_valid = open && buffer_full[read_select];
  assign word_ready = !spare_valid;
  assign word_push = word_valid && word_ready;
  assign drained = word_push && (word == 3'd7);

  always_ff @(posedge clk) begin
    if (reset) begin
      word <= 3'd0;
    end else begin
      word <= word + 3'(word_push);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_select <= 1'b0;
    end else if (drained) begin
      read_select <= !read_select;
    end
  end

  // Spare entry
  psb_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (word_push),
    .test_enable (test_enable),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_data <= next_word;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      spare_valid <= 1'b0;
    end else if (load_pin) begin
      spare_valid <= 1'b0;
    end else if (word_push) begin
      spare_valid <= 1'b1;
    end
  end

  // Pin entry
  assign load_pin = data_ready || !data_valid;

  psb_clock_gate u_pin_gate (
    .clk         (clk),
    .enable      (load_pin),
    .test_enable (test_enable),
    .gated_clk   (pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    data <= spare_valid ? spare_data : next_word;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      data_valid <= 1'b0;
    end else if (load_pin) begin
      data_valid <= spare_valid || word_push;
    end
  end

  assign idle = (reserved == 2'd0) && !data_valid && !spare_valid;

endmodule
