module xts_egress_fifo (
  input  wire         clk_core,
  input  wire         core_rst_n,
  input  wire         scan_en,

  input  wire         write,
  input  wire [127:0] write_data,
  input  wire [5:0]   write_tag,
  input  wire         write_first,
  input  wire         write_last,
  input  wire         write_sector_first,
  input  wire         write_sector_last,
  output reg  [5:0]   read_count,

  input  wire         clk_media,
  input  wire         media_rst_n,

  output wire         egress_valid,
  input  wire         egress_ready,
  output reg  [127:0] egress_data,
  output reg  [5:0]   egress_tag,
  output reg          egress_first,
  output reg          egress_last,
  output reg          egress_sector_first,
  output reg          egress_sector_last
);

  function [5:0] gray_to_binary;
    input [5:0] gray;
    integer k;
    begin
      gray_to_binary[5] = gray[5];
      for (k = 4; k >= 0; k = k - 1)
        gray_to_binary[k] = gray_to_binary[k + 1] ^ gray[k];
    end
  endfunction

  // write side
  reg  [5:0]   write_pointer;
  reg  [5:0]   write_gray;
  wire [5:0]   write_next = write_pointer + 6'd1;
  wire [137:0] write_entry = {write_sector_last, write_sector_first, write_last, write_first, write_tag, write_data};
  wire [137:0] entry [0:31];

  always @(posedge clk_core) begin
    if (!core_rst_n) begin
      write_pointer <= 6'd0;
      write_gray <= 6'd0;
    end else if (write) begin
      write_pointer <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
    end
  end

  genvar e;
  generate
    for (e = 0; e < 32; e = e + 1) begin : gen_entry
      wire        entry_clock;
      reg [137:0] storage;

      xts_clock_gate u_gate (
        .clk     (clk_core),
        .enable  (write & (write_pointer[4:0] == e)),
        .scan_en (scan_en),
        .gclk    (entry_clock)
      );

      always @(posedge entry_clock)
        storage <= write_entry;

      assign entry[e] = storage;
    end
  endgenerate

  // pointer crossings
  wire [5:0] write_gray_media;
  wire [5:0] read_gray_core;
  reg  [5:0] read_gray;

  genvar b;
  generate
    for (b = 0; b < 6; b = b + 1) begin : gen_sync
      xts_sync_cell u_write_sync (
        .clk (clk_media),
        .d   (write_gray[b]),
        .q   (write_gray_media[b])
      );

      xts_sync_cell u_read_sync (
        .clk (clk_core),
        .d   (read_gray[b]),
        .q   (read_gray_core[b])
      );
    end
  endgenerate

  always @(posedge clk_core)
    if (!core_rst_n)
      read_count <= 6'd0;
    else
      read_count <= gray_to_binary(read_gray_core);

  // read side and port registers
  // the read pointer advances at the port handshake, not at the load of the port register, so the
  // count returned to the core also tells the status unit which beats the media side has taken.
  reg        out_valid;
  reg  [5:0] present_pointer;
  reg  [5:0] present_gray;
  reg  [5:0] read_pointer;

  wire       taken = out_valid & egress_ready;
  wire       load = (~out_valid | egress_ready) & (present_gray != write_gray_media);
  wire [5:0] present_next = present_pointer + 6'd1;
  wire [5:0] read_next = read_pointer + 6'd1;

  assign egress_valid = out_valid & media_rst_n;

  always @(posedge clk_media) begin
    if (!media_rst_n) begin
      out_valid <= 1'b0;
      present_pointer <= 6'd0;
      present_gray <= 6'd0;
      read_pointer <= 6'd0;
      read_gray <= 6'd0;
    end else begin
      if (load) begin
        out_valid <= 1'b1;
        present_pointer <= present_next;
        present_gray <= present_next ^ (present_next >> 1);
      end else if (taken) begin
        out_valid <= 1'b0;
      end

      if (taken) begin
        read_pointer <= read_next;
        read_gray <= read_next ^ (read_next >> 1);
      end
    end
  end

  wire [137:0] present_entry = entry[present_pointer[4:0]];

  // the markers are reset so that they are known while egress_valid is low
  always @(posedge clk_media)
    if (!media_rst_n)
      {egress_sector_last, egress_sector_first, egress_last, egress_first} <= 4'd0;
    else if (load)
      {egress_sector_last, egress_sector_first, egress_last, egress_first} <= present_entry[137:134];

  wire port_clock;

  xts_clock_gate u_port_gate (
    .clk     (clk_media),
    .enable  (load),
    .scan_en (scan_en),
    .gclk    (port_clock)
  );

  always @(posedge port_clock)
    {egress_tag, egress_data} <= present_entry[133:0];

endmodule
