// P1: every beat taken at host_wr reaches its own macros, bound into the top
module psb_write_latency_checks
  import psb_pkg::*;
  import psb_ref_model::*;
(
  input logic                 core_clk,
  input logic                 core_reset_n,
  input logic                 host_wr_valid,
  input logic                 host_wr_ready,
  input logic [BEAT_BITS-1:0] host_wr_data,
  input logic                 host_desc_valid,
  input logic                 host_desc_ready,
  input logic [63:0]          host_desc_data,
  input logic                 grant_valid,
  input logic                 grant_take,
  input logic [SLOT_BITS-1:0] grant_slot
);

  localparam int LIMIT = 6;
  localparam int HALF_BITS = BEAT_BITS / 2;
  localparam string FIGURE = "p1_beat_to_bank_cycles";

  typedef struct {
    longint accepted;
    int partition;
    int unit;
    int beat;
    logic [BEAT_BITS-1:0] data;
    bit held;
    bit reported;
  } beat_t;

  // Macro pins of every partition
  logic [PARTITIONS-1:0][BANK_PAIRS-1:0] low_write;
  logic [PARTITIONS-1:0][BANK_PAIRS-1:0] high_write;
  logic [PARTITIONS-1:0][BANK_PAIRS-1:0][7:0] low_address;
  logic [PARTITIONS-1:0][BANK_PAIRS-1:0][7:0] high_address;
  logic [PARTITIONS-1:0][BANK_PAIRS-1:0][HALF_BITS-1:0] low_data;
  logic [PARTITIONS-1:0][BANK_PAIRS-1:0][HALF_BITS-1:0] high_data;

`define PSB_TAP(k) \
  for (genvar pair = 0; pair < BANK_PAIRS; pair++) begin : g_tap``k \
    assign low_write[k][pair] = u_partition``k.g_pair[pair].u_bank_pair.u_low.u_macro.ce_in === 1'b1 && \
                                u_partition``k.g_pair[pair].u_bank_pair.u_low.u_macro.we_in === 1'b1; \
    assign high_write[k][pair] = u_partition``k.g_pair[pair].u_bank_pair.u_high.u_macro.ce_in === 1'b1 && \
                                 u_partition``k.g_pair[pair].u_bank_pair.u_high.u_macro.we_in === 1'b1; \
    assign low_address[k][pair] = u_partition``k.g_pair[pair].u_bank_pair.u_low.u_macro.addr_in; \
    assign high_address[k][pair] = u_partition``k.g_pair[pair].u_bank_pair.u_high.u_macro.addr_in; \
    assign low_data[k][pair] = u_partition``k.g_pair[pair].u_bank_pair.u_low.u_macro.wd_in; \
    assign high_data[k][pair] = u_partition``k.g_pair[pair].u_bank_pair.u_high.u_macro.wd_in; \
  end

  `PSB_TAP(0)
  `PSB_TAP(1)
  `PSB_TAP(2)
  `PSB_TAP(3)

`undef PSB_TAP

  // A beat held in the ingress stage for a slot, or behind rejected programs that wait for completion room,
  // waits on other programs
  logic ingress_held;

  assign ingress_held = (u_ingress.stage_valid && u_ingress.program_valid && u_ingress.unit_start && !grant_valid) ||
                        (u_ingress.stage_valid && !u_ingress.program_valid && u_ingress.head_reject) ||
                        u_ingress.end_blocked;

  bit reached;
  longint edge_count;
  int quiet_edges;
  int program_partition;
  int program_beats_left;
  int unit_count;
  int beat_in_unit;
  int grant_count;
  int granted_slot [int];
  int descriptor_partition [$];
  int descriptor_beats [$];
  beat_t pending [$];

  function automatic void clear_state();
    program_beats_left = 0;
    unit_count = 0;
    beat_in_unit = 0;
    grant_count = 0;
    granted_slot.delete();
    descriptor_partition.delete();
    descriptor_beats.delete();
    pending.delete();
  endfunction

  function automatic void take_beat(logic [BEAT_BITS-1:0] data);
    beat_t entry;
    if (program_beats_left == 0) begin
      while (descriptor_beats.size() > 0 && descriptor_beats[0] == 0) begin
        void'(descriptor_beats.pop_front());
        void'(descriptor_partition.pop_front());
      end
      if (descriptor_beats.size() == 0) begin
        model.error("P1 check: a beat was taken at host_wr with no descriptor to place it");
        return;
      end
      program_beats_left = descriptor_beats.pop_front();
      program_partition = descriptor_partition.pop_front();
    end
    entry.accepted = edge_count;
    entry.partition = program_partition;
    entry.unit = unit_count;
    entry.beat = beat_in_unit;
    entry.data = data;
    entry.held = 0;
    entry.reported = 0;
    pending.push_back(entry);
    program_beats_left--;
    beat_in_unit++;
    if (beat_in_unit == BEATS_PER_UNIT) begin
      beat_in_unit = 0;
      unit_count++;
    end
  endfunction

  function automatic string describe(beat_t entry);
    return $sformatf("beat %0d of unit %0d (partition %0d) taken at cycle %0d", entry.beat, entry.unit,
                     entry.partition, entry.accepted);
  endfunction

  // One macro pair write of this edge against the oldest beat in flight
  function automatic void match_write(int partition, int pair);
    beat_t entry;
    int slot;
    int latency;
    logic [7:0] address;
    if (!low_write[partition][pair] || !high_write[partition][pair] ||
        low_address[partition][pair] !== high_address[partition][pair]) begin
      model.error($sformatf("P1 check: partition %0d pair %0d writes its halves apart (%b %b, rows %0d %0d)", partition,
                            pair, low_write[partition][pair], high_write[partition][pair],
                            low_address[partition][pair], high_address[partition][pair]));
      return;
    end
    if (pending.size() == 0) begin
      if (quiet_edges == 0)
        model.error($sformatf("P1 check: partition %0d pair %0d row %0d written with no beat in flight", partition,
                              pair, low_address[partition][pair]));
      return;
    end
    entry = pending.pop_front();
    if (!granted_slot.exists(entry.unit)) begin
      model.error($sformatf("P1 check: %s written before its unit had a slot", describe(entry)));
      return;
    end
    slot = granted_slot[entry.unit];
    address = {2'(slot % 4), 6'(entry.beat / 2)};
    if (partition != entry.partition || pair != 2 * (slot / 4) + entry.beat % 2 || low_address[partition][pair] !== address ||
        {high_data[partition][pair], low_data[partition][pair]} !== entry.data) begin
      model.error($sformatf("P1 check: %s (slot %0d) expected in partition %0d pair %0d row %0d, written to partition %0d pair %0d row %0d%s",
                            describe(entry), slot, entry.partition, 2 * (slot / 4) + entry.beat % 2, address, partition,
                            pair, low_address[partition][pair],
                            {high_data[partition][pair], low_data[partition][pair]} !== entry.data ? " with other data" : ""));
      return;
    end

    // The bank holds the beat from the next edge on
    latency = int'(edge_count + 1 - entry.accepted);
    if (entry.held) begin
      model.check_not_judged(FIGURE);
    end else begin
      model.check_measured(FIGURE, latency);
      if (latency > LIMIT && !entry.reported)
        model.error($sformatf("P1: %s written to its bank %0d cycles after acceptance (limit %0d)", describe(entry),
                              latency, LIMIT));
    end
  endfunction

  always @(posedge core_clk) begin
    int writes;
    if (model != null) begin
      model.check_register(FIGURE);
      edge_count++;
      if (core_reset_n === 1'b0) begin
        reached = 1;
        clear_state();
        quiet_edges = 4;
      end else if (reached) begin
        // Beats on the bus when the reset came may still be written by the partitions
        if (quiet_edges > 0)
          quiet_edges--;

        if (host_desc_valid === 1'b1 && host_desc_ready === 1'b1) begin
          descriptor_partition.push_back(int'(host_desc_data[18:17]));
          descriptor_beats.push_back(host_desc_data[24:23] == 2'b11 ? 2 * UNITS_PER_PLANE * BEATS_PER_UNIT :
                                     host_desc_data[24:23] != 2'b00 ? UNITS_PER_PLANE * BEATS_PER_UNIT : 0);
        end
        if (host_wr_valid === 1'b1 && host_wr_ready === 1'b1)
          take_beat(host_wr_data);
        if (grant_take === 1'b1) begin
          granted_slot[grant_count] = int'(grant_slot);
          grant_count++;
        end
        if (ingress_held === 1'b1)
          foreach (pending[i])
            pending[i].held = 1;

        writes = 0;
        for (int partition = 0; partition < PARTITIONS; partition++)
          for (int pair = 0; pair < BANK_PAIRS; pair++)
            if (low_write[partition][pair] || high_write[partition][pair]) begin
              writes++;
              if (writes > 1)
                model.error($sformatf("P1 check: partition %0d pair %0d is a second macro write in one cycle",
                                      partition, pair));
              else
                match_write(partition, pair);
            end

        // A beat not yet in its bank when the limit has passed
        foreach (pending[i])
          if (!pending[i].held && !pending[i].reported && edge_count + 2 - pending[i].accepted > LIMIT) begin
            pending[i].reported = 1;
            model.error($sformatf("P1: %s not written to its bank within %0d cycles", describe(pending[i]), LIMIT));
          end
      end
    end
  end

endmodule

bind laumontite_psb psb_write_latency_checks u_write_latency_checks (.*);
