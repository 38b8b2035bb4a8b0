// The top holds the host ports, the descriptor and completion queues, the slot
// allocator, dispatch and the APB registers in the west strip, and the four partitions.
// Its core reset is the synchronizer output delayed by two more flops, which resets the
// top's logic, gates its handshake outputs and drives every partition's core_rst_n.
module laumontite_psb
  import psb_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    core_rst_n,
  input  logic                    apb_clk,
  input  logic                    apb_rst_n,

  // Host write port
  input  logic                    host_wr_valid,
  output logic                    host_wr_ready,
  input  logic [BEAT_BITS-1:0]    host_wr_data,
  input  logic [TAG_BITS-1:0]     host_wr_tag,

  // Host descriptor port
  input  logic                    host_desc_valid,
  output logic                    host_desc_ready,
  input  logic [63:0]             host_desc_data,

  // Host completion port
  output logic                    host_cpl_valid,
  input  logic                    host_cpl_ready,
  output logic [31:0]             host_cpl_data,

  // APB3
  input  logic                    apb_psel,
  input  logic                    apb_penable,
  input  logic                    apb_pwrite,
  input  logic [11:0]             apb_paddr,
  input  logic [31:0]             apb_pwdata,
  output logic [31:0]             apb_prdata,
  output logic                    apb_pready,
  output logic                    apb_pslverr,

  // Channel 0
  output logic                    ch0_cmd_valid,
  input  logic                    ch0_cmd_ready,
  output logic [47:0]             ch0_cmd,
  output logic                    ch0_data_valid,
  input  logic                    ch0_data_ready,
  output logic [31:0]             ch0_data,
  input  logic                    ch0_status_valid,
  input  logic [7:0]              ch0_status,

  // Channel 1
  output logic                    ch1_cmd_valid,
  input  logic                    ch1_cmd_ready,
  output logic [47:0]             ch1_cmd,
  output logic                    ch1_data_valid,
  input  logic                    ch1_data_ready,
  output logic [31:0]             ch1_data,
  input  logic                    ch1_status_valid,
  input  logic [7:0]              ch1_status,

  // Channel 2
  output logic                    ch2_cmd_valid,
  input  logic                    ch2_cmd_ready,
  output logic [47:0]             ch2_cmd,
  output logic                    ch2_data_valid,
  input  logic                    ch2_data_ready,
  output logic [31:0]             ch2_data,
  input  logic                    ch2_status_valid,
  input  logic [7:0]              ch2_status,

  // Channel 3
  output logic                    ch3_cmd_valid,
  input  logic                    ch3_cmd_ready,
  output logic [47:0]             ch3_cmd,
  output logic                    ch3_data_valid,
  input  logic                    ch3_data_ready,
  output logic [31:0]             ch3_data,
  input  logic                    ch3_status_valid,
  input  logic [7:0]              ch3_status,

  // Channel 4
  output logic                    ch4_cmd_valid,
  input  logic                    ch4_cmd_ready,
  output logic [47:0]             ch4_cmd,
  output logic                    ch4_data_valid,
  input  logic                    ch4_data_ready,
  output logic [31:0]             ch4_data,
  input  logic                    ch4_status_valid,
  input  logic [7:0]              ch4_status,

  // Channel 5
  output logic                    ch5_cmd_valid,
  input  logic                    ch5_cmd_ready,
  output logic [47:0]             ch5_cmd,
  output logic                    ch5_data_valid,
  input  logic                    ch5_data_ready,
  output logic [31:0]             ch5_data,
  input  logic                    ch5_status_valid,
  input  logic [7:0]              ch5_status,

  // Channel 6
  output logic                    ch6_cmd_valid,
  input  logic                    ch6_cmd_ready,
  output logic [47:0]             ch6_cmd,
  output logic                    ch6_data_valid,
  input  logic                    ch6_data_ready,
  output logic [31:0]             ch6_data,
  input  logic                    ch6_status_valid,
  input  logic [7:0]              ch6_status,

  // Channel 7
  output logic                    ch7_cmd_valid,
  input  logic                    ch7_cmd_ready,
  output logic [47:0]             ch7_cmd,
  output logic                    ch7_data_valid,
  input  logic                    ch7_data_ready,
  output logic [31:0]             ch7_data,
  input  logic                    ch7_status_valid,
  input  logic [7:0]              ch7_status,

  // Test
  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [SCAN_CHAINS-1:0]  scan_in,
  output logic [SCAN_CHAINS-1:0]  scan_out
);

  localparam int SLOT_LIST_BITS = MAX_UNITS * SLOT_BITS;

  logic                                      core_reset_sync_n;
  logic                                      core_reset_stage_n;
  logic                                      core_reset_n;
  logic [PARTITIONS-1:0]                     partition_reset_n;
  logic                                      apb_reset_n;
  logic                                      test_enable;
  logic [CHANNELS-1:0][47:0]                 partition_cmd;

  logic                                      head_valid;
  logic [48:0]                               head_descriptor;
  logic                                      head_pop;
  logic [8:0]                                descriptor_level;
  logic                                      descriptor_accepted;
  logic [1:0]                                descriptor_planes;

  logic                                      request_valid;
  logic [2:0]                                request_channel;
  logic                                      grant_valid;
  logic [SLOT_BITS-1:0]                      grant_slot;
  logic                                      grant_take;

  logic                                      written_valid;
  logic [2:0]                                written_channel;
  logic [TAG_BITS-1:0]                       written_tag;
  logic [DIE_BITS-1:0]                       written_die;
  logic [1:0]                                written_planes;
  logic [ROW_BITS-1:0]                       written_row;
  logic [SLOT_LIST_BITS-1:0]                 written_slots;
  logic                                      written_mismatch;
  logic                                      written_reject;

  logic [PARTITIONS-1:0]                     wr_valid;
  logic [SLOT_BITS-1:0]                      wr_slot;
  logic [6:0]                                wr_beat;
  logic [BEAT_BITS-1:0]                      wr_data;

  logic [PARTITIONS*2-1:0]                   prog_valid;
  logic [PARTITIONS*2-1:0]                   prog_credit;
  logic [PARTITIONS*TAG_BITS-1:0]            prog_tag;
  logic [PARTITIONS*DIE_BITS-1:0]            prog_die;
  logic [PARTITIONS*2-1:0]                   prog_planes;
  logic [PARTITIONS*ROW_BITS-1:0]            prog_row;
  logic [PARTITIONS*SLOT_LIST_BITS-1:0]      prog_slots;

  logic [PARTITIONS-1:0]                     free_valid;
  logic [PARTITIONS*SLOTS-1:0]               free_slots;
  logic                                      reject_free_valid;
  logic [1:0]                                reject_free_partition;
  logic [SLOTS-1:0]                          reject_free_slots;

  logic [PARTITIONS-1:0]                     done_valid;
  logic [PARTITIONS*DONE_RECORD_BITS-1:0]    done_record;
  logic [PARTITIONS-1:0]                     done_credit;
  logic                                      reject_valid;
  logic [63:0]                               reject_word;
  logic                                      reject_credit;
  logic [63:0]                               last_completion;
  logic [8:0]                                completion_level;

  logic                                      apb_request;
  logic [11:0]                               apb_address;
  logic                                      apb_write;
  logic [31:0]                               apb_write_data;
  logic                                      apb_acknowledge;
  logic [31:0]                               apb_read_data;
  logic                                      apb_error;
  logic                                      apb_core_running;

  logic [RETRY_BITS-1:0]                     cfg_retry_limit;
  logic [ROW_BITS-2:0]                       cfg_retry_stride;
  logic [4:0]                                cfg_plane_bit;
  logic [CHANNELS*5-1:0]                     reserve;
  logic [CHANNELS*5-1:0]                     held;

  // Core reset: synchronizer, then two flops so that assertion is synchronous too.
  // Each partition gets its own copy of the second flop, to keep the partition wires
  // off the net that resets the top and gates its host ports.
  psb_reset_sync u_core_reset_sync (
    .clk           (core_clk),
    .async_reset_n (core_rst_n),
    .sync_reset_n  (core_reset_sync_n)
  );

  always_ff @(posedge core_clk) begin
    core_reset_stage_n <= core_reset_sync_n;
    core_reset_n <= core_reset_stage_n;
    partition_reset_n <= {PARTITIONS{core_reset_stage_n}};
  end

  psb_reset_sync u_apb_reset_sync (
    .clk           (apb_clk),
    .async_reset_n (apb_rst_n),
    .sync_reset_n  (apb_reset_n)
  );

  assign test_enable = scan_en || test_mode;

  // Descriptors
  psb_descriptor_queue u_descriptor_queue (
    .clk             (core_clk),
    .reset_n         (core_reset_n),
    .reset_next_n    (core_reset_stage_n),
    .test_enable     (test_enable),
    .host_desc_valid (host_desc_valid),
    .host_desc_ready (host_desc_ready),
    .host_desc_data  (host_desc_data),
    .head_valid      (head_valid),
    .head_descriptor (head_descriptor),
    .head_pop        (head_pop),
    .accepted        (descriptor_accepted),
    .accepted_planes (descriptor_planes),
    .level           (descriptor_level)
  );

  // Write stream
  psb_ingress u_ingress (
    .clk                 (core_clk),
    .reset_n             (core_reset_n),
    .reset_next_n        (core_reset_stage_n),
    .test_enable         (test_enable),
    .host_wr_valid       (host_wr_valid),
    .host_wr_ready       (host_wr_ready),
    .host_wr_data        (host_wr_data),
    .host_wr_tag         (host_wr_tag),
    .descriptor_accepted (descriptor_accepted),
    .descriptor_planes   (descriptor_planes),
    .head_valid          (head_valid),
    .head_descriptor     (head_descriptor),
    .head_pop            (head_pop),
    .request_valid       (request_valid),
    .request_channel     (request_channel),
    .grant_valid         (grant_valid),
    .grant_slot          (grant_slot),
    .grant_take          (grant_take),
    .reject_credit       (reject_credit),
    .written_valid       (written_valid),
    .written_channel     (written_channel),
    .written_tag         (written_tag),
    .written_die         (written_die),
    .written_planes      (written_planes),
    .written_row         (written_row),
    .written_slots       (written_slots),
    .written_mismatch    (written_mismatch),
    .written_reject      (written_reject),
    .wr_valid            (wr_valid),
    .wr_slot             (wr_slot),
    .wr_beat             (wr_beat),
    .wr_data             (wr_data)
  );

  // Slots
  psb_allocator u_allocator (
    .clk                   (core_clk),
    .reset_n               (core_reset_n),
    .test_enable           (test_enable),
    .request_valid         (request_valid),
    .request_channel       (request_channel),
    .grant_valid           (grant_valid),
    .grant_slot            (grant_slot),
    .grant_take            (grant_take),
    .free_valid            (free_valid),
    .free_slots            (free_slots),
    .reject_free_valid     (reject_free_valid),
    .reject_free_partition (reject_free_partition),
    .reject_free_slots     (reject_free_slots),
    .reserve               (reserve),
    .held                  (held)
  );

  // Programs
  psb_dispatch u_dispatch (
    .clk                   (core_clk),
    .reset_n               (core_reset_n),
    .test_enable           (test_enable),
    .written_valid         (written_valid),
    .written_channel       (written_channel),
    .written_tag           (written_tag),
    .written_die           (written_die),
    .written_planes        (written_planes),
    .written_row           (written_row),
    .written_slots         (written_slots),
    .written_mismatch      (written_mismatch),
    .written_reject        (written_reject),
    .prog_valid            (prog_valid),
    .prog_credit           (prog_credit),
    .prog_tag              (prog_tag),
    .prog_die              (prog_die),
    .prog_planes           (prog_planes),
    .prog_row              (prog_row),
    .prog_slots            (prog_slots),
    .reject_valid          (reject_valid),
    .reject_word           (reject_word),
    .reject_free_valid     (reject_free_valid),
    .reject_free_partition (reject_free_partition),
    .reject_free_slots     (reject_free_slots)
  );

  // Completions
  psb_completion_queue u_completion_queue (
    .clk             (core_clk),
    .reset_n         (core_reset_n),
    .reset_next_n    (core_reset_stage_n),
    .test_enable     (test_enable),
    .done_valid      (done_valid),
    .done_record     (done_record),
    .done_credit     (done_credit),
    .reject_valid    (reject_valid),
    .reject_word     (reject_word),
    .reject_credit   (reject_credit),
    .host_cpl_valid  (host_cpl_valid),
    .host_cpl_ready  (host_cpl_ready),
    .host_cpl_data   (host_cpl_data),
    .last_completion (last_completion),
    .level           (completion_level)
  );

  // APB
  psb_apb_bridge u_apb_bridge (
    .clk          (apb_clk),
    .reset_n      (apb_reset_n),
    .test_enable  (test_enable),
    .psel         (apb_psel),
    .penable      (apb_penable),
    .pwrite       (apb_pwrite),
    .paddr        (apb_paddr),
    .pwdata       (apb_pwdata),
    .prdata       (apb_prdata),
    .pready       (apb_pready),
    .pslverr      (apb_pslverr),
    .request      (apb_request),
    .address      (apb_address),
    .write        (apb_write),
    .write_data   (apb_write_data),
    .acknowledge  (apb_acknowledge),
    .read_data    (apb_read_data),
    .error        (apb_error),
    .core_reset_n (core_reset_n),
    .core_running (apb_core_running)
  );

  psb_apb_regs u_apb_regs (
    .clk                 (core_clk),
    .reset_n             (core_reset_n),
    .test_enable         (test_enable),
    .request             (apb_request),
    .address             (apb_address),
    .write               (apb_write),
    .write_data          (apb_write_data),
    .acknowledge         (apb_acknowledge),
    .read_data           (apb_read_data),
    .error               (apb_error),
    .bridge_core_running (apb_core_running),
    .retry_limit         (cfg_retry_limit),
    .retry_stride        (cfg_retry_stride),
    .plane_bit           (cfg_plane_bit),
    .reserve             (reserve),
    .held                (held),
    .last_completion     (last_completion),
    .descriptor_level    (descriptor_level),
    .completion_level    (completion_level)
  );

  // Partition 0: channels 0 and 1
  psb_partition u_partition0 (
    .core_clk         (core_clk),
    .core_rst_n       (partition_reset_n[0]),
    .wr_valid         (wr_valid[0]),
    .wr_slot          (wr_slot),
    .wr_beat          (wr_beat),
    .wr_data          (wr_data),
    .prog_valid       (prog_valid[1:0]),
    .prog_credit      (prog_credit[1:0]),
    .prog_tag         (prog_tag[0*TAG_BITS +: TAG_BITS]),
    .prog_die         (prog_die[0*DIE_BITS +: DIE_BITS]),
    .prog_planes      (prog_planes[1:0]),
    .prog_row         (prog_row[0*ROW_BITS +: ROW_BITS]),
    .prog_slots       (prog_slots[0*SLOT_LIST_BITS +: SLOT_LIST_BITS]),
    .free_valid       (free_valid[0]),
    .free_slots       (free_slots[0*SLOTS +: SLOTS]),
    .done_valid       (done_valid[0]),
    .done_credit      (done_credit[0]),
    .done_record      (done_record[0*DONE_RECORD_BITS +: DONE_RECORD_BITS]),
    .cfg_retry_limit  (cfg_retry_limit),
    .cfg_retry_stride (cfg_retry_stride),
    .cfg_plane_bit    (cfg_plane_bit),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[TOP_CHAINS+0*PART_CHAINS +: PART_CHAINS]),
    .scan_out         (scan_out[TOP_CHAINS+0*PART_CHAINS +: PART_CHAINS]),
    .ch0_cmd_valid    (ch0_cmd_valid),
    .ch0_cmd_ready    (ch0_cmd_ready),
    .ch0_cmd          (partition_cmd[0]),
    .ch0_data_valid   (ch0_data_valid),
    .ch0_data_ready   (ch0_data_ready),
    .ch0_data         (ch0_data),
    .ch0_status_valid (ch0_status_valid),
    .ch0_status       (ch0_status),
    .ch1_cmd_valid    (ch1_cmd_valid),
    .ch1_cmd_ready    (ch1_cmd_ready),
    .ch1_cmd          (partition_cmd[1]),
    .ch1_data_valid   (ch1_data_valid),
    .ch1_data_ready   (ch1_data_ready),
    .ch1_data         (ch1_data),
    .ch1_status_valid (ch1_status_valid),
    .ch1_status       (ch1_status)
  );

  // Partition 1: channels 2 and 3
  psb_partition u_partition1 (
    .core_clk         (core_clk),
    .core_rst_n       (partition_reset_n[1]),
    .wr_valid         (wr_valid[1]),
    .wr_slot          (wr_slot),
    .wr_beat          (wr_beat),
    .wr_data          (wr_data),
    .prog_valid       (prog_valid[3:2]),
    .prog_credit      (prog_credit[3:2]),
    .prog_tag         (prog_tag[1*TAG_BITS +: TAG_BITS]),
    .prog_die         (prog_die[1*DIE_BITS +: DIE_BITS]),
    .prog_planes      (prog_planes[3:2]),
    .prog_row         (prog_row[1*ROW_BITS +: ROW_BITS]),
    .prog_slots       (prog_slots[1*SLOT_LIST_BITS +: SLOT_LIST_BITS]),
    .free_valid       (free_valid[1]),
    .free_slots       (free_slots[1*SLOTS +: SLOTS]),
    .done_valid       (done_valid[1]),
    .done_credit      (done_credit[1]),
    .done_record      (done_record[1*DONE_RECORD_BITS +: DONE_RECORD_BITS]),
    .cfg_retry_limit  (cfg_retry_limit),
    .cfg_retry_stride (cfg_retry_stride),
    .cfg_plane_bit    (cfg_plane_bit),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[TOP_CHAINS+1*PART_CHAINS +: PART_CHAINS]),
    .scan_out         (scan_out[TOP_CHAINS+1*PART_CHAINS +: PART_CHAINS]),
    .ch0_cmd_valid    (ch2_cmd_valid),
    .ch0_cmd_ready    (ch2_cmd_ready),
    .ch0_cmd          (partition_cmd[2]),
    .ch0_data_valid   (ch2_data_valid),
    .ch0_data_ready   (ch2_data_ready),
    .ch0_data         (ch2_data),
    .ch0_status_valid (ch2_status_valid),
    .ch0_status       (ch2_status),
    .ch1_cmd_valid    (ch3_cmd_valid),
    .ch1_cmd_ready    (ch3_cmd_ready),
    .ch1_cmd          (partition_cmd[3]),
    .ch1_data_valid   (ch3_data_valid),
    .ch1_data_ready   (ch3_data_ready),
    .ch1_data         (ch3_data),
    .ch1_status_valid (ch3_status_valid),
    .ch1_status       (ch3_status)
  );

  // Partition 2: channels 4 and 5
  psb_partition u_partition2 (
    .core_clk         (core_clk),
    .core_rst_n       (partition_reset_n[2]),
    .wr_valid         (wr_valid[2]),
    .wr_slot          (wr_slot),
    .wr_beat          (wr_beat),
    .wr_data          (wr_data),
    .prog_valid       (prog_valid[5:4]),
    .prog_credit      (prog_credit[5:4]),
    .prog_tag         (prog_tag[2*TAG_BITS +: TAG_BITS]),
    .prog_die         (prog_die[2*DIE_BITS +: DIE_BITS]),
    .prog_planes      (prog_planes[5:4]),
    .prog_row         (prog_row[2*ROW_BITS +: ROW_BITS]),
    .prog_slots       (prog_slots[2*SLOT_LIST_BITS +: SLOT_LIST_BITS]),
    .free_valid       (free_valid[2]),
    .free_slots       (free_slots[2*SLOTS +: SLOTS]),
    .done_valid       (done_valid[2]),
    .done_credit      (done_credit[2]),
    .done_record      (done_record[2*DONE_RECORD_BITS +: DONE_RECORD_BITS]),
    .cfg_retry_limit  (cfg_retry_limit),
    .cfg_retry_stride (cfg_retry_stride),
    .cfg_plane_bit    (cfg_plane_bit),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[TOP_CHAINS+2*PART_CHAINS +: PART_CHAINS]),
    .scan_out         (scan_out[TOP_CHAINS+2*PART_CHAINS +: PART_CHAINS]),
    .ch0_cmd_valid    (ch4_cmd_valid),
    .ch0_cmd_ready    (ch4_cmd_ready),
    .ch0_cmd          (partition_cmd[4]),
    .ch0_data_valid   (ch4_data_valid),
    .ch0_data_ready   (ch4_data_ready),
    .ch0_data         (ch4_data),
    .ch0_status_valid (ch4_status_valid),
    .ch0_status       (ch4_status),
    .ch1_cmd_valid    (ch5_cmd_valid),
    .ch1_cmd_ready    (ch5_cmd_ready),
    .ch1_cmd          (partition_cmd[5]),
    .ch1_data_valid   (ch5_data_valid),
    .ch1_data_ready   (ch5_data_ready),
    .ch1_data         (ch5_data),
    .ch1_status_valid (ch5_status_valid),
    .ch1_status       (ch5_status)
  );

  // Partition 3: channels 6 and 7
  psb_partition u_partition3 (
    .core_clk         (core_clk),
    .core_rst_n       (partition_reset_n[3]),
    .wr_valid         (wr_valid[3]),
    .wr_slot          (wr_slot),
    .wr_beat          (wr_beat),
    .wr_data          (wr_data),
    .prog_valid       (prog_valid[7:6]),
    .prog_credit      (prog_credit[7:6]),
    .prog_tag         (prog_tag[3*TAG_BITS +: TAG_BITS]),
    .prog_die         (prog_die[3*DIE_BITS +: DIE_BITS]),
    .prog_planes      (prog_planes[7:6]),
    .prog_row         (prog_row[3*ROW_BITS +: ROW_BITS]),
    .prog_slots       (prog_slots[3*SLOT_LIST_BITS +: SLOT_LIST_BITS]),
    .free_valid       (free_valid[3]),
    .free_slots       (free_slots[3*SLOTS +: SLOTS]),
    .done_valid       (done_valid[3]),
    .done_credit      (done_credit[3]),
    .done_record      (done_record[3*DONE_RECORD_BITS +: DONE_RECORD_BITS]),
    .cfg_retry_limit  (cfg_retry_limit),
    .cfg_retry_stride (cfg_retry_stride),
    .cfg_plane_bit    (cfg_plane_bit),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[TOP_CHAINS+3*PART_CHAINS +: PART_CHAINS]),
    .scan_out         (scan_out[TOP_CHAINS+3*PART_CHAINS +: PART_CHAINS]),
    .ch0_cmd_valid    (ch6_cmd_valid),
    .ch0_cmd_ready    (ch6_cmd_ready),
    .ch0_cmd          (partition_cmd[6]),
    .ch0_data_valid   (ch6_data_valid),
    .ch0_data_ready   (ch6_data_ready),
    .ch0_data         (ch6_data),
    .ch0_status_valid (ch6_status_valid),
    .ch0_status       (ch6_status),
    .ch1_cmd_valid    (ch7_cmd_valid),
    .ch1_cmd_ready    (ch7_cmd_ready),
    .ch1_cmd          (partition_cmd[7]),
    .ch1_data_valid   (ch7_data_valid),
    .ch1_data_ready   (ch7_data_ready),
    .ch1_data         (ch7_data),
    .ch1_status_valid (ch7_status_valid),
    .ch1_status       (ch7_status)
  );

  // The top's own chains are stitched after synthesis
  assign scan_out[TOP_CHAINS-1:0] = '0;

  // Command words. The column and the opcode bits that 80h, 11h and 10h all leave
  // low are tied here, because a partition's constant pins carry no timing arc and
  // would leave these ports unconstrained.
  localparam logic [47:0] COMMAND_LIVE_BITS = 48'h91_F_000_FFFFFF;

  assign ch0_cmd = partition_cmd[0] & COMMAND_LIVE_BITS;
  assign ch1_cmd = partition_cmd[1] & COMMAND_LIVE_BITS;
  assign ch2_cmd = partition_cmd[2] & COMMAND_LIVE_BITS;
  assign ch3_cmd = partition_cmd[3] & COMMAND_LIVE_BITS;
  assign ch4_cmd = partition_cmd[4] & COMMAND_LIVE_BITS;
  assign ch5_cmd = partition_cmd[5] & COMMAND_LIVE_BITS;
  assign ch6_cmd = partition_cmd[6] & COMMAND_LIVE_BITS;
  assign ch7_cmd = partition_cmd[7] & COMMAND_LIVE_BITS;

endmodule
