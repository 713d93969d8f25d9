`timescale 1ns/1ps

package aitne_xts_ref_pkg;

  function automatic logic [7:0] gf_mul(logic [7:0] a, logic [7:0] b);
    /*verilator no_inline_task*/
    logic [7:0] product;
    logic [7:0] x;
    product = 8'h00;
    x = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i])
        product = product ^ x;
      x = {x[6:0], 1'b0} ^ (x[7] ? 8'h1b : 8'h00);
    end
    return product;
  endfunction

  // s-box from the field inverse and the affine map
  function automatic logic [2047:0] make_sbox();
    logic [7:0] power [256];
    logic [7:0] logarithm [256];
    logic [7:0] x;
    logic [7:0] inverse;
    logic [7:0] affine;
    logic [2047:0] table_bits;
    x = 8'h01;
    for (int i = 0; i < 255; i++) begin
      power[i] = x;
      logarithm[x] = 8'(i);
      x = x ^ {x[6:0], 1'b0} ^ (x[7] ? 8'h1b : 8'h00);
    end
    for (int v = 0; v < 256; v++) begin
      inverse = (v == 0) ? 8'h00 : power[(255 - int'(logarithm[v])) % 255];
      affine = inverse ^ {inverse[6:0], inverse[7]} ^ {inverse[5:0], inverse[7:6]}
               ^ {inverse[4:0], inverse[7:5]} ^ {inverse[3:0], inverse[7:4]} ^ 8'h63;
      table_bits[8*v +: 8] = affine;
    end
    return table_bits;
  endfunction

  localparam logic [2047:0] SBOX = make_sbox();

  function automatic logic [127:0] byte_swap128(logic [127:0] x);
    /*verilator no_inline_task*/
    logic [127:0] y;
    for (int j = 0; j < 16; j++)
      y[8*j +: 8] = x[8*(15-j) +: 8];
    return y;
  endfunction

  function automatic logic [255:0] byte_swap256(logic [255:0] x);
    /*verilator no_inline_task*/
    logic [255:0] y;
    for (int j = 0; j < 32; j++)
      y[8*j +: 8] = x[8*(31-j) +: 8];
    return y;
  endfunction

  // round steps on a block with byte j at bits 8j+7:8j
  function automatic logic [127:0] sub_bytes(logic [127:0] s);
    /*verilator no_inline_task*/
    logic [127:0] y;
    for (int j = 0; j < 16; j++)
      y[8*j +: 8] = SBOX[8*s[8*j +: 8] +: 8];
    return y;
  endfunction

  function automatic logic [127:0] shift_rows(logic [127:0] s);
    /*verilator no_inline_task*/
    logic [127:0] y;
    for (int r = 0; r < 4; r++)
      for (int c = 0; c < 4; c++)
        y[8*(r + 4*c) +: 8] = s[8*(r + 4*((c + r) % 4)) +: 8];
    return y;
  endfunction

  function automatic logic [127:0] mix_columns(logic [127:0] s);
    /*verilator no_inline_task*/
    logic [127:0] y;
    logic [7:0] a0, a1, a2, a3;
    for (int c = 0; c < 4; c++) begin
      a0 = s[8*(4*c) +: 8];
      a1 = s[8*(4*c+1) +: 8];
      a2 = s[8*(4*c+2) +: 8];
      a3 = s[8*(4*c+3) +: 8];
      y[8*(4*c) +: 8]   = gf_mul(a0, 8'h02) ^ gf_mul(a1, 8'h03) ^ a2 ^ a3;
      y[8*(4*c+1) +: 8] = a0 ^ gf_mul(a1, 8'h02) ^ gf_mul(a2, 8'h03) ^ a3;
      y[8*(4*c+2) +: 8] = a0 ^ a1 ^ gf_mul(a2, 8'h02) ^ gf_mul(a3, 8'h03);
      y[8*(4*c+3) +: 8] = gf_mul(a0, 8'h03) ^ a1 ^ a2 ^ gf_mul(a3, 8'h02);
    end
    return y;
  endfunction

  // round key r at bits 128r+127:128r, as in the key packet
  function automatic logic [2047:0] expand_key(logic [255:0] key);
    /*verilator no_inline_task*/
    logic [31:0] w [60];
    logic [31:0] temp;
    logic [7:0] rcon;
    logic [2047:0] schedule;
    rcon = 8'h01;
    for (int i = 0; i < 8; i++)
      w[i] = key[32*i +: 32];
    for (int i = 8; i < 60; i++) begin
      temp = w[i-1];
      if (i % 8 == 0) begin
        temp = {temp[7:0], temp[31:8]};
        for (int k = 0; k < 4; k++)
          temp[8*k +: 8] = SBOX[8*temp[8*k +: 8] +: 8];
        temp[7:0] = temp[7:0] ^ rcon;
        rcon = gf_mul(rcon, 8'h02);
      end else if (i % 8 == 4) begin
        for (int k = 0; k < 4; k++)
          temp[8*k +: 8] = SBOX[8*temp[8*k +: 8] +: 8];
      end
      w[i] = w[i-8] ^ temp;
    end
    schedule = '0;
    for (int r = 0; r < 15; r++)
      schedule[128*r +: 128] = {w[4*r+3], w[4*r+2], w[4*r+1], w[4*r]};
    return schedule;
  endfunction

  function automatic logic [127:0] aes_encrypt(logic [2047:0] schedule, logic [127:0] plain);
    /*verilator no_inline_task*/
    logic [127:0] s;
    s = plain ^ schedule[127:0];
    for (int r = 1; r <= 14; r++) begin
      s = shift_rows(sub_bytes(s));
      if (r != 14)
        s = mix_columns(s);
      s = s ^ schedule[128*r +: 128];
    end
    return s;
  endfunction

  function automatic logic [127:0] times_alpha(logic [127:0] t);
    /*verilator no_inline_task*/
    return {t[126:0], 1'b0} ^ (t[127] ? 128'h87 : 128'h0);
  endfunction

  function automatic logic [15:0] crc_byte(logic [15:0] crc, logic [7:0] data);
    /*verilator no_inline_task*/
    logic [15:0] c;
    c = crc ^ {data, 8'h00};
    for (int i = 0; i < 8; i++)
      c = c[15] ? ({c[14:0], 1'b0} ^ 16'h8bb7) : {c[14:0], 1'b0};
    return c;
  endfunction

  function automatic logic [15:0] crc_block(logic [15:0] crc, logic [127:0] block);
    /*verilator no_inline_task*/
    logic [15:0] c;
    c = crc;
    for (int j = 0; j < 16; j++)
      c = crc_byte(c, block[8*j +: 8]);
    return c;
  endfunction

  string run_name = "";
  bit bench_failed = 0;

  function automatic void bench_fail(string message);
    if (!bench_failed) begin
      bench_failed = 1;
      $display("error: run %s at %0.3f ns: %s", run_name, $realtime, message);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  typedef struct packed {
    logic valid;
    logic [4:0] slot;
    logic [31:0] lba;
    logic [31:0] expected_ref;
    logic [8:0] index;
    logic [127:0] tweak;
    logic [15:0] plain_crc;
    logic [15:0] cipher_crc;
    logic [7:0] generation;
    logic tweak_unknown;
    logic data_unknown;
    logic key_missing;
  } park_t;

  typedef struct packed {
    logic [127:0] data;
    logic [5:0] tag;
    logic first;
    logic last;
    logic sector_first;
    logic sector_last;
    logic unknown;
    logic invert;
    logic resume;
    logic calibrate;
    logic [63:0] edge_ps;
    logic [31:0] lba;
    logic [8:0] index;
  } egress_beat_t;

  typedef struct packed {
    logic [47:0] word;
    logic [31:0] pi_needed;
    logic [15:0] app_tag;
    logic guard_wrong;
    logic reftag_wrong;
  } status_entry_t;

  typedef struct packed {
    logic [15:0] app_tag;
    logic bad_guard;
    logic bad_ref;
  } sector_plan_t;

  typedef struct packed {
    logic [255:0] data;
    logic first;
    logic last;
    logic mark;
    logic [15:0] gap;
  } dma_beat_t;

  typedef enum int {PARSE_HEADER, PARSE_WRITE, PARSE_KEY, PARSE_DROP} parse_state_t;

  class reference_model;
    logic [2047:0] key_schedule [32][2];
    logic key_loaded [32][2];
    logic [7:0] key_generation [32];
    logic [4:0] namespace_slot [16];
    logic [31:0] namespace_offset [16];
    park_t park_table [64];
    logic verbose;
    egress_beat_t expected_egress [$];
    status_entry_t expected_status [$];
    int unsigned predicted_pi;

    parse_state_t parse_state;
    logic drop_report;
    logic [5:0] drop_tag;
    logic [4:0] key_slot_rx;
    logic key_schedule_rx;
    int key_beats_rx;
    logic [2047:0] key_data_rx;

    logic [5:0] cmd_tag;
    logic [4:0] cmd_slot;
    longint cmd_remaining;
    longint cmd_beats_expected;
    longint cmd_beats_received;
    logic resume_armed;
    logic resume_calibrate;
    logic resume_first_beat;
    logic [63:0] resume_edge_ps;
    logic [7:0] byte_buffer [$];

    logic [31:0] sec_lba;
    logic [31:0] sec_expected_ref;
    int sec_index;
    logic [127:0] sec_tweak;
    logic [15:0] sec_plain_crc;
    logic [15:0] sec_cipher_crc;
    logic [7:0] sec_generation;
    logic sec_resumed;
    logic sec_tweak_unknown;
    logic sec_data_unknown;
    logic sec_key_missing;
    logic sec_in_pi;
    logic sec_got_data;
    logic sec_truncated;
    logic part_first;

    function new();
      verbose = 0;
      for (int s = 0; s < 32; s++) begin
        key_schedule[s][0] = '0;
        key_schedule[s][1] = '0;
      end
      clear();
    endfunction

    // state lost at either reset
    function void clear();
      for (int s = 0; s < 32; s++) begin
        key_loaded[s][0] = 0;
        key_loaded[s][1] = 0;
        key_generation[s] = 8'h00;
      end
      for (int n = 0; n < 16; n++) begin
        namespace_slot[n] = 5'd0;
        namespace_offset[n] = 32'd0;
      end
      for (int t = 0; t < 64; t++)
        park_table[t] = '0;
      expected_egress.delete();
      expected_status.delete();
      byte_buffer.delete();
      predicted_pi = 0;
      parse_state = PARSE_HEADER;
      drop_report = 0;
      drop_tag = 6'd0;
      resume_armed = 0;
      resume_calibrate = 0;
      resume_first_beat = 0;
      resume_edge_ps = '0;
      cmd_remaining = 0;
      sec_in_pi = 0;
    endfunction

    function logic idle();
      return expected_egress.size() == 0 && expected_status.size() == 0 && parse_state == PARSE_HEADER;
    endfunction

    function void push_status(logic [5:0] tag, int code, logic [31:0] lba, logic [15:0] app_tag = 16'h0000,
                              logic guard_wrong = 0, logic reftag_wrong = 0);
      status_entry_t entry;
      entry.word = {lba, 4'h0, 4'(code), 2'b00, tag};
      entry.pi_needed = predicted_pi;
      entry.app_tag = app_tag;
      entry.guard_wrong = guard_wrong;
      entry.reftag_wrong = reftag_wrong;
      expected_status.push_back(entry);
    endfunction

    function void start_sector(logic [31:0] lba, logic [31:0] expected_ref);
      sec_lba = lba;
      sec_expected_ref = expected_ref;
      sec_index = 0;
      sec_plain_crc = 16'h0000;
      sec_cipher_crc = 16'h0000;
      sec_generation = key_generation[cmd_slot];
      sec_resumed = 0;
      sec_key_missing = !(key_loaded[cmd_slot][0] && key_loaded[cmd_slot][1]);
      sec_tweak_unknown = !key_loaded[cmd_slot][1];
      sec_data_unknown = 0;
      sec_tweak = aes_encrypt(key_schedule[cmd_slot][1], {96'h0, lba});
      sec_in_pi = 0;
      sec_got_data = 0;
      sec_truncated = 0;
      part_first = 1;
    endfunction

    function void park_sector();
      park_t entry;
      entry.valid = 1;
      entry.slot = cmd_slot;
      entry.lba = sec_lba;
      entry.expected_ref = sec_expected_ref;
      entry.index = 9'(sec_index);
      entry.tweak = sec_tweak;
      entry.plain_crc = sec_plain_crc;
      entry.cipher_crc = sec_cipher_crc;
      entry.generation = sec_generation;
      entry.tweak_unknown = sec_tweak_unknown;
      entry.data_unknown = sec_data_unknown;
      entry.key_missing = sec_key_missing;
      park_table[cmd_tag] = entry;
    endfunction

    function void resume_sector(park_t entry);
      cmd_slot = entry.slot;
      sec_lba = entry.lba;
      sec_expected_ref = entry.expected_ref;
      sec_index = int'(entry.index);
      sec_tweak = entry.tweak;
      sec_plain_crc = entry.plain_crc;
      sec_cipher_crc = entry.cipher_crc;
      sec_generation = entry.generation;
      sec_resumed = 1;
      sec_tweak_unknown = entry.tweak_unknown;
      sec_data_unknown = entry.data_unknown;
      sec_key_missing = entry.key_missing || !(key_loaded[cmd_slot][0] && key_loaded[cmd_slot][1]);
      sec_in_pi = 0;
      sec_got_data = 0;
      sec_truncated = 0;
      part_first = 1;
    endfunction

    function void block(logic [127:0] plain);
      egress_beat_t beat;
      logic unknown;
      logic [127:0] cipher;
      unknown = sec_tweak_unknown || !key_loaded[cmd_slot][0];
      cipher = aes_encrypt(key_schedule[cmd_slot][0], plain ^ sec_tweak) ^ sec_tweak;
      sec_plain_crc = crc_block(sec_plain_crc, plain);
      sec_cipher_crc = crc_block(sec_cipher_crc, cipher);
      sec_data_unknown = sec_data_unknown || unknown;
      beat = '0;
      beat.data = cipher;
      beat.tag = cmd_tag;
      beat.first = part_first;
      beat.last = (cmd_remaining == 1) && (sec_index != 255);
      beat.sector_first = (sec_index == 0);
      beat.unknown = unknown;
      beat.lba = sec_lba;
      beat.index = 9'(sec_index);
      if (resume_armed) begin
        beat.resume = 1;
        beat.calibrate = resume_calibrate;
        beat.edge_ps = resume_edge_ps;
        resume_armed = 0;
      end
      expected_egress.push_back(beat);
      part_first = 0;
      sec_got_data = 1;
      sec_tweak = times_alpha(sec_tweak);
      sec_index++;
      cmd_remaining--;
      if (sec_index == 256)
        sec_in_pi = 1;
      else if (cmd_remaining == 0)
        park_sector();
    endfunction

    function void protection(logic [63:0] pi);
      egress_beat_t beat;
      logic [15:0] host_guard;
      logic [15:0] app_tag;
      logic [31:0] host_ref;
      logic [15:0] new_guard;
      logic guard_wrong;
      logic reftag_wrong;
      logic escaped;
      int code;
      host_guard = {pi[7:0], pi[15:8]};
      app_tag = {pi[23:16], pi[31:24]};
      host_ref = {pi[39:32], pi[47:40], pi[55:48], pi[63:56]};
      guard_wrong = host_guard != sec_plain_crc;
      reftag_wrong = host_ref != sec_expected_ref;

      // application tag ffffh escapes the guard and reference tag checks
      escaped = app_tag == 16'hffff;
      code = 0;
      if (guard_wrong && !escaped)
        code = 1;
      if (reftag_wrong && !escaped)
        code = 2;
      if (sec_key_missing)
        code = 3;
      if (sec_resumed && key_generation[cmd_slot] != sec_generation)
        code = 4;
      if (sec_truncated)
        code = 5;
      new_guard = sec_cipher_crc ^ ((code != 0) ? 16'hffff : 16'h0000);
      if (verbose)
        $display("%0.3f ns: sector tag %0d lba %08h slot %0d generation %0d now %0d resumed %0d code %0d", $realtime,
                 cmd_tag, sec_lba, cmd_slot, sec_generation, key_generation[cmd_slot], sec_resumed, code);
      beat = '0;
      beat.data = {64'h0, sec_lba[7:0], sec_lba[15:8], sec_lba[23:16], sec_lba[31:24],
                   app_tag[7:0], app_tag[15:8], new_guard[7:0], new_guard[15:8]};
      beat.tag = cmd_tag;
      beat.first = part_first;
      beat.last = 1;
      beat.sector_last = 1;
      beat.unknown = sec_data_unknown;
      beat.invert = (code != 0);
      beat.lba = sec_lba;
      beat.index = 9'd256;
      expected_egress.push_back(beat);
      predicted_pi++;
      push_status(cmd_tag, code, sec_lba, app_tag, guard_wrong, reftag_wrong);
      sec_in_pi = 0;
      if (cmd_remaining > 0)
        start_sector(sec_lba + 1, sec_expected_ref + 1);
    endfunction

    function logic command_done();
      return cmd_remaining == 0 && !sec_in_pi;
    endfunction

    function void consume();
      logic [127:0] data;
      logic [63:0] pi;
      while (!command_done()) begin
        if (sec_in_pi) begin
          if (byte_buffer.size() < 8)
            break;
          for (int j = 0; j < 8; j++)
            pi[8*j +: 8] = byte_buffer.pop_front();
          protection(pi);
        end else begin
          if (byte_buffer.size() < 16)
            break;
          for (int j = 0; j < 16; j++)
            data[8*j +: 8] = byte_buffer.pop_front();
          block(data);
        end
      end
    endfunction

    // zero fill of the open sector after an early ingress_last
    function void truncate();
      if (command_done()) begin
        byte_buffer.delete();
        return;
      end
      if (sec_got_data || sec_resumed || byte_buffer.size() > 0) begin
        sec_truncated = 1;
        cmd_remaining = 256 - sec_index;
        if (!sec_in_pi && byte_buffer.size() > 0)
          while (byte_buffer.size() % 16 != 0)
            byte_buffer.push_back(8'h00);
        while (!sec_in_pi && byte_buffer.size() >= 16)
          consume();
        while (!sec_in_pi)
          block(128'h0);
        while (byte_buffer.size() < 8)
          byte_buffer.push_back(8'h00);
        consume();
      end else begin
        push_status(cmd_tag, 5, 32'h0);
      end
      byte_buffer.delete();
    endfunction

    function void write_header(logic [255:0] header, logic last, logic mark);
      logic [5:0] tag;
      logic continuation;
      logic [3:0] ns;
      logic [31:0] host_ref;
      longint length;
      longint pis;
      tag = header[13:8];
      continuation = header[16];
      ns = header[23:20];
      host_ref = header[63:32];
      length = longint'(header[87:64]);
      cmd_tag = tag;
      if (length == 0) begin
        push_status(tag, 8, 32'h0);
        parse_state = last ? PARSE_HEADER : PARSE_DROP;
        drop_report = 0;
        return;
      end
      if (continuation) begin
        if (!park_table[tag].valid) begin
          push_status(tag, 6, 32'h0);
          parse_state = last ? PARSE_HEADER : PARSE_DROP;
          drop_report = 0;
          return;
        end
        resume_sector(park_table[tag]);
        park_table[tag].valid = 0;
        resume_armed = 1;
        resume_calibrate = mark;
        resume_first_beat = 1;
        resume_edge_ps = '0;
        if (length >= longint'(256 - sec_index))
          pis = 1 + (length - longint'(256 - sec_index)) / 256;
        else
          pis = 0;
      end else begin
        if (park_table[tag].valid) begin
          push_status(tag, 7, 32'h0);
          park_table[tag].valid = 0;
        end
        resume_armed = 0;
        resume_first_beat = 0;
        cmd_slot = namespace_slot[ns];
        start_sector(host_ref + namespace_offset[ns], host_ref);
        pis = length / 256;
      end
      cmd_remaining = length;
      cmd_beats_expected = (16 * length + 8 * pis + 31) / 32;
      cmd_beats_received = 0;
      byte_buffer.delete();
      if (last) begin
        truncate();
        parse_state = PARSE_HEADER;
      end else begin
        parse_state = PARSE_WRITE;
      end
    endfunction

    function void write_data(logic [255:0] data, logic last, logic [63:0] edge_ps);
      cmd_beats_received++;
      if (resume_first_beat) begin
        resume_edge_ps = edge_ps;
        resume_first_beat = 0;
      end
      if (!command_done())
        for (int j = 0; j < 32; j++)
          byte_buffer.push_back(data[8*j +: 8]);
      consume();
      if (cmd_beats_received == cmd_beats_expected) begin
        if (!command_done())
          bench_fail("bench model: command not complete at its last beat");
        byte_buffer.delete();
        if (last) begin
          parse_state = PARSE_HEADER;
        end else begin
          parse_state = PARSE_DROP;
          drop_report = 1;
          drop_tag = cmd_tag;
        end
      end else if (last) begin
        truncate();
        parse_state = PARSE_HEADER;
      end
    endfunction

    // one beat taken at the ingress port
    function void beat(logic [255:0] data, logic first, logic last, logic mark, logic [63:0] edge_ps);
      case (parse_state)
        PARSE_HEADER: begin
          if (!first)
            return;
          if (verbose)
            $display("%0.3f ns: header type %02h tag %0d continuation %0d namespace %0d ref %08h length %0d slot %0d schedule %0d, last %0d",
                     $realtime, data[7:0], data[13:8], data[16], data[23:20], data[63:32], data[87:64], data[12:8],
                     data[16], last);
          case (data[7:0])
            8'h01: write_header(data, last, mark);
            8'h02: begin
              key_slot_rx = data[12:8];
              key_schedule_rx = data[16];
              key_beats_rx = 0;
              key_data_rx = '0;
              if (last)
                push_status(6'd0, 8, 32'h0);
              else
                parse_state = PARSE_KEY;
            end
            8'h03: begin
              if (last) begin
                namespace_slot[data[11:8]] = data[20:16];
                namespace_offset[data[11:8]] = data[63:32];
              end else begin
                parse_state = PARSE_DROP;
                drop_report = 1;
                drop_tag = 6'd0;
              end
            end
            default: begin
              if (last) begin
                push_status(6'd0, 8, 32'h0);
              end else begin
                parse_state = PARSE_DROP;
                drop_report = 1;
                drop_tag = 6'd0;
              end
            end
          endcase
        end
        PARSE_WRITE: write_data(data, last, edge_ps);
        PARSE_KEY: begin
          key_data_rx[256*key_beats_rx +: 256] = data;
          key_beats_rx++;
          if (key_beats_rx == 8) begin
            if (last) begin
              key_schedule[key_slot_rx][key_schedule_rx] = key_data_rx;
              key_loaded[key_slot_rx][key_schedule_rx] = 1;
              if (key_schedule_rx == 0)
                key_generation[key_slot_rx] = key_generation[key_slot_rx] + 8'd1;
              parse_state = PARSE_HEADER;
            end else begin
              parse_state = PARSE_DROP;
              drop_report = 1;
              drop_tag = 6'd0;
            end
          end else if (last) begin
            push_status(6'd0, 8, 32'h0);
            parse_state = PARSE_HEADER;
          end
        end
        PARSE_DROP: begin
          if (last) begin
            if (drop_report)
              push_status(drop_tag, 8, 32'h0);
            parse_state = PARSE_HEADER;
          end
        end
        default: parse_state = PARSE_HEADER;
      endcase
    endfunction
  endclass

  class packet_builder;
    dma_beat_t queue [$];
    logic [63:0] state;
    logic [127:0] blocks [64][256];
    logic [63:0] pi [64];
    logic parked [64];
    int index [64];
    logic [31:0] expected_ref [64];
    int beat_gap;
    sector_plan_t plan [$];

    function new(int unsigned seed);
      state = 64'h9e3779b97f4a7c15 ^ {32'h0, seed};
      beat_gap = 0;
      for (int t = 0; t < 64; t++) begin
        parked[t] = 0;
        index[t] = 0;
        expected_ref[t] = 32'h0;
      end
    endfunction

    function int unsigned rnd();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return 32'((state * 64'h2545f4914f6cdd1d) >> 32);
    endfunction

    function logic [255:0] rnd256();
      logic [255:0] value;
      for (int i = 0; i < 8; i++)
        value[32*i +: 32] = rnd();
      return value;
    endfunction

    // parks are lost at a reset
    function void forget_parks();
      for (int t = 0; t < 64; t++)
        parked[t] = 0;
    endfunction

    // the next sector made takes its application tag and faults from the front of the plan
    function void plan_sector(logic [15:0] app_tag, logic bad_guard = 0, logic bad_ref = 0);
      sector_plan_t entry;
      entry.app_tag = app_tag;
      entry.bad_guard = bad_guard;
      entry.bad_ref = bad_ref;
      plan.push_back(entry);
    endfunction

    function void sector(int tag, logic [31:0] host_ref, logic bad_guard, logic bad_ref);
      logic [15:0] crc;
      logic [15:0] app_tag;
      logic [31:0] ref_field;
      logic [127:0] data;
      logic planned;
      logic guard_fault;
      logic reftag_fault;
      sector_plan_t entry;
      planned = plan.size() > 0;
      entry = '0;
      if (planned)
        entry = plan.pop_front();
      guard_fault = bad_guard || entry.bad_guard;
      reftag_fault = bad_ref || entry.bad_ref;

      crc = 16'h0000;
      for (int b = 0; b < 256; b++) begin
        data = {rnd(), rnd(), rnd(), rnd()};
        blocks[tag][b] = data;
        crc = crc_block(crc, data);
      end
      if (guard_fault)
        crc = crc ^ (16'h0001 << (rnd() % 16));
      app_tag = 16'(rnd());
      if (planned)
        app_tag = entry.app_tag;
      ref_field = reftag_fault ? host_ref ^ (32'h1 << (rnd() % 32)) : host_ref;
      pi[tag] = {ref_field[7:0], ref_field[15:8], ref_field[23:16], ref_field[31:24], app_tag[7:0],
                 app_tag[15:8], crc[7:0], crc[15:8]};
    endfunction

    function void push(logic [255:0] data, logic first, logic last, int gap, logic mark);
      dma_beat_t beat;
      beat.data = data;
      beat.first = first;
      beat.last = last;
      beat.mark = mark;
      beat.gap = 16'(gap);
      queue.push_back(beat);
    endfunction

    function void write(int tag, logic continuation, int ns, logic [31:0] host_ref, int length, int gap = 0,
                        int truncate_beats = -1, int extra_beats = 0, int bad_guard = -1, int bad_ref = -1,
                        logic mark = 0);
      logic [7:0] stream [$];
      logic [255:0] header;
      logic [255:0] data;
      logic [31:0] sector_ref;
      int position;
      int remaining;
      int sectors;
      int beats;
      int sent;
      header = rnd256();
      header[7:0] = 8'h01;
      header[13:8] = 6'(tag);
      header[16] = continuation;
      header[23:20] = 4'(ns);
      if (!continuation)
        header[63:32] = host_ref;
      header[87:64] = 24'(length);
      sectors = 0;
      if (continuation && parked[tag]) begin
        sector_ref = expected_ref[tag];
        position = index[tag];
      end else begin
        sector_ref = host_ref;
        position = 0;
        if (length > 0)
          sector(tag, sector_ref, bad_guard == 0, bad_ref == 0);
      end
      remaining = length;
      while (remaining > 0) begin
        for (int j = 0; j < 16; j++)
          stream.push_back(blocks[tag][position][8*j +: 8]);
        position++;
        remaining--;
        if (position == 256) begin
          for (int j = 0; j < 8; j++)
            stream.push_back(pi[tag][8*j +: 8]);
          sectors++;
          if (remaining > 0) begin
            sector_ref = sector_ref + 1;
            position = 0;
            sector(tag, sector_ref, bad_guard == sectors, bad_ref == sectors);
          end
        end
      end
      if (length > 0 && (parked[tag] || !continuation)) begin
        parked[tag] = position > 0 && position < 256 && truncate_beats < 0;
        index[tag] = position;
        expected_ref[tag] = sector_ref;
      end
      beats = (stream.size() + 31) / 32;
      sent = (truncate_beats >= 0) ? truncate_beats : beats + extra_beats;
      push(header, 1, sent == 0, gap, mark);
      for (int b = 0; b < sent; b++) begin
        if (b < beats) begin
          data = '0;
          for (int j = 0; j < 32; j++)
            if (32 * b + j < stream.size())
              data[8*j +: 8] = stream[32*b + j];
        end else begin
          data = rnd256();
        end
        push(data, 0, b == sent - 1, beat_gap, 0);
      end
    endfunction

    function void key(int slot, int schedule_select, logic [2047:0] schedule, int gap = 0, int data_beats = 8,
                      logic clean_header = 0);
      logic [255:0] header;
      header = rnd256();
      header[7:0] = 8'h02;
      header[12:8] = 5'(slot);
      header[16] = schedule_select[0];
      if (clean_header)
        header[15:13] = 3'b000;
      push(header, 1, data_beats == 0, gap, 0);
      for (int b = 0; b < data_beats; b++)
        push((b < 8) ? schedule[256*b +: 256] : rnd256(), 0, b == data_beats - 1, 0, 0);
    endfunction

    function void namespace_entry(int entry, int slot, logic [31:0] offset, int gap = 0, int beats = 1,
                                  logic clean_header = 0);
      logic [255:0] header;
      header = rnd256();
      header[7:0] = 8'h03;
      header[11:8] = 4'(entry);
      header[20:16] = 5'(slot);
      header[63:32] = offset;
      if (clean_header)
        header[15:12] = 4'h0;
      push(header, 1, beats == 1, gap, 0);
      for (int b = 1; b < beats; b++)
        push(rnd256(), 0, b == beats - 1, 0, 0);
    endfunction

    function void unknown(logic [7:0] packet_type, int beats, int gap = 0);
      logic [255:0] header;
      header = rnd256();
      header[7:0] = packet_type;
      header[13:8] = 6'd0;
      push(header, 1, beats == 1, gap, 0);
      for (int b = 1; b < beats; b++)
        push(rnd256(), 0, b == beats - 1, 0, 0);
    endfunction

    // middle of a packet, without a header
    function void junk(int beats);
      for (int b = 0; b < beats; b++)
        push(rnd256(), 0, b == beats - 1 && (rnd() % 2 == 1), 0, 0);
    endfunction

    function logic [2047:0] schedule(logic expanded);
      logic [2047:0] round_keys;
      if (expanded) begin
        round_keys = expand_key(rnd256());
      end else begin
        round_keys = '0;
        for (int r = 0; r < 15; r++)
          round_keys[128*r +: 128] = {rnd(), rnd(), rnd(), rnd()};
      end
      return round_keys;
    endfunction

    function void load_slot(int slot);
      key(slot, 0, schedule(1));
      key(slot, 1, schedule(1));
    endfunction
  endclass

endpackage
