module xts_round_ring (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  output wire         slot_free,
  input  wire         pick,
  input  wire [4:0]   pick_key_slot,
  input  wire         pick_schedule,

  input  wire [127:0] load_block,
  input  wire [127:0] load_tweak,
  input  wire [5:0]   load_tag,
  input  wire         load_part_first,
  input  wire         load_part_last,
  input  wire         load_sector_first,

  output reg          exit_valid,
  output reg          exit_schedule,
  output reg  [127:0] exit_state,
  output reg  [127:0] exit_tweak,
  output reg  [5:0]   exit_tag,
  output reg          exit_part_first,
  output reg          exit_part_last,
  output reg          exit_sector_first,

  input  wire         key_write,
  input  wire [2:0]   key_write_stage,
  input  wire [7:0]   key_write_address,
  input  wire [127:0] key_write_data,
  output wire         ring_empty
);

  // slot sideband, stage s at slice s
  reg  [4:0]   sub_valid;
  reg  [9:0]   sub_lap;
  reg  [24:0]  sub_key_slot;
  reg  [4:0]   sub_schedule;
  reg  [639:0] sub_tweak;
  reg  [29:0]  sub_tag;
  reg  [4:0]   sub_part_first;
  reg  [4:0]   sub_part_last;
  reg  [4:0]   sub_sector_first;

  reg  [4:0]   round_valid;
  reg  [9:0]   round_lap;
  reg  [24:0]  round_key_slot;
  reg  [4:0]   round_schedule;
  reg  [639:0] round_tweak;
  reg  [29:0]  round_tag;
  reg  [4:0]   round_part_first;
  reg  [4:0]   round_part_last;
  reg  [4:0]   round_sector_first;

  wire [639:0] round_state;

  reg          pick_delay1;
  reg          pick_delay2;
  reg  [4:0]   pick_key_slot_delay1;
  reg  [4:0]   pick_key_slot_delay2;
  reg          pick_schedule_delay1;
  reg          pick_schedule_delay2;

  // injection at stage 4
  wire         load = pick_delay2;
  wire         enter_valid = load | sub_valid[4];
  wire [1:0]   enter_lap = load ? 2'd0 : sub_lap[9:8] + 2'd1;
  wire [4:0]   enter_key_slot = load ? pick_key_slot_delay2 : sub_key_slot[24:20];
  wire         enter_schedule = load ? pick_schedule_delay2 : sub_schedule[4];

  wire         last_visit_next = sub_lap[7:6] == 2'd2;
  wire         last_visit_done = round_valid[3] & (round_lap[7:6] == 2'd2);

  assign slot_free = ~sub_valid[3] | last_visit_next;

  assign ring_empty = ~(|sub_valid | |round_valid | exit_valid | pick_delay1 | pick_delay2);

  always @(posedge clk) begin
    if (!rst_n) begin
      pick_delay1 <= 1'b0;
      pick_delay2 <= 1'b0;
    end else begin
      pick_delay1 <= pick;
      pick_delay2 <= pick_delay1;
    end
  end

  always @(posedge clk) begin
    pick_key_slot_delay1 <= pick_key_slot;
    pick_key_slot_delay2 <= pick_key_slot_delay1;
    pick_schedule_delay1 <= pick_schedule;
    pick_schedule_delay2 <= pick_schedule_delay1;
  end

  // slot advance
  always @(posedge clk) begin
    if (!rst_n) begin
      sub_valid <= 5'd0;
      round_valid <= 5'd0;
    end else begin
      sub_valid <= {round_valid[3] & ~last_visit_done, round_valid[2:0], round_valid[4]};
      round_valid <= {enter_valid, sub_valid[3:0]};
    end
  end

  always @(posedge clk) begin
    sub_lap <= {round_lap[7:0], round_lap[9:8]};
    sub_key_slot <= {round_key_slot[19:0], round_key_slot[24:20]};
    sub_schedule <= {round_schedule[3:0], round_schedule[4]};
    sub_tweak <= {round_tweak[511:0], round_tweak[639:512]};
    sub_tag <= {round_tag[23:0], round_tag[29:24]};
    sub_part_first <= {round_part_first[3:0], round_part_first[4]};
    sub_part_last <= {round_part_last[3:0], round_part_last[4]};
    sub_sector_first <= {round_sector_first[3:0], round_sector_first[4]};

    round_lap <= {enter_lap, sub_lap[7:0]};
    round_key_slot <= {enter_key_slot, sub_key_slot[19:0]};
    round_schedule <= {enter_schedule, sub_schedule[3:0]};
    round_tweak <= {load ? load_tweak : sub_tweak[639:512], sub_tweak[511:0]};
    round_tag <= {load ? load_tag : sub_tag[29:24], sub_tag[23:0]};
    round_part_first <= {load ? load_part_first : sub_part_first[4], sub_part_first[3:0]};
    round_part_last <= {load ? load_part_last : sub_part_last[4], sub_part_last[3:0]};
    round_sector_first <= {load ? load_sector_first : sub_sector_first[4], sub_sector_first[3:0]};
  end

  // exit register
  always @(posedge clk) begin
    if (!rst_n)
      exit_valid <= 1'b0;
    else
      exit_valid <= last_visit_done;
  end

  wire exit_clock;

  xts_clock_gate u_exit_gate (
    .clk     (clk),
    .enable  (last_visit_done),
    .scan_en (scan_en),
    .gclk    (exit_clock)
  );

  always @(posedge exit_clock) begin
    exit_schedule <= round_schedule[3];
    exit_state <= round_state[511:384];
    exit_tweak <= round_tweak[511:384];
    exit_tag <= round_tag[23:18];
    exit_part_first <= round_part_first[3];
    exit_part_last <= round_part_last[3];
    exit_sector_first <= round_sector_first[3];
  end

  // key reads, each for the slot entering the previous round register
  wire [4:0]  stage_read;
  wire [24:0] stage_key_slot;
  wire [4:0]  stage_schedule;
  wire [9:0]  stage_lap;
  wire [4:0]  stage_write;

  assign stage_read = {pick | (sub_valid[3] & ~last_visit_next), sub_valid[2:0], enter_valid};
  assign stage_key_slot = {pick ? pick_key_slot : sub_key_slot[19:15], sub_key_slot[14:0], enter_key_slot};
  assign stage_schedule = {pick ? pick_schedule : sub_schedule[3], sub_schedule[2:0], enter_schedule};
  assign stage_lap = {pick ? 2'd2 : sub_lap[7:6], sub_lap[5:0], enter_lap};

  genvar s;
  generate
    for (s = 0; s < 5; s = s + 1) begin : gen_write
      assign stage_write[s] = key_write & (key_write_stage == s);
    end
  endgenerate

  // stages
  xts_round_stage u_stage0 (
    .clk               (clk),
    .state_in          (round_state[639:512]),
    .mix_bypass        (1'b0),
    .inject            (1'b0),
    .inject_block      (128'd0),
    .key_read          (stage_read[0]),
    .key_read_slot     (stage_key_slot[4:0]),
    .key_read_schedule (stage_schedule[0]),
    .key_read_lap      (stage_lap[1:0]),
    .key_write         (stage_write[0]),
    .key_write_address (key_write_address),
    .key_write_data    (key_write_data),
    .round_state       (round_state[127:0])
  );

  xts_round_stage u_stage1 (
    .clk               (clk),
    .state_in          (round_state[127:0]),
    .mix_bypass        (1'b0),
    .inject            (1'b0),
    .inject_block      (128'd0),
    .key_read          (stage_read[1]),
    .key_read_slot     (stage_key_slot[9:5]),
    .key_read_schedule (stage_schedule[1]),
    .key_read_lap      (stage_lap[3:2]),
    .key_write         (stage_write[1]),
    .key_write_address (key_write_address),
    .key_write_data    (key_write_data),
    .round_state       (round_state[255:128])
  );

  xts_round_stage u_stage2 (
    .clk               (clk),
    .state_in          (round_state[255:128]),
    .mix_bypass        (1'b0),
    .inject            (1'b0),
    .inject_block      (128'd0),
    .key_read          (stage_read[2]),
    .key_read_slot     (stage_key_slot[14:10]),
    .key_read_schedule (stage_schedule[2]),
    .key_read_lap      (stage_lap[5:4]),
    .key_write         (stage_write[2]),
    .key_write_address (key_write_address),
    .key_write_data    (key_write_data),
    .round_state       (round_state[383:256])
  );

  // visit 14 skips mixcolumns
  xts_round_stage u_stage3 (
    .clk               (clk),
    .state_in          (round_state[383:256]),
    .mix_bypass        (last_visit_next),
    .inject            (1'b0),
    .inject_block      (128'd0),
    .key_read          (stage_read[3]),
    .key_read_slot     (stage_key_slot[19:15]),
    .key_read_schedule (stage_schedule[3]),
    .key_read_lap      (stage_lap[7:6]),
    .key_write         (stage_write[3]),
    .key_write_address (key_write_address),
    .key_write_data    (key_write_data),
    .round_state       (round_state[511:384])
  );

  // injected block takes k0 from this stage's key register
  xts_round_stage u_stage4 (
    .clk               (clk),
    .state_in          (round_state[511:384]),
    .mix_bypass        (1'b0),
    .inject            (load),
    .inject_block      (load_block),
    .key_read          (stage_read[4]),
    .key_read_slot     (stage_key_slot[24:20]),
    .key_read_schedule (stage_schedule[4]),
    .key_read_lap      (stage_lap[9:8]),
    .key_write         (stage_write[4]),
    .key_write_address (key_write_address),
    .key_write_data    (key_write_data),
    .round_state       (round_state[639:512])
  );

  // schedule checks
  reg  [5:0]  check_cycle;
  reg  [29:0] check_sub_stamp;
  reg  [29:0] check_round_stamp;
  reg  [4:0]  check_read;
  reg  [39:0] check_read_address;
  reg  [4:0]  check_key_read;
  reg  [39:0] check_key_address;
  wire [29:0] check_sub_age;
  wire [5:0]  check_exit_age = check_cycle - check_round_stamp[23:18];
  reg         check_armed;
  integer     k;

  // the history means nothing until a reset has cleared the ring, and a random power-up state can show rst_n high
  initial check_armed = 1'b0;

  always @(posedge clk)
    if (!rst_n)
      check_armed <= 1'b1;

  generate
    for (s = 0; s < 5; s = s + 1) begin : gen_check_age
      assign check_sub_age[6*s +: 6] = check_cycle - check_sub_stamp[6*s +: 6];
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n)
      check_cycle <= 6'd0;
    else
      check_cycle <= check_cycle + 6'd1;
    check_sub_stamp <= {check_round_stamp[23:0], check_round_stamp[29:24]};
    check_round_stamp <= {load ? check_cycle : check_sub_stamp[29:24], check_sub_stamp[23:0]};
    check_read <= stage_read & ~stage_write;
    check_read_address <= {stage_key_slot[24:20], stage_schedule[4], stage_lap[9:8],
                           stage_key_slot[19:15], stage_schedule[3], stage_lap[7:6],
                           stage_key_slot[14:10], stage_schedule[2], stage_lap[5:4],
                           stage_key_slot[9:5], stage_schedule[1], stage_lap[3:2],
                           stage_key_slot[4:0], stage_schedule[0], stage_lap[1:0]};
    check_key_read <= check_read;
    check_key_address <= check_read_address;
  end

  // a slot in sub register s at edge t+2v is on visit v, so stage s read its key at t+2v-2
  always @(posedge clk) begin
    for (k = 0; k < 5; k = k + 1) begin
      if (check_armed && rst_n && sub_valid[k]) begin
        assert (check_sub_age[6*k] == 1'b0);
        assert ((check_sub_age[6*k +: 6] / 2 - 1) % 5 == k);
        assert (sub_lap[2*k +: 2] == (check_sub_age[6*k +: 6] / 2 - 1) / 5);
        assert (check_key_read[k]);
        assert (check_key_address[8*k +: 8] == {sub_key_slot[5*k +: 5], sub_schedule[k], sub_lap[2*k +: 2]});
      end
    end
  end

  always @(posedge clk) begin
    if (check_armed && rst_n && load) begin
      assert (check_key_read[4]);
      assert (check_key_address[39:32] == {pick_key_slot_delay2, pick_schedule_delay2, 2'd2});
    end
    if (check_armed && rst_n && last_visit_done)
      assert (check_exit_age == 6'd29);
    if (check_armed && rst_n && pick)
      assert (slot_free);
    if (check_armed && rst_n && key_write)
      assert (ring_empty && !pick);
  end

endmodule
