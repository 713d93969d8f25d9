`timescale 1ns/1ps

// Sector period across command boundaries. The specification's sector schedule gives back-to-back
// one-sector commands 774 cycles a sector: the injector loads the next command's tweak block while the
// current command's last blocks enter, so a change of command costs one load slot. The locked bench
// measures the period over a workload whose sectors mostly follow one another inside a command, so a
// look-ahead tweak block that is loaded for the next command and then thrown away moves its average
// only a little. This bench sends only one-sector new writes, ingress always valid and egress and
// status always ready, and holds every period between sector ends, seen at the egress port, to the
// specification's figure.
module command_boundary_tb;
  import aitne_xts_ref_pkg::*;

  localparam int SLOT = 9;
  localparam int ENTRY = 3;
  localparam int COMMANDS = 12;
  localparam int WARM_UP = 2;
  localparam real SECTOR_CYCLES = 774.0;
  // a sector end is seen at a media-clock edge after it crosses from the core clock, so one
  // period between two of them can differ from the core-clock period by up to a media period
  localparam real MEDIA_PERIOD = 1.25;
  localparam int IDLE_LIMIT = 4000;
  localparam int CYCLE_BUDGET = 20000;

`include "tests/port_harness.svh"

  real sector_end_ns [$];
  int status_words;

  // egress checker: every beat against the model, and the time of each sector's PI beat
  always @(posedge clk_media)
    if (egress_valid && egress_ready && !in_reset()) begin
      egress_beat_t beat;
      last_activity = core_cycles;
      if (model.expected_egress.size() == 0)
        bench_fail($sformatf("unexpected egress beat on tag %0d", egress_tag));
      beat = model.expected_egress.pop_front();
      if (beat.unknown)
        bench_fail($sformatf("tag %0d block %0d: the model does not predict the data of this run's key slot",
                             beat.tag, beat.index));
      if (egress_tag != beat.tag || egress_first != beat.first || egress_last != beat.last
          || egress_sector_first != beat.sector_first || egress_sector_last != beat.sector_last
          || egress_data != beat.data)
        bench_fail($sformatf("egress beat of tag %0d lba %08h block %0d: expected %032h, seen %032h tag %0d marks %b",
                             beat.tag, beat.lba, beat.index, beat.data, egress_data, egress_tag,
                             {egress_first, egress_last, egress_sector_first, egress_sector_last}));
      if (egress_sector_last)
        sector_end_ns.push_back($realtime);
    end

  function automatic void status_taken(logic [47:0] word);
    status_words++;
  endfunction

  initial begin
    real period;
    real worst;
    real average;
    int worst_sector;
    int count;

    start("command_boundary");
    status_words = 0;

    // one key slot with both schedules, one namespace entry on it
    builder.namespace_entry(ENTRY, SLOT, builder.rnd());
    builder.load_slot(SLOT);
    wait_idle();

    // back-to-back one-sector new writes, each on its own tag
    for (int c = 0; c < COMMANDS; c++)
      builder.write(10 + c, 0, ENTRY, builder.rnd(), 256);
    wait_idle();

    count = sector_end_ns.size();
    if (count != COMMANDS)
      bench_fail($sformatf("%0d sector ends seen at the egress, expected %0d", count, COMMANDS));
    if (status_words != COMMANDS)
      bench_fail($sformatf("%0d status words taken, expected %0d", status_words, COMMANDS));

    // each period between two sector ends after the warm-up, and their average
    worst = 0.0;
    worst_sector = 0;
    for (int s = WARM_UP + 1; s < count; s++) begin
      period = (sector_end_ns[s] - sector_end_ns[s - 1]) / core_period;
      $display("sector %0d (tag %0d): %0.2f cycles after the previous sector's end", s, 10 + s, period);
      if (period > worst) begin
        worst = period;
        worst_sector = s;
      end
    end
    average = (sector_end_ns[count - 1] - sector_end_ns[WARM_UP]) / real'(count - 1 - WARM_UP) / core_period;
    $display("sector period at command boundaries: %0.2f cycles on average over %0d one-sector commands, worst %0.2f",
             average, count - 1 - WARM_UP, worst);
    if (worst > SECTOR_CYCLES + MEDIA_PERIOD / core_period)
      bench_fail($sformatf("sector %0d (tag %0d) ended %0.2f cycles after the one before it; back-to-back one-sector commands run at %0.0f",
                           worst_sector, 10 + worst_sector, worst, SECTOR_CYCLES));
    if (average > SECTOR_CYCLES + 0.5)
      bench_fail($sformatf("sector period at command boundaries %0.2f cycles on average; back-to-back one-sector commands run at %0.0f",
                           average, SECTOR_CYCLES));
    $display("BENCH PASS");
    $finish;
  end

endmodule
