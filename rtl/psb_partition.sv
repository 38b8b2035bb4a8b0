// The partition stores the units of its two channels in eight bank pairs and sends each
// dispatched program to its channel controller through a sequencer and a gearbox per
// channel. Every input from the top is registered beside its pin and every output to the
// top comes from a register, so the boundary is flop to flop. The captured reset is the
// synchronous reset of all logic here and holds every handshake output low.
module psb_partition
  import psb_pkg::*;
(
  input  logic                           core_clk,
  input  logic                           core_rst_n,

  // Write bus
  input  logic                           wr_valid,
  input  logic [SLOT_BITS-1:0]           wr_slot,
  input  logic [6:0]                     wr_beat,
  input  logic [BEAT_BITS-1:0]           wr_data,

  // Program dispatch
  input  logic [1:0]                     prog_valid,
  output logic [1:0]                     prog_credit,
  input  logic [TAG_BITS-1:0]            prog_tag,
  input  logic [DIE_BITS-1:0]            prog_die,
  input  logic [1:0]                     prog_planes,
  input  logic [ROW_BITS-1:0]            prog_row,
  input  logic [MAX_UNITS*SLOT_BITS-1:0] prog_slots,

  // Slot release
  output logic                           free_valid,
  output logic [SLOTS-1:0]               free_slots,

  // Completions
  output logic                           done_valid,
  input  logic                           done_credit,
  output logic [DONE_RECORD_BITS-1:0]    done_record,

  // Configuration
  input  logic [RETRY_BITS-1:0]          cfg_retry_limit,
  input  logic [ROW_BITS-2:0]            cfg_retry_stride,
  input  logic [4:0]                     cfg_plane_bit,

  // Test
  input  logic                           scan_en,
  input  logic                           test_mode,
  input  logic [PART_CHAINS-1:0]         scan_in,
  output logic [PART_CHAINS-1:0]         scan_out,

  // Channel 0
  output logic                           ch0_cmd_valid,
  input  logic                           ch0_cmd_ready,
  output logic [47:0]                    ch0_cmd,
  output logic                           ch0_data_valid,
  input  logic                           ch0_data_ready,
  output logic [31:0]                    ch0_data,
  input  logic                           ch0_status_valid,
  input  logic [7:0]                     ch0_status,

  // Channel 1
  output logic                           ch1_cmd_valid,
  input  logic                           ch1_cmd_ready,
  output logic [47:0]                    ch1_cmd,
  output logic                           ch1_data_valid,
  input  logic                           ch1_data_ready,
  output logic [31:0]                    ch1_data,
  input  logic                           ch1_status_valid,
  input  logic [7:0]                     ch1_status
);

  localparam int RECORD_BITS = DONE_RECORD_BITS - 1;

  logic                                 reset_n;
  logic                                 reset;
  logic                                 test_enable;

  logic [1:0]                           prog_load;
  logic                                 prog_clk;
  logic [TAG_BITS-1:0]                  prog_tag_q;
  logic [DIE_BITS-1:0]                  prog_die_q;
  logic [1:0]                           prog_planes_q;
  logic [ROW_BITS-1:0]                  prog_row_q;
  logic [MAX_UNITS*SLOT_BITS-1:0]       prog_slots_q;
  logic                                 credit_in;
  logic [RETRY_BITS-1:0]                retry_limit;
  logic [ROW_BITS-2:0]                  retry_stride;
  logic [4:0]                           plane_bit;
  logic [ROW_BITS-2:0]                  plane_low;

  logic [BANK_PAIRS-1:0]                pair_write;
  logic [7:0]                           write_address;
  logic [BEAT_BITS-1:0]                 write_data;
  logic [BANK_PAIRS-1:0]                pair_enable;
  logic [BANK_PAIRS-1:0][7:0]           pair_address;
  logic [BANK_PAIRS-1:0][BEAT_BITS-1:0] pair_read_data;

  logic [1:0]                           read_request;
  logic [1:0][SLOT_BITS-1:0]            read_slot;
  logic [1:0][6:0]                      read_beat;
  logic [1:0]                           read_grant;
  logic                                 read_valid;
  logic                                 read_channel;
  logic [BEAT_BITS-1:0]                 read_data;

  logic [1:0]                           gearbox_space;
  logic [1:0]                           gearbox_idle;
  logic [1:0]                           data_open;
  logic [1:0]                           fill_valid;
  logic [1:0]                           cmd_valid;
  logic [1:0]                           data_valid;

  logic [1:0]                           prog_taken;
  logic [1:0]                           free_request;
  logic [1:0][SLOTS-1:0]                free_mask;
  logic [1:0]                           record_valid;
  logic [1:0][RECORD_BITS-1:0]          record;
  logic [1:0]                           record_taken;

  logic [1:0]                           credit_pulse;
  logic                                 free_pulse;
  logic [SLOTS-1:0]                     free_slots_q;
  logic [1:0]                           credits;
  logic                                 done_send;
  logic                                 done_pick;
  logic                                 done_prefer_second;
  logic                                 done_pulse;
  logic                                 done_clk;
  logic [DONE_RECORD_BITS-1:0]          done_record_q;

  // Reset capture
  always_ff @(posedge core_clk) begin
    reset_n <= core_rst_n;
  end

  assign reset = !reset_n;
  assign test_enable = scan_en || test_mode;

  // West input capture
  always_ff @(posedge core_clk) begin
    if (reset) begin
      prog_load <= 2'b00;
      credit_in <= 1'b0;
    end else begin
      prog_load <= prog_valid;
      credit_in <= done_credit;
    end
  end

  psb_clock_gate u_prog_gate (
    .clk         (core_clk),
    .enable      (prog_valid[0] || prog_valid[1]),
    .test_enable (test_enable),
    .gated_clk   (prog_clk)
  );

  always_ff @(posedge prog_clk) begin
    prog_tag_q <= prog_tag;
    prog_die_q <= prog_die;
    prog_planes_q <= prog_planes;
    prog_row_q <= prog_row;
    prog_slots_q <= prog_slots;
  end

  always_ff @(posedge core_clk) begin
    retry_limit <= cfg_retry_limit;
    retry_stride <= cfg_retry_stride;
    plane_bit <= cfg_plane_bit;
  end

  // Bits below the plane bit
  always_comb begin
    for (int bit_index = 0; bit_index < ROW_BITS - 1; bit_index++) begin
      plane_low[bit_index] = (5'(bit_index) < plane_bit);
    end
  end

  // Write path and bank pairs
  psb_write_path u_write_path (
    .clk           (core_clk),
    .reset         (reset),
    .test_enable   (test_enable),
    .wr_valid      (wr_valid),
    .wr_slot       (wr_slot),
    .wr_beat       (wr_beat),
    .wr_data       (wr_data),
    .pair_write    (pair_write),
    .write_address (write_address),
    .write_data    (write_data)
  );

  for (genvar pair = 0; pair < BANK_PAIRS; pair++) begin : g_pair
    psb_bank_pair u_bank_pair (
      .clk        (core_clk),
      .enable     (pair_enable[pair]),
      .write      (pair_write[pair]),
      .address    (pair_address[pair]),
      .write_data (write_data),
      .read_data  (pair_read_data[pair])
    );
  end

  // Read path
  psb_read_path u_read_path (
    .clk            (core_clk),
    .reset          (reset),
    .test_enable    (test_enable),
    .pair_write     (pair_write),
    .write_address  (write_address),
    .request        (read_request),
    .request_slot   (read_slot),
    .request_beat   (read_beat),
    .grant          (read_grant),
    .pair_enable    (pair_enable),
    .pair_address   (pair_address),
    .pair_read_data (pair_read_data),
    .read_valid     (read_valid),
    .read_channel   (read_channel),
    .read_data      (read_data)
  );

  assign fill_valid[0] = read_valid && !read_channel;
  assign fill_valid[1] = read_valid && read_channel;

  // Channel 0
  psb_gearbox u_gearbox0 (
    .clk         (core_clk),
    .reset       (reset),
    .test_enable (test_enable),
    .space       (gearbox_space[0]),
    .grant       (read_grant[0]),
    .fill_valid  (fill_valid[0]),
    .fill_data   (read_data),
    .open        (data_open[0]),
    .idle        (gearbox_idle[0]),
    .data_valid  (data_valid[0]),
    .data_ready  (ch0_data_ready),
    .data        (ch0_data)
  );

  psb_sequencer u_sequencer0 (
    .clk              (core_clk),
    .reset            (reset),
    .test_enable      (test_enable),
    .prog_load        (prog_load[0]),
    .prog_tag         (prog_tag_q),
    .prog_die         (prog_die_q),
    .prog_planes      (prog_planes_q),
    .prog_row         (prog_row_q),
    .prog_slots       (prog_slots_q),
    .prog_taken       (prog_taken[0]),
    .cfg_retry_limit  (retry_limit),
    .cfg_retry_stride (retry_stride),
    .cfg_plane_low    (plane_low),
    .cmd_valid        (cmd_valid[0]),
    .cmd_ready        (ch0_cmd_ready),
    .cmd              (ch0_cmd),
    .status_valid     (ch0_status_valid),
    .status           (ch0_status),
    .read_request     (read_request[0]),
    .read_slot        (read_slot[0]),
    .read_beat        (read_beat[0]),
    .read_grant       (read_grant[0]),
    .gearbox_space    (gearbox_space[0]),
    .gearbox_idle     (gearbox_idle[0]),
    .data_open        (data_open[0]),
    .free_request     (free_request[0]),
    .free_mask        (free_mask[0]),
    .record_valid     (record_valid[0]),
    .record           (record[0]),
    .record_taken     (record_taken[0])
  );

  // Channel 1
  psb_gearbox u_gearbox1 (
    .clk         (core_clk),
    .reset       (reset),
    .test_enable (test_enable),
    .space       (gearbox_space[1]),
    .grant       (read_grant[1]),
    .fill_valid  (fill_valid[1]),
    .fill_data   (read_data),
    .open        (data_open[1]),
    .idle        (gearbox_idle[1]),
    .data_valid  (data_valid[1]),
    .data_ready  (ch1_data_ready),
    .data        (ch1_data)
  );

  psb_sequencer u_sequencer1 (
    .clk              (core_clk),
    .reset            (reset),
    .test_enable      (test_enable),
    .prog_load        (prog_load[1]),
    .prog_tag         (prog_tag_q),
    .prog_die         (prog_die_q),
    .prog_planes      (prog_planes_q),
    .prog_row         (prog_row_q),
    .prog_slots       (prog_slots_q),
    .prog_taken       (prog_taken[1]),
    .cfg_retry_limit  (retry_limit),
    .cfg_retry_stride (retry_stride),
    .cfg_plane_low    (plane_low),
    .cmd_valid        (cmd_valid[1]),
    .cmd_ready        (ch1_cmd_ready),
    .cmd              (ch1_cmd),
    .status_valid     (ch1_status_valid),
    .status           (ch1_status),
    .read_request     (read_request[1]),
    .read_slot        (read_slot[1]),
    .read_beat        (read_beat[1]),
    .read_grant       (read_grant[1]),
    .gearbox_space    (gearbox_space[1]),
    .gearbox_idle     (gearbox_idle[1]),
    .data_open        (data_open[1]),
    .free_request     (free_request[1]),
    .free_mask        (free_mask[1]),
    .record_valid     (record_valid[1]),
    .record           (record[1]),
    .record_taken     (record_taken[1])
  );

  // Program credits
  always_ff @(posedge core_clk) begin
    if (reset) begin
      credit_pulse <= 2'b00;
    end else begin
      credit_pulse <= prog_taken;
    end
  end

  // Slot release, both channels merged
  always_ff @(posedge core_clk) begin
    if (reset) begin
      free_pulse <= 1'b0;
    end else begin
      free_pulse <= free_request[0] || free_request[1];
    end
  end

  always_ff @(posedge core_clk) begin
    free_slots_q <= ({SLOTS{free_request[0]}} & free_mask[0]) | ({SLOTS{free_request[1]}} & free_mask[1]);
  end

  // Completion credits and channel choice
  assign done_send = (credits != 2'd0) && (record_valid[0] || record_valid[1]);
  assign done_pick = record_valid[1] && (!record_valid[0] || done_prefer_second);
  assign record_taken[0] = done_send && !done_pick;
  assign record_taken[1] = done_send && done_pick;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      credits <= 2'd0;
    end else begin
      credits <= credits + 2'(credit_in) - 2'(done_send);
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      done_prefer_second <= 1'b0;
    end else if (done_send) begin
      done_prefer_second <= !done_pick;
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      done_pulse <= 1'b0;
    end else begin
      done_pulse <= done_send;
    end
  end

  psb_clock_gate u_done_gate (
    .clk         (core_clk),
    .enable      (done_send),
    .test_enable (test_enable),
    .gated_clk   (done_clk)
  );

  always_ff @(posedge done_clk) begin
    done_record_q <= {done_pick, done_pick ? record[1] : record[0]};
  end

  // West outputs
  assign prog_credit = credit_pulse & {2{reset_n}};
  assign free_valid = free_pulse && reset_n;
  assign free_slots = free_slots_q;
  assign done_valid = done_pulse && reset_n;
  assign done_record = done_record_q;

  // East handshake outputs
  assign ch0_cmd_valid = cmd_valid[0] && reset_n;
  assign ch1_cmd_valid = cmd_valid[1] && reset_n;
  assign ch0_data_valid = data_valid[0] && reset_n;
  assign ch1_data_valid = data_valid[1] && reset_n;

  // Scan is stitched after synthesis
  assign scan_out = '0;

endmodule
