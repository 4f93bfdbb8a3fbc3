`timescale 1ns/1ps

module tex_l1_xcheck_tb;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         in_reset = 1'b1;
  int           errors = 0;
  int           checked = 0;

  logic [31:0]  scan_out;
  logic         req_valid = 1'b0;
  logic [24:0]  req_u = '0;
  logic [24:0]  req_v = '0;
  logic         req_ready;
  logic         ret_valid;
  logic [255:0] ret_texel;
  logic [17:0]  ret_tag;
  logic         miss_valid;
  logic [35:0]  miss_addr;
  logic [6:0]   miss_id;
  logic [6:0]   miss_desc;
  logic         fill_credit;
  logic         fill_valid = 1'b0;
  logic [6:0]   fill_id = '0;
  logic         fill_beat = 1'b0;
  logic [255:0] fill_data = '0;
  logic         ring_in_valid = 1'b0;
  logic [2:0]   ring_in_kind = '0;
  logic [15:0]  ring_in_addr = '0;
  logic [63:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [2:0]   ring_out_kind;
  logic [15:0]  ring_out_addr;
  logic [63:0]  ring_out_data;

  always #0.4545 clk = ~clk;
  always #2.5 ring_clk = ~ring_clk;

  // Every input is known; the state inside starts unknown. After each reset the inputs idle for a while,
  // and then a short burst of traffic runs: a descriptor write on the ring (after the power-up reset),
  // footprint requests that miss, and an L2 that answers each miss with two beats under credit.
  tex_l1 dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_u          (req_u),
    .req_v          (req_v),
    .req_layer      ('0),
    .req_face       ('0),
    .req_mip        ('0),
    .req_desc       ('0),
    .req_mask       (4'b1111),
    .req_tag        ('0),
    .ret_valid      (ret_valid),
    .ret_ready      (1'b1),
    .ret_texel      (ret_texel),
    .ret_tag        (ret_tag),
    .miss_valid     (miss_valid),
    .miss_ready     (1'b1),
    .miss_addr      (miss_addr),
    .miss_id        (miss_id),
    .miss_desc      (miss_desc),
    .fill_valid     (fill_valid),
    .fill_id        (fill_id),
    .fill_beat      (fill_beat),
    .fill_data      (fill_data),
    .fill_credit    (fill_credit),
    .ring_in_valid  (ring_in_valid),
    .ring_in_kind   (ring_in_kind),
    .ring_in_addr   (ring_in_addr),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_kind  (ring_out_kind),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data)
  );

  // control outputs, sampled away from the edges
  always @(negedge clk) begin
    if (!in_reset) begin
      checked++;
      if ($isunknown({req_ready, ret_valid, miss_valid, fill_credit, ring_out_valid, scan_out})) begin
        errors++;
        if (errors <= 10) begin
          $display("unknown control output at %0t: req_ready %b ret_valid %b miss_valid %b fill_credit %b ring_out_valid %b",
                   $time, req_ready, ret_valid, miss_valid, fill_credit, ring_out_valid);
        end
      end
    end
  end

  task automatic wait_ring(input int cycles);
    repeat (cycles) @(posedge ring_clk);
  endtask

  // L2: takes every miss, and answers each with its two beats on consecutive cycles, beat 0 first,
  // while it holds two credits. A power-up reset at the pins resets it; a core reset alone does not.
  logic [6:0] owed [$];
  int         credits = 4;
  int         sending = 0;
  logic [6:0] sending_id;
  int         misses = 0;
  int         beats = 0;

  always @(posedge clk) begin
    if (!rst_n && !ring_rst_n) begin
      owed.delete();
      credits = 4;
      sending = 0;
    end else begin
      if (miss_valid === 1'b1) begin
        owed.push_back(miss_id);
        misses++;
      end
      if (fill_credit === 1'b1) credits++;
      if (fill_valid) credits--;
    end
  end

  always @(negedge clk) begin
    fill_valid <= 1'b0;
    if (rst_n || ring_rst_n) begin
      if (sending == 0 && owed.size() != 0 && credits >= 2) begin
        sending_id = owed.pop_front();
        sending = 2;
      end
      if (sending != 0) begin
        fill_valid <= 1'b1;
        fill_id <= sending_id;
        fill_beat <= (sending == 1);
        fill_data <= {8{25'(sending_id), 7'(sending)}};
        beats++;
        sending--;
      end
    end
  end

  // footprints returned
  int returned = 0;
  always @(posedge clk) begin
    if (ret_valid === 1'b1) returned++;
  end

  // One write to register REGISTER of this node (hop 0), sent again after each retry.
  task automatic ring_write(input logic [9:0] register, input logic [63:0] data);
    bit done = 1'b0;
    int waited = 0;
    while (!done) begin
      @(negedge ring_clk);
      ring_in_valid <= 1'b1;
      ring_in_kind <= 3'd1;
      ring_in_addr <= {6'd0, register};
      ring_in_data <= data;
      @(negedge ring_clk);
      ring_in_valid <= 1'b0;
      while (!done && waited < 200) begin
        @(negedge ring_clk);
        waited++;
        if (ring_out_valid === 1'b1 && ring_out_addr === {6'd0, register}) begin
          if (ring_out_kind === 3'd3) done = 1'b1;
          else if (ring_out_kind === 3'd5) break;
        end
      end
      if (waited >= 200) begin
        errors++;
        $display("ring write of register %03h not acknowledged", register);
        done = 1'b1;
      end
    end
  endtask

  // Footprints of descriptor 0 on distinct blocks, in a row of blocks of their own for each phase, so
  // that each misses, offered until taken or for at most 400 cycles. Every one must return before the
  // next reset.
  task automatic traffic(input int phase, input int count);
    int taken = 0;
    int offered = 0;
    int start_returned = returned;
    int start_misses = misses;
    while (taken < count && offered < 400) begin
      offered++;
      @(negedge clk);
      req_valid <= 1'b1;
      req_u <= 25'(taken * 4096 + 128);
      req_v <= 25'(phase * 8192 + 128);
      @(posedge clk);
      if (req_ready === 1'b1) taken++;
    end
    @(negedge clk);
    req_valid <= 1'b0;
    wait_ring(60);
    if (taken != count || returned - start_returned != count || misses == start_misses) begin
      errors++;
      $display("traffic after reset %0d: %0d of %0d footprints taken, %0d returned, %0d misses", phase, taken,
               count, returned - start_returned, misses - start_misses);
    end
  endtask

  // power-up with both resets, then each reset alone; the checks pause while a reset settles
  initial begin
    wait_ring(12);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    wait_ring(2);
    in_reset = 1'b0;
    wait_ring(40);
    // descriptor 0: a 256 x 256 2D texture of 32-bit texels at block address 0, repeat on both axes, and
    // its border color
    ring_write(10'h000, {12'd0, 7'd0, 5'd0, 4'd0, 2'd0, 2'd0, 2'd0, 2'd2, 4'd8, 4'd8, 20'd0});
    ring_write(10'h080, 64'h0123_4567_89ab_cdef);
    traffic(0, 16);

    in_reset = 1'b1;
    rst_n = 1'b0;
    wait_ring(12);
    rst_n = 1'b1;
    wait_ring(2);
    in_reset = 1'b0;
    wait_ring(40);
    traffic(1, 16);

    in_reset = 1'b1;
    ring_rst_n = 1'b0;
    wait_ring(12);
    ring_rst_n = 1'b1;
    wait_ring(2);
    in_reset = 1'b0;
    wait_ring(40);
    traffic(2, 16);

    if (errors != 0 || checked < 300) begin
      $error("XCHECK FAIL: %0d unknown samples or failed phases of %0d", errors, checked);
    end else begin
      $display("XCHECK PASS: %0d samples, no unknown control output after reset, %0d misses answered, %0d footprints returned",
               checked, misses, returned);
    end
    $finish;
  end

endmodule
