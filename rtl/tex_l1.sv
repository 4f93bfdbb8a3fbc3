module tex_l1 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [29:0]  scan_in,
  output logic [29:0]  scan_out,

  input  logic         req_valid,
  output logic         req_ready,
  input  logic [24:0]  req_u,
  input  logic [24:0]  req_v,
  input  logic [11:0]  req_layer,
  input  logic [2:0]   req_face,
  input  logic [3:0]   req_mip,
  input  logic [6:0]   req_desc,
  input  logic [3:0]   req_mask,
  input  logic [17:0]  req_tag,

  output logic         ret_valid,
  input  logic         ret_ready,
  output logic [255:0] ret_texel,
  output logic [17:0]  ret_tag,

  output logic         miss_valid,
  input  logic         miss_ready,
  output logic [35:0]  miss_addr,
  output logic [6:0]   miss_id,
  output logic [6:0]   miss_desc,

  input  logic         fill_valid,
  input  logic [6:0]   fill_id,
  input  logic         fill_beat,
  input  logic [255:0] fill_data,
  output logic         fill_credit,

  input  logic         ring_in_valid,
  input  logic [2:0]   ring_in_kind,
  input  logic [15:0]  ring_in_addr,
  input  logic [63:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [2:0]   ring_out_kind,
  output logic [15:0]  ring_out_addr,
  output logic [63:0]  ring_out_data
);

endmodule
