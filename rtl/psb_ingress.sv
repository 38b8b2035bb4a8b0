// The ingress takes host write beats through a port stage with one skid entry and steers
// each beat onto the shared partition write bus. It copies the descriptor at the head of
// the queue when a program starts, counts units and beats, takes the prefetched slot at
// the first beat of every unit and checks each beat's tag against its program's. At the
// end of a program, or when an empty-mask descriptor reaches the head, it hands a record
// to dispatch. A rejected program spends one of the ingress's completion credits.
module psb_ingress
  import psb_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset_n,
  input  logic                           reset_next_n,
  input  logic                           test_enable,

  // Host write port
  input  logic                           host_wr_valid,
  output logic                           host_wr_ready,
  input  logic [BEAT_BITS-1:0]           host_wr_data,
  input  logic [TAG_BITS-1:0]            host_wr_tag,

  // Descriptors accepted at the port, a cycle later
  input  logic                           descriptor_accepted,
  input  logic [1:0]                     descriptor_planes,

  // Descriptor queue head
  input  logic                           head_valid,
  input  logic [48:0]                    head_descriptor,
  output logic                           head_pop,

  // Slot allocation
  output logic                           request_valid,
  output logic [2:0]                     request_channel,
  input  logic                           grant_valid,
  input  logic [SLOT_BITS-1:0]           grant_slot,
  output logic                           grant_take,

  // Completion room for rejected programs
  input  logic                           reject_credit,

  // Finished programs
  output logic                           written_valid,
  output logic [2:0]                     written_channel,
  output logic [TAG_BITS-1:0]            written_tag,
  output logic [DIE_BITS-1:0]            written_die,
  output logic [1:0]                     written_planes,
  output logic [ROW_BITS-1:0]            written_row,
  output logic [MAX_UNITS*SLOT_BITS-1:0] written_slots,
  output logic                           written_mismatch,
  output logic                           written_reject,

  // Partition write bus
  output logic [PARTITIONS-1:0]          wr_valid,
  output logic [SLOT_BITS-1:0]           wr_slot,
  output logic [6:0]                     wr_beat,
  output logic [BEAT_BITS-1:0]           wr_data
);

  localparam int PROGRAM_BEATS = 2 * UNITS_PER_PLANE * BEATS_PER_UNIT;
  localparam int BUDGET_BITS = $clog2(260 * PROGRAM_BEATS + 1);

  logic                           accept;
  logic [BUDGET_BITS-1:0]         budget;
  logic [BUDGET_BITS-1:0]         budget_add;
  logic [BUDGET_BITS-1:0]         budget_plus;
  logic [BUDGET_BITS-1:0]         budget_less;
  logic                           budget_open;
  logic                           ready;
  logic                           skid_next;
  logic                           stage_open;
  logic                           stage_load;
  logic                           skid_load;
  logic                           stage_clk;
  logic                           skid_clk;
  logic                           stage_valid;
  logic [BEAT_BITS-1:0]           stage_data;
  logic [TAG_BITS-1:0]            stage_tag;
  logic                           skid_valid;
  logic [BEAT_BITS-1:0]           skid_data;
  logic [TAG_BITS-1:0]            skid_tag;

  logic [TAG_BITS-1:0]            head_tag;
  logic [2:0]                     head_channel;
  logic [DIE_BITS-1:0]            head_die;
  logic [1:0]                     head_planes;
  logic [ROW_BITS-1:0]            head_row;
  logic                           head_program;
  logic                           head_reject;

  logic                           program_valid;
  logic [2:0]                     program_channel;
  logic [TAG_BITS-1:0]            program_tag;
  logic [DIE_BITS-1:0]            program_die;
  logic [1:0]                     program_planes;
  logic [ROW_BITS-1:0]            program_row;
  logic                           program_mismatch;
  logic                           two_planes;
  logic [2:0]                     last_unit;
  logic [2:0]                     unit_index;
  logic [6:0]                     beat_index;
  logic                           at_last_beat;
  logic                           unit_start;
  logic                           final_unit;
  logic [SLOT_BITS-1:0]           unit_slot;
  logic [MAX_UNITS*SLOT_BITS-1:0] slot_list;
  logic                           program_clk;
  logic                           count_clk;
  logic                           slot_clk;

  logic                           tag_mismatch;
  logic                           final_mismatch;
  logic                           credit_ready;
  logic                           end_blocked;
  logic                           steer;
  logic                           program_end;
  logic                           can_load;
  logic                           load;
  logic                           reject_pop;
  logic                           own_request;
  logic [1:0]                     reject_credits;
  logic                           steer_clk;
  logic                           written_load;
  logic                           written_clk;

  // Beats that accepted descriptors still cover, for at most 260 descriptors queued. An
  // accepted descriptor adds its beats a cycle later, so its first beat can follow it two
  // cycles after its acceptance.
  assign budget_add = (descriptor_accepted && (descriptor_planes == 2'b11)) ? BUDGET_BITS'(PROGRAM_BEATS) : (descriptor_accepted && (descriptor_planes != 2'b00)) ? BUDGET_BITS'(PROGRAM_BEATS / 2) : '0;
  assign budget_plus = budget + budget_add;
  assign budget_less = budget_plus - BUDGET_BITS'(1);
  assign budget_open = accept ? ((budget > BUDGET_BITS'(1)) || (budget_add != '0)) : ((budget != '0) || (budget_add != '0));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      budget <= '0;
    end else begin
      budget <= accept ? budget_less : budget_plus;
    end
  end

  // Port stage with one skid entry. Ready is low while the skid entry is full, while no
  // accepted descriptor covers the next beat, or while the logic is in reset. It comes
  // straight from a flop to meet the port budget.
  assign host_wr_ready = ready;
  assign accept = host_wr_valid && ready;
  assign stage_open = !stage_valid || steer;
  assign stage_load = stage_open && (skid_valid || host_wr_valid);
  assign skid_load = !stage_open && !skid_valid && host_wr_valid;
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
    ready <= reset_next_n && !skid_next && budget_open;
  end

  psb_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (stage_load),
    .test_enable (test_enable),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_data <= skid_valid ? skid_data : host_wr_data;
    stage_tag <= skid_valid ? skid_tag : host_wr_tag;
  end

  psb_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (test_enable),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= host_wr_data;
    skid_tag <= host_wr_tag;
  end

  // Descriptor fields
  assign head_tag = head_descriptor[15:0];
  assign head_channel = head_descriptor[18:16];
  assign head_die = head_descriptor[22:19];
  assign head_planes = head_descriptor[24:23];
  assign head_row = head_descriptor[48:25];
  assign head_program = head_valid && (head_planes != 2'b00);
  assign head_reject = head_valid && (head_planes == 2'b00);

  // Beat steering
  assign tag_mismatch = (stage_tag != program_tag);
  assign final_mismatch = program_mismatch || tag_mismatch;
  assign credit_ready = (reject_credits != 2'd0);
  assign end_blocked = at_last_beat && final_mismatch && !credit_ready;
  assign steer = stage_valid && program_valid && (!unit_start || grant_valid) && !end_blocked;
  assign grant_take = steer && unit_start;
  assign program_end = stage_valid && program_valid && at_last_beat && (credit_ready || !final_mismatch);

  // Program start and head consumption
  assign can_load = !program_valid || program_end;
  assign load = can_load && head_program;
  assign reject_pop = head_reject && !program_end && credit_ready;
  assign head_pop = load || reject_pop;

  // Slot request for the next unit to start
  assign last_unit = {two_planes, 2'b11};
  assign own_request = program_valid && (unit_start || !final_unit);
  assign request_valid = own_request || head_program;
  assign request_channel = own_request ? program_channel : head_channel;

  // Current program
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      program_valid <= 1'b0;
    end else if (load) begin
      program_valid <= 1'b1;
    end else if (program_end) begin
      program_valid <= 1'b0;
    end
  end

  psb_clock_gate u_program_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_enable),
    .gated_clk   (program_clk)
  );

  always_ff @(posedge program_clk) begin
    program_channel <= head_channel;
    program_tag <= head_tag;
    program_die <= head_die;
    program_planes <= head_planes;
    program_row <= head_row;
    two_planes <= (head_planes == 2'b11);
  end

  // Unit and beat counters
  psb_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (load || steer || !reset_n),
    .test_enable (test_enable),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!reset_n || load) begin
      unit_index <= 3'd0;
      beat_index <= 7'd0;
      unit_start <= 1'b1;
      final_unit <= 1'b0;
      at_last_beat <= 1'b0;
      program_mismatch <= 1'b0;
    end else begin
      beat_index <= beat_index + 7'd1;
      unit_start <= (beat_index == 7'd127);
      if (beat_index == 7'd127) begin
        unit_index <= unit_index + 3'd1;
        final_unit <= (unit_index + 3'd1 == last_unit);
      end
      at_last_beat <= (beat_index == 7'd126) && final_unit;
      program_mismatch <= final_mismatch;
    end
  end

  // Slot of each unit
  psb_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (grant_take),
    .test_enable (test_enable),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    unit_slot <= grant_slot;
    for (int unit = 0; unit < MAX_UNITS; unit++) begin
      if (unit_index == 3'(unit)) begin
        slot_list[unit*SLOT_BITS +: SLOT_BITS] <= grant_slot;
      end
    end
  end

  // Completion credits for rejected programs
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reject_credits <= 2'd0;
    end else begin
      reject_credits <= reject_credits + 2'(reject_credit) - 2'(reject_pop) - 2'(program_end && final_mismatch);
    end
  end

  // Write bus
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      wr_valid <= '0;
    end else begin
      for (int partition = 0; partition < PARTITIONS; partition++) begin
        wr_valid[partition] <= steer && (program_channel[2:1] == 2'(partition));
      end
    end
  end

  psb_clock_gate u_steer_gate (
    .clk         (clk),
    .enable      (steer),
    .test_enable (test_enable),
    .gated_clk   (steer_clk)
  );

  always_ff @(posedge steer_clk) begin
    wr_slot <= unit_start ? grant_slot : unit_slot;
    wr_beat <= beat_index;
    wr_data <= stage_data;
  end

  // Record handed to dispatch
  assign written_load = program_end || reject_pop;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      written_valid <= 1'b0;
      written_reject <= 1'b0;
    end else begin
      written_valid <= written_load;
      written_reject <= reject_pop || (program_end && final_mismatch);
    end
  end

  psb_clock_gate u_written_gate (
    .clk         (clk),
    .enable      (written_load),
    .test_enable (test_enable),
    .gated_clk   (written_clk)
  );

  always_ff @(posedge written_clk) begin
    if (program_end) begin
      written_channel <= program_channel;
      written_tag <= program_tag;
      written_die <= program_die;
      written_planes <= program_planes;
      written_row <= program_row;
      written_mismatch <= final_mismatch;
    end else begin
      written_channel <= head_channel;
      written_tag <= head_tag;
      written_die <= head_die;
      written_planes <= 2'b00;
      written_row <= head_row;
      written_mismatch <= 1'b0;
    end
    written_slots <= slot_list;
  end

endmodule
