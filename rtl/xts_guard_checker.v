module xts_guard_checker (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         beat_valid,
  input  wire [255:0] beat_data,
  input  wire         beat_half,
  input  wire         beat_start,
  input  wire         beat_resume,
  input  wire [15:0]  start_crc,
  input  wire         mark_valid,
  input  wire         mark_sector,
  input  wire         mark_command,
  input  wire         mark_truncated,
  input  wire [15:0]  mark_guard,
  input  wire [15:0]  mark_app_tag,
  input  wire [31:0]  mark_pi_reftag,
  input  wire [31:0]  mark_expected_reftag,
  input  wire [7:0]   mark_block_index,
  output wire         record_valid,
  output wire         record_sector,
  output wire         record_command,
  output wire         record_truncated,
  output wire         record_guard_ok,
  output wire         record_reftag_ok,
  output wire [15:0]  record_app_tag,
  output wire [15:0]  record_crc,
  output wire [7:0]   record_block_index,
  output wire [31:0]  record_reftag,
  output wire         busy
);

  function [15:0] crc_step;
    input [15:0] value;
    begin
      crc_step = {value[14:0], 1'b0} ^ (value[15] ? 16'h8bb7 : 16'h0000);
    end
  endfunction

  // data bits feeding crc bit out_bit, init 0, bytes in stream order, msb first
  function [255:0] data_mask;
    input integer out_bit;
    input integer bits;
    integer step;
    integer serial;
    reg [15:0] column;
    begin
      data_mask = 256'd0;
      column = 16'h8bb7;
      for (step = 0; step < bits; step = step + 1) begin
        serial = bits - 1 - step;
        data_mask[8 * (serial / 8) + 7 - serial % 8] = column[out_bit];
        column = crc_step(column);
      end
    end
  endfunction

  // state bits feeding crc bit out_bit after the given number of bits
  function [15:0] state_mask;
    input integer out_bit;
    input integer bits;
    integer j;
    integer step;
    reg [15:0] column;
    begin
      for (j = 0; j < 16; j = j + 1) begin
        column = 16'd1 << j;
        for (step = 0; step < bits; step = step + 1)
          column = crc_step(column);
        state_mask[j] = column[out_bit];
      end
    end
  endfunction

  reg         s1_beat;
  reg         s1_half;
  reg         s1_start;
  reg [15:0]  s1_term;
  reg [15:0]  s1_init;
  reg [15:0]  s1_guard;
  reg         s1_mark;
  reg         s1_sector;
  reg         s1_command;
  reg         s1_truncated;
  reg         s1_reftag_ok;
  reg [15:0]  s1_app_tag;
  reg [7:0]   s1_block_index;
  reg [31:0]  s1_reftag;
  reg [15:0]  crc;

  wire [15:0] full_term;
  wire [15:0] half_term;
  wire [15:0] full_start;
  wire [15:0] half_start;
  wire [15:0] full_advance;
  wire [15:0] half_advance;

  // crc matrices
  genvar k;
  generate
    for (k = 0; k < 16; k = k + 1) begin : gen_crc_bit
      localparam [255:0] FULL_DATA = data_mask(k, 256);
      localparam [255:0] HALF_DATA = data_mask(k, 128);
      localparam [15:0]  FULL_STATE = state_mask(k, 256);
      localparam [15:0]  HALF_STATE = state_mask(k, 128);

      assign full_term[k] = ^(beat_data & FULL_DATA);
      assign half_term[k] = ^(beat_data & HALF_DATA);
      assign full_start[k] = ^(start_crc & FULL_STATE);
      assign half_start[k] = ^(start_crc & HALF_STATE);
      assign full_advance[k] = ^(crc & FULL_STATE);
      assign half_advance[k] = ^(crc & HALF_STATE);
    end
  endgenerate

  wire [15:0] term = beat_half ? half_term : full_term;
  wire [15:0] resume_start = beat_half ? half_start : full_start;

  // data term stage
  always @(posedge clk) begin
    if (!rst_n) begin
      s1_beat <= 1'b0;
      s1_mark <= 1'b0;
    end else begin
      s1_beat <= beat_valid;
      s1_mark <= mark_valid;
    end
  end

  always @(posedge clk) begin
    s1_half <= beat_half;
    s1_start <= beat_start;
    s1_term <= term;
    s1_init <= beat_resume ? resume_start : 16'd0;
  end

  // the mark fields change only at a mark, so they are copied while mark_valid is high. reset opens
  // the gate as well, because a mark loaded at the first reset edge leaves mark_valid low.
  wire mark_clock;

  xts_clock_gate u_mark_gate (
    .clk     (clk),
    .enable  (!rst_n || mark_valid),
    .scan_en (scan_en),
    .gclk    (mark_clock)
  );

  always @(posedge mark_clock) begin
    s1_guard <= mark_guard;
    s1_sector <= mark_sector;
    s1_command <= mark_command;
    s1_truncated <= mark_truncated;
    s1_reftag_ok <= mark_pi_reftag == mark_expected_reftag;
    s1_app_tag <= mark_app_tag;
    s1_block_index <= mark_block_index;
    s1_reftag <= mark_expected_reftag;
  end

  // running crc stage
  wire [15:0] advance = s1_half ? half_advance : full_advance;
  wire [15:0] base = s1_start ? s1_init : advance;
  wire [15:0] next_crc = base ^ s1_term;
  wire [15:0] compare_base = s1_beat ? next_crc : crc;

  always @(posedge clk) begin
    if (!rst_n)
      crc <= 16'd0;
    else if (s1_beat)
      crc <= next_crc;
  end

  assign record_valid = s1_mark;
  assign record_sector = s1_sector;
  assign record_command = s1_command;
  assign record_truncated = s1_truncated;
  // application tag FFFFh escapes both checks
  wire escape = s1_app_tag == 16'hffff;

  assign record_guard_ok = escape | (compare_base == s1_guard);
  assign record_reftag_ok = escape | s1_reftag_ok;
  assign record_app_tag = s1_app_tag;
  assign record_crc = s1_beat ? next_crc : crc;
  assign record_block_index = s1_block_index;
  assign record_reftag = s1_reftag;
  assign busy = s1_beat | s1_mark;

endmodule
