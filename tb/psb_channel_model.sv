// Channel controller model: takes command and data words, checks them, returns status
module psb_channel_model #(
  parameter int CHANNEL = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [47:0] cmd,
  input  logic        data_valid,
  output logic        data_ready,
  input  logic [31:0] data,
  output logic        status_valid,
  output logic [7:0]  status
);

  import psb_pkg::*;
  import psb_ref_model::*;

  typedef enum int {SETUP, DATA, CONFIRM, BUSY} phase_t;

  phase_t phase;
  psb_program prog;
  psb_random rng;
  int attempt;
  int plane_index;
  int word_count;
  int status_timer;
  bit status_pending_outcome;
  bit stray_pending;
  bit double_pending;
  bit confirm_trick_done;
  int setup_stall;
  int data_stall;
  longint setup_transfer_cycle;
  longint retry_status_cycle;
  bit first_data_seen;
  int ready_run;
  logic [7:0] sent_byte;

  // Write protection: the last program ended by WP# at 0, and what its die saw
  psb_program protected_end;
  int protected_end_attempt;
  bit between_attempts;
  bit protection_seen;

  logic cmd_ready_q;
  logic data_ready_q;
  logic status_valid_q;
  logic [7:0] status_q;
  logic prev_cmd_stall;
  logic prev_data_stall;
  logic [47:0] prev_cmd;
  logic [31:0] prev_data;

  // The controller shares the core reset, so its outputs fall with it at once
  assign cmd_ready = cmd_ready_q & rst_n;
  assign data_ready = data_ready_q & rst_n;
  assign status_valid = status_valid_q & rst_n;
  assign status = status_q;

  initial begin
    cmd_ready_q = 0;
    data_ready_q = 0;
    status_valid_q = 0;
    status_q = 0;
    reset_state();
  end

  function automatic void reset_state();
    phase = SETUP;
    prog = null;
    attempt = 0;
    plane_index = 0;
    word_count = 0;
    status_timer = 0;
    status_pending_outcome = 0;
    stray_pending = 0;
    double_pending = 0;
    confirm_trick_done = 0;
    setup_stall = 0;
    data_stall = 0;
    setup_transfer_cycle = -1;
    retry_status_cycle = -1;
    first_data_seen = 0;
    ready_run = 0;
    protected_end = null;
    protected_end_attempt = 0;
    between_attempts = 0;
    protection_seen = 0;
    prev_cmd_stall = 0;
    prev_data_stall = 0;
  endfunction

  function automatic string where_am_i();
    if (prog == null)
      return $sformatf("channel %0d idle", CHANNEL);
    return $sformatf("channel %0d, %s, attempt %0d, plane position %0d, word %0d", CHANNEL,
                     prog.describe(), attempt, plane_index, word_count);
  endfunction

  function automatic bit last_plane();
    return plane_index == prog.plane_count() - 1;
  endfunction

  function automatic void switch_protection(logic [3:0] die);
    psb_channel_knobs knobs;
    knobs = model.channel_knobs[CHANNEL];
    knobs.write_protected[die] = !knobs.write_protected[die];
    if (prog != null && die == prog.die) begin
      if (between_attempts)
        model.protect_switches_between_attempts++;
      else
        model.protect_switches_in_program++;
      if (knobs.write_protected[die])
        protection_seen = 1;
    end
  endfunction

  function automatic void take_command(logic [47:0] word);
    logic [47:0] expected;
    logic [7:0] opcode;
    if (phase == SETUP) begin
      if (prog == null && protected_end != null &&
          word === protected_end.command(OPCODE_PROGRAM, protected_end_attempt + 1, 0))
        model.error($sformatf("channel %0d: %s re-issued after status %02h with WP# at 0 (P6, Retry and completion)",
                              CHANNEL, protected_end.describe(), protected_end.sent_status[protected_end_attempt]));
      protected_end = null;
      between_attempts = 0;
      if (prog == null) begin
        prog = model.next_issue(CHANNEL);
        if (prog != null)
          protection_seen = model.channel_knobs[CHANNEL].write_protected[prog.die];
      end
      if (prog == null) begin
        model.error($sformatf("channel %0d took command %012h with no program dispatched to it",
                              CHANNEL, word));
        return;
      end
      expected = prog.command(OPCODE_PROGRAM, attempt, plane_index);
      if (word !== expected)
        model.error($sformatf("%s: command %012h, expected 80h word %012h", where_am_i(), word,
                              expected));
      phase = DATA;
      word_count = 0;
      setup_transfer_cycle = model.cycle;
      first_data_seen = 0;
      return;
    end
    if (phase == CONFIRM) begin
      opcode = last_plane() ? OPCODE_CONFIRM_LAST : OPCODE_CONFIRM_MORE;
      expected = prog.command(opcode, attempt, plane_index);
      if (word !== expected)
        model.error($sformatf("%s: command %012h, expected confirm %012h", where_am_i(), word,
                              expected));
      if (last_plane()) begin
        phase = BUSY;
        status_timer = model.channel_knobs[CHANNEL].status_delay_min;
        if (model.channel_knobs[CHANNEL].status_delay_max > status_timer)
          status_timer = rng.range(status_timer, model.channel_knobs[CHANNEL].status_delay_max);
        prog.attempts_seen = attempt + 1;
      end else begin
        plane_index++;
        phase = SETUP;
      end
      return;
    end
    model.error($sformatf("%s: command %012h taken outside a setup or confirm", where_am_i(), word));
  endfunction

  function automatic void take_data(logic [31:0] word);
    logic [31:0] expected;
    if (phase != DATA || prog == null) begin
      model.error($sformatf("%s: data word %08h taken outside a data phase", where_am_i(), word));
      return;
    end
    expected = prog.plane_word(plane_index, word_count);
    if (word !== expected)
      model.error($sformatf("%s: data %08h, expected %08h", where_am_i(), word, expected));
    model.words_checked++;
    if (word_count == 0)
      model.first_word_cycle[CHANNEL] = model.cycle;
    if (word_count == WORDS_PER_PLANE - 1)
      model.last_word_cycle[CHANNEL] = model.cycle;
    word_count++;
    if (word_count == WORDS_PER_PLANE)
      phase = CONFIRM;
  endfunction

  // Outcome of the status that the partition took at this edge, from the byte as sent
  function automatic void status_taken();
    if (prog.reissues_after(attempt)) begin
      attempt++;
      plane_index = 0;
      phase = SETUP;
      retry_status_cycle = model.cycle;
      between_attempts = 1;
      if (attempt == model.channel_knobs[CHANNEL].protect_at_attempt)
        model.channel_knobs[CHANNEL].write_protected[prog.die] = 0;
      if (attempt == model.channel_knobs[CHANNEL].protect_at_attempt ||
          (model.channel_knobs[CHANNEL].protect_switch_cycles > 0 && rng.chance(500)))
        switch_protection(prog.die);
    end else begin
      if (!prog.sent_status[attempt][7]) begin
        protected_end = prog;
        protected_end_attempt = attempt;
      end
      protection_seen = 0;
      model.program_finished(prog, attempt, model.cycle);
      prog = null;
      attempt = 0;
      plane_index = 0;
      phase = SETUP;
      retry_status_cycle = -1;
    end
  endfunction

  always @(posedge clk) begin
    psb_channel_knobs knobs;
    bit give_status;
    bit stray_now;

    if (rng == null && model != null)
      rng = new(longint'(model.rng.next()) * 7 + CHANNEL);

    if (!rst_n || model == null) begin
      reset_state();
      if (model != null)
        model.channel_knobs[CHANNEL].status_due = 0;
      cmd_ready_q <= 0;
      data_ready_q <= 0;
      status_valid_q <= 0;
    end else begin
      knobs = model.channel_knobs[CHANNEL];

      // Port rules
      if (cmd_valid !== 1'b0 && cmd_valid !== 1'b1)
        model.error($sformatf("channel %0d cmd_valid is unknown", CHANNEL));
      if (data_valid !== 1'b0 && data_valid !== 1'b1)
        model.error($sformatf("channel %0d data_valid is unknown", CHANNEL));
      if (prev_cmd_stall && !(cmd_valid === 1'b1 && cmd === prev_cmd))
        model.error($sformatf("%s: command word fell or changed while stalled", where_am_i()));
      if (prev_data_stall && !(data_valid === 1'b1 && data === prev_data))
        model.error($sformatf("%s: data word fell or changed while stalled", where_am_i()));
      if (cmd_valid === 1'b1 && $isunknown(cmd))
        model.error($sformatf("%s: command word has unknown bits", where_am_i()));
      if (data_valid === 1'b1 && $isunknown(data))
        model.error($sformatf("%s: data word has unknown bits", where_am_i()));

      // Order at the pins
      if (data_valid === 1'b1 && phase != DATA)
        model.error($sformatf("%s: data_valid high before the plane's 80h transferred", where_am_i()));
      if (cmd_valid === 1'b1 && phase == DATA)
        model.error($sformatf("%s: command valid before the plane's 4096th word transferred",
                              where_am_i()));
      if (cmd_valid === 1'b1 && phase == BUSY)
        model.error($sformatf("%s: command valid while the status is outstanding", where_am_i()));

      // Timing of the first 80h and the first data word
      if (cmd_valid === 1'b1 && phase == SETUP) begin
        if (prog == null && model.to_issue[CHANNEL].size() > 0) begin
          if (model.to_issue[CHANNEL][0].setup_valid_cycle < 0)
            model.to_issue[CHANNEL][0].setup_valid_cycle = model.cycle;
        end
        if (retry_status_cycle >= 0) begin
          if (model.cycle - retry_status_cycle > model.worst_retry_to_setup[CHANNEL])
            model.worst_retry_to_setup[CHANNEL] = int'(model.cycle - retry_status_cycle);
          if (knobs.enforce_timing && model.cycle - retry_status_cycle > 8)
            model.error($sformatf("%s: re-issued 80h valid %0d cycles after the failing status (P6)",
                                  where_am_i(), model.cycle - retry_status_cycle));
          retry_status_cycle = -1;
        end
      end
      if (data_valid === 1'b1 && phase == DATA && !first_data_seen) begin
        first_data_seen = 1;
        if (model.cycle - setup_transfer_cycle > model.worst_setup_to_data[CHANNEL])
          model.worst_setup_to_data[CHANNEL] = int'(model.cycle - setup_transfer_cycle);
        if (knobs.enforce_timing && model.cycle - setup_transfer_cycle > 8)
          model.error($sformatf("%s: first data word valid %0d cycles after 80h (P4)", where_am_i(),
                                model.cycle - setup_transfer_cycle));
      end

      // One word a cycle while ready stays high (P7)
      ready_run = data_ready ? ready_run + 1 : 0;
      if (phase == DATA && word_count > 0 && ready_run >= 8 && data_valid !== 1'b1)
        model.error($sformatf("%s: no data word offered with data_ready high for %0d cycles", where_am_i(),
                              ready_run));

      // Write protection switched at random, mostly on the die in flight
      if (knobs.protect_switch_cycles > 0 && rng.range(1, knobs.protect_switch_cycles) == 1)
        switch_protection((prog != null && rng.chance(750)) ? prog.die : 4'(rng.next()));

      // Status seen by the partition at this edge
      if (status_valid_q && status_pending_outcome) begin
        status_pending_outcome = 0;
        status_taken();
      end

      // Transfers
      if (cmd_valid === 1'b1 && cmd_ready)
        take_command(cmd);
      if (data_valid === 1'b1 && data_ready)
        take_data(data);
      prev_cmd_stall = cmd_valid === 1'b1 && !cmd_ready;
      prev_cmd = cmd;
      prev_data_stall = data_valid === 1'b1 && !data_ready;
      prev_data = data;

      // Status for the next edge
      give_status = 0;
      stray_now = 0;
      if (phase == BUSY && !status_valid_q) begin
        if (status_timer > 0) begin
          status_timer--;
        end else if (!knobs.hold_status || knobs.release_count > 0) begin
          give_status = 1;
          if (knobs.hold_status)
            knobs.release_count--;
          if (knobs.forced_status == 1)
            prog.fail_mask |= 1 << attempt;
          else if (knobs.forced_status == 0)
            prog.fail_mask &= ~(1 << attempt);
        end
      end
      if (knobs.stray_idle && prog == null && phase == SETUP && !give_status) begin
        knobs.stray_idle = 0;
        stray_now = 1;
      end
      if (knobs.stray_in_data && phase == DATA && word_count > 100 && !give_status) begin
        knobs.stray_in_data = 0;
        stray_now = 1;
      end
      if (double_pending && !give_status) begin
        double_pending = 0;
        stray_now = 1;
      end
      knobs.status_due = phase == BUSY && !status_valid_q && status_timer == 0 && !give_status;
      if (give_status) begin
        phase = BUSY;
        sent_byte = prog.status_byte(attempt, knobs.write_protected[prog.die]);
        prog.sent_status[attempt] = sent_byte;
        if (!sent_byte[7]) begin
          if (attempt == 0)
            model.protected_first_attempts++;
          else
            model.protected_reissues++;
          if (!sent_byte[0])
            model.protected_passes++;
        end else if (protection_seen) begin
          model.statuses_after_lift++;
        end
        status_valid_q <= 1;
        status_q <= sent_byte;
        status_pending_outcome = 1;
        model.statuses_sent[CHANNEL]++;
        if (knobs.double_status)
          double_pending = 1;
      end else if (stray_now) begin
        status_valid_q <= 1;
        status_q <= knobs.stray_status;
        model.strays_sent[CHANNEL]++;
      end else begin
        status_valid_q <= 0;
      end

      // Ready for the next edge
      if (phase == SETUP && cmd_valid === 1'b1 && !cmd_ready && setup_stall == 0 &&
          knobs.stall_setup_cycles > 0) begin
        setup_stall = knobs.stall_setup_cycles;
        knobs.stall_setup_cycles = 0;
      end
      if (phase == DATA && word_count == knobs.stall_data_at_word && data_stall == 0 &&
          knobs.stall_data_times > 0) begin
        data_stall = knobs.stall_data_cycles;
        knobs.stall_data_times--;
      end

      // A status at the edge where 10h transfers must be ignored
      if (knobs.stray_with_confirm && phase == CONFIRM && last_plane() && cmd_valid === 1'b1 &&
          !cmd_ready && !confirm_trick_done && !status_valid_q) begin
        confirm_trick_done = 1;
        knobs.stray_with_confirm = 0;
        cmd_ready_q <= 1;
        status_valid_q <= 1;
        status_q <= knobs.stray_status;
        model.strays_sent[CHANNEL]++;
      end else if (knobs.stray_with_confirm && phase == CONFIRM && last_plane()) begin
        cmd_ready_q <= 0;
      end else if (setup_stall > 0) begin
        setup_stall--;
        cmd_ready_q <= 0;
      end else begin
        cmd_ready_q <= rng.chance(knobs.cmd_ready_permille);
      end
      if (data_stall > 0) begin
        data_stall--;
        data_ready_q <= 0;
      end else begin
        data_ready_q <= rng.chance(knobs.data_ready_permille) || setup_stall > 0;
      end
    end
  end

endmodule
