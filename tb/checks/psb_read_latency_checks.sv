// P9: read request to channel pins, with the macros' data, bound into every partition
module psb_read_latency_checks
  import psb_pkg::*;
  import psb_ref_model::*;
(
  input logic                       core_clk,
  input logic                       reset,
  input logic [1:0]                 read_request,
  input logic [1:0][SLOT_BITS-1:0]  read_slot,
  input logic [1:0][6:0]            read_beat,
  input logic [1:0]                 read_grant,
  input logic                       ch0_cmd_ready,
  input logic                       ch0_data_valid,
  input logic                       ch0_data_ready,
  input logic [31:0]                ch0_data,
  input logic                       ch1_cmd_ready,
  input logic                       ch1_data_valid,
  input logic                       ch1_data_ready,
  input logic [31:0]                ch1_data
);

  localparam int LIMIT = 6;
  localparam int HALF_BITS = BEAT_BITS / 2;
  localparam string FIGURE = "read_request_to_pin_cycles";

  typedef struct {
    longint requested;
    int slot;
    int beat;
    logic [BEAT_BITS-1:0] data;
    bit clear_path;
    bit arrived;
    int words;
  } read_t;

  // Macro pins
  logic [BANK_PAIRS-1:0] low_write;
  logic [BANK_PAIRS-1:0] high_write;
  logic [BANK_PAIRS-1:0][7:0] low_address;
  logic [BANK_PAIRS-1:0][7:0] high_address;
  logic [BANK_PAIRS-1:0][HALF_BITS-1:0] low_data;
  logic [BANK_PAIRS-1:0][HALF_BITS-1:0] high_data;

  for (genvar pair = 0; pair < BANK_PAIRS; pair++) begin : g_tap
    assign low_write[pair] = g_pair[pair].u_bank_pair.u_low.u_macro.ce_in === 1'b1 &&
                             g_pair[pair].u_bank_pair.u_low.u_macro.we_in === 1'b1;
    assign high_write[pair] = g_pair[pair].u_bank_pair.u_high.u_macro.ce_in === 1'b1 &&
                              g_pair[pair].u_bank_pair.u_high.u_macro.we_in === 1'b1;
    assign low_address[pair] = g_pair[pair].u_bank_pair.u_low.u_macro.addr_in;
    assign high_address[pair] = g_pair[pair].u_bank_pair.u_high.u_macro.addr_in;
    assign low_data[pair] = g_pair[pair].u_bank_pair.u_low.u_macro.wd_in;
    assign high_data[pair] = g_pair[pair].u_bank_pair.u_high.u_macro.wd_in;
  end

  logic [1:0] pin_valid;
  logic [1:0] pin_ready;
  logic [1:0] command_ready;
  logic [1:0][31:0] pin_data;

  assign pin_valid = {ch1_data_valid, ch0_data_valid};
  assign pin_ready = {ch1_data_ready, ch0_data_ready};
  assign command_ready = {ch1_cmd_ready, ch0_cmd_ready};
  assign pin_data = {ch1_data, ch0_data};

  // Beats as the macros hold them
  logic [BEAT_BITS-1:0] shadow [BANK_PAIRS][256];

  string where;
  bit reached;
  longint edge_count;
  longint waiting_since [2];
  bit waiting_ready [2];
  read_t reads [2][$];

  initial where = $sformatf("%m");

  function automatic string describe(int channel, read_t entry);
    return $sformatf("%s: channel %0d slot %0d beat %0d requested at cycle %0d", where, channel, entry.slot, entry.beat,
                     entry.requested);
  endfunction

  // A word at the pin belongs to the oldest beat read for its channel
  function automatic void pin_edge(int channel);
    read_t entry;
    int latency;
    if (pin_valid[channel] !== 1'b1)
      return;
    if (reads[channel].size() == 0) begin
      model.error($sformatf("read check %s: channel %0d data valid with no beat read", where, channel));
      return;
    end
    entry = reads[channel][0];
    if (!entry.arrived) begin
      entry.arrived = 1;
      latency = int'(edge_count - entry.requested);
      if (entry.clear_path) begin
        model.check_measured(FIGURE, latency);
        if (latency > LIMIT)
          model.error($sformatf("read request: %s reached the pin %0d cycles after its request (limit %0d)",
                                describe(channel, entry), latency, LIMIT));
      end else begin
        model.check_not_judged(FIGURE);
      end
    end
    if (pin_ready[channel] === 1'b1) begin
      if (pin_data[channel] !== entry.data[entry.words*32+:32])
        model.error($sformatf("read check: %s word %0d is %08h at the pin, the macros hold %08h", describe(channel, entry),
                              entry.words, pin_data[channel], entry.data[entry.words*32+:32]));
      entry.words++;
    end
    if (entry.words == WORDS_PER_BEAT)
      void'(reads[channel].pop_front());
    else
      reads[channel][0] = entry;
  endfunction

  always @(posedge core_clk) begin
    read_t entry;
    int pair;
    if (model != null) begin
      model.check_register(FIGURE);
      edge_count++;
      if (reset === 1'b1) begin
        reached = 1;
        for (int channel = 0; channel < 2; channel++) begin
          reads[channel].delete();
          waiting_since[channel] = -1;
        end
      end else if (reached) begin
        for (int index = 0; index < BANK_PAIRS; index++)
          if (low_write[index] && high_write[index] && low_address[index] === high_address[index])
            shadow[index][low_address[index]] = {high_data[index], low_data[index]};

        for (int channel = 0; channel < 2; channel++) begin
          pin_edge(channel);

          // Pin-side waits are the channel controller's, so they exempt the beat
          for (int i = 0; i < reads[channel].size(); i++)
            if (!reads[channel][i].arrived && (pin_ready[channel] !== 1'b1 || command_ready[channel] !== 1'b1))
              reads[channel][i].clear_path = 0;

          if (read_request[channel] === 1'b1 && waiting_since[channel] < 0) begin
            waiting_since[channel] = edge_count;
            waiting_ready[channel] = 1;
          end
          if (waiting_since[channel] >= 0 && (pin_ready[channel] !== 1'b1 || command_ready[channel] !== 1'b1))
            waiting_ready[channel] = 0;

          if (read_grant[channel] === 1'b1) begin
            if (waiting_since[channel] < 0)
              model.error($sformatf("read check %s: channel %0d granted with no request", where, channel));
            entry.requested = waiting_since[channel];
            entry.slot = int'(read_slot[channel]);
            entry.beat = int'(read_beat[channel]);
            pair = 2 * (entry.slot / 4) + entry.beat % 2;
            entry.data = shadow[pair][{2'(entry.slot % 4), 6'(entry.beat / 2)}];
            // Only a beat with nothing of its channel ahead of it shows the read path's own latency
            entry.clear_path = waiting_ready[channel] && reads[channel].size() == 0;
            entry.arrived = 0;
            entry.words = 0;
            reads[channel].push_back(entry);
            waiting_since[channel] = -1;
          end
        end
      end
    end
  end

endmodule

bind psb_partition psb_read_latency_checks u_read_latency_checks (.*);
