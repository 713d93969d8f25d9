module xts_tweak_unit (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire         restore,
  input  wire [127:0] restore_tweak,
  input  wire         step,
  input  wire         use_next,
  input  wire         drop_next,

  input  wire         exit_valid,
  input  wire         exit_schedule,
  input  wire [127:0] exit_state,

  output wire [127:0] tweak,
  output wire [127:0] running_tweak,
  output reg          next_valid
);

  reg  [127:0] running;
  reg  [127:0] next_tweak;
  wire [127:0] doubled;
  wire         running_clock;
  wire         next_clock;

  assign tweak = use_next ? next_tweak : running;
  assign running_tweak = running;

  // multiply by alpha, little-endian
  assign doubled = {tweak[126:0], 1'b0} ^ {120'd0, tweak[127] ? 8'h87 : 8'h00};

  // running tweak
  xts_clock_gate u_running_gate (
    .clk     (clk),
    .enable  (restore | step),
    .scan_en (scan_en),
    .gclk    (running_clock)
  );

  always @(posedge running_clock)
    running <= restore ? restore_tweak : doubled;

  // encrypted tweak from the ring exit
  xts_clock_gate u_next_gate (
    .clk     (clk),
    .enable  (exit_valid & exit_schedule),
    .scan_en (scan_en),
    .gclk    (next_clock)
  );

  always @(posedge next_clock)
    next_tweak <= exit_state;

  always @(posedge clk)
    if (!rst_n)
      next_valid <= 1'b0;
    else if (exit_valid & exit_schedule)
      next_valid <= 1'b1;
    else if (drop_next | (step & use_next))
      next_valid <= 1'b0;

endmodule
