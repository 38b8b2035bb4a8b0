// The completion queue collects records from the four partitions and the top's rejected
// programs and keeps them, one a word, in a 256-word FIFO in one 256x64 SRAM ahead of the
// two-entry host_cpl output stage. Every arriving record has room before it is sent. A
// partition holds at most one done_ credit, granted while its hold register is empty, and
// its record waits there until the SRAM has a word for it. The ingress holds at most two
// reject credits, and each reject credit reserves an SRAM word when it is granted. Writes
// take the SRAM port ahead of reads, rejects first.
module psb_completion_queue
  import psb_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset_n,
  input  logic                                 reset_next_n,
  input  logic                                 test_enable,

  // Partition completions
  input  logic [PARTITIONS-1:0]                done_valid,
  input  logic [PARTITIONS*DONE_RECORD_BITS-1:0] done_record,
  output logic [PARTITIONS-1:0]                done_credit,

  // Rejected completions
  input  logic                                 reject_valid,
  input  logic [63:0]                          reject_word,
  output logic                                 reject_credit,

  // Host completion port
  output logic                                 host_cpl_valid,
  input  logic                                 host_cpl_ready,
  output logic [31:0]                          host_cpl_data,

  // Register views
  output logic [63:0]                          last_completion,
  output logic [8:0]                           level
);

  localparam int DEPTH = 256;

  logic [PARTITIONS-1:0]                       capture_valid;
  logic [PARTITIONS-1:0][DONE_RECORD_BITS-1:0] capture_record;
  logic [PARTITIONS-1:0]                       hold_valid;
  logic [PARTITIONS-1:0][DONE_RECORD_BITS-1:0] hold_record;
  logic [PARTITIONS-1:0]                       hold_clk;
  logic [PARTITIONS-1:0]                       hold_written;
  logic [PARTITIONS-1:0]                       credit_out;
  logic [1:0]                                  reject_out;
  logic [8:0]                                  reserved;
  logic [8:0]                                  reserved_up;
  logic [8:0]                                  reserved_down;
  logic                                        room;
  logic [PARTITIONS-1:0]                       done_grant;
  logic                                        reject_grant;
  logic                                        reserve_one;

  logic [7:0]                                  write_pointer;
  logic [7:0]                                  read_pointer;
  logic [8:0]                                  stored;
  logic                                        write_issue;
  logic [63:0]                                 write_word;
  logic                                        read_issue;
  logic                                        read_pending;
  logic                                        sram_empty;
  logic [63:0]                                 sram_read_data;

  logic                                        out_room;
  logic                                        transfer;
  logic                                        first_load;
  logic                                        first_valid;
  logic                                        first_next;
  logic                                        offer;
  logic [63:0]                                 first_word;
  logic                                        second_valid;
  logic [63:0]                                 second_word;
  logic                                        first_clk;
  logic                                        second_clk;
  logic                                        last_clk;
  logic                                        written;
  logic                                        returned;

  // Capture beside the partition pins
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      capture_valid <= '0;
    end else begin
      capture_valid <= done_valid;
    end
  end

  always_ff @(posedge clk) begin
    capture_record <= done_record;
  end

  // One held record a partition until the SRAM port takes it
  always_comb begin
    hold_written = '0;
    if (room && !reject_valid) begin
      for (int partition = PARTITIONS - 1; partition >= 0; partition--) begin
        if (hold_valid[partition]) begin
          hold_written = '0;
          hold_written[partition] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hold_valid <= '0;
    end else begin
      hold_valid <= capture_valid | (hold_valid & ~hold_written);
    end
  end

  for (genvar partition = 0; partition < PARTITIONS; partition++) begin : g_hold
    psb_clock_gate u_hold_gate (
      .clk         (clk),
      .enable      (capture_valid[partition]),
      .test_enable (test_enable),
      .gated_clk   (hold_clk[partition])
    );

    logic [DONE_RECORD_BITS-1:0] record;

    always_ff @(posedge hold_clk[partition]) begin
      record <= capture_record[partition];
    end

    assign hold_record[partition] = record;
  end

  // Credits. A partition's credit is backed by its own hold register and needs no SRAM
  // word. A reject credit or a held record reserves one.
  assign room = (reserved != 9'(DEPTH));
  assign done_grant = ~credit_out & ~capture_valid & ~hold_valid;
  assign reject_grant = room && (hold_written == '0) && (reject_out != 2'd2);
  assign reserve_one = reject_grant || (hold_written != '0);
  assign reserved_up = reserved + 9'd1;
  assign reserved_down = reserved - 9'd1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reserved <= 9'd0;
      credit_out <= '0;
      reject_out <= 2'd0;
      done_credit <= '0;
      reject_credit <= 1'b0;
    end else begin
      if (reserve_one && !read_issue) begin
        reserved <= reserved_up;
      end else if (!reserve_one && read_issue) begin
        reserved <= reserved_down;
      end
      credit_out <= (credit_out & ~capture_valid) | done_grant;
      reject_out <= reject_out + 2'(reject_grant) - 2'(reject_valid);
      done_credit <= done_grant;
      reject_credit <= reject_grant;
    end
  end

  // SRAM port
  assign write_issue = reject_valid || (hold_written != '0);
  assign out_room = !first_valid || (!second_valid && !read_pending);
  assign read_issue = !write_issue && !sram_empty && out_room;

  always_comb begin
    write_word = reject_word;
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      if (hold_written[partition]) begin
        write_word = completion_word(hold_record[partition], 2'(partition));
      end
    end
  end

  psb_sram_256x64 u_sram (
    .clk        (clk),
    .enable     (write_issue || read_issue),
    .write      (write_issue),
    .address    (write_issue ? write_pointer : read_pointer),
    .write_data (write_word),
    .read_data  (sram_read_data)
  );

  // Fill count: a write and a read never share a cycle
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= 8'd0;
      read_pointer <= 8'd0;
      stored <= 9'd0;
      sram_empty <= 1'b1;
      read_pending <= 1'b0;
    end else begin
      if (write_issue) begin
        write_pointer <= write_pointer + 8'd1;
        stored <= stored + 9'd1;
        sram_empty <= 1'b0;
      end
      if (read_issue) begin
        read_pointer <= read_pointer + 8'd1;
        stored <= stored - 9'd1;
        sram_empty <= (stored == 9'd1);
      end
      read_pending <= read_issue;
    end
  end

  // Output stage at the pins, moved only by the pin's ready. Valid is a copy of
  // the first entry's valid that carries the reset of its own cycle, straight from a flop.
  assign host_cpl_valid = offer;
  assign host_cpl_data = first_word[31:0];
  assign transfer = offer && host_cpl_ready;
  assign first_load = !first_valid || transfer;
  assign first_next = reset_n && (first_load ? (second_valid || read_pending) : first_valid);

  always_ff @(posedge clk) begin
    first_valid <= first_next;
    offer <= reset_next_n && first_next;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      second_valid <= 1'b0;
    end else if (first_load) begin
      second_valid <= second_valid && read_pending;
    end else if (!second_valid) begin
      second_valid <= read_pending;
    end
  end

  psb_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (first_load && (second_valid || read_pending)),
    .test_enable (test_enable),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_word <= second_valid ? second_word : sram_read_data;
  end

  psb_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (read_pending && (first_load ? second_valid : !second_valid)),
    .test_enable (test_enable),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge second_clk) begin
    second_word <= sram_read_data;
  end

  // Completion last returned
  psb_clock_gate u_last_gate (
    .clk         (clk),
    .enable      (transfer || !reset_n),
    .test_enable (test_enable),
    .gated_clk   (last_clk)
  );

  always_ff @(posedge last_clk) begin
    if (!reset_n) begin
      last_completion <= '0;
    end else begin
      last_completion <= first_word;
    end
  end

  // Queue level for QUEUE_LEVELS, a cycle behind the SRAM writes and the port
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      written <= 1'b0;
      returned <= 1'b0;
      level <= 9'd0;
    end else begin
      written <= write_issue;
      returned <= transfer;
      if (written && !returned) begin
        level <= level + 9'd1;
      end else if (returned && !written) begin
        level <= level - 9'd1;
      end
    end
  end

  function automatic logic [63:0] completion_word(input logic [DONE_RECORD_BITS-1:0] record, input logic [1:0] partition);
    completion_word = {2'b00, 2'b00, record[27:24], record[23:0], record[56], partition, record[57], record[55:52], record[51:44], record[43:28]};
  endfunction

endmodule
