module tex_return_merge (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              load,
  input  logic [3:0][255:0] bank_texel,

  input  logic              finish,
  input  logic              last,
  input  logic [3:0]        border,
  input  logic [63:0]       color,

  output logic              store,
  output logic [255:0]      store_texel
);

  // R1, one register per bank bus
  logic [3:0][255:0] texel;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic bank_clk;

    tex_clock_gate u_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (bank_clk)
    );

    logic [255:0] value;

    always_ff @(posedge bank_clk) begin
      value <= bank_texel[bank];
    end

    assign texel[bank] = value;
  end

  // R2 crossbar: a bank leaves every slot it does not serve at zero
  logic [255:0] pass_texel;

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      pass_texel[64*slot +: 64] = texel[0][64*slot +: 64] | texel[1][64*slot +: 64] | texel[2][64*slot +: 64] | texel[3][64*slot +: 64] | (color & {64{border[slot]}});
    end
  end

  // footprint collection
  logic [255:0] collected;
  logic         collect_clk;

  tex_clock_gate u_collect_gate (
    .clk       (clk),
    .enable    (finish || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (collect_clk)
  );

  always_ff @(posedge collect_clk) begin
    collected <= (collected | pass_texel) & {256{rst_n && !last}};
  end

  assign store = finish && last;
  assign store_texel = collected | pass_texel;

endmodule
