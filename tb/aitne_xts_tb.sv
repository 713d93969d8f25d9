`timescale 1ns/1ps

module aitne_xts_tb;
  import aitne_xts_ref_pkg::*;

  localparam int RING_TO_EGRESS_CYCLES = 35;
  localparam int RESUME_LIMIT = 6;
  localparam int IDLE_LIMIT = 20000;
  localparam real RESET_NS = 2.5;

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

  // run control
  typedef string name_list [$];

  string test_name;
  name_list tests;
  int unsigned seed;
  real core_period;
  real media_period;
  real media_phase;
  logic media_follows_core;
  logic split_run;
  logic verbose;
  longint core_cycles;
  longint last_activity;
  longint cycle_budget;
  longint budget_start;
  logic [63:0] random_gap;
  logic [63:0] random_egress;
  logic [63:0] random_status;

  function automatic int unsigned next_random(inout logic [63:0] state);
    state = state ^ (state >> 12);
    state = state ^ (state << 25);
    state = state ^ (state >> 27);
    return 32'((state * 64'h2545f4914f6cdd1d) >> 32);
  endfunction

  function automatic void fail(string message);
    bench_fail(message);
  endfunction

  function automatic logic [63:0] now_ps();
    return 64'(longint'($realtime * 1000.0));
  endfunction

  function automatic logic in_reset();
    return !rst_core_n || !rst_media_n;
  endfunction

  reference_model model;
  packet_builder builder;

  // checker state
  int unsigned observed_pi;
  logic [15:0] observed_crc [64];
  logic first_after_reset;
  logic egress_pending;
  logic [127:0] egress_held_data;
  logic [9:0] egress_held_marks;
  logic status_pending;
  logic [47:0] status_held;
  longint egress_beats_seen;
  longint status_words_seen;
  real last_ingress_ns;
  real last_egress_ns;
  event egress_taken;

  // edges of each clock since both reset inputs rose, and core edges since the media domain left reset
  int core_edges_out;
  int media_edges_out;
  real media_out_ns;
  int core_edges_media_out;
  logic awaiting_first_take;
  int first_take_count;
  int first_take_min;
  int first_take_max;
  int first_take_media_min;
  int first_take_media_max;

  // a reset that offers a new packet from within the reset instead of the rest of the old one
  logic reset_restart;
  int restart_slot;

  // figures
  logic measure_period;
  real period_times [$];
  int ring_to_egress;
  logic calibrated;
  int worst_resume;
  int resume_count;
  string worst_resume_note;

  // workload file check
  logic file_check;
  string file_mismatch;
  int file_mismatches;
  int model_mismatches;

  // differences from the vector file are collected and judged at the end of the run
  function automatic void file_differs(string message, logic from_model = 0);
    if (file_mismatches + model_mismatches == 0)
      file_mismatch = message;
    if (from_model)
      model_mismatches++;
    else
      file_mismatches++;
  endfunction
  egress_beat_t file_egress [$];
  logic [47:0] file_status [$];

  // sector outcomes as seen on the ports, pi beat paired with its status word
  typedef struct packed {
    logic [5:0] tag;
    logic [3:0] code;
    logic [15:0] guard;
    logic [15:0] crc;
    logic [15:0] app_tag;
  } sector_outcome_t;

  logic record_outcomes;
  sector_outcome_t pi_beats_seen [$];
  sector_outcome_t outcomes [$];
  int outcomes_checked;

  // escape tallies
  int escaped_sectors;
  int escaped_guard_wrong;
  int escaped_reftag_wrong;
  int near_escape_sectors;
  logic [15:0] near_escape_tags;

  function automatic void clear_checkers();
    for (int t = 0; t < 64; t++)
      observed_crc[t] = 16'h0000;
    observed_pi = 0;
    egress_pending = 0;
    status_pending = 0;
    first_after_reset = 1;
    file_egress.delete();
    file_status.delete();
    file_check = 0;
    pi_beats_seen.delete();
    outcomes.delete();
  endfunction

  // clocks
  task automatic start_clocks();
    clk_core = 0;
    clk_media = 0;
    fork
      forever begin
        #(core_period / 2.0);
        clk_core = ~clk_core;
        if (media_follows_core)
          clk_media = clk_core;
      end
      if (!media_follows_core) begin
        #(media_phase);
        forever begin
          #(media_period / 2.0);
          clk_media = ~clk_media;
        end
      end
    join_none
  endtask

  // dma driver
  dma_beat_t dma_current;
  logic dma_holding;
  int dma_gap_left;
  logic dma_junk_request;
  int dma_gap_percent;
  int dma_gap_max;
  logic ingress_mark;

  always @(posedge clk_core) begin
    if (ingress_valid && ingress_ready)
      dma_holding = 0;
    if (dma_junk_request) begin
      dma_junk_request = 0;
      if (dma_holding) begin
        dma_current.data = builder.rnd256();
        dma_current.first = 0;
        dma_current.last = 0;
        dma_current.mark = 0;
        dma_gap_left = 0;
      end
    end
    if (!dma_holding && builder.queue.size() > 0) begin
      dma_current = builder.queue.pop_front();
      dma_holding = 1;
      dma_gap_left = int'(dma_current.gap);
      if (dma_gap_percent > 0 && int'(next_random(random_gap) % 100) < dma_gap_percent)
        dma_gap_left = dma_gap_left + 1 + int'(next_random(random_gap) % dma_gap_max);
    end
    if (dma_holding && dma_gap_left == 0) begin
      ingress_valid <= 1;
      ingress_data <= dma_current.data;
      ingress_first <= dma_current.first;
      ingress_last <= dma_current.last;
      ingress_mark <= dma_current.mark;
    end else begin
      if (dma_gap_left > 0)
        dma_gap_left--;
      ingress_valid <= 0;
      ingress_data <= {8{next_random(random_gap)}};
      ingress_first <= next_random(random_gap) % 2 == 1;
      ingress_last <= next_random(random_gap) % 2 == 1;
      ingress_mark <= 0;
    end
  end

  // media and command-manager sinks
  int egress_mode;
  int egress_percent;
  int egress_run_left;
  logic egress_run_high;
  int egress_high_min;
  int egress_high_max;
  int egress_low_min;
  int egress_low_max;
  int status_mode;
  int status_percent;
  int status_run_left;
  logic status_run_high;
  int status_high_min;
  int status_high_max;
  int status_low_min;
  int status_low_max;

  function automatic logic pattern_next(int mode, int percent, inout int run_left, inout logic run_high,
                                        int high_min, int high_max, int low_min, int low_max,
                                        inout logic [63:0] state);
    case (mode)
      0: return 1;
      1: return int'(next_random(state) % 100) < percent;
      2: begin
        if (run_left <= 0) begin
          run_high = !run_high;
          if (run_high)
            run_left = high_min + int'(next_random(state) % (high_max - high_min + 1));
          else
            run_left = low_min + int'(next_random(state) % (low_max - low_min + 1));
        end
        run_left--;
        return run_high;
      end
      default: return 0;
    endcase
  endfunction

  // mode 4 takes a beat only after seeing it wait, and holds some beats long, pi beats among them
  int egress_holds;
  int egress_hold_cycles;
  int egress_hold_left;
  logic egress_beat_held;

  function automatic logic inspect_next();
    if (egress_valid && egress_ready)
      egress_beat_held = 0;
    if (egress_hold_left > 0) begin
      egress_hold_left--;
      return 0;
    end
    if (!egress_valid || egress_ready)
      return 0;
    if (!egress_beat_held && egress_holds > 0 && (egress_sector_last || egress_holds % 2 == 0)) begin
      egress_holds--;
      egress_beat_held = 1;
      egress_hold_left = egress_hold_cycles;
      return 0;
    end
    return 1;
  endfunction

  always @(posedge clk_media)
    if (egress_mode == 4)
      egress_ready <= inspect_next();
    else
      egress_ready <= pattern_next(egress_mode, egress_percent, egress_run_left, egress_run_high,
                                   egress_high_min, egress_high_max, egress_low_min, egress_low_max,
                                   random_egress);

  always @(posedge clk_core)
    status_ready <= pattern_next(status_mode, status_percent, status_run_left, status_run_high,
                                 status_high_min, status_high_max, status_low_min, status_low_max,
                                 random_status);

  // ingress monitor
  always @(posedge clk_core) begin
    core_cycles++;
    if (!in_reset()) begin
      core_edges_out++;
      if (media_edges_out >= 2 && $realtime > media_out_ns)
        core_edges_media_out++;
    end
    if (in_reset() && ingress_ready)
      fail("ingress_ready is high while a reset is asserted");

    // the core domain leaves reset at its second edge after release, and sees the media domain's
    // release through two more flops, so the third edge of each count is the first that may transfer
    if (!in_reset() && ingress_ready && (core_edges_out < 3 || core_edges_media_out < 3))
      fail($sformatf("ingress_ready is high at core edge %0d after the reset inputs rose and %0d after the media domain left reset",
                     core_edges_out, core_edges_media_out));
    if (!in_reset() && status_valid && core_edges_out < 3)
      fail($sformatf("status_valid is high at core edge %0d after the reset inputs rose", core_edges_out));

    if (ingress_valid && ingress_ready && !in_reset()) begin
      last_activity = core_cycles;
      last_ingress_ns = $realtime;
      if (awaiting_first_take) begin
        awaiting_first_take = 0;
        if (first_take_count == 0 || core_edges_out < first_take_min)
          first_take_min = core_edges_out;
        if (first_take_count == 0 || core_edges_out > first_take_max)
          first_take_max = core_edges_out;
        if (first_take_count == 0 || core_edges_media_out < first_take_media_min)
          first_take_media_min = core_edges_media_out;
        if (first_take_count == 0 || core_edges_media_out > first_take_media_max)
          first_take_media_max = core_edges_media_out;
        first_take_count++;
      end
      model.beat(ingress_data, ingress_first, ingress_last, ingress_mark, now_ps());
    end
    if (core_cycles - last_activity > IDLE_LIMIT)
      fail($sformatf("watchdog: no transfer for %0d core cycles (egress expected %0d, status expected %0d)",
                     IDLE_LIMIT, model.expected_egress.size(), model.expected_status.size()));
    if (core_cycles - budget_start > cycle_budget)
      fail($sformatf("cycle budget of %0d core cycles exceeded", cycle_budget));
  end

  function automatic string beat_text(logic [127:0] data, logic [5:0] tag, logic first, logic last,
                                      logic sector_first, logic sector_last);
    return $sformatf("data %032h tag %0d first %0d last %0d sector_first %0d sector_last %0d",
                     data, tag, first, last, sector_first, sector_last);
  endfunction

  function automatic void record_resume(egress_beat_t beat);
    real cycles_real;
    int cycles;
    int latency;
    if (!split_run)
      return;
    cycles_real = ($realtime - real'(beat.edge_ps) / 1000.0) / core_period;
    cycles = $rtoi(cycles_real + 0.5);
    if (beat.calibrate) begin
      ring_to_egress = cycles - 4;
      calibrated = 1;
      $display("ring_to_egress_cycles %0d (calibrated on an idle resume, nominal %0d)", ring_to_egress,
               RING_TO_EGRESS_CYCLES);
      return;
    end
    if (!calibrated)
      fail("resume measured before the ring-to-egress calibration");
    latency = cycles - ring_to_egress;
    resume_count++;
    if (verbose)
      $display("resume tag %0d block %0d: data beat taken at %0.3f ns, latency %0d", beat.tag, beat.index,
               real'(beat.edge_ps) / 1000.0, latency);
    if (latency > worst_resume || resume_count == 1) begin
      worst_resume = latency;
      worst_resume_note = $sformatf("tag %0d block %0d, data beat taken at %0.3f ns, first egress beat at %0.3f ns",
                                    beat.tag, beat.index, real'(beat.edge_ps) / 1000.0, $realtime);
    end
    if (latency < 4)
      fail($sformatf("resume latency %0d is below the 4 cycles of the data path (%s)", latency,
                     worst_resume_note));
  endfunction

  function automatic string unknown_note(logic unknown);
    if (unknown)
      return ", data unpredictable";
    return "";
  endfunction

  function automatic void check_egress_beat();
    egress_beat_t beat;
    logic [127:0] expected_data;
    logic [15:0] guard;
    string seen;
    seen = beat_text(egress_data, egress_tag, egress_first, egress_last, egress_sector_first,
                     egress_sector_last);
    if (first_after_reset && !egress_first)
      fail($sformatf("first egress beat after a reset has egress_first low: %s", seen));
    first_after_reset = 0;
    if (model.expected_egress.size() == 0)
      fail($sformatf("unexpected egress beat: %s", seen));
    beat = model.expected_egress.pop_front();
    expected_data = beat.data;
    if (beat.sector_last && beat.unknown) begin
      guard = observed_crc[egress_tag] ^ (beat.invert ? 16'hffff : 16'h0000);
      expected_data[15:0] = {guard[7:0], guard[15:8]};
    end
    if (egress_tag != beat.tag || egress_first != beat.first || egress_last != beat.last
        || egress_sector_first != beat.sector_first || egress_sector_last != beat.sector_last
        || ((!beat.unknown || beat.sector_last) && egress_data != expected_data))
      fail($sformatf("egress beat %0d (lba %08h block %0d%s) expected %s, seen %s", egress_beats_seen,
                     beat.lba, beat.index, unknown_note(beat.unknown),
                     beat_text(expected_data, beat.tag, beat.first, beat.last, beat.sector_first,
                               beat.sector_last), seen));
    if (!egress_sector_last) begin
      if (egress_sector_first)
        observed_crc[egress_tag] = crc_block(16'h0000, egress_data);
      else
        observed_crc[egress_tag] = crc_block(observed_crc[egress_tag], egress_data);
    end else begin
      observed_pi++;
      if (measure_period)
        period_times.push_back($realtime);
      if (record_outcomes) begin
        sector_outcome_t outcome;
        outcome.tag = egress_tag;
        outcome.code = 4'h0;
        outcome.guard = {egress_data[7:0], egress_data[15:8]};
        outcome.crc = observed_crc[egress_tag];
        outcome.app_tag = {egress_data[23:16], egress_data[31:24]};
        pi_beats_seen.push_back(outcome);
      end
    end
    if (beat.resume)
      record_resume(beat);
    if (file_check) begin
      beat = file_egress.pop_front();
      if (egress_data != beat.data || egress_tag != beat.tag || egress_first != beat.first
          || egress_last != beat.last || egress_sector_first != beat.sector_first
          || egress_sector_last != beat.sector_last)
        file_differs($sformatf("egress beat %0d differs from workload.hex: file %s, seen %s", egress_beats_seen,
                               beat_text(beat.data, beat.tag, beat.first, beat.last, beat.sector_first,
                                         beat.sector_last), seen));
      if (file_egress.size() == 0)
        file_check = 0;
    end
    egress_beats_seen++;
  endfunction

  // egress checker
  always @(posedge clk_media) begin
    if (!in_reset()) begin
      media_edges_out++;
      if (media_edges_out == 2)
        media_out_ns = $realtime;
    end
    if (in_reset() && egress_valid)
      fail("egress_valid is high while a reset is asserted");
    if (!in_reset() && egress_valid && media_edges_out < 3)
      fail($sformatf("egress_valid is high at media edge %0d after the reset inputs rose", media_edges_out));
    if (!in_reset() && egress_pending) begin
      if (!egress_valid)
        fail("egress_valid fell before its beat was taken");
      else if (egress_data != egress_held_data
               || {egress_tag, egress_first, egress_last, egress_sector_first, egress_sector_last}
                  != egress_held_marks)
        fail("egress beat changed while waiting for egress_ready");
    end
    egress_pending = 0;
    if (egress_valid && egress_ready && !in_reset()) begin
      last_activity = core_cycles;
      last_egress_ns = $realtime;
      check_egress_beat();
      -> egress_taken;
    end else if (egress_valid && !in_reset()) begin
      egress_pending = 1;
      egress_held_data = egress_data;
      egress_held_marks = {egress_tag, egress_first, egress_last, egress_sector_first,
                           egress_sector_last};
    end
  end

  function automatic void tally_sector(status_entry_t entry);
    if (entry.app_tag == 16'hffff) begin
      if (entry.word[11:8] == 4'd1 || entry.word[11:8] == 4'd2)
        fail($sformatf("escaped sector of tag %0d lba %08h reports code %0d", entry.word[5:0], entry.word[47:16],
                       entry.word[11:8]));
      escaped_sectors++;
      if (entry.guard_wrong)
        escaped_guard_wrong++;
      if (entry.reftag_wrong)
        escaped_reftag_wrong++;
    end
    for (int k = 0; k < 16; k++)
      if (entry.app_tag == (16'hffff ^ (16'h0001 << k))) begin
        near_escape_sectors++;
        if (entry.guard_wrong && entry.word[11:8] == 4'd1)
          near_escape_tags[k] = 1;
      end
  endfunction

  function automatic string tally_text();
    return $sformatf("%0d escaped sectors (%0d with a wrong guard, %0d with a wrong reference tag), %0d sectors one bit from ffffh, %0d of 16 such tags with a guard error",
                     escaped_sectors, escaped_guard_wrong, escaped_reftag_wrong, near_escape_sectors,
                     $countones(near_escape_tags));
  endfunction

  // status checker
  always @(posedge clk_core) begin
    if (!in_reset() && status_pending) begin
      if (!status_valid)
        fail("status_valid fell before its word was taken");
      else if (status_data != status_held)
        fail("status word changed while waiting for status_ready");
    end
    status_pending = 0;
    if (status_valid && status_ready && !in_reset()) begin
      status_entry_t entry;
      last_activity = core_cycles;
      if (model.expected_status.size() == 0)
        fail($sformatf("unexpected status word %012h (tag %0d code %0d lba %08h)", status_data,
                       status_data[5:0], status_data[11:8], status_data[47:16]));
      entry = model.expected_status.pop_front();
      if (verbose)
        $display("status tag %0d code %0d lba %08h", status_data[5:0], status_data[11:8], status_data[47:16]);
      if (status_data != entry.word)
        fail($sformatf("status word %0d: expected %012h (tag %0d code %0d lba %08h), seen %012h (tag %0d code %0d lba %08h)",
                       status_words_seen, entry.word, entry.word[5:0], entry.word[11:8], entry.word[47:16],
                       status_data, status_data[5:0], status_data[11:8], status_data[47:16]));
      if (observed_pi < entry.pi_needed)
        fail($sformatf("status word %012h sent before the PI beat of its sector (or an earlier one) was read: %0d of %0d PI beats read",
                       status_data, observed_pi, entry.pi_needed));
      if (file_status.size() > 0) begin
        if (status_data != file_status[0])
          file_differs($sformatf("status word %0d differs from workload.hex: file %012h, seen %012h",
                                 status_words_seen, file_status[0], status_data));
        void'(file_status.pop_front());
      end
      tally_sector(entry);
      if (record_outcomes) begin
        sector_outcome_t outcome;
        if (pi_beats_seen.size() == 0)
          fail($sformatf("status word %012h has no pi beat to pair with", status_data));
        outcome = pi_beats_seen.pop_front();
        outcome.code = status_data[11:8];
        if (outcome.tag != status_data[5:0])
          fail($sformatf("status word %012h paired with a pi beat of tag %0d", status_data, outcome.tag));
        outcomes.push_back(outcome);
      end
      status_words_seen++;
    end else if (status_valid && !in_reset()) begin
      status_pending = 1;
      status_held = status_data;
    end
  end

  // reset handling
  always @(negedge rst_core_n or negedge rst_media_n) begin
    if (verbose)
      $display("reset at %0.3f ns: core %0d media %0d, ingress_valid %0d, egress_valid %0d, %0d egress beats expected",
               $realtime, rst_core_n, rst_media_n, ingress_valid, egress_valid, model.expected_egress.size());
    model.clear();
    clear_checkers();
    builder.queue.delete();
    builder.forget_parks();
    core_edges_out = 0;
    media_edges_out = 0;
    core_edges_media_out = 0;
    awaiting_first_take = 1;
    if (reset_restart) begin
      dma_holding = 0;
      restart_traffic();
    end else begin
      dma_junk_request = 1;
    end
    fork
      begin
        #(0.01);
        if (in_reset() && (ingress_ready || egress_valid))
          fail($sformatf("ingress_ready %0d and egress_valid %0d 10 ps after a reset input fell", ingress_ready,
                         egress_valid));
      end
    join_none
  end

  // key slot, namespace entry, a one-block part and a status-only word
  function automatic void restart_traffic();
    builder.load_slot(restart_slot);
    builder.namespace_entry(0, restart_slot, builder.rnd());
    builder.write(43, 0, 0, builder.rnd(), 1);
    builder.write(44, 0, 0, builder.rnd(), 0);
  endfunction

  // scenario building blocks
  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  function automatic logic all_idle();
    return builder.queue.size() == 0 && !dma_holding && !ingress_valid && model.expected_egress.size() == 0
           && model.expected_status.size() == 0 && model.parse_state == PARSE_HEADER;
  endfunction

  task automatic wait_idle(int settle = 20);
    int quiet;
    quiet = 0;
    while (quiet < settle) begin
      @(posedge clk_core);
      quiet = all_idle() ? quiet + 1 : 0;
    end
  endtask

  task automatic pulse_reset(logic core, logic media, real width, real media_delay = 0.0);
    if (core)
      rst_core_n = 0;
    if (media && media_delay > 0.0) begin
      #(media_delay);
      rst_media_n = 0;
      #(width - media_delay);
      rst_core_n = 1;
      #(media_delay);
    end else begin
      if (media)
        rst_media_n = 0;
      #(width);
    end
    rst_core_n = 1;
    rst_media_n = 1;
  endtask

  function automatic name_list split_tests(string text);
    name_list names;
    int start = 0;
    for (int index = 0; index <= text.len(); index++) begin
      if (index == text.len() || text[index] == ",") begin
        names.push_back(text.substr(start, index - 1));
        start = index + 1;
      end
    end
    return names;
  endfunction

  task automatic start_run();
    // Both resets fall after time zero, so the asynchronous clears see an edge whatever state the run starts in.
    rst_core_n = 1;
    rst_media_n = 1;
    #(0.1);
    rst_core_n = 0;
    rst_media_n = 0;
    model.clear();
    clear_checkers();
    builder.forget_parks();
    #(4.0 * core_period + 0.13);
    rst_media_n = 1;
    #(core_period);
    rst_core_n = 1;
    wait_core(2);
  endtask

  function automatic void setup_basic();
    builder.load_slot(1);
    builder.load_slot(2);
    builder.namespace_entry(0, 1, builder.rnd());
    builder.namespace_entry(1, 2, builder.rnd());
  endfunction

  int order [$];

  function automatic void shuffle_order(int count);
    int other;
    int swap;
    order.delete();
    for (int i = 0; i < count; i++)
      order.push_back(i);
    for (int i = count - 1; i > 0; i--) begin
      other = int'(builder.rnd() % (i + 1));
      swap = order[i];
      order[i] = order[other];
      order[other] = swap;
    end
  endfunction

  // data beat of a command that holds the given byte of one of its blocks
  function automatic int block_beat(int start_index, int block, int byte_index);
    return (16 * block + 8 * ((start_index + block) / 256) + byte_index) / 32;
  endfunction

  // runs
  task automatic run_workload();
    int count;
    real average;
    cycle_budget = 40000;
    start_run();
    load_file_workload();
    measure_period = 1;
    builder.write(40, 0, 1, builder.rnd(), 2 * 256);
    builder.write(41, 0, 6, builder.rnd(), 2 * 256);
    wait_idle();
    count = period_times.size();
    if (count < 12)
      fail($sformatf("only %0d sectors measured for the sector period", count));
    average = (period_times[count - 1] - period_times[3]) / real'(count - 4) / core_period;
    $display("sector period measured over %0d sectors after 4 of warm-up", count - 4);
    $display("FIGURE sector_cycles %0d", $rtoi(average + 0.5));
    if (file_egress.size() != 0 || file_status.size() != 0)
      fail($sformatf("%0d egress beats and %0d status words of workload.hex never came", file_egress.size(),
                     file_status.size()));
    if (file_mismatches + model_mismatches != 0)
      fail($sformatf("workload.hex differs from the bench model in %0d and from the design in %0d beats or words, first: %s",
                     model_mismatches, file_mismatches, file_mismatch));
  endtask

  task automatic finish_split();
    wait_idle();
    if (!calibrated)
      fail("no calibration resume was measured");
    if (resume_count == 0)
      fail("no resume was measured");
    $display("resumes measured %0d, worst at %s", resume_count, worst_resume_note);
    $display("FIGURE resume_latency_cycles %0d", worst_resume);
    if (worst_resume > RESUME_LIMIT)
      fail($sformatf("resume latency %0d exceeds %0d cycles (%s)", worst_resume, RESUME_LIMIT,
                     worst_resume_note));
  endtask

  task automatic calibrate_resume(int tag);
    builder.write(tag, 0, 0, builder.rnd(), 3);
    wait_idle(60);
    builder.write(tag, 1, 0, builder.rnd(), 2, 0, -1, 0, -1, -1, 1);
    wait_idle(60);
  endtask

  task automatic run_split();
    cycle_budget = 30000;
    start_run();
    setup_basic();
    wait_idle();
    calibrate_resume(5);
    for (int offset = 0; offset <= 40; offset++)
      builder.write(5, 1, 0, builder.rnd(), 1 + offset % 3, offset);
    wait_idle();
    builder.write(5, 1, 0, builder.rnd(), 256 - 86 + 256 + 7, 0);
    builder.write(9, 0, 1, builder.rnd(), 256, 3);
    builder.write(5, 1, 0, builder.rnd(), 248, 0);
    builder.write(5, 1, 0, builder.rnd(), 1, 5);
    builder.write(11, 0, 1, builder.rnd(), 255, 0);
    builder.write(11, 1, 0, builder.rnd(), 301, 0);
    builder.write(11, 1, 0, builder.rnd(), 212, 2);
    finish_split();
  endtask

  task automatic run_split_third();
    cycle_budget = 90000;
    start_run();
    setup_basic();
    wait_idle();
    calibrate_resume(6);
    for (int offset = 0; offset <= 40; offset++) begin
      builder.write(6, 1, 0, builder.rnd(), 1, 0);
      builder.write(6, 1, 0, builder.rnd(), 2, offset);
    end
    for (int offset = 0; offset <= 40; offset += 2) begin
      builder.write(20 + offset / 2, 0, offset % 2, builder.rnd(), 3 + offset % 5, 0);
      builder.write(20 + offset / 2, 1, 0, builder.rnd(), 1, 0);
      builder.write(20 + offset / 2, 1, 0, builder.rnd(), 2, offset);
    end
    builder.write(6, 1, 0, builder.rnd(), 256 - 128, 0);
    builder.write(20, 1, 0, builder.rnd(), 256 - 6, 1);
    park_every_tag();
    finish_split();
  endtask

  // every tag parked at its own index, then resumed back to back in shuffled orders
  task automatic park_every_tag();
    int tag;
    logic finish [64];
    shuffle_order(64);
    for (int i = 1; i < 64; i++)
      if (order[i] == 0) begin
        order[i] = order[0];
        order[0] = 0;
      end
    for (int i = 0; i < 64; i++)
      builder.write(order[i], 0, order[i] % 2, builder.rnd(), 1 + (order[i] * 97) % 241);

    shuffle_order(64);
    for (int i = 0; i < 64; i++)
      builder.write(order[i], 1, 0, builder.rnd(), 1 + order[i] % 3);

    // finishing and re-parking resumes interleaved
    shuffle_order(64);
    for (int i = 0; i < 64; i++) begin
      tag = order[i];
      finish[tag] = builder.rnd() % 2 == 1;
      builder.write(tag, 1, 0, builder.rnd(), finish[tag] ? 256 - builder.index[tag] : 1 + tag % 2);
    end

    shuffle_order(64);
    for (int i = 0; i < 64; i++) begin
      tag = order[i];
      if (!finish[tag])
        builder.write(tag, 1, 0, builder.rnd(), 256 - builder.index[tag]);
    end
  endtask

  task automatic run_namespace();
    int entry_slot [16];
    cycle_budget = 30000;
    start_run();
    builder.load_slot(1);
    builder.load_slot(2);
    builder.load_slot(3);
    builder.namespace_entry(2, 1, builder.rnd());
    builder.write(10, 0, 2, builder.rnd(), 4 * 256);
    builder.namespace_entry(2, 2, builder.rnd());
    builder.write(11, 0, 2, builder.rnd(), 256 + 40);
    builder.namespace_entry(2, 3, builder.rnd());
    builder.namespace_entry(4, 2, builder.rnd());
    builder.write(12, 0, 2, builder.rnd(), 100);
    builder.namespace_entry(2, 1, builder.rnd());
    builder.write(11, 1, 4, builder.rnd(), 216);
    builder.write(12, 1, 2, builder.rnd(), 156);
    builder.write(13, 0, 5, builder.rnd(), 256);
    builder.write(14, 0, 4, builder.rnd(), 256);

    // every entry written, then every entry used
    for (int entry = 0; entry < 16; entry++)
      builder.namespace_entry(entry, 1 + entry % 3, builder.rnd());
    for (int entry = 0; entry < 16; entry++)
      builder.write(40 + entry, 0, entry, builder.rnd(), 1 + entry % 2);
    for (int entry = 0; entry < 16; entry += 5)
      builder.write(40 + entry, 1, 0, builder.rnd(), 255 - entry % 2);

    // sixteen entries with their own slots and offsets, written and used in shuffled orders
    shuffle_order(32);
    for (int entry = 0; entry < 16; entry++) begin
      entry_slot[entry] = order[entry];
      builder.load_slot(entry_slot[entry]);
    end
    for (int round = 0; round < 2; round++) begin
      shuffle_order(16);
      for (int i = 0; i < 16; i++)
        builder.namespace_entry(order[i], entry_slot[(order[i] + 5 * round) % 16], builder.rnd());
      shuffle_order(16);
      for (int i = 0; i < 16; i++)
        builder.write(20 + order[i], 0, order[i], builder.rnd(), 1 + round);
    end
    wait_idle();
  endtask

  task automatic run_key();
    cycle_budget = 40000;
    start_run();
    builder.load_slot(3);
    builder.load_slot(4);
    builder.namespace_entry(3, 3, builder.rnd());
    builder.namespace_entry(4, 4, builder.rnd());
    builder.write(20, 0, 3, builder.rnd(), 100);
    builder.key(3, 0, builder.schedule(0));
    builder.write(20, 1, 3, builder.rnd(), 156);
    builder.write(21, 0, 3, builder.rnd(), 80);
    builder.key(3, 1, builder.schedule(1));
    builder.write(21, 1, 3, builder.rnd(), 176);
    builder.write(22, 0, 3, builder.rnd(), 3 * 256);
    builder.key(3, 0, builder.schedule(1));
    builder.key(3, 1, builder.schedule(1));
    builder.write(23, 0, 3, builder.rnd(), 256);
    builder.write(24, 0, 4, builder.rnd(), 2 * 256);
    builder.key(4, 1, builder.schedule(1));
    builder.write(25, 0, 4, builder.rnd(), 256);
    builder.namespace_entry(6, 9, builder.rnd());
    builder.write(26, 0, 6, builder.rnd(), 256);
    builder.key(10, 0, builder.schedule(1));
    builder.namespace_entry(7, 10, builder.rnd());
    builder.write(27, 0, 7, builder.rnd(), 256);
    builder.key(11, 1, builder.schedule(1));
    builder.namespace_entry(8, 11, builder.rnd());
    builder.write(28, 0, 8, builder.rnd(), 256);
    builder.write(29, 0, 4, builder.rnd(), 10);
    for (int n = 0; n < 256; n++)
      builder.key(4, 0, builder.schedule(0));
    builder.write(29, 1, 4, builder.rnd(), 246);
    builder.write(30, 0, 3, builder.rnd(), 10);
    builder.key(3, 0, builder.schedule(1));
    builder.write(30, 1, 3, builder.rnd(), 20);
    builder.write(30, 1, 3, builder.rnd(), 226);
    wait_idle();
  endtask

  task automatic run_backpressure();
    cycle_budget = 60000;
    start_run();
    setup_basic();
    egress_mode = 2;
    egress_high_min = 100;
    egress_high_max = 700;
    egress_low_min = 200;
    egress_low_max = 1500;
    status_mode = 2;
    status_high_min = 50;
    status_high_max = 400;
    status_low_min = 300;
    status_low_max = 2500;
    dma_gap_percent = 3;
    dma_gap_max = 4;
    builder.write(30, 0, 0, builder.rnd(), 2 * 256 + 17);
    builder.write(31, 0, 1, builder.rnd(), 256);
    builder.write(30, 1, 0, builder.rnd(), 239 + 256);
    builder.write(32, 0, 0, builder.rnd(), 1);
    builder.write(32, 1, 0, builder.rnd(), 255 + 256);
    wait_idle();
    egress_mode = 1;
    egress_percent = 40;
    status_mode = 1;
    status_percent = 30;
    builder.write(33, 0, 1, builder.rnd(), 2 * 256);
    wait_idle();

    // egress fifo filled behind held beats while status words are taken
    egress_mode = 4;
    egress_holds = 12;
    egress_hold_cycles = 400;
    status_mode = 0;
    dma_gap_percent = 0;
    builder.write(34, 0, 0, builder.rnd(), 3 * 256 + 40);
    builder.write(35, 0, 1, builder.rnd(), 2 * 256);
    builder.write(34, 1, 0, builder.rnd(), 216 + 256);
    wait_idle();
    if (egress_holds != 0)
      fail($sformatf("%0d egress holds never made", egress_holds));

    // eight sector words held back while a ninth sector reaches its last block
    budget_start = core_cycles;
    cycle_budget = 40000;
    egress_mode = 0;
    status_mode = 3;
    for (int k = 0; k < 9; k++)
      builder.write(36 + k, 0, 0, builder.rnd(), 256);
    wait_core(9000);
    status_mode = 0;
    wait_idle();

    // one sector word held back while parts that park send over 2,048 egress beats after its pi beat
    status_mode = 3;
    builder.write(45, 0, 1, builder.rnd(), 256);
    for (int k = 0; k < 9; k++)
      builder.write(46 + k, 0, 0, builder.rnd(), 255);
    wait_core(9000);
    status_mode = 0;
    wait_idle();
    for (int k = 0; k < 9; k++)
      builder.write(46 + k, 1, 0, 0, 1);
    wait_idle();
  endtask

  task automatic run_errors();
    cycle_budget = 70000;
    start_run();
    setup_basic();
    builder.write(1, 0, 0, builder.rnd(), 256, 0, -1, 0, 0, -1);
    builder.write(2, 0, 1, builder.rnd(), 2 * 256, 0, -1, 0, -1, 1);
    builder.write(3, 0, 0, builder.rnd(), 256, 0, -1, 0, 0, 0);
    builder.write(4, 1, 0, builder.rnd(), 30);
    builder.write(5, 0, 0, builder.rnd(), 50);
    builder.write(5, 0, 1, builder.rnd(), 256);
    builder.write(6, 0, 0, builder.rnd(), 2 * 256, 0, 40);
    builder.write(7, 0, 1, builder.rnd(), 256, 0, 0);
    builder.write(8, 0, 0, builder.rnd(), 256, 0, -1, 3);
    builder.write(9, 0, 0, builder.rnd(), 0);
    builder.write(9, 0, 0, builder.rnd(), 0, 0, 2);
    builder.key(0, 0, builder.schedule(1), 0, 5, 1);
    builder.key(0, 1, builder.schedule(1), 0, 9, 1);
    builder.key(0, 0, builder.schedule(1), 0, 0, 1);
    builder.namespace_entry(0, 0, builder.rnd(), 0, 2, 1);
    builder.write(10, 0, 0, builder.rnd(), 256);
    builder.unknown(8'h07, 1);
    builder.unknown(8'h00, 3);
    builder.unknown(8'hff, 2);
    builder.write(11, 0, 0, builder.rnd(), 10);
    builder.write(11, 1, 0, builder.rnd(), 20, 0, -1, 2);
    builder.write(11, 1, 0, builder.rnd(), 226 + 256 + 255);
    builder.write(11, 1, 0, builder.rnd(), 1 + 256 + 40, 0, 129);
    builder.write(12, 0, 0, builder.rnd(), 256, 0, -1, 0, 0, -1);
    builder.write(13, 0, 1, builder.rnd(), 3 * 256, 0, 60, 0, 0, 0);
    builder.write(14, 0, 0, builder.rnd(), 100);
    builder.write(14, 1, 0, builder.rnd(), 156, 0, 10);
    builder.write(15, 0, 1, builder.rnd(), 100);
    builder.write(15, 1, 0, builder.rnd(), 200, 0, 0);
    wait_idle();

    // early ingress_last inside a last part that would park
    truncate_last_part(16, 0, 3);
    truncate_last_part(17, 0, 9);
    truncate_last_part(18, 0, 30);
    truncate_last_part(19, 0, 255);
    truncate_last_part(20, 0, 256 + 1);
    truncate_last_part(21, 0, 256 + 100);
    truncate_last_part(22, 200, 56 + 7);

    // header-only continuation without a park, overlong key packet
    builder.write(23, 1, 0, builder.rnd(), 5, 0, 0);
    builder.key(0, 1, builder.schedule(1), 0, 18, 1);
    builder.write(23, 0, 0, builder.rnd(), 4);
    wait_idle();
  endtask

  task automatic truncate_last_part(int tag, int start_index, int length);
    int rest;
    int cuts [3];
    rest = (start_index + length) % 256;
    cuts[0] = block_beat(start_index, length - 1, 15);
    cuts[1] = block_beat(start_index, length - 1, 0);
    if (cuts[1] == cuts[0] && cuts[0] > 0)
      cuts[1] = cuts[0] - 1;
    cuts[2] = block_beat(start_index, length - rest, 0) + 1;
    for (int variant = 0; variant < 3; variant++) begin
      if (start_index > 0)
        builder.write(tag, 0, variant % 2, builder.rnd(), start_index);
      builder.beat_gap = 3 * variant;
      builder.write(tag, start_index > 0, variant % 2, builder.rnd(), length, 0, cuts[variant]);
      builder.beat_gap = 0;
      builder.write(tag, 1, 0, builder.rnd(), 1);
    end
  endtask

  // Flip one plaintext bit of the last beat queued, so the data no longer matches the host guard. Call it
  // right after the write, in the same time step, so the driver has not taken the beat yet.
  function automatic void corrupt_last_beat();
    dma_beat_t beat;
    beat = builder.queue[builder.queue.size() - 1];
    beat.data[0] = !beat.data[0];
    builder.queue[builder.queue.size() - 1] = beat;
  endfunction

  function automatic void expect_sector(string name, int tag, int code, logic [15:0] app_tag);
    sector_outcome_t seen;
    logic [15:0] guard;
    string guard_note;
    if (outcomes.size() == 0)
      fail($sformatf("escape case %s: no sector came on tag %0d", name, tag));
    seen = outcomes.pop_front();
    guard = seen.crc ^ ((code != 0) ? 16'hffff : 16'h0000);
    if (seen.tag != tag || seen.code != code || seen.guard != guard || seen.app_tag != app_tag)
      fail($sformatf("escape case %s: tag %0d code %0d new guard %04h application tag %04h, expected tag %0d code %0d new guard %04h application tag %04h (ciphertext crc %04h)",
                     name, seen.tag, seen.code, seen.guard, seen.app_tag, tag, code, guard, app_tag, seen.crc));
    guard_note = "as computed";
    if (code != 0)
      guard_note = "inverted";
    if (!bench_failed)
      $display("escape case %s: tag %0d code %0d, new guard %s, application tag %04h", name, tag, code,
               guard_note, app_tag);
    outcomes_checked++;
  endfunction

  task automatic run_escape();
    cycle_budget = 90000;
    record_outcomes = 1;
    start_run();
    setup_basic();
    builder.key(12, 0, builder.schedule(1));
    builder.key(13, 1, builder.schedule(1));
    builder.namespace_entry(2, 12, builder.rnd());
    builder.namespace_entry(3, 13, builder.rnd());
    builder.namespace_entry(4, 14, builder.rnd());
    wait_idle();

    // whole sectors
    builder.plan_sector(16'hffff, 1, 0);
    builder.write(1, 0, 0, builder.rnd(), 256);
    builder.plan_sector(16'hffff, 0, 1);
    builder.write(2, 0, 1, builder.rnd(), 256);
    builder.plan_sector(16'hffff, 1, 1);
    builder.write(3, 0, 0, builder.rnd(), 256);
    builder.plan_sector(16'hffff, 0, 0);
    builder.write(4, 0, 1, builder.rnd(), 256);
    wait_idle();
    expect_sector("escaped, wrong guard", 1, 0, 16'hffff);
    expect_sector("escaped, wrong reference tag", 2, 0, 16'hffff);
    expect_sector("escaped, both wrong", 3, 0, 16'hffff);
    expect_sector("escaped, pi right", 4, 0, 16'hffff);

    // escaped and checked sectors of one command
    builder.plan_sector(16'hffff, 1, 1);
    builder.plan_sector(16'h0000, 1, 0);
    builder.plan_sector(16'hffff, 0, 1);
    builder.plan_sector(16'h7fff, 0, 1);
    builder.plan_sector(16'hffff, 1, 0);
    builder.write(6, 0, 0, builder.rnd(), 5 * 256);
    wait_idle();
    expect_sector("command sector 0, escaped, both wrong", 6, 0, 16'hffff);
    expect_sector("command sector 1, checked 0000h, wrong guard", 6, 1, 16'h0000);
    expect_sector("command sector 2, escaped, wrong reference tag", 6, 0, 16'hffff);
    expect_sector("command sector 3, checked 7fffh, wrong reference tag", 6, 2, 16'h7fff);
    expect_sector("command sector 4, escaped, wrong guard", 6, 0, 16'hffff);

    // tags one bit from ffffh are checked
    for (int k = 0; k < 16; k++)
      builder.plan_sector(16'hffff ^ (16'h0001 << k), 1, 0);
    builder.write(8, 0, 1, builder.rnd(), 16 * 256);
    wait_idle();
    for (int k = 0; k < 16; k++)
      expect_sector($sformatf("checked %04h, wrong guard", 16'hffff ^ (16'h0001 << k)), 8, 1,
                    16'hffff ^ (16'h0001 << k));

    // split sectors, the pi with the last part
    builder.plan_sector(16'hffff, 1, 1);
    builder.write(30, 0, 0, builder.rnd(), 77);
    builder.write(30, 1, 0, builder.rnd(), 101);
    builder.write(30, 1, 0, builder.rnd(), 78);
    builder.plan_sector(16'hfffe, 1, 1);
    builder.write(31, 0, 1, builder.rnd(), 77);
    builder.write(31, 1, 0, builder.rnd(), 179);
    wait_idle();
    expect_sector("split in three, escaped, both wrong", 30, 0, 16'hffff);
    expect_sector("split in two, checked fffeh, both wrong", 31, 2, 16'hfffe);

    // resume that finishes an escaped sector and starts a checked one, and the reverse
    builder.plan_sector(16'hffff, 1, 1);
    builder.write(32, 0, 1, builder.rnd(), 200);
    builder.plan_sector(16'hbfff, 1, 0);
    builder.write(32, 1, 0, builder.rnd(), 56 + 256);
    builder.plan_sector(16'h1234, 0, 1);
    builder.write(33, 0, 0, builder.rnd(), 131);
    builder.plan_sector(16'hffff, 1, 1);
    builder.write(33, 1, 0, builder.rnd(), 125 + 256);
    wait_idle();
    expect_sector("resumed, escaped, both wrong", 32, 0, 16'hffff);
    expect_sector("after the resumed one, checked bfffh, wrong guard", 32, 1, 16'hbfff);
    expect_sector("resumed, checked 1234h, wrong reference tag", 33, 2, 16'h1234);
    expect_sector("after the resumed one, escaped, both wrong", 33, 0, 16'hffff);

    // first part corrupted after its guard was taken, so the parked crc fails
    builder.plan_sector(16'hffff, 0, 0);
    builder.write(40, 0, 0, builder.rnd(), 120);
    corrupt_last_beat();
    builder.write(40, 1, 0, builder.rnd(), 136);
    builder.plan_sector(16'hfeff, 0, 0);
    builder.write(41, 0, 1, builder.rnd(), 120);
    corrupt_last_beat();
    builder.write(41, 1, 0, builder.rnd(), 136);
    builder.plan_sector(16'hffff, 0, 1);
    builder.write(42, 0, 0, builder.rnd(), 33);
    corrupt_last_beat();
    builder.write(42, 1, 0, builder.rnd(), 90);
    builder.write(42, 1, 0, builder.rnd(), 133);
    wait_idle();
    expect_sector("parked crc failing, escaped", 40, 0, 16'hffff);
    expect_sector("parked crc failing, checked feffh", 41, 1, 16'hfeff);
    expect_sector("parked crc failing, three parts, escaped, wrong reference tag", 42, 0, 16'hffff);

    // truncated sectors are zero filled, pi included, so they are never escaped
    builder.plan_sector(16'hffff, 1, 1);
    builder.write(50, 0, 0, builder.rnd(), 256, 0, 100);
    builder.plan_sector(16'hffff, 0, 0);
    builder.write(51, 0, 1, builder.rnd(), 256, 0, 128);
    builder.plan_sector(16'hffff, 1, 1);
    builder.plan_sector(16'hffff, 0, 0);
    builder.write(52, 0, 0, builder.rnd(), 2 * 256, 0, 200);
    builder.plan_sector(16'hffff, 1, 1);
    builder.write(53, 0, 1, builder.rnd(), 100);
    builder.write(53, 1, 0, builder.rnd(), 156, 0, 20);
    wait_idle();
    expect_sector("truncated in the data, escaped, both wrong", 50, 5, 16'h0000);
    expect_sector("truncated before the pi, escaped", 51, 5, 16'h0000);
    expect_sector("ahead of a truncated sector, escaped, both wrong", 52, 0, 16'hffff);
    expect_sector("truncated after it, escaped", 52, 5, 16'h0000);
    expect_sector("truncated resume, escaped, both wrong", 53, 5, 16'h0000);

    // key not loaded: slot 12 has only k1, slot 13 only k2, slot 14 neither
    builder.plan_sector(16'hffff, 1, 1);
    builder.write(56, 0, 2, builder.rnd(), 256);
    builder.plan_sector(16'hffff, 1, 1);
    builder.write(57, 0, 3, builder.rnd(), 256);
    builder.plan_sector(16'hffff, 0, 0);
    builder.write(58, 0, 4, builder.rnd(), 256);
    builder.plan_sector(16'hffff, 1, 1);
    builder.write(59, 0, 4, builder.rnd(), 100);
    builder.write(59, 1, 0, builder.rnd(), 156);
    wait_idle();
    expect_sector("k2 not loaded, escaped, both wrong", 56, 3, 16'hffff);
    expect_sector("k1 not loaded, escaped, both wrong", 57, 3, 16'hffff);
    expect_sector("no key loaded, escaped", 58, 3, 16'hffff);
    expect_sector("no key loaded, resumed, escaped, both wrong", 59, 3, 16'hffff);

    // k1 reload between park and resume changes the generation, k2 reload does not
    builder.plan_sector(16'hffff, 1, 1);
    builder.write(60, 0, 0, builder.rnd(), 100);
    builder.key(1, 0, builder.schedule(1));
    builder.write(60, 1, 0, builder.rnd(), 156);
    builder.plan_sector(16'hffff, 0, 0);
    builder.write(61, 0, 0, builder.rnd(), 61);
    corrupt_last_beat();
    builder.key(1, 0, builder.schedule(0));
    builder.write(61, 1, 0, builder.rnd(), 195);
    builder.plan_sector(16'hffff, 1, 1);
    builder.write(62, 0, 1, builder.rnd(), 100);
    builder.key(2, 1, builder.schedule(1));
    builder.write(62, 1, 0, builder.rnd(), 156);
    wait_idle();
    expect_sector("k1 changed, escaped, both wrong", 60, 4, 16'hffff);
    expect_sector("k1 changed, escaped, parked crc failing", 61, 4, 16'hffff);
    expect_sector("k2 changed, escaped, both wrong", 62, 0, 16'hffff);

    if (outcomes.size() != 0)
      fail($sformatf("%0d sector outcomes left unchecked", outcomes.size()));
    $display("escape: %0d sectors checked, %s", outcomes_checked, tally_text());
  endtask

  function automatic int pick_length();
    case (builder.rnd() % 4)
      0: return 1 + int'(builder.rnd() % 20);
      1: return 20 + int'(builder.rnd() % 240);
      2: return 256;
      default: return 200 + int'(builder.rnd() % 600);
    endcase
  endfunction

  // pi of the sectors the next write makes: one in odds escaped, with a wrong guard or reference tag at
  // random, and checked ones wrong at random only with faults set
  function automatic void plan_random(int length, int odds, logic faults);
    logic escaped;
    logic bad_guard;
    logic bad_ref;
    builder.plan.delete();
    for (int s = 0; s < (length + 255) / 256; s++) begin
      escaped = builder.rnd() % odds == 0;
      bad_guard = (escaped || faults) && builder.rnd() % 2 == 0;
      bad_ref = (escaped || faults) && builder.rnd() % 2 == 0;
      builder.plan_sector(escaped ? 16'hffff : 16'(builder.rnd()), bad_guard, bad_ref);
    end
  endfunction

  // whole new sectors: the 16 checked tags one bit from ffffh with a wrong guard, then escaped ones with
  // a wrong guard, a wrong reference tag and both
  localparam int SWEEP_STEPS = 19;

  function automatic void sweep_sector(int step, int tag);
    for (int t = 0; t < 64 && builder.parked[tag]; t++)
      tag = (tag + 1) % 64;
    if (step < 16)
      builder.plan_sector(16'hffff ^ (16'h0001 << step), 1, 0);
    else
      builder.plan_sector(16'hffff, step != 17, step != 16);
    builder.write(tag, 0, int'(builder.rnd() % 4), builder.rnd(), 256);
  endfunction

  task automatic run_random();
    int blocks;
    int choice;
    int tag;
    int length;
    int iteration;
    int sweep;
    cycle_budget = 80000;
    start_run();
    for (int slot = 1; slot <= 4; slot++)
      builder.load_slot(slot);
    for (int entry = 0; entry < 4; entry++)
      builder.namespace_entry(entry, 1 + entry, builder.rnd());
    dma_gap_percent = 10;
    dma_gap_max = 6;
    egress_mode = 1;
    egress_percent = 70;
    status_mode = 1;
    status_percent = 80;
    blocks = 0;
    iteration = 0;
    sweep = 0;
    while (blocks < 4500) begin
      choice = int'(builder.rnd() % 100);
      tag = int'(builder.rnd() % 64);
      length = pick_length();
      if (choice < 35) begin
        plan_random(length, 3, 0);
        builder.write(tag, 0, int'(builder.rnd() % 4), builder.rnd(), length);
      end else if (choice < 70) begin
        for (int t = 0; t < 64 && !builder.parked[tag]; t++)
          tag = (tag + 1) % 64;
        if (!builder.parked[tag])
          length = 1 + int'(builder.rnd() % 40);
        plan_random(length, 3, 0);
        builder.write(tag, builder.parked[tag], int'(builder.rnd() % 4), builder.rnd(), length,
                      int'(builder.rnd() % 8));
      end else if (choice < 76) begin
        builder.key(1 + int'(builder.rnd() % 4), int'(builder.rnd() % 2), builder.schedule(builder.rnd() % 2 == 0));
        length = 0;
      end else if (choice < 82) begin
        builder.namespace_entry(int'(builder.rnd() % 4), 1 + int'(builder.rnd() % 4), builder.rnd());
        length = 0;
      end else if (choice < 86) begin
        plan_random(length, 2, 1);
        builder.write(tag, 0, int'(builder.rnd() % 4), builder.rnd(), length, 0, -1, 0,
                      int'(builder.rnd() % 3), int'(builder.rnd() % 3));
      end else if (choice < 89) begin
        length = 256 + int'(builder.rnd() % 300);
        plan_random(length, 2, 1);
        builder.write(tag, 0, int'(builder.rnd() % 4), builder.rnd(), length, 0, int'(builder.rnd() % 128));
      end else if (choice < 92) begin
        plan_random(length, 3, 0);
        builder.write(tag, 0, int'(builder.rnd() % 4), builder.rnd(), length, 0, -1, 1 + int'(builder.rnd() % 3));
      end else if (choice < 94) begin
        builder.unknown(8'h04 + 8'(builder.rnd() % 200), 1 + int'(builder.rnd() % 3));
        length = 0;
      end else if (choice < 97) begin
        for (int t = 0; t < 64 && builder.parked[tag]; t++)
          tag = (tag + 1) % 64;
        length = 1 + int'(builder.rnd() % 30);
        if (!builder.parked[tag])
          builder.write(tag, 1, 0, builder.rnd(), length);
      end else begin
        builder.write(tag, builder.rnd() % 2 == 1, 0, builder.rnd(), 0);
        length = 0;
      end
      // a write that makes fewer sectors than planned leaves entries for the next one
      builder.plan.delete();
      blocks = blocks + length;
      if (iteration % 2 == 1 && sweep < SWEEP_STEPS) begin
        sweep_sector(sweep, int'(builder.rnd() % 64));
        sweep++;
      end
      iteration++;
      while (builder.queue.size() > 64)
        @(posedge clk_core);
    end
    while (sweep < SWEEP_STEPS) begin
      sweep_sector(sweep, int'(builder.rnd() % 64));
      sweep++;
      while (builder.queue.size() > 64)
        @(posedge clk_core);
    end

    wait_idle();
    $display("escape mix: %s", tally_text());
    if (near_escape_tags != 16'hffff)
      fail($sformatf("tags one bit from ffffh with a guard error: %04h of ffff", near_escape_tags));
    if (escaped_guard_wrong == 0 || escaped_reftag_wrong == 0)
      fail("no escaped sector with a wrong guard or no escaped sector with a wrong reference tag");
  endtask

  task automatic reset_iteration(logic core, logic media, int trigger_beats, real delay, logic unloaded);
    int slot;
    slot = 1 + int'(builder.rnd() % 30);
    builder.load_slot(slot);
    builder.namespace_entry(0, slot, builder.rnd());
    builder.namespace_entry(1, (slot + 1) % 32, builder.rnd());
    if (unloaded) begin
      builder.write(50, 0, 1, builder.rnd(), 256);
      wait_idle();
      builder.write(51, 0, 0, builder.rnd(), 3 * 256);
    end else begin
      builder.write(52, 0, 0, builder.rnd(), 3 * 256);
    end
    repeat (trigger_beats) @(egress_taken);
    #(delay);
    if (core && media)
      pulse_reset(1, 1, RESET_NS, (trigger_beats % 2 == 1) ? 0.4 : 0.0);
    else
      pulse_reset(core, media, RESET_NS);
    builder.junk(3);
  endtask

  task automatic reset_status_pending(logic core, logic media, real delay);
    setup_basic();
    builder.write(55, 0, 0, builder.rnd(), 256);
    status_mode = 3;
    while (!status_valid)
      @(posedge clk_core);
    wait_core(5);
    @(posedge clk_media);
    #(delay);
    pulse_reset(core, media, RESET_NS);
    status_mode = 0;
    builder.junk(3);
  endtask

  task automatic run_reset(logic core, logic media);
    cycle_budget = 100000;

    // power-up reset of the minimum length on the run's own inputs, from whatever state the run starts in
    rst_core_n = 1;
    rst_media_n = 1;
    #((core && media) ? 0.13 : core ? 0.38 : 0.23);
    pulse_reset(core, media, RESET_NS);
    wait_core(2);

    // Reset edges land 0.03 ns plus quarter steps after a media edge, which keeps them off every clock edge
    // of both clocks, so the order of events at a reset never depends on the simulator.
    for (int step = 0; step < 24; step++)
      reset_iteration(core, media, 1 + step % 7, 0.03 + 0.25 * real'(step), step % 11 == 0);
    reset_status_pending(core, media, 0.03);
    reset_status_pending(core, media, 0.78);

    // state that the reset must clear
    setup_basic();
    builder.load_slot(20);
    builder.namespace_entry(2, 20, builder.rnd());
    builder.namespace_entry(3, 1, builder.rnd());
    builder.write(56, 0, 2, builder.rnd(), 256);
    builder.write(57, 0, 3, builder.rnd(), 256);
    builder.write(59, 0, 0, builder.rnd(), 10);
    builder.write(60, 0, 0, builder.rnd(), 10);
    wait_idle();
    @(posedge clk_media);
    #(0.53);
    pulse_reset(core, media, RESET_NS);
    builder.junk(3);

    setup_basic();
    builder.write(53, 0, 0, builder.rnd(), 256 + 100);
    builder.write(53, 1, 0, builder.rnd(), 156);
    builder.namespace_entry(2, 20, builder.rnd());
    builder.write(54, 0, 2, builder.rnd(), 256);
    builder.write(58, 0, 3, builder.rnd(), 256);
    builder.write(59, 1, 0, builder.rnd(), 246);
    builder.write(60, 0, 0, builder.rnd(), 256);
    wait_idle();

    // reset while a key load waits for the drain or is being written
    for (int step = 0; step < 4; step++)
      reset_key_load(core, media, 40 + 70 * step);

    reset_egress_pending(core, media, 0.03);
    reset_egress_pending(core, media, 0.78);
    reset_handshake_sweep(core, media);
    reset_fifo_sweep(core, media);
    reset_status_sweep(core, media);

    wait_idle();
    if (first_take_count == 0)
      fail("no ingress transfer followed a reset");
    $display("first ingress transfer after %0d resets: core edge %0d to %0d after the reset inputs rose, %0d to %0d after the media domain left reset",
             first_take_count, first_take_min, first_take_max, first_take_media_min, first_take_media_max);
  endtask

  // egress_ready rises inside the reset, in front of a beat that was waiting for it
  task automatic reset_egress_pending(logic core, logic media, real delay);
    setup_basic();
    builder.write(42, 0, 0, builder.rnd(), 4);
    egress_mode = 3;
    while (!egress_valid)
      @(posedge clk_media);
    repeat (3) @(posedge clk_media);
    #(delay);
    fork
      pulse_reset(core, media, RESET_NS);
      begin
        #(0.01);
        egress_mode = 0;
      end
    join
    builder.junk(3);
  endtask

  // a second reset in each cycle of the first one's release, with a header offered across both and
  // egress_ready and status_ready random
  task automatic reset_handshake_sweep(logic core, logic media);
    logic second_core;
    logic second_media;
    egress_mode = 1;
    egress_percent = 50;
    status_mode = 1;
    status_percent = 50;
    reset_restart = 1;
    for (int step = 0; step < 20; step++) begin
      restart_slot = 1 + step;
      second_core = core;
      second_media = media;
      if (core && media) begin
        second_core = step % 3 != 2;
        second_media = step % 3 != 1;
      end
      @(posedge clk_media);
      #(0.03);
      pulse_reset(core, media, RESET_NS);
      #(0.03 + 0.45 * real'(step));
      pulse_reset(second_core, second_media, RESET_NS);
      wait_idle();
    end
    reset_restart = 0;
    egress_mode = 0;
    status_mode = 0;
  endtask

  task automatic wait_ingress_done();
    do begin
      @(posedge clk_core);
      #(0.01);
    end while (builder.queue.size() != 0 || dma_holding);
  endtask

  // 40 blocks against egress held low, more than the 32 credits allow, so that a credit count
  // left too high by a reset overwrites a waiting entry
  task automatic fill_egress_fifo(int slot);
    builder.load_slot(slot);
    builder.namespace_entry(0, slot, builder.rnd());
    egress_mode = 3;
    builder.write(40, 0, 0, builder.rnd(), 40);
    wait_ingress_done();
    wait_core(200);
    egress_mode = 0;
    wait_idle();
  endtask

  // a reset at each core and media cycle of one block's way through the fifo and back as a credit,
  // from 20 ns before its egress beat, ahead of its exit from the ring, to 12 ns after it
  task automatic reset_fifo_sweep(logic core, logic media);
    real first;
    real window;
    real wait_ns;
    int points;
    int delivered;
    longint beats;
    fill_egress_fifo(7);
    builder.write(41, 0, 0, builder.rnd(), 1);
    wait_ingress_done();
    wait_idle();
    // the start moves in whole nanoseconds, which keeps the reset edges off both clocks' edges
    first = 0.03 + real'($rtoi(last_egress_ns - last_ingress_ns - 20.0));
    window = last_egress_ns - last_ingress_ns + 12.0;
    if (first < 0.03)
      first = 0.03;
    points = 0;
    delivered = 0;
    for (real delay = first; delay < window; delay += 0.65) begin
      fill_egress_fifo(7 + points % 20);
      builder.write(41, 0, 0, builder.rnd(), 1);
      beats = egress_beats_seen;
      wait_ingress_done();
      wait_ns = last_ingress_ns + delay - $realtime;
      if (wait_ns < 0.0)
        fail($sformatf("fifo sweep: reset %0.3f ns after the last ingress beat is already past", delay));
      #(wait_ns);
      if (core && media)
        pulse_reset(1, 1, RESET_NS, (points % 2 == 1) ? 0.4 : 0.0);
      else
        pulse_reset(core, media, RESET_NS);
      if (egress_beats_seen != beats)
        delivered++;
      points++;
      wait_idle();
    end
    fill_egress_fifo(8);
    $display("fifo sweep: %0d resets from %0.2f to %0.2f ns after the block's ingress beat, egress beat at %0.2f ns, %0d resets after it",
             points, first, window, window - 12.0, delivered);
    if (delivered == 0 || delivered == points)
      fail("fifo sweep: the resets do not straddle the egress beat");
  endtask

  // a reset in each cycle from a sector's pi beat, through the read pointer's crossing, to its status word
  task automatic reset_status_sweep(logic core, logic media);
    real first;
    real window;
    real wait_ns;
    int points;
    int read_pi;
    int sent_status;
    longint beats;
    longint words;
    builder.load_slot(9);
    builder.namespace_entry(0, 9, builder.rnd());
    builder.write(45, 0, 0, builder.rnd(), 256);
    wait_ingress_done();
    wait_idle();
    first = 0.03 + real'($rtoi(last_egress_ns - last_ingress_ns - 3.0));
    window = last_egress_ns - last_ingress_ns + 9.0;
    points = 0;
    read_pi = 0;
    sent_status = 0;
    for (real delay = first; delay < window; delay += 0.65) begin
      builder.load_slot(9 + points % 20);
      builder.namespace_entry(0, 9 + points % 20, builder.rnd());
      builder.write(45, 0, 0, builder.rnd(), 256);
      beats = egress_beats_seen;
      words = status_words_seen;
      wait_ingress_done();
      wait_ns = last_ingress_ns + delay - $realtime;
      if (wait_ns < 0.0)
        fail($sformatf("status sweep: reset %0.3f ns after the last ingress beat is already past", delay));
      #(wait_ns);
      if (core && media)
        pulse_reset(1, 1, RESET_NS, (points % 2 == 1) ? 0.4 : 0.0);
      else
        pulse_reset(core, media, RESET_NS);
      if (egress_beats_seen - beats == 257)
        read_pi++;
      if (status_words_seen != words)
        sent_status++;
      points++;
      wait_idle();
    end
    $display("status sweep: %0d resets from %0.2f to %0.2f ns after the sector's last ingress beat, pi beat at %0.2f ns, %0d after it and %0d after the status word",
             points, first, window, window - 9.0, read_pi, sent_status);
    if (read_pi == points || sent_status == 0 || read_pi == sent_status)
      fail("status sweep: the resets do not reach from the pi beat to the status word");
  endtask

  task automatic reset_key_load(logic core, logic media, int beats);
    setup_basic();
    builder.load_slot(25);
    builder.namespace_entry(4, 25, builder.rnd());
    builder.write(61, 0, 4, builder.rnd(), 256);
    builder.load_slot(25);
    wait_idle();
    builder.write(62, 0, 4, builder.rnd(), 256);
    builder.load_slot(25);
    repeat (beats) @(egress_taken);
    @(posedge clk_media);
    #(0.03);
    pulse_reset(core, media, RESET_NS);
    builder.junk(3);

    // slot 25 was not loaded again, so its sector reports code 3
    setup_basic();
    builder.namespace_entry(4, 25, builder.rnd());
    builder.write(63, 0, 4, builder.rnd(), 256);
    wait_idle();
  endtask

  // vector files
  logic [127:0] kat_words [0:4095];
  logic [259:0] workload_records [0:8191];

  task automatic check_kat();
    int file;
    int index;
    int cases;
    int blocks;
    int number;
    logic [2047:0] key1;
    logic [2047:0] key2;
    logic [127:0] tweak;
    logic [127:0] cipher;
    file = $fopen("tests/cases/xts_kat.hex", "r");
    if (file == 0)
      fail("tests/cases/xts_kat.hex cannot be opened");
    $fclose(file);
    for (int i = 0; i < 4096; i++)
      kat_words[i] = '0;
    $readmemh("tests/cases/xts_kat.hex", kat_words);
    index = 0;
    cases = 0;
    while (index < 4096 && kat_words[index] != 128'h0) begin
      blocks = int'(kat_words[index][15:0]);
      number = int'(kat_words[index][31:16]);
      if (blocks == 0 || index + 33 + 2 * blocks > 4096)
        fail($sformatf("xts_kat.hex: bad record at word %0d", index));
      key1 = '0;
      key2 = '0;
      for (int r = 0; r < 15; r++) begin
        key1[128*r +: 128] = kat_words[index + 3 + r];
        key2[128*r +: 128] = kat_words[index + 18 + r];
      end
      if (expand_key(key1[255:0]) != key1 || expand_key(key2[255:0]) != key2)
        fail($sformatf("xts_kat.hex case %0d: round keys differ from the bench key expansion", number));
      tweak = aes_encrypt(key2, kat_words[index + 1]);
      if (tweak != kat_words[index + 2])
        fail($sformatf("xts_kat.hex case %0d: tweak %032h, bench %032h", number, kat_words[index + 2], tweak));
      for (int j = 0; j < blocks; j++) begin
        cipher = aes_encrypt(key1, kat_words[index + 33 + j] ^ tweak) ^ tweak;
        if (cipher != kat_words[index + 33 + blocks + j])
          fail($sformatf("xts_kat.hex case %0d block %0d: ciphertext %032h, bench %032h", number, j,
                         kat_words[index + 33 + blocks + j], cipher));
        tweak = times_alpha(tweak);
      end
      index = index + 33 + 2 * blocks;
      cases++;
    end
    if (cases == 0)
      fail("xts_kat.hex holds no case");
    if (!bench_failed)
      $display("xts_kat.hex: %0d cases agree with the bench reference", cases);
  endtask

  task automatic load_file_workload();
    int file;
    int beats;
    egress_beat_t beat;
    reference_model shadow;
    file = $fopen("tests/cases/workload.hex", "r");
    if (file == 0)
      fail("tests/cases/workload.hex cannot be opened");
    $fclose(file);
    for (int i = 0; i < 8192; i++)
      workload_records[i] = '0;
    $readmemh("tests/cases/workload.hex", workload_records);
    beats = 0;
    for (int i = 0; i < 8192; i++) begin
      if (workload_records[i][259:258] == 2'd0)
        break;
      case (workload_records[i][259:258])
        2'd1: begin
          builder.push(workload_records[i][255:0], workload_records[i][257], workload_records[i][256], 0, 0);
          beats++;
        end
        2'd2: begin
          beat = '0;
          beat.data = workload_records[i][127:0];
          beat.tag = workload_records[i][133:128];
          beat.first = workload_records[i][136];
          beat.last = workload_records[i][137];
          beat.sector_first = workload_records[i][138];
          beat.sector_last = workload_records[i][139];
          file_egress.push_back(beat);
        end
        default: file_status.push_back(workload_records[i][47:0]);
      endcase
    end
    if (beats == 0 || file_egress.size() == 0 || file_status.size() == 0)
      fail("workload.hex holds no ingress, egress or status record");

    // bench model against the file alone
    shadow = new();
    for (int i = 0; i < beats; i++)
      shadow.beat(workload_records[i][255:0], workload_records[i][257], workload_records[i][256], 0, '0);
    if (shadow.expected_egress.size() != file_egress.size() || shadow.expected_status.size() != file_status.size())
      fail($sformatf("workload.hex: bench model gives %0d egress beats and %0d status words, the file %0d and %0d",
                     shadow.expected_egress.size(), shadow.expected_status.size(), file_egress.size(),
                     file_status.size()));
    for (int i = 0; i < file_egress.size(); i++) begin
      beat = shadow.expected_egress[i];
      if (beat.unknown || {beat.data, beat.tag, beat.first, beat.last, beat.sector_first, beat.sector_last}
          != {file_egress[i].data, file_egress[i].tag, file_egress[i].first, file_egress[i].last,
              file_egress[i].sector_first, file_egress[i].sector_last})
        file_differs($sformatf("workload.hex egress beat %0d: file %s, bench model %s", i,
                               beat_text(file_egress[i].data, file_egress[i].tag, file_egress[i].first,
                                         file_egress[i].last, file_egress[i].sector_first,
                                         file_egress[i].sector_last),
                               beat_text(beat.data, beat.tag, beat.first, beat.last, beat.sector_first,
                                         beat.sector_last)), 1);
    end
    for (int i = 0; i < file_status.size(); i++)
      if (shadow.expected_status[i].word != file_status[i])
        file_differs($sformatf("workload.hex status word %0d: file %012h, bench model %012h", i, file_status[i],
                               shadow.expected_status[i].word), 1);
    if (!bench_failed)
      $display("workload.hex: %0d ingress beats, %0d egress beats, %0d status words", beats, file_egress.size(),
             file_status.size());
    file_check = 1;
  endtask

  // reference self test
  task automatic self_test();
    logic [127:0] cipher;
    logic [15:0] crc;
    string digits;
    cipher = aes_encrypt(expand_key(byte_swap256(256'h000102030405060708090a0b0c0d0e0f101112131415161718191a1b1c1d1e1f)),
                         byte_swap128(128'h00112233445566778899aabbccddeeff));
    if (cipher != byte_swap128(128'h8ea2b7ca516745bfeafc49904b496089))
      fail($sformatf("reference aes-256 differs from FIPS-197, Appendix C.3: %032h", byte_swap128(cipher)));
    digits = "123456789";
    crc = 16'h0000;
    for (int i = 0; i < 9; i++)
      crc = crc_byte(crc, digits[i]);
    if (crc != 16'hd0db)
      fail($sformatf("reference crc-16 check value %04h, not d0db", crc));
    check_kat();
  endtask

  // main
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    core_period = 0.0;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.0;
    run_name = test_name;
    verbose = $test$plusargs("verbose");
    model = new();
    model.verbose = verbose;
    builder = new(seed);
    clk_core = 0;
    clk_media = 0;
    rst_core_n = 1;
    rst_media_n = 1;
    ingress_valid = 0;
    ingress_data = '0;
    ingress_first = 0;
    ingress_last = 0;
    ingress_mark = 0;
    egress_ready = 0;
    status_ready = 0;
    scan_en = 0;
    scan_in = '0;
    core_cycles = 0;
    budget_start = 0;
    last_activity = 0;
    cycle_budget = 40000;
    dma_holding = 0;
    dma_current = '0;
    dma_gap_left = 0;
    dma_junk_request = 0;
    dma_gap_percent = 0;
    dma_gap_max = 1;
    egress_mode = 0;
    egress_percent = 100;
    egress_run_left = 0;
    egress_run_high = 0;
    egress_high_min = 1;
    egress_high_max = 1;
    egress_low_min = 1;
    egress_low_max = 1;
    egress_holds = 0;
    egress_hold_cycles = 0;
    egress_hold_left = 0;
    egress_beat_held = 0;
    status_mode = 0;
    status_percent = 100;
    status_run_left = 0;
    status_run_high = 0;
    status_high_min = 1;
    status_high_max = 1;
    status_low_min = 1;
    status_low_max = 1;
    measure_period = 0;
    ring_to_egress = RING_TO_EGRESS_CYCLES;
    calibrated = 0;
    worst_resume = 0;
    resume_count = 0;
    worst_resume_note = "";
    egress_beats_seen = 0;
    status_words_seen = 0;
    last_ingress_ns = 0.0;
    last_egress_ns = 0.0;
    core_edges_out = 0;
    media_edges_out = 0;
    media_out_ns = 0.0;
    core_edges_media_out = 0;
    awaiting_first_take = 0;
    first_take_count = 0;
    first_take_min = 0;
    first_take_max = 0;
    first_take_media_min = 0;
    first_take_media_max = 0;
    reset_restart = 0;
    restart_slot = 1;
    file_mismatch = "";
    file_mismatches = 0;
    model_mismatches = 0;
    record_outcomes = 0;
    outcomes_checked = 0;
    escaped_sectors = 0;
    escaped_guard_wrong = 0;
    escaped_reftag_wrong = 0;
    near_escape_sectors = 0;
    near_escape_tags = '0;
    egress_held_data = '0;
    egress_held_marks = '0;
    status_held = '0;
    clear_checkers();
    random_gap = 64'hbf58476d1ce4e5b9 ^ {seed, 32'h0};
    random_egress = 64'h94d049bb133111eb + 64'(seed);
    random_status = 64'h2545f4914f6cdd1d - 64'(seed);
    split_run = (test_name == "split" || test_name == "split_third");
    media_follows_core = split_run;
    media_period = split_run ? core_period : 1.25;
    media_phase = (test_name == "random") ? 0.35 + 0.07 * real'(seed % 7) : 0.35;

    start_clocks();
    self_test();

    // a comma-separated list runs its tests in turn, each from its own reset
    tests = split_tests(test_name);
    foreach (tests[index]) begin
      if (index > 0) begin
        wait_idle();
        if (model.expected_egress.size() != 0 || model.expected_status.size() != 0)
          fail($sformatf("expected beats or status words left over after %s", tests[index - 1]));
      end
      budget_start = core_cycles;
      case (tests[index])
        "workload": run_workload();
        "split": run_split();
        "split_third": run_split_third();
        "namespace": run_namespace();
        "key": run_key();
        "backpressure": run_backpressure();
        "errors": run_errors();
        "reset_core": run_reset(1, 0);
        "reset_media": run_reset(0, 1);
        "reset_both": run_reset(1, 1);
        "random": run_random();
        "escape": run_escape();
        default: fail($sformatf("unknown test %s", tests[index]));
      endcase
    end

    wait_idle();
    if (model.expected_egress.size() != 0 || model.expected_status.size() != 0)
      fail("expected beats or status words left over");
    $display("run %s: %0d egress beats, %0d status words, %0d core cycles", test_name, egress_beats_seen,
             status_words_seen, core_cycles);
    $display("BENCH PASS");
    $finish;
  end

endmodule
