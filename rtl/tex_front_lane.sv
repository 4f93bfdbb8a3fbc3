// kept as its own instance so that each bank has its own X1 registers
(* keep_hierarchy *)
module tex_front_lane #(
  parameter logic [1:0] BANK = 2'd0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             dispatch,
  input  logic [1:0]       pass_index,
  input  logic             inval,
  input  logic [3:0][5:0]  head_set,
  input  logic [3:0][27:0] head_tag,
  input  logic [3:0][1:0]  head_bank,
  input  logic [3:0][1:0]  head_pass,
  input  logic [3:0][5:0]  head_offset,
  input  logic [3:0]       head_active,
  input  logic [1:0]       head_size,
  input  logic [6:0]       head_desc,

  output logic             lookup_valid,
  output logic             lookup_block,
  output logic             lookup_inval,
  output logic [5:0]       lookup_set,
  output logic [27:0]      lookup_tag,
  output logic [1:0]       lookup_size,
  output logic [3:0]       lookup_mask,
  output logic [23:0]      lookup_offset,
  output logic [6:0]       lookup_desc
);

  logic [3:0]  select;
  logic [5:0]  set;
  logic [27:0] tag;
  logic [23:0] offset;
  logic        lane_clk;

  // slots served by this bank in this pass, all of one block
  always_comb begin
    set    = '0;
    tag    = '0;
    offset = '0;
    for (int s = 0; s < 4; s++) begin
      select[s] = head_active[s] && head_bank[s] == BANK && head_pass[s] == pass_index;
      set       = set | (head_set[s] & {6{select[s]}});
      tag       = tag | (head_tag[s] & {28{select[s]}});
      offset[6 * s +: 6] = head_offset[s] & {6{select[s]}};
    end
  end

  // The gate also opens in reset so that block, inval and mask clear.
  tex_clock_gate u_gate (
    .clk       (clk),
    .enable    (dispatch | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (lane_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      lookup_valid <= 1'b0;
    else
      lookup_valid <= dispatch;
  end

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      lookup_block <= 1'b0;
      lookup_inval <= 1'b0;
      lookup_mask  <= 4'd0;
    end else begin
      lookup_block <= select != 4'd0;
      lookup_inval <= inval;
      lookup_mask  <= select;
    end
  end

  always_ff @(posedge lane_clk) begin
    lookup_set    <= set;
    lookup_tag    <= tag;
    lookup_size   <= head_size;
    lookup_offset <= offset;
    lookup_desc   <= head_desc;
  end

endmodule
