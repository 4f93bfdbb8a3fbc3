module tex_front_request #(
  parameter int SKID_DEPTH = 7
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        req_valid,
  output logic        req_ready,
  // the fraction below one half selects no texel, so bits 6:0 are not registered
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [24:0] req_u,
  input  logic [24:0] req_v,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [11:0] req_layer,
  input  logic [2:0]  req_face,
  input  logic [3:0]  req_mip,
  input  logic [6:0]  req_desc,
  input  logic [3:0]  req_mask,
  input  logic [17:0] req_tag,

  input  logic        retire,

  input  logic        desc_req,
  input  logic        desc_write,
  input  logic [6:0]  desc_addr,
  input  logic [63:0] desc_wdata,
  output logic        desc_done,
  output logic [63:0] desc_rdata,

  output logic        request_valid,
  output logic [24:7] request_u,
  output logic [24:7] request_v,
  output logic [11:0] request_layer,
  output logic [2:0]  request_face,
  output logic [3:0]  request_mip,
  output logic [6:0]  request_desc,
  output logic [3:0]  request_mask,
  output logic [17:0] request_tag,
  output logic [63:0] descriptor
);

  localparam int COUNT_BITS = $clog2(SKID_DEPTH + 1);

  logic                  accept;
  logic                  request_clk;
  logic [1:0]            awake;
  logic [COUNT_BITS-1:0] used;
  logic [COUNT_BITS-1:0] used_next;
  logic                  desc_seen;
  logic                  desc_cycle;
  logic                  desc_start;
  logic                  desc_access;
  logic                  sram_enable;
  logic                  sram_write;
  logic [6:0]            sram_address;

  assign accept = req_valid & req_ready;

  // request register
  tex_clock_gate u_request_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_u     <= req_u[24:7];
    request_v     <= req_v[24:7];
    request_layer <= req_layer;
    request_face  <= req_face;
    request_mip   <= req_mip;
    request_desc  <= req_desc;
    request_mask  <= req_mask;
    request_tag   <= req_tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      request_valid <= 1'b0;
    else
      request_valid <= accept;
  end

  // descriptor access from the register port
  // The access is served once per desc_req level, since desc_seen stays set until it falls.
  assign desc_start  = desc_req & ~desc_seen;
  assign desc_access = desc_cycle & desc_req;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_seen  <= 1'b0;
      desc_cycle <= 1'b0;
      desc_done  <= 1'b0;
    end else begin
      desc_seen  <= desc_start | (desc_seen & desc_req);
      desc_cycle <= desc_start;
      desc_done  <= desc_access;
    end
  end

  // descriptor sram
  assign sram_enable  = accept | desc_access;
  assign sram_write   = desc_access & desc_write;
  assign sram_address = desc_cycle ? desc_addr : req_desc;

  tex_sram_128x64 u_descriptors (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (desc_wdata),
    .read_data  (descriptor)
  );

  assign desc_rdata = descriptor;

  // ready from free skid slots
  // The count covers every footprint from acceptance to its last dispatched pass,
  // so the skid queue always has a slot for each footprint in F1 to F6.
  assign used_next = used + COUNT_BITS'(accept) - COUNT_BITS'(retire);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      awake     <= 2'b00;
      used      <= '0;
      req_ready <= 1'b0;
    end else begin
      awake     <= {awake[0], 1'b1};
      used      <= used_next;
      req_ready <= awake[1] & (used_next < COUNT_BITS'(SKID_DEPTH)) & ~desc_start;
    end
  end

endmodule
