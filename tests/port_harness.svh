// Port harness shared by the extra benches: the design's ports and its one instance, the clocks, the
// DMA driver, the status checker and the reset. A bench that includes it defines MEDIA_PERIOD,
// IDLE_LIMIT and CYCLE_BUDGET before the include, its own egress checker, and the function
// status_taken, which the status checker calls with each word that matched the model.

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
      status_taken(status_data);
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

  // the bench's run name and seed, quiet ports, then both resets together for four core periods
  task automatic start(string name);
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    run_name = name;
    model = new();
    builder = new(seed);
    core_cycles = 0;
    last_activity = 0;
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
  endtask
