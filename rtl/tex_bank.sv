module tex_bank #(
  parameter int MISS_ENTRIES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [5:0]   scan_in,
  output logic [5:0]   scan_out,

  input  logic         lookup_valid,
  input  logic         lookup_block,
  input  logic         lookup_inval,
  input  logic [5:0]   lookup_set,
  input  logic [27:0]  lookup_tag,
  input  logic [1:0]   lookup_size,
  input  logic [3:0]   lookup_mask,
  input  logic [23:0]  lookup_offset,
  input  logic [6:0]   lookup_desc,
  output logic         lookup_credit,

  output logic         adv_ready,
  input  logic         adv_pop,
  output logic [255:0] texel_data,

  output logic         miss_valid,
  input  logic         miss_ready,
  output logic [5:0]   miss_set,
  output logic [27:0]  miss_tag,
  output logic [3:0]   miss_entry,
  output logic [6:0]   miss_desc,

  input  logic         fill_valid,
  input  logic [3:0]   fill_entry,
  input  logic         fill_beat,
  input  logic [255:0] fill_data
);

endmodule
