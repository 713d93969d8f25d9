module xts_namespace_table (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        write,
  input  wire [3:0]  write_index,
  input  wire [4:0]  write_key_slot,
  input  wire [31:0] write_offset,
  input  wire [3:0]  read_index,
  output wire [4:0]  read_key_slot,
  output wire [31:0] read_offset
);

  wire [4:0]  key_slot [0:15];
  wire [31:0] offset [0:15];

  genvar n;
  generate
    for (n = 0; n < 16; n = n + 1) begin : gen_entry
      wire       entry_clock;
      reg [4:0]  entry_key_slot;
      reg [31:0] entry_offset;

      xts_clock_gate u_gate (
        .clk     (clk),
        .enable  (!rst_n || (write && write_index == n)),
        .scan_en (scan_en),
        .gclk    (entry_clock)
      );

      always @(posedge entry_clock) begin
        if (!rst_n) begin
          entry_key_slot <= 5'd0;
          entry_offset <= 32'd0;
        end else begin
          entry_key_slot <= write_key_slot;
          entry_offset <= write_offset;
        end
      end

      assign key_slot[n] = entry_key_slot;
      assign offset[n] = entry_offset;
    end
  endgenerate

  assign read_key_slot = key_slot[read_index];
  assign read_offset = offset[read_index];

endmodule
