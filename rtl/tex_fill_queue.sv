module tex_fill_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_reset,

  input  logic         fill_valid,
  input  logic [6:0]   fill_id,
  input  logic         fill_beat,
  input  logic [255:0] fill_data,
  output logic         fill_credit,

  input  logic         miss_taken,
  output logic         draining,
  output logic         epoch,

  output logic [3:0]   bank_fill_valid,
  output logic [3:0]   bank_fill_entry,
  output logic         bank_fill_beat,
  output logic [255:0] bank_fill_data
);

  // the credit loop and the owed count run through a core reset, since the l2 does not
  // see that reset. only a power-up reset, both resets together, clears them.
  logic power_up;

  assign power_up = !rst_n && ring_reset;

  // epoch
  logic in_reset;

  always_ff @(posedge clk) begin
    in_reset <= !rst_n;
  end

  always_ff @(posedge clk) begin
    if (power_up)
      epoch <= 1'b0;
    else if (rst_n && in_reset)
      epoch <= !epoch;
  end

  // pin registers
  logic         beat_valid;
  logic [6:0]   beat_id;
  logic         beat_number;
  logic [255:0] beat_data;

  always_ff @(posedge clk) begin
    if (power_up)
      beat_valid <= 1'b0;
    else
      beat_valid <= fill_valid;
  end

  always_ff @(posedge clk) begin
    beat_id <= fill_id;
    beat_number <= fill_beat;
    beat_data <= fill_data;
  end

  // beats the l2 still owes, two per miss taken at the port. a beat that is not owed
  // breaks the l2's protocol and leaves the count at zero.
  logic [6:0] owed;
  logic       owed_beat;

  assign owed_beat = beat_valid && owed != 7'd0;

  always_ff @(posedge clk) begin
    if (power_up)
      owed <= '0;
    else
      owed <= owed + (miss_taken ? 7'd2 : 7'd0) - 7'(owed_beat);
  end

  // after a core reset no miss leaves and every beat is dropped until the l2 has
  // answered every miss sent before it
  always_ff @(posedge clk) begin
    if (power_up)
      draining <= 1'b0;
    else
      draining <= !rst_n || (draining && owed != 7'd0);
  end

  // drop and bank decode
  logic       beat_current;
  logic [3:0] beat_bank;

  assign beat_current = beat_valid && rst_n && !draining && (beat_id[6] == epoch);

  always_comb begin
    beat_bank = '0;
    beat_bank[beat_id[5:4]] = beat_current;
  end

  // fan-out registers, one data bus tapped by every bank
  always_ff @(posedge clk) begin
    if (!rst_n)
      bank_fill_valid <= '0;
    else
      bank_fill_valid <= beat_bank;
  end

  always_ff @(posedge clk) begin
    bank_fill_entry <= beat_id[3:0];
    bank_fill_beat <= beat_number;
    bank_fill_data <= beat_data;
  end

  // credit as a beat leaves the pin register, forwarded or dropped
  always_ff @(posedge clk) begin
    if (power_up)
      fill_credit <= 1'b0;
    else
      fill_credit <= beat_valid;
  end

  owed_overflow: assert property (@(posedge clk) disable iff (power_up !== 1'b0) miss_taken |-> owed <= 7'd102);

endmodule
