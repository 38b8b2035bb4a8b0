// Transaction-level reference model of Laumontite-PSB
package psb_ref_model;

  import psb_pkg::*;

  localparam int WORDS_PER_UNIT = BEATS_PER_UNIT * WORDS_PER_BEAT;
  localparam int WORDS_PER_PLANE = UNITS_PER_PLANE * WORDS_PER_UNIT;
  localparam int RESERVE_LIMIT = SLOTS - 8;

  // Slots released by a final status, or by the last beat of a tag-mismatched
  // program, count as free for the ingress from cycle t + 10 (P2), and for
  // judging a grant from cycle t.
  localparam int RELEASE_LAG = 10;
  localparam int DESCRIPTOR_LEAD = 4;

  // The input register and skid entry can hold beats of a unit that has no slot yet, so
  // only a unit with this many beats taken is proof of a grant.
  localparam int GRANT_EVIDENCE_BEATS = 8;

  // Register offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_RETRY_LIMIT = 12'h010;
  localparam logic [11:0] REG_RETRY_STRIDE = 12'h014;
  localparam logic [11:0] REG_PLANE_BIT = 12'h018;
  localparam logic [11:0] REG_RESERVE = 12'h020;
  localparam logic [11:0] REG_HELD = 12'h040;
  localparam logic [11:0] REG_LAST_CPL_LO = 12'h060;
  localparam logic [11:0] REG_LAST_CPL_HI = 12'h064;
  localparam logic [11:0] REG_QUEUE_LEVELS = 12'h068;

  localparam logic [31:0] ID_VALUE = {16'h5053, 8'(BANK_PAIRS), 8'h01};

  // Reproducible random numbers, independent of the simulator's own
  class psb_random;
    logic [63:0] state;

    function new(longint unsigned seed);
      state = 64'(seed) ^ 64'h9e37_79b9_7f4a_7c15;
      if (state == 0)
        state = 64'h1;
      void'(next());
      void'(next());
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32];
    endfunction

    function int range(int low, int high);
      if (high <= low)
        return low;
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int permille);
      return (next() % 1000) < permille;
    endfunction
  endclass

  // Row arithmetic
  function automatic logic [22:0] row_base(logic [23:0] row, int plane_bit);
    logic [23:0] low_mask;
    logic [23:0] high_part;
    low_mask = (24'h1 << plane_bit) - 24'h1;
    high_part = (row >> (plane_bit + 1)) << plane_bit;
    return 23'((row & low_mask) | high_part);
  endfunction

  function automatic logic [23:0] row_expand(logic [22:0] base, int plane_bit, int plane);
    logic [23:0] wide;
    logic [23:0] low_mask;
    wide = 24'(base);
    low_mask = (24'h1 << plane_bit) - 24'h1;
    return (wide & low_mask) | (24'(plane) << plane_bit) | ((wide >> plane_bit) << (plane_bit + 1));
  endfunction

  function automatic logic [23:0] attempt_row(logic [23:0] row, int attempt, int plane, int plane_bit,
                                              int unsigned stride);
    logic [22:0] base;
    base = row_base(row, plane_bit) + 23'(longint'(attempt) * longint'(stride));
    return row_expand(base, plane_bit, plane);
  endfunction

  // Bijective 32-bit mix, so distinct word indices give distinct words
  function automatic logic [31:0] mix32(logic [31:0] value);
    logic [31:0] x;
    x = value;
    x ^= x >> 16;
    x = x * 32'h7feb_352d;
    x ^= x >> 15;
    x = x * 32'h846c_a68b;
    x ^= x >> 16;
    return x;
  endfunction

  // Registers as the bench has written them
  class psb_config;
    int unsigned retry_limit;
    int unsigned retry_stride;
    int unsigned plane_bit;
    int unsigned reserve[CHANNELS];

    function new();
      defaults();
    endfunction

    function void defaults();
      retry_limit = 3;
      retry_stride = 'h100;
      plane_bit = 8;
      foreach (reserve[c])
        reserve[c] = 4;
    endfunction

    // Outcome of a RESERVE_c write: 1 when the register takes it
    function bit reserve_accepts(int channel, int unsigned value);
      int unsigned other;
      other = reserve[channel ^ 1];
      if (value > RESERVE_LIMIT)
        return 0;
      if (value + other > SLOTS)
        return 0;
      return 1;
    endfunction
  endclass

  // One program as posted by the host
  class psb_program;
    int unsigned serial;
    logic [15:0] tag;
    int channel;
    logic [3:0] die;
    logic [1:0] planes;
    logic [23:0] row;
    logic [14:0] reserved_bits;
    int unsigned fail_mask;
    int bad_beat;
    logic [15:0] bad_tag;

    // Configuration the sequencer will sample
    int unsigned retry_limit;
    int unsigned retry_stride;
    int unsigned plane_bit;

    // Progress seen at the ports
    longint desc_cycle;
    longint first_beat_cycle;
    longint last_beat_cycle;
    longint setup_valid_cycle;
    longint status_cycle;
    longint completion_cycle;
    longint completion_valid_cycle;
    int attempts_seen;
    bit issued_done;
    bit completed;

    // Status bytes as the channel sent them, one an attempt
    logic [7:0] sent_status [16];

    function new(int unsigned serial_number);
      serial = serial_number;
      tag = 16'(serial_number * 16'h3b1d + 16'h0a5c);
      bad_beat = -1;
      bad_tag = 0;
      fail_mask = 0;
      reserved_bits = 0;
      desc_cycle = -1;
      first_beat_cycle = -1;
      last_beat_cycle = -1;
      setup_valid_cycle = -1;
      status_cycle = -1;
      completion_cycle = -1;
      completion_valid_cycle = -1;
      attempts_seen = 0;
      issued_done = 0;
      completed = 0;
      foreach (sent_status[n])
        sent_status[n] = '0;
    endfunction

    function int plane_count();
      return int'(planes[0]) + int'(planes[1]);
    endfunction

    function int units();
      return UNITS_PER_PLANE * plane_count();
    endfunction

    function int beats();
      return units() * BEATS_PER_UNIT;
    endfunction

    function bit tag_reject();
      return planes != 2'b00 && bad_beat >= 0;
    endfunction

    function bit mask_reject();
      return planes == 2'b00;
    endfunction

    function bit rejected();
      return tag_reject() || mask_reject();
    endfunction

    // Plane number of the i-th plane sent (lowest first)
    function int plane_of(int index);
      if (planes == 2'b10)
        return 1;
      return index;
    endfunction

    function logic [63:0] descriptor();
      return {reserved_bits, row, planes, die, 3'(channel), tag};
    endfunction

    function logic [31:0] word(int unit, int beat, int index);
      return mix32({19'(serial), 3'(unit), 7'(beat), 3'(index)});
    endfunction

    function logic [255:0] beat_data(int unit, int beat);
      logic [255:0] data;
      for (int w = 0; w < WORDS_PER_BEAT; w++)
        data[32 * w +: 32] = word(unit, beat, w);
      return data;
    endfunction

    // Data word number `count` of the plane sent in position `index`
    function logic [31:0] plane_word(int index, int count);
      int unit;
      unit = index * UNITS_PER_PLANE + count / WORDS_PER_UNIT;
      return word(unit, (count / WORDS_PER_BEAT) % BEATS_PER_UNIT, count % WORDS_PER_BEAT);
    endfunction

    function logic [15:0] beat_tag(int global_beat);
      if (global_beat == bad_beat)
        return bad_tag;
      return tag;
    endfunction

    function logic [23:0] attempt_row_of(int attempt, int plane);
      return attempt_row(row, attempt, plane, int'(plane_bit), retry_stride);
    endfunction

    function logic [47:0] command(logic [7:0] opcode, int attempt, int index);
      return {opcode, die, 12'h000, attempt_row_of(attempt, plane_of(index))};
    endfunction

    function bit fails(int attempt);
      return fail_mask[attempt];
    endfunction

    // Bits 6:4 follow the tag and bits 3:1 the attempt, so that every status bit reaches some
    // completion. Bit 7 is WP#, low while the die is write-protected.
    function logic [7:0] status_byte(int attempt, bit write_protected);
      return {!write_protected, tag[2:0] ^ 3'h4, 3'(attempt), fails(attempt)};
    endfunction

    // A FAIL with WP# at 1 and retries left is re-issued, every other status is final
    function bit reissues_after(int attempt);
      return sent_status[attempt][0] && sent_status[attempt][7] && attempt < int'(retry_limit);
    endfunction

    function int final_attempt();
      for (int n = 0; n < int'(retry_limit); n++)
        if (!reissues_after(n))
          return n;
      return int'(retry_limit);
    endfunction

    function bit final_fail();
      logic [7:0] last_status;
      last_status = sent_status[final_attempt()];
      return last_status[0] || !last_status[7];
    endfunction

    function logic [63:0] completion_word();
      logic [63:0] value;
      int last;
      value = '0;
      value[15:0] = tag;
      value[30:28] = 3'(channel);
      value[59:56] = die;
      if (rejected()) begin
        value[31] = 1'b1;
        value[55:32] = row;
        value[60] = tag_reject();
        value[61] = mask_reject();
      end else begin
        last = final_attempt();
        value[23:16] = sent_status[last];
        value[27:24] = 4'(last);
        value[31] = final_fail();
        value[55:32] = attempt_row_of(last, 0);
      end
      return value;
    endfunction

    function string describe();
      return $sformatf("program %0d (tag %04h, channel %0d, die %0d, planes %b, row %06h)",
                       serial, tag, channel, die, planes, row);
    endfunction
  endclass

  // Channel controller behaviour, set by the run
  class psb_channel_knobs;
    int cmd_ready_permille;
    int data_ready_permille;
    int status_delay_min;
    int status_delay_max;
    bit hold_status;
    int stall_data_at_word;
    int stall_data_cycles;
    int stall_data_times;
    int stall_setup_cycles;
    bit stray_idle;
    bit stray_in_data;
    bit stray_with_confirm;
    bit double_status;
    bit enforce_timing;
    int release_count;
    int forced_status;
    logic [7:0] stray_status;

    // Set by the controller while a held status is due, so that a run can release two at once
    bit status_due;

    // Dies whose statuses carry WP# at 0, the mean cycles between random switches (0: none),
    // and the attempt before which the die in flight is protected (-1: none)
    logic [15:0] write_protected;
    int protect_switch_cycles;
    int protect_at_attempt;

    function new();
      cmd_ready_permille = 1000;
      data_ready_permille = 1000;
      status_delay_min = 4;
      status_delay_max = 4;
      hold_status = 0;
      stall_data_at_word = -1;
      stall_data_cycles = 0;
      stall_data_times = 0;
      stall_setup_cycles = 0;
      stray_idle = 0;
      stray_in_data = 0;
      stray_with_confirm = 0;
      double_status = 0;
      enforce_timing = 0;
      release_count = 0;
      forced_status = -1;
      stray_status = 8'hc1;
      status_due = 0;
      write_protected = '0;
      protect_switch_cycles = 0;
      protect_at_attempt = -1;
    endfunction
  endclass

  // Host behaviour, set by the run
  class psb_host_knobs;
    int descriptor_ahead;
    int descriptor_lead_beats;
    int beat_wait;
    int beat_gap_permille;
    bit write_pause;
    bit descriptor_pause;
    int completion_ready_permille;
    bit completion_hold;
    int write_budget;

    function new();
      descriptor_ahead = 4;
      descriptor_lead_beats = -1;
      beat_wait = DESCRIPTOR_LEAD;
      beat_gap_permille = 0;
      write_pause = 0;
      descriptor_pause = 0;
      completion_ready_permille = 1000;
      completion_hold = 0;
      write_budget = -1;
    endfunction
  endclass

  typedef struct {
    longint due_lenient;
    longint due_promised;
    int channel;
    int count;
  } psb_release_t;

  // The whole bench's expectation
  class psb_model;
    psb_config cfg;
    psb_host_knobs host;
    psb_channel_knobs channel_knobs[CHANNELS];
    psb_random rng;

    longint cycle;
    int errors;
    int error_prints;
    bit trace;

    // Programs in descriptor order
    psb_program programs[$];
    int posted;
    int accepted_descriptors;
    int serial_next;

    // Ingress position: program, unit and beat of the next beat
    int head_program;
    int head_unit;
    int head_beat;
    int granted_units;
    int granted_program;

    // Per channel: programs still to be sent, and expected completions
    psb_program to_issue[CHANNELS][$];
    psb_program issued_completions[CHANNELS][$];
    psb_program rejected_completions[$];
    int outstanding;

    // Allocator accounting (promised: as P2 allows; lenient: at once)
    int held_promised[CHANNELS];
    int free_promised[PARTITIONS];
    int held_lenient[CHANNELS];
    int free_lenient[PARTITIONS];
    psb_release_t releases[$];

    // Figures
    longint offered_counted;
    longint accepted_counted;
    int reserved_losses;
    int grant_violations;
    int refused_units;
    int refused_unit_marked;
    longint beats_accepted;
    longint words_checked;
    int completions_seen;

    // Per channel, from the channel models
    int worst_setup_to_data[CHANNELS];
    int worst_retry_to_setup[CHANNELS];
    longint first_word_cycle[CHANNELS];
    longint last_word_cycle[CHANNELS];
    int statuses_sent[CHANNELS];
    int strays_sent[CHANNELS];
    psb_program last_completion;

    // Write protection as the channels applied it
    int protect_switches_in_program;
    int protect_switches_between_attempts;
    int protected_first_attempts;
    int protected_reissues;
    int protected_passes;
    int statuses_after_lift;

    // Worst latencies of the checks bound into the design (make test only), events judged and not
    int check_worst[string];
    longint check_count[string];
    longint check_waited[string];

    function new(longint unsigned seed);
      cfg = new();
      host = new();
      foreach (channel_knobs[c])
        channel_knobs[c] = new();
      rng = new(seed);
      errors = 0;
      error_prints = 0;
      trace = $test$plusargs("trace");
      cycle = 0;
      serial_next = 1;
      clear();
      clear_figures();
    endfunction

    function void error(string message);
      errors++;
      if (error_prints < 40) begin
        error_prints++;
        $display("ERROR cycle %0d (%0.3f ns): %s", cycle, $realtime, message);
      end
    endfunction

    function void check_register(string name);
      if (!check_count.exists(name)) begin
        check_count[name] = 0;
        check_waited[name] = 0;
        check_worst[name] = 0;
      end
    endfunction

    function void check_not_judged(string name);
      check_register(name);
      check_waited[name]++;
    endfunction

    function void check_measured(string name, int cycles);
      check_register(name);
      check_count[name]++;
      if (cycles > check_worst[name])
        check_worst[name] = cycles;
    endfunction

    function void clear_figures();
      offered_counted = 0;
      accepted_counted = 0;
      reserved_losses = 0;
      grant_violations = 0;
      refused_units = 0;
      beats_accepted = 0;
      words_checked = 0;
      completions_seen = 0;
      foreach (worst_setup_to_data[c]) begin
        worst_setup_to_data[c] = 0;
        worst_retry_to_setup[c] = 0;
        first_word_cycle[c] = -1;
        last_word_cycle[c] = -1;
        statuses_sent[c] = 0;
        strays_sent[c] = 0;
      end
      last_completion = null;
      protect_switches_in_program = 0;
      protect_switches_between_attempts = 0;
      protected_first_attempts = 0;
      protected_reissues = 0;
      protected_passes = 0;
      statuses_after_lift = 0;
    endfunction

    // Core reset: every queue, slot and program in flight is dropped
    function void clear();
      programs.delete();
      posted = 0;
      accepted_descriptors = 0;
      head_program = 0;
      head_unit = 0;
      head_beat = 0;
      granted_units = 0;
      granted_program = 0;
      refused_unit_marked = -1;
      foreach (to_issue[c])
        to_issue[c].delete();
      foreach (issued_completions[c])
        issued_completions[c].delete();
      rejected_completions.delete();
      outstanding = 0;
      foreach (held_promised[c]) begin
        held_promised[c] = 0;
        held_lenient[c] = 0;
      end
      foreach (free_promised[p]) begin
        free_promised[p] = SLOTS;
        free_lenient[p] = SLOTS;
      end
      releases.delete();
      last_completion = null;
    endfunction

    function void core_reset();
      clear();
      cfg.defaults();
    endfunction

    // Program creation
    function psb_program add(int channel, logic [3:0] die, logic [1:0] planes, logic [23:0] row,
                             int unsigned fail_mask = 0);
      psb_program prog;
      prog = new(serial_next);
      serial_next++;
      prog.channel = channel;
      prog.die = die;
      prog.planes = planes;
      prog.row = row;
      prog.fail_mask = fail_mask;
      prog.reserved_bits = 15'(rng.next());
      prog.retry_limit = cfg.retry_limit;
      prog.retry_stride = cfg.retry_stride;
      prog.plane_bit = cfg.plane_bit;
      programs.push_back(prog);
      if (!prog.rejected())
        to_issue[channel].push_back(prog);
      outstanding++;
      return prog;
    endfunction

    function psb_program add_random(int channel, int unsigned fail_mask = 0);
      logic [1:0] planes;
      int pick;
      pick = rng.range(0, 9);
      planes = pick < 4 ? 2'b01 : (pick < 7 ? 2'b10 : 2'b11);
      return add(channel, 4'(rng.next()), planes, 24'(rng.next()), fail_mask);
    endfunction

    // Marks a beat of a program to carry a wrong tag (before it is posted)
    function void spoil_tag(psb_program prog, int global_beat);
      for (int i = 0; i < to_issue[prog.channel].size(); i++)
        if (to_issue[prog.channel][i] == prog) begin
          to_issue[prog.channel].delete(i);
          break;
        end
      prog.bad_beat = global_beat;
      prog.bad_tag = prog.tag ^ 16'h0100;
    endfunction

    // Descriptor side
    function void descriptor_accepted(int index);
      psb_program prog;
      prog = programs[index];
      prog.desc_cycle = cycle;
      accepted_descriptors++;
      if (prog.mask_reject())
        rejected_completions.push_back(prog);
    endfunction

    // Allocator rule for channel c
    function bit may_take(int channel, bit lenient);
      int partition;
      int other;
      int free_count;
      int held_own;
      int held_other;
      int unfilled;
      partition = channel / 2;
      other = channel ^ 1;
      free_count = lenient ? free_lenient[partition] : free_promised[partition];
      held_own = lenient ? held_lenient[channel] : held_promised[channel];
      held_other = lenient ? held_lenient[other] : held_promised[other];
      unfilled = int'(cfg.reserve[other]) - held_other;
      if (unfilled < 0)
        unfilled = 0;
      if (free_count <= 0)
        return 0;
      return held_own < int'(cfg.reserve[channel]) || free_count > unfilled;
    endfunction

    function void grant(int channel);
      if (trace)
        $display("trace cycle %0d: grant channel %0d unit %0d of program %0d (held %0d/%0d free %0d)", cycle, channel,
                 head_unit, head_program, held_lenient[channel], held_lenient[channel ^ 1], free_lenient[channel / 2]);
      held_promised[channel]++;
      held_lenient[channel]++;
      free_promised[channel / 2]--;
      free_lenient[channel / 2]--;
    endfunction

    function void schedule_release(int channel, int count, longint lenient_at, longint promised_at);
      psb_release_t entry;
      if (trace)
        $display("trace cycle %0d: release %0d slots of channel %0d", cycle, count, channel);
      entry.channel = channel;
      entry.count = count;
      entry.due_lenient = lenient_at;
      entry.due_promised = promised_at;
      releases.push_back(entry);
    endfunction

    function void age_releases();
      for (int i = 0; i < releases.size(); i++) begin
        if (releases[i].due_lenient >= 0 && releases[i].due_lenient <= cycle) begin
          held_lenient[releases[i].channel] -= releases[i].count;
          free_lenient[releases[i].channel / 2] += releases[i].count;
          releases[i].due_lenient = -1;
        end
        if (releases[i].due_promised >= 0 && releases[i].due_promised <= cycle) begin
          held_promised[releases[i].channel] -= releases[i].count;
          free_promised[releases[i].channel / 2] += releases[i].count;
          releases[i].due_promised = -1;
        end
      end
      while (releases.size() > 0 && releases[0].due_lenient < 0 && releases[0].due_promised < 0)
        void'(releases.pop_front());
    endfunction

    // Moves the ingress position past programs without beats
    function void skip_empty();
      while (head_program < programs.size() && programs[head_program].units() == 0)
        head_program++;
    endfunction

    function psb_program head();
      skip_empty();
      if (head_program >= programs.size())
        return null;
      return programs[head_program];
    endfunction

    function bit head_granted();
      return granted_program == head_program && granted_units > head_unit;
    endfunction

    // One core edge at host_wr: valid and ready as sampled at the edge
    function void ingress_edge(bit valid, bit ready);
      psb_program prog;
      bit descriptor_ok;
      bit counted;
      int channel;

      age_releases();
      prog = head();
      if (prog == null) begin
        if (valid && ready)
          error("host_wr took a beat with no program posted by the bench");
        return;
      end
      channel = prog.channel;
      if (granted_program != head_program) begin
        granted_program = head_program;
        granted_units = 0;
      end

      // The unit of the next beat takes its slot as the rule allows
      descriptor_ok = prog.desc_cycle >= 0 && cycle - prog.desc_cycle >= DESCRIPTOR_LEAD;
      if (!head_granted() && descriptor_ok && head_beat == 0 && may_take(channel, 0)) begin
        grant(channel);
        granted_units++;
      end

      // A beat past the first of an unallocated unit means that the design granted it
      if (valid && ready && head_beat >= GRANT_EVIDENCE_BEATS && !head_granted()) begin
        if (!may_take(channel, 1)) begin
          grant_violations++;
          reserved_losses++;
          error($sformatf("channel %0d unit %0d of %s holds a slot that the allocation rule refuses (held %0d and %0d, free %0d)",
                          channel, head_unit, prog.describe(), held_lenient[channel], held_lenient[channel ^ 1],
                          free_lenient[channel / 2]));
        end
        grant(channel);
        granted_units++;
      end

      counted = valid && head_granted() && (head_unit > 0 || head_beat > 0 || descriptor_ok);
      if (counted) begin
        offered_counted++;
        if (ready)
          accepted_counted++;
        else if (refused_unit_marked != head_program * 16 + head_unit) begin
          refused_unit_marked = head_program * 16 + head_unit;
          refused_units++;
          if (trace)
            $display("trace cycle %0d: refused channel %0d unit %0d beat %0d of program %0d (held %0d/%0d free %0d promised %0d/%0d free %0d)",
                     cycle, channel, head_unit, head_beat, head_program, held_lenient[channel], held_lenient[channel ^ 1],
                     free_lenient[channel / 2], held_promised[channel], held_promised[channel ^ 1], free_promised[channel / 2]);
          if (held_promised[channel] <= int'(cfg.reserve[channel]) && head_beat <= 1)
            reserved_losses++;
        end
      end

      if (valid && ready)
        beat_taken(prog);
    endfunction

    function void beat_taken(psb_program prog);
      beats_accepted++;
      if (head_unit == 0 && head_beat == 0)
        prog.first_beat_cycle = cycle;
      head_beat++;
      if (head_beat == BEATS_PER_UNIT) begin
        head_beat = 0;
        head_unit++;
      end
      if (head_unit == prog.units()) begin
        prog.last_beat_cycle = cycle;
        if (prog.tag_reject()) begin
          rejected_completions.push_back(prog);
          schedule_release(prog.channel, prog.units(), cycle, cycle + RELEASE_LAG);
        end
        head_unit = 0;
        head_beat = 0;
        head_program++;
        granted_units = 0;
        granted_program = head_program;
      end
    endfunction

    // Index of the next beat within its program
    function int beat_global_index();
      return head_unit * BEATS_PER_UNIT + head_beat;
    endfunction

    // Channel side
    function psb_program next_issue(int channel);
      if (to_issue[channel].size() == 0)
        return null;
      return to_issue[channel].pop_front();
    endfunction

    function void program_finished(psb_program prog, int attempt, longint status_at);
      prog.status_cycle = status_at;
      prog.issued_done = 1;
      if (attempt != prog.final_attempt())
        error($sformatf("%s finished at attempt %0d, expected %0d", prog.describe(), attempt,
                        prog.final_attempt()));
      issued_completions[prog.channel].push_back(prog);
      schedule_release(prog.channel, prog.units(), status_at, status_at + RELEASE_LAG);
    endfunction

    // Completion side: returns the program the completion belongs to
    function psb_program completion_taken(logic [31:0] data);
      int channel;
      psb_program prog;
      completions_seen++;
      channel = int'(data[30:28]);
      if (issued_completions[channel].size() > 0 &&
          issued_completions[channel][0].completion_word()[31:0] == data) begin
        prog = issued_completions[channel].pop_front();
      end else begin
        prog = null;
        foreach (rejected_completions[i])
          if (rejected_completions[i].completion_word()[31:0] == data) begin
            prog = rejected_completions[i];
            rejected_completions.delete(i);
            break;
          end
      end
      if (prog == null) begin
        if (issued_completions[channel].size() > 0 &&
            (issued_completions[channel][0].completion_word()[31:0] ^ data) == 32'h8000_0000)
          error($sformatf("completion %08h of %s has fail %0b for its status %02h (completion fail field: FAIL, or WP# at 0)",
                          data, issued_completions[channel][0].describe(), data[31], data[23:16]));
        else if (issued_completions[channel].size() > 0)
          error($sformatf("completion %08h does not match; next on channel %0d is %08h from %s",
                          data, channel, issued_completions[channel][0].completion_word()[31:0],
                          issued_completions[channel][0].describe()));
        else
          error($sformatf("completion %08h matches no program that has finished", data));
        return null;
      end
      prog.completed = 1;
      prog.completion_cycle = cycle;
      last_completion = prog;
      outstanding--;
      return prog;
    endfunction
  endclass

  psb_model model;

endpackage
