module tex_front (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        req_valid,
  output logic        req_ready,
  input  logic [24:0] req_u,
  input  logic [24:0] req_v,
  input  logic [11:0] req_layer,
  input  logic [2:0]  req_face,
  input  logic [3:0]  req_mip,
  input  logic [6:0]  req_desc,
  input  logic [3:0]  req_mask,
  input  logic [17:0] req_tag,

  output logic        lookup0_valid,
  output logic        lookup0_block,
  output logic        lookup0_inval,
  output logic [5:0]  lookup0_set,
  output logic [27:0] lookup0_tag,
  output logic [1:0]  lookup0_size,
  output logic [3:0]  lookup0_mask,
  output logic [23:0] lookup0_offset,
  output logic [6:0]  lookup0_desc,

  output logic        lookup1_valid,
  output logic        lookup1_block,
  output logic        lookup1_inval,
  output logic [5:0]  lookup1_set,
  output logic [27:0] lookup1_tag,
  output logic [1:0]  lookup1_size,
  output logic [3:0]  lookup1_mask,
  output logic [23:0] lookup1_offset,
  output logic [6:0]  lookup1_desc,

  output logic        lookup2_valid,
  output logic        lookup2_block,
  output logic        lookup2_inval,
  output logic [5:0]  lookup2_set,
  output logic [27:0] lookup2_tag,
  output logic [1:0]  lookup2_size,
  output logic [3:0]  lookup2_mask,
  output logic [23:0] lookup2_offset,
  output logic [6:0]  lookup2_desc,

  output logic        lookup3_valid,
  output logic        lookup3_block,
  output logic        lookup3_inval,
  output logic [5:0]  lookup3_set,
  output logic [27:0] lookup3_tag,
  output logic [1:0]  lookup3_size,
  output logic [3:0]  lookup3_mask,
  output logic [23:0] lookup3_offset,
  output logic [6:0]  lookup3_desc,

  input  logic [3:0]  lookup_credit,
  input  logic        adv_pop,

  output logic        pass_push,
  output logic [17:0] pass_tag,
  output logic        pass_last,
  output logic [3:0]  pass_border,
  output logic [6:0]  pass_border_index,
  output logic [1:0]  pass_size,

  input  logic        desc_req,
  input  logic        desc_write,
  input  logic [6:0]  desc_addr,
  input  logic [63:0] desc_wdata,
  output logic        desc_done,
  output logic [63:0] desc_rdata,

  input  logic        inval_req
);

  localparam int SKID_DEPTH = 7;
  localparam int SKID_WIDTH = 218;

  logic dispatch;
  logic last;

  // footprint fields carried along the stages
  logic        f2_valid;
  logic        f3_valid;
  logic        f4_valid;
  logic        f5_valid;
  logic        f6_valid;
  logic [17:0] f2_request_tag;
  logic [17:0] f3_request_tag;
  logic [17:0] f4_request_tag;
  logic [17:0] f5_request_tag;
  logic [17:0] f6_request_tag;
  logic [6:0]  f2_desc;
  logic [6:0]  f3_desc;
  logic [6:0]  f4_desc;
  logic [6:0]  f5_desc;
  logic [6:0]  f6_desc;
  logic [3:0]  f2_mask;
  logic        f3_cube;
  logic [1:0]  f3_size;
  logic [1:0]  f4_size;
  logic [1:0]  f5_size;
  logic [1:0]  f6_size;
  logic [6:0]  f3_border_index;
  logic [6:0]  f4_border_index;
  logic [6:0]  f5_border_index;
  logic [6:0]  f6_border_index;
  logic [3:0]  f4_active;
  logic [3:0]  f5_active;
  logic [3:0]  f6_active;
  logic [3:0]  f4_border;
  logic [3:0]  f5_border;
  logic [3:0]  f6_border;
  logic [3:0][5:0] f6_offset;

  // F1
  logic        f1_valid;
  logic [24:7] f1_u;
  logic [24:7] f1_v;
  logic [11:0] f1_layer;
  logic [2:0]  f1_face;
  logic [3:0]  f1_mip;
  logic [6:0]  f1_desc;
  logic [3:0]  f1_mask;
  logic [17:0] f1_request_tag;
  logic [63:0] f1_descriptor;

  tex_front_request #(
    .SKID_DEPTH (SKID_DEPTH)
  ) u_request (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_u         (req_u),
    .req_v         (req_v),
    .req_layer     (req_layer),
    .req_face      (req_face),
    .req_mip       (req_mip),
    .req_desc      (req_desc),
    .req_mask      (req_mask),
    .req_tag       (req_tag),
    .retire        (dispatch & last),
    .desc_req      (desc_req),
    .desc_write    (desc_write),
    .desc_addr     (desc_addr),
    .desc_wdata    (desc_wdata),
    .desc_done     (desc_done),
    .desc_rdata    (desc_rdata),
    .request_valid (f1_valid),
    .request_u     (f1_u),
    .request_v     (f1_v),
    .request_layer (f1_layer),
    .request_face  (f1_face),
    .request_mip   (f1_mip),
    .request_desc  (f1_desc),
    .request_mask  (f1_mask),
    .request_tag   (f1_request_tag),
    .descriptor    (f1_descriptor)
  );

  // F2
  logic [1:0][17:0] f2_x;
  logic [1:0][17:0] f2_y;
  logic [3:0]       f2_width;
  logic [3:0]       f2_height;
  logic [3:0]       f2_mip;
  logic [11:0]      f2_layer;
  logic [2:0]       f2_face;
  logic [19:0]      f2_base;
  logic [3:0]       f2_width_log2;
  logic [3:0]       f2_height_log2;
  logic [1:0]       f2_wrap_u;
  logic [1:0]       f2_wrap_v;
  logic [4:0]       f2_slice_log2;
  logic [1:0]       f2_kind;
  logic [1:0]       f2_size;
  logic [6:0]       f2_border_index;

  tex_front_coord u_coord (
    .clk           (clk),
    .request_u     (f1_u),
    .request_v     (f1_v),
    .request_layer (f1_layer),
    .request_face  (f1_face),
    .request_mip   (f1_mip),
    .descriptor    (f1_descriptor),
    .x             (f2_x),
    .y             (f2_y),
    .width         (f2_width),
    .height        (f2_height),
    .mip           (f2_mip),
    .layer         (f2_layer),
    .face          (f2_face),
    .base          (f2_base),
    .width_log2    (f2_width_log2),
    .height_log2   (f2_height_log2),
    .wrap_u        (f2_wrap_u),
    .wrap_v        (f2_wrap_v),
    .slice_log2    (f2_slice_log2),
    .kind          (f2_kind),
    .size          (f2_size),
    .border_index  (f2_border_index)
  );

  // F3
  logic [1:0][14:0] f3_x;
  logic [1:0][14:0] f3_y;
  logic [1:0]       f3_x_low;
  logic [1:0]       f3_x_high;
  logic [1:0]       f3_y_low;
  logic [1:0]       f3_y_high;
  logic [3:0]       f3_active;
  logic [3:0]       f3_border;
  logic [2:0]       f3_face;
  logic [14:0]      f3_limit;

  tex_front_wrap u_wrap (
    .clk          (clk),
    .x            (f2_x),
    .y            (f2_y),
    .width        (f2_width),
    .height       (f2_height),
    .wrap_u       (f2_wrap_u),
    .wrap_v       (f2_wrap_v),
    .cube         (f2_kind[1]),
    .mask         (f2_mask),
    .request_face (f2_face),
    .x_wrapped    (f3_x),
    .y_wrapped    (f3_y),
    .x_low        (f3_x_low),
    .x_high       (f3_x_high),
    .y_low        (f3_y_low),
    .y_high       (f3_y_high),
    .active       (f3_active),
    .border       (f3_border),
    .face         (f3_face),
    .limit        (f3_limit)
  );

  // F4
  logic [3:0][14:0] f4_x;
  logic [3:0][14:0] f4_y;
  logic [3:0][2:0]  f4_face;
  logic [35:0]      f4_common;
  logic [3:0]       f4_interleave_bits;
  logic [13:0]      f4_interleave_mask;
  logic             f4_x_longer;
  logic [4:0]       f4_face_shift;

  tex_front_cube u_cube (
    .clk        (clk),
    .cube       (f3_cube),
    .face       (f3_face),
    .limit      (f3_limit),
    .x_wrapped  (f3_x),
    .y_wrapped  (f3_y),
    .x_low      (f3_x_low),
    .x_high     (f3_x_high),
    .y_low      (f3_y_low),
    .y_high     (f3_y_high),
    .x          (f4_x),
    .y          (f4_y),
    .texel_face (f4_face)
  );

  tex_front_level u_level (
    .clk             (clk),
    .width           (f2_width),
    .height          (f2_height),
    .mip             (f2_mip),
    .width_log2      (f2_width_log2),
    .height_log2     (f2_height_log2),
    .size            (f2_size),
    .kind            (f2_kind),
    .base            (f2_base),
    .layer           (f2_layer),
    .slice_log2      (f2_slice_log2),
    .common          (f4_common),
    .interleave_bits (f4_interleave_bits),
    .interleave_mask (f4_interleave_mask),
    .x_longer        (f4_x_longer),
    .face_shift      (f4_face_shift)
  );

  // F5
  logic [3:0][35:0] f5_address;
  logic [3:0][5:0]  f5_offset;

  tex_front_address u_address (
    .clk             (clk),
    .x               (f4_x),
    .y               (f4_y),
    .texel_face      (f4_face),
    .size            (f4_size),
    .common          (f4_common),
    .interleave_bits (f4_interleave_bits),
    .interleave_mask (f4_interleave_mask),
    .x_longer        (f4_x_longer),
    .face_shift      (f4_face_shift),
    .address         (f5_address),
    .offset          (f5_offset)
  );

  // F6
  logic [3:0][5:0]  f6_set;
  logic [3:0][27:0] f6_tag;
  logic [3:0][1:0]  f6_bank;
  logic [3:0][1:0]  f6_pass;

  tex_front_split u_split (
    .clk        (clk),
    .address    (f5_address),
    .active     (f5_active[2:0]),
    .block_set  (f6_set),
    .block_tag  (f6_tag),
    .block_bank (f6_bank),
    .block_pass (f6_pass)
  );

  // carried fields
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f2_valid <= 1'b0;
      f3_valid <= 1'b0;
      f4_valid <= 1'b0;
      f5_valid <= 1'b0;
      f6_valid <= 1'b0;
    end else begin
      f2_valid <= f1_valid;
      f3_valid <= f2_valid;
      f4_valid <= f3_valid;
      f5_valid <= f4_valid;
      f6_valid <= f5_valid;
    end
  end

  always_ff @(posedge clk) begin
    f2_request_tag  <= f1_request_tag;
    f3_request_tag  <= f2_request_tag;
    f4_request_tag  <= f3_request_tag;
    f5_request_tag  <= f4_request_tag;
    f6_request_tag  <= f5_request_tag;
    f2_desc         <= f1_desc;
    f3_desc         <= f2_desc;
    f4_desc         <= f3_desc;
    f5_desc         <= f4_desc;
    f6_desc         <= f5_desc;
    f2_mask         <= f1_mask;
    f3_cube         <= f2_kind[1];
    f3_size         <= f2_size;
    f4_size         <= f3_size;
    f5_size         <= f4_size;
    f6_size         <= f5_size;
    f3_border_index <= f2_border_index;
    f4_border_index <= f3_border_index;
    f5_border_index <= f4_border_index;
    f6_border_index <= f5_border_index;
    f4_active       <= f3_active;
    f5_active       <= f4_active;
    f6_active       <= f5_active;
    f4_border       <= f3_border;
    f5_border       <= f4_border;
    f6_border       <= f5_border;
    f6_offset       <= f5_offset;
  end

  // skid queue
  logic                  head_valid;
  logic [SKID_WIDTH-1:0] head_data;
  logic [3:0][5:0]       head_set;
  logic [3:0][27:0]      head_tag;
  logic [3:0][1:0]       head_bank;
  logic [3:0][1:0]       head_pass;
  logic [3:0][5:0]       head_offset;
  logic [3:0]            head_active;
  logic [3:0]            head_border;
  logic [17:0]           head_request_tag;
  logic [6:0]            head_desc;
  logic [1:0]            head_size;
  logic [6:0]            head_border_index;

  tex_front_skid #(
    .DEPTH (SKID_DEPTH),
    .WIDTH (SKID_WIDTH)
  ) u_skid (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push_valid (f6_valid),
    .push_data  ({f6_set, f6_tag, f6_bank, f6_pass, f6_offset, f6_active, f6_border,
                  f6_request_tag, f6_desc, f6_size, f6_border_index}),
    .dispatch   (dispatch),
    .last       (last),
    .head_valid (head_valid),
    .head_data  (head_data)
  );

  assign {head_set, head_tag, head_bank, head_pass, head_offset, head_active, head_border,
          head_request_tag, head_desc, head_size, head_border_index} = head_data;

  // dispatch and X1
  logic [3:0]       lookup_valid;
  logic [3:0]       lookup_block;
  logic [3:0]       lookup_inval;
  logic [3:0][5:0]  lookup_set;
  logic [3:0][27:0] lookup_tag;
  logic [3:0][1:0]  lookup_size;
  logic [3:0][3:0]  lookup_mask;
  logic [3:0][23:0] lookup_offset;
  logic [3:0][6:0]  lookup_desc;

  tex_front_dispatch u_dispatch (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .head_valid        (head_valid),
    .head_set          (head_set),
    .head_tag          (head_tag),
    .head_bank         (head_bank),
    .head_pass         (head_pass),
    .head_offset       (head_offset),
    .head_active       (head_active),
    .head_border       (head_border),
    .head_request_tag  (head_request_tag),
    .head_desc         (head_desc),
    .head_size         (head_size),
    .head_border_index (head_border_index),
    .dispatch          (dispatch),
    .last              (last),
    .lookup_credit     (lookup_credit),
    .adv_pop           (adv_pop),
    .inval_req         (inval_req),
    .lookup_valid      (lookup_valid),
    .lookup_block      (lookup_block),
    .lookup_inval      (lookup_inval),
    .lookup_set        (lookup_set),
    .lookup_tag        (lookup_tag),
    .lookup_size       (lookup_size),
    .lookup_mask       (lookup_mask),
    .lookup_offset     (lookup_offset),
    .lookup_desc       (lookup_desc),
    .pass_push         (pass_push),
    .pass_tag          (pass_tag),
    .pass_last         (pass_last),
    .pass_border       (pass_border),
    .pass_border_index (pass_border_index),
    .pass_size         (pass_size)
  );

  assign lookup0_valid  = lookup_valid[0];
  assign lookup0_block  = lookup_block[0];
  assign lookup0_inval  = lookup_inval[0];
  assign lookup0_set    = lookup_set[0];
  assign lookup0_tag    = lookup_tag[0];
  assign lookup0_size   = lookup_size[0];
  assign lookup0_mask   = lookup_mask[0];
  assign lookup0_offset = lookup_offset[0];
  assign lookup0_desc   = lookup_desc[0];

  assign lookup1_valid  = lookup_valid[1];
  assign lookup1_block  = lookup_block[1];
  assign lookup1_inval  = lookup_inval[1];
  assign lookup1_set    = lookup_set[1];
  assign lookup1_tag    = lookup_tag[1];
  assign lookup1_size   = lookup_size[1];
  assign lookup1_mask   = lookup_mask[1];
  assign lookup1_offset = lookup_offset[1];
  assign lookup1_desc   = lookup_desc[1];

  assign lookup2_valid  = lookup_valid[2];
  assign lookup2_block  = lookup_block[2];
  assign lookup2_inval  = lookup_inval[2];
  assign lookup2_set    = lookup_set[2];
  assign lookup2_tag    = lookup_tag[2];
  assign lookup2_size   = lookup_size[2];
  assign lookup2_mask   = lookup_mask[2];
  assign lookup2_offset = lookup_offset[2];
  assign lookup2_desc   = lookup_desc[2];

  assign lookup3_valid  = lookup_valid[3];
  assign lookup3_block  = lookup_block[3];
  assign lookup3_inval  = lookup_inval[3];
  assign lookup3_set    = lookup_set[3];
  assign lookup3_tag    = lookup_tag[3];
  assign lookup3_size   = lookup_size[3];
  assign lookup3_mask   = lookup_mask[3];
  assign lookup3_offset = lookup_offset[3];
  assign lookup3_desc   = lookup_desc[3];

endmodule
