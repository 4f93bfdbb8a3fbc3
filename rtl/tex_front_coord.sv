module tex_front_coord (
  input  logic               clk,

  input  logic [24:7]        request_u,
  input  logic [24:7]        request_v,
  input  logic [11:0]        request_layer,
  input  logic [2:0]         request_face,
  input  logic [3:0]         request_mip,
  input  logic [63:0]        descriptor,

  output logic [1:0][17:0]   x,
  output logic [1:0][17:0]   y,
  output logic [3:0]         width,
  output logic [3:0]         height,
  output logic [3:0]         mip,
  output logic [11:0]        layer,
  output logic [2:0]         face,
  output logic [19:0]        base,
  output logic [3:0]         width_log2,
  output logic [3:0]         height_log2,
  output logic [1:0]         wrap_u,
  output logic [1:0]         wrap_v,
  output logic [4:0]         slice_log2,
  output logic [1:0]         kind,
  output logic [1:0]         size,
  output logic [6:0]         border_index
);

  logic [19:0] desc_base;
  logic [3:0]  desc_width_log2;
  logic [3:0]  desc_height_log2;
  logic [1:0]  desc_wrap_u;
  logic [1:0]  desc_wrap_v;
  logic [1:0]  desc_kind;
  logic [1:0]  desc_size;
  logic [6:0]  desc_border;
  logic [3:0]  desc_last_mip;
  logic [4:0]  desc_slice_log2;
  logic [11:0] desc_last_layer;

  logic        cube;
  logic [3:0]  level;
  logic [4:0]  width_diff;
  logic [4:0]  height_diff;
  logic [3:0]  level_width;
  logic [3:0]  level_height;
  logic [17:0] u_whole;
  logic [17:0] v_whole;

  assign desc_base        = descriptor[19:0];
  assign desc_width_log2  = descriptor[23:20];
  assign desc_height_log2 = descriptor[27:24];
  assign desc_wrap_u      = descriptor[31:30];
  assign desc_wrap_v      = descriptor[33:32];
  assign desc_size        = descriptor[29:28];
  assign desc_kind        = descriptor[35:34];
  assign desc_border      = descriptor[51:45];
  assign desc_last_mip    = descriptor[39:36];
  assign desc_slice_log2  = descriptor[44:40];
  assign desc_last_layer  = descriptor[63:52];

  assign cube = desc_kind[1];

  // mip level and its size
  assign level        = (request_mip < desc_last_mip) ? request_mip : desc_last_mip;
  assign width_diff   = {1'b0, desc_width_log2} - {1'b0, level};
  assign height_diff  = {1'b0, desc_height_log2} - {1'b0, level};
  assign level_width  = width_diff[4] ? 4'd0 : width_diff[3:0];
  assign level_height = height_diff[4] ? 4'd0 : height_diff[3:0];

  // floor(c - 0.5) is the integer part less one when the fraction is below one half
  assign u_whole = {request_u[24], request_u[24:8]};
  assign v_whole = {request_v[24], request_v[24:8]};

  always_ff @(posedge clk) begin
    x[0]         <= u_whole - 18'(!request_u[7]);
    x[1]         <= u_whole + 18'(request_u[7]);
    y[0]         <= v_whole - 18'(!request_v[7]);
    y[1]         <= v_whole + 18'(request_v[7]);
    width        <= level_width;
    height       <= cube ? level_width : level_height;
    mip          <= level;
    layer        <= (request_layer < desc_last_layer) ? request_layer : desc_last_layer;
    face         <= (request_face > 3'd5) ? 3'd5 : request_face;
    base         <= desc_base;
    width_log2   <= desc_width_log2;
    height_log2  <= desc_height_log2;
    wrap_u       <= desc_wrap_u;
    wrap_v       <= desc_wrap_v;
    slice_log2   <= desc_slice_log2;
    kind         <= desc_kind;
    size         <= desc_size;
    border_index <= desc_border;
  end

endmodule
