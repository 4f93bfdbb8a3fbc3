`timescale 1ns/1ps

// The final revision's fill queue drives the fill bus into the four banks only with a forwarded beat,
// and in a core reset. From its fill pins, with random data on every cycle and beats on some, this
// bench checks at each edge that the bus moved only after such a cycle, and that each forwarded beat
// reaches the bus with the entry, beat number and data that the pins carried two edges before.
module tex_fill_queue_hold_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_reset = 1'b1;
  logic         fill_valid = 1'b0;
  logic [6:0]   fill_id = '0;
  logic         fill_beat = 1'b0;
  logic [255:0] fill_data = '0;
  logic         miss_taken = 1'b0;
  logic         fill_credit;
  logic         draining;
  logic         epoch;
  logic [3:0]   bank_fill_valid;
  logic [3:0]   bank_fill_entry;
  logic         bank_fill_beat;
  logic [255:0] bank_fill_data;

  tex_fill_queue dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .ring_reset      (ring_reset),
    .fill_valid      (fill_valid),
    .fill_id         (fill_id),
    .fill_beat       (fill_beat),
    .fill_data       (fill_data),
    .fill_credit     (fill_credit),
    .miss_taken      (miss_taken),
    .draining        (draining),
    .epoch           (epoch),
    .bank_fill_valid (bank_fill_valid),
    .bank_fill_entry (bank_fill_entry),
    .bank_fill_beat  (bank_fill_beat),
    .bank_fill_data  (bank_fill_data)
  );

  always #0.5 clk = ~clk;

  typedef struct packed {
    logic [3:0]   entry;
    logic         beat;
    logic [255:0] data;
  } bus_t;

  bus_t  pins [2];
  logic  reset_before [2];
  bus_t  bus_before;
  int    edges = 0;
  int    forwarded = 0;
  int    held = 0;
  int    errors = 0;

  function automatic bus_t bus_now();
    return '{entry: bank_fill_entry, beat: bank_fill_beat, data: bank_fill_data};
  endfunction

  // the checks, just after each edge
  always @(posedge clk) begin
    #0.1;
    edges++;
    if (edges > 3) begin
      if (bank_fill_valid != 4'b0) begin
        forwarded++;
        if (bus_now() !== pins[1]) begin
          errors++;
          $display("FILLHOLD FAIL: edge %0d: a forwarded beat reached the bus as %h/%0d, the pins carried %h/%0d",
                   edges, bank_fill_entry, bank_fill_beat, pins[1].entry, pins[1].beat);
        end
      end else if (!reset_before[0]) begin
        held++;
        if (bus_now() !== bus_before) begin
          errors++;
          $display("FILLHOLD FAIL: edge %0d: fill bus moved without a forwarded beat", edges);
        end
      end
    end
    bus_before = bus_now();
  end

  // the pins and the reset as each edge took them, the older one last
  always @(posedge clk) begin
    pins[1] <= pins[0];
    pins[0] <= '{entry: fill_id[3:0], beat: fill_beat, data: fill_data};
    reset_before[1] <= reset_before[0];
    reset_before[0] <= !rst_n;
  end

  // random pins on every cycle, a beat of the current epoch on about one cycle in two while beats are
  // owed, and one core reset partway
  int seed = 1;
  initial begin
    void'($urandom(seed));
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    ring_reset = 1'b0;
    for (int cycle = 0; cycle < 2000; cycle++) begin
      @(negedge clk);
      fill_data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      fill_id = 7'($urandom);
      fill_beat = 1'($urandom);
      // beats only while some are owed, misses only while none is draining, as the l2 and the miss
      // port would have them
      fill_valid = dut.owed > 7'd2 && ($urandom % 2) == 0;
      if (fill_valid) fill_id[6] = epoch;
      miss_taken = rst_n && !draining && dut.owed < 7'd20 && ($urandom % 3) == 0;
      if (cycle == 1000) rst_n = 1'b0;
      if (cycle == 1003) rst_n = 1'b1;
    end
    if (forwarded < 300 || held < 500) begin
      errors++;
      $display("FILLHOLD FAIL: too few cases: %0d forwarded beats, %0d held cycles", forwarded, held);
    end
    if (errors != 0) begin
      $display("FILLHOLD FAIL: %0d errors in %0d forwarded beats and %0d cycles that held", errors, forwarded, held);
      $error("fill bus hold check failed");
    end else begin
      $display("FILLHOLD PASS: %0d forwarded beats, %0d cycles held", forwarded, held);
    end
    $finish;
  end

endmodule
