module tex_front_cube (
  input  logic             clk,

  input  logic             cube,
  input  logic [2:0]       face,
  input  logic [14:0]      limit,
  input  logic [1:0][14:0] x_wrapped,
  input  logic [1:0][14:0] y_wrapped,
  input  logic [1:0]       x_low,
  input  logic [1:0]       x_high,
  input  logic [1:0]       y_low,
  input  logic [1:0]       y_high,

  output logic [3:0][14:0] x,
  output logic [3:0][14:0] y,
  output logic [3:0][2:0]  texel_face
);

  // edges
  localparam logic [1:0] LEFT   = 2'd0;
  localparam logic [1:0] RIGHT  = 2'd1;
  localparam logic [1:0] TOP    = 2'd2;
  localparam logic [1:0] BOTTOM = 2'd3;

  // new coordinate terms
  localparam logic [1:0] ZERO    = 2'd0;
  localparam logic [1:0] LAST    = 2'd1;
  localparam logic [1:0] ALONG   = 2'd2;
  localparam logic [1:0] REVERSE = 2'd3;

  // seam table: new face, new x term, new y term
  function automatic logic [6:0] seam(input logic [2:0] from_face, input logic [1:0] edge_side);
    case ({from_face, edge_side})
      {3'd0, LEFT}:   seam = {3'd4, LAST,    ALONG};
      {3'd0, RIGHT}:  seam = {3'd5, ZERO,    ALONG};
      {3'd0, TOP}:    seam = {3'd2, LAST,    REVERSE};
      {3'd0, BOTTOM}: seam = {3'd3, LAST,    ALONG};
      {3'd1, LEFT}:   seam = {3'd5, LAST,    ALONG};
      {3'd1, RIGHT}:  seam = {3'd4, ZERO,    ALONG};
      {3'd1, TOP}:    seam = {3'd2, ZERO,    ALONG};
      {3'd1, BOTTOM}: seam = {3'd3, ZERO,    REVERSE};
      {3'd2, LEFT}:   seam = {3'd1, ALONG,   ZERO};
      {3'd2, RIGHT}:  seam = {3'd0, REVERSE, ZERO};
      {3'd2, TOP}:    seam = {3'd5, REVERSE, ZERO};
      {3'd2, BOTTOM}: seam = {3'd4, ALONG,   ZERO};
      {3'd3, LEFT}:   seam = {3'd1, REVERSE, LAST};
      {3'd3, RIGHT}:  seam = {3'd0, ALONG,   LAST};
      {3'd3, TOP}:    seam = {3'd4, ALONG,   LAST};
      {3'd3, BOTTOM}: seam = {3'd5, REVERSE, LAST};
      {3'd4, LEFT}:   seam = {3'd1, LAST,    ALONG};
      {3'd4, RIGHT}:  seam = {3'd0, ZERO,    ALONG};
      {3'd4, TOP}:    seam = {3'd2, ALONG,   LAST};
      {3'd4, BOTTOM}: seam = {3'd3, ALONG,   ZERO};
      {3'd5, LEFT}:   seam = {3'd0, LAST,    ALONG};
      {3'd5, RIGHT}:  seam = {3'd1, ZERO,    ALONG};
      {3'd5, TOP}:    seam = {3'd2, REVERSE, ZERO};
      {3'd5, BOTTOM}: seam = {3'd3, REVERSE, LAST};
      default:        seam = {3'd5, ZERO,    ZERO};
    endcase
  endfunction

  function automatic logic [14:0] term(input logic [1:0] kind, input logic [14:0] along, input logic [14:0] last);
    case (kind)
      ZERO:    term = 15'd0;
      LAST:    term = last;
      ALONG:   term = along;
      default: term = ~along & last;
    endcase
  endfunction

  for (genvar s = 0; s < 4; s++) begin : g_slot
    logic        x_out;
    logic        y_out;
    logic [1:0]  edge_side;
    logic [14:0] along;
    logic [6:0]  remap;
    logic        seam_cross;

    assign x_out     = x_low[s % 2] | x_high[s % 2];
    assign y_out     = y_low[s / 2] | y_high[s / 2];
    assign edge_side = x_out ? {1'b0, x_high[s % 2]} : {1'b1, y_high[s / 2]};
    assign along     = x_out ? y_wrapped[s / 2] : x_wrapped[s % 2];
    assign remap     = seam(face, edge_side);
    assign seam_cross = cube & (x_out ^ y_out);

    // non-cube kinds take face 0 so that the face adds nothing to the address
    always_ff @(posedge clk) begin
      x[s]          <= seam_cross ? term(remap[3:2], along, limit) : x_wrapped[s % 2];
      y[s]          <= seam_cross ? term(remap[1:0], along, limit) : y_wrapped[s / 2];
      texel_face[s] <= seam_cross ? remap[6:4] : (cube ? face : 3'd0);
    end
  end

endmodule
