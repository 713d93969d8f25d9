module xts_context_store (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         ctx_read,
  input  wire [5:0]   ctx_read_tag,
  output reg          ctx_valid,
  output wire [127:0] ctx_tweak,
  output wire [7:0]   ctx_block_index,
  output wire [15:0]  ctx_crc,
  output wire [31:0]  ctx_reftag,
  output wire [4:0]   ctx_key_slot,
  output wire [7:0]   ctx_generation,
  output wire [31:0]  ctx_drive_lba,
  output wire [3:0]   ctx_code,
  input  wire         park_write,
  input  wire [5:0]   park_tag,
  input  wire [127:0] park_tweak,
  input  wire [7:0]   park_block_index,
  input  wire [15:0]  park_crc,
  input  wire [31:0]  park_reftag,
  input  wire [4:0]   park_key_slot,
  input  wire [7:0]   park_generation,
  input  wire [31:0]  park_drive_lba,
  input  wire [3:0]   park_code,
  input  wire         parked_set,
  input  wire         parked_clear,
  input  wire [5:0]   parked_tag,
  output reg  [63:0]  parked
);

  wire [232:0] park_word = {park_code, park_drive_lba, park_generation, park_key_slot, park_reftag, park_crc,
                            park_block_index, park_tweak};
  wire [255:0] read_data;

  reg          park_valid;
  reg  [5:0]   park_last_tag;
  reg  [232:0] park_last_word;
  reg          read_pending;
  reg          read_forward;
  reg  [232:0] word;

  // a park write wins the port; the read of that tag is served from the park register
  xts_sram_64x256 u_ram (
    .clk        (clk),
    .read       (ctx_read & ~park_write),
    .write      (park_write),
    .address    (park_write ? park_tag : ctx_read_tag),
    .write_data ({23'd0, park_word}),
    .read_data  (read_data)
  );

  // park register
  always @(posedge clk) begin
    if (!rst_n)
      park_valid <= 1'b0;
    else if (park_write)
      park_valid <= 1'b1;
  end

  wire park_clock;

  xts_clock_gate u_park_gate (
    .clk     (clk),
    .enable  (park_write),
    .scan_en (scan_en),
    .gclk    (park_clock)
  );

  always @(posedge park_clock) begin
    park_last_tag <= park_tag;
    park_last_word <= park_word;
  end

  // read result
  always @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      ctx_valid <= 1'b0;
    end else begin
      read_pending <= ctx_read;
      if (ctx_read)
        ctx_valid <= 1'b0;
      else if (read_pending)
        ctx_valid <= 1'b1;
    end
  end

  always @(posedge clk)
    if (ctx_read)
      read_forward <= (park_write && park_tag == ctx_read_tag) ||
                      (park_valid && park_last_tag == ctx_read_tag);

  wire word_clock;

  xts_clock_gate u_word_gate (
    .clk     (clk),
    .enable  (read_pending),
    .scan_en (scan_en),
    .gclk    (word_clock)
  );

  always @(posedge word_clock)
    word <= read_forward ? park_last_word : read_data[232:0];

  assign ctx_tweak = word[127:0];
  assign ctx_block_index = word[135:128];
  assign ctx_crc = word[151:136];
  assign ctx_reftag = word[183:152];
  assign ctx_key_slot = word[188:184];
  assign ctx_generation = word[196:189];
  assign ctx_drive_lba = word[228:197];
  assign ctx_code = word[232:229];

  // parked flags
  wire parked_clock;

  xts_clock_gate u_parked_gate (
    .clk     (clk),
    .enable  (!rst_n || parked_set || parked_clear),
    .scan_en (scan_en),
    .gclk    (parked_clock)
  );

  always @(posedge parked_clock) begin
    if (!rst_n)
      parked <= 64'd0;
    else begin
      if (parked_set)
        parked[parked_tag] <= 1'b1;
      if (parked_clear)
        parked[parked_tag] <= 1'b0;
    end
  end

endmodule
