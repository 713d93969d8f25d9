--- a/model/aitne.py
+++ b/model/aitne.py
@@ -32,10 +32,10 @@
 EgressBeat = namedtuple("EgressBeat", "data mask tag first last sector_first sector_last")
 
 
-class Status(namedtuple("Status", "tag code lba")):
+class Status(namedtuple("Status", "tag code lba unchecked", defaults=(False,))):
     @property
     def word(self):
-        return self.tag | self.code << 8 | self.lba << 16
+        return self.tag | int(self.unchecked) << 6 | self.code << 8 | self.lba << 16
 
 
 class Reset:
@@ -382,4 +382,4 @@
         mask = (MASK128 ^ 0xFFFF) if sector.cipher_crc is None else MASK128
         self.egress.append(EgressBeat(int.from_bytes(beat, "little"), mask, sector.tag, count == 0, True,
                                       False, True))
-        self.status.append(Status(sector.tag, code, sector.lba))
+        self.status.append(Status(sector.tag, code, sector.lba, escaped))
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -287,7 +287,7 @@
     host[2].guard, host[2].reftag = 0, 0x98
     stream = packets + [write(2, host, 0, 768, reftag=0x10)]
     model = aitne.Aitne().run(stream)
-    assert model.status == [Status(2, 0, 0x110 + k) for k in range(3)]
+    assert model.status == [Status(2, 0, 0x110 + k, True) for k in range(3)]
     for k in range(3):
         sector = model.egress[257 * k:257 * (k + 1)]
         cipher = xts.xts_encrypt(k1, k2, 0x110 + k, host[k].plain)
@@ -307,7 +307,7 @@
     stream = packets + [write(9, host, 0, 100, reftag=0x20), write(9, host, 100, 1, continuation=True),
                         write(9, host, 101, 155, continuation=True)]
     model = aitne.Aitne().run(stream)
-    assert model.status == [Status(9, 0, 0x120)]
+    assert model.status == [Status(9, 0, 0x120, True)]
     cipher = xts.xts_encrypt(k1, k2, 0x120, host[0].plain)
     assert cipher_blocks(model.egress) == cipher
     assert pi_fields(model.egress[-1]) == (xts.crc16_t10dif(cipher), ESCAPE, 0x120, bytes(8))
@@ -322,7 +322,7 @@
     host[1].guard = xts.crc16_t10dif(host[1].plain) ^ 0x8000
     stream = packets + [write(10, host, 0, 300, reftag=0x28), write(10, host[1:], 44, 212, continuation=True)]
     model = aitne.Aitne().run(stream)
-    assert model.status == [Status(10, 0, 0x128), Status(10, 1, 0x129)]
+    assert model.status == [Status(10, 0, 0x128, True), Status(10, 1, 0x129)]
     assert [pi_fields(b)[1] for b in model.egress if b.sector_last] == [ESCAPE, 0x0A0B]
 
 
@@ -333,7 +333,7 @@
     cut.payload = cut.payload[:4104 + 120]
     stream = packets + [cut, write(6, host[2:], 0, 30, reftag=0x42), aitne.Write(6, 226, b"", continuation=True)]
     model = aitne.Aitne().run(stream)
-    assert model.status == [Status(8, 0, 0x140), Status(8, 5, 0x141), Status(6, 5, 0x142)]
+    assert model.status == [Status(8, 0, 0x140, True), Status(8, 5, 0x141), Status(6, 5, 0x142)]
     received = aitne.host_payload(host, 0, 512)[4104:4224]
     cipher = xts.xts_encrypt(k1, k2, 0x141, received + bytes(4096 - len(received)))
     assert pi_fields(model.egress[513]) == (xts.crc16_t10dif(cipher) ^ 0xFFFF, 0, 0x141, bytes(8))
@@ -347,7 +347,7 @@
     host[0].guard, host[0].reftag = 0, 0x51
     stream = packets + [aitne.RESET, aitne.Namespace(2, 4, 0x100), write(3, host, 0, 256, reftag=0x50)]
     model = aitne.Aitne().run(stream)
-    assert model.status == [aitne.RESET, Status(3, 3, 0x150)]
+    assert model.status == [aitne.RESET, Status(3, 3, 0x150, True)]
     cipher = xts.xts_encrypt(k1, k2, 0x150, host[0].plain)
     assert cipher_blocks(model.egress[1:]) == cipher
     assert pi_fields(model.egress[-1]) == (xts.crc16_t10dif(cipher) ^ 0xFFFF, ESCAPE, 0x150, bytes(8))
@@ -361,7 +361,7 @@
     stream = packets + [write(5, host, 0, 100, reftag=0x30), aitne.KeySchedule(4, 0, new_key1),
                         write(5, host, 100, 156, continuation=True)]
     model = aitne.Aitne().run(stream)
-    assert model.status == [Status(5, 4, 0x130)]
+    assert model.status == [Status(5, 4, 0x130, True)]
     cipher = cipher_blocks(model.egress)
     assert pi_fields(model.egress[-1]) == (xts.crc16_t10dif(cipher) ^ 0xFFFF, ESCAPE, 0x130, bytes(8))
 
@@ -377,6 +377,35 @@
     assert [pi_fields(b)[1] for b in model.egress if b.sector_last] == [ESCAPE ^ 1 << bit for bit in range(16)]
 
 
+def test_unchecked_flag():
+    packets, _, _ = setup()
+    host = host_sectors(8, 0x200, ESCAPE)
+    host[0].guard = 0
+    host[1].reftag = 0x99
+    stream = packets + [write(20, host, 0, 8 * 256, reftag=0x200)]
+
+    # status-only words right after escaped sectors
+    parked = host_sectors(1, 0x300, ESCAPE)
+    stream += [write(21, parked, 0, 10, reftag=0x300), write(21, parked, 0, 256, reftag=0x300),
+               aitne.Write(22, 5, b"", continuation=True), aitne.Write(23, 0, b""),
+               aitne.Raw([aitne.Beat(True, True, 0x77)])]
+
+    # resumed sector with the escape in its last part, truncated sector, key not loaded
+    split = host_sectors(2, 0x400)
+    split[0].app_tag, split[0].guard = ESCAPE, 0
+    stream += [write(24, split, 0, 100, reftag=0x400), write(24, split, 100, 156 + 256, continuation=True)]
+    cut = write(25, host_sectors(1, 0x500, ESCAPE), 0, 256, reftag=0x500)
+    cut.payload = cut.payload[:2000]
+    stream += [cut, aitne.Namespace(3, 7, 0), write(26, host_sectors(1, 0x600, ESCAPE), 0, 256, 3, 0x600)]
+
+    model = aitne.Aitne().run(stream)
+    words = [(s.tag, s.code, s.word >> 6 & 1) for s in model.status]
+    assert words == [(20, 0, 1)] * 8 + [(21, 7, 0), (21, 0, 1), (22, 6, 0), (23, 8, 0), (0, 8, 0),
+                                        (24, 0, 1), (24, 0, 0), (25, 5, 0), (26, 3, 1)]
+    assert all(s.word & 0xF080 == 0 for s in model.status)
+    assert not any(s.word >> 6 & 1 for s in aitne.Aitne(escape=False).run(stream).status)
+
+
 # ring
 
 def test_ring_schedule():
@@ -416,7 +445,15 @@
 
 # generated vectors
 
+def cases_folder():
+    # a patched copy of the model may lie deeper in the tree than the cases that the bench reads
+    folder = os.path.dirname(os.path.abspath(gen_cases.__file__))
+    while not os.path.isdir(os.path.join(folder, "tests", "cases")) and os.path.dirname(folder) != folder:
+        folder = os.path.dirname(folder)
+    return os.path.join(folder, "tests", "cases")
+
+
 def test_cases_up_to_date():
     for name, make in gen_cases.FILES.items():
-        with open(os.path.join(gen_cases.CASES, name)) as handle:
+        with open(os.path.join(cases_folder(), name)) as handle:
             assert handle.read().splitlines() == make(), name
--- a/rtl/aitne_xts.v
+++ b/rtl/aitne_xts.v
@@ -208,6 +208,7 @@
   wire [3:0]   status_code;
   wire [31:0]  status_lba;
   wire [11:0]  status_position;
+  wire         status_unchecked;
 
   xts_ingress_parser u_parser (
     .clk                  (clk_core),
@@ -547,7 +548,8 @@
     .status_tag         (status_tag),
     .status_code        (status_code),
     .status_lba         (status_lba),
-    .status_position    (status_position)
+    .status_position    (status_position),
+    .status_unchecked   (status_unchecked)
   );
 
   xts_egress_fifo u_fifo (
@@ -583,6 +585,7 @@
     .push_code     (status_code),
     .push_lba      (status_lba),
     .push_position (status_position),
+    .push_unchecked (status_unchecked),
     .read_count    (fifo_read_count),
     .status_valid  (status_valid),
     .status_ready  (status_ready),
--- a/rtl/xts_egress_assembler.v
+++ b/rtl/xts_egress_assembler.v
@@ -33,7 +33,8 @@
   output wire [5:0]   status_tag,
   output wire [3:0]   status_code,
   output wire [31:0]  status_lba,
-  output wire [11:0]  status_position
+  output wire [11:0]  status_position,
+  output wire         status_unchecked
 );
 
   function [15:0] crc16_block;
@@ -248,4 +249,7 @@
   assign status_lba = write_pi ? head_lba : 32'd0;
   assign status_position = write_pi ? write_count + 12'd1 : write_count;
 
+  // a status-only word takes the head's stale application tag, so only a pi write may raise the flag
+  assign status_unchecked = write_pi & (head_app_tag == 16'hffff);
+
 endmodule
--- a/rtl/xts_status_unit.v
+++ b/rtl/xts_status_unit.v
@@ -8,6 +8,7 @@
   input  wire [3:0]  push_code,
   input  wire [31:0] push_lba,
   input  wire [11:0] push_position,
+  input  wire        push_unchecked,
   input  wire [5:0]  read_count,
 
   output wire        status_valid,
@@ -23,13 +24,15 @@
   reg  [3:0]  count;
   reg  [11:0] read_total;
   reg         head_released;
+  reg         head_unchecked;
   wire [7:0]  reached;
   wire [7:0]  released;
+  wire [7:0]  unchecked;
 
   wire [41:0] head_word = word[read_pointer];
 
   assign status_valid = head_released;
-  assign status_data = {head_word[41:10], 4'd0, head_word[9:6], 2'd0, head_word[5:0]};
+  assign status_data = {head_word[41:10], 4'd0, head_word[9:6], 1'b0, head_unchecked, head_word[5:0]};
   assign pop = status_valid & status_ready;
 
   // queue
@@ -39,6 +42,7 @@
       wire        entry_clock;
       reg  [41:0] entry_word;
       reg  [11:0] entry_position;
+      reg         entry_unchecked;
 
       xts_clock_gate u_gate (
         .clk     (clk),
@@ -52,8 +56,14 @@
         entry_position <= push_position;
       end
 
+      // free-running clock and no reset, as the spare flops that carry the flag have
+      always @(posedge clk)
+        if (push & (write_pointer == e))
+          entry_unchecked <= push_unchecked;
+
       assign word[e] = entry_word;
       assign position[e] = entry_position;
+      assign unchecked[e] = entry_unchecked;
 
       // The media side has read up to the entry's position. The 12-bit
       // difference tells this only within 2,048 entries past the position,
@@ -93,6 +103,25 @@
     end
   end
 
+  // unchecked flag of the head
+  // the flop lags the read pointer by a cycle so that status_data[6] comes from one flop. no offered word
+  // sees the lag: status_valid is low in the cycle after a pop, and a word is offered two cycles after its
+  // push at the earliest.
+  always @(posedge clk)
+    head_unchecked <= unchecked[read_pointer];
+
+`ifndef SYNTHESIS
+  // judged only after a reset, since the queue starts from random state
+  reg reset_seen = 1'b0;
+
+  always @(posedge clk) begin
+    if (!rst_n)
+      reset_seen <= 1'b1;
+    if (reset_seen && rst_n && status_valid)
+      assert (head_unchecked == unchecked[read_pointer]);
+  end
+`endif
+
   // media read count, extended
   always @(posedge clk)
     if (!rst_n)
--- a/tb/aitne_xts_ref_pkg.sv
+++ b/tb/aitne_xts_ref_pkg.sv
@@ -314,9 +314,9 @@
     endfunction
 
     function void push_status(logic [5:0] tag, int code, logic [31:0] lba, logic [15:0] app_tag = 16'h0000,
-                              logic guard_wrong = 0, logic reftag_wrong = 0);
+                              logic guard_wrong = 0, logic reftag_wrong = 0, logic unchecked = 0);
       status_entry_t entry;
-      entry.word = {lba, 4'h0, 4'(code), 2'b00, tag};
+      entry.word = {lba, 4'h0, 4'(code), 1'b0, unchecked, tag};
       entry.pi_needed = predicted_pi;
       entry.app_tag = app_tag;
       entry.guard_wrong = guard_wrong;
@@ -460,7 +460,7 @@
       beat.index = 9'd256;
       expected_egress.push_back(beat);
       predicted_pi++;
-      push_status(cmd_tag, code, sec_lba, app_tag, guard_wrong, reftag_wrong);
+      push_status(cmd_tag, code, sec_lba, app_tag, guard_wrong, reftag_wrong, escaped);
       sec_in_pi = 0;
       if (cmd_remaining > 0)
         start_sector(sec_lba + 1, sec_expected_ref + 1);
--- a/tb/aitne_xts_tb.sv
+++ b/tb/aitne_xts_tb.sv
@@ -165,6 +165,7 @@
     logic [15:0] guard;
     logic [15:0] crc;
     logic [15:0] app_tag;
+    logic unchecked;
   } sector_outcome_t;
 
   logic record_outcomes;
@@ -179,6 +180,16 @@
   int near_escape_sectors;
   logic [15:0] near_escape_tags;
 
+  // unchecked flag tallies
+  typedef enum int {FLAG_WHOLE, FLAG_RESUMED, FLAG_TRUNCATED, FLAG_KEY_NOT_LOADED, FLAG_KEY_CHANGED,
+                    FLAG_CASES} flag_case_t;
+
+  int unchecked_words;
+  int checked_words;
+  int escape_streak;
+  int flag_cases [FLAG_CASES];
+  int status_only_after_escapes [6:8];
+
   function automatic void clear_checkers();
     for (int t = 0; t < 64; t++)
       observed_crc[t] = 16'h0000;
@@ -191,6 +202,7 @@
     file_check = 0;
     pi_beats_seen.delete();
     outcomes.delete();
+    escape_streak = 0;
   endfunction
 
   // clocks
@@ -541,8 +553,26 @@
                      $countones(near_escape_tags));
   endfunction
 
+  // status words taken with the flag, and status-only words that follow eight or more of them
+  function automatic void tally_flag();
+    if (status_data[6]) begin
+      unchecked_words++;
+      escape_streak++;
+      return;
+    end
+    checked_words++;
+    if (status_data[11:8] >= 4'd6 && status_data[11:8] <= 4'd8 && escape_streak >= 8)
+      status_only_after_escapes[int'(status_data[11:8])]++;
+    escape_streak = 0;
+  endfunction
+
   // status checker
   always @(posedge clk_core) begin
+    if (status_valid && !in_reset() && model.expected_status.size() > 0
+        && status_data[6] != model.expected_status[0].word[6])
+      fail($sformatf("status word %0d offered with unchecked bit %0d, expected %0d: %012h (tag %0d code %0d lba %08h)",
+                     status_words_seen, status_data[6], model.expected_status[0].word[6], status_data,
+                     status_data[5:0], status_data[11:8], status_data[47:16]));
     if (!in_reset() && status_pending) begin
       if (!status_valid)
         fail("status_valid fell before its word was taken");
@@ -573,12 +603,14 @@
         void'(file_status.pop_front());
       end
       tally_sector(entry);
+      tally_flag();
       if (record_outcomes) begin
         sector_outcome_t outcome;
         if (pi_beats_seen.size() == 0)
           fail($sformatf("status word %012h has no pi beat to pair with", status_data));
         outcome = pi_beats_seen.pop_front();
         outcome.code = status_data[11:8];
+        outcome.unchecked = status_data[6];
         if (outcome.tag != status_data[5:0])
           fail($sformatf("status word %012h paired with a pi beat of tag %0d", status_data, outcome.tag));
         outcomes.push_back(outcome);
@@ -921,6 +953,21 @@
     builder.write(30, 1, 3, builder.rnd(), 20);
     builder.write(30, 1, 3, builder.rnd(), 226);
     wait_idle();
+
+    // parks and resumes on key slot 21 with no reload in between, so every sector reports code 0
+    builder.load_slot(21);
+    builder.namespace_entry(9, 21, builder.rnd());
+    builder.write(31, 0, 9, builder.rnd(), 100);
+    builder.write(31, 1, 0, builder.rnd(), 156);
+    builder.write(32, 0, 9, builder.rnd(), 7);
+    wait_idle();
+    wait_core(300);
+    builder.write(32, 1, 0, builder.rnd(), 249);
+    builder.write(33, 0, 9, builder.rnd(), 201);
+    wait_idle();
+    wait_core(77);
+    builder.write(33, 1, 0, builder.rnd(), 55);
+    wait_idle();
   endtask
 
   task automatic run_backpressure();
@@ -1068,26 +1115,38 @@
     builder.queue[builder.queue.size() - 1] = beat;
   endfunction
 
-  function automatic void expect_sector(string name, int tag, int code, logic [15:0] app_tag);
+  function automatic void expect_sector(string name, int tag, int code, logic [15:0] app_tag,
+                                       int flag_case = FLAG_CASES);
     sector_outcome_t seen;
     logic [15:0] guard;
+    logic unchecked;
     string guard_note;
     if (outcomes.size() == 0)
       fail($sformatf("escape case %s: no sector came on tag %0d", name, tag));
     seen = outcomes.pop_front();
     guard = seen.crc ^ ((code != 0) ? 16'hffff : 16'h0000);
-    if (seen.tag != tag || seen.code != code || seen.guard != guard || seen.app_tag != app_tag)
-      fail($sformatf("escape case %s: tag %0d code %0d new guard %04h application tag %04h, expected tag %0d code %0d new guard %04h application tag %04h (ciphertext crc %04h)",
-                     name, seen.tag, seen.code, seen.guard, seen.app_tag, tag, code, guard, app_tag, seen.crc));
+    unchecked = app_tag == 16'hffff;
+    if (seen.tag != tag || seen.code != code || seen.guard != guard || seen.app_tag != app_tag
+        || seen.unchecked != unchecked)
+      fail($sformatf("escape case %s: tag %0d code %0d new guard %04h application tag %04h unchecked %0d, expected tag %0d code %0d new guard %04h application tag %04h unchecked %0d (ciphertext crc %04h)",
+                     name, seen.tag, seen.code, seen.guard, seen.app_tag, seen.unchecked, tag, code, guard,
+                     app_tag, unchecked, seen.crc));
     guard_note = "as computed";
     if (code != 0)
       guard_note = "inverted";
     if (!bench_failed)
-      $display("escape case %s: tag %0d code %0d, new guard %s, application tag %04h", name, tag, code,
-               guard_note, app_tag);
+      $display("escape case %s: tag %0d code %0d, new guard %s, application tag %04h, unchecked %0d", name, tag,
+               code, guard_note, app_tag, seen.unchecked);
+    if (flag_case != FLAG_CASES && !bench_failed)
+      flag_cases[flag_case]++;
     outcomes_checked++;
   endfunction
 
+  function automatic void plan_escaped(int sectors);
+    for (int s = 0; s < sectors; s++)
+      builder.plan_sector(16'hffff, s % 3 == 1, s % 3 == 2);
+  endfunction
+
   task automatic run_escape();
     cycle_budget = 90000;
     record_outcomes = 1;
@@ -1110,10 +1169,10 @@
     builder.plan_sector(16'hffff, 0, 0);
     builder.write(4, 0, 1, builder.rnd(), 256);
     wait_idle();
-    expect_sector("escaped, wrong guard", 1, 0, 16'hffff);
-    expect_sector("escaped, wrong reference tag", 2, 0, 16'hffff);
-    expect_sector("escaped, both wrong", 3, 0, 16'hffff);
-    expect_sector("escaped, pi right", 4, 0, 16'hffff);
+    expect_sector("escaped, wrong guard", 1, 0, 16'hffff, FLAG_WHOLE);
+    expect_sector("escaped, wrong reference tag", 2, 0, 16'hffff, FLAG_WHOLE);
+    expect_sector("escaped, both wrong", 3, 0, 16'hffff, FLAG_WHOLE);
+    expect_sector("escaped, pi right", 4, 0, 16'hffff, FLAG_WHOLE);
 
     // escaped and checked sectors of one command
     builder.plan_sector(16'hffff, 1, 1);
@@ -1147,7 +1206,7 @@
     builder.write(31, 0, 1, builder.rnd(), 77);
     builder.write(31, 1, 0, builder.rnd(), 179);
     wait_idle();
-    expect_sector("split in three, escaped, both wrong", 30, 0, 16'hffff);
+    expect_sector("split in three, escaped, both wrong", 30, 0, 16'hffff, FLAG_RESUMED);
     expect_sector("split in two, checked fffeh, both wrong", 31, 2, 16'hfffe);
 
     // resume that finishes an escaped sector and starts a checked one, and the reverse
@@ -1160,7 +1219,7 @@
     builder.plan_sector(16'hffff, 1, 1);
     builder.write(33, 1, 0, builder.rnd(), 125 + 256);
     wait_idle();
-    expect_sector("resumed, escaped, both wrong", 32, 0, 16'hffff);
+    expect_sector("resumed, escaped, both wrong", 32, 0, 16'hffff, FLAG_RESUMED);
     expect_sector("after the resumed one, checked bfffh, wrong guard", 32, 1, 16'hbfff);
     expect_sector("resumed, checked 1234h, wrong reference tag", 33, 2, 16'h1234);
     expect_sector("after the resumed one, escaped, both wrong", 33, 0, 16'hffff);
@@ -1180,9 +1239,10 @@
     builder.write(42, 1, 0, builder.rnd(), 90);
     builder.write(42, 1, 0, builder.rnd(), 133);
     wait_idle();
-    expect_sector("parked crc failing, escaped", 40, 0, 16'hffff);
+    expect_sector("parked crc failing, escaped", 40, 0, 16'hffff, FLAG_RESUMED);
     expect_sector("parked crc failing, checked feffh", 41, 1, 16'hfeff);
-    expect_sector("parked crc failing, three parts, escaped, wrong reference tag", 42, 0, 16'hffff);
+    expect_sector("parked crc failing, three parts, escaped, wrong reference tag", 42, 0, 16'hffff,
+                  FLAG_RESUMED);
 
     // truncated sectors are zero filled, pi included, so they are never escaped
     builder.plan_sector(16'hffff, 1, 1);
@@ -1196,11 +1256,11 @@
     builder.write(53, 0, 1, builder.rnd(), 100);
     builder.write(53, 1, 0, builder.rnd(), 156, 0, 20);
     wait_idle();
-    expect_sector("truncated in the data, escaped, both wrong", 50, 5, 16'h0000);
-    expect_sector("truncated before the pi, escaped", 51, 5, 16'h0000);
+    expect_sector("truncated in the data, escaped, both wrong", 50, 5, 16'h0000, FLAG_TRUNCATED);
+    expect_sector("truncated before the pi, escaped", 51, 5, 16'h0000, FLAG_TRUNCATED);
     expect_sector("ahead of a truncated sector, escaped, both wrong", 52, 0, 16'hffff);
-    expect_sector("truncated after it, escaped", 52, 5, 16'h0000);
-    expect_sector("truncated resume, escaped, both wrong", 53, 5, 16'h0000);
+    expect_sector("truncated after it, escaped", 52, 5, 16'h0000, FLAG_TRUNCATED);
+    expect_sector("truncated resume, escaped, both wrong", 53, 5, 16'h0000, FLAG_TRUNCATED);
 
     // key not loaded: slot 12 has only k1, slot 13 only k2, slot 14 neither
     builder.plan_sector(16'hffff, 1, 1);
@@ -1213,10 +1273,10 @@
     builder.write(59, 0, 4, builder.rnd(), 100);
     builder.write(59, 1, 0, builder.rnd(), 156);
     wait_idle();
-    expect_sector("k2 not loaded, escaped, both wrong", 56, 3, 16'hffff);
-    expect_sector("k1 not loaded, escaped, both wrong", 57, 3, 16'hffff);
-    expect_sector("no key loaded, escaped", 58, 3, 16'hffff);
-    expect_sector("no key loaded, resumed, escaped, both wrong", 59, 3, 16'hffff);
+    expect_sector("k2 not loaded, escaped, both wrong", 56, 3, 16'hffff, FLAG_KEY_NOT_LOADED);
+    expect_sector("k1 not loaded, escaped, both wrong", 57, 3, 16'hffff, FLAG_KEY_NOT_LOADED);
+    expect_sector("no key loaded, escaped", 58, 3, 16'hffff, FLAG_KEY_NOT_LOADED);
+    expect_sector("no key loaded, resumed, escaped, both wrong", 59, 3, 16'hffff, FLAG_KEY_NOT_LOADED);
 
     // k1 reload between park and resume changes the generation, k2 reload does not
     builder.plan_sector(16'hffff, 1, 1);
@@ -1233,12 +1293,42 @@
     builder.key(2, 1, builder.schedule(1));
     builder.write(62, 1, 0, builder.rnd(), 156);
     wait_idle();
-    expect_sector("k1 changed, escaped, both wrong", 60, 4, 16'hffff);
-    expect_sector("k1 changed, escaped, parked crc failing", 61, 4, 16'hffff);
+    expect_sector("k1 changed, escaped, both wrong", 60, 4, 16'hffff, FLAG_KEY_CHANGED);
+    expect_sector("k1 changed, escaped, parked crc failing", 61, 4, 16'hffff, FLAG_KEY_CHANGED);
     expect_sector("k2 changed, escaped, both wrong", 62, 0, 16'hffff);
 
     if (outcomes.size() != 0)
       fail($sformatf("%0d sector outcomes left unchecked", outcomes.size()));
+
+    // status-only words right after eight escaped sectors, whose records leave ffffh at the queue heads
+    record_outcomes = 0;
+    builder.write(44, 0, 0, builder.rnd(), 20);
+    wait_idle();
+    plan_escaped(8);
+    builder.write(45, 0, 1, builder.rnd(), 8 * 256);
+    builder.write(46, 1, 0, builder.rnd(), 5);
+    plan_escaped(8);
+    builder.write(45, 0, 0, builder.rnd(), 8 * 256);
+    builder.plan_sector(16'hffff, 1, 0);
+    builder.write(44, 0, 1, builder.rnd(), 256);
+    plan_escaped(8);
+    builder.write(47, 0, 1, builder.rnd(), 8 * 256);
+    builder.write(47, 0, 0, builder.rnd(), 0);
+    plan_escaped(8);
+    builder.write(48, 0, 0, builder.rnd(), 8 * 256);
+    builder.unknown(8'h09, 1);
+    wait_idle();
+
+    $display("unchecked flag: whole %0d, resumed %0d, truncated %0d, key not loaded %0d, key changed %0d; after eight escaped sectors code 6 %0d, code 7 %0d, code 8 %0d",
+             flag_cases[FLAG_WHOLE], flag_cases[FLAG_RESUMED], flag_cases[FLAG_TRUNCATED],
+             flag_cases[FLAG_KEY_NOT_LOADED], flag_cases[FLAG_KEY_CHANGED], status_only_after_escapes[6],
+             status_only_after_escapes[7], status_only_after_escapes[8]);
+    for (flag_case_t c = FLAG_WHOLE; c != FLAG_CASES; c = c.next())
+      if (flag_cases[c] == 0)
+        fail($sformatf("unchecked flag: no sector of case %s came", c.name()));
+    for (int code = 6; code <= 8; code++)
+      if (status_only_after_escapes[code] == 0)
+        fail($sformatf("unchecked flag: no code %0d status word came right after eight escaped sectors", code));
     $display("escape: %0d sectors checked, %s", outcomes_checked, tally_text());
   endtask
 
@@ -1881,6 +1971,13 @@
     escaped_reftag_wrong = 0;
     near_escape_sectors = 0;
     near_escape_tags = '0;
+    unchecked_words = 0;
+    checked_words = 0;
+    escape_streak = 0;
+    for (int c = 0; c < FLAG_CASES; c++)
+      flag_cases[c] = 0;
+    for (int code = 6; code <= 8; code++)
+      status_only_after_escapes[code] = 0;
     egress_held_data = '0;
     egress_held_marks = '0;
     status_held = '0;
@@ -1927,6 +2024,7 @@
       fail("expected beats or status words left over");
     $display("run %s: %0d egress beats, %0d status words, %0d core cycles", test_name, egress_beats_seen,
              status_words_seen, core_cycles);
+    $display("unchecked flag: set in %0d status words, clear in %0d", unchecked_words, checked_words);
     $display("BENCH PASS");
     $finish;
   end
