// The allocator keeps a free mask and an owner mask per partition and fills a one-entry
// grant register with a slot for the next unit to start, while the current unit streams.
// Free and held counts are taken from the masks a cycle after each change, by halves, and
// the reservation rule is evaluated on their sums a cycle after that, so a fill blocks the
// next two fill decisions until its own effect has reached the offers.
module psb_allocator
  import psb_pkg::*;
(
  input  logic                             clk,
  input  logic                             reset_n,
  input  logic                             test_enable,

  // Ingress
  input  logic                             request_valid,
  input  logic [2:0]                       request_channel,
  output logic                             grant_valid,
  output logic [SLOT_BITS-1:0]             grant_slot,
  input  logic                             grant_take,

  // Partition slot release
  input  logic [PARTITIONS-1:0]            free_valid,
  input  logic [PARTITIONS*SLOTS-1:0]      free_slots,

  // Slots of rejected programs
  input  logic                             reject_free_valid,
  input  logic [1:0]                       reject_free_partition,
  input  logic [SLOTS-1:0]                 reject_free_slots,

  // Reservations in, held counts out, 5 bits a channel
  input  logic [CHANNELS*5-1:0]            reserve,
  output logic [CHANNELS*5-1:0]            held
);

  localparam int COUNT_BITS = 5;
  localparam int HALF = SLOTS / 2;
  localparam int HALF_BITS = $clog2(HALF + 1);

  logic [PARTITIONS-1:0]                   capture_valid;
  logic [PARTITIONS-1:0][SLOTS-1:0]        capture_slots;

  logic [PARTITIONS-1:0][SLOTS-1:0]        release_slots;
  logic [PARTITIONS-1:0][SLOTS-1:0]        fill_slots;
  logic [PARTITIONS-1:0][SLOTS-1:0]        free_mask;
  logic [PARTITIONS-1:0][SLOTS-1:0]        owner;
  logic [PARTITIONS-1:0]                   owner_clk;

  logic [PARTITIONS-1:0][1:0][HALF_BITS-1:0] free_half;
  logic [CHANNELS-1:0][1:0][HALF_BITS-1:0] held_half;
  logic [PARTITIONS-1:0][COUNT_BITS-1:0]   free_count;
  logic [CHANNELS-1:0][COUNT_BITS-1:0]     held_count;
  logic [PARTITIONS-1:0][SLOT_BITS-1:0]    lowest_free;
  logic [PARTITIONS-1:0][SLOT_BITS-1:0]    offer_slot;
  logic [CHANNELS-1:0]                     offer_allowed;

  logic                                    fill;
  logic                                    fill_pulse;
  logic                                    fill_age1;
  logic                                    fill_age2;
  logic [2:0]                              grant_channel;
  logic                                    grant_clk;

  // Release capture beside the partition pins
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      capture_valid <= '0;
    end else begin
      capture_valid <= free_valid;
    end
  end

  always_ff @(posedge clk) begin
    capture_slots <= free_slots;
  end

  // Mask changes: fills from the grant register, releases from the partitions and rejects
  always_comb begin
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      release_slots[partition] = '0;
      if (capture_valid[partition]) begin
        release_slots[partition] = capture_slots[partition];
      end
      if (reject_free_valid && (reject_free_partition == 2'(partition))) begin
        release_slots[partition] = release_slots[partition] | reject_free_slots;
      end
      fill_slots[partition] = '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (fill_pulse && (grant_channel[2:1] == 2'(partition)) && (grant_slot == SLOT_BITS'(slot))) begin
          fill_slots[partition][slot] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      free_mask <= '1;
    end else begin
      for (int partition = 0; partition < PARTITIONS; partition++) begin
        free_mask[partition] <= (free_mask[partition] & ~fill_slots[partition]) | release_slots[partition];
      end
    end
  end

  // Owner of each slot: local channel of its last fill
  for (genvar partition = 0; partition < PARTITIONS; partition++) begin : g_owner
    psb_clock_gate u_owner_gate (
      .clk         (clk),
      .enable      (|fill_slots[partition]),
      .test_enable (test_enable),
      .gated_clk   (owner_clk[partition])
    );

    logic [SLOTS-1:0] owner_bits;

    always_ff @(posedge owner_clk[partition]) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (fill_slots[partition][slot]) begin
          owner_bits[slot] <= grant_channel[0];
        end
      end
    end

    assign owner[partition] = owner_bits;
  end

  // Counts by half masks, and the lowest free slot
  always_ff @(posedge clk) begin
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      for (int half = 0; half < 2; half++) begin
        free_half[partition][half] <= count_ones(free_mask[partition][half*HALF +: HALF]);
        held_half[2*partition][half] <= count_ones(~free_mask[partition][half*HALF +: HALF] & ~owner[partition][half*HALF +: HALF]);
        held_half[2*partition+1][half] <= count_ones(~free_mask[partition][half*HALF +: HALF] & owner[partition][half*HALF +: HALF]);
      end
      lowest_free[partition] <= lowest_one(free_mask[partition]);
    end
  end

  always_comb begin
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      free_count[partition] = COUNT_BITS'(free_half[partition][0]) + COUNT_BITS'(free_half[partition][1]);
    end
    for (int channel = 0; channel < CHANNELS; channel++) begin
      held_count[channel] = COUNT_BITS'(held_half[channel][0]) + COUNT_BITS'(held_half[channel][1]);
    end
  end

  // Reservation rule per channel
  always_ff @(posedge clk) begin
    offer_slot <= lowest_free;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      offer_allowed <= '0;
    end else begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        offer_allowed[channel] <= (free_count[channel/2] != '0) && ((held_count[channel] < reserve[channel*5 +: 5]) || ((6'(free_count[channel/2]) + 6'(held_count[channel^1])) > 6'(reserve[(channel^1)*5 +: 5])));
      end
    end
  end

  // Grant register
  assign fill = request_valid && !grant_valid && !fill_age1 && !fill_age2 && offer_allowed[request_channel];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      grant_valid <= 1'b0;
      fill_pulse <= 1'b0;
      fill_age1 <= 1'b0;
      fill_age2 <= 1'b0;
    end else begin
      if (fill) begin
        grant_valid <= 1'b1;
      end else if (grant_take) begin
        grant_valid <= 1'b0;
      end
      fill_pulse <= fill;
      fill_age1 <= fill_pulse;
      fill_age2 <= fill_age1;
    end
  end

  // Slot and channel follow the request while the grant is empty, and fill sets valid.
  psb_clock_gate u_grant_gate (
    .clk         (clk),
    .enable      (!grant_valid),
    .test_enable (test_enable),
    .gated_clk   (grant_clk)
  );

  always_ff @(posedge grant_clk) begin
    grant_slot <= offer_slot[request_channel[2:1]];
    grant_channel <= request_channel;
  end

  // Held counts for HELD_c
  always_comb begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      held[channel*5 +: 5] = held_count[channel];
    end
  end

  function automatic logic [HALF_BITS-1:0] count_ones(input logic [HALF-1:0] bits);
    logic [HALF_BITS-1:0] total;
    total = '0;
    for (int slot = 0; slot < HALF; slot++) begin
      total = total + HALF_BITS'(bits[slot]);
    end
    return total;
  endfunction

  function automatic logic [SLOT_BITS-1:0] lowest_one(input logic [SLOTS-1:0] bits);
    logic [SLOT_BITS-1:0] index;
    index = '0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (bits[slot]) begin
        index = SLOT_BITS'(slot);
      end
    end
    return index;
  endfunction

endmodule
