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

  logic clk_core;
  logic rst_core_n;
  logic clk_media;
  logic rst_media_n;
  logic ingress_valid;
  logic ingress_ready;
  logic [255:0] ingress_data;
  logic ingress_first;
  logic ingress_last;
  logic egress_valid;
  logic egress_ready;
  logic [127:0] egress_data;
  logic [5:0] egress_tag;
  logic egress_first;
  logic egress_last;
  logic egress_sector_first;
  logic egress_sector_last;
  logic status_valid;
  logic status_ready;
  logic [47:0] status_data;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  aitne_xts dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_media(clk_media),
    .rst_media_n(rst_media_n),
    .ingress_valid(ingress_valid),
    .ingress_ready(ingress_ready),
    .ingress_data(ingress_data),
    .ingress_first(ingress_first),
    .ingress_last(ingress_last),
    .egress_valid(egress_valid),
    .egress_ready(egress_ready),
    .egress_data(egress_data),
    .egress_tag(egress_tag),
    .egress_first(egress_first),
    .egress_last(egress_last),
    .egress_sector_first(egress_sector_first),
    .egress_sector_last(egress_sector_last),
    .status_valid(status_valid),
    .status_ready(status_ready),
    .status_data(status_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  reference_model model;
  packet_builder builder;
  int unsigned seed;
  real core_period;
  longint core_cycles;
  longint last_activity;
  logic [15:0] observed_crc [64];
  real sector_end_ns [$];
  int status_words;

  function automatic logic in_reset();
    return !rst_core_n || !rst_media_n;
  endfunction

  function automatic logic [63:0] now_ps();
    return 64'(longint'($realtime * 1000.0));
  endfunction

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.0;
    clk_core = 0;
    clk_media = 0;
    fork
      forever #(core_period / 2.0) clk_core = ~clk_core;
      begin
        #(0.35);
        forever #(MEDIA_PERIOD / 2.0) clk_media = ~clk_media;
      end
    join_none
  end

  // dma driver: the next beat is offered in the cycle after the last one is taken
  dma_beat_t current;
  logic holding;

  always @(posedge clk_core) begin
    core_cycles++;
    if (ingress_valid && ingress_ready && !in_reset()) begin
      model.beat(ingress_data, ingress_first, ingress_last, 0, now_ps());
      last_activity = core_cycles;
      holding = 0;
    end
    if (!holding && builder.queue.size() > 0) begin
      current = builder.queue.pop_front();
      holding = 1;
    end
    ingress_valid <= holding;
    ingress_data <= current.data;
    ingress_first <= current.first;
    ingress_last <= current.last;
    if (core_cycles - last_activity > IDLE_LIMIT)
      bench_fail($sformatf("watchdog: no transfer for %0d core cycles (egress expected %0d, status expected %0d)",
                           IDLE_LIMIT, model.expected_egress.size(), model.expected_status.size()));
    if (core_cycles > CYCLE_BUDGET)
      bench_fail($sformatf("cycle budget of %0d core cycles exceeded", CYCLE_BUDGET));
  end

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

  // status checker
  always @(posedge clk_core)
    if (status_valid && status_ready && !in_reset()) begin
      status_entry_t entry;
      last_activity = core_cycles;
      if (model.expected_status.size() == 0)
        bench_fail($sformatf("unexpected status word %012h", status_data));
      entry = model.expected_status.pop_front();
      if (status_data != entry.word)
        bench_fail($sformatf("status word of tag %0d: expected %012h (code %0d), seen %012h (code %0d)",
                             status_data[5:0], entry.word, entry.word[11:8], status_data, status_data[11:8]));
      status_words++;
    end

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_idle();
    int quiet;
    quiet = 0;
    while (quiet < 20) begin
      @(posedge clk_core);
      if (builder.queue.size() == 0 && !holding && !ingress_valid && model.idle())
        quiet++;
      else
        quiet = 0;
    end
  endtask

  initial begin
    real period;
    real worst;
    real average;
    int worst_sector;
    int count;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    run_name = "command_boundary";
    model = new();
    builder = new(seed);
    core_cycles = 0;
    last_activity = 0;
    status_words = 0;
    holding = 0;
    current = '0;
    ingress_valid = 0;
    ingress_data = '0;
    ingress_first = 0;
    ingress_last = 0;
    egress_ready = 1;
    status_ready = 1;
    scan_en = 0;
    scan_in = '0;

    // reset
    rst_core_n = 1;
    rst_media_n = 1;
    #(0.1);
    rst_core_n = 0;
    rst_media_n = 0;
    #(4.0 * core_period + 0.13);
    rst_media_n = 1;
    #(core_period);
    rst_core_n = 1;
    wait_core(2);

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
