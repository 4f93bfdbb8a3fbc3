module tex_bank_lookup_queue (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        lookup_valid,
  input  logic        lookup_block,
  input  logic        lookup_inval,
  input  logic [5:0]  lookup_set,
  input  logic [27:0] lookup_tag,
  input  logic [1:0]  lookup_size,
  input  logic [3:0]  lookup_mask,
  input  logic [23:0] lookup_offset,
  input  logic [6:0]  lookup_desc,
  output logic        lookup_credit,

  input  logic        take_block,
  input  logic        take_empty,
  output logic        issue,
  output logic        issue_block,
  output logic        issue_inval,
  output logic [5:0]  issue_set,
  output logic [27:0] issue_tag,
  output logic [1:0]  issue_size,
  output logic [3:0]  issue_mask,
  output logic [23:0] issue_offset,
  output logic [6:0]  issue_desc
);

  localparam int LOOKUP_DEPTH = 4;
  localparam int PASS_BITS = 73;

  logic [PASS_BITS-1:0] entries [LOOKUP_DEPTH];
  logic [1:0]           head;
  logic [1:0]           tail;
  logic [2:0]           count;

  logic [PASS_BITS-1:0] arriving;
  logic [PASS_BITS-1:0] source;
  logic                 empty;
  logic                 available;
  logic                 push;
  logic                 pop;

  // queue head, or the pins when the queue is empty
  assign arriving = {lookup_block, lookup_inval, lookup_set, lookup_tag, lookup_size, lookup_mask, lookup_offset, lookup_desc};
  assign empty = count == 3'd0;
  assign source = empty ? arriving : entries[head];
  assign available = lookup_valid || !empty;

  assign issue_block = source[72];
  assign issue_inval = source[71];
  assign issue_set = source[70:65];
  assign issue_tag = source[64:37];
  assign issue_size = source[36:35];
  assign issue_mask = source[34:31];
  assign issue_offset = source[30:7];
  assign issue_desc = source[6:0];

  // a pass with a block needs the tag port, so it also waits for the pending write
  assign issue = available && (issue_block ? take_block : take_empty);
  assign pop = issue && !empty;
  assign push = lookup_valid && !(issue && empty);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= 2'd0;
      tail <= 2'd0;
      count <= 3'd0;
    end else begin
      if (push) begin
        tail <= tail + 2'd1;
      end
      if (pop) begin
        head <= head + 2'd1;
      end
      count <= count + 3'(push) - 3'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entries[tail] <= arriving;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_credit <= 1'b0;
    end else begin
      lookup_credit <= issue;
    end
  end

endmodule
