module xts_command_queue #(
  parameter WIDTH = 112
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire             scan_en,
  input  wire             push0_valid,
  input  wire [WIDTH-1:0] push0_data,
  input  wire             push1_valid,
  input  wire [WIDTH-1:0] push1_data,
  output wire             pop_valid,
  input  wire             pop_ready,
  output wire [WIDTH-1:0] pop_data,
  output reg  [3:0]       count
);

  wire [WIDTH-1:0] entry [0:7];
  reg  [2:0]       read_pointer;
  reg  [2:0]       write_pointer;

  wire       pop = pop_valid & pop_ready;
  wire [2:0] second_pointer = push0_valid ? write_pointer + 3'd1 : write_pointer;
  wire [1:0] pushes = {1'b0, push0_valid} + {1'b0, push1_valid};

  assign pop_valid = count != 4'd0;
  assign pop_data = entry[read_pointer];

  // storage
  genvar e;
  generate
    for (e = 0; e < 8; e = e + 1) begin : gen_entry
      wire             entry_clock;
      wire             first_write = push0_valid & (write_pointer == e);
      wire             second_write = push1_valid & (second_pointer == e);
      reg  [WIDTH-1:0] storage;

      xts_clock_gate u_gate (
        .clk     (clk),
        .enable  (first_write | second_write),
        .scan_en (scan_en),
        .gclk    (entry_clock)
      );

      always @(posedge entry_clock)
        storage <= second_write ? push1_data : push0_data;

      assign entry[e] = storage;
    end
  endgenerate

  // pointers
  always @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= 3'd0;
      write_pointer <= 3'd0;
      count <= 4'd0;
    end else begin
      write_pointer <= write_pointer + {1'b0, pushes};
      if (pop)
        read_pointer <= read_pointer + 3'd1;
      count <= count + {2'b00, pushes} - {3'b000, pop};
    end
  end

endmodule
