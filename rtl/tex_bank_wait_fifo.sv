module tex_bank_wait_fifo (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        push,
  input  logic [43:0] push_entry,

  output logic        adv_ready,
  input  logic        adv_pop,

  output logic        head_block,
  output logic [3:0]  head_entry,
  output logic [5:0]  head_set,
  output logic [1:0]  head_way,
  output logic [1:0]  head_size,
  output logic [3:0]  head_mask,
  output logic [23:0] head_offset,
  input  logic        head_complete,
  output logic        line_write
);

  localparam int BLOCK_BIT = 43;
  localparam int ALLOC_BIT = 42;

  logic        queued_valid;
  logic [43:0] queued_entry;

  logic [5:0]  write_pointer;
  logic [5:0]  read_pointer;
  logic [6:0]  stored;
  logic        reading;
  logic [63:0] read_data;

  logic [43:0] slots [3];
  logic [1:0]  occupancy;
  logic        head_written;

  logic        bypass;
  logic        store;
  logic        fetch;
  logic        incoming_valid;
  logic [43:0] incoming;
  logic        incoming_ready;
  logic        head_present;
  logic        ready_hold;
  logic        ready_pop;
  logic [43:0] hold_slots [3];
  logic [43:0] pop_slots [3];
  logic [1:0]  hold_occupancy;
  logic [1:0]  pop_occupancy;

  // stage q
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queued_valid <= 1'b0;
    end else begin
      queued_valid <= push;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queued_entry <= push_entry;
    end
  end

  // an entry goes straight to the output slots only when nothing older is
  // in the register file, and it is read at the earliest one edge after its write
  assign bypass = queued_valid && stored == 7'd0 && !reading && occupancy != 2'd3;
  assign store = queued_valid && !bypass;
  assign fetch = stored != 7'd0 && {1'b0, occupancy} + {2'b00, reading} <= 3'd2;

  tex_regfile_64x64 u_entries (
    .clk           (clk),
    .write         (store),
    .write_address (write_pointer),
    .write_data    ({20'd0, queued_entry}),
    .read          (fetch),
    .read_address  (read_pointer),
    .read_data     (read_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 6'd0;
      read_pointer <= 6'd0;
      stored <= 7'd0;
      reading <= 1'b0;
    end else begin
      if (store) begin
        write_pointer <= write_pointer + 6'd1;
      end
      if (fetch) begin
        read_pointer <= read_pointer + 6'd1;
      end
      stored <= stored + 7'(store) - 7'(fetch);
      reading <= fetch;
    end
  end

  // output slots, slot 0 is the head
  assign incoming_valid = reading || bypass;
  assign incoming = reading ? read_data[43:0] : queued_entry;
  assign incoming_ready = incoming_valid && !incoming[ALLOC_BIT];
  assign head_present = occupancy != 2'd0;

  // adv_pop only picks between the two prepared next states
  always_comb begin
    pop_slots[0] = slots[1];
    pop_slots[1] = slots[2];
    pop_slots[2] = slots[2];
    for (int j = 0; j < 3; j++) begin
      hold_slots[j] = slots[j];
      if (incoming_valid && occupancy == 2'(j)) begin
        hold_slots[j] = incoming;
      end
      if (incoming_valid && occupancy == 2'(j + 1)) begin
        pop_slots[j] = incoming;
      end
    end
  end

  assign hold_occupancy = occupancy + 2'(incoming_valid);
  assign pop_occupancy = occupancy - 2'(!incoming_valid);

  always_ff @(posedge clk) begin
    for (int j = 0; j < 3; j++) begin
      slots[j] <= adv_pop ? pop_slots[j] : hold_slots[j];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy <= 2'd0;
    end else begin
      occupancy <= adv_pop ? pop_occupancy : hold_occupancy;
    end
  end

  // an allocating head waits for its line to be written
  assign line_write = head_present && slots[0][ALLOC_BIT] && !head_written && head_complete;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_written <= 1'b0;
    end else if (adv_pop) begin
      head_written <= 1'b0;
    end else if (line_write) begin
      head_written <= 1'b1;
    end
  end

  // adv_pop is late, so both outcomes are ready before it arrives
  assign ready_hold = head_present ? !slots[0][ALLOC_BIT] || head_written || line_write : incoming_ready;
  assign ready_pop = occupancy[1] ? !slots[1][ALLOC_BIT] : incoming_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      adv_ready <= 1'b0;
    end else begin
      adv_ready <= adv_pop ? ready_pop : ready_hold;
    end
  end

  assign head_block = slots[0][BLOCK_BIT];
  assign head_entry = slots[0][41:38];
  assign head_set = slots[0][37:32];
  assign head_way = slots[0][31:30];
  assign head_size = slots[0][29:28];
  assign head_mask = slots[0][27:24];
  assign head_offset = slots[0][23:0];

endmodule
