module xts_ring_injector (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire         cmd_valid,
  output wire         cmd_ready,
  input  wire [1:0]   cmd_kind,
  input  wire [5:0]   cmd_tag,
  input  wire         cmd_continuation,
  input  wire [4:0]   cmd_key_slot,
  input  wire         cmd_schedule,
  input  wire [31:0]  cmd_drive_lba,
  input  wire [23:0]  cmd_length,
  input  wire         cmd_key_ok,
  input  wire [3:0]   cmd_beats,
  input  wire [3:0]   cmd_code,

  input  wire         blk_valid,
  output wire         blk_ready,
  input  wire [255:0] blk_data,

  input  wire         end_valid,
  output wire         end_ready,
  input  wire         end_sector,
  input  wire         end_command,
  input  wire         end_next_mid,
  input  wire         end_truncated,
  input  wire         end_guard_ok,
  input  wire         end_reftag_ok,
  input  wire [15:0]  end_app_tag,
  input  wire [15:0]  end_crc,
  input  wire [7:0]   end_block_index,
  input  wire [31:0]  end_reftag,

  input  wire         ctx_valid,
  input  wire [7:0]   ctx_block_index,
  input  wire [4:0]   ctx_key_slot,
  input  wire [7:0]   ctx_generation,
  input  wire [31:0]  ctx_drive_lba,
  input  wire [3:0]   ctx_code,

  output wire         park_write,
  output wire [5:0]   park_tag,
  output wire [127:0] park_tweak,
  output wire [7:0]   park_block_index,
  output wire [15:0]  park_crc,
  output wire [31:0]  park_reftag,
  output wire [4:0]   park_key_slot,
  output wire [7:0]   park_generation,
  output wire [31:0]  park_drive_lba,
  output wire [3:0]   park_code,

  output wire         tweak_restore,
  output wire         tweak_step,
  output wire         tweak_use_next,
  output wire         tweak_drop,
  input  wire [127:0] tweak,
  input  wire [127:0] running_tweak,
  input  wire         tweak_next_valid,

  input  wire         slot_free,
  output wire         pick,
  output wire [4:0]   pick_key_slot,
  output wire         pick_schedule,
  output reg  [127:0] load_block,
  output reg  [127:0] load_tweak,
  output reg  [5:0]   load_tag,
  output reg          load_part_first,
  output reg          load_part_last,
  output reg          load_sector_first,
  output wire         key_write,
  output reg  [2:0]   key_write_stage,
  output wire [7:0]   key_write_address,
  output wire [127:0] key_write_data,
  input  wire         ring_empty,

  output wire         record_push,
  input  wire         record_room,
  output wire         record_status_only,
  output wire         record_sector_end,
  output wire [5:0]   record_tag,
  output wire [3:0]   record_code,
  output wire [15:0]  record_app_tag,
  output wire [31:0]  record_drive_lba,

  input  wire [5:0]   fifo_read_count,
  input  wire         status_pop,

  output wire         inject_idle
);

  localparam KIND_WRITE = 2'd0;
  localparam KIND_KEY = 2'd1;
  localparam KIND_STATUS = 2'd2;

  // current command
  reg          cur_active;
  reg  [5:0]   cur_tag;
  reg  [4:0]   cur_key_slot;
  reg  [31:0]  cur_lba;
  reg  [7:0]   cur_index;
  reg  [8:0]   part_left;
  reg  [23:0]  after;
  reg          after_pending;
  reg          cur_started;
  reg          cur_part_first;
  reg          keys_loaded;
  reg          key_changed;
  reg          resumed_sector;
  reg  [3:0]   carried_code;
  reg  [7:0]   cur_generation;
  reg          wait_end;

  // held beat
  reg  [255:0] in_data;
  reg  [1:0]   in_count;
  reg          in_upper;

  // tweak block bookkeeping
  reg          tweak_sent;
  reg          tweak_for_head;
  reg          discard_pending;

  // pick pipeline
  reg          st1_valid;
  reg          st1_tweak_block;
  reg          st1_upper;
  reg          st1_use_next;
  reg  [31:0]  st1_lba;
  reg  [5:0]   st1_tag;
  reg          st1_part_first;
  reg          st1_part_last;
  reg          st1_sector_first;
  reg          st2_valid;

  // credits
  reg  [5:0]   reserved;
  reg  [5:0]   credit_free;
  reg  [3:0]   status_used;

  // key schedule load
  reg          key_active;
  reg          key_running;
  reg          key_ok;
  reg  [4:0]   key_slot;
  reg          key_schedule;
  reg  [3:0]   key_beats_left;
  reg  [2:0]   key_pair;
  reg          key_half;
  reg  [1:0]   key_lap;
  wire [31:0]  loaded_k1;
  reg  [31:0]  loaded_k2;
  wire [7:0]   generation [0:31];

  // command pop
  wire head_write = cmd_valid & (cmd_kind == KIND_WRITE);
  wire head_new_write = head_write & ~cmd_continuation;
  wire idle_for_command = ~cur_active & ~wait_end & ~key_active;
  wire status_room = status_used != 4'd8;
  wire pop_write = idle_for_command & head_write & (~cmd_continuation | ctx_valid);
  wire pop_key = idle_for_command & cmd_valid & (cmd_kind == KIND_KEY);
  wire pop_status = idle_for_command & cmd_valid & (cmd_kind == KIND_STATUS) & record_room & status_room;

  assign cmd_ready = pop_write | pop_key | pop_status;

  wire [8:0]  new_part = |cmd_length[23:8] ? 9'd256 : {1'b0, cmd_length[7:0]};
  wire [8:0]  resume_room = 9'd256 - {1'b0, ctx_block_index};
  wire [8:0]  resume_part = (cmd_length < {15'd0, resume_room}) ? cmd_length[8:0] : resume_room;
  wire [8:0]  first_part = cmd_continuation ? resume_part : new_part;
  wire [4:0]  first_slot = cmd_continuation ? ctx_key_slot : cmd_key_slot;
  wire [8:0]  next_part = |after[23:8] ? 9'd256 : {1'b0, after[7:0]};

  // pick conditions
  wire spacing_ok = ~st1_valid & ~st2_valid;
  wire sector_last = cur_index == 8'd255;
  wire part_last = part_left == 9'd1;
  wire mid_end_next = part_last & ~sector_last;
  wire block_here = (in_count != 2'd0) | blk_valid;
  wire tweak_here = cur_started | (tweak_next_valid & ~discard_pending);
  wire credit_ok = sector_last ? (credit_free >= 6'd2) : (credit_free != 6'd0);
  wire status_ok = ~sector_last | status_room;
  wire end_mid_at_head = end_next_mid;
  wire extend_part = cur_active & ~wait_end & mid_end_next & end_valid & end_sector;

  wire data_ready = cur_active & ~wait_end & block_here & tweak_here & credit_ok & status_ok
                  & (~mid_end_next | end_mid_at_head);

  wire same_next = after != 24'd0;
  wire fresh_need = cur_active & ~cur_started;
  // a resumed part's first block goes ahead of the look-ahead tweak block, which would hold it three cycles
  wire look_ahead = cur_active & cur_started & ~cur_part_first & ~after_pending & (part_left <= 9'd12)
                  & (same_next | head_new_write);
  wire tweak_ready = ~tweak_sent & (fresh_need | look_ahead);

  wire can_pick = slot_free & spacing_ok & ~key_active;
  wire pick_tweak = can_pick & tweak_ready;
  wire pick_data = can_pick & ~tweak_ready & data_ready;

  assign pick = pick_tweak | pick_data;
  assign pick_schedule = pick_tweak;
  assign pick_key_slot = (pick_tweak & ~fresh_need & ~same_next) ? cmd_key_slot : cur_key_slot;

  wire [31:0] tweak_lba = fresh_need ? cur_lba : (same_next ? cur_lba + 32'd1 : cmd_drive_lba);

  // beat intake
  wire take_write = cur_active & ~wait_end & (in_count == 2'd0);
  wire take_key = key_running & (in_count == 2'd0) & (key_beats_left != 4'd0);

  assign blk_ready = take_write | take_key;

  // end records
  wire end_part = wait_end & ~st1_valid & end_valid & record_room;
  wire command_done = end_part & (~end_sector | end_command | ~same_next);
  // pops, picks and part extensions need wait_end low and never meet an end record, so only
  // after_pending goes ahead of a sector advance in the command block
  wire sector_advance = end_part & end_sector & ~command_done & ~after_pending;

  assign end_ready = end_part;

  wire [3:0] part_code = key_changed ? 4'd4 :
                         ~keys_loaded ? 4'd3 : 4'd0;

  // a resumed sector keeps the worst code of its earlier parts
  wire [3:0] held_code = (resumed_sector & (carried_code > part_code)) ? carried_code : part_code;

  wire [3:0] check_code = ~end_reftag_ok ? 4'd2 :
                          ~end_guard_ok ? 4'd1 : 4'd0;

  wire [3:0] sector_code = end_truncated ? 4'd5 :
                           (held_code != 4'd0) ? held_code : check_code;

  assign record_push = end_part | pop_status;
  assign record_status_only = ~end_part;
  assign record_sector_end = end_sector;
  assign record_tag = end_part ? cur_tag : cmd_tag;
  assign record_code = end_part ? sector_code : cmd_code;
  assign record_app_tag = end_app_tag;
  assign record_drive_lba = cur_lba;

  // park word
  assign park_write = end_part & ~end_sector;
  assign park_tag = cur_tag;
  assign park_tweak = running_tweak;
  assign park_block_index = end_block_index;
  assign park_crc = end_crc;
  assign park_reftag = end_reftag;
  assign park_key_slot = cur_key_slot;
  assign park_generation = cur_generation;
  assign park_code = held_code;
  assign park_drive_lba = cur_lba;

  // tweak unit control
  wire drop = discard_pending & tweak_next_valid;

  assign tweak_restore = pop_write & cmd_continuation;
  assign tweak_step = st1_valid & ~st1_tweak_block;
  assign tweak_use_next = st1_use_next;
  assign tweak_drop = drop;

  // key writes
  wire [3:0] key_round = {key_pair, key_half};
  wire key_beat_held = key_running & (in_count != 2'd0);

  assign key_write = key_beat_held & key_ok & (key_round != 4'd15);
  assign key_write_address = {key_slot, key_schedule, key_lap};
  assign key_write_data = key_half ? in_data[255:128] : in_data[127:0];

  wire key_done = key_running & (key_beats_left == 4'd0) & (in_count == 2'd0);

  // round key r sits at stage (r-1) mod 5, lap (r-1)/5, and k0 at stage 4 lap 2
  always @(*) begin
    case (key_round)
      4'd1: {key_write_stage, key_lap} = {3'd0, 2'd0};
      4'd2: {key_write_stage, key_lap} = {3'd1, 2'd0};
      4'd3: {key_write_stage, key_lap} = {3'd2, 2'd0};
      4'd4: {key_write_stage, key_lap} = {3'd3, 2'd0};
      4'd5: {key_write_stage, key_lap} = {3'd4, 2'd0};
      4'd6: {key_write_stage, key_lap} = {3'd0, 2'd1};
      4'd7: {key_write_stage, key_lap} = {3'd1, 2'd1};
      4'd8: {key_write_stage, key_lap} = {3'd2, 2'd1};
      4'd9: {key_write_stage, key_lap} = {3'd3, 2'd1};
      4'd10: {key_write_stage, key_lap} = {3'd4, 2'd1};
      4'd11: {key_write_stage, key_lap} = {3'd0, 2'd2};
      4'd12: {key_write_stage, key_lap} = {3'd1, 2'd2};
      4'd13: {key_write_stage, key_lap} = {3'd2, 2'd2};
      4'd14: {key_write_stage, key_lap} = {3'd3, 2'd2};
      default: {key_write_stage, key_lap} = {3'd4, 2'd2};
    endcase
  end

  assign inject_idle = ~cur_active & ~wait_end & ~key_active & (in_count == 2'd0)
                     & ~st1_valid & ~st2_valid & ~tweak_sent;

  // command state
  always @(posedge clk) begin
    if (!rst_n) begin
      cur_active <= 1'b0;
      wait_end <= 1'b0;
    end else begin
      if (pop_write)
        cur_active <= 1'b1;
      else if (command_done)
        cur_active <= 1'b0;

      if (pick_data & part_last)
        wait_end <= 1'b1;
      else if (end_part)
        wait_end <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (pop_write) begin
      cur_tag <= cmd_tag;
      cur_key_slot <= first_slot;
      cur_index <= cmd_continuation ? ctx_block_index : 8'd0;
      part_left <= first_part;
      after <= cmd_length;
      cur_started <= cmd_continuation;
      cur_part_first <= 1'b1;
      keys_loaded <= loaded_k1[first_slot] & loaded_k2[first_slot];
      carried_code <= ctx_code;
    end else if (pick_data) begin
      cur_index <= cur_index + 8'd1;
      part_left <= part_left - 9'd1;
      cur_started <= 1'b1;
      cur_part_first <= 1'b0;
      if (after_pending)
        after <= after - {15'd0, part_left};
    end else if (after_pending) begin
      after <= after - {15'd0, part_left};
    end else if (extend_part) begin
      part_left <= 9'd256 - {1'b0, cur_index};
      after <= 24'd0;
    end else if (sector_advance) begin
      part_left <= next_part;
      after <= after - {15'd0, next_part};
      cur_started <= 1'b0;
      cur_part_first <= 1'b1;
    end
  end

  // sector of the current command
  wire sector_clock;

  xts_clock_gate u_sector_gate (
    .clk     (clk),
    .enable  (pop_write | sector_advance),
    .scan_en (scan_en),
    .gclk    (sector_clock)
  );

  always @(posedge sector_clock) begin
    if (pop_write) begin
      cur_lba <= cmd_continuation ? ctx_drive_lba : cmd_drive_lba;
      cur_generation <= cmd_continuation ? ctx_generation : generation[first_slot];
      key_changed <= cmd_continuation & (generation[ctx_key_slot] != ctx_generation);
      resumed_sector <= cmd_continuation;
    end else begin
      cur_lba <= cur_lba + 32'd1;
      cur_generation <= generation[cur_key_slot];
      key_changed <= 1'b0;
      resumed_sector <= 1'b0;
    end
  end

  // length after the first part, settled one cycle after the pop to keep the pop path short
  always @(posedge clk)
    if (!rst_n)
      after_pending <= 1'b0;
    else
      after_pending <= pop_write;

  // held beat
  always @(posedge clk) begin
    if (!rst_n) begin
      in_count <= 2'd0;
      in_upper <= 1'b0;
    end else if (blk_valid & blk_ready) begin
      in_count <= pick_data ? {1'b0, ~part_last} : 2'd2;
      in_upper <= pick_data;
    end else if (pick_data) begin
      in_count <= part_last ? 2'd0 : in_count - 2'd1;
      in_upper <= 1'b1;
    end else if (key_beat_held & key_half) begin
      in_count <= 2'd0;
    end
  end

  wire in_clock;

  xts_clock_gate u_in_gate (
    .clk     (clk),
    .enable  (blk_valid & blk_ready),
    .scan_en (scan_en),
    .gclk    (in_clock)
  );

  always @(posedge in_clock)
    in_data <= blk_data;

  // tweak blocks
  always @(posedge clk) begin
    if (!rst_n) begin
      tweak_sent <= 1'b0;
      tweak_for_head <= 1'b0;
      discard_pending <= 1'b0;
    end else begin
      if (pick_tweak)
        tweak_sent <= 1'b1;
      else if ((pick_data & ~cur_started) | drop)
        tweak_sent <= 1'b0;

      if (pick_tweak)
        tweak_for_head <= ~fresh_need & ~same_next;
      else if (pop_write)
        tweak_for_head <= 1'b0;

      if (command_done & tweak_sent & ~tweak_for_head)
        discard_pending <= 1'b1;
      else if (drop)
        discard_pending <= 1'b0;
    end
  end

  // pick to load
  always @(posedge clk) begin
    if (!rst_n) begin
      st1_valid <= 1'b0;
      st2_valid <= 1'b0;
    end else begin
      st1_valid <= pick;
      st2_valid <= st1_valid;
    end
  end

  wire st1_clock;
  wire load_clock;

  xts_clock_gate u_st1_gate (
    .clk     (clk),
    .enable  (pick),
    .scan_en (scan_en),
    .gclk    (st1_clock)
  );

  always @(posedge st1_clock) begin
    st1_tweak_block <= pick_tweak;
    st1_upper <= (in_count != 2'd0) & in_upper;
    st1_use_next <= pick_data & ~cur_started;
    st1_lba <= tweak_lba;
    st1_tag <= cur_tag;
    st1_part_first <= pick_data & cur_part_first;
    st1_part_last <= pick_data & part_last;
    st1_sector_first <= pick_data & (cur_index == 8'd0);
  end

  xts_clock_gate u_load_gate (
    .clk     (clk),
    .enable  (st1_valid),
    .scan_en (scan_en),
    .gclk    (load_clock)
  );

  always @(posedge load_clock) begin
    load_block <= st1_tweak_block ? {96'd0, st1_lba} : ((st1_upper ? in_data[255:128] : in_data[127:0]) ^ tweak);
    load_tweak <= st1_tweak_block ? 128'd0 : tweak;
    load_tag <= st1_tag;
    load_part_first <= st1_part_first;
    load_part_last <= st1_part_last;
    load_sector_first <= st1_sector_first;
  end

  // egress and status credits
  always @(posedge clk) begin
    if (!rst_n) begin
      reserved <= 6'd0;
      credit_free <= 6'd0;
      status_used <= 4'd0;
    end else begin
      if (pick_data)
        reserved <= reserved + (sector_last ? 6'd2 : 6'd1);
      credit_free <= 6'd32 - (reserved - fifo_read_count);
      status_used <= status_used + {3'd0, pick_data & sector_last} + {3'd0, pop_status} - {3'd0, status_pop};
    end
  end

  // key schedule load
  always @(posedge clk) begin
    if (!rst_n) begin
      key_active <= 1'b0;
      key_running <= 1'b0;
    end else if (pop_key) begin
      key_active <= 1'b1;
      key_running <= 1'b0;
    end else if (key_done) begin
      key_active <= 1'b0;
      key_running <= 1'b0;
    end else if (key_active & ring_empty & spacing_ok) begin
      key_running <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (pop_key) begin
      key_ok <= cmd_key_ok;
      key_slot <= cmd_key_slot;
      key_schedule <= cmd_schedule;
      key_beats_left <= cmd_beats;
      key_pair <= 3'd0;
      key_half <= 1'b0;
    end else begin
      if (blk_valid & take_key)
        key_beats_left <= key_beats_left - 4'd1;
      if (key_beat_held) begin
        key_half <= ~key_half;
        if (key_half)
          key_pair <= key_pair + 3'd1;
      end
    end
  end

  // loaded flags and k1 generations
  wire k1_done = key_done & key_ok & ~key_schedule;
  wire k2_done = key_done & key_ok & key_schedule;
  wire k2_clock;

  xts_clock_gate u_k2_gate (
    .clk     (clk),
    .enable  (!rst_n || k2_done),
    .scan_en (scan_en),
    .gclk    (k2_clock)
  );

  always @(posedge k2_clock)
    if (!rst_n)
      loaded_k2 <= 32'd0;
    else
      loaded_k2[key_slot] <= 1'b1;

  genvar k;
  generate
    for (k = 0; k < 32; k = k + 1) begin : gen_slot
      wire      slot_clock;
      reg       slot_loaded;
      reg [7:0] slot_generation;

      xts_clock_gate u_gate (
        .clk     (clk),
        .enable  (!rst_n || (k1_done && key_slot == k)),
        .scan_en (scan_en),
        .gclk    (slot_clock)
      );

      always @(posedge slot_clock)
        if (!rst_n) begin
          slot_loaded <= 1'b0;
          slot_generation <= 8'd0;
        end else begin
          slot_loaded <= 1'b1;
          slot_generation <= slot_generation + 8'd1;
        end

      assign loaded_k1[k] = slot_loaded;
      assign generation[k] = slot_generation;
    end
  endgenerate

endmodule
