module tex_front_skid #(
  parameter int DEPTH = 7,
  parameter int WIDTH = 218
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             push_valid,
  input  logic [WIDTH-1:0] push_data,
  input  logic             dispatch,
  input  logic             last,

  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [DEPTH-1:0]            read_select;
  logic [DEPTH-1:0]            write_select;
  logic [COUNT_BITS-1:0]       count;
  logic [WIDTH-1:0]            oldest;
  logic                        empty;
  logic                        write;
  logic                        pop;

  assign empty = count == '0;

  // one-hot pointers, so the head is an and-or of the entries
  always_comb begin
    oldest = '0;
    for (int i = 0; i < DEPTH; i++)
      oldest = oldest | (entry[i] & {WIDTH{read_select[i]}});
  end

  // An empty queue passes the F6 footprint straight to dispatch. It is written
  // only when it still has passes to send.
  assign head_valid = push_valid | !empty;
  assign head_data  = empty ? push_data : oldest;

  assign write = push_valid & ~(empty & dispatch & last);
  assign pop   = ~empty & dispatch & last;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] data;

    tex_clock_gate u_gate (
      .clk       (clk),
      .enable    (write & write_select[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= push_data;
    end

    assign entry[i] = data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_select  <= DEPTH'(1);
      write_select <= DEPTH'(1);
      count        <= '0;
    end else begin
      if (write)
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      if (pop)
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      count <= count + COUNT_BITS'(write) - COUNT_BITS'(pop);
    end
  end

endmodule
