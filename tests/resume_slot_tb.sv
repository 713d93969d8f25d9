`timescale 1ns/1ps

module resume_slot_tb;
  import aitne_xts_ref_pkg::*;

  localparam int SLOT = 21;
  localparam int ENTRY = 5;
  localparam int IDLE_LIMIT = 20000;
  localparam int CYCLE_BUDGET = 40000;
  localparam real MEDIA_PERIOD = 1.25;

`include "tests/port_harness.svh"

  logic [15:0] observed_crc [64];
  int expected_code [64];
  int seen_code [64];
  int sectors_seen;

  // egress checker
  always @(posedge clk_media)
    if (egress_valid && egress_ready && !in_reset()) begin
      egress_beat_t beat;
      logic [127:0] expected_data;
      logic [15:0] guard;
      last_activity = core_cycles;
      if (model.expected_egress.size() == 0)
        bench_fail($sformatf("unexpected egress beat on tag %0d", egress_tag));
      beat = model.expected_egress.pop_front();
      expected_data = beat.data;

      // data of an unloaded key is not predicted, but the new guard follows the ciphertext seen
      if (beat.sector_last && beat.unknown) begin
        guard = observed_crc[egress_tag] ^ (beat.invert ? 16'hffff : 16'h0000);
        expected_data[15:0] = {guard[7:0], guard[15:8]};
      end
      if (egress_tag != beat.tag || egress_first != beat.first || egress_last != beat.last
          || egress_sector_first != beat.sector_first || egress_sector_last != beat.sector_last
          || ((!beat.unknown || beat.sector_last) && egress_data != expected_data))
        bench_fail($sformatf("egress beat of tag %0d lba %08h block %0d: expected %032h, seen %032h tag %0d marks %b",
                             beat.tag, beat.lba, beat.index, expected_data, egress_data, egress_tag,
                             {egress_first, egress_last, egress_sector_first, egress_sector_last}));
      if (egress_sector_first && !egress_sector_last)
        observed_crc[egress_tag] = crc_block(16'h0000, egress_data);
      else if (!egress_sector_last)
        observed_crc[egress_tag] = crc_block(observed_crc[egress_tag], egress_data);
    end

  function automatic void status_taken(logic [47:0] word);
    if (word[11:8] <= 4'd5) begin
      seen_code[word[5:0]] = int'(word[11:8]);
      sectors_seen++;
    end
  endfunction

  // sector on its own tag, parked and resumed with the given code expected at its end
  task automatic park_and_resume(int tag, int first_part, int code, int reload = -1, int pause = 0);
    builder.write(tag, 0, ENTRY, builder.rnd(), first_part);
    if (reload >= 0)
      builder.key(SLOT, reload, builder.schedule(1));
    if (pause > 0) begin
      wait_idle();
      wait_core(pause);
    end
    builder.write(tag, 1, 0, builder.rnd(), 256 - first_part);
    expected_code[tag] = code;
  endtask

  initial begin
    start("resume_slot");
    sectors_seen = 0;
    for (int t = 0; t < 64; t++) begin
      observed_crc[t] = 16'h0000;
      expected_code[t] = -1;
      seen_code[t] = -1;
    end

    // only k2 in the slot
    builder.namespace_entry(ENTRY, SLOT, builder.rnd());
    builder.key(SLOT, 1, builder.schedule(1));
    builder.write(1, 0, ENTRY, builder.rnd(), 256);
    expected_code[1] = 3;
    wait_idle();

    // k1 loaded, no reload between park and resume
    builder.key(SLOT, 0, builder.schedule(1));
    park_and_resume(2, 100, 0);
    park_and_resume(3, 7, 0, -1, 300);
    park_and_resume(4, 201, 0, -1, 77);

    // reloads between park and resume
    park_and_resume(5, 60, 4, 0);
    park_and_resume(6, 30, 0, 1);
    wait_idle();

    for (int t = 0; t < 64; t++)
      if (seen_code[t] != expected_code[t])
        bench_fail($sformatf("tag %0d on key slot %0d: sector code %0d, expected %0d", t, SLOT, seen_code[t],
                             expected_code[t]));
    $display("key slot %0d: %0d sectors, codes as expected", SLOT, sectors_seen);
    $display("BENCH PASS");
    $finish;
  end

endmodule
