module xts_staging_buffer (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         in_valid,
  output wire         in_ready,
  input  wire [255:0] in_data,
  output wire         blk_valid,
  input  wire         blk_ready,
  output wire [255:0] blk_data,
  output wire         empty
);

  reg  [7:0]   write_pointer;
  reg  [7:0]   read_pointer;
  reg  [8:0]   stored;
  reg          read_pending;
  reg  [1:0]   queue_count;
  reg  [255:0] queue0;
  reg  [255:0] queue1;
  reg          macro_read;
  reg          full;
  wire [255:0] read_data;

  wire direct = stored == 9'd0 && !read_pending;

  assign empty = direct && queue_count == 2'd0;
  assign in_ready = !macro_read && !full;
  assign blk_valid = queue_count != 2'd0 || (empty && in_valid);
  assign blk_data = queue_count != 2'd0 ? queue0 : in_data;

  wire       accept = in_valid & in_ready;
  wire       pop = blk_valid & blk_ready;
  wire       bypass = empty & pop;
  wire [1:0] kept = queue_count - {1'b0, pop & queue_count != 2'd0};
  wire       to_queue = accept && direct && !bypass && kept != 2'd2;
  wire       macro_write = accept && !bypass && !to_queue;
  wire       append = to_queue | read_pending;
  wire [255:0] append_data = read_pending ? read_data : in_data;

  // macros, u_ram0 holds bits 63:0
  wire [7:0] address = macro_write ? write_pointer : read_pointer;

  xts_sram_256x64 u_ram0 (
    .clk        (clk),
    .read       (macro_read),
    .write      (macro_write),
    .address    (address),
    .write_data (in_data[63:0]),
    .read_data  (read_data[63:0])
  );

  xts_sram_256x64 u_ram1 (
    .clk        (clk),
    .read       (macro_read),
    .write      (macro_write),
    .address    (address),
    .write_data (in_data[127:64]),
    .read_data  (read_data[127:64])
  );

  xts_sram_256x64 u_ram2 (
    .clk        (clk),
    .read       (macro_read),
    .write      (macro_write),
    .address    (address),
    .write_data (in_data[191:128]),
    .read_data  (read_data[191:128])
  );

  xts_sram_256x64 u_ram3 (
    .clk        (clk),
    .read       (macro_read),
    .write      (macro_write),
    .address    (address),
    .write_data (in_data[255:192]),
    .read_data  (read_data[255:192])
  );

  // macro read when the output queue has room, decided a cycle ahead so in_ready comes from flops
  wire [8:0] stored_next = stored + {8'd0, macro_write} - {8'd0, macro_read};
  wire [1:0] queue_count_next = kept + {1'b0, append};
  wire       macro_read_next = stored_next != 9'd0 &&
                               (queue_count_next == 2'd0 || (queue_count_next == 2'd1 && !macro_read));

  // pointers
  always @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 8'd0;
      read_pointer <= 8'd0;
      stored <= 9'd0;
      read_pending <= 1'b0;
      queue_count <= 2'd0;
      macro_read <= 1'b0;
      full <= 1'b0;
    end else begin
      if (macro_write)
        write_pointer <= write_pointer + 8'd1;
      if (macro_read)
        read_pointer <= read_pointer + 8'd1;
      stored <= stored_next;
      read_pending <= macro_read;
      queue_count <= queue_count_next;
      macro_read <= macro_read_next;
      full <= stored_next == 9'd256;
    end
  end

  // output queue
  wire append0 = append && kept == 2'd0;
  wire append1 = append && kept == 2'd1;
  wire queue0_clock;
  wire queue1_clock;

  xts_clock_gate u_queue0_gate (
    .clk     (clk),
    .enable  (pop | append0),
    .scan_en (scan_en),
    .gclk    (queue0_clock)
  );

  xts_clock_gate u_queue1_gate (
    .clk     (clk),
    .enable  (append1),
    .scan_en (scan_en),
    .gclk    (queue1_clock)
  );

  always @(posedge queue0_clock)
    queue0 <= append0 ? append_data : queue1;

  always @(posedge queue1_clock)
    queue1 <= append_data;

endmodule
