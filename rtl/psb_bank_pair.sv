// One bank pair: low and high halves of a 256-bit beat
module psb_bank_pair
  import psb_pkg::*;
(
  input  logic                 clk,
  input  logic                 enable,
  input  logic                 write,
  input  logic [7:0]           address,
  input  logic [BEAT_BITS-1:0] write_data,
  output logic [BEAT_BITS-1:0] read_data
);

  localparam int HALF_BITS = BEAT_BITS / 2;

  psb_sram_256x128 u_low (
    .clk        (clk),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_data[HALF_BITS-1:0]),
    .read_data  (read_data[HALF_BITS-1:0])
  );

  psb_sram_256x128 u_high (
    .clk        (clk),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_data[BEAT_BITS-1:HALF_BITS]),
    .read_data  (read_data[BEAT_BITS-1:HALF_BITS])
  );

endmodule
