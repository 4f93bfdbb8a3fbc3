module tex_l1 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out,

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

  // reset tree
  logic       core_active;
  logic [3:0] bank_rst_n;
  logic       front_rst_n;
  logic       return_rst_n;
  logic       miss_rst_n;
  logic       config_rst_n;
  logic       ring_core_rst_n;

  tex_reset_tree u_reset (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .core_active     (core_active),
    .bank_rst_n      (bank_rst_n),
    .front_rst_n     (front_rst_n),
    .return_rst_n    (return_rst_n),
    .miss_rst_n      (miss_rst_n),
    .config_rst_n    (config_rst_n),
    .ring_core_rst_n (ring_core_rst_n)
  );

  // the tree reaches the units two edges after rst_n falls, so the handshakes at the
  // ports are closed here to keep every transfer out of the reset
  logic front_req_ready;
  logic return_valid;
  logic arbiter_valid;
  logic queue_credit;

  logic request_open;
  logic hold_requests;
  logic miss_open;
  logic draining;
  logic footprint_popped;

  assign request_open = core_active && !hold_requests;
  assign miss_open = core_active && !draining;

  assign req_ready = front_req_ready && request_open;
  assign ret_valid = return_valid && core_active;
  assign miss_valid = arbiter_valid && miss_open;
  assign fill_credit = queue_credit;

  // bank connections
  logic [3:0]        lookup_valid;
  logic [3:0]        lookup_block;
  logic [3:0]        lookup_inval;
  logic [3:0][5:0]   lookup_set;
  logic [3:0][27:0]  lookup_tag;
  logic [3:0][1:0]   lookup_size;
  logic [3:0][3:0]   lookup_mask;
  logic [3:0][23:0]  lookup_offset;
  logic [3:0][6:0]   lookup_desc;
  logic [3:0]        lookup_credit;
  logic [3:0]        adv_ready;
  logic              adv_pop;
  logic [3:0][255:0] texel_data;
  logic [3:0]        bank_miss_valid;
  logic [3:0]        bank_miss_ready;
  logic [3:0][5:0]   bank_miss_set;
  logic [3:0][27:0]  bank_miss_tag;
  logic [3:0][3:0]   bank_miss_entry;
  logic [3:0][6:0]   bank_miss_desc;
  logic [3:0]        bank_fill_valid;
  logic [3:0]        bank_fill_entry;
  logic              bank_fill_beat;
  logic [255:0]      bank_fill_data;

  // front end
  logic        pass_push;
  logic [17:0] pass_tag;
  logic        pass_last;
  logic [3:0]  pass_border;
  logic [6:0]  pass_border_index;
  logic [1:0]  pass_size;
  logic        desc_req;
  logic        desc_write;
  logic [6:0]  desc_addr;
  logic [63:0] desc_wdata;
  logic        desc_done;
  logic [63:0] desc_rdata;
  logic        inval_req;

  tex_front u_front (
    .clk               (clk),
    .rst_n             (front_rst_n),
    .scan_en           (scan_en),
    .req_valid         (req_valid && request_open),
    .req_ready         (front_req_ready),
    .req_u             (req_u),
    .req_v             (req_v),
    .req_layer         (req_layer),
    .req_face          (req_face),
    .req_mip           (req_mip),
    .req_desc          (req_desc),
    .req_mask          (req_mask),
    .req_tag           (req_tag),
    .lookup0_valid     (lookup_valid[0]),
    .lookup0_block     (lookup_block[0]),
    .lookup0_inval     (lookup_inval[0]),
    .lookup0_set       (lookup_set[0]),
    .lookup0_tag       (lookup_tag[0]),
    .lookup0_size      (lookup_size[0]),
    .lookup0_mask      (lookup_mask[0]),
    .lookup0_offset    (lookup_offset[0]),
    .lookup0_desc      (lookup_desc[0]),
    .lookup1_valid     (lookup_valid[1]),
    .lookup1_block     (lookup_block[1]),
    .lookup1_inval     (lookup_inval[1]),
    .lookup1_set       (lookup_set[1]),
    .lookup1_tag       (lookup_tag[1]),
    .lookup1_size      (lookup_size[1]),
    .lookup1_mask      (lookup_mask[1]),
    .lookup1_offset    (lookup_offset[1]),
    .lookup1_desc      (lookup_desc[1]),
    .lookup2_valid     (lookup_valid[2]),
    .lookup2_block     (lookup_block[2]),
    .lookup2_inval     (lookup_inval[2]),
    .lookup2_set       (lookup_set[2]),
    .lookup2_tag       (lookup_tag[2]),
    .lookup2_size      (lookup_size[2]),
    .lookup2_mask      (lookup_mask[2]),
    .lookup2_offset    (lookup_offset[2]),
    .lookup2_desc      (lookup_desc[2]),
    .lookup3_valid     (lookup_valid[3]),
    .lookup3_block     (lookup_block[3]),
    .lookup3_inval     (lookup_inval[3]),
    .lookup3_set       (lookup_set[3]),
    .lookup3_tag       (lookup_tag[3]),
    .lookup3_size      (lookup_size[3]),
    .lookup3_mask      (lookup_mask[3]),
    .lookup3_offset    (lookup_offset[3]),
    .lookup3_desc      (lookup_desc[3]),
    .lookup_credit     (lookup_credit),
    .adv_pop           (adv_pop),
    .pass_push         (pass_push),
    .pass_tag          (pass_tag),
    .pass_last         (pass_last),
    .pass_border       (pass_border),
    .pass_border_index (pass_border_index),
    .pass_size         (pass_size),
    .desc_req          (desc_req),
    .desc_write        (desc_write),
    .desc_addr         (desc_addr),
    .desc_wdata        (desc_wdata),
    .desc_done         (desc_done),
    .desc_rdata        (desc_rdata),
    .inval_req         (inval_req)
  );

  // banks, west to east
  tex_bank u_bank0 (
    .clk           (clk),
    .rst_n         (bank_rst_n[0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[5:0]),
    .scan_out      (),
    .lookup_valid  (lookup_valid[0]),
    .lookup_block  (lookup_block[0]),
    .lookup_inval  (lookup_inval[0]),
    .lookup_set    (lookup_set[0]),
    .lookup_tag    (lookup_tag[0]),
    .lookup_size   (lookup_size[0]),
    .lookup_mask   (lookup_mask[0]),
    .lookup_offset (lookup_offset[0]),
    .lookup_desc   (lookup_desc[0]),
    .lookup_credit (lookup_credit[0]),
    .adv_ready     (adv_ready[0]),
    .adv_pop       (adv_pop),
    .texel_data    (texel_data[0]),
    .miss_valid    (bank_miss_valid[0]),
    .miss_ready    (bank_miss_ready[0]),
    .miss_set      (bank_miss_set[0]),
    .miss_tag      (bank_miss_tag[0]),
    .miss_entry    (bank_miss_entry[0]),
    .miss_desc     (bank_miss_desc[0]),
    .fill_valid    (bank_fill_valid[0]),
    .fill_entry    (bank_fill_entry),
    .fill_beat     (bank_fill_beat),
    .fill_data     (bank_fill_data)
  );

  tex_bank u_bank1 (
    .clk           (clk),
    .rst_n         (bank_rst_n[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[11:6]),
    .scan_out      (),
    .lookup_valid  (lookup_valid[1]),
    .lookup_block  (lookup_block[1]),
    .lookup_inval  (lookup_inval[1]),
    .lookup_set    (lookup_set[1]),
    .lookup_tag    (lookup_tag[1]),
    .lookup_size   (lookup_size[1]),
    .lookup_mask   (lookup_mask[1]),
    .lookup_offset (lookup_offset[1]),
    .lookup_desc   (lookup_desc[1]),
    .lookup_credit (lookup_credit[1]),
    .adv_ready     (adv_ready[1]),
    .adv_pop       (adv_pop),
    .texel_data    (texel_data[1]),
    .miss_valid    (bank_miss_valid[1]),
    .miss_ready    (bank_miss_ready[1]),
    .miss_set      (bank_miss_set[1]),
    .miss_tag      (bank_miss_tag[1]),
    .miss_entry    (bank_miss_entry[1]),
    .miss_desc     (bank_miss_desc[1]),
    .fill_valid    (bank_fill_valid[1]),
    .fill_entry    (bank_fill_entry),
    .fill_beat     (bank_fill_beat),
    .fill_data     (bank_fill_data)
  );

  tex_bank u_bank2 (
    .clk           (clk),
    .rst_n         (bank_rst_n[2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[17:12]),
    .scan_out      (),
    .lookup_valid  (lookup_valid[2]),
    .lookup_block  (lookup_block[2]),
    .lookup_inval  (lookup_inval[2]),
    .lookup_set    (lookup_set[2]),
    .lookup_tag    (lookup_tag[2]),
    .lookup_size   (lookup_size[2]),
    .lookup_mask   (lookup_mask[2]),
    .lookup_offset (lookup_offset[2]),
    .lookup_desc   (lookup_desc[2]),
    .lookup_credit (lookup_credit[2]),
    .adv_ready     (adv_ready[2]),
    .adv_pop       (adv_pop),
    .texel_data    (texel_data[2]),
    .miss_valid    (bank_miss_valid[2]),
    .miss_ready    (bank_miss_ready[2]),
    .miss_set      (bank_miss_set[2]),
    .miss_tag      (bank_miss_tag[2]),
    .miss_entry    (bank_miss_entry[2]),
    .miss_desc     (bank_miss_desc[2]),
    .fill_valid    (bank_fill_valid[2]),
    .fill_entry    (bank_fill_entry),
    .fill_beat     (bank_fill_beat),
    .fill_data     (bank_fill_data)
  );

  tex_bank u_bank3 (
    .clk           (clk),
    .rst_n         (bank_rst_n[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[23:18]),
    .scan_out      (),
    .lookup_valid  (lookup_valid[3]),
    .lookup_block  (lookup_block[3]),
    .lookup_inval  (lookup_inval[3]),
    .lookup_set    (lookup_set[3]),
    .lookup_tag    (lookup_tag[3]),
    .lookup_size   (lookup_size[3]),
    .lookup_mask   (lookup_mask[3]),
    .lookup_offset (lookup_offset[3]),
    .lookup_desc   (lookup_desc[3]),
    .lookup_credit (lookup_credit[3]),
    .adv_ready     (adv_ready[3]),
    .adv_pop       (adv_pop),
    .texel_data    (texel_data[3]),
    .miss_valid    (bank_miss_valid[3]),
    .miss_ready    (bank_miss_ready[3]),
    .miss_set      (bank_miss_set[3]),
    .miss_tag      (bank_miss_tag[3]),
    .miss_entry    (bank_miss_entry[3]),
    .miss_desc     (bank_miss_desc[3]),
    .fill_valid    (bank_fill_valid[3]),
    .fill_entry    (bank_fill_entry),
    .fill_beat     (bank_fill_beat),
    .fill_data     (bank_fill_data)
  );

  // scan chains are stitched after placement
  assign scan_out = '0;

  // return path
  logic        border_req;
  logic        border_write;
  logic [6:0]  border_addr;
  logic [63:0] border_wdata;
  logic        border_done;
  logic [63:0] border_rdata;

  tex_return u_return (
    .clk               (clk),
    .rst_n             (return_rst_n),
    .scan_en           (scan_en),
    .adv_ready         (adv_ready),
    .adv_pop           (adv_pop),
    .bank_texel        (texel_data),
    .pass_push         (pass_push),
    .pass_tag          (pass_tag),
    .pass_last         (pass_last),
    .pass_border       (pass_border),
    .pass_border_index (pass_border_index),
    .pass_size         (pass_size),
    .border_req        (border_req),
    .border_write      (border_write),
    .border_addr       (border_addr),
    .border_wdata      (border_wdata),
    .border_done       (border_done),
    .last_pop          (footprint_popped),
    .border_rdata      (border_rdata),
    .ret_valid         (return_valid),
    .ret_ready         (ret_ready && core_active),
    .ret_texel         (ret_texel),
    .ret_tag           (ret_tag)
  );

  // miss path
  logic epoch;

  tex_miss_arbiter u_miss (
    .clk        (clk),
    .rst_n      (miss_rst_n),
    .epoch      (epoch),
    .bank_valid (bank_miss_valid),
    .bank_ready (bank_miss_ready),
    .bank_set   (bank_miss_set),
    .bank_tag   (bank_miss_tag),
    .bank_entry (bank_miss_entry),
    .bank_desc  (bank_miss_desc),
    .miss_valid (arbiter_valid),
    .miss_ready (miss_ready && miss_open),
    .miss_addr  (miss_addr),
    .miss_id    (miss_id),
    .miss_desc  (miss_desc)
  );

  // fill path
  // the fill queue drops beats while the synchronizer holds the core in reset and during
  // the drain after it, and returns a credit for every beat.
  logic ring_reset_in_core;

  tex_fill_queue u_fill (
    .clk             (clk),
    .rst_n           (core_active),
    .ring_reset      (ring_reset_in_core),
    .fill_valid      (fill_valid),
    .fill_id         (fill_id),
    .fill_beat       (fill_beat),
    .fill_data       (fill_data),
    .fill_credit     (queue_credit),
    .miss_taken      (miss_valid && miss_ready),
    .draining        (draining),
    .epoch           (epoch),
    .bank_fill_valid (bank_fill_valid),
    .bank_fill_entry (bank_fill_entry),
    .bank_fill_beat  (bank_fill_beat),
    .bank_fill_data  (bank_fill_data)
  );

  // register access
  logic        cfg_req;
  logic        cfg_write;
  logic [9:0]  cfg_addr;
  logic [63:0] cfg_wdata;
  logic        cfg_done;
  logic [63:0] cfg_rdata;

  tex_config u_config (
    .clk          (clk),
    .rst_n        (config_rst_n),
    .cfg_req      (cfg_req),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_done     (cfg_done),
    .cfg_rdata    (cfg_rdata),
    .desc_req     (desc_req),
    .desc_write   (desc_write),
    .desc_addr    (desc_addr),
    .desc_wdata   (desc_wdata),
    .desc_done    (desc_done),
    .desc_rdata   (desc_rdata),
    .border_req   (border_req),
    .border_write (border_write),
    .border_addr  (border_addr),
    .border_wdata (border_wdata),
    .border_done  (border_done),
    .border_rdata (border_rdata),
    .inval_req    (inval_req),
    .request_taken    (req_valid && req_ready),
    .footprint_popped (footprint_popped),
    .hold_requests    (hold_requests)
  );

  tex_ring_node u_ring (
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .test_mode          (test_mode),
    .clk                (clk),
    .core_rst_n         (ring_core_rst_n),
    .ring_in_valid      (ring_in_valid),
    .ring_in_kind       (ring_in_kind),
    .ring_in_addr       (ring_in_addr),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_kind      (ring_out_kind),
    .ring_out_addr      (ring_out_addr),
    .ring_out_data      (ring_out_data),
    .cfg_req            (cfg_req),
    .cfg_write          (cfg_write),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_done           (cfg_done),
    .cfg_rdata          (cfg_rdata),
    .ring_reset_in_core (ring_reset_in_core)
  );

endmodule
