module tex_return_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         store,
  input  logic [255:0] store_texel,
  input  logic [17:0]  store_tag,

  output logic         ret_valid,
  input  logic         ret_ready,
  output logic [255:0] ret_texel,
  output logic [17:0]  ret_tag,
  output logic         taken
);

  // the ret_ registers are the head, the body holds the other five places
  localparam int BODY = 5;

  logic [2:0] body_count;
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic       head_free;
  logic       body_empty;
  logic       head_load;
  logic       body_write;
  logic       body_read;

  assign taken = ret_valid && ret_ready;
  assign head_free = !ret_valid || ret_ready;
  assign body_empty = body_count == 3'd0;
  assign head_load = head_free && (store || !body_empty);
  assign body_read = head_free && !body_empty;
  assign body_write = store && !(head_free && body_empty);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_valid <= 1'b0;
      body_count <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (head_free)
        ret_valid <= store || !body_empty;
      body_count <= body_count + 3'(body_write) - 3'(body_read);
      if (body_write)
        write_pointer <= (write_pointer == 3'(BODY - 1)) ? 3'd0 : write_pointer + 3'd1;
      if (body_read)
        read_pointer <= (read_pointer == 3'(BODY - 1)) ? 3'd0 : read_pointer + 3'd1;
    end
  end

  // body entries
  logic [BODY-1:0][273:0] body;

  for (genvar index = 0; index < BODY; index++) begin : g_body
    logic body_clk;

    tex_clock_gate u_gate (
      .clk       (clk),
      .enable    (body_write && write_pointer == 3'(index)),
      .scan_en   (scan_en),
      .gated_clk (body_clk)
    );

    logic [273:0] value;

    always_ff @(posedge body_clk) begin
      value <= {store_tag, store_texel};
    end

    assign body[index] = value;
  end

  logic [273:0] body_head;

  always_comb begin
    body_head = body[0];
    for (int index = 1; index < BODY; index++) begin
      if (read_pointer == 3'(index))
        body_head = body[index];
    end
  end

  // head at the pins
  logic head_clk;

  tex_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (body_empty)
      {ret_tag, ret_texel} <= {store_tag, store_texel};
    else
      {ret_tag, ret_texel} <= body_head;
  end

  overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(body_write && !body_read && body_count == 3'(BODY)));

endmodule
