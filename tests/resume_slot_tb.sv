`timescale 1ns/1ps

module resume_slot_tb;
  import aitne_xts_ref_pkg::*;

  localparam int SLOT = 21;
  localparam int ENTRY = 5;
  localparam int IDLE_LIMIT = 20000;
  localparam int CYCLE_BUDGET = 40000;
  localparam real MEDIA_PERIOD = 1.25;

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
  int expected_code [64];
  int seen_code [64];
  int sectors_seen;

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

  // dma driver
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
      if (status_data[11:8] <= 4'd5) begin
        seen_code[status_data[5:0]] = int'(status_data[11:8]);
        sectors_seen++;
      end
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
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    run_name = "resume_slot";
    model = new();
    builder = new(seed);
    core_cycles = 0;
    last_activity = 0;
    sectors_seen = 0;
    holding = 0;
    current = '0;
    for (int t = 0; t < 64; t++) begin
      observed_crc[t] = 16'h0000;
      expected_code[t] = -1;
      seen_code[t] = -1;
    end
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
