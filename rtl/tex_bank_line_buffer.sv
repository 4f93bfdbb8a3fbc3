module tex_bank_line_buffer (
  input  logic         clk,
  input  logic         scan_en,
  input  logic [1:0]   write,
  input  logic [255:0] fill_data,
  output logic [511:0] line
);

  logic         low_clock;
  logic         high_clock;
  logic [255:0] low_beat;
  logic [255:0] high_beat;

  tex_clock_gate u_low_gate (
    .clk       (clk),
    .enable    (write[0]),
    .scan_en   (scan_en),
    .gated_clk (low_clock)
  );

  tex_clock_gate u_high_gate (
    .clk       (clk),
    .enable    (write[1]),
    .scan_en   (scan_en),
    .gated_clk (high_clock)
  );

  always_ff @(posedge low_clock) begin
    low_beat <= fill_data;
  end

  always_ff @(posedge high_clock) begin
    high_beat <= fill_data;
  end

  assign line = {high_beat, low_beat};

endmodule
