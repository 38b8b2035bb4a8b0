// The descriptor queue is a 256-word FIFO in one 256x64 SRAM between the host_desc port
// stage and a two-entry output stage (head and next). The single SRAM port either writes
// the port stage or reads into the output stage, reads first. While the SRAM is empty and
// the output stage has room, a descriptor goes straight from the port stage to the
// output stage, so the ingress sees it two cycles after it was accepted.
module psb_descriptor_queue
  import psb_pkg::*;
#(
  parameter int DESCRIPTOR_BITS = 49
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        reset_next_n,
  input  logic        test_enable,

  // Host descriptor port
  input  logic        host_desc_valid,
  output logic        host_desc_ready,
  input  logic [63:0] host_desc_data,

  // Output stage
  output logic        head_valid,
  output logic [DESCRIPTOR_BITS-1:0] head_descriptor,
  input  logic        head_pop,

  // Accepted descriptors, a cycle after the port
  output logic        accepted,
  output logic [1:0]  accepted_planes,

  // Descriptors accepted and not yet taken
  output logic [8:0]  level
);

  localparam int DEPTH = 256;
  localparam int SRAM_BITS = 64;

  logic        accept;
  logic        ready;
  logic        skid_next;
  logic        stage_open;
  logic        stage_advance;
  logic        stage_clk;
  logic        skid_clk;
  logic        stage_valid;
  logic [DESCRIPTOR_BITS-1:0] stage_data;
  logic        skid_valid;
  logic [DESCRIPTOR_BITS-1:0] skid_data;

  logic [7:0]  write_pointer;
  logic [7:0]  read_pointer;
  logic [8:0]  stored;
  logic        read_pending;
  logic        sram_empty;
  logic        sram_full;
  logic        room;
  logic        read_issue;
  logic        write_issue;
  logic        fall_through;
  logic [SRAM_BITS-1:0] sram_read_data;

  logic        incoming_valid;
  logic [DESCRIPTOR_BITS-1:0] incoming_data;
  logic        head_load;
  logic        next_load;
  logic        head_clk;
  logic        next_clk;
  logic        next_valid;
  logic        popped;
  logic [DESCRIPTOR_BITS-1:0] next_descriptor;

  // Port stage with one skid entry, ready straight from a flop
  assign host_desc_ready = ready;
  assign accept = host_desc_valid && ready;
  assign stage_open = !stage_valid || stage_advance;
  assign skid_next = reset_n && !stage_open && (skid_valid || accept);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_valid <= 1'b0;
    end else if (stage_open) begin
      stage_valid <= skid_valid || accept;
    end
  end

  always_ff @(posedge clk) begin
    skid_valid <= skid_next;
    ready <= reset_next_n && !skid_next;
  end

  psb_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (stage_open && (skid_valid || host_desc_valid)),
    .test_enable (test_enable),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_data <= skid_valid ? skid_data : host_desc_data[DESCRIPTOR_BITS-1:0];
  end

  psb_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (!stage_open && !skid_valid && host_desc_valid),
    .test_enable (test_enable),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= host_desc_data[DESCRIPTOR_BITS-1:0];
  end

  // SRAM port: read to refill the output stage, else write the port stage
  assign room = !head_valid || (!next_valid && !read_pending);
  assign read_issue = !sram_empty && room;
  assign fall_through = stage_valid && sram_empty && !read_pending && room;
  assign write_issue = stage_valid && !fall_through && !read_issue && !sram_full;
  assign stage_advance = fall_through || write_issue;

  psb_sram_256x64 u_sram (
    .clk        (clk),
    .enable     (read_issue || write_issue),
    .write      (write_issue),
    .address    (write_issue ? write_pointer : read_pointer),
    .write_data (SRAM_BITS'(stage_data)),
    .read_data  (sram_read_data)
  );

  // Fill count and its flags: a write and a read never share a cycle
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= 8'd0;
      read_pointer <= 8'd0;
      stored <= 9'd0;
      sram_empty <= 1'b1;
      sram_full <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      if (write_issue) begin
        write_pointer <= write_pointer + 8'd1;
        stored <= stored + 9'd1;
        sram_empty <= 1'b0;
        sram_full <= (stored == 9'(DEPTH - 1));
      end
      if (read_issue) begin
        read_pointer <= read_pointer + 8'd1;
        stored <= stored - 9'd1;
        sram_empty <= (stored == 9'd1);
        sram_full <= 1'b0;
      end
      read_pending <= read_issue;
    end
  end

  // Output stage: read data is used only in the cycle after its read
  assign incoming_valid = read_pending || fall_through;
  assign incoming_data = read_pending ? sram_read_data[DESCRIPTOR_BITS-1:0] : stage_data;
  assign head_load = (head_pop || !head_valid) && (next_valid || incoming_valid);
  assign next_load = incoming_valid && ((head_pop && next_valid) || (!head_pop && head_valid && !next_valid));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      if (head_pop || !head_valid) begin
        head_valid <= next_valid || incoming_valid;
        next_valid <= next_valid && incoming_valid;
      end else if (!next_valid) begin
        next_valid <= incoming_valid;
      end
    end
  end

  psb_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (test_enable),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_descriptor <= next_valid ? next_descriptor : incoming_data;
  end

  psb_clock_gate u_next_gate (
    .clk         (clk),
    .enable      (next_load),
    .test_enable (test_enable),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_descriptor <= incoming_data;
  end

  always_ff @(posedge clk) begin
    accepted_planes <= host_desc_data[24:23];
  end

  // Queue level for QUEUE_LEVELS, a cycle behind the port and the ingress
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      accepted <= 1'b0;
      popped <= 1'b0;
      level <= 9'd0;
    end else begin
      accepted <= accept;
      popped <= head_pop;
      if (accepted && !popped) begin
        level <= level + 9'd1;
      end else if (popped && !accepted) begin
        level <= level - 9'd1;
      end
    end
  end

endmodule
