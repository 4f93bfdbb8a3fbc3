module tex_return_pass_queue #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,

  output logic             present,
  output logic [WIDTH-1:0] head
);

  // the front end dispatches only while fewer than 64 passes are not yet popped and pushes
  // here one cycle after it counts the pass, and a pop lowers both counts at once, so this
  // queue never holds more than that count
  localparam int DEPTH = 64;

  logic [5:0] write_pointer;
  logic [5:0] read_pointer;
  logic [6:0] count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 6'd1;
      if (pop)
        read_pointer <= read_pointer + 6'd1;
      if (push && !pop)
        count <= count + 7'd1;
      else if (pop && !push)
        count <= count - 7'd1;
    end
  end

  assign present = count != 7'd0;

  // entries, each behind its own clock gate
  logic [DEPTH-1:0][WIDTH-1:0] entry;

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic entry_clk;

    tex_clock_gate u_gate (
      .clk       (clk),
      .enable    (push && write_pointer == 6'(index)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    logic [WIDTH-1:0] value;

    always_ff @(posedge entry_clk) begin
      value <= push_data;
    end

    assign entry[index] = value;
  end

  assign head = entry[read_pointer];

  overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(push && !pop && count == 7'(DEPTH)));
  underflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(pop && !present));

endmodule
