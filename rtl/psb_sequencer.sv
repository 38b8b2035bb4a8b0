// The sequencer runs one channel's programs. A dispatched program waits in the pending
// register, and for each plane in its mask the sequencer sends 80h, streams the plane's
// four slots through the gearbox and sends 11h or 10h, opening the data only after 80h has
// left the pins and confirming only after the plane's last word has. A FAIL status with
// retries left re-issues the whole program at the next row, unless the taken status says
// that the die is write-protected (WP#, bit 7, at 0), which ends the program as failed.
// At the end the slots are freed at once, and the completion waits in a one-entry record
// buffer for a done_ credit.
module psb_sequencer
  import psb_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           test_enable,

  // Program dispatch
  input  logic                           prog_load,
  input  logic [TAG_BITS-1:0]            prog_tag,
  input  logic [DIE_BITS-1:0]            prog_die,
  input  logic [1:0]                     prog_planes,
  input  logic [ROW_BITS-1:0]            prog_row,
  input  logic [MAX_UNITS*SLOT_BITS-1:0] prog_slots,
  output logic                           prog_taken,

  // Configuration
  input  logic [RETRY_BITS-1:0]          cfg_retry_limit,
  input  logic [ROW_BITS-2:0]            cfg_retry_stride,
  input  logic [ROW_BITS-2:0]            cfg_plane_low,

  // Channel command and status pins
  output logic                           cmd_valid,
  input  logic                           cmd_ready,
  output logic [47:0]                    cmd,
  input  logic                           status_valid,
  input  logic [7:0]                     status,

  // Beat reads and gearbox
  output logic                           read_request,
  output logic [SLOT_BITS-1:0]           read_slot,
  output logic [6:0]                     read_beat,
  input  logic                           read_grant,
  input  logic                           gearbox_space,
  input  logic                           gearbox_idle,
  output logic                           data_open,

  // Slot release and completion
  output logic                           free_request,
  output logic [SLOTS-1:0]               free_mask,
  output logic                           record_valid,
  output logic [DONE_RECORD_BITS-2:0]    record,
  input  logic                           record_taken
);

  localparam int COMMAND_BITS = 3 + DIE_BITS + ROW_BITS;
  localparam int BASE_BITS = ROW_BITS - 1;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_SETUP,
    STATE_SETUP_WAIT,
    STATE_DATA,
    STATE_CONFIRM,
    STATE_CONFIRM_WAIT,
    STATE_STATUS,
    STATE_DONE
  } state_t;

  state_t                                state;
  state_t                                state_next;

  logic                                  status_seen;
  logic [7:0]                            status_value;

  logic                                  pending_valid;
  logic                                  pending_clk;
  logic [TAG_BITS-1:0]                   pending_tag;
  logic [DIE_BITS-1:0]                   pending_die;
  logic [1:0]                            pending_planes;
  logic [ROW_BITS-1:0]                   pending_row;
  logic [MAX_UNITS*SLOT_BITS-1:0]        pending_slots;
  logic                                  start;

  logic                                  active_clk;
  logic [TAG_BITS-1:0]                   active_tag;
  logic [DIE_BITS-1:0]                   active_die;
  logic [1:0]                            active_planes;
  logic [MAX_UNITS-1:0][SLOT_BITS-1:0]   active_slots;
  logic [BASE_BITS-1:0]                  active_low;
  logic [BASE_BITS-1:0]                  active_stride;
  logic [RETRY_BITS-1:0]                 active_limit;

  logic                                  attempt_clk;
  logic [BASE_BITS-1:0]                  base;
  logic [RETRY_BITS-1:0]                 retries;
  logic                                  plane_index;
  logic                                  plane_number;
  logic                                  more_planes;
  logic                                  status_take;
  logic                                  retry;
  logic                                  last_status_clk;
  logic [7:0]                            last_status;

  logic                                  setup_push;
  logic                                  confirm_push;
  logic                                  command_push;
  logic                                  command_setup;
  logic [7:0]                            pin_opcode;
  logic [COMMAND_BITS-1:0]               command_next;
  logic                                  command_ready;
  logic                                  command_empty;
  logic                                  command_spare_valid;
  logic                                  command_spare_clk;
  logic [COMMAND_BITS-1:0]               command_spare;
  logic                                  command_load_pin;
  logic                                  command_pin_clk;
  logic [COMMAND_BITS-1:0]               command_pin;

  logic                                  read_active;
  logic                                  read_clk;
  logic [1:0]                            read_unit;
  logic                                  read_last;

  logic                                  record_load;
  logic                                  record_clk;

  // Row with the plane bit removed; low marks the bits below the plane bit
  function automatic logic [BASE_BITS-1:0] remove_plane_bit(input logic [ROW_BITS-1:0] row, input logic [BASE_BITS-1:0] low);
    remove_plane_bit = (row[BASE_BITS-1:0] & low) | (row[ROW_BITS-1:1] & ~low);
  endfunction

  // Row with the plane bit put back in
  function automatic logic [ROW_BITS-1:0] insert_plane_bit(input logic [BASE_BITS-1:0] value, input logic [BASE_BITS-1:0] low, input logic plane);
    logic [ROW_BITS-1:0] below;
    logic [ROW_BITS-1:0] at;
    logic [ROW_BITS-1:0] above;
    below = {1'b0, low};
    at = {low, 1'b1} & ~below;
    above = ~{low, 1'b1};
    insert_plane_bit = ({1'b0, value} & below) | ({ROW_BITS{plane}} & at) | ({value, 1'b0} & above);
  endfunction

  // Status capture
  always_ff @(posedge clk) begin
    if (reset) begin
      status_seen <= 1'b0;
    end else begin
      status_seen <= status_valid;
    end
  end

  always_ff @(posedge clk) begin
    status_value <= status;
  end

  // Pending program
  psb_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (prog_load),
    .test_enable (test_enable),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_tag <= prog_tag;
    pending_die <= prog_die;
    pending_planes <= prog_planes;
    pending_row <= prog_row;
    pending_slots <= prog_slots;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_valid <= 1'b0;
    end else if (prog_load) begin
      pending_valid <= 1'b1;
    end else if (start) begin
      pending_valid <= 1'b0;
    end
  end

  assign start = (state == STATE_IDLE) && pending_valid;
  assign prog_taken = start;

  // Active program, with the configuration sampled at its start
  psb_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (test_enable),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk) begin
    active_tag <= pending_tag;
    active_die <= pending_die;
    active_planes <= pending_planes;
    active_slots <= pending_slots;
    active_low <= cfg_plane_low;
    active_stride <= cfg_retry_stride;
    active_limit <= cfg_retry_limit;
  end

  // Attempt row and retry count
  assign status_take = (state == STATE_STATUS) && status_seen;
  // A protected die programs nothing, so a re-issue would fail again
  assign retry = status_take && status_value[0] && status_value[7] && (retries < active_limit);

  psb_clock_gate u_attempt_gate (
    .clk         (clk),
    .enable      (start || retry),
    .test_enable (test_enable),
    .gated_clk   (attempt_clk)
  );

  always_ff @(posedge attempt_clk) begin
    if (start) begin
      base <= remove_plane_bit(pending_row, cfg_plane_low);
      retries <= '0;
    end else begin
      base <= base + active_stride;
      retries <= retries + 1'b1;
    end
  end

  psb_clock_gate u_last_status_gate (
    .clk         (clk),
    .enable      (status_take),
    .test_enable (test_enable),
    .gated_clk   (last_status_clk)
  );

  always_ff @(posedge last_status_clk) begin
    last_status <= status_value;
  end

  // Plane order
  always_ff @(posedge clk) begin
    if (start || retry) begin
      plane_index <= 1'b0;
    end else if (confirm_push && more_planes) begin
      plane_index <= 1'b1;
    end
  end

  assign more_planes = (active_planes == 2'b11) && !plane_index;
  assign plane_number = active_planes[1] && (!active_planes[0] || plane_index);

  // Program state
  always_comb begin
    state_next = state;
    case (state)
      STATE_IDLE: begin
        if (pending_valid) begin
          state_next = STATE_SETUP;
        end
      end
      STATE_SETUP: begin
        if (command_ready) begin
          state_next = STATE_SETUP_WAIT;
        end
      end
      STATE_SETUP_WAIT: begin
        if (command_empty) begin
          state_next = STATE_DATA;
        end
      end
      STATE_DATA: begin
        if (!read_active && gearbox_idle) begin
          state_next = STATE_CONFIRM;
        end
      end
      STATE_CONFIRM: begin
        if (command_ready) begin
          state_next = more_planes ? STATE_SETUP : STATE_CONFIRM_WAIT;
        end
      end
      STATE_CONFIRM_WAIT: begin
        if (command_empty) begin
          state_next = STATE_STATUS;
        end
      end
      STATE_STATUS: begin
        if (status_seen) begin
          state_next = retry ? STATE_SETUP : STATE_DONE;
        end
      end
      STATE_DONE: begin
        if (!record_valid) begin
          state_next = STATE_IDLE;
        end
      end
      default: begin
        state_next = STATE_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= STATE_IDLE;
    end else begin
      state <= state_next;
    end
  end

  assign data_open = (state == STATE_DATA);

  // Command words
  assign setup_push = (state == STATE_SETUP) && command_ready;
  assign confirm_push = (state == STATE_CONFIRM) && command_ready;
  assign command_push = setup_push || confirm_push;
  assign command_setup = (state == STATE_SETUP);

  // Only opcode bits 7, 4 and 0 tell 80h, 11h and 10h apart, so only they are stored
  assign command_next = {command_setup, !command_setup, !command_setup && more_planes, active_die, insert_plane_bit(base, active_low, plane_number)};

  // Command spare entry
  assign command_ready = !command_spare_valid;
  assign command_empty = !cmd_valid && !command_spare_valid;

  psb_clock_gate u_command_spare_gate (
    .clk         (clk),
    .enable      (command_push),
    .test_enable (test_enable),
    .gated_clk   (command_spare_clk)
  );

  always_ff @(posedge command_spare_clk) begin
    command_spare <= command_next;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      command_spare_valid <= 1'b0;
    end else if (command_load_pin) begin
      command_spare_valid <= 1'b0;
    end else if (command_push) begin
      command_spare_valid <= 1'b1;
    end
  end

  // Command pin entry
  assign command_load_pin = cmd_ready || !cmd_valid;

  psb_clock_gate u_command_pin_gate (
    .clk         (clk),
    .enable      (command_load_pin),
    .test_enable (test_enable),
    .gated_clk   (command_pin_clk)
  );

  always_ff @(posedge command_pin_clk) begin
    command_pin <= command_spare_valid ? command_spare : command_next;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cmd_valid <= 1'b0;
    end else if (command_load_pin) begin
      cmd_valid <= command_spare_valid || command_push;
    end
  end

  assign pin_opcode = {command_pin[COMMAND_BITS-1], 2'b00, command_pin[COMMAND_BITS-2], 3'b000, command_pin[COMMAND_BITS-3]};
  assign cmd = {pin_opcode, command_pin[ROW_BITS+DIE_BITS-1:ROW_BITS], 12'd0, command_pin[ROW_BITS-1:0]};

  // Beat reads of the current plane
  assign read_last = (read_unit == 2'd3) && (read_beat == 7'd127);
  assign read_request = read_active && gearbox_space;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_active <= 1'b0;
    end else if (setup_push) begin
      read_active <= 1'b1;
    end else if (read_grant && read_last) begin
      read_active <= 1'b0;
    end
  end

  psb_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (setup_push || read_grant),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (setup_push) begin
      read_unit <= 2'd0;
      read_beat <= 7'd0;
      read_slot <= active_slots[{plane_index, 2'd0}];
    end else begin
      read_beat <= read_beat + 1'b1;
      if (read_beat == 7'd127) begin
        read_unit <= read_unit + 1'b1;
        read_slot <= active_slots[{plane_index, read_unit + 2'd1}];
      end
    end
  end

  // Slot release as soon as the program ends
  assign free_request = status_take && !retry;

  always_comb begin
    free_mask = '0;
    for (int unit = 0; unit < MAX_UNITS; unit++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if ((unit < UNITS_PER_PLANE || active_planes == 2'b11) && active_slots[unit] == SLOT_BITS'(slot)) begin
          free_mask[slot] = 1'b1;
        end
      end
    end
  end

  // Completion record, held until the partition has a credit for it
  assign record_load = (state == STATE_DONE) && !record_valid;

  psb_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (record_load),
    .test_enable (test_enable),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record <= {last_status[0] || !last_status[7], retries, last_status, active_tag, active_die, insert_plane_bit(base, active_low, 1'b0)};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      record_valid <= 1'b0;
    end else if (record_load) begin
      record_valid <= 1'b1;
    end else if (record_taken) begin
      record_valid <= 1'b0;
    end
  end

endmodule
