module xts_ingress_parser (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         accept_enable,

  input  wire         ingress_valid,
  output wire         ingress_ready,
  input  wire [255:0] ingress_data,
  input  wire         ingress_first,
  input  wire         ingress_last,

  output reg          out_valid,
  input  wire         out_ready,
  output reg  [255:0] out_data,
  input  wire         staging_empty,

  output wire         guard_beat_valid,
  output reg          guard_beat_half,
  output reg          guard_beat_start,
  output reg          guard_beat_resume,
  output reg  [15:0]  guard_start_crc,
  output reg          mark_valid,
  output reg          mark_sector,
  output reg          mark_command,
  output reg          mark_truncated,
  output reg  [15:0]  mark_guard,
  output reg  [15:0]  mark_app_tag,
  output reg  [31:0]  mark_pi_reftag,
  output reg  [31:0]  mark_expected_reftag,
  output reg  [7:0]   mark_block_index,
  input  wire         record_valid,
  input  wire         record_sector,
  input  wire         record_command,
  input  wire         record_truncated,
  input  wire         record_guard_ok,
  input  wire         record_reftag_ok,
  input  wire [15:0]  record_app_tag,
  input  wire [15:0]  record_crc,
  input  wire [7:0]   record_block_index,
  input  wire [31:0]  record_reftag,
  input  wire         guard_busy,

  output wire         end_valid,
  input  wire         end_ready,
  output wire         end_sector,
  output wire         end_next_mid,
  output wire         end_command,
  output wire         end_truncated,
  output wire         end_guard_ok,
  output wire         end_reftag_ok,
  output wire [15:0]  end_app_tag,
  output wire [15:0]  end_crc,
  output wire [7:0]   end_block_index,
  output wire [31:0]  end_reftag,

  output reg          cmd_push0_valid,
  output reg  [111:0] cmd_push0_data,
  output reg          cmd_push1_valid,
  output wire [111:0] cmd_push1_data,
  input  wire [3:0]   cmd_count,

  output wire [3:0]   ns_read_index,
  input  wire [4:0]   ns_read_key_slot,
  input  wire [31:0]  ns_read_offset,
  output reg          ns_write,
  output reg  [3:0]   ns_write_index,
  output reg  [4:0]   ns_write_key_slot,
  output reg  [31:0]  ns_write_offset,

  output reg          ctx_read,
  output reg  [5:0]   ctx_read_tag,
  input  wire         ctx_valid,
  input  wire [7:0]   ctx_block_index,
  input  wire [15:0]  ctx_crc,
  input  wire [31:0]  ctx_reftag,
  output reg          parked_set,
  output reg          parked_clear,
  output reg  [5:0]   parked_tag,
  input  wire [63:0]  parked,

  input  wire         inject_idle
);

  localparam MODE_HEADER = 3'd0;
  localparam MODE_WRITE = 3'd1;
  localparam MODE_KEY = 3'd2;
  localparam MODE_DISCARD = 3'd3;
  localparam MODE_CONTEXT = 3'd4;

  localparam KIND_WRITE = 2'd0;
  localparam KIND_KEY = 2'd1;
  localparam KIND_STATUS = 2'd2;

  // command entry: kind, tag, continuation, key slot, schedule, drive lba, reftag, length, key ok, beats, code
  function [111:0] entry;
    input [1:0]  kind;
    input [5:0]  tag;
    input        continuation;
    input [4:0]  key_slot;
    input        schedule;
    input [31:0] reftag;
    input [23:0] length;
    input        key_ok;
    input [3:0]  beats;
    input [3:0]  code;
    begin
      entry = {code, beats, key_ok, length, reftag, 32'd0, schedule, key_slot, continuation, tag, kind};
    end
  endfunction

  // two-entry port buffer
  reg [1:0]   slot_first;
  reg [1:0]   slot_last;
  reg [1:0]   slot_special;
  reg [1:0]   slot_write;
  reg [1:0]   slot_key;
  reg [1:0]   slot_namespace;
  reg [1:0]   slot_empty_length;
  reg [1:0]   slot_big;
  reg [1:0]   held;
  reg         read_slot;
  reg         write_slot;
  reg         ready_q;

  wire [255:0] slot_data [0:1];
  wire         pr_valid = held != 2'd0;
  wire [255:0] pr_data = slot_data[read_slot];
  wire         pr_first = slot_first[read_slot];
  wire         pr_last = slot_last[read_slot];

  // framing state
  reg [2:0]   mode;
  reg [1:0]   context_step;
  reg [8:0]   resume_left;
  reg [8:0]   resume_blocks;
  reg         resume_fits;
  reg         fill;
  reg         flush;
  reg [1:0]   position;
  reg [1:0]   left_count;
  reg [191:0] left_data;
  reg [9:0]   part_qwords;
  reg         part_small;
  reg [9:0]   sector_qwords;
  reg         part_pi;
  reg         part_start;
  reg         part_resume;
  reg [23:0]  command_blocks;
  reg         command_reduce;
  reg [7:0]   end_index;
  reg [31:0]  expected_reftag;
  reg [5:0]   tag;
  reg [23:0]  header_length;
  reg         header_last;
  reg [3:0]   key_count;
  reg [4:0]   key_slot;
  reg         key_schedule;
  reg         discard_report;
  reg         out_write;
  reg         out_fresh;
  reg [31:0]  push1_offset;
  reg [16:0]  push1_low_sum;
  reg [64:0]  push1_upper;
  reg [14:0]  push1_lower;

  wire [3:0] end_count;
  reg        command_room;
  reg        end_room;

  assign ingress_ready = rst_n & accept_enable & ready_q;
  assign guard_beat_valid = out_fresh & out_write;

  // resource checks, room flags assume the most pushes the next cycle can make
  wire out_free = !out_valid || out_ready;
  wire [3:0] pending_pushes = {3'd0, cmd_push0_valid} + {3'd0, cmd_push1_valid};
  wire [4:0] command_level = {1'b0, cmd_count} + {1'b0, pending_pushes};
  wire go = out_free && command_room && end_room;
  wire write_step = go && (pr_valid || fill || flush);
  wire config_wait = parked_set | parked_clear | ns_write;
  wire front_empty = inject_idle && staging_empty && cmd_count == 4'd0 && !cmd_push0_valid &&
                     !cmd_push1_valid && end_count == 4'd0 && !guard_busy && !mark_valid && !out_valid;

  // header fields, type and length flags decoded at capture
  wire [5:0]  header_tag = pr_data[13:8];
  wire        header_continuation = pr_data[16];
  wire [31:0] header_reftag = pr_data[63:32];
  wire [23:0] header_blocks = pr_data[87:64];
  wire        header_parked = parked[header_tag];
  wire        header_write = slot_write[read_slot];
  wire        header_key = slot_key[read_slot];
  wire        header_namespace = slot_namespace[read_slot];
  wire        header_empty = slot_empty_length[read_slot];
  wire        header_big = slot_big[read_slot];

  assign ns_read_index = pr_data[23:20];

  // realignment
  wire [255:0] source = fill ? 256'd0 : pr_data;
  reg  [255:0] shifted;
  reg  [447:0] joined;
  reg  [63:0]  pi_word;

  wire [2:0] avail = 3'd4 - {1'b0, position};
  wire       data_done = part_small && part_qwords[2:0] <= avail;
  wire [2:0] take = flush ? 3'd0 : (data_done ? part_qwords[2:0] : avail);
  wire [2:0] joined_count = {1'b0, left_count} + take;
  wire       emit_full = joined_count[2];
  wire       emit_half = !emit_full && data_done && joined_count != 3'd0;
  wire       flush_needed = emit_full && data_done && joined_count != 3'd4;
  wire       part_closed = data_done && !flush_needed;
  wire [2:0] position1 = {1'b0, position} + take;
  wire       pi_here = part_closed && part_pi && !position1[2];
  wire       command_mid_end = part_closed && !part_pi;
  wire [2:0] position2 = position1 + {2'd0, pi_here};
  wire       beat_end = position2[2];
  wire       command_blocks_zero = command_blocks == 24'd0;
  wire       command_blocks_big = |command_blocks[23:8];
  wire       command_done = command_mid_end || (pi_here && command_blocks_zero);
  wire [9:0] part_after = data_done ? 10'd0 : part_qwords - {7'd0, avail};
  wire       part_near = part_qwords <= {7'd0, avail} + 10'd4;
  wire [9:0] sector_after = sector_qwords - {7'd0, avail};
  wire       sector_near = sector_qwords <= {7'd0, avail} + 10'd4;

  always @(*) begin
    case (position)
      2'd0: shifted = source;
      2'd1: shifted = {64'd0, source[255:64]};
      2'd2: shifted = {128'd0, source[255:128]};
      default: shifted = {192'd0, source[255:192]};
    endcase
    case (left_count)
      2'd0: joined = {192'd0, shifted};
      2'd1: joined = {128'd0, shifted, left_data[63:0]};
      2'd2: joined = {64'd0, shifted, left_data[127:0]};
      default: joined = {shifted, left_data};
    endcase
    case (position1[1:0])
      2'd0: pi_word = source[63:0];
      2'd1: pi_word = source[127:64];
      2'd2: pi_word = source[191:128];
      default: pi_word = source[255:192];
    endcase
  end

  // continuation start from the context word
  wire [9:0]  resume_end = {2'd0, ctx_block_index} + {1'b0, header_length[8:0]};
  wire        resume_fits_next = header_length[23:9] == 15'd0 && resume_end[9:8] == 2'd0;
  wire [8:0]  resume_left_next = 9'd256 - {1'b0, ctx_block_index};

  // next state
  reg         consume;
  reg         emit;
  reg         emit_key;
  reg [2:0]   mode_next;
  reg [1:0]   context_step_next;
  reg         load_context;
  reg         fill_next;
  reg         flush_next;
  reg [1:0]   position_next;
  reg [1:0]   left_count_next;
  reg [191:0] left_data_next;
  reg [9:0]   part_qwords_next;
  reg         part_small_next;
  reg [9:0]   sector_qwords_next;
  reg         part_pi_next;
  reg         part_start_next;
  reg         part_resume_next;
  reg [23:0]  command_blocks_next;
  reg         command_reduce_next;
  wire [23:0] command_rest = command_blocks_big ? command_blocks - 24'd256 : 24'd0;
  reg [7:0]   end_index_next;
  reg [31:0]  expected_reftag_next;
  reg [5:0]   tag_next;
  reg [3:0]   key_count_next;
  reg         discard_report_next;
  reg         mark_next;
  reg         mark_sector_next;
  reg         mark_command_next;
  reg         push0_next;
  reg [111:0] push0_entry_next;
  reg         push1_next;
  reg [111:0] push1_entry_next;
  reg [31:0]  push1_offset_next;
  reg         ctx_read_next;
  reg         parked_set_next;
  reg         parked_clear_next;
  reg         ns_write_next;
  reg         load_header;
  reg         load_resume;
  reg         load_key_header;
  reg         load_command_blocks;
  reg         load_reftag;

  always @(*) begin
    consume = 1'b0;
    emit = 1'b0;
    emit_key = 1'b0;
    mode_next = mode;
    context_step_next = context_step;
    load_context = 1'b0;
    fill_next = fill;
    flush_next = flush;
    position_next = position;
    left_count_next = left_count;
    left_data_next = left_data;
    part_qwords_next = part_qwords;
    part_small_next = part_small;
    sector_qwords_next = sector_qwords;
    part_pi_next = part_pi;
    part_start_next = part_start;
    part_resume_next = part_resume;
    // the first part of a new command is taken off the length one cycle after its header
    command_blocks_next = command_reduce ? command_rest : command_blocks;
    load_command_blocks = command_reduce;
    command_reduce_next = 1'b0;
    end_index_next = end_index;
    expected_reftag_next = expected_reftag;
    tag_next = tag;
    key_count_next = key_count;
    discard_report_next = discard_report;
    mark_next = 1'b0;
    mark_sector_next = 1'b0;
    mark_command_next = 1'b0;
    push0_next = 1'b0;
    push0_entry_next = 112'd0;
    push1_next = 1'b0;
    push1_entry_next = 112'd0;
    push1_offset_next = 32'd0;
    ctx_read_next = 1'b0;
    parked_set_next = 1'b0;
    parked_clear_next = 1'b0;
    ns_write_next = 1'b0;
    load_header = 1'b0;
    load_resume = 1'b0;
    load_key_header = 1'b0;
    load_reftag = 1'b0;

    case (mode)
      MODE_HEADER: begin
        if (pr_valid && go && !config_wait) begin
          if (!pr_first) begin
            consume = 1'b1;
          end else if (header_write) begin
            if (header_empty) begin
              consume = 1'b1;
              push1_next = 1'b1;
              push1_entry_next = entry(KIND_STATUS, header_tag, 1'b0, 5'd0, 1'b0, 32'd0, 24'd0, 1'b0, 4'd0, 4'd8);
              discard_report_next = 1'b0;
              if (!pr_last)
                mode_next = MODE_DISCARD;
            end else if (header_continuation) begin
              // taken only once the injector and the whole front are idle
              if (front_empty) begin
                consume = 1'b1;
                if (!header_parked) begin
                  push1_next = 1'b1;
                  push1_entry_next = entry(KIND_STATUS, header_tag, 1'b0, 5'd0, 1'b0, 32'd0, 24'd0, 1'b0, 4'd0, 4'd6);
                  discard_report_next = 1'b0;
                  if (!pr_last)
                    mode_next = MODE_DISCARD;
                end else begin
                  parked_clear_next = 1'b1;
                  ctx_read_next = 1'b1;
                  tag_next = header_tag;
                  load_header = 1'b1;
                  context_step_next = 2'd0;
                  mode_next = MODE_CONTEXT;
                end
              end
            end else begin
              consume = 1'b1;
              tag_next = header_tag;
              if (header_parked) begin
                parked_clear_next = 1'b1;
                push0_next = 1'b1;
                push0_entry_next = entry(KIND_STATUS, header_tag, 1'b0, 5'd0, 1'b0, 32'd0, 24'd0, 1'b0, 4'd0, 4'd7);
              end
              push1_next = 1'b1;
              if (pr_last) begin
                push1_entry_next = entry(KIND_STATUS, header_tag, 1'b0, 5'd0, 1'b0, 32'd0, 24'd0, 1'b0, 4'd0, 4'd5);
              end else begin
                push1_entry_next = entry(KIND_WRITE, header_tag, 1'b0, ns_read_key_slot, 1'b0, header_reftag,
                                         header_blocks, 1'b0, 4'd0, 4'd0);
                push1_offset_next = ns_read_offset;
                mode_next = MODE_WRITE;
                fill_next = 1'b0;
                flush_next = 1'b0;
                position_next = 2'd0;
                left_count_next = 2'd0;
                part_qwords_next = header_big ? 10'd512 : {1'b0, header_blocks[7:0], 1'b0};
                part_small_next = !header_big && header_blocks[7:0] <= 8'd2;
                sector_qwords_next = 10'd512;
                part_pi_next = header_big;
                part_start_next = 1'b1;
                part_resume_next = 1'b0;
                command_blocks_next = header_blocks;
                load_command_blocks = 1'b1;
                command_reduce_next = 1'b1;
                end_index_next = header_blocks[7:0];
                expected_reftag_next = header_reftag;
                load_reftag = 1'b1;
              end
            end
          end else if (header_key) begin
            consume = 1'b1;
            load_key_header = 1'b1;
            key_count_next = 4'd0;
            if (pr_last) begin
              push0_next = 1'b1;
              push0_entry_next = entry(KIND_KEY, 6'd0, 1'b0, pr_data[12:8], pr_data[16], 32'd0, 24'd0, 1'b0, 4'd0, 4'd0);
              push1_next = 1'b1;
              push1_entry_next = entry(KIND_STATUS, 6'd0, 1'b0, 5'd0, 1'b0, 32'd0, 24'd0, 1'b0, 4'd0, 4'd8);
            end else begin
              mode_next = MODE_KEY;
            end
          end else if (header_namespace) begin
            consume = 1'b1;
            if (pr_last) begin
              ns_write_next = 1'b1;
            end else begin
              push1_next = 1'b1;
              push1_entry_next = entry(KIND_STATUS, 6'd0, 1'b0, 5'd0, 1'b0, 32'd0, 24'd0, 1'b0, 4'd0, 4'd8);
              discard_report_next = 1'b0;
              mode_next = MODE_DISCARD;
            end
          end else begin
            consume = 1'b1;
            push1_next = 1'b1;
            push1_entry_next = entry(KIND_STATUS, 6'd0, 1'b0, 5'd0, 1'b0, 32'd0, 24'd0, 1'b0, 4'd0, 4'd8);
            discard_report_next = 1'b0;
            if (!pr_last)
              mode_next = MODE_DISCARD;
          end
        end
      end

      MODE_CONTEXT: begin
        // ctx_read is high in the first step, the part is sized from the word in the next two
        if (context_step == 2'd0) begin
          context_step_next = 2'd1;
        end else if (context_step == 2'd1) begin
          if (ctx_valid) begin
            load_context = 1'b1;
            context_step_next = 2'd2;
          end
        end else if (go) begin
          load_resume = 1'b1;
          push1_next = 1'b1;
          push1_entry_next = entry(KIND_WRITE, tag, 1'b1, 5'd0, 1'b0, 32'd0, header_length, 1'b0, 4'd0, 4'd0);
          mode_next = MODE_WRITE;
          flush_next = 1'b0;
          position_next = 2'd0;
          left_count_next = 2'd0;
          part_start_next = 1'b1;
          part_resume_next = 1'b1;
          expected_reftag_next = ctx_reftag;
          load_reftag = 1'b1;
          end_index_next = ctx_block_index + header_length[7:0];
          sector_qwords_next = {resume_left, 1'b0};
          if (header_last) begin
            // no data beat at all: zero fill the parked sector
            fill_next = 1'b1;
            part_qwords_next = {resume_left, 1'b0};
            part_small_next = resume_left <= 9'd2;
            part_pi_next = 1'b1;
            command_blocks_next = 24'd0;
            load_command_blocks = 1'b1;
          end else begin
            fill_next = 1'b0;
            part_qwords_next = {resume_blocks, 1'b0};
            part_small_next = resume_blocks <= 9'd2;
            part_pi_next = !resume_fits;
            command_blocks_next = resume_fits ? 24'd0 : header_length - {15'd0, resume_left};
            load_command_blocks = 1'b1;
          end
        end
      end

      MODE_KEY: begin
        if (pr_valid && go) begin
          consume = 1'b1;
          if (key_count < 4'd8)
            emit_key = 1'b1;
          if (key_count != 4'd15)
            key_count_next = key_count + 4'd1;
          if (pr_last) begin
            mode_next = MODE_HEADER;
            push0_next = 1'b1;
            push0_entry_next = entry(KIND_KEY, 6'd0, 1'b0, key_slot, key_schedule, 32'd0, 24'd0,
                                     key_count == 4'd7, key_count < 4'd8 ? key_count + 4'd1 : 4'd8, 4'd0);
            if (key_count != 4'd7) begin
              push1_next = 1'b1;
              push1_entry_next = entry(KIND_STATUS, 6'd0, 1'b0, 5'd0, 1'b0, 32'd0, 24'd0, 1'b0, 4'd0, 4'd8);
            end
          end
        end
      end

      MODE_DISCARD: begin
        if (pr_valid && go) begin
          consume = 1'b1;
          if (pr_last) begin
            mode_next = MODE_HEADER;
            if (discard_report) begin
              push1_next = 1'b1;
              push1_entry_next = entry(KIND_STATUS, tag, 1'b0, 5'd0, 1'b0, 32'd0, 24'd0, 1'b0, 4'd0, 4'd8);
            end
          end
        end
      end

      MODE_WRITE: begin
        if (write_step) begin
          // data of the current part, then its pi when it is in this beat
          emit = emit_full || emit_half;
          flush_next = flush_needed;
          part_qwords_next = part_after;
          part_small_next = data_done || part_near;
          sector_qwords_next = sector_after;
          if (emit_full) begin
            left_count_next = joined_count[1:0];
            left_data_next = joined[447:256];
          end else if (emit_half) begin
            left_count_next = 2'd0;
          end else begin
            left_count_next = joined_count[1:0];
            left_data_next = joined[191:0];
          end
          if (emit)
            part_start_next = 1'b0;

          if (pi_here || command_mid_end) begin
            mark_next = 1'b1;
            mark_sector_next = pi_here;
            mark_command_next = command_done;
          end
          if (command_mid_end) begin
            parked_set_next = 1'b1;
          end

          // next part after a sector end
          if (pi_here && !command_blocks_zero) begin
            part_qwords_next = command_blocks_big ? 10'd512 : {1'b0, command_blocks[7:0], 1'b0};
            part_small_next = !command_blocks_big && command_blocks[7:0] <= 8'd2;
            sector_qwords_next = 10'd512;
            part_pi_next = command_blocks_big;
            command_blocks_next = command_rest;
            load_command_blocks = 1'b1;
            end_index_next = command_blocks[7:0];
            expected_reftag_next = expected_reftag + 32'd1;
            load_reftag = 1'b1;
            part_start_next = 1'b1;
            part_resume_next = 1'b0;
          end

          position_next = position2[1:0];
          if (command_done) begin
            consume = !fill;
            fill_next = 1'b0;
            mode_next = MODE_HEADER;
            if (!fill && !pr_last) begin
              mode_next = MODE_DISCARD;
              discard_report_next = 1'b1;
            end
          end else if (beat_end && !flush_needed) begin
            consume = !fill;
            position_next = 2'd0;
            if (!fill && pr_last) begin
              if (pi_here) begin
                // the stream stopped right after a pi: no open sector
                mark_command_next = 1'b1;
                mode_next = MODE_HEADER;
                push1_next = 1'b1;
                push1_entry_next = entry(KIND_STATUS, tag, 1'b0, 5'd0, 1'b0, 32'd0, 24'd0, 1'b0, 4'd0, 4'd5);
              end else begin
                // early end: zero fill up to the pi of the open sector
                fill_next = 1'b1;
                command_blocks_next = 24'd0;
                load_command_blocks = 1'b1;
                part_pi_next = 1'b1;
                if (!data_done) begin
                  part_qwords_next = sector_after;
                  part_small_next = sector_near;
                end
              end
            end
          end
        end
      end

      default: begin
        mode_next = MODE_HEADER;
      end
    endcase
  end

  // port buffer: ready falls when it is full, when a special beat waits in it, or during a hold
  wire       take_beat = ingress_valid & ingress_ready;
  wire       incoming_special = ingress_last | (ingress_first && ingress_data[7:0] == 8'h01 && ingress_data[16]);
  wire [1:0] held_next = held + {1'b0, take_beat} - {1'b0, consume};
  wire       read_slot_next = read_slot ^ consume;
  wire [1:0] special_next;
  // a continuation's first data beat waits one more cycle after the context, so that its command is
  // at the queue head when the beat reaches the injector
  wire       hold_next = mode_next == MODE_CONTEXT || mode == MODE_CONTEXT || fill_next;

  assign special_next[0] = take_beat && !write_slot ? incoming_special : slot_special[0];
  assign special_next[1] = take_beat && write_slot ? incoming_special : slot_special[1];

  wire waiting_special = held_next == 2'd2 ? |special_next :
                         (held_next == 2'd1 ? special_next[read_slot_next] : 1'b0);
  wire ready_next = held_next != 2'd2 && !waiting_special && !hold_next;

  always @(posedge clk) begin
    if (!rst_n) begin
      held <= 2'd0;
      read_slot <= 1'b0;
      write_slot <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      held <= held_next;
      read_slot <= read_slot_next;
      write_slot <= write_slot ^ take_beat;
      ready_q <= ready_next;
    end
  end

  always @(posedge clk) begin
    slot_special <= special_next;
    if (take_beat) begin
      slot_write[write_slot] <= ingress_data[7:0] == 8'h01;
      slot_key[write_slot] <= ingress_data[7:0] == 8'h02;
      slot_namespace[write_slot] <= ingress_data[7:0] == 8'h03;
      slot_empty_length[write_slot] <= ingress_data[87:64] == 24'd0;
      slot_big[write_slot] <= |ingress_data[87:72];
      slot_first[write_slot] <= ingress_first;
      slot_last[write_slot] <= ingress_last;
    end
  end

  genvar s;
  generate
    for (s = 0; s < 2; s = s + 1) begin : gen_slot
      wire        slot_clock;
      reg [255:0] slot_beat;

      xts_clock_gate u_gate (
        .clk     (clk),
        .enable  (take_beat & (write_slot == s)),
        .scan_en (scan_en),
        .gclk    (slot_clock)
      );

      always @(posedge slot_clock)
        slot_beat <= ingress_data;

      assign slot_data[s] = slot_beat;
    end
  endgenerate

  // framing state
  always @(posedge clk) begin
    if (!rst_n) begin
      mode <= MODE_HEADER;
      context_step <= 2'd0;
      fill <= 1'b0;
      flush <= 1'b0;
      position <= 2'd0;
      left_count <= 2'd0;
    end else begin
      mode <= mode_next;
      context_step <= context_step_next;
      fill <= fill_next;
      flush <= flush_next;
      position <= position_next;
      left_count <= left_count_next;
    end
  end

  always @(posedge clk) begin
    part_qwords <= part_qwords_next;
    part_small <= part_small_next;
    sector_qwords <= sector_qwords_next;
    part_pi <= part_pi_next;
    part_start <= part_start_next;
    part_resume <= part_resume_next;
    command_reduce <= command_reduce_next;
    end_index <= end_index_next;
    tag <= tag_next;
    key_count <= key_count_next;
    discard_report <= discard_report_next;
    if (load_key_header) begin
      key_slot <= pr_data[12:8];
      key_schedule <= pr_data[16];
    end
    if (load_context) begin
      resume_left <= resume_left_next;
      resume_fits <= resume_fits_next;
      resume_blocks <= resume_fits_next ? header_length[8:0] : resume_left_next;
    end
    if (load_resume)
      guard_start_crc <= ctx_crc;
  end

  // realignment words, lengths and reference tag
  wire left_clock;
  wire blocks_clock;
  wire reftag_clock;
  wire header_clock;

  xts_clock_gate u_left_gate (
    .clk     (clk),
    .enable  (mode == MODE_WRITE && write_step),
    .scan_en (scan_en),
    .gclk    (left_clock)
  );

  always @(posedge left_clock)
    left_data <= left_data_next;

  xts_clock_gate u_blocks_gate (
    .clk     (clk),
    .enable  (load_command_blocks),
    .scan_en (scan_en),
    .gclk    (blocks_clock)
  );

  always @(posedge blocks_clock)
    command_blocks <= command_blocks_next;

  xts_clock_gate u_reftag_gate (
    .clk     (clk),
    .enable  (load_reftag),
    .scan_en (scan_en),
    .gclk    (reftag_clock)
  );

  always @(posedge reftag_clock)
    expected_reftag <= expected_reftag_next;

  xts_clock_gate u_header_gate (
    .clk     (clk),
    .enable  (load_header),
    .scan_en (scan_en),
    .gclk    (header_clock)
  );

  always @(posedge header_clock) begin
    header_length <= header_blocks;
    header_last <= pr_last;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      command_room <= 1'b0;
      end_room <= 1'b0;
    end else begin
      command_room <= command_level <= 5'd4;
      end_room <= end_count <= 4'd4 && !(record_valid && end_count == 4'd4);
    end
  end

  // output register
  always @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_fresh <= 1'b0;
    end else begin
      out_valid <= emit | emit_key | (out_valid & !out_ready);
      out_fresh <= emit | emit_key;
    end
  end

  always @(posedge clk) begin
    // data is loaded whenever the register is free, only the valid flag follows the decision
    if (out_free)
      out_data <= mode == MODE_KEY ? pr_data : joined[255:0];
    if (emit | emit_key) begin
      out_write <= emit;
      guard_beat_half <= emit_half;
      guard_beat_start <= part_start;
      guard_beat_resume <= part_resume;
    end
  end

  // part end marks for the guard checker
  always @(posedge clk) begin
    if (!rst_n)
      mark_valid <= 1'b0;
    else
      mark_valid <= mark_next;
  end

  wire mark_clock;

  xts_clock_gate u_mark_gate (
    .clk     (clk),
    .enable  (mark_next),
    .scan_en (scan_en),
    .gclk    (mark_clock)
  );

  always @(posedge mark_clock) begin
    mark_sector <= mark_sector_next;
    mark_command <= mark_command_next;
    mark_truncated <= fill;
    mark_guard <= {pi_word[7:0], pi_word[15:8]};
    mark_app_tag <= {pi_word[23:16], pi_word[31:24]};
    mark_pi_reftag <= {pi_word[39:32], pi_word[47:40], pi_word[55:48], pi_word[63:56]};
    mark_expected_reftag <= expected_reftag;
    mark_block_index <= end_index;
  end

  // command queue pushes, drive lba added one cycle after the header
  // the low half of the sum is taken at the header and the high half here, to keep the carry chain short
  wire [15:0] drive_lba_high = push1_upper[31:16] + push1_offset[31:16] + {15'd0, push1_low_sum[16]};

  assign cmd_push1_data = {push1_upper, drive_lba_high, push1_low_sum[15:0], push1_lower};

  always @(posedge clk) begin
    if (!rst_n) begin
      cmd_push0_valid <= 1'b0;
      cmd_push1_valid <= 1'b0;
    end else begin
      cmd_push0_valid <= push0_next;
      cmd_push1_valid <= push1_next;
    end
  end

  always @(posedge clk) begin
    cmd_push0_data <= push0_entry_next;
    push1_upper <= push1_entry_next[111:47];
    push1_lower <= push1_entry_next[14:0];
    push1_offset <= push1_offset_next;
    push1_low_sum <= {1'b0, push1_entry_next[62:47]} + {1'b0, push1_offset_next[15:0]};
  end

  // context, parked flags and namespace writes
  always @(posedge clk) begin
    if (!rst_n) begin
      ctx_read <= 1'b0;
      parked_set <= 1'b0;
      parked_clear <= 1'b0;
      ns_write <= 1'b0;
    end else begin
      ctx_read <= ctx_read_next;
      parked_set <= parked_set_next;
      parked_clear <= parked_clear_next;
      ns_write <= ns_write_next;
    end
  end

  always @(posedge clk) begin
    if (ctx_read_next)
      ctx_read_tag <= header_tag;
    if (parked_set_next)
      parked_tag <= tag;
    else if (parked_clear_next)
      parked_tag <= header_tag;
  end

  wire namespace_clock;

  xts_clock_gate u_namespace_gate (
    .clk     (clk),
    .enable  (ns_write_next),
    .scan_en (scan_en),
    .gclk    (namespace_clock)
  );

  always @(posedge namespace_clock) begin
    ns_write_index <= pr_data[11:8];
    ns_write_key_slot <= pr_data[20:16];
    ns_write_offset <= pr_data[63:32];
  end

  // end records
  wire [76:0] record = {record_reftag, record_block_index, record_crc, record_app_tag, record_reftag_ok,
                        record_guard_ok, record_truncated, record_command, record_sector};
  wire [76:0] end_record;

  xts_command_queue #(
    .WIDTH (77)
  ) u_end_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .push0_valid (record_valid),
    .push0_data  (record),
    .push1_valid (1'b0),
    .push1_data  (77'd0),
    .pop_valid   (end_valid),
    .pop_ready   (end_ready),
    .pop_data    (end_record),
    .count       (end_count)
  );

  assign end_sector = end_record[0];
  assign end_command = end_record[1];
  assign end_truncated = end_record[2];
  assign end_guard_ok = end_record[3];
  assign end_reftag_ok = end_record[4];
  assign end_app_tag = end_record[20:5];
  assign end_crc = end_record[36:21];
  assign end_block_index = end_record[44:37];
  assign end_reftag = end_record[76:45];

  // the next end record in order closes a part mid-sector, seen while it is still in the guard pipeline
  assign end_next_mid = (end_count != 4'd0) ? ~end_sector :
                        record_valid ? ~record_sector :
                        (mark_valid & ~mark_sector);

endmodule
