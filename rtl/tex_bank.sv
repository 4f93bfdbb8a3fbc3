module tex_bank #(
  parameter int MISS_ENTRIES = 13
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

  logic         take_block;
  logic         take_empty;
  logic         issue;
  logic         issue_block;
  logic         issue_inval;
  logic [5:0]   issue_set;
  logic [27:0]  issue_tag;
  logic [1:0]   issue_size;
  logic [3:0]   issue_mask;
  logic [23:0]  issue_offset;
  logic [6:0]   issue_desc;

  logic         any_free;
  logic [3:0]   free_entry;
  logic         allocate;
  logic [5:0]   allocate_set;
  logic [27:0]  allocate_tag;
  logic [6:0]   allocate_desc;

  logic         push;
  logic [43:0]  push_entry;

  logic         head_block;
  logic [3:0]   head_entry;
  logic [5:0]   head_set;
  logic [1:0]   head_way;
  logic [1:0]   head_size;
  logic [3:0]   head_mask;
  logic [23:0]  head_offset;
  logic         head_complete;
  logic         line_write;
  logic [511:0] line_data;

  logic         data_enable;
  logic [511:0] line_read;

  // chains are stitched after placement
  assign scan_out = 6'd0;

  tex_bank_lookup_queue u_lookup_queue (
    .clk           (clk),
    .rst_n         (rst_n),
    .lookup_valid  (lookup_valid),
    .lookup_block  (lookup_block),
    .lookup_inval  (lookup_inval),
    .lookup_set    (lookup_set),
    .lookup_tag    (lookup_tag),
    .lookup_size   (lookup_size),
    .lookup_mask   (lookup_mask),
    .lookup_offset (lookup_offset),
    .lookup_desc   (lookup_desc),
    .lookup_credit (lookup_credit),
    .take_block    (take_block),
    .take_empty    (take_empty),
    .issue         (issue),
    .issue_block   (issue_block),
    .issue_inval   (issue_inval),
    .issue_set     (issue_set),
    .issue_tag     (issue_tag),
    .issue_size    (issue_size),
    .issue_mask    (issue_mask),
    .issue_offset  (issue_offset),
    .issue_desc    (issue_desc)
  );

  tex_bank_tags u_tags (
    .clk           (clk),
    .rst_n         (rst_n),
    .issue         (issue),
    .issue_block   (issue_block),
    .issue_inval   (issue_inval),
    .issue_set     (issue_set),
    .issue_tag     (issue_tag),
    .issue_size    (issue_size),
    .issue_mask    (issue_mask),
    .issue_offset  (issue_offset),
    .issue_desc    (issue_desc),
    .take_block    (take_block),
    .take_empty    (take_empty),
    .any_free      (any_free),
    .free_entry    (free_entry),
    .allocate      (allocate),
    .allocate_set  (allocate_set),
    .allocate_tag  (allocate_tag),
    .allocate_desc (allocate_desc),
    .push          (push),
    .push_entry    (push_entry)
  );

  tex_bank_miss_entries #(
    .MISS_ENTRIES (MISS_ENTRIES)
  ) u_miss_entries (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .any_free      (any_free),
    .free_entry    (free_entry),
    .allocate      (allocate),
    .allocate_set  (allocate_set),
    .allocate_tag  (allocate_tag),
    .allocate_desc (allocate_desc),
    .miss_valid    (miss_valid),
    .miss_ready    (miss_ready),
    .miss_set      (miss_set),
    .miss_tag      (miss_tag),
    .miss_entry    (miss_entry),
    .miss_desc     (miss_desc),
    .fill_valid    (fill_valid),
    .fill_entry    (fill_entry),
    .fill_beat     (fill_beat),
    .fill_data     (fill_data),
    .head_entry    (head_entry),
    .head_complete (head_complete),
    .line_write    (line_write),
    .line_data     (line_data)
  );

  tex_bank_wait_fifo u_wait_fifo (
    .clk           (clk),
    .rst_n         (rst_n),
    .push          (push),
    .push_entry    (push_entry),
    .adv_ready     (adv_ready),
    .adv_pop       (adv_pop),
    .head_block    (head_block),
    .head_entry    (head_entry),
    .head_set      (head_set),
    .head_way      (head_way),
    .head_size     (head_size),
    .head_mask     (head_mask),
    .head_offset   (head_offset),
    .head_complete (head_complete),
    .line_write    (line_write)
  );

  // data srams, read at a pop and written with a whole line at the head
  assign data_enable = (adv_pop && head_block) || line_write;

  for (genvar k = 0; k < 4; k++) begin : g_data
    tex_sram_256x128 u_data (
      .clk        (clk),
      .enable     (data_enable),
      .write      (line_write),
      .address    ({head_set, head_way}),
      .write_data (line_data[128 * k +: 128]),
      .read_data  (line_read[128 * k +: 128])
    );
  end

  tex_bank_texel_select u_texel_select (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .adv_pop     (adv_pop),
    .head_block  (head_block),
    .head_size   (head_size),
    .head_mask   (head_mask),
    .head_offset (head_offset),
    .line        (line_read),
    .texel_data  (texel_data)
  );

endmodule
