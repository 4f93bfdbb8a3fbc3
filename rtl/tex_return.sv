module tex_return (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic [3:0]        adv_ready,
  output logic              adv_pop,
  input  logic [3:0][255:0] bank_texel,

  input  logic              pass_push,
  input  logic [17:0]       pass_tag,
  input  logic              pass_last,
  input  logic [3:0]        pass_border,
  input  logic [6:0]        pass_border_index,
  input  logic [1:0]        pass_size,

  input  logic              border_req,
  input  logic              border_write,
  input  logic [6:0]        border_addr,
  input  logic [63:0]       border_wdata,
  output logic              border_done,
  output logic              last_pop,
  output logic [63:0]       border_rdata,

  output logic              ret_valid,
  input  logic              ret_ready,
  output logic [255:0]      ret_texel,
  output logic [17:0]       ret_tag
);

  // pass queue
  logic        head_present;
  logic [17:0] head_tag;
  logic        head_last;
  logic [3:0]  head_border;
  logic [6:0]  head_border_index;
  logic [1:0]  head_size;

  tex_return_pass_queue #(
    .WIDTH (32)
  ) u_pass_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (pass_push),
    .push_data ({pass_tag, pass_last, pass_border, pass_border_index, pass_size}),
    .pop       (adv_pop),
    .present   (head_present),
    .head      ({head_tag, head_last, head_border, head_border_index, head_size})
  );

  assign last_pop = adv_pop && head_last;

  // pop control
  logic border_access;
  logic pass_collected;
  logic footprint_taken;

  tex_return_pop u_pop (
    .clk             (clk),
    .rst_n           (rst_n),
    .adv_ready       (adv_ready),
    .pass_present    (head_present),
    .adv_pop         (adv_pop),
    .pass_collected  (pass_collected),
    .footprint_taken (footprint_taken),
    .border_req      (border_req),
    .border_access   (border_access),
    .border_done     (border_done)
  );

  // pass information, stage 1 to R2
  logic [4:1]       stage_valid;
  logic [4:1][17:0] stage_tag;
  logic [4:1]       stage_last;
  logic [4:1][3:0]  stage_border;
  logic [1:0]       stage1_size;

  always_ff @(posedge clk) begin
    if (!rst_n)
      stage_valid <= '0;
    else
      stage_valid <= {stage_valid[3:1], adv_pop};
  end

  always_ff @(posedge clk) begin
    stage_tag <= {stage_tag[3:1], head_tag};
    stage_last <= {stage_last[3:1], head_last};
    stage_border <= {stage_border[3:1], head_border};
    stage1_size <= head_size;
  end

  // border colors
  logic [63:0] color;

  tex_return_border u_border (
    .clk          (clk),
    .access       (border_access),
    .access_write (border_write),
    .access_addr  (border_addr),
    .access_wdata (border_wdata),
    .read_data    (border_rdata),
    .color_read   (adv_pop && head_border != 4'b0000),
    .color_index  (head_border_index),
    .color_size   (stage1_size),
    .color        (color)
  );

  // R1 and R2
  logic         store;
  logic [255:0] store_texel;

  tex_return_merge u_merge (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .load        (stage_valid[3]),
    .bank_texel  (bank_texel),
    .finish      (stage_valid[4]),
    .last        (stage_last[4]),
    .border      (stage_border[4]),
    .color       (color),
    .store       (store),
    .store_texel (store_texel)
  );

  assign pass_collected = stage_valid[4] && !stage_last[4];

  // return queue
  tex_return_queue u_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .store       (store),
    .store_texel (store_texel),
    .store_tag   (stage_tag[4]),
    .ret_valid   (ret_valid),
    .ret_ready   (ret_ready),
    .ret_texel   (ret_texel),
    .ret_tag     (ret_tag),
    .taken       (footprint_taken)
  );

endmodule
