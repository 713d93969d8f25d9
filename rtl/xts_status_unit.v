module xts_status_unit (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  input  wire        push,
  input  wire [5:0]  push_tag,
  input  wire [3:0]  push_code,
  input  wire [31:0] push_lba,
  input  wire [11:0] push_position,
  input  wire [5:0]  read_count,

  output wire        status_valid,
  input  wire        status_ready,
  output wire [47:0] status_data,
  output wire        pop
);

  wire [41:0] word [0:7];
  wire [11:0] position [0:7];
  reg  [2:0]  read_pointer;
  reg  [2:0]  write_pointer;
  reg  [3:0]  count;
  reg  [11:0] read_total;
  reg         head_released;
  wire [7:0]  reached;
  wire [7:0]  released;

  wire [41:0] head_word = word[read_pointer];

  assign status_valid = head_released;
  assign status_data = {head_word[41:10], 4'd0, head_word[9:6], 2'd0, head_word[5:0]};
  assign pop = status_valid & status_ready;

  // queue
  genvar e;
  generate
    for (e = 0; e < 8; e = e + 1) begin : gen_entry
      wire        entry_clock;
      reg  [41:0] entry_word;
      reg  [11:0] entry_position;

      xts_clock_gate u_gate (
        .clk     (clk),
        .enable  (push & (write_pointer == e)),
        .scan_en (scan_en),
        .gclk    (entry_clock)
      );

      always @(posedge entry_clock) begin
        entry_word <= {push_lba, push_code, push_tag};
        entry_position <= push_position;
      end

      assign word[e] = entry_word;
      assign position[e] = entry_position;

      // The media side has read up to the entry's position. The 12-bit
      // difference tells this only within 2,048 entries past the position,
      // since an entry is at most 32 entries (the FIFO's depth) ahead of the
      // read count when it is pushed.
      wire [11:0] distance = read_total - entry_position;
      assign reached[e] = ~distance[11];

      // Sticky from the first cycle that the position is reached until the
      // entry is pushed again, so that a released word stays released
      // however far the media side reads past it.
      reg entry_released;

      always @(posedge clk)
        if (!rst_n)
          entry_released <= 1'b0;
        else if (push & (write_pointer == e))
          entry_released <= 1'b0;
        else if (reached[e])
          entry_released <= 1'b1;

      assign released[e] = entry_released;
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= 3'd0;
      write_pointer <= 3'd0;
      count <= 4'd0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 3'd1;
      if (pop)
        read_pointer <= read_pointer + 3'd1;
      count <= count + {3'd0, push} - {3'd0, pop};
    end
  end

  // media read count, extended
  always @(posedge clk)
    if (!rst_n)
      read_total <= 12'd0;
    else
      read_total <= read_total + {6'd0, read_count - read_total[5:0]};

  // a word leaves once its sector's pi beat has been taken on the media side,
  // and stays offered until it is taken
  always @(posedge clk)
    if (!rst_n)
      head_released <= 1'b0;
    else
      head_released <= ~pop & (count != 4'd0) & (released[read_pointer] | reached[read_pointer]);

endmodule
