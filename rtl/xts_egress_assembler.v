module xts_egress_assembler (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire         exit_valid,
  input  wire         exit_schedule,
  input  wire [127:0] exit_state,
  input  wire [127:0] exit_tweak,
  input  wire [5:0]   exit_tag,
  input  wire         exit_part_first,
  input  wire         exit_part_last,
  input  wire         exit_sector_first,

  input  wire         record_push,
  output wire         record_room,
  input  wire         record_status_only,
  input  wire         record_sector_end,
  input  wire [5:0]   record_tag,
  input  wire [3:0]   record_code,
  input  wire [15:0]  record_app_tag,
  input  wire [31:0]  record_drive_lba,

  output wire         fifo_write,
  output wire [127:0] fifo_data,
  output wire [5:0]   fifo_tag,
  output wire         fifo_first,
  output wire         fifo_last,
  output wire         fifo_sector_first,
  output wire         fifo_sector_last,

  output wire         status_push,
  output wire [5:0]   status_tag,
  output wire [3:0]   status_code,
  output wire [31:0]  status_lba,
  output wire [11:0]  status_position
);

  function [15:0] crc16_block;
    input [15:0]  crc_in;
    input [127:0] data;
    integer b;
    integer k;
    reg [15:0] c;
    reg        feedback;
    begin
      c = crc_in;
      for (b = 0; b < 16; b = b + 1)
        for (k = 7; k >= 0; k = k - 1) begin
          feedback = c[15] ^ data[8*b + k];
          c = {c[14:0], 1'b0} ^ (feedback ? 16'h8bb7 : 16'h0000);
        end
      crc16_block = c;
    end
  endfunction

  // {state, data} bits that feed crc bit out_bit over one block
  function [143:0] crc_mask;
    input integer out_bit;
    integer i;
    reg [15:0] c;
    begin
      for (i = 0; i < 144; i = i + 1) begin
        if (i < 128)
          c = crc16_block(16'd0, 128'd1 << i);
        else
          c = crc16_block(16'd1 << (i - 128), 128'd0);
        crc_mask[i] = c[out_bit];
      end
    end
  endfunction

  // record queue, two entries
  reg  [1:0]  queue_valid;
  wire [59:0] queue_entry [0:1];
  reg         queue_read;
  reg         queue_write;

  wire [59:0] head = queue_entry[queue_read];
  wire        head_valid = queue_valid[queue_read];
  wire        head_status_only = head[59];
  wire        head_sector_end = head[58];
  wire [5:0]  head_tag = head[57:52];
  wire [3:0]  head_code = head[51:48];
  wire [15:0] head_app_tag = head[47:32];
  wire [31:0] head_lba = head[31:0];

  assign record_room = ~queue_valid[queue_write];

  // ciphertext register
  reg         c_valid;
  reg [127:0] c_data;
  reg [5:0]   c_tag;
  reg         c_part_first;
  reg         c_part_last;
  reg         c_sector_first;
  reg [15:0]  c_saved_crc;

  reg [15:0]  crc;
  reg         closing;
  reg [11:0]  write_count;

  wire        exit_data = exit_valid & ~exit_schedule;
  wire        part_record = head_valid & ~head_status_only;
  wire        write_block = c_valid & (~c_part_last | (part_record & ~closing));
  wire        write_pi = closing & head_sector_end;
  wire        pop_status_only = head_valid & head_status_only;
  wire        pop_record = closing | pop_status_only;

  wire [15:0] crc_base = c_part_first ? (c_sector_first ? 16'h0000 : c_saved_crc) : crc;
  wire [15:0] guard = crc ^ {16{head_code != 4'd0}};

  // parked ciphertext crcs by tag
  wire [15:0] saved_crc [0:63];
  wire        table_write = closing & ~head_sector_end;

  genvar t;
  generate
    for (t = 0; t < 64; t = t + 1) begin : gen_table
      wire      entry_clock;
      reg [15:0] entry;

      xts_clock_gate u_gate (
        .clk     (clk),
        .enable  (table_write & (head_tag == t)),
        .scan_en (scan_en),
        .gclk    (entry_clock)
      );

      always @(posedge entry_clock)
        entry <= crc;

      assign saved_crc[t] = entry;
    end
  endgenerate

  // record queue
  always @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= 2'b00;
      queue_read <= 1'b0;
      queue_write <= 1'b0;
    end else begin
      if (record_push) begin
        queue_valid[queue_write] <= 1'b1;
        queue_write <= ~queue_write;
      end
      if (pop_record) begin
        queue_valid[queue_read] <= 1'b0;
        queue_read <= ~queue_read;
      end
    end
  end

  genvar q;
  generate
    for (q = 0; q < 2; q = q + 1) begin : gen_queue
      wire        entry_clock;
      reg  [59:0] entry;

      xts_clock_gate u_gate (
        .clk     (clk),
        .enable  (record_push & (queue_write == q)),
        .scan_en (scan_en),
        .gclk    (entry_clock)
      );

      always @(posedge entry_clock)
        entry <= {record_status_only, record_sector_end, record_tag, record_code,
                  record_app_tag, record_drive_lba};

      assign queue_entry[q] = entry;
    end
  endgenerate

  // exit capture
  // a part's last block is held here until its record arrives. the injector loads nothing later
  // before it has popped that part's end record, so no other data block can exit meanwhile.
  always @(posedge clk) begin
    if (!rst_n)
      c_valid <= 1'b0;
    else if (exit_data)
      c_valid <= 1'b1;
    else if (write_block)
      c_valid <= 1'b0;
  end

  wire cipher_clock;

  xts_clock_gate u_cipher_gate (
    .clk     (clk),
    .enable  (exit_data),
    .scan_en (scan_en),
    .gclk    (cipher_clock)
  );

  always @(posedge cipher_clock) begin
    c_data <= exit_state ^ exit_tweak;
    c_tag <= exit_tag;
    c_part_first <= exit_part_first;
    c_part_last <= exit_part_last;
    c_sector_first <= exit_sector_first;
    c_saved_crc <= saved_crc[exit_tag];
  end

  // guard and part close
  // the crc is written as one xor tree a bit, because the serial form maps to a chain of 128 gates
  wire [15:0] crc_next;

  genvar crc_bit;
  generate
    for (crc_bit = 0; crc_bit < 16; crc_bit = crc_bit + 1) begin : gen_crc
      localparam [143:0] MASK = crc_mask(crc_bit);
      assign crc_next[crc_bit] = ^({crc_base, c_data} & MASK);
    end
  endgenerate

  always @(posedge clk)
    if (write_block)
      crc <= crc_next;

  always @(posedge clk) begin
    if (!rst_n) begin
      closing <= 1'b0;
      write_count <= 12'd0;
    end else begin
      closing <= write_block & c_part_last;
      if (fifo_write)
        write_count <= write_count + 12'd1;
    end
  end

  // fifo entry
  assign fifo_write = write_block | write_pi;
  assign fifo_data = write_pi ? {64'd0, head_lba[7:0], head_lba[15:8], head_lba[23:16], head_lba[31:24],
                                 head_app_tag[7:0], head_app_tag[15:8], guard[7:0], guard[15:8]}
                              : c_data;
  assign fifo_tag = write_pi ? head_tag : c_tag;
  assign fifo_first = ~write_pi & c_part_first;
  assign fifo_last = write_pi | (c_part_last & ~head_sector_end);
  assign fifo_sector_first = ~write_pi & c_sector_first;
  assign fifo_sector_last = write_pi;

  // status words
  assign status_push = write_pi | pop_status_only;
  assign status_tag = head_tag;
  assign status_code = head_code;
  assign status_lba = write_pi ? head_lba : 32'd0;
  assign status_position = write_pi ? write_count + 12'd1 : write_count;

endmodule
