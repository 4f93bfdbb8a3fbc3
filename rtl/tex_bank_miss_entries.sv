module tex_bank_miss_entries #(
  parameter int MISS_ENTRIES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  output logic         any_free,
  output logic [3:0]   free_entry,
  input  logic         allocate,
  input  logic [5:0]   allocate_set,
  input  logic [27:0]  allocate_tag,
  input  logic [6:0]   allocate_desc,

  output logic         miss_valid,
  input  logic         miss_ready,
  output logic [5:0]   miss_set,
  output logic [27:0]  miss_tag,
  output logic [3:0]   miss_entry,
  output logic [6:0]   miss_desc,

  input  logic         fill_valid,
  input  logic [3:0]   fill_entry,
  input  logic         fill_beat,
  input  logic [255:0] fill_data,

  input  logic [3:0]   head_entry,
  output logic         head_complete,
  input  logic         line_write,
  output logic [511:0] line_data
);

  // the output register holds one request, so one fewer waits in the queue
  localparam int REQUEST_DEPTH = MISS_ENTRIES - 1;

  logic [MISS_ENTRIES-1:0] entry_valid;
  logic [1:0]              present [MISS_ENTRIES];
  logic [1:0]              fill_write [MISS_ENTRIES];
  logic [15:0]             complete;
  logic [511:0]            lines [16];
  logic [511:0]            line_select [15];

  logic [44:0]             requests [REQUEST_DEPTH];
  logic [44:0]             request_new;
  logic [44:0]             request_first;
  logic [3:0]              request_head;
  logic [3:0]              request_tail;
  logic [3:0]              request_count;
  logic                    queued;
  logic                    output_free;
  logic                    queue_push;
  logic                    queue_pop;

  // lowest free entry
  always_comb begin
    any_free = 1'b0;
    free_entry = 4'd0;
    for (int e = MISS_ENTRIES - 1; e >= 0; e--) begin
      if (!entry_valid[e]) begin
        any_free = 1'b1;
        free_entry = 4'(e);
      end
    end
  end

  // a beat is taken only by a valid entry that still waits for it
  always_comb begin
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      for (int h = 0; h < 2; h++) begin
        fill_write[e][h] = fill_valid && fill_entry == 4'(e) && fill_beat == 1'(h) && entry_valid[e] && !present[e][h];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      for (int e = 0; e < MISS_ENTRIES; e++) begin
        if (allocate && free_entry == 4'(e)) begin
          entry_valid[e] <= 1'b1;
        end
        if (line_write && head_entry == 4'(e)) begin
          entry_valid[e] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      if (allocate && free_entry == 4'(e)) begin
        present[e] <= 2'b00;
      end else begin
        present[e] <= present[e] | fill_write[e];
      end
    end
  end

  // line buffers
  for (genvar e = 0; e < 16; e++) begin : g_entry
    if (e < MISS_ENTRIES) begin : g_used
      assign complete[e] = &present[e];

      tex_bank_line_buffer u_line (
        .clk       (clk),
        .scan_en   (scan_en),
        .write     (fill_write[e]),
        .fill_data (fill_data),
        .line      (lines[e])
      );
    end else begin : g_unused
      assign complete[e] = 1'b0;
      assign lines[e] = '0;
    end
  end

  assign head_complete = complete[head_entry];

  // line select as a tree on the entry bits, lines above MISS_ENTRIES are zero
  for (genvar j = 0; j < 8; j++) begin : g_select_first
    assign line_select[j] = head_entry[0] ? lines[2 * j + 1] : lines[2 * j];
  end

  for (genvar j = 0; j < 4; j++) begin : g_select_second
    assign line_select[8 + j] = head_entry[1] ? line_select[2 * j + 1] : line_select[2 * j];
  end

  for (genvar j = 0; j < 2; j++) begin : g_select_third
    assign line_select[12 + j] = head_entry[2] ? line_select[8 + 2 * j + 1] : line_select[8 + 2 * j];
  end

  assign line_select[14] = head_entry[3] ? line_select[13] : line_select[12];
  assign line_data = line_select[14];

  // miss requests, oldest first
  assign request_new = {allocate_set, allocate_tag, free_entry, allocate_desc};
  assign queued = request_count != 4'd0;
  assign output_free = !miss_valid || miss_ready;
  assign queue_pop = output_free && queued;
  assign queue_push = allocate && (queued || !output_free);

  always_comb begin
    request_first = requests[0];
    for (int r = 1; r < REQUEST_DEPTH; r++) begin
      if (request_head == 4'(r)) begin
        request_first = requests[r];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_head <= 4'd0;
      request_tail <= 4'd0;
      request_count <= 4'd0;
    end else begin
      if (queue_push) begin
        request_tail <= request_tail == 4'(REQUEST_DEPTH - 1) ? 4'd0 : request_tail + 4'd1;
      end
      if (queue_pop) begin
        request_head <= request_head == 4'(REQUEST_DEPTH - 1) ? 4'd0 : request_head + 4'd1;
      end
      request_count <= request_count + 4'(queue_push) - 4'(queue_pop);
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < REQUEST_DEPTH; r++) begin
      if (queue_push && request_tail == 4'(r)) begin
        requests[r] <= request_new;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_valid <= 1'b0;
    end else if (output_free) begin
      miss_valid <= queued || allocate;
    end
  end

  always_ff @(posedge clk) begin
    if (output_free && (queued || allocate)) begin
      {miss_set, miss_tag, miss_entry, miss_desc} <= queued ? request_first : request_new;
    end
  end

endmodule
