module tex_front_dispatch (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             head_valid,
  input  logic [3:0][5:0]  head_set,
  input  logic [3:0][27:0] head_tag,
  input  logic [3:0][1:0]  head_bank,
  input  logic [3:0][1:0]  head_pass,
  input  logic [3:0][5:0]  head_offset,
  input  logic [3:0]       head_active,
  input  logic [3:0]       head_border,
  input  logic [17:0]      head_request_tag,
  input  logic [6:0]       head_desc,
  input  logic [1:0]       head_size,
  input  logic [6:0]       head_border_index,

  output logic             dispatch,
  output logic             last,

  input  logic [3:0]       lookup_credit,
  input  logic             adv_pop,
  input  logic             inval_req,

  output logic [3:0]       lookup_valid,
  output logic [3:0]       lookup_block,
  output logic [3:0]       lookup_inval,
  output logic [3:0][5:0]  lookup_set,
  output logic [3:0][27:0] lookup_tag,
  output logic [3:0][1:0]  lookup_size,
  output logic [3:0][3:0]  lookup_mask,
  output logic [3:0][23:0] lookup_offset,
  output logic [3:0][6:0]  lookup_desc,

  output logic             pass_push,
  output logic [17:0]      pass_tag,
  output logic             pass_last,
  output logic [3:0]       pass_border,
  output logic [6:0]       pass_border_index,
  output logic [1:0]       pass_size
);

  localparam logic [2:0] LOOKUP_QUEUE_DEPTH = 3'd4;
  localparam logic [6:0] FIFO_DEPTH         = 7'd64;

  logic [3:0][2:0] credit;
  logic [3:0]      credit_left;
  logic [6:0]      occupancy;
  logic [1:0]      pass_index;
  logic            inval_pending;
  logic [3:0]      later_pass;
  logic            pass_clk;

  for (genvar b = 0; b < 4; b++) begin : g_credit
    assign credit_left[b] = credit[b] != 3'd0;
  end

  assign dispatch = head_valid && credit_left == 4'hf && occupancy < FIFO_DEPTH;

  // the footprint ends when no active slot has a later pass
  for (genvar s = 0; s < 4; s++) begin : g_later
    assign later_pass[s] = head_active[s] && head_pass[s] > pass_index;
  end

  assign last = later_pass == 4'd0;

  // credits, wait fifo occupancy, pass of the head footprint, pending invalidate
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int b = 0; b < 4; b++)
        credit[b] <= LOOKUP_QUEUE_DEPTH;
      occupancy     <= '0;
      pass_index    <= '0;
      inval_pending <= 1'b0;
    end else begin
      for (int b = 0; b < 4; b++)
        credit[b] <= credit[b] - 3'(dispatch) + 3'(lookup_credit[b]);
      occupancy <= occupancy + 7'(dispatch) - 7'(adv_pop);
      if (dispatch)
        pass_index <= last ? 2'd0 : pass_index + 2'd1;
      inval_pending <= inval_req | (inval_pending & ~dispatch);
    end
  end

  // X1 registers, one copy beside each bank
  for (genvar b = 0; b < 4; b++) begin : g_lane
    tex_front_lane #(
      .BANK (2'(b))
    ) u_lane (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .dispatch      (dispatch),
      .pass_index    (pass_index),
      .inval         (inval_pending),
      .head_set      (head_set),
      .head_tag      (head_tag),
      .head_bank     (head_bank),
      .head_pass     (head_pass),
      .head_offset   (head_offset),
      .head_active   (head_active),
      .head_size     (head_size),
      .head_desc     (head_desc),
      .lookup_valid  (lookup_valid[b]),
      .lookup_block  (lookup_block[b]),
      .lookup_inval  (lookup_inval[b]),
      .lookup_set    (lookup_set[b]),
      .lookup_tag    (lookup_tag[b]),
      .lookup_size   (lookup_size[b]),
      .lookup_mask   (lookup_mask[b]),
      .lookup_offset (lookup_offset[b]),
      .lookup_desc   (lookup_desc[b])
    );
  end

  // pass information for the return path
  tex_clock_gate u_pass_gate (
    .clk       (clk),
    .enable    (dispatch | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (pass_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      pass_push <= 1'b0;
    else
      pass_push <= dispatch;
  end

  always_ff @(posedge pass_clk) begin
    if (!rst_n) begin
      pass_last   <= 1'b0;
      pass_border <= 4'd0;
    end else begin
      pass_last   <= last;
      pass_border <= last ? head_border : 4'd0;
    end
  end

  always_ff @(posedge pass_clk) begin
    pass_tag          <= head_request_tag;
    pass_border_index <= head_border_index;
    pass_size         <= head_size;
  end

endmodule
