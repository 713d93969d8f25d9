diff --git a/rtl/xts_guard_checker.v b/rtl/xts_guard_checker.v
index 252aa19..c59d713 100644
--- a/rtl/xts_guard_checker.v
+++ b/rtl/xts_guard_checker.v
@@ -158,8 +158,11 @@ module xts_guard_checker (
   assign record_sector = s1_sector;
   assign record_command = s1_command;
   assign record_truncated = s1_truncated;
-  assign record_guard_ok = compare_base == s1_guard;
-  assign record_reftag_ok = s1_reftag_ok;
+  // application tag FFFFh escapes both checks
+  wire escape = s1_app_tag == 16'hffff;
+
+  assign record_guard_ok = escape | (compare_base == s1_guard);
+  assign record_reftag_ok = escape | s1_reftag_ok;
   assign record_app_tag = s1_app_tag;
   assign record_crc = s1_beat ? next_crc : crc;
   assign record_block_index = s1_block_index;
diff --git a/tb/aitne_xts_ref_pkg.sv b/tb/aitne_xts_ref_pkg.sv
index c92b542..83daffc 100644
--- a/tb/aitne_xts_ref_pkg.sv
+++ b/tb/aitne_xts_ref_pkg.sv
@@ -204,8 +204,17 @@ package aitne_xts_ref_pkg;
   typedef struct packed {
     logic [47:0] word;
     logic [31:0] pi_needed;
+    logic [15:0] app_tag;
+    logic guard_wrong;
+    logic reftag_wrong;
   } status_entry_t;
 
+  typedef struct packed {
+    logic [15:0] app_tag;
+    logic bad_guard;
+    logic bad_ref;
+  } sector_plan_t;
+
   typedef struct packed {
     logic [255:0] data;
     logic first;
@@ -304,10 +313,14 @@ package aitne_xts_ref_pkg;
       return expected_egress.size() == 0 && expected_status.size() == 0 && parse_state == PARSE_HEADER;
     endfunction
 
-    function void push_status(logic [5:0] tag, int code, logic [31:0] lba);
+    function void push_status(logic [5:0] tag, int code, logic [31:0] lba, logic [15:0] app_tag = 16'h0000,
+                              logic guard_wrong = 0, logic reftag_wrong = 0);
       status_entry_t entry;
       entry.word = {lba, 4'h0, 4'(code), 2'b00, tag};
       entry.pi_needed = predicted_pi;
+      entry.app_tag = app_tag;
+      entry.guard_wrong = guard_wrong;
+      entry.reftag_wrong = reftag_wrong;
       expected_status.push_back(entry);
     endfunction
 
@@ -407,14 +420,22 @@ package aitne_xts_ref_pkg;
       logic [15:0] app_tag;
       logic [31:0] host_ref;
       logic [15:0] new_guard;
+      logic guard_wrong;
+      logic reftag_wrong;
+      logic escaped;
       int code;
       host_guard = {pi[7:0], pi[15:8]};
       app_tag = {pi[23:16], pi[31:24]};
       host_ref = {pi[39:32], pi[47:40], pi[55:48], pi[63:56]};
+      guard_wrong = host_guard != sec_plain_crc;
+      reftag_wrong = host_ref != sec_expected_ref;
+
+      // application tag ffffh escapes the guard and reference tag checks
+      escaped = app_tag == 16'hffff;
       code = 0;
-      if (host_guard != sec_plain_crc)
+      if (guard_wrong && !escaped)
         code = 1;
-      if (host_ref != sec_expected_ref)
+      if (reftag_wrong && !escaped)
         code = 2;
       if (sec_key_missing)
         code = 3;
@@ -439,7 +460,7 @@ package aitne_xts_ref_pkg;
       beat.index = 9'd256;
       expected_egress.push_back(beat);
       predicted_pi++;
-      push_status(cmd_tag, code, sec_lba);
+      push_status(cmd_tag, code, sec_lba, app_tag, guard_wrong, reftag_wrong);
       sec_in_pi = 0;
       if (cmd_remaining > 0)
         start_sector(sec_lba + 1, sec_expected_ref + 1);
@@ -665,6 +686,7 @@ package aitne_xts_ref_pkg;
     int index [64];
     logic [31:0] expected_ref [64];
     int beat_gap;
+    sector_plan_t plan [$];
 
     function new(int unsigned seed);
       state = 64'h9e3779b97f4a7c15 ^ {32'h0, seed};
@@ -696,21 +718,43 @@ package aitne_xts_ref_pkg;
         parked[t] = 0;
     endfunction
 
+    // the next sector made takes its application tag and faults from the front of the plan
+    function void plan_sector(logic [15:0] app_tag, logic bad_guard = 0, logic bad_ref = 0);
+      sector_plan_t entry;
+      entry.app_tag = app_tag;
+      entry.bad_guard = bad_guard;
+      entry.bad_ref = bad_ref;
+      plan.push_back(entry);
+    endfunction
+
     function void sector(int tag, logic [31:0] host_ref, logic bad_guard, logic bad_ref);
       logic [15:0] crc;
       logic [15:0] app_tag;
       logic [31:0] ref_field;
       logic [127:0] data;
+      logic planned;
+      logic guard_fault;
+      logic reftag_fault;
+      sector_plan_t entry;
+      planned = plan.size() > 0;
+      entry = '0;
+      if (planned)
+        entry = plan.pop_front();
+      guard_fault = bad_guard || entry.bad_guard;
+      reftag_fault = bad_ref || entry.bad_ref;
+
       crc = 16'h0000;
       for (int b = 0; b < 256; b++) begin
         data = {rnd(), rnd(), rnd(), rnd()};
         blocks[tag][b] = data;
         crc = crc_block(crc, data);
       end
-      if (bad_guard)
+      if (guard_fault)
         crc = crc ^ (16'h0001 << (rnd() % 16));
       app_tag = 16'(rnd());
-      ref_field = bad_ref ? host_ref ^ (32'h1 << (rnd() % 32)) : host_ref;
+      if (planned)
+        app_tag = entry.app_tag;
+      ref_field = reftag_fault ? host_ref ^ (32'h1 << (rnd() % 32)) : host_ref;
       pi[tag] = {ref_field[7:0], ref_field[15:8], ref_field[23:16], ref_field[31:24], app_tag[7:0],
                  app_tag[15:8], crc[7:0], crc[15:8]};
     endfunction
diff --git a/tb/aitne_xts_tb.sv b/tb/aitne_xts_tb.sv
index 6cbc22c..79557bf 100644
--- a/tb/aitne_xts_tb.sv
+++ b/tb/aitne_xts_tb.sv
@@ -59,7 +59,10 @@ module aitne_xts_tb;
   );
 
   // run control
+  typedef string name_list [$];
+
   string test_name;
+  name_list tests;
   int unsigned seed;
   real core_period;
   real media_period;
@@ -70,6 +73,7 @@ module aitne_xts_tb;
   longint core_cycles;
   longint last_activity;
   longint cycle_budget;
+  longint budget_start;
   logic [63:0] random_gap;
   logic [63:0] random_egress;
   logic [63:0] random_status;
@@ -154,6 +158,27 @@ module aitne_xts_tb;
   egress_beat_t file_egress [$];
   logic [47:0] file_status [$];
 
+  // sector outcomes as seen on the ports, pi beat paired with its status word
+  typedef struct packed {
+    logic [5:0] tag;
+    logic [3:0] code;
+    logic [15:0] guard;
+    logic [15:0] crc;
+    logic [15:0] app_tag;
+  } sector_outcome_t;
+
+  logic record_outcomes;
+  sector_outcome_t pi_beats_seen [$];
+  sector_outcome_t outcomes [$];
+  int outcomes_checked;
+
+  // escape tallies
+  int escaped_sectors;
+  int escaped_guard_wrong;
+  int escaped_reftag_wrong;
+  int near_escape_sectors;
+  logic [15:0] near_escape_tags;
+
   function automatic void clear_checkers();
     for (int t = 0; t < 64; t++)
       observed_crc[t] = 16'h0000;
@@ -164,6 +189,8 @@ module aitne_xts_tb;
     file_egress.delete();
     file_status.delete();
     file_check = 0;
+    pi_beats_seen.delete();
+    outcomes.delete();
   endfunction
 
   // clocks
@@ -348,7 +375,7 @@ module aitne_xts_tb;
     if (core_cycles - last_activity > IDLE_LIMIT)
       fail($sformatf("watchdog: no transfer for %0d core cycles (egress expected %0d, status expected %0d)",
                      IDLE_LIMIT, model.expected_egress.size(), model.expected_status.size()));
-    if (core_cycles > cycle_budget)
+    if (core_cycles - budget_start > cycle_budget)
       fail($sformatf("cycle budget of %0d core cycles exceeded", cycle_budget));
   end
 
@@ -430,6 +457,15 @@ module aitne_xts_tb;
       observed_pi++;
       if (measure_period)
         period_times.push_back($realtime);
+      if (record_outcomes) begin
+        sector_outcome_t outcome;
+        outcome.tag = egress_tag;
+        outcome.code = 4'h0;
+        outcome.guard = {egress_data[7:0], egress_data[15:8]};
+        outcome.crc = observed_crc[egress_tag];
+        outcome.app_tag = {egress_data[23:16], egress_data[31:24]};
+        pi_beats_seen.push_back(outcome);
+      end
     end
     if (beat.resume)
       record_resume(beat);
@@ -480,6 +516,31 @@ module aitne_xts_tb;
     end
   end
 
+  function automatic void tally_sector(status_entry_t entry);
+    if (entry.app_tag == 16'hffff) begin
+      if (entry.word[11:8] == 4'd1 || entry.word[11:8] == 4'd2)
+        fail($sformatf("escaped sector of tag %0d lba %08h reports code %0d", entry.word[5:0], entry.word[47:16],
+                       entry.word[11:8]));
+      escaped_sectors++;
+      if (entry.guard_wrong)
+        escaped_guard_wrong++;
+      if (entry.reftag_wrong)
+        escaped_reftag_wrong++;
+    end
+    for (int k = 0; k < 16; k++)
+      if (entry.app_tag == (16'hffff ^ (16'h0001 << k))) begin
+        near_escape_sectors++;
+        if (entry.guard_wrong && entry.word[11:8] == 4'd1)
+          near_escape_tags[k] = 1;
+      end
+  endfunction
+
+  function automatic string tally_text();
+    return $sformatf("%0d escaped sectors (%0d with a wrong guard, %0d with a wrong reference tag), %0d sectors one bit from ffffh, %0d of 16 such tags with a guard error",
+                     escaped_sectors, escaped_guard_wrong, escaped_reftag_wrong, near_escape_sectors,
+                     $countones(near_escape_tags));
+  endfunction
+
   // status checker
   always @(posedge clk_core) begin
     if (!in_reset() && status_pending) begin
@@ -511,6 +572,17 @@ module aitne_xts_tb;
                                  status_words_seen, file_status[0], status_data));
         void'(file_status.pop_front());
       end
+      tally_sector(entry);
+      if (record_outcomes) begin
+        sector_outcome_t outcome;
+        if (pi_beats_seen.size() == 0)
+          fail($sformatf("status word %012h has no pi beat to pair with", status_data));
+        outcome = pi_beats_seen.pop_front();
+        outcome.code = status_data[11:8];
+        if (outcome.tag != status_data[5:0])
+          fail($sformatf("status word %012h paired with a pi beat of tag %0d", status_data, outcome.tag));
+        outcomes.push_back(outcome);
+      end
       status_words_seen++;
     end else if (status_valid && !in_reset()) begin
       status_pending = 1;
@@ -592,6 +664,18 @@ module aitne_xts_tb;
     rst_media_n = 1;
   endtask
 
+  function automatic name_list split_tests(string text);
+    name_list names;
+    int start = 0;
+    for (int index = 0; index <= text.len(); index++) begin
+      if (index == text.len() || text[index] == ",") begin
+        names.push_back(text.substr(start, index - 1));
+        start = index + 1;
+      end
+    end
+    return names;
+  endfunction
+
   task automatic start_run();
     // Both resets fall after time zero, so the asynchronous clears see an edge whatever state the run starts in.
     rst_core_n = 1;
@@ -952,6 +1036,189 @@ module aitne_xts_tb;
     end
   endtask
 
+  // Flip one plaintext bit of the last beat queued, so the data no longer matches the host guard. Call it
+  // right after the write, in the same time step, so the driver has not taken the beat yet.
+  function automatic void corrupt_last_beat();
+    dma_beat_t beat;
+    beat = builder.queue[builder.queue.size() - 1];
+    beat.data[0] = !beat.data[0];
+    builder.queue[builder.queue.size() - 1] = beat;
+  endfunction
+
+  function automatic void expect_sector(string name, int tag, int code, logic [15:0] app_tag);
+    sector_outcome_t seen;
+    logic [15:0] guard;
+    string guard_note;
+    if (outcomes.size() == 0)
+      fail($sformatf("escape case %s: no sector came on tag %0d", name, tag));
+    seen = outcomes.pop_front();
+    guard = seen.crc ^ ((code != 0) ? 16'hffff : 16'h0000);
+    if (seen.tag != tag || seen.code != code || seen.guard != guard || seen.app_tag != app_tag)
+      fail($sformatf("escape case %s: tag %0d code %0d new guard %04h application tag %04h, expected tag %0d code %0d new guard %04h application tag %04h (ciphertext crc %04h)",
+                     name, seen.tag, seen.code, seen.guard, seen.app_tag, tag, code, guard, app_tag, seen.crc));
+    guard_note = "as computed";
+    if (code != 0)
+      guard_note = "inverted";
+    if (!bench_failed)
+      $display("escape case %s: tag %0d code %0d, new guard %s, application tag %04h", name, tag, code,
+               guard_note, app_tag);
+    outcomes_checked++;
+  endfunction
+
+  task automatic run_escape();
+    cycle_budget = 90000;
+    record_outcomes = 1;
+    start_run();
+    setup_basic();
+    builder.key(12, 0, builder.schedule(1));
+    builder.key(13, 1, builder.schedule(1));
+    builder.namespace_entry(2, 12, builder.rnd());
+    builder.namespace_entry(3, 13, builder.rnd());
+    builder.namespace_entry(4, 14, builder.rnd());
+    wait_idle();
+
+    // whole sectors
+    builder.plan_sector(16'hffff, 1, 0);
+    builder.write(1, 0, 0, builder.rnd(), 256);
+    builder.plan_sector(16'hffff, 0, 1);
+    builder.write(2, 0, 1, builder.rnd(), 256);
+    builder.plan_sector(16'hffff, 1, 1);
+    builder.write(3, 0, 0, builder.rnd(), 256);
+    builder.plan_sector(16'hffff, 0, 0);
+    builder.write(4, 0, 1, builder.rnd(), 256);
+    wait_idle();
+    expect_sector("escaped, wrong guard", 1, 0, 16'hffff);
+    expect_sector("escaped, wrong reference tag", 2, 0, 16'hffff);
+    expect_sector("escaped, both wrong", 3, 0, 16'hffff);
+    expect_sector("escaped, pi right", 4, 0, 16'hffff);
+
+    // escaped and checked sectors of one command
+    builder.plan_sector(16'hffff, 1, 1);
+    builder.plan_sector(16'h0000, 1, 0);
+    builder.plan_sector(16'hffff, 0, 1);
+    builder.plan_sector(16'h7fff, 0, 1);
+    builder.plan_sector(16'hffff, 1, 0);
+    builder.write(6, 0, 0, builder.rnd(), 5 * 256);
+    wait_idle();
+    expect_sector("command sector 0, escaped, both wrong", 6, 0, 16'hffff);
+    expect_sector("command sector 1, checked 0000h, wrong guard", 6, 1, 16'h0000);
+    expect_sector("command sector 2, escaped, wrong reference tag", 6, 0, 16'hffff);
+    expect_sector("command sector 3, checked 7fffh, wrong reference tag", 6, 2, 16'h7fff);
+    expect_sector("command sector 4, escaped, wrong guard", 6, 0, 16'hffff);
+
+    // tags one bit from ffffh are checked
+    for (int k = 0; k < 16; k++)
+      builder.plan_sector(16'hffff ^ (16'h0001 << k), 1, 0);
+    builder.write(8, 0, 1, builder.rnd(), 16 * 256);
+    wait_idle();
+    for (int k = 0; k < 16; k++)
+      expect_sector($sformatf("checked %04h, wrong guard", 16'hffff ^ (16'h0001 << k)), 8, 1,
+                    16'hffff ^ (16'h0001 << k));
+
+    // split sectors, the pi with the last part
+    builder.plan_sector(16'hffff, 1, 1);
+    builder.write(30, 0, 0, builder.rnd(), 77);
+    builder.write(30, 1, 0, builder.rnd(), 101);
+    builder.write(30, 1, 0, builder.rnd(), 78);
+    builder.plan_sector(16'hfffe, 1, 1);
+    builder.write(31, 0, 1, builder.rnd(), 77);
+    builder.write(31, 1, 0, builder.rnd(), 179);
+    wait_idle();
+    expect_sector("split in three, escaped, both wrong", 30, 0, 16'hffff);
+    expect_sector("split in two, checked fffeh, both wrong", 31, 2, 16'hfffe);
+
+    // resume that finishes an escaped sector and starts a checked one, and the reverse
+    builder.plan_sector(16'hffff, 1, 1);
+    builder.write(32, 0, 1, builder.rnd(), 200);
+    builder.plan_sector(16'hbfff, 1, 0);
+    builder.write(32, 1, 0, builder.rnd(), 56 + 256);
+    builder.plan_sector(16'h1234, 0, 1);
+    builder.write(33, 0, 0, builder.rnd(), 131);
+    builder.plan_sector(16'hffff, 1, 1);
+    builder.write(33, 1, 0, builder.rnd(), 125 + 256);
+    wait_idle();
+    expect_sector("resumed, escaped, both wrong", 32, 0, 16'hffff);
+    expect_sector("after the resumed one, checked bfffh, wrong guard", 32, 1, 16'hbfff);
+    expect_sector("resumed, checked 1234h, wrong reference tag", 33, 2, 16'h1234);
+    expect_sector("after the resumed one, escaped, both wrong", 33, 0, 16'hffff);
+
+    // first part corrupted after its guard was taken, so the parked crc fails
+    builder.plan_sector(16'hffff, 0, 0);
+    builder.write(40, 0, 0, builder.rnd(), 120);
+    corrupt_last_beat();
+    builder.write(40, 1, 0, builder.rnd(), 136);
+    builder.plan_sector(16'hfeff, 0, 0);
+    builder.write(41, 0, 1, builder.rnd(), 120);
+    corrupt_last_beat();
+    builder.write(41, 1, 0, builder.rnd(), 136);
+    builder.plan_sector(16'hffff, 0, 1);
+    builder.write(42, 0, 0, builder.rnd(), 33);
+    corrupt_last_beat();
+    builder.write(42, 1, 0, builder.rnd(), 90);
+    builder.write(42, 1, 0, builder.rnd(), 133);
+    wait_idle();
+    expect_sector("parked crc failing, escaped", 40, 0, 16'hffff);
+    expect_sector("parked crc failing, checked feffh", 41, 1, 16'hfeff);
+    expect_sector("parked crc failing, three parts, escaped, wrong reference tag", 42, 0, 16'hffff);
+
+    // truncated sectors are zero filled, pi included, so they are never escaped
+    builder.plan_sector(16'hffff, 1, 1);
+    builder.write(50, 0, 0, builder.rnd(), 256, 0, 100);
+    builder.plan_sector(16'hffff, 0, 0);
+    builder.write(51, 0, 1, builder.rnd(), 256, 0, 128);
+    builder.plan_sector(16'hffff, 1, 1);
+    builder.plan_sector(16'hffff, 0, 0);
+    builder.write(52, 0, 0, builder.rnd(), 2 * 256, 0, 200);
+    builder.plan_sector(16'hffff, 1, 1);
+    builder.write(53, 0, 1, builder.rnd(), 100);
+    builder.write(53, 1, 0, builder.rnd(), 156, 0, 20);
+    wait_idle();
+    expect_sector("truncated in the data, escaped, both wrong", 50, 5, 16'h0000);
+    expect_sector("truncated before the pi, escaped", 51, 5, 16'h0000);
+    expect_sector("ahead of a truncated sector, escaped, both wrong", 52, 0, 16'hffff);
+    expect_sector("truncated after it, escaped", 52, 5, 16'h0000);
+    expect_sector("truncated resume, escaped, both wrong", 53, 5, 16'h0000);
+
+    // key not loaded: slot 12 has only k1, slot 13 only k2, slot 14 neither
+    builder.plan_sector(16'hffff, 1, 1);
+    builder.write(56, 0, 2, builder.rnd(), 256);
+    builder.plan_sector(16'hffff, 1, 1);
+    builder.write(57, 0, 3, builder.rnd(), 256);
+    builder.plan_sector(16'hffff, 0, 0);
+    builder.write(58, 0, 4, builder.rnd(), 256);
+    builder.plan_sector(16'hffff, 1, 1);
+    builder.write(59, 0, 4, builder.rnd(), 100);
+    builder.write(59, 1, 0, builder.rnd(), 156);
+    wait_idle();
+    expect_sector("k2 not loaded, escaped, both wrong", 56, 3, 16'hffff);
+    expect_sector("k1 not loaded, escaped, both wrong", 57, 3, 16'hffff);
+    expect_sector("no key loaded, escaped", 58, 3, 16'hffff);
+    expect_sector("no key loaded, resumed, escaped, both wrong", 59, 3, 16'hffff);
+
+    // k1 reload between park and resume changes the generation, k2 reload does not
+    builder.plan_sector(16'hffff, 1, 1);
+    builder.write(60, 0, 0, builder.rnd(), 100);
+    builder.key(1, 0, builder.schedule(1));
+    builder.write(60, 1, 0, builder.rnd(), 156);
+    builder.plan_sector(16'hffff, 0, 0);
+    builder.write(61, 0, 0, builder.rnd(), 61);
+    corrupt_last_beat();
+    builder.key(1, 0, builder.schedule(0));
+    builder.write(61, 1, 0, builder.rnd(), 195);
+    builder.plan_sector(16'hffff, 1, 1);
+    builder.write(62, 0, 1, builder.rnd(), 100);
+    builder.key(2, 1, builder.schedule(1));
+    builder.write(62, 1, 0, builder.rnd(), 156);
+    wait_idle();
+    expect_sector("k1 changed, escaped, both wrong", 60, 4, 16'hffff);
+    expect_sector("k1 changed, escaped, parked crc failing", 61, 4, 16'hffff);
+    expect_sector("k2 changed, escaped, both wrong", 62, 0, 16'hffff);
+
+    if (outcomes.size() != 0)
+      fail($sformatf("%0d sector outcomes left unchecked", outcomes.size()));
+    $display("escape: %0d sectors checked, %s", outcomes_checked, tally_text());
+  endtask
+
   function automatic int pick_length();
     case (builder.rnd() % 4)
       0: return 1 + int'(builder.rnd() % 20);
@@ -961,12 +1228,43 @@ module aitne_xts_tb;
     endcase
   endfunction
 
+  // pi of the sectors the next write makes: one in odds escaped, with a wrong guard or reference tag at
+  // random, and checked ones wrong at random only with faults set
+  function automatic void plan_random(int length, int odds, logic faults);
+    logic escaped;
+    logic bad_guard;
+    logic bad_ref;
+    builder.plan.delete();
+    for (int s = 0; s < (length + 255) / 256; s++) begin
+      escaped = builder.rnd() % odds == 0;
+      bad_guard = (escaped || faults) && builder.rnd() % 2 == 0;
+      bad_ref = (escaped || faults) && builder.rnd() % 2 == 0;
+      builder.plan_sector(escaped ? 16'hffff : 16'(builder.rnd()), bad_guard, bad_ref);
+    end
+  endfunction
+
+  // whole new sectors: the 16 checked tags one bit from ffffh with a wrong guard, then escaped ones with
+  // a wrong guard, a wrong reference tag and both
+  localparam int SWEEP_STEPS = 19;
+
+  function automatic void sweep_sector(int step, int tag);
+    for (int t = 0; t < 64 && builder.parked[tag]; t++)
+      tag = (tag + 1) % 64;
+    if (step < 16)
+      builder.plan_sector(16'hffff ^ (16'h0001 << step), 1, 0);
+    else
+      builder.plan_sector(16'hffff, step != 17, step != 16);
+    builder.write(tag, 0, int'(builder.rnd() % 4), builder.rnd(), 256);
+  endfunction
+
   task automatic run_random();
     int blocks;
     int choice;
     int tag;
     int length;
-    cycle_budget = 40000;
+    int iteration;
+    int sweep;
+    cycle_budget = 80000;
     start_run();
     for (int slot = 1; slot <= 4; slot++)
       builder.load_slot(slot);
@@ -979,17 +1277,21 @@ module aitne_xts_tb;
     status_mode = 1;
     status_percent = 80;
     blocks = 0;
+    iteration = 0;
+    sweep = 0;
     while (blocks < 4500) begin
       choice = int'(builder.rnd() % 100);
       tag = int'(builder.rnd() % 64);
       length = pick_length();
       if (choice < 35) begin
+        plan_random(length, 3, 0);
         builder.write(tag, 0, int'(builder.rnd() % 4), builder.rnd(), length);
       end else if (choice < 70) begin
         for (int t = 0; t < 64 && !builder.parked[tag]; t++)
           tag = (tag + 1) % 64;
         if (!builder.parked[tag])
           length = 1 + int'(builder.rnd() % 40);
+        plan_random(length, 3, 0);
         builder.write(tag, builder.parked[tag], int'(builder.rnd() % 4), builder.rnd(), length,
                       int'(builder.rnd() % 8));
       end else if (choice < 76) begin
@@ -999,12 +1301,15 @@ module aitne_xts_tb;
         builder.namespace_entry(int'(builder.rnd() % 4), 1 + int'(builder.rnd() % 4), builder.rnd());
         length = 0;
       end else if (choice < 86) begin
+        plan_random(length, 2, 1);
         builder.write(tag, 0, int'(builder.rnd() % 4), builder.rnd(), length, 0, -1, 0,
                       int'(builder.rnd() % 3), int'(builder.rnd() % 3));
       end else if (choice < 89) begin
         length = 256 + int'(builder.rnd() % 300);
+        plan_random(length, 2, 1);
         builder.write(tag, 0, int'(builder.rnd() % 4), builder.rnd(), length, 0, int'(builder.rnd() % 128));
       end else if (choice < 92) begin
+        plan_random(length, 3, 0);
         builder.write(tag, 0, int'(builder.rnd() % 4), builder.rnd(), length, 0, -1, 1 + int'(builder.rnd() % 3));
       end else if (choice < 94) begin
         builder.unknown(8'h04 + 8'(builder.rnd() % 200), 1 + int'(builder.rnd() % 3));
@@ -1019,10 +1324,30 @@ module aitne_xts_tb;
         builder.write(tag, builder.rnd() % 2 == 1, 0, builder.rnd(), 0);
         length = 0;
       end
+      // a write that makes fewer sectors than planned leaves entries for the next one
+      builder.plan.delete();
       blocks = blocks + length;
+      if (iteration % 2 == 1 && sweep < SWEEP_STEPS) begin
+        sweep_sector(sweep, int'(builder.rnd() % 64));
+        sweep++;
+      end
+      iteration++;
       while (builder.queue.size() > 64)
         @(posedge clk_core);
     end
+    while (sweep < SWEEP_STEPS) begin
+      sweep_sector(sweep, int'(builder.rnd() % 64));
+      sweep++;
+      while (builder.queue.size() > 64)
+        @(posedge clk_core);
+    end
+
+    wait_idle();
+    $display("escape mix: %s", tally_text());
+    if (near_escape_tags != 16'hffff)
+      fail($sformatf("tags one bit from ffffh with a guard error: %04h of ffff", near_escape_tags));
+    if (escaped_guard_wrong == 0 || escaped_reftag_wrong == 0)
+      fail("no escaped sector with a wrong guard or no escaped sector with a wrong reference tag");
   endtask
 
   task automatic reset_iteration(logic core, logic media, int trigger_beats, real delay, logic unloaded);
@@ -1472,6 +1797,7 @@ module aitne_xts_tb;
     scan_en = 0;
     scan_in = '0;
     core_cycles = 0;
+    budget_start = 0;
     last_activity = 0;
     cycle_budget = 40000;
     dma_holding = 0;
@@ -1525,6 +1851,13 @@ module aitne_xts_tb;
     file_mismatch = "";
     file_mismatches = 0;
     model_mismatches = 0;
+    record_outcomes = 0;
+    outcomes_checked = 0;
+    escaped_sectors = 0;
+    escaped_guard_wrong = 0;
+    escaped_reftag_wrong = 0;
+    near_escape_sectors = 0;
+    near_escape_tags = '0;
     egress_held_data = '0;
     egress_held_marks = '0;
     status_held = '0;
@@ -1540,20 +1873,31 @@ module aitne_xts_tb;
     start_clocks();
     self_test();
 
-    case (test_name)
-      "workload": run_workload();
-      "split": run_split();
-      "split_third": run_split_third();
-      "namespace": run_namespace();
-      "key": run_key();
-      "backpressure": run_backpressure();
-      "errors": run_errors();
-      "reset_core": run_reset(1, 0);
-      "reset_media": run_reset(0, 1);
-      "reset_both": run_reset(1, 1);
-      "random": run_random();
-      default: fail($sformatf("unknown test %s", test_name));
-    endcase
+    // a comma-separated list runs its tests in turn, each from its own reset
+    tests = split_tests(test_name);
+    foreach (tests[index]) begin
+      if (index > 0) begin
+        wait_idle();
+        if (model.expected_egress.size() != 0 || model.expected_status.size() != 0)
+          fail($sformatf("expected beats or status words left over after %s", tests[index - 1]));
+      end
+      budget_start = core_cycles;
+      case (tests[index])
+        "workload": run_workload();
+        "split": run_split();
+        "split_third": run_split_third();
+        "namespace": run_namespace();
+        "key": run_key();
+        "backpressure": run_backpressure();
+        "errors": run_errors();
+        "reset_core": run_reset(1, 0);
+        "reset_media": run_reset(0, 1);
+        "reset_both": run_reset(1, 1);
+        "random": run_random();
+        "escape": run_escape();
+        default: fail($sformatf("unknown test %s", tests[index]));
+      endcase
+    end
 
     wait_idle();
     if (model.expected_egress.size() != 0 || model.expected_status.size() != 0)
