diff --git a/tb/checks/psb_sequencer_checks.sv b/tb/checks/psb_sequencer_checks.sv
index 847372b..07f2b7e 100644
--- a/tb/checks/psb_sequencer_checks.sv
+++ b/tb/checks/psb_sequencer_checks.sv
@@ -14,7 +14,9 @@ module psb_sequencer_checks
   input logic        read_grant,
   input logic        cmd_valid,
   input logic [47:0] cmd,
-  input logic        retry
+  input logic        retry,
+  input logic        status_take,
+  input logic [7:0]  status_value
 );
 
   pending_free : assert property (@(posedge clk) disable iff (reset !== 1'b0) prog_load |-> !pending_valid);
@@ -23,6 +25,7 @@ module psb_sequencer_checks
   reads_in_plane : assert property (@(posedge clk) disable iff (reset !== 1'b0) read_grant |-> read_active);
   opcode_known : assert property (@(posedge clk) disable iff (reset !== 1'b0) cmd_valid |-> (cmd[47:40] == OPCODE_PROGRAM || cmd[47:40] == OPCODE_CONFIRM_MORE || cmd[47:40] == OPCODE_CONFIRM_LAST));
   retry_reissue : assert property (@(posedge clk) disable iff (reset !== 1'b0) $past(retry, 2) |-> cmd_valid);
+  protected_final : assert property (@(posedge clk) disable iff (reset !== 1'b0) (status_take && !status_value[7]) |-> !retry);
 
 endmodule
 
diff --git a/tb/laumontite_psb_tb.sv b/tb/laumontite_psb_tb.sv
index fd4911d..9f63e5b 100644
--- a/tb/laumontite_psb_tb.sv
+++ b/tb/laumontite_psb_tb.sv
@@ -1393,6 +1393,10 @@ module laumontite_psb_tb;
     bit expected;
     psb_program prog;
     logic [11:0] address;
+    int channel;
+    int other;
+    int others;
+    int strays;
 
     file = $fopen(path, "r");
     if (file == 0) begin
@@ -1448,15 +1452,56 @@ module laumontite_psb_tb;
           expect_true(model.statuses_sent[words[1].atoi()] > statuses, $sformatf("%s: no status wait for %s", path, line));
           core_cycles(20);
         end
+        "statuses": begin
+          channel = words[1].atoi();
+          other = words[3].atoi();
+          start = model.cycle;
+          while (!(model.channel_knobs[channel].status_due && model.channel_knobs[other].status_due) &&
+                 model.cycle - start < 20000)
+            core_cycles(1);
+          expect_true(model.channel_knobs[channel].status_due && model.channel_knobs[other].status_due,
+                      $sformatf("%s: no two statuses due for %s", path, line));
+          statuses = model.statuses_sent[channel];
+          others = model.statuses_sent[other];
+          model.channel_knobs[channel].forced_status = words[2] == "fail";
+          model.channel_knobs[other].forced_status = words[4] == "fail";
+          model.channel_knobs[channel].release_count = 1;
+          model.channel_knobs[other].release_count = 1;
+          core_cycles(1);
+          expect_true(model.statuses_sent[channel] > statuses && model.statuses_sent[other] > others,
+                      $sformatf("%s: statuses not sent in one cycle for %s", path, line));
+          core_cycles(20);
+        end
         "expect_cpl": begin
           prog = program_of(number(words[2]));
           if (prog != null) begin
             wait_program(prog, 20000);
             expect_true(prog.completion_word()[31] == 1'(words[3].atoi()) &&
-                        prog.completion_word()[27:24] == 4'(words[4].atoi()),
+                        prog.completion_word()[27:24] == 4'(words[4].atoi()) &&
+                        (words[5].len() == 0 || prog.completion_word()[23:16] == 8'(number(words[5]))),
                         $sformatf("%s: completion of %04h differs from %s", path, prog.tag, line));
           end
         end
+        "protect": begin
+          model.channel_knobs[words[1].atoi()].write_protected[words[2].atoi()] = words[3] == "on";
+        end
+        "double": begin
+          channel = words[1].atoi();
+          model.channel_knobs[channel].double_status = words[2] != "off";
+          if (words[2] != "off")
+            model.channel_knobs[channel].stray_status = 8'(number(words[2]));
+        end
+        "stray": begin
+          channel = words[1].atoi();
+          model.channel_knobs[channel].stray_status = 8'(number(words[2]));
+          strays = model.strays_sent[channel];
+          model.channel_knobs[channel].stray_idle = 1;
+          start = model.cycle;
+          while (model.strays_sent[channel] == strays && model.cycle - start < 20000)
+            core_cycles(1);
+          expect_true(model.strays_sent[channel] > strays, $sformatf("%s: channel not idle for %s", path, line));
+          core_cycles(20);
+        end
         "expect_held": begin
           core_cycles(20);
           reg_check(REG_HELD + 12'(4 * words[1].atoi()), words[2].atoi(), $sformatf("in %s", path));
@@ -1475,7 +1520,7 @@ module laumontite_psb_tb;
   task automatic run_model_cases();
     string list;
     string name;
-    watchdog_cycles = 200000;
+    watchdog_cycles = 400000;
     if (!$value$plusargs("cases=%s", list))
       model.error("no +cases given");
     name = "";
@@ -1540,6 +1585,115 @@ module laumontite_psb_tb;
     check_statuses();
   endtask
 
+  // Write protection switched at random, after the stress run's traffic at the same seed
+  task automatic run_write_protect();
+    int programs;
+    int channel;
+    int pick;
+    psb_program prog;
+    psb_program holder;
+    psb_program second;
+    psb_program waiter;
+    psb_program chains [CHANNELS];
+    longint released;
+    longint reopened;
+    run_stress();
+    watchdog_cycles = model.cycle + 140000;
+    programs = 16;
+
+    reg_write(REG_RETRY_LIMIT, model.rng.range(2, 4));
+    reg_write(REG_RETRY_STRIDE, model.rng.next());
+    reg_write(REG_PLANE_BIT, model.rng.range(0, 23));
+    config_check();
+    for (int c = 0; c < CHANNELS; c++) begin
+      model.channel_knobs[c].cmd_ready_permille = model.rng.range(600, 1000);
+      model.channel_knobs[c].data_ready_permille = model.rng.range(700, 1000);
+      model.channel_knobs[c].status_delay_min = model.rng.range(0, 10);
+      model.channel_knobs[c].status_delay_max = model.rng.range(10, 200);
+      model.channel_knobs[c].write_protected = 16'(model.rng.next()) & 16'(model.rng.next());
+      model.channel_knobs[c].protect_switch_cycles = model.rng.range(1500, 4000);
+      model.channel_knobs[c].stray_status = {1'b0, 7'(model.rng.next())};
+      model.channel_knobs[c].stray_idle = model.rng.chance(500);
+      model.channel_knobs[c].double_status = c % 3 == 1;
+    end
+    model.host.completion_ready_permille = model.rng.range(600, 1000);
+    model.host.descriptor_ahead = model.rng.range(2, 8);
+    for (int i = 0; i < programs; i++) begin
+      channel = model.rng.range(0, CHANNELS - 1);
+      pick = model.rng.range(0, 99);
+      if (pick < 4) begin
+        void'(model.add(channel, 4'(model.rng.next()), 2'b00, 24'(model.rng.next())));
+      end else begin
+        prog = model.add_random(channel, random_fail_mask(600));
+        if (pick < 8)
+          model.spoil_tag(prog, model.rng.range(0, prog.beats() - 1));
+      end
+    end
+    wait_until_idle(110000, "write protection");
+    for (int c = 0; c < CHANNELS; c++) begin
+      model.channel_knobs[c].protect_switch_cycles = 0;
+      model.channel_knobs[c].double_status = 0;
+    end
+    check_all_released();
+    check_statuses();
+
+    // P2 when a FAIL with WP# at 0 and retries left ends the program that holds the slots
+    model.host = new();
+    for (int c = 0; c < CHANNELS; c++)
+      model.channel_knobs[c] = new();
+    reg_write(REG_RETRY_LIMIT, 3);
+    reg_write(REG_RESERVE + 8, 4);
+    reg_write(REG_RESERVE + 12, RESERVE_LIMIT);
+    model.channel_knobs[2].hold_status = 1;
+    model.channel_knobs[2].write_protected[1] = 1;
+    holder = model.add(2, 4'h1, 2'b01, 24'h00_0a00, 'b1);
+    second = model.add(2, 4'h1, 2'b10, 24'h00_0b00);
+    waiter = model.add(2, 4'h1, 2'b01, 24'h00_0c00);
+    wait_confirm(holder, 1, 8000);
+    core_cycles(100);
+    expect_true(model.head() == waiter && model.head_unit == 0 && model.head_beat < GRANT_EVIDENCE_BEATS &&
+                host_wr_ready === 1'b0, "the third program did not wait for slots");
+    model.channel_knobs[2].hold_status = 0;
+    wait_status(holder, 200);
+    released = holder.status_cycle;
+    reopened = -1;
+    while (reopened < 0 && model.cycle - released < 100) begin
+      @(posedge core_clk);
+      if (host_wr_ready === 1'b1)
+        reopened = model.cycle;
+    end
+    $display("P2: host_wr_ready high %0d cycles after a status with WP# at 0", reopened - released);
+    expect_true(reopened >= 0 && reopened - released <= 10,
+                $sformatf("host_wr_ready high %0d cycles after the status with WP# at 0 that ended the program (P2)",
+                          reopened - released));
+    wait_until_idle(20000, "P2 with WP# at 0");
+    check_all_released();
+
+    // Retry counts past 7, and WP# at 0 on a late re-issue of channel 1. Every
+    // stride bit is set, so that each bit of the stored stride shows in a row.
+    watchdog_cycles = model.cycle + 60000;
+    reg_write(REG_RETRY_LIMIT, 8);
+    reg_write(REG_RETRY_STRIDE, 'h7fffff);
+    model.channel_knobs[1].protect_at_attempt = 7;
+    for (int c = 0; c < CHANNELS; c++)
+      chains[c] = model.add(c, 4'(c + 4), 2'(1 + c % 2), 24'(c * 'h1_1111), 'hffff);
+    wait_until_idle(50000, "long retry chains");
+    expect_true(chains[0].completion_word()[27:24] == 8 && chains[1].completion_word()[27:24] == 7 &&
+                chains[1].completion_word()[31], "reference model retry counts of the long chains");
+    check_all_released();
+    check_statuses();
+
+    $display("write protection: %0d switches within a program and %0d between attempts; WP# at 0 on %0d first attempts and %0d re-issues, %0d of them with FAIL at 0; %0d statuses with WP# at 1 after a lift",
+             model.protect_switches_in_program, model.protect_switches_between_attempts, model.protected_first_attempts,
+             model.protected_reissues, model.protected_passes, model.statuses_after_lift);
+    expect_true(model.protect_switches_in_program > 0, "no protection switch within a program");
+    expect_true(model.protect_switches_between_attempts > 0, "no protection switch between attempts");
+    expect_true(model.protected_first_attempts > 0, "no status with WP# at 0 on a first attempt");
+    expect_true(model.protected_reissues > 0, "no status with WP# at 0 on a re-issue");
+    expect_true(model.protected_passes > 0, "no status with WP# at 0 and FAIL at 0");
+    expect_true(model.statuses_after_lift > 0, "no status with WP# at 1 after protection was lifted within a program");
+  endtask
+
   // Watchdog
   always @(posedge core_clk) begin
     if (model != null && bench_running && model.cycle > watchdog_cycles) begin
@@ -1618,6 +1772,7 @@ module laumontite_psb_tb;
       "dispatch": run_dispatch();
       "model_cases": run_model_cases();
       "stress": run_stress();
+      "write_protect": run_write_protect();
       default: model.error($sformatf("no run named %s", test_name));
     endcase
     finish_run();
diff --git a/tb/psb_channel_model.sv b/tb/psb_channel_model.sv
index 68c9083..9eff216 100644
--- a/tb/psb_channel_model.sv
+++ b/tb/psb_channel_model.sv
@@ -36,6 +36,13 @@ module psb_channel_model #(
   longint retry_status_cycle;
   bit first_data_seen;
   int ready_run;
+  logic [7:0] sent_byte;
+
+  // Write protection: the last program ended by WP# at 0, and what its die saw
+  psb_program protected_end;
+  int protected_end_attempt;
+  bit between_attempts;
+  bit protection_seen;
 
   logic cmd_ready_q;
   logic data_ready_q;
@@ -77,6 +84,10 @@ module psb_channel_model #(
     retry_status_cycle = -1;
     first_data_seen = 0;
     ready_run = 0;
+    protected_end = null;
+    protected_end_attempt = 0;
+    between_attempts = 0;
+    protection_seen = 0;
     prev_cmd_stall = 0;
     prev_data_stall = 0;
   endfunction
@@ -92,12 +103,35 @@ module psb_channel_model #(
     return plane_index == prog.plane_count() - 1;
   endfunction
 
+  function automatic void switch_protection(logic [3:0] die);
+    psb_channel_knobs knobs;
+    knobs = model.channel_knobs[CHANNEL];
+    knobs.write_protected[die] = !knobs.write_protected[die];
+    if (prog != null && die == prog.die) begin
+      if (between_attempts)
+        model.protect_switches_between_attempts++;
+      else
+        model.protect_switches_in_program++;
+      if (knobs.write_protected[die])
+        protection_seen = 1;
+    end
+  endfunction
+
   function automatic void take_command(logic [47:0] word);
     logic [47:0] expected;
     logic [7:0] opcode;
     if (phase == SETUP) begin
-      if (prog == null)
+      if (prog == null && protected_end != null &&
+          word === protected_end.command(OPCODE_PROGRAM, protected_end_attempt + 1, 0))
+        model.error($sformatf("channel %0d: %s re-issued after status %02h with WP# at 0 (P6, Retry and completion)",
+                              CHANNEL, protected_end.describe(), protected_end.sent_status[protected_end_attempt]));
+      protected_end = null;
+      between_attempts = 0;
+      if (prog == null) begin
         prog = model.next_issue(CHANNEL);
+        if (prog != null)
+          protection_seen = model.channel_knobs[CHANNEL].write_protected[prog.die];
+      end
       if (prog == null) begin
         model.error($sformatf("channel %0d took command %012h with no program dispatched to it",
                               CHANNEL, word));
@@ -153,16 +187,25 @@ module psb_channel_model #(
       phase = CONFIRM;
   endfunction
 
-  // Outcome of the status that the partition took at this edge
+  // Outcome of the status that the partition took at this edge, from the byte as sent
   function automatic void status_taken();
-    bit fail;
-    fail = prog.fails(attempt);
-    if (fail && attempt < int'(prog.retry_limit)) begin
+    if (prog.reissues_after(attempt)) begin
       attempt++;
       plane_index = 0;
       phase = SETUP;
       retry_status_cycle = model.cycle;
+      between_attempts = 1;
+      if (attempt == model.channel_knobs[CHANNEL].protect_at_attempt)
+        model.channel_knobs[CHANNEL].write_protected[prog.die] = 0;
+      if (attempt == model.channel_knobs[CHANNEL].protect_at_attempt ||
+          (model.channel_knobs[CHANNEL].protect_switch_cycles > 0 && rng.chance(500)))
+        switch_protection(prog.die);
     end else begin
+      if (!prog.sent_status[attempt][7]) begin
+        protected_end = prog;
+        protected_end_attempt = attempt;
+      end
+      protection_seen = 0;
       model.program_finished(prog, attempt, model.cycle);
       prog = null;
       attempt = 0;
@@ -182,6 +225,8 @@ module psb_channel_model #(
 
     if (!rst_n || model == null) begin
       reset_state();
+      if (model != null)
+        model.channel_knobs[CHANNEL].status_due = 0;
       cmd_ready_q <= 0;
       data_ready_q <= 0;
       status_valid_q <= 0;
@@ -241,6 +286,10 @@ module psb_channel_model #(
         model.error($sformatf("%s: no data word offered with data_ready high for %0d cycles", where_am_i(),
                               ready_run));
 
+      // Write protection switched at random, mostly on the die in flight
+      if (knobs.protect_switch_cycles > 0 && rng.range(1, knobs.protect_switch_cycles) == 1)
+        switch_protection((prog != null && rng.chance(750)) ? prog.die : 4'(rng.next()));
+
       // Status seen by the partition at this edge
       if (status_valid_q && status_pending_outcome) begin
         status_pending_outcome = 0;
@@ -285,17 +334,30 @@ module psb_channel_model #(
         double_pending = 0;
         stray_now = 1;
       end
+      knobs.status_due = phase == BUSY && !status_valid_q && status_timer == 0 && !give_status;
       if (give_status) begin
         phase = BUSY;
+        sent_byte = prog.status_byte(attempt, knobs.write_protected[prog.die]);
+        prog.sent_status[attempt] = sent_byte;
+        if (!sent_byte[7]) begin
+          if (attempt == 0)
+            model.protected_first_attempts++;
+          else
+            model.protected_reissues++;
+          if (!sent_byte[0])
+            model.protected_passes++;
+        end else if (protection_seen) begin
+          model.statuses_after_lift++;
+        end
         status_valid_q <= 1;
-        status_q <= prog.status_byte(attempt);
+        status_q <= sent_byte;
         status_pending_outcome = 1;
         model.statuses_sent[CHANNEL]++;
         if (knobs.double_status)
           double_pending = 1;
       end else if (stray_now) begin
         status_valid_q <= 1;
-        status_q <= 8'hc1;
+        status_q <= knobs.stray_status;
         model.strays_sent[CHANNEL]++;
       end else begin
         status_valid_q <= 0;
@@ -320,7 +382,7 @@ module psb_channel_model #(
         knobs.stray_with_confirm = 0;
         cmd_ready_q <= 1;
         status_valid_q <= 1;
-        status_q <= 8'hc1;
+        status_q <= knobs.stray_status;
         model.strays_sent[CHANNEL]++;
       end else if (knobs.stray_with_confirm && phase == CONFIRM && last_plane()) begin
         cmd_ready_q <= 0;
diff --git a/tb/psb_ref_model.sv b/tb/psb_ref_model.sv
index 174b33b..483face 100644
--- a/tb/psb_ref_model.sv
+++ b/tb/psb_ref_model.sv
@@ -158,6 +158,9 @@ package psb_ref_model;
     bit issued_done;
     bit completed;
 
+    // Status bytes as the channel sent them, one an attempt
+    logic [7:0] sent_status [16];
+
     function new(int unsigned serial_number);
       serial = serial_number;
       tag = 16'(serial_number * 16'h3b1d + 16'h0a5c);
@@ -175,6 +178,8 @@ package psb_ref_model;
       attempts_seen = 0;
       issued_done = 0;
       completed = 0;
+      foreach (sent_status[n])
+        sent_status[n] = '0;
     endfunction
 
     function int plane_count();
@@ -248,18 +253,30 @@ package psb_ref_model;
       return fail_mask[attempt];
     endfunction
 
-    // The upper bits follow the tag, so that every status bit reaches some completion
-    function logic [7:0] status_byte(int attempt);
-      return {tag[3:0] ^ 4'hc, 3'(attempt), fails(attempt)};
+    // Bits 6:4 follow the tag and bits 3:1 the attempt, so that every status bit reaches some
+    // completion. Bit 7 is WP#, low while the die is write-protected.
+    function logic [7:0] status_byte(int attempt, bit write_protected);
+      return {!write_protected, tag[2:0] ^ 3'h4, 3'(attempt), fails(attempt)};
+    endfunction
+
+    // A FAIL with WP# at 1 and retries left is re-issued, every other status is final
+    function bit reissues_after(int attempt);
+      return sent_status[attempt][0] && sent_status[attempt][7] && attempt < int'(retry_limit);
     endfunction
 
     function int final_attempt();
       for (int n = 0; n < int'(retry_limit); n++)
-        if (!fails(n))
+        if (!reissues_after(n))
           return n;
       return int'(retry_limit);
     endfunction
 
+    function bit final_fail();
+      logic [7:0] last_status;
+      last_status = sent_status[final_attempt()];
+      return last_status[0] || !last_status[7];
+    endfunction
+
     function logic [63:0] completion_word();
       logic [63:0] value;
       int last;
@@ -274,9 +291,9 @@ package psb_ref_model;
         value[61] = mask_reject();
       end else begin
         last = final_attempt();
-        value[23:16] = status_byte(last);
+        value[23:16] = sent_status[last];
         value[27:24] = 4'(last);
-        value[31] = fails(last);
+        value[31] = final_fail();
         value[55:32] = attempt_row_of(last, 0);
       end
       return value;
@@ -306,6 +323,16 @@ package psb_ref_model;
     bit enforce_timing;
     int release_count;
     int forced_status;
+    logic [7:0] stray_status;
+
+    // Set by the controller while a held status is due, so that a run can release two at once
+    bit status_due;
+
+    // Dies whose statuses carry WP# at 0, the mean cycles between random switches (0: none),
+    // and the attempt before which the die in flight is protected (-1: none)
+    logic [15:0] write_protected;
+    int protect_switch_cycles;
+    int protect_at_attempt;
 
     function new();
       cmd_ready_permille = 1000;
@@ -324,6 +351,11 @@ package psb_ref_model;
       enforce_timing = 0;
       release_count = 0;
       forced_status = -1;
+      stray_status = 8'hc1;
+      status_due = 0;
+      write_protected = '0;
+      protect_switch_cycles = 0;
+      protect_at_attempt = -1;
     endfunction
   endclass
 
@@ -417,6 +449,14 @@ package psb_ref_model;
     int strays_sent[CHANNELS];
     psb_program last_completion;
 
+    // Write protection as the channels applied it
+    int protect_switches_in_program;
+    int protect_switches_between_attempts;
+    int protected_first_attempts;
+    int protected_reissues;
+    int protected_passes;
+    int statuses_after_lift;
+
     // Worst latencies of the checks bound into the design (make test only), events judged and not
     int check_worst[string];
     longint check_count[string];
@@ -483,6 +523,12 @@ package psb_ref_model;
         strays_sent[c] = 0;
       end
       last_completion = null;
+      protect_switches_in_program = 0;
+      protect_switches_between_attempts = 0;
+      protected_first_attempts = 0;
+      protected_reissues = 0;
+      protected_passes = 0;
+      statuses_after_lift = 0;
     endfunction
 
     // Core reset: every queue, slot and program in flight is dropped
@@ -771,7 +817,11 @@ package psb_ref_model;
           end
       end
       if (prog == null) begin
-        if (issued_completions[channel].size() > 0)
+        if (issued_completions[channel].size() > 0 &&
+            (issued_completions[channel][0].completion_word()[31:0] ^ data) == 32'h8000_0000)
+          error($sformatf("completion %08h of %s has fail %0b for its status %02h (completion fail field: FAIL, or WP# at 0)",
+                          data, issued_completions[channel][0].describe(), data[31], data[23:16]));
+        else if (issued_completions[channel].size() > 0)
           error($sformatf("completion %08h does not match; next on channel %0d is %08h from %s",
                           data, channel, issued_completions[channel][0].completion_word()[31:0],
                           issued_completions[channel][0].describe()));
