module tex_front_level (
  input  logic        clk,

  input  logic [3:0]  width,
  input  logic [3:0]  height,
  input  logic [3:0]  mip,
  input  logic [3:0]  width_log2,
  input  logic [3:0]  height_log2,
  input  logic [1:0]  size,
  input  logic [1:0]  kind,
  input  logic [19:0] base,
  input  logic [11:0] layer,
  input  logic [4:0]  slice_log2,

  output logic [35:0] common,
  output logic [3:0]  interleave_bits,
  output logic [13:0] interleave_mask,
  output logic        x_longer,
  output logic [4:0]  face_shift
);

  logic [1:0]  block_width_log2;
  logic [1:0]  block_height_log2;
  logic [4:0]  blocks_wide;
  logic [4:0]  blocks_tall;
  logic [4:0]  mip0_wide;
  logic [4:0]  mip0_tall;
  logic [3:0]  level_wide;
  logic [3:0]  level_tall;
  logic [4:0]  mip0_wide_sat;
  logic [4:0]  mip0_tall_sat;

  // F3 registers
  logic [3:0]  wide_q;
  logic [3:0]  tall_q;
  logic [4:0]  mip0_q;
  logic [3:0]  mip_q;
  logic [1:0]  kind_q;
  logic [19:0] base_q;
  logic [11:0] layer_q;
  logic [4:0]  slice_log2_q;

  logic [5:0]        offset_top;
  logic signed [6:0] offset_low;
  logic [6:0]        extra_levels;
  logic [28:0]       offset_above;
  logic [28:0]       offset_below;
  logic [28:0]       level_offset;
  logic [14:0]       slice_layer;
  logic [35:0]       layer_term;
  logic [3:0]        interleave;

  // tile size in texels as log2
  assign block_width_log2  = size[1] ? 2'd2 : 2'd3;
  assign block_height_log2 = 2'd3 - {1'b0, size[1] & size[0]} - {1'b0, size[1] | size[0]};

  assign blocks_wide   = {1'b0, width} - {3'b000, block_width_log2};
  assign blocks_tall   = {1'b0, height} - {3'b000, block_height_log2};
  assign mip0_wide     = {1'b0, width_log2} - {3'b000, block_width_log2};
  assign mip0_tall     = {1'b0, kind[1] ? width_log2 : height_log2} - {3'b000, block_height_log2};
  assign level_wide    = blocks_wide[4] ? 4'd0 : blocks_wide[3:0];
  assign level_tall    = blocks_tall[4] ? 4'd0 : blocks_tall[3:0];
  assign mip0_wide_sat = mip0_wide[4] ? 5'd0 : mip0_wide;
  assign mip0_tall_sat = mip0_tall[4] ? 5'd0 : mip0_tall;

  always_ff @(posedge clk) begin
    wide_q       <= level_wide;
    tall_q       <= level_tall;
    mip0_q       <= mip0_wide_sat + mip0_tall_sat;
    mip_q        <= mip;
    kind_q       <= kind;
    base_q       <= base;
    layer_q      <= layer;
    slice_log2_q <= slice_log2;
  end

  // level offset within the slice
  // Levels from the one-block level down take one slot each, past bit L0.
  assign offset_top   = {1'b0, mip0_q} + 6'd1;
  assign offset_low   = $signed({1'b0, offset_top}) - $signed({3'b000, mip_q});
  assign extra_levels = {3'b000, mip_q} - {1'b0, offset_top} - 7'd1;
  assign offset_above = ((29'd1 << offset_top) - 29'd1) & ~((29'd1 << offset_low[5:0]) - 29'd1);
  assign offset_below = (29'd1 << offset_top) + {22'd0, extra_levels};
  assign level_offset = offset_low[6] ? offset_below : offset_above;

  // cube arrays hold eight slices per layer, the face filling the low three bits
  assign slice_layer = kind_q[0] ? (kind_q[1] ? {layer_q, 3'b000} : {3'b000, layer_q}) : 15'd0;
  assign layer_term  = 36'({21'd0, slice_layer} << slice_log2_q);

  // morton interleave length
  assign interleave = (wide_q < tall_q) ? wide_q : tall_q;

  always_ff @(posedge clk) begin
    common          <= {base_q, 16'd0} | layer_term | {7'd0, level_offset};
    interleave_bits <= interleave;
    interleave_mask <= 14'((15'd1 << interleave) - 15'd1);
    x_longer        <= wide_q > tall_q;
    face_shift      <= slice_log2_q;
  end

endmodule
