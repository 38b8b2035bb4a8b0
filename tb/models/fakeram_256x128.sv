// Bench model of the kit's 256x128 SRAM: whole-word writes, read before write
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] memory [256];

  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in !== 1'b1 && we_in !== 1'b0) begin
      for (int i = 0; i < 256; i++)
        memory[i] <= 'x;
      rd_out <= 'x;
    end else if (ce_in === 1'b1) begin
      if (we_in && ^addr_in === 1'bx) begin
        for (int i = 0; i < 256; i++)
          memory[i] <= 'x;
      end else if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end else begin
      if (ce_in !== 1'b0 && we_in !== 1'b0) begin
        for (int i = 0; i < 256; i++)
          memory[i] <= 'x;
      end
      rd_out <= 'x;
    end
  end

endmodule
