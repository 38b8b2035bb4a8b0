// Dispatch holds written programs until their channel's credit is back and then sends the
// oldest one to its partition's pending register. Each partition keeps one table of
// SLOTS/4 records, enough because every program in it holds four or more of the
// partition's slots, and each channel keeps its own order in a FIFO of table indexes, so
// the two channels of a partition dispatch independently. Programs with an empty plane
// mask or a tag mismatch become rejected completion words at once, and a mismatched
// program's slots are freed.
module psb_dispatch
  import psb_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      reset_n,
  input  logic                                      test_enable,

  // Written programs from the ingress
  input  logic                                      written_valid,
  input  logic [2:0]                                written_channel,
  input  logic [TAG_BITS-1:0]                       written_tag,
  input  logic [DIE_BITS-1:0]                       written_die,
  input  logic [1:0]                                written_planes,
  input  logic [ROW_BITS-1:0]                       written_row,
  input  logic [MAX_UNITS*SLOT_BITS-1:0]            written_slots,
  input  logic                                      written_mismatch,
  input  logic                                      written_reject,

  // Program dispatch to the partitions
  output logic [PARTITIONS*2-1:0]                   prog_valid,
  input  logic [PARTITIONS*2-1:0]                   prog_credit,
  output logic [PARTITIONS*TAG_BITS-1:0]            prog_tag,
  output logic [PARTITIONS*DIE_BITS-1:0]            prog_die,
  output logic [PARTITIONS*2-1:0]                   prog_planes,
  output logic [PARTITIONS*ROW_BITS-1:0]            prog_row,
  output logic [PARTITIONS*MAX_UNITS*SLOT_BITS-1:0] prog_slots,

  // Rejected completions
  output logic                                      reject_valid,
  output logic [63:0]                               reject_word,

  // Slots of mismatched programs
  output logic                                      reject_free_valid,
  output logic [1:0]                                reject_free_partition,
  output logic [SLOTS-1:0]                          reject_free_slots
);

  localparam int DEPTH = SLOTS / 4;
  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int LEVEL_BITS = $clog2(DEPTH + 1);
  localparam int SLOT_LIST_BITS = MAX_UNITS * SLOT_BITS;
  localparam int RECORD_BITS = TAG_BITS + DIE_BITS + 2 + ROW_BITS + SLOT_LIST_BITS;

  logic [RECORD_BITS-1:0]                           written_record;
  logic [PARTITIONS-1:0]                            store;
  logic [PARTITIONS-1:0][DEPTH-1:0]                 used;
  logic [PARTITIONS-1:0][INDEX_BITS-1:0]            free_index;
  logic [PARTITIONS-1:0][DEPTH-1:0]                 table_clk;
  logic [PARTITIONS-1:0][DEPTH-1:0][RECORD_BITS-1:0] records;

  logic [CHANNELS-1:0]                              push;
  logic [CHANNELS-1:0]                              pop;
  logic [CHANNELS-1:0][INDEX_BITS-1:0]              write_pointer;
  logic [CHANNELS-1:0][INDEX_BITS-1:0]              read_pointer;
  logic [CHANNELS-1:0][LEVEL_BITS-1:0]              level;
  logic [CHANNELS-1:0]                              order_clk;
  logic [CHANNELS-1:0][INDEX_BITS-1:0]              oldest;

  logic [CHANNELS-1:0]                              credit_in;
  logic [CHANNELS-1:0]                              credit;
  logic [CHANNELS-1:0]                              ready;
  logic [PARTITIONS-1:0]                            send;
  logic [PARTITIONS-1:0][INDEX_BITS-1:0]            send_index;
  logic [PARTITIONS-1:0]                            prog_clk;

  logic [SLOTS-1:0]                                 unit_mask;
  logic                                             reject_clk;

  // Queue or reject
  assign written_record = {written_tag, written_die, written_planes, written_row, written_slots};

  always_comb begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      push[channel] = written_valid && !written_reject && (written_channel == 3'(channel));
    end
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      store[partition] = push[2*partition] || push[2*partition+1];
    end
  end

  // Record tables, lowest free entry first
  for (genvar partition = 0; partition < PARTITIONS; partition++) begin : g_partition
    always_comb begin
      free_index[partition] = '0;
      for (int index = DEPTH - 1; index >= 0; index--) begin
        if (!used[partition][index]) begin
          free_index[partition] = INDEX_BITS'(index);
        end
      end
    end

    for (genvar index = 0; index < DEPTH; index++) begin : g_entry
      logic [RECORD_BITS-1:0] record;

      psb_clock_gate u_table_gate (
        .clk         (clk),
        .enable      (store[partition] && (free_index[partition] == INDEX_BITS'(index))),
        .test_enable (test_enable),
        .gated_clk   (table_clk[partition][index])
      );

      always_ff @(posedge table_clk[partition][index]) begin
        record <= written_record;
      end

      assign records[partition][index] = record;

      always_ff @(posedge clk) begin
        if (!reset_n) begin
          used[partition][index] <= 1'b0;
        end else if (store[partition] && (free_index[partition] == INDEX_BITS'(index))) begin
          used[partition][index] <= 1'b1;
        end else if (send[partition] && (send_index[partition] == INDEX_BITS'(index))) begin
          used[partition][index] <= 1'b0;
        end
      end
    end
  end

  // Order of each channel's records
  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_channel
    logic [DEPTH-1:0][INDEX_BITS-1:0] indexes;

    psb_clock_gate u_order_gate (
      .clk         (clk),
      .enable      (push[channel]),
      .test_enable (test_enable),
      .gated_clk   (order_clk[channel])
    );

    always_ff @(posedge order_clk[channel]) begin
      indexes[write_pointer[channel]] <= free_index[channel/2];
    end

    assign oldest[channel] = indexes[read_pointer[channel]];

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        write_pointer[channel] <= '0;
        read_pointer[channel] <= '0;
        level[channel] <= '0;
      end else begin
        if (push[channel]) begin
          write_pointer[channel] <= (write_pointer[channel] == INDEX_BITS'(DEPTH - 1)) ? '0 : write_pointer[channel] + 1'b1;
        end
        if (pop[channel]) begin
          read_pointer[channel] <= (read_pointer[channel] == INDEX_BITS'(DEPTH - 1)) ? '0 : read_pointer[channel] + 1'b1;
        end
        if (push[channel] && !pop[channel]) begin
          level[channel] <= level[channel] + 1'b1;
        end else if (pop[channel] && !push[channel]) begin
          level[channel] <= level[channel] - 1'b1;
        end
      end
    end
  end

  // Credits: one a channel after reset, returned by the partition
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_in <= '0;
      credit <= '1;
    end else begin
      credit_in <= prog_credit;
      credit <= (credit & ~pop) | credit_in;
    end
  end

  // Dispatch, local channel 0 first
  always_comb begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      ready[channel] = (level[channel] != '0) && credit[channel];
    end
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      pop[2*partition] = ready[2*partition];
      pop[2*partition+1] = ready[2*partition+1] && !ready[2*partition];
      send[partition] = ready[2*partition] || ready[2*partition+1];
      send_index[partition] = ready[2*partition] ? oldest[2*partition] : oldest[2*partition+1];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      prog_valid <= '0;
    end else begin
      prog_valid <= pop;
    end
  end

  for (genvar partition = 0; partition < PARTITIONS; partition++) begin : g_prog
    logic [RECORD_BITS-1:0] record;

    psb_clock_gate u_prog_gate (
      .clk         (clk),
      .enable      (send[partition]),
      .test_enable (test_enable),
      .gated_clk   (prog_clk[partition])
    );

    always_ff @(posedge prog_clk[partition]) begin
      record <= records[partition][send_index[partition]];
    end

    assign prog_tag[partition*TAG_BITS +: TAG_BITS] = record[RECORD_BITS-1 -: TAG_BITS];
    assign prog_die[partition*DIE_BITS +: DIE_BITS] = record[ROW_BITS+SLOT_LIST_BITS+2 +: DIE_BITS];
    assign prog_planes[partition*2 +: 2] = record[ROW_BITS+SLOT_LIST_BITS +: 2];
    assign prog_row[partition*ROW_BITS +: ROW_BITS] = record[SLOT_LIST_BITS +: ROW_BITS];
    assign prog_slots[partition*SLOT_LIST_BITS +: SLOT_LIST_BITS] = record[SLOT_LIST_BITS-1:0];
  end

  // Slots of a mismatched program
  always_comb begin
    unit_mask = '0;
    for (int unit = 0; unit < MAX_UNITS; unit++) begin
      if ((unit < UNITS_PER_PLANE) || (written_planes == 2'b11)) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
          if (written_slots[unit*SLOT_BITS +: SLOT_BITS] == SLOT_BITS'(slot)) begin
            unit_mask[slot] = 1'b1;
          end
        end
      end
    end
  end

  // Rejected completion word and slot release
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reject_valid <= 1'b0;
      reject_free_valid <= 1'b0;
    end else begin
      reject_valid <= written_valid && written_reject;
      reject_free_valid <= written_valid && written_mismatch;
    end
  end

  psb_clock_gate u_reject_gate (
    .clk         (clk),
    .enable      (written_valid && written_reject),
    .test_enable (test_enable),
    .gated_clk   (reject_clk)
  );

  always_ff @(posedge reject_clk) begin
    reject_word <= {2'b00, written_planes == 2'b00, written_mismatch, written_die, written_row, 1'b1, written_channel, 4'd0, 8'd0, written_tag};
    reject_free_partition <= written_channel[2:1];
    reject_free_slots <= unit_mask;
  end

endmodule
