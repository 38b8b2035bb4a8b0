`timescale 1ns/1ps

module laumontite_psb_tb;

  import psb_pkg::*;
  import psb_ref_model::*;

  // Clocks and resets
  real core_period_ns;
  logic core_clk;
  logic apb_clk;
  logic core_rst_n;
  logic apb_rst_n;
  longint apb_cycle;

  // Host ports
  logic host_wr_valid;
  logic host_wr_ready;
  logic [255:0] host_wr_data;
  logic [15:0] host_wr_tag;
  logic host_desc_valid;
  logic host_desc_ready;
  logic [63:0] host_desc_data;
  logic host_cpl_valid;
  logic host_cpl_ready;
  logic [31:0] host_cpl_data;

  // APB
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  // Channels
  logic ch_cmd_valid [CHANNELS];
  logic ch_cmd_ready [CHANNELS];
  logic [47:0] ch_cmd [CHANNELS];
  logic ch_data_valid [CHANNELS];
  logic ch_data_ready [CHANNELS];
  logic [31:0] ch_data [CHANNELS];
  logic ch_status_valid [CHANNELS];
  logic [7:0] ch_status [CHANNELS];

  // Test
  logic scan_en;
  logic test_mode;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  string test_name;
  longint unsigned seed;
  longint watchdog_cycles;
  longint run_start_cycle;
  bit bench_running;

  // Core clock from +period_ns, APB clock at 10 ns with its own phase
  initial begin
    real high;
    real low;
    core_clk = 0;
    core_period_ns = 0.941;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    high = real'($rtoi(core_period_ns * 500.0)) / 1000.0;
    low = core_period_ns - high;
    #0.25;
    forever begin
      #(low);
      if (model != null)
        model.cycle++;
      core_clk = 1;
      #(high);
      core_clk = 0;
    end
  end

  initial begin
    apb_clk = 0;
    apb_cycle = 0;
    #3.37;
    forever begin
      apb_cycle++;
      apb_clk = 1;
      #5.0;
      apb_clk = 0;
      #5.0;
    end
  end

`define PSB_CHANNEL(n) \
    .ch``n``_cmd_valid    (ch_cmd_valid[n]), \
    .ch``n``_cmd_ready    (ch_cmd_ready[n]), \
    .ch``n``_cmd          (ch_cmd[n]), \
    .ch``n``_data_valid   (ch_data_valid[n]), \
    .ch``n``_data_ready   (ch_data_ready[n]), \
    .ch``n``_data         (ch_data[n]), \
    .ch``n``_status_valid (ch_status_valid[n]), \
    .ch``n``_status       (ch_status[n]),

  laumontite_psb dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .apb_clk         (apb_clk),
    .apb_rst_n       (apb_rst_n),
    .host_wr_valid   (host_wr_valid),
    .host_wr_ready   (host_wr_ready),
    .host_wr_data    (host_wr_data),
    .host_wr_tag     (host_wr_tag),
    .host_desc_valid (host_desc_valid),
    .host_desc_ready (host_desc_ready),
    .host_desc_data  (host_desc_data),
    .host_cpl_valid  (host_cpl_valid),
    .host_cpl_ready  (host_cpl_ready),
    .host_cpl_data   (host_cpl_data),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    `PSB_CHANNEL(0)
    `PSB_CHANNEL(1)
    `PSB_CHANNEL(2)
    `PSB_CHANNEL(3)
    `PSB_CHANNEL(4)
    `PSB_CHANNEL(5)
    `PSB_CHANNEL(6)
    `PSB_CHANNEL(7)
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

`undef PSB_CHANNEL

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    psb_channel_model #(.CHANNEL(c)) u_controller (
      .clk          (core_clk),
      .rst_n        (core_rst_n),
      .cmd_valid    (ch_cmd_valid[c]),
      .cmd_ready    (ch_cmd_ready[c]),
      .cmd          (ch_cmd[c]),
      .data_valid   (ch_data_valid[c]),
      .data_ready   (ch_data_ready[c]),
      .data         (ch_data[c]),
      .status_valid (ch_status_valid[c]),
      .status       (ch_status[c])
    );
  end

  // Edges since the last change of each reset, as the port rules count them
  int core_low_edges;
  int core_high_edges;
  int apb_low_edges;
  int apb_high_edges;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_low_edges <= core_low_edges + 1;
      core_high_edges <= 0;
    end else begin
      core_high_edges <= core_high_edges + 1;
      core_low_edges <= 0;
    end
  end

  always @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      apb_low_edges <= apb_low_edges + 1;
      apb_high_edges <= 0;
    end else begin
      apb_high_edges <= apb_high_edges + 1;
      apb_low_edges <= 0;
    end
  end

  function automatic bit core_in_reset(int enter_edges, int leave_edges);
    if (!core_rst_n)
      return core_low_edges + 1 >= enter_edges;
    return core_high_edges + 1 <= leave_edges;
  endfunction

  // The logic starts in any state, so completions count only once the first reset has reached it
  bit core_reset_reached;

  always @(posedge core_clk) begin
    if (core_in_reset(3, 0))
      core_reset_reached <= 1;
  end

  // Outputs quiet in reset, known out of it
  always @(posedge core_clk) begin
    if (model != null && bench_running) begin
      if (core_in_reset(3, 4)) begin
        if (host_wr_ready !== 1'b0)
          model.error($sformatf("host_wr_ready is %b while the core is in reset", host_wr_ready));
        if (host_desc_ready !== 1'b0)
          model.error($sformatf("host_desc_ready is %b while the core is in reset", host_desc_ready));
        if (host_cpl_valid !== 1'b0)
          model.error($sformatf("host_cpl_valid is %b while the core is in reset", host_cpl_valid));
      end else if (core_rst_n) begin
        if ($isunknown(host_wr_ready) || $isunknown(host_desc_ready) || $isunknown(host_cpl_valid))
          model.error("a host handshake output is unknown after reset");
      end
      for (int c = 0; c < CHANNELS; c++) begin
        if (core_in_reset(4, 5)) begin
          if (ch_cmd_valid[c] !== 1'b0 || ch_data_valid[c] !== 1'b0)
            model.error($sformatf("channel %0d valid is high or unknown while the core is in reset", c));
        end
      end
      if (core_rst_n && core_high_edges + 1 == 8 && host_desc_ready !== 1'b1)
        model.error("host_desc_ready is not high 8 edges after core_rst_n rose");
    end
  end

  always @(posedge apb_clk) begin
    if (model != null && bench_running) begin
      if ((!apb_rst_n && apb_low_edges + 1 >= 2) || (apb_rst_n && apb_high_edges + 1 <= 2)) begin
        if (apb_pready !== 1'b0)
          model.error($sformatf("apb_pready is %b while the APB bridge is in reset", apb_pready));
      end else if (apb_rst_n && ($isunknown(apb_pready) || (apb_pready === 1'b1 && $isunknown(apb_pslverr)))) begin
        model.error("apb_pready or apb_pslverr is unknown after reset");
      end
    end
  end

  // Host writer
  function automatic bit writer_may_offer(psb_program prog);
    if (model.host.write_pause || model.host.write_budget == 0)
      return 0;
    if (model.head_unit == 0 && model.head_beat == 0 && model.host.beat_wait >= 0) begin
      if (prog.desc_cycle < 0)
        return 0;
      if (model.cycle + 1 - prog.desc_cycle < model.host.beat_wait)
        return 0;
    end
    if (!(host_wr_valid && !host_wr_ready) && model.rng.chance(model.host.beat_gap_permille))
      return 0;
    return 1;
  endfunction

  // Descriptor poster
  function automatic bit poster_may_offer();
    int index;
    int remaining;
    psb_program previous;
    index = model.posted;
    if (model.host.descriptor_pause || index >= model.programs.size())
      return 0;
    if (index - model.head_program >= model.host.descriptor_ahead)
      return 0;
    if (model.host.descriptor_lead_beats >= 0 && index > 0 && model.head_program < index) begin
      if (model.head_program != index - 1)
        return 0;
      previous = model.programs[index - 1];
      remaining = previous.beats() - model.beat_global_index();
      if (remaining > model.host.descriptor_lead_beats)
        return 0;
    end
    return 1;
  endfunction

  // One block for both host inputs, so that the model sees them in a fixed order
  always @(posedge core_clk) begin
    psb_program prog;
    if (model == null || !bench_running) begin
      host_wr_valid <= 0;
      host_desc_valid <= 0;
    end else begin
      if (host_desc_valid && host_desc_ready === 1'b1) begin
        model.descriptor_accepted(model.posted);
        model.posted++;
      end
      model.ingress_edge(host_wr_valid, host_wr_ready === 1'b1);
      if (host_wr_valid && host_wr_ready === 1'b1 && model.host.write_budget > 0)
        model.host.write_budget--;

      prog = model.head();
      if (prog != null && writer_may_offer(prog)) begin
        host_wr_valid <= 1;
        host_wr_data <= prog.beat_data(model.head_unit, model.head_beat);
        host_wr_tag <= prog.beat_tag(model.beat_global_index());
      end else begin
        host_wr_valid <= 0;
      end

      if (poster_may_offer()) begin
        host_desc_valid <= 1;
        host_desc_data <= model.programs[model.posted].descriptor();
      end else begin
        host_desc_valid <= 0;
      end
    end
  end

  // Completion receiver
  logic cpl_stalled;
  logic [31:0] cpl_stalled_data;
  longint cpl_valid_since;
  int worst_completion_latency;
  bit enforce_completion_latency;

  always @(posedge core_clk) begin
    psb_program prog;
    longint rise;
    if (model == null || !bench_running) begin
      host_cpl_ready <= 0;
      cpl_stalled <= 0;
      cpl_valid_since <= -1;
    end else if (core_reset_reached) begin
      if (cpl_stalled && !core_in_reset(1, 0) && !(host_cpl_valid === 1'b1 && host_cpl_data === cpl_stalled_data))
        model.error("host_cpl valid fell or data changed while stalled");
      if (host_cpl_valid === 1'b1 && $isunknown(host_cpl_data))
        model.error("host_cpl_data has unknown bits while valid");
      if (host_cpl_valid === 1'b1 && cpl_valid_since < 0)
        cpl_valid_since <= model.cycle;
      if (host_cpl_valid === 1'b1 && host_cpl_ready) begin
        rise = cpl_valid_since >= 0 ? cpl_valid_since : model.cycle;
        prog = model.completion_taken(host_cpl_data);
        if (prog != null)
          prog.completion_valid_cycle = rise;
        if (prog != null && !prog.rejected() && prog.status_cycle >= 0) begin
          if (rise - prog.status_cycle > worst_completion_latency)
            worst_completion_latency = int'(rise - prog.status_cycle);
          if (enforce_completion_latency && rise - prog.status_cycle > 16)
            model.error($sformatf("%s: host_cpl_valid rose %0d cycles after its status (P5)",
                                  prog.describe(), rise - prog.status_cycle));
        end
        cpl_valid_since <= -1;
      end
      cpl_stalled <= host_cpl_valid === 1'b1 && !host_cpl_ready;
      cpl_stalled_data <= host_cpl_data;
      host_cpl_ready <= !model.host.completion_hold && model.rng.chance(model.host.completion_ready_permille);
    end
  end

  // APB master
  longint apb_worst_cycles;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data, output bit error, output bit aborted,
                            input int bound = 12);
    longint start;
    int waited;
    aborted = 0;
    error = 0;
    read_data = '0;
    @(posedge apb_clk);
    apb_psel <= 1;
    apb_penable <= 0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= write_data;
    @(posedge apb_clk);
    start = apb_cycle;
    apb_penable <= 1;
    waited = 0;
    forever begin
      @(posedge apb_clk);
      waited++;
      if (!apb_rst_n) begin
        aborted = 1;
        break;
      end
      if (apb_pready === 1'b1)
        break;
      if (waited > 64) begin
        model.error($sformatf("APB access to %03h has no pready after 64 cycles", address));
        aborted = 1;
        break;
      end
    end
    if (!aborted) begin
      read_data = apb_prdata;
      error = apb_pslverr === 1'b1;
      if (apb_pslverr !== 1'b0 && apb_pslverr !== 1'b1)
        model.error($sformatf("apb_pslverr unknown at the end of the access to %03h", address));
      if (!write && !error && $isunknown(apb_prdata))
        model.error($sformatf("apb_prdata unknown for a read of %03h", address));
      if (waited + 1 > apb_worst_cycles)
        apb_worst_cycles = waited + 1;
      if (waited + 1 > bound)
        model.error($sformatf("APB access to %03h took %0d cycles from psel (P8 allows %0d)", address,
                              waited + 1, bound));
    end
    apb_psel <= 0;
    apb_penable <= 0;
  endtask

  function automatic bit expected_write_error(logic [11:0] address, logic [31:0] value);
    int channel;
    if (address[1:0] != 0)
      return 1;
    if (address == REG_RETRY_LIMIT || address == REG_RETRY_STRIDE)
      return 0;
    if (address == REG_PLANE_BIT)
      return value[4:0] > 23;
    if (address >= REG_RESERVE && address < REG_RESERVE + 4 * CHANNELS) begin
      channel = int'(address - REG_RESERVE) / 4;
      return !model.cfg.reserve_accepts(channel, value[4:0]);
    end
    return 1;
  endfunction

  function automatic void mirror_write(logic [11:0] address, logic [31:0] value);
    if (address == REG_RETRY_LIMIT)
      model.cfg.retry_limit = value[3:0];
    else if (address == REG_RETRY_STRIDE)
      model.cfg.retry_stride = value[22:0];
    else if (address == REG_PLANE_BIT)
      model.cfg.plane_bit = value[4:0];
    else if (address >= REG_RESERVE && address < REG_RESERVE + 4 * CHANNELS)
      model.cfg.reserve[int'(address - REG_RESERVE) / 4] = value[4:0];
  endfunction

  // Value a configuration register reads back as the bench wrote it
  function automatic logic [31:0] config_value(logic [11:0] address);
    if (address == REG_ID)
      return ID_VALUE;
    if (address == REG_RETRY_LIMIT)
      return 32'(model.cfg.retry_limit);
    if (address == REG_RETRY_STRIDE)
      return 32'(model.cfg.retry_stride);
    if (address == REG_PLANE_BIT)
      return 32'(model.cfg.plane_bit);
    return 32'(model.cfg.reserve[int'(address - REG_RESERVE) / 4]);
  endfunction

  task automatic reg_write(logic [11:0] address, logic [31:0] value);
    logic [31:0] read_data;
    bit error;
    bit aborted;
    bit expected;
    expected = expected_write_error(address, value);
    apb_access(1, address, value, read_data, error, aborted);
    if (aborted)
      return;
    if (error != expected)
      model.error($sformatf("APB write %08h to %03h ended with pslverr %0b, expected %0b", value, address,
                            error, expected));
    if (!error)
      mirror_write(address, value);
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] value, input bit expect_error = 0);
    bit error;
    bit aborted;
    apb_access(0, address, 0, value, error, aborted);
    if (!aborted && error != expect_error)
      model.error($sformatf("APB read of %03h ended with pslverr %0b, expected %0b", address, error,
                            expect_error));
  endtask

  task automatic reg_check(logic [11:0] address, logic [31:0] expected, string what = "");
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected)
      model.error($sformatf("register %03h %s reads %08h, expected %08h", address, what, value, expected));
  endtask

  task automatic config_check();
    reg_check(REG_ID, ID_VALUE, "ID");
    reg_check(REG_RETRY_LIMIT, config_value(REG_RETRY_LIMIT), "RETRY_LIMIT");
    reg_check(REG_RETRY_STRIDE, config_value(REG_RETRY_STRIDE), "RETRY_STRIDE");
    reg_check(REG_PLANE_BIT, config_value(REG_PLANE_BIT), "PLANE_BIT");
    for (int c = 0; c < CHANNELS; c++)
      reg_check(REG_RESERVE + 12'(4 * c), config_value(REG_RESERVE + 12'(4 * c)), $sformatf("RESERVE_%0d", c));
  endtask

  // Bench control
  task automatic core_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic apb_cycles(int count);
    repeat (count) @(negedge apb_clk);
  endtask

  task automatic start_bench();
    core_rst_n = 0;
    apb_rst_n = 0;
    bench_running = 1;
    apb_cycles(3);
    #0.37;
    core_rst_n = 1;
    #1.13;
    apb_rst_n = 1;
    core_cycles(12);
    apb_cycles(3);
    run_start_cycle = model.cycle;
  endtask

  task automatic wait_until_idle(longint limit_cycles, string what);
    longint start;
    start = model.cycle;
    while (model.outstanding > 0) begin
      core_cycles(64);
      if (model.cycle - start > limit_cycles) begin
        model.error($sformatf("%s: %0d programs still outstanding after %0d cycles", what, model.outstanding,
                              limit_cycles));
        break;
      end
    end
    core_cycles(8);
  endtask

  task automatic check_all_released();
    logic [31:0] value;
    for (int c = 0; c < CHANNELS; c++)
      reg_check(REG_HELD + 12'(4 * c), 0, $sformatf("HELD_%0d", c));
    reg_check(REG_QUEUE_LEVELS, 0, "QUEUE_LEVELS");
    if (model.last_completion != null) begin
      reg_check(REG_LAST_CPL_LO, model.last_completion.completion_word()[31:0], "LAST_CPL_LO");
      reg_check(REG_LAST_CPL_HI, model.last_completion.completion_word()[63:32], "LAST_CPL_HI");
    end
  endtask

  task automatic set_all_channels(int cmd_permille, int data_permille, int delay_min, int delay_max);
    for (int c = 0; c < CHANNELS; c++) begin
      model.channel_knobs[c].cmd_ready_permille = cmd_permille;
      model.channel_knobs[c].data_ready_permille = data_permille;
      model.channel_knobs[c].status_delay_min = delay_min;
      model.channel_knobs[c].status_delay_max = delay_max;
    end
  endtask

  function automatic void report_latencies();
    int worst_data;
    int worst_retry;
    worst_data = 0;
    worst_retry = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (model.worst_setup_to_data[c] > worst_data)
        worst_data = model.worst_setup_to_data[c];
      if (model.worst_retry_to_setup[c] > worst_retry)
        worst_retry = model.worst_retry_to_setup[c];
    end
    $display("latency: 80h to first data %0d, failing status to re-issued 80h %0d, status to completion %0d, APB %0d cycles",
             worst_data, worst_retry, worst_completion_latency, apb_worst_cycles);
  endfunction

  // Statuses that arrive with no 10h outstanding at the pins
  bit confirm_outstanding [CHANNELS];
  int unexpected_status [CHANNELS];

  always @(posedge core_clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (!core_rst_n) begin
        confirm_outstanding[c] = 0;
      end else begin
        if (ch_status_valid[c] === 1'b1) begin
          if (confirm_outstanding[c])
            confirm_outstanding[c] = 0;
          else
            unexpected_status[c]++;
        end
        if (ch_cmd_valid[c] === 1'b1 && ch_cmd_ready[c] === 1'b1 && ch_cmd[c][47:40] == OPCODE_CONFIRM_LAST)
          confirm_outstanding[c] = 1;
      end
    end
  end

  function automatic void check_statuses();
    for (int c = 0; c < CHANNELS; c++)
      if (unexpected_status[c] != model.strays_sent[c])
        model.error($sformatf("channel %0d saw %0d statuses with no 10h outstanding, %0d of them deliberate", c,
                              unexpected_status[c], model.strays_sent[c]));
  endfunction

  // A beat taken while the bench expects the port closed
  bit expect_write_closed;

  always @(posedge core_clk) begin
    if (model != null && expect_write_closed && host_wr_valid && host_wr_ready === 1'b1)
      model.error("host_wr took a beat with no descriptor available for it");
  end

  // Helpers for runs
  function automatic int unsigned random_fail_mask(int permille);
    int unsigned mask;
    mask = 0;
    for (int n = 0; n < 16; n++)
      if (model.rng.chance(permille))
        mask |= 1 << n;
    return mask;
  endfunction

  function automatic void expect_true(bit condition, string message);
    if (!condition)
      model.error(message);
  endfunction

  task automatic wait_program(psb_program prog, longint limit_cycles);
    longint start;
    start = model.cycle;
    while (!prog.completed && model.cycle - start < limit_cycles)
      core_cycles(16);
    expect_true(prog.completed, $sformatf("%s did not complete within %0d cycles", prog.describe(),
                                             limit_cycles));
  endtask

  task automatic wait_status(psb_program prog, longint limit_cycles);
    longint start;
    start = model.cycle;
    while (!prog.issued_done && model.cycle - start < limit_cycles)
      core_cycles(1);
    expect_true(prog.issued_done, $sformatf("%s got no final status within %0d cycles",
                                               prog.describe(), limit_cycles));
  endtask

  task automatic wait_confirm(psb_program prog, int attempts, longint limit_cycles);
    longint start;
    start = model.cycle;
    while (prog.attempts_seen < attempts && model.cycle - start < limit_cycles)
      core_cycles(1);
    expect_true(prog.attempts_seen >= attempts, $sformatf("%s did not reach 10h of attempt %0d",
                                                             prog.describe(), attempts - 1));
  endtask

  function automatic void check_dispatch(psb_program prog, int bound, string rule);
    longint latency;
    latency = prog.setup_valid_cycle - prog.last_beat_cycle;
    $display("%s: 80h valid %0d cycles after its last beat", prog.describe(), latency);
    if (prog.setup_valid_cycle < 0 || prog.last_beat_cycle < 0 || latency > bound)
      model.error($sformatf("%s: first 80h valid %0d cycles after the last beat (%s allows %0d)",
                            prog.describe(), latency, rule, bound));
  endfunction

  function automatic void check_completion_word(psb_program prog, logic [31:0] low, logic [31:0] high);
    logic [63:0] expected;
    expected = prog.completion_word();
    if (low !== expected[31:0] || high !== expected[63:32])
      model.error($sformatf("%s: completion word %08h_%08h, expected %08h_%08h", prog.describe(), high,
                            low, expected[63:32], expected[31:0]));
  endfunction

  task automatic check_last_completion(psb_program prog);
    logic [31:0] low;
    logic [31:0] high;
    expect_true(model.last_completion == prog, $sformatf("%s is not the last completion", prog.describe()));
    reg_read(REG_LAST_CPL_LO, low);
    reg_read(REG_LAST_CPL_HI, high);
    check_completion_word(prog, low, high);
  endtask

  task automatic core_reset_pulse(int low_cycles);
    @(negedge core_clk);
    #0.21;
    core_rst_n = 0;
    repeat (3) @(posedge core_clk);
    @(negedge core_clk);
    model.core_reset();
    for (int c = 0; c < CHANNELS; c++)
      model.channel_knobs[c] = new();
    core_cycles(low_cycles);
    #0.33;
    core_rst_n = 1;
  endtask

  // Sustained workload
  task automatic run_workload();
    int rounds;
    int order [CHANNELS];
    int pick;
    int swap;
    longint offered;
    watchdog_cycles = 120000;
    rounds = 3;
    void'($value$plusargs("rounds=%d", rounds));
    set_all_channels(900, 960, 16, 160);
    model.host.completion_ready_permille = 950;
    model.host.descriptor_ahead = 8;
    model.clear_figures();
    for (int r = 0; r < rounds; r++) begin
      for (int c = 0; c < CHANNELS; c++)
        order[c] = c;
      for (int c = CHANNELS - 1; c > 0; c--) begin
        pick = model.rng.range(0, c);
        swap = order[c];
        order[c] = order[pick];
        order[pick] = swap;
      end
      for (int c = 0; c < CHANNELS; c++)
        void'(model.add_random(order[c], model.serial_next % 16 == 0 ? 1 : 0));
    end
    wait_until_idle(100000, "workload");
    check_all_released();
    check_statuses();
    if (model.reserved_losses != 0)
      model.error($sformatf("%0d reserved slots lost", model.reserved_losses));
    offered = model.offered_counted;
    $display("ingress: %0d beats offered with a slot free, %0d of them taken; %0d units refused with a slot free",
             offered, model.accepted_counted, model.refused_units);
    $display("FIGURE ingress_permille %0d", offered > 0 ? model.accepted_counted * 1000 / offered : 0);
    $display("FIGURE reserved_slot_losses %0d", model.reserved_losses);
    $display("FIGURE cycles %0d", model.cycle - run_start_cycle);
  endtask

  // Order of words, commands and completions
  task automatic run_ordering();
    psb_program page;
    psb_program held [3];
    psb_program random_ready;
    psb_program die_zero;
    psb_program die_three;
    psb_program data_stall;
    psb_program setup_stall;
    int queued;
    logic [31:0] levels;
    watchdog_cycles = 60000;

    // DR-01 page with ready high, DR-05 held completions, then the rest
    page = model.add(0, 4'h2, 2'b01, 24'h01_2345);
    for (int i = 0; i < 3; i++)
      held[i] = model.add(5, 4'(i), 2'b01, 24'h00_0400 + 24'(i));
    random_ready = model.add(1, 4'h5, 2'b11, 24'h00_7777);
    model.channel_knobs[1].cmd_ready_permille = 300;
    model.channel_knobs[1].data_ready_permille = 700;
    die_zero = model.add(2, 4'h0, 2'b01, 24'h00_3300);
    die_three = model.add(2, 4'h3, 2'b01, 24'h00_3300);
    data_stall = model.add(3, 4'h1, 2'b11, 24'h00_0a00);
    model.channel_knobs[3].stall_data_at_word = WORDS_PER_PLANE - 2;
    model.channel_knobs[3].stall_data_cycles = 24;
    model.channel_knobs[3].stall_data_times = 2;
    setup_stall = model.add(4, 4'h9, 2'b10, 24'h00_0b00);
    model.channel_knobs[4].stall_setup_cycles = 30;
    model.host.descriptor_ahead = 16;

    wait_program(page, 8000);
    model.host.completion_hold = 1;
    expect_true(model.last_word_cycle[0] - model.first_word_cycle[0] == WORDS_PER_PLANE - 1,
                $sformatf("channel 0 sent 4096 words in %0d cycles with ready high",
                          model.last_word_cycle[0] - model.first_word_cycle[0] + 1));
    expect_true(page.completion_valid_cycle - page.status_cycle <= 16,
                $sformatf("single completion rose %0d cycles after its status (P5)",
                          page.completion_valid_cycle - page.status_cycle));
    $display("page: 4096 words in %0d cycles, completion %0d cycles after status",
             model.last_word_cycle[0] - model.first_word_cycle[0] + 1, page.completion_valid_cycle - page.status_cycle);

    for (int i = 0; i < 3; i++)
      wait_status(held[i], 20000);
    core_cycles(40);
    queued = 0;
    for (int c = 0; c < CHANNELS; c++)
      queued += model.issued_completions[c].size();
    reg_read(REG_QUEUE_LEVELS, levels);
    expect_true(levels[24:16] == 9'(queued) && levels[8:0] == 0,
                $sformatf("QUEUE_LEVELS %08h with %0d completions held back", levels, queued));
    expect_true(host_cpl_valid === 1'b1, "no completion offered while the host holds ready low");
    model.host.completion_hold = 0;
    wait_until_idle(30000, "ordering");
    for (int i = 0; i < 3; i++)
      expect_true(held[i].completed, "held completion missing");
    for (int i = 1; i < 3; i++)
      expect_true(held[i].completion_cycle > held[i - 1].completion_cycle, "held completions out of order");
    check_all_released();
    check_statuses();
  endtask

  // Retry up to and past the limit, row arithmetic
  task automatic run_retry();
    psb_program example;
    psb_program upto;
    psb_program past;
    psb_program wrap;
    psb_program stride_one [2];
    psb_program past_one;
    psb_program top_bit;
    psb_program top_bit_pass;
    watchdog_cycles = 100000;

    // Worked example in the row arithmetic section
    expect_true(attempt_row(24'h00_0200, 0, 0, 8, 'h100) == 24'h00_0200 &&
                attempt_row(24'h00_0200, 0, 1, 8, 'h100) == 24'h00_0300 &&
                attempt_row(24'h00_0200, 1, 0, 8, 'h100) == 24'h00_0400 &&
                attempt_row(24'h00_0200, 1, 1, 8, 'h100) == 24'h00_0500 &&
                attempt_row(24'h00_0200, 1, 0, 8, 1) == 24'h00_0201 &&
                attempt_row(24'h00_0200, 1, 1, 8, 1) == 24'h00_0301,
                "reference model disagrees with the worked example");

    // Limit 3, stride 100h, plane bit 8
    example = model.add(0, 4'h4, 2'b11, 24'h00_0200, 'b1);
    upto = model.add(1, 4'h1, 2'b01, 24'h12_3456, 'b0111);
    past = model.add(2, 4'h2, 2'b10, 24'h65_4321, 'b1111);
    wrap = model.add(3, 4'hf, 2'b01, 24'hff_ffff, 'b1);
    for (int c = 4; c < CHANNELS; c++)
      void'(model.add(c, 4'(c), c % 2 ? 2'b10 : 2'b01, 24'(c * 'h10101), c % 2 ? 'b1111 : 'b0111));
    model.channel_knobs[1].enforce_timing = 1;
    wait_until_idle(30000, "retry at the default limit");
    expect_true(example.completion_word()[55:32] == 24'h00_0400, "worked example final row is not 000400h");
    expect_true(upto.completion_word()[27:24] == 3 && !upto.completion_word()[31] &&
                past.completion_word()[27:24] == 3 && past.completion_word()[31],
                "reference model retry counts of the limit cases");
    check_last_completion(model.last_completion);

    // Limit 1, stride 1
    reg_write(REG_RETRY_LIMIT, 1);
    reg_write(REG_RETRY_STRIDE, 1);
    stride_one[0] = model.add(4, 4'h0, 2'b01, 24'h00_0200, 'b1);
    stride_one[1] = model.add(5, 4'h0, 2'b10, 24'h00_0200, 'b1);
    past_one = model.add(6, 4'h6, 2'b01, 24'h00_1000, 'b11);
    for (int c = 0; c < 4; c++)
      void'(model.add(c, 4'(c), 2'b01, 24'(c * 'h2001), 'b11));
    void'(model.add(7, 4'h7, 2'b10, 24'h00_7000, 'b10));
    wait_until_idle(20000, "retry at limit 1");
    expect_true(stride_one[0].command(OPCODE_PROGRAM, 1, 0) == {8'h80, 4'h0, 12'h000, 24'h00_0201} &&
                stride_one[1].command(OPCODE_PROGRAM, 1, 0) == {8'h80, 4'h0, 12'h000, 24'h00_0301},
                "stride 1 rows differ from the worked example");

    // Limit 0, plane bit 23, stride that wraps
    reg_write(REG_RETRY_LIMIT, 0);
    reg_write(REG_PLANE_BIT, 23);
    reg_write(REG_RETRY_STRIDE, 32'hff_ffff);
    top_bit = model.add(7, 4'h7, 2'b11, 24'hff_ffff, 'b1);
    top_bit_pass = model.add(0, 4'h8, 2'b01, 24'h81_2345, 'b0);
    for (int c = 1; c < 7; c++)
      void'(model.add(c, 4'(c), 2'b10, 24'(c * 'h30303), 'b1));
    wait_until_idle(20000, "retry at limit 0");
    check_last_completion(model.last_completion);

    // Limit 1, plane bit 16, rows whose bits 17 and 18 differ
    reg_write(REG_RETRY_LIMIT, 1);
    reg_write(REG_PLANE_BIT, 16);
    reg_write(REG_RETRY_STRIDE, 'h2_0001);
    for (int c = 0; c < CHANNELS; c++)
      void'(model.add(c, 4'(c), c % 2 ? 2'b11 : 2'b01, c % 2 ? 24'h05_a5a5 : 24'h0a_5a5a, 'b1));
    wait_until_idle(30000, "retry at plane bit 16");
    check_last_completion(model.last_completion);
    config_check();
    check_all_released();
    check_statuses();
  endtask

  // Reservation bounds and a burst in retry-hold
  task automatic run_reservation();
    psb_program wide [2];
    psb_program burst [3];
    psb_program reserved [2];
    logic [31:0] value;
    longint blocked_since;
    watchdog_cycles = 120000;

    // Writes at and above the bound, and above the sum
    reg_write(REG_RESERVE + 0, RESERVE_LIMIT);
    reg_write(REG_RESERVE + 4, RESERVE_LIMIT);
    reg_write(REG_RESERVE + 4, SLOTS - RESERVE_LIMIT);
    reg_write(REG_RESERVE + 0, RESERVE_LIMIT + 1);
    reg_write(REG_RESERVE + 4, 31);
    if (2 * RESERVE_LIMIT <= SLOTS)
      $display("note: at %0d bank pairs two reservations at the bound fit, so the sum rule is not reachable",
               BANK_PAIRS);
    config_check();

    // Two-plane programs on both channels of partition 0 at the bound
    wide[0] = model.add(0, 4'h1, 2'b11, 24'h00_4000);
    wide[1] = model.add(1, 4'h2, 2'b11, 24'h00_5000);

    // Partition 1: channel 2 bursts while its first program waits in retry-hold
    reg_write(REG_RESERVE + 8, 4);
    reg_write(REG_RESERVE + 12, RESERVE_LIMIT);
    model.channel_knobs[2].hold_status = 1;
    burst[0] = model.add(2, 4'h3, 2'b01, 24'h00_6000, 'b1);
    burst[1] = model.add(2, 4'h3, 2'b01, 24'h00_6100);
    reserved[0] = model.add(3, 4'h4, 2'b01, 24'h00_7000);
    burst[2] = model.add(2, 4'h3, 2'b01, 24'h00_6200);
    reserved[1] = model.add(3, 4'h4, 2'b10, 24'h00_7100);
    model.host.descriptor_ahead = 8;

    wait_program(reserved[0], 12000);
    core_cycles(40);
    reg_check(REG_HELD + 8, SLOTS - RESERVE_LIMIT, "HELD_2 during the burst");
    reg_check(REG_HELD + 12, 0, "HELD_3 during the burst");
    reg_write(REG_RESERVE + 8, 2);
    blocked_since = model.cycle;
    core_cycles(300);
    expect_true(model.head() == burst[2] && model.head_unit == 0 && model.head_beat < GRANT_EVIDENCE_BEATS,
                "the burst took a slot reserved for channel 3");
    reg_check(REG_HELD + 8, SLOTS - RESERVE_LIMIT, "HELD_2 while the burst waits");
    expect_true(model.head() == burst[2] && host_wr_valid, "the burst's third program is not waiting at ingress");
    reg_write(REG_RESERVE + 8, 4);
    model.channel_knobs[2].hold_status = 0;
    wait_until_idle(30000, "reservation");
    expect_true(wide[0].completed && wide[1].completed, "two-plane programs at the bound did not complete");
    if (model.reserved_losses != 0 || model.grant_violations != 0)
      model.error($sformatf("%0d reserved slots lost, %0d grants against the rule", model.reserved_losses,
                            model.grant_violations));
    check_all_released();

    // Releases while a two-plane program streams
    replay_case("tests/cases/release_within_program.txt");
    check_statuses();
  endtask

  // Core reset alone, mid-page and in the status wait
  task automatic run_core_reset();
    psb_program mid_page;
    psb_program waiting;
    psb_program after [4];
    logic [31:0] levels;
    watchdog_cycles = 60000;

    reg_write(REG_RETRY_LIMIT, 5);
    reg_write(REG_RESERVE + 0, 6);
    model.host.descriptor_ahead = 40;
    model.channel_knobs[1].hold_status = 1;
    mid_page = model.add(0, 4'h1, 2'b11, 24'h00_1100);
    waiting = model.add(1, 4'h2, 2'b01, 24'h00_2200);
    for (int c = 2; c < CHANNELS; c++)
      void'(model.add_random(c));
    for (int c = 0; c < CHANNELS; c++)
      void'(model.add_random(c));
    for (int i = 0; i < 12; i++)
      void'(model.add(4, 4'h0, 2'b00, 24'(i)));
    wait_confirm(waiting, 1, 12000);
    core_cycles(10);
    expect_true(model.channel_knobs[1].hold_status && !waiting.issued_done, "channel 1 is not in its status wait");

    // Reset, with new traffic offered from the first cycle after it
    core_reset_pulse(20);
    model.host.beat_wait = -1;
    model.host.descriptor_ahead = 4;
    after[0] = model.add(0, 4'h5, 2'b01, 24'h00_3300);
    after[1] = model.add(1, 4'h6, 2'b10, 24'h00_4400);
    model.channel_knobs[1].stray_idle = 1;
    apb_cycles(5);
    reg_check(REG_LAST_CPL_LO, 0, "LAST_CPL_LO after the reset");
    reg_check(REG_LAST_CPL_HI, 0, "LAST_CPL_HI after the reset");
    config_check();
    wait_until_idle(20000, "after the first core reset");
    model.host.beat_wait = DESCRIPTOR_LEAD;
    config_check();
    check_all_released();

    // Second reset with completions held and descriptors queued
    model.host.completion_hold = 1;
    model.host.descriptor_ahead = 40;
    for (int c = 0; c < CHANNELS; c++)
      void'(model.add(c, 4'(c), 2'b01, 24'(c * 'h100)));
    for (int i = 0; i < 20; i++)
      void'(model.add(i % CHANNELS, 4'h0, 2'b00, 24'(i)));
    while (model.issued_completions[0].size() == 0 && model.cycle - run_start_cycle < 50000)
      core_cycles(16);
    core_cycles(30);
    expect_true(host_cpl_valid === 1'b1, "no completion waiting before the second reset");
    core_reset_pulse(6);
    model.host.completion_hold = 0;
    model.host.beat_wait = -1;
    after[2] = model.add(2, 4'h3, 2'b01, 24'h00_5500);
    core_cycles(10);
    expect_true(host_cpl_valid === 1'b0, "a completion from before the reset is offered after it");
    apb_cycles(5);
    reg_check(REG_LAST_CPL_LO, 0, "LAST_CPL_LO after the second reset");
    reg_check(REG_LAST_CPL_HI, 0, "LAST_CPL_HI after the second reset");
    after[3] = model.add(6, 4'h4, 2'b00, 24'h00_6600);
    wait_until_idle(20000, "after the second core reset");
    model.host.beat_wait = DESCRIPTOR_LEAD;
    reg_read(REG_QUEUE_LEVELS, levels);
    expect_true(levels == 0, $sformatf("QUEUE_LEVELS %08h after the second reset", levels));
    config_check();
    check_all_released();
    check_statuses();
  endtask

  // APB reset alone, and APB accesses across core resets
  task automatic run_apb_reset();
    logic [31:0] value;
    bit error;
    bit aborted;
    bit pulse_error;
    watchdog_cycles = 100000;

    reg_write(REG_RETRY_LIMIT, 2);
    reg_write(REG_RETRY_STRIDE, 'h37);
    reg_write(REG_PLANE_BIT, 9);
    reg_write(REG_RESERVE + 16, 6);
    reg_write(REG_RESERVE + 20, 2);
    set_all_channels(950, 950, 8, 40);
    for (int c = 0; c < CHANNELS; c++)
      void'(model.add(c, 4'(c), 2'b01, 24'(c * 'h1357), c == 3 ? 'b11 : 0));
    core_cycles(2500);

    // APB reset in the middle of a read
    fork
      apb_access(0, REG_RETRY_STRIDE, 0, value, error, aborted);
      begin
        repeat (2) @(posedge apb_clk);
        #3.1;
        apb_rst_n = 0;
      end
    join
    expect_true(aborted, "the read in progress was not cut by the APB reset");
    apb_cycles(3);
    @(posedge apb_clk);
    #2.7;
    apb_rst_n = 1;
    $display("apb_rst_n rises at %0.3f ns, APB cycle %0d", $realtime, apb_cycle);
    apb_access(0, REG_RETRY_LIMIT, 0, value, error, aborted);
    expect_true(!error && !aborted && value == 2, $sformatf("first read after the APB reset: %08h, pslverr %0b",
                                                            value, error));
    config_check();
    for (int c = 0; c < CHANNELS; c++)
      void'(model.add(c, 4'(c), 2'b10, 24'(c * 'h2468)));
    wait_until_idle(30000, "traffic across the APB reset");
    check_all_released();

    // Accesses during a core reset end with pslverr
    @(negedge core_clk);
    core_rst_n = 0;
    repeat (3) @(posedge core_clk);
    @(negedge core_clk);
    model.core_reset();
    apb_access(1, REG_RESERVE + 0, 2, value, error, aborted);
    expect_true(error, "a write during the core reset did not end with pslverr");
    apb_access(0, REG_RETRY_LIMIT, 0, value, error, aborted);
    expect_true(error, "a read during the core reset did not end with pslverr");
    @(posedge apb_clk);
    #1.9;
    core_rst_n = 1;

    // An access in the first cycle after the core reset ends
    apb_access(1, REG_RESERVE + 4, 5, value, error, aborted);
    if (!error)
      mirror_write(REG_RESERVE + 4, 5);
    $display("write in the first APB cycle after the core reset: pslverr %0b", error);
    config_check();

    // A core reset pulse inside a write
    fork
      apb_access(1, REG_RESERVE + 8, 7, value, pulse_error, aborted);
      begin
        @(posedge apb_clk);
        @(posedge apb_clk);
        #0.4;
        core_rst_n = 0;
        $display("core_rst_n low from %0.3f ns for 3 ns, inside the write of 7 to RESERVE_2", $realtime);
        #3.0;
        core_rst_n = 1;
      end
    join
    model.core_reset();
    mirror_write(REG_RESERVE + 4, 4);
    apb_cycles(6);
    $display("write overlapping a core reset pulse: pslverr %0b", pulse_error);
    config_check();

    // A long core reset inside a write
    fork
      apb_access(1, REG_RESERVE + 12, 6, value, pulse_error, aborted);
      begin
        @(posedge apb_clk);
        #0.2;
        core_rst_n = 0;
        $display("core_rst_n low from %0.3f ns for 40 ns, inside the write of 6 to RESERVE_3", $realtime);
        #40.0;
        core_rst_n = 1;
      end
    join
    model.core_reset();
    apb_cycles(6);
    $display("write overlapping a 40 ns core reset: pslverr %0b", pulse_error);
    config_check();

    apb_answer_sweep();

    // Traffic after both resets
    for (int c = 0; c < CHANNELS; c += 3)
      void'(model.add(c, 4'h1, 2'b01, 24'h00_0100));
    wait_until_idle(20000, "after the resets");
    check_all_released();
    check_statuses();
  endtask

  // Core reset after the core has answered a read. The bridge takes the answer two apb_clk
  // edges after it catches the acknowledge, and apb_pready rises at that edge, so a read
  // without reset gives the edge to count the offsets from.
  int apb_ready_edge;

  always @(posedge apb_pready) begin
    apb_ready_edge = int'(apb_cycle);
  end

  // Each fall is kept 5 ps off the apb_clk edge and off every core_clk rising edge. An
  // asynchronous reset in the same time step as a clock edge is a race in zero-delay
  // simulation, and the mutants' simulation was seen to take it a cycle late.
  function automatic bit on_core_rise(real at_ns);
    longint at_ps;
    longint period_ps;
    longint first_ps;
    period_ps = longint'($rtoi(core_period_ns * 1000.0 + 0.5));
    first_ps = 250 + period_ps - longint'($rtoi(core_period_ns * 500.0));
    at_ps = longint'($rtoi(at_ns * 1000.0 + 0.5));
    return ((at_ps - first_ps) % period_ps) == 0;
  endfunction

  task automatic apb_answer_sweep();
    logic [31:0] value;
    logic [31:0] expected;
    logic [11:0] address;
    bit error;
    bit aborted;
    int request_edge;
    int anchor;
    int misses;
    real offset;

    reg_write(REG_RETRY_STRIDE, 'h2a5);
    fork
      apb_access(0, REG_ID, 0, value, error, aborted);
      begin
        repeat (2) @(posedge apb_clk);
        request_edge = int'(apb_cycle);
      end
    join
    anchor = apb_ready_edge - 2 - request_edge;
    $display("the acknowledge reaches the bridge %0d apb_clk edges after the setup phase", anchor);
    expect_true(!error && value == ID_VALUE && anchor >= 1, "the read without reset failed");

    // Offsets from 5 ps to 20.005 ns in 250 ps steps, 3 ns low each time
    misses = 0;
    for (int step = 0; step <= 80; step++) begin
      offset = 0.005 + step * 0.25;
      for (int target = 0; target < 2; target++) begin
        address = target == 0 ? REG_ID : REG_RETRY_STRIDE;
        expected = config_value(address);
        fork
          apb_access(0, address, 0, value, error, aborted);
          begin
            repeat (2) @(posedge apb_clk);
            request_edge = int'(apb_cycle);
            repeat (anchor) @(posedge apb_clk);
            #(offset);
            if (on_core_rise($realtime))
              #0.001;
            core_rst_n = 0;
            #3.0;
            core_rst_n = 1;
          end
        join
        if (aborted || error || value !== expected) begin
          misses++;
          model.error($sformatf("read of %03h with core_rst_n low %0.3f ns after the acknowledge reached the bridge: %08h, pslverr %0b, expected %08h",
                                address, offset, value, error, expected));
        end
        if (apb_ready_edge != request_edge + anchor + 2)
          model.error($sformatf("apb_pready rose at APB edge %0d, not %0d, with the reset at %0.3f ns", apb_ready_edge,
                                request_edge + anchor + 2, offset));
        model.core_reset();
        apb_cycles(6);
        reg_write(REG_RETRY_STRIDE, 'h2a5);
      end
    end
    $display("%0d of 162 reads across a core reset did not end with their answer", misses);
    config_check();
  endtask

  // Queues full and empty, and bubbles at program boundaries
  task automatic run_queues();
    psb_program first [2];
    psb_program late;
    psb_program ahead [8];
    logic [31:0] levels;
    int accepted_before;
    int descriptors;
    int completions;
    longint quiet_since;
    int last_accepted;
    int bubbles;
    watchdog_cycles = 60000;

    // Completion queue fills with rejects, then the descriptor queue
    model.host.completion_hold = 1;
    model.host.descriptor_ahead = 100000;
    first[0] = model.add(0, 4'h1, 2'b01, 24'h00_0100);
    first[1] = model.add(1, 4'h2, 2'b10, 24'h00_0200);
    for (int i = 0; i < 600; i++)
      void'(model.add(i % CHANNELS, 4'(i), 2'b00, 24'(i * 'h111)));
    late = model.add(2, 4'h3, 2'b01, 24'h00_0300);
    model.host.beat_wait = -1;
    wait_status(first[0], 10000);
    wait_status(first[1], 10000);
    quiet_since = model.cycle;
    last_accepted = model.accepted_descriptors;
    while (model.cycle - quiet_since < 200) begin
      core_cycles(1);
      if (model.accepted_descriptors != last_accepted) begin
        last_accepted = model.accepted_descriptors;
        quiet_since = model.cycle;
      end
    end
    expect_write_closed = 1;
    core_cycles(50);
    expect_true(host_desc_ready === 1'b0, "host_desc_ready is high with both queues full");
    reg_read(REG_QUEUE_LEVELS, levels);
    descriptors = levels[8:0];
    completions = levels[24:16];
    $display("full: %0d descriptors accepted, QUEUE_LEVELS %0d descriptors and %0d completions", last_accepted,
             descriptors, completions);
    expect_true(descriptors >= 256 && descriptors <= 260, "descriptor queue level outside 256 to 260 when full");
    expect_true(completions >= 256, "completion queue holds fewer than 256");
    expect_true(descriptors + completions <= last_accepted && descriptors + completions >= last_accepted - 3,
                "queue levels do not add up to the descriptors accepted");
    expect_write_closed = 0;
    model.host.completion_hold = 0;
    model.host.beat_wait = DESCRIPTOR_LEAD;
    wait_until_idle(20000, "queue drain");
    expect_true(host_cpl_valid === 1'b0, "host_cpl_valid high with the completion queue empty");
    check_all_released();

    // No descriptor: the write port stays closed
    model.host.descriptor_pause = 1;
    model.host.beat_wait = -1;
    late = model.add(3, 4'h3, 2'b01, 24'h00_0400);
    expect_write_closed = 1;
    core_cycles(40);
    expect_write_closed = 0;
    model.host.descriptor_pause = 0;
    wait_program(late, 8000);
    model.host.beat_wait = DESCRIPTOR_LEAD;

    // DR-03: descriptors posted 20 and 1 cycles ahead of their first beat
    model.host.beat_wait = 0;
    model.host.descriptor_ahead = 2;
    model.host.descriptor_lead_beats = 20;
    for (int i = 0; i < 4; i++)
      ahead[i] = model.add(i + 2, 4'h1, 2'b01, 24'(i));
    for (int i = 0; i < 4; i++)
      wait_status(ahead[i], 10000);
    for (int i = 1; i < 4; i++) begin
      bubbles = int'(ahead[i].first_beat_cycle - ahead[i - 1].last_beat_cycle - 1);
      $display("descriptor 20 cycles ahead: %0d idle cycles before program %0d", bubbles, i);
      expect_true(ahead[i].first_beat_cycle - ahead[i].desc_cycle >= DESCRIPTOR_LEAD, "descriptor not 4 cycles ahead");
      expect_true(bubbles == 0, "ingress lost cycles at a program boundary with the descriptor 20 cycles ahead (P7)");
    end
    wait_until_idle(10000, "descriptors 20 ahead");
    model.host.descriptor_lead_beats = 1;
    for (int i = 4; i < 8; i++)
      ahead[i] = model.add(i - 4, 4'h2, 2'b10, 24'(i));
    wait_until_idle(10000, "descriptors 1 ahead");
    for (int i = 5; i < 8; i++)
      $display("descriptor %0d cycle ahead: %0d idle cycles before program %0d",
               ahead[i].first_beat_cycle - ahead[i].desc_cycle,
               ahead[i].first_beat_cycle - ahead[i - 1].last_beat_cycle - 1, i);
    model.host.descriptor_lead_beats = -1;
    model.host.beat_wait = DESCRIPTOR_LEAD;
    check_all_released();
    check_statuses();
  endtask

  // P1 to P6 without contention
  task automatic run_latency();
    psb_program single;
    psb_program retried;
    psb_program holder;
    psb_program second;
    psb_program waiter;
    longint released;
    longint reopened;
    watchdog_cycles = 60000;
    for (int c = 0; c < CHANNELS; c++)
      model.channel_knobs[c].enforce_timing = 1;
    enforce_completion_latency = 1;

    // P3, P4, P5 on one program alone
    single = model.add(0, 4'h3, 2'b01, 24'h00_0800);
    wait_program(single, 8000);
    check_dispatch(single, 16, "P3");
    $display("P5: completion %0d cycles after status", single.completion_valid_cycle - single.status_cycle);

    // P6 on a failing program
    retried = model.add(4, 4'h2, 2'b01, 24'h00_0900, 'b1);
    wait_program(retried, 12000);
    check_dispatch(retried, 16, "P3");

    // P2: channel 2 waits only for its own slots
    enforce_completion_latency = 0;
    reg_write(REG_RESERVE + 12, RESERVE_LIMIT);
    model.channel_knobs[2].hold_status = 1;
    holder = model.add(2, 4'h1, 2'b01, 24'h00_0a00);
    second = model.add(2, 4'h1, 2'b10, 24'h00_0b00);
    waiter = model.add(2, 4'h1, 2'b01, 24'h00_0c00);
    wait_confirm(holder, 1, 8000);
    core_cycles(100);
    expect_true(model.head() == waiter && model.head_unit == 0 && model.head_beat < GRANT_EVIDENCE_BEATS &&
                host_wr_ready === 1'b0, "the third program did not wait for slots");
    model.channel_knobs[2].hold_status = 0;
    wait_status(holder, 200);
    released = holder.status_cycle;
    reopened = -1;
    while (reopened < 0 && model.cycle - released < 100) begin
      @(posedge core_clk);
      if (host_wr_ready === 1'b1)
        reopened = model.cycle;
    end
    $display("P2: host_wr_ready high %0d cycles after the releasing status", reopened - released);
    expect_true(reopened >= 0 && reopened - released <= 10,
                $sformatf("host_wr_ready high %0d cycles after the releasing status (P2)", reopened - released));
    wait_until_idle(20000, "latency");
    check_all_released();
    check_statuses();
  endtask

  // Rejects, stray statuses and the register file
  task automatic run_errors();
    psb_program empty_mask;
    psb_program earlier;
    psb_program spoiled;
    psb_program after;
    psb_program stray;
    psb_program last;
    logic [31:0] value;
    watchdog_cycles = 60000;

    // Registers
    config_check();
    reg_check(REG_QUEUE_LEVELS, 0, "QUEUE_LEVELS");
    reg_check(REG_LAST_CPL_LO, 0, "LAST_CPL_LO");
    reg_check(REG_LAST_CPL_HI, 0, "LAST_CPL_HI");
    reg_write(REG_RETRY_LIMIT, 32'hffff_fffa);
    reg_write(REG_RETRY_STRIDE, 32'hffff_ffff);
    reg_write(REG_PLANE_BIT, 32'hffff_ff17);
    reg_write(REG_PLANE_BIT, 24);
    reg_write(REG_PLANE_BIT, 31);
    reg_write(REG_RESERVE + 28, 32'hffff_ffe3);
    config_check();
    reg_write(REG_ID, 0);
    reg_write(REG_HELD + 4, 3);
    reg_write(REG_LAST_CPL_LO, 1);
    reg_write(REG_LAST_CPL_HI, 1);
    reg_write(REG_QUEUE_LEVELS, 1);
    reg_write(REG_RETRY_LIMIT + 1, 7);
    reg_write(REG_RETRY_STRIDE + 2, 7);
    reg_write(12'h004, 7);
    reg_write(12'h070, 7);
    reg_write(12'hffc, 7);
    reg_read(12'h004, value, 1);
    reg_read(12'h03c + 12'h040, value, 1);
    reg_read(12'hffc, value, 1);
    reg_read(REG_ID + 2, value, 1);
    config_check();
    reg_write(REG_RETRY_LIMIT, 3);
    reg_write(REG_RETRY_STRIDE, 'h100);
    reg_write(REG_PLANE_BIT, 8);
    reg_write(REG_RESERVE + 28, 4);

    // In every partition a tag mismatch while other slots are held and read slowly. The
    // partitions hold 12, 8, 4 and 0 slots before it, so the rejected slot sets are disjoint
    // and a release into the wrong partition frees slots still in use.
    empty_mask = model.add(3, 4'h7, 2'b00, 24'h12_3456);
    model.channel_knobs[5].stray_idle = 1;
    core_cycles(20);
    for (int c = 0; c < CHANNELS; c++)
      model.channel_knobs[c].data_ready_permille = 400;
    void'(model.add(1, 4'h2, 2'b01, 24'h00_0100));
    earlier = model.add(0, 4'h1, 2'b11, 24'h00_1000);
    void'(model.add(3, 4'h2, 2'b10, 24'h00_0300));
    void'(model.add(2, 4'h1, 2'b01, 24'h00_1000));
    stray = model.add(5, 4'h5, 2'b01, 24'h00_5000, 'b1);
    for (int p = 0; p < PARTITIONS; p++) begin
      spoiled = model.add(2 * p, 4'h3, p % 2 ? 2'b10 : 2'b01, 24'h00_1100);
      model.spoil_tag(spoiled, BEATS_PER_UNIT * p + 40 + p);
    end
    for (int p = 0; p < PARTITIONS; p++)
      after = model.add(2 * p, 4'h4, 2'b10, 24'h00_1200);
    model.channel_knobs[5].stray_in_data = 1;
    model.channel_knobs[5].stray_with_confirm = 1;
    model.channel_knobs[5].double_status = 1;
    model.host.descriptor_ahead = 20;
    watchdog_cycles = 160000;
    wait_until_idle(60000, "rejects and strays");
    model.channel_knobs[5].double_status = 0;
    check_all_released();

    // Partition 1 full of written programs when a tag mismatch frees its slots, so a slot
    // freed in error is given to the next program while its data is still waiting
    for (int c = 0; c < CHANNELS; c++)
      model.channel_knobs[c].data_ready_permille = 1000;
    for (int i = 0; i < (SLOTS - 8) / 4; i++)
      void'(model.add(3 - i % 2, 4'(i), 2'b01, 24'(i * 'h40)));
    spoiled = model.add(2, 4'h3, 2'b11, 24'h00_2100);
    model.spoil_tag(spoiled, 7 * BEATS_PER_UNIT + 127);
    after = model.add(2, 4'h4, 2'b10, 24'h00_2200);
    wait_until_idle(40000, "partition 1 full");
    check_all_released();

    // The same with the mismatched program in the lowest slots, freed by the first two
    // programs. The two programs after it need every released slot and one more.
    for (int i = 0; i < SLOTS / 4; i++)
      void'(model.add(3 - i % 2, 4'(i), 2'b10, 24'(i * 'h80)));
    spoiled = model.add(2, 4'h3, 2'b11, 24'h00_3100);
    model.spoil_tag(spoiled, 7 * BEATS_PER_UNIT + 126);
    after = model.add(2, 4'h4, 2'b11, 24'h00_3200);
    void'(model.add(3, 4'h5, 2'b01, 24'h00_3300));
    wait_until_idle(40000, "partition 1 full, low slots");
    check_all_released();

    // Reject words as APB shows them
    last = model.add(6, 4'h9, 2'b01, 24'h00_abcd);
    model.spoil_tag(last, 3);
    wait_until_idle(4000, "tag reject");
    check_last_completion(last);
    last = model.add(7, 4'ha, 2'b00, 24'h98_7654);
    wait_until_idle(4000, "mask reject");
    check_last_completion(last);
    check_all_released();
    check_statuses();
  endtask

  // DR-04: each channel dispatches on its own
  task automatic run_dispatch();
    psb_program busy [2];
    psb_program other;
    psb_program busy_high [2];
    psb_program other_high;
    watchdog_cycles = 60000;
    model.host.descriptor_ahead = 8;
    busy[0] = model.add(0, 4'h1, 2'b01, 24'h00_0100);
    busy[1] = model.add(0, 4'h1, 2'b11, 24'h00_0200);
    other = model.add(1, 4'h2, 2'b11, 24'h00_0300);
    busy_high[0] = model.add(3, 4'h3, 2'b01, 24'h00_0400);
    busy_high[1] = model.add(3, 4'h3, 2'b11, 24'h00_0500);
    other_high = model.add(2, 4'h4, 2'b11, 24'h00_0600);
    for (int c = 4; c < CHANNELS; c++)
      void'(model.add(c, 4'h6, 2'b11, 24'(c * 'h100)));
    wait_until_idle(40000, "dispatch");
    check_dispatch(busy[0], 16, "P3");
    check_dispatch(other, 16, "P3");
    check_dispatch(busy_high[0], 16, "P3");
    check_dispatch(other_high, 16, "P3");
    expect_true(other.setup_valid_cycle < busy[0].status_cycle, "channel 1 waited for channel 0");
    expect_true(other_high.setup_valid_cycle < busy_high[0].status_cycle, "channel 2 waited for channel 3");
    check_all_released();
    check_statuses();
  endtask

  // Cases from the protocol models, one action a line
  function automatic logic [11:0] register_offset(string name);
    if (name == "RETRY_LIMIT")
      return REG_RETRY_LIMIT;
    if (name == "RETRY_STRIDE")
      return REG_RETRY_STRIDE;
    if (name == "PLANE_BIT")
      return REG_PLANE_BIT;
    if (name.substr(0, 7) == "RESERVE_")
      return REG_RESERVE + 12'(4 * name.substr(8, name.len() - 1).atoi());
    model.error($sformatf("model case names an unknown register %s", name));
    return 12'hffc;
  endfunction

  function automatic int unsigned number(string text);
    if (text.len() > 2 && text.substr(0, 1) == "0x")
      return text.substr(2, text.len() - 1).atohex();
    return text.atoi();
  endfunction

  function automatic psb_program program_of(int unsigned tag);
    foreach (model.programs[i])
      if (model.programs[i].tag == 16'(tag))
        return model.programs[i];
    model.error($sformatf("model case names tag %04h, which no descriptor posted", tag));
    return null;
  endfunction

  task automatic replay_case(string path);
    int file;
    string line;
    string words [6];
    int statuses;
    longint start;
    logic [31:0] value;
    bit error;
    bit aborted;
    bit expected;
    psb_program prog;
    logic [11:0] address;
    int channel;
    int other;
    int others;
    int strays;

    file = $fopen(path, "r");
    if (file == 0) begin
      model.error($sformatf("cannot read model case %s", path));
      return;
    end
    $display("model case %s", path);
    for (int c = 0; c < CHANNELS; c++)
      model.channel_knobs[c].hold_status = 1;
    model.host.write_budget = 0;
    model.host.descriptor_ahead = 64;
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      foreach (words[i])
        words[i] = "";
      void'($sscanf(line, "%s %s %s %s %s %s", words[0], words[1], words[2], words[3], words[4], words[5]));
      if (words[0].len() == 0 || words[0].substr(0, 0) == "#")
        continue;
      case (words[0])
        "apb_write": begin
          address = register_offset(words[1]);
          expected = expected_write_error(address, number(words[2]));
          if (expected != (words[3] == "pslverr"))
            model.error($sformatf("%s: the reference model expects pslverr %0b for %s", path, expected, line));
          apb_access(1, address, number(words[2]), value, error, aborted);
          if (error != (words[3] == "pslverr"))
            model.error($sformatf("%s: pslverr %0b for %s", path, error, line));
          if (!error)
            mirror_write(address, number(words[2]));
        end
        "desc": begin
          prog = model.add(words[1].atoi(), 4'h0, 2'(words[2].atobin()), 24'(number(words[3]) << 4));
          prog.tag = 16'(number(words[3]));
          if (words[4] == "mismatch")
            model.spoil_tag(prog, 40);
        end
        "units": begin
          model.host.write_budget = number(words[2]) * BEATS_PER_UNIT;
          start = model.cycle;
          while (model.host.write_budget > 0 && model.cycle - start < 20000)
            core_cycles(1);
          expect_true(model.host.write_budget == 0, $sformatf("%s: beats not taken for %s", path, line));
          core_cycles(20);
        end
        "status": begin
          model.channel_knobs[words[1].atoi()].forced_status = words[2] == "fail";
          statuses = model.statuses_sent[words[1].atoi()];
          model.channel_knobs[words[1].atoi()].release_count = 1;
          start = model.cycle;
          while (model.statuses_sent[words[1].atoi()] == statuses && model.cycle - start < 20000)
            core_cycles(1);
          expect_true(model.statuses_sent[words[1].atoi()] > statuses, $sformatf("%s: no status wait for %s", path, line));
          core_cycles(20);
        end
        "statuses": begin
          channel = words[1].atoi();
          other = words[3].atoi();
          start = model.cycle;
          while (!(model.channel_knobs[channel].status_due && model.channel_knobs[other].status_due) &&
                 model.cycle - start < 20000)
            core_cycles(1);
          expect_true(model.channel_knobs[channel].status_due && model.channel_knobs[other].status_due,
                      $sformatf("%s: no two statuses due for %s", path, line));
          statuses = model.statuses_sent[channel];
          others = model.statuses_sent[other];
          model.channel_knobs[channel].forced_status = words[2] == "fail";
          model.channel_knobs[other].forced_status = words[4] == "fail";
          model.channel_knobs[channel].release_count = 1;
          model.channel_knobs[other].release_count = 1;
          core_cycles(1);
          expect_true(model.statuses_sent[channel] > statuses && model.statuses_sent[other] > others,
                      $sformatf("%s: statuses not sent in one cycle for %s", path, line));
          core_cycles(20);
        end
        "expect_cpl": begin
          prog = program_of(number(words[2]));
          if (prog != null) begin
            wait_program(prog, 20000);
            expect_true(prog.completion_word()[31] == 1'(words[3].atoi()) &&
                        prog.completion_word()[27:24] == 4'(words[4].atoi()) &&
                        (words[5].len() == 0 || prog.completion_word()[23:16] == 8'(number(words[5]))),
                        $sformatf("%s: completion of %04h differs from %s", path, prog.tag, line));
          end
        end
        "protect": begin
          model.channel_knobs[words[1].atoi()].write_protected[words[2].atoi()] = words[3] == "on";
        end
        "double": begin
          channel = words[1].atoi();
          model.channel_knobs[channel].double_status = words[2] != "off";
          if (words[2] != "off")
            model.channel_knobs[channel].stray_status = 8'(number(words[2]));
        end
        "stray_confirm": begin
          channel = words[1].atoi();
          model.channel_knobs[channel].stray_status = 8'(number(words[2]));
          model.channel_knobs[channel].stray_with_confirm = 1;
        end
        "stray": begin
          channel = words[1].atoi();
          model.channel_knobs[channel].stray_status = 8'(number(words[2]));
          strays = model.strays_sent[channel];
          model.channel_knobs[channel].stray_idle = 1;
          start = model.cycle;
          while (model.strays_sent[channel] == strays && model.cycle - start < 20000)
            core_cycles(1);
          expect_true(model.strays_sent[channel] > strays, $sformatf("%s: channel not idle for %s", path, line));
          core_cycles(20);
        end
        "expect_held": begin
          core_cycles(20);
          reg_check(REG_HELD + 12'(4 * words[1].atoi()), words[2].atoi(), $sformatf("in %s", path));
        end
        default: model.error($sformatf("%s: unknown action %s", path, words[0]));
      endcase
    end
    $fclose(file);
    for (int c = 0; c < CHANNELS; c++)
      model.channel_knobs[c].hold_status = 0;
    model.host.write_budget = -1;
    wait_until_idle(20000, path);
    check_all_released();
  endtask

  task automatic run_model_cases();
    string list;
    string name;
    watchdog_cycles = 400000;
    if (!$value$plusargs("cases=%s", list))
      model.error("no +cases given");
    name = "";
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list.substr(i, i) == ",") begin
        if (name.len() > 0) begin
          replay_case({"tests/cases/", name, ".txt"});
          core_reset_pulse(10);
          apb_cycles(6);
        end
        name = "";
      end else begin
        name = {name, list.substr(i, i)};
      end
    end
    check_statuses();
  endtask

  // Random traffic, configuration and controller behaviour
  task automatic run_stress();
    int programs;
    int channel;
    int pick;
    int reserve_low;
    psb_program prog;
    watchdog_cycles = 120000;
    programs = 28;
    void'($value$plusargs("programs=%d", programs));

    reg_write(REG_RETRY_LIMIT, model.rng.range(0, 3));
    reg_write(REG_RETRY_STRIDE, model.rng.next());
    reg_write(REG_PLANE_BIT, model.rng.range(0, 23));
    for (int p = 0; p < PARTITIONS; p++) begin
      reserve_low = model.rng.range(0, RESERVE_LIMIT);
      reg_write(REG_RESERVE + 12'(8 * p), reserve_low);
      reg_write(REG_RESERVE + 12'(8 * p + 4), model.rng.range(0, RESERVE_LIMIT));
    end
    config_check();
    for (int c = 0; c < CHANNELS; c++) begin
      model.channel_knobs[c].cmd_ready_permille = model.rng.range(500, 1000);
      model.channel_knobs[c].data_ready_permille = model.rng.range(600, 1000);
      model.channel_knobs[c].status_delay_min = model.rng.range(0, 20);
      model.channel_knobs[c].status_delay_max = model.rng.range(20, 300);
      model.channel_knobs[c].stray_idle = model.rng.chance(300);
    end
    model.host.completion_ready_permille = model.rng.range(400, 1000);
    model.host.beat_gap_permille = model.rng.range(0, 200);
    model.host.descriptor_ahead = model.rng.range(1, 8);
    for (int i = 0; i < programs; i++) begin
      channel = model.rng.range(0, CHANNELS - 1);
      pick = model.rng.range(0, 99);
      if (pick < 5) begin
        void'(model.add(channel, 4'(model.rng.next()), 2'b00, 24'(model.rng.next())));
      end else begin
        prog = model.add_random(channel, random_fail_mask(150));
        if (pick < 10)
          model.spoil_tag(prog, model.rng.range(0, prog.beats() - 1));
      end
    end
    wait_until_idle(110000, "stress");
    check_all_released();
    check_statuses();
  endtask

  // Write protection switched at random, after the stress run's traffic at the same seed
  task automatic run_write_protect();
    int programs;
    int channel;
    int pick;
    psb_program prog;
    psb_program holder;
    psb_program second;
    psb_program waiter;
    psb_program chains [CHANNELS];
    longint released;
    longint reopened;
    run_stress();
    watchdog_cycles = model.cycle + 140000;
    programs = 16;

    reg_write(REG_RETRY_LIMIT, model.rng.range(2, 4));
    reg_write(REG_RETRY_STRIDE, model.rng.next());
    reg_write(REG_PLANE_BIT, model.rng.range(0, 23));
    config_check();
    for (int c = 0; c < CHANNELS; c++) begin
      model.channel_knobs[c].cmd_ready_permille = model.rng.range(600, 1000);
      model.channel_knobs[c].data_ready_permille = model.rng.range(700, 1000);
      model.channel_knobs[c].status_delay_min = model.rng.range(0, 10);
      model.channel_knobs[c].status_delay_max = model.rng.range(10, 200);
      model.channel_knobs[c].write_protected = 16'(model.rng.next()) & 16'(model.rng.next());
      model.channel_knobs[c].protect_switch_cycles = model.rng.range(1500, 4000);
      model.channel_knobs[c].stray_status = {1'b0, 7'(model.rng.next())};
      model.channel_knobs[c].stray_idle = model.rng.chance(500);
      model.channel_knobs[c].double_status = c % 3 == 1;
    end
    model.host.completion_ready_permille = model.rng.range(600, 1000);
    model.host.descriptor_ahead = model.rng.range(2, 8);
    for (int i = 0; i < programs; i++) begin
      channel = model.rng.range(0, CHANNELS - 1);
      pick = model.rng.range(0, 99);
      if (pick < 4) begin
        void'(model.add(channel, 4'(model.rng.next()), 2'b00, 24'(model.rng.next())));
      end else begin
        prog = model.add_random(channel, random_fail_mask(600));
        if (pick < 8)
          model.spoil_tag(prog, model.rng.range(0, prog.beats() - 1));
      end
    end
    wait_until_idle(110000, "write protection");
    for (int c = 0; c < CHANNELS; c++) begin
      model.channel_knobs[c].protect_switch_cycles = 0;
      model.channel_knobs[c].double_status = 0;
    end
    check_all_released();
    check_statuses();

    // P2 when a FAIL with WP# at 0 and retries left ends the program that holds the slots
    model.host = new();
    for (int c = 0; c < CHANNELS; c++)
      model.channel_knobs[c] = new();
    reg_write(REG_RETRY_LIMIT, 3);
    reg_write(REG_RESERVE + 8, 4);
    reg_write(REG_RESERVE + 12, RESERVE_LIMIT);
    model.channel_knobs[2].hold_status = 1;
    model.channel_knobs[2].write_protected[1] = 1;
    holder = model.add(2, 4'h1, 2'b01, 24'h00_0a00, 'b1);
    second = model.add(2, 4'h1, 2'b10, 24'h00_0b00);
    waiter = model.add(2, 4'h1, 2'b01, 24'h00_0c00);
    wait_confirm(holder, 1, 8000);
    core_cycles(100);
    expect_true(model.head() == waiter && model.head_unit == 0 && model.head_beat < GRANT_EVIDENCE_BEATS &&
                host_wr_ready === 1'b0, "the third program did not wait for slots");
    model.channel_knobs[2].hold_status = 0;
    wait_status(holder, 200);
    released = holder.status_cycle;
    reopened = -1;
    while (reopened < 0 && model.cycle - released < 100) begin
      @(posedge core_clk);
      if (host_wr_ready === 1'b1)
        reopened = model.cycle;
    end
    $display("P2: host_wr_ready high %0d cycles after a status with WP# at 0", reopened - released);
    expect_true(reopened >= 0 && reopened - released <= 10,
                $sformatf("host_wr_ready high %0d cycles after the status with WP# at 0 that ended the program (P2)",
                          reopened - released));
    wait_until_idle(20000, "P2 with WP# at 0");
    check_all_released();

    // Retry counts past 7, and WP# at 0 on a late re-issue of channel 1. Every
    // stride bit is set, so that each bit of the stored stride shows in a row.
    watchdog_cycles = model.cycle + 60000;
    reg_write(REG_RETRY_LIMIT, 8);
    reg_write(REG_RETRY_STRIDE, 'h7fffff);
    model.channel_knobs[1].protect_at_attempt = 7;
    for (int c = 0; c < CHANNELS; c++)
      chains[c] = model.add(c, 4'(c + 4), 2'(1 + c % 2), 24'(c * 'h1_1111), 'hffff);
    wait_until_idle(50000, "long retry chains");
    expect_true(chains[0].completion_word()[27:24] == 8 && chains[1].completion_word()[27:24] == 7 &&
                chains[1].completion_word()[31], "reference model retry counts of the long chains");
    check_all_released();
    check_statuses();

    $display("write protection: %0d switches within a program and %0d between attempts; WP# at 0 on %0d first attempts and %0d re-issues, %0d of them with FAIL at 0; %0d statuses with WP# at 1 after a lift",
             model.protect_switches_in_program, model.protect_switches_between_attempts, model.protected_first_attempts,
             model.protected_reissues, model.protected_passes, model.statuses_after_lift);
    expect_true(model.protect_switches_in_program > 0, "no protection switch within a program");
    expect_true(model.protect_switches_between_attempts > 0, "no protection switch between attempts");
    expect_true(model.protected_first_attempts > 0, "no status with WP# at 0 on a first attempt");
    expect_true(model.protected_reissues > 0, "no status with WP# at 0 on a re-issue");
    expect_true(model.protected_passes > 0, "no status with WP# at 0 and FAIL at 0");
    expect_true(model.statuses_after_lift > 0, "no status with WP# at 1 after protection was lifted within a program");
  endtask

  // Watchdog
  always @(posedge core_clk) begin
    if (model != null && bench_running && model.cycle > watchdog_cycles) begin
      $display("ERROR cycle %0d: watchdog expired in run %s", model.cycle, test_name);
      $display("BENCH FAIL");
      $finish;
    end
  end

  task automatic finish_run();
    report_latencies();
    foreach (model.check_count[name]) begin
      if (model.check_count[name] == 0)
        model.error($sformatf("%s: the bound check measured nothing in this run", name));
      $display("%s: worst %0d cycles over %0d events, %0d more met contention and were not judged",
               name, model.check_worst[name], model.check_count[name], model.check_waited[name]);
      $display("FIGURE %s %0d", name, model.check_worst[name]);
    end
    $display("run %s: %0d cycles, %0d beats, %0d data words and %0d completions checked", test_name,
             model.cycle - run_start_cycle, model.beats_accepted, model.words_checked, model.completions_seen);
    if (model.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", model.errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    host_wr_valid = 0;
    host_wr_data = '0;
    host_wr_tag = '0;
    host_desc_valid = 0;
    host_desc_data = '0;
    host_cpl_ready = 0;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    core_rst_n = 0;
    apb_rst_n = 0;
    bench_running = 0;
    core_low_edges = 0;
    core_reset_reached = 0;
    core_high_edges = 0;
    apb_low_edges = 0;
    apb_high_edges = 0;
    apb_worst_cycles = 0;
    worst_completion_latency = 0;
    enforce_completion_latency = 0;
    cpl_valid_since = -1;
    watchdog_cycles = 400000;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    model = new(seed);
    $display("run %s, seed %0d, core clock %0.3f ns, BANK_PAIRS %0d", test_name, seed, core_period_ns,
             BANK_PAIRS);
    start_bench();
    case (test_name)
      "workload": run_workload();
      "ordering": run_ordering();
      "retry": run_retry();
      "reservation": run_reservation();
      "core_reset": run_core_reset();
      "apb_reset": run_apb_reset();
      "queues": run_queues();
      "latency": run_latency();
      "errors": run_errors();
      "dispatch": run_dispatch();
      "model_cases": run_model_cases();
      "stress": run_stress();
      "write_protect": run_write_protect();
      default: model.error($sformatf("no run named %s", test_name));
    endcase
    finish_run();
  end

endmodule
