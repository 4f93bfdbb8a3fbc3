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
  logic         req_ready;
  logic         ret_valid;
  logic [255:0] ret_texel;
  logic [17:0]  ret_tag;
  logic         miss_valid;
  logic [35:0]  miss_addr;
  logic [6:0]   miss_id;
  logic [6:0]   miss_desc;
  logic         fill_credit;
  logic         ring_out_valid;
  logic [2:0]   ring_out_kind;
  logic [15:0]  ring_out_addr;
  logic [63:0]  ring_out_data;

  always #0.4545 clk = ~clk;
  always #2.5 ring_clk = ~ring_clk;

  // every data input is held at a known idle value; the state inside starts unknown
  tex_l1 dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out),
    .req_valid      (1'b0),
    .req_ready      (req_ready),
    .req_u          ('0),
    .req_v          ('0),
    .req_layer      ('0),
    .req_face       ('0),
    .req_mip        ('0),
    .req_desc       ('0),
    .req_mask       ('0),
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
    .fill_valid     (1'b0),
    .fill_id        ('0),
    .fill_beat      (1'b0),
    .fill_data      ('0),
    .fill_credit    (fill_credit),
    .ring_in_valid  (1'b0),
    .ring_in_kind   ('0),
    .ring_in_addr   ('0),
    .ring_in_data   ('0),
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
        $display("unknown control output at %0t: req_ready %b ret_valid %b miss_valid %b fill_credit %b ring_out_valid %b",
                 $time, req_ready, ret_valid, miss_valid, fill_credit, ring_out_valid);
      end
    end
  end

  task automatic wait_ring(input int cycles);
    repeat (cycles) @(posedge ring_clk);
  endtask

  // power-up with both resets, then each reset alone; the checks pause while a reset settles
  initial begin
    wait_ring(12);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    wait_ring(2);
    in_reset = 1'b0;
    wait_ring(40);

    in_reset = 1'b1;
    rst_n = 1'b0;
    wait_ring(12);
    rst_n = 1'b1;
    wait_ring(2);
    in_reset = 1'b0;
    wait_ring(40);

    in_reset = 1'b1;
    ring_rst_n = 1'b0;
    wait_ring(12);
    ring_rst_n = 1'b1;
    wait_ring(2);
    in_reset = 1'b0;
    wait_ring(40);

    if (errors != 0 || checked < 300) begin
      $error("XCHECK FAIL: %0d unknown samples of %0d", errors, checked);
    end else begin
      $display("XCHECK PASS: %0d samples, no unknown control output after reset", checked);
    end
    $finish;
  end

endmodule
