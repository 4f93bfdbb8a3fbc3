module tex_front_wrap (
  input  logic             clk,

  input  logic [1:0][17:0] x,
  input  logic [1:0][17:0] y,
  input  logic [3:0]       width,
  input  logic [3:0]       height,
  input  logic [1:0]       wrap_u,
  input  logic [1:0]       wrap_v,
  input  logic             cube,
  input  logic [3:0]       mask,
  input  logic [2:0]       request_face,

  output logic [1:0][14:0] x_wrapped,
  output logic [1:0][14:0] y_wrapped,
  output logic [1:0]       x_low,
  output logic [1:0]       x_high,
  output logic [1:0]       y_low,
  output logic [1:0]       y_high,
  output logic [3:0]       active,
  output logic [3:0]       border,
  output logic [2:0]       face,
  output logic [14:0]      limit
);

  localparam logic [1:0] MIRROR       = 2'd1;
  localparam logic [1:0] CLAMP_EDGE   = 2'd2;
  localparam logic [1:0] CLAMP_BORDER = 2'd3;

  // Cube coordinates take the clamp-to-edge value, which is already the corner
  // texel when both axes leave the face. The cube stage uses the low and high flags.
  function automatic logic [16:0] wrap_coordinate(
    input logic [17:0] value,
    input logic [3:0]  size_log2,
    input logic [1:0]  mode,
    input logic        cube_kind
  );
    logic [14:0] level_mask;
    logic [14:0] low_bits;
    logic        below;
    logic        above;
    logic        odd;
    logic [14:0] result;

    level_mask = 15'((17'd1 << size_log2) - 17'd1);
    low_bits   = value[14:0] & level_mask;
    below      = value[17];
    above      = !value[17] && ((value[16:0] & ~{2'b00, level_mask}) != 17'd0);
    odd        = value[{1'b0, size_log2}];

    if (cube_kind || mode == CLAMP_EDGE)
      result = below ? 15'd0 : (above ? level_mask : low_bits);
    else if (mode == MIRROR)
      result = low_bits ^ (level_mask & {15{odd}});
    else
      result = low_bits;

    return {below, above, result};
  endfunction

  logic [1:0][16:0] x_result;
  logic [1:0][16:0] y_result;
  logic [1:0]       x_border;
  logic [1:0]       y_border;
  logic [3:0]       slot_border;

  for (genvar i = 0; i < 2; i++) begin : g_axis
    assign x_result[i] = wrap_coordinate(x[i], width, wrap_u, cube);
    assign y_result[i] = wrap_coordinate(y[i], height, wrap_v, cube);
    assign x_border[i] = !cube && wrap_u == CLAMP_BORDER && (x_result[i][16] || x_result[i][15]);
    assign y_border[i] = !cube && wrap_v == CLAMP_BORDER && (y_result[i][16] || y_result[i][15]);
  end

  // slot s uses x[s[0]] and y[s[1]]
  for (genvar s = 0; s < 4; s++) begin : g_slot
    assign slot_border[s] = x_border[s % 2] || y_border[s / 2];
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      x_wrapped[i] <= x_result[i][14:0];
      y_wrapped[i] <= y_result[i][14:0];
      x_low[i]     <= x_result[i][16];
      x_high[i]    <= x_result[i][15];
      y_low[i]     <= y_result[i][16];
      y_high[i]    <= y_result[i][15];
    end
    active   <= mask & ~slot_border;
    border   <= mask & slot_border;
    face     <= request_face;
    limit    <= 15'((17'd1 << width) - 17'd1);
  end

endmodule
