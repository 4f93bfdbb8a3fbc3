module tex_config (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [9:0]  cfg_addr,
  input  logic [63:0] cfg_wdata,
  output logic        cfg_done,
  output logic [63:0] cfg_rdata,

  output logic        desc_req,
  output logic        desc_write,
  output logic [6:0]  desc_addr,
  output logic [63:0] desc_wdata,
  input  logic        desc_done,
  input  logic [63:0] desc_rdata,

  output logic        border_req,
  output logic        border_write,
  output logic [6:0]  border_addr,
  output logic [63:0] border_wdata,
  input  logic        border_done,
  input  logic [63:0] border_rdata,

  output logic        inval_req,

  input  logic        request_taken,
  input  logic        footprint_popped,
  output logic        hold_requests
);

  // address decode
  logic is_descriptor;
  logic is_border;
  logic is_control;
  logic is_local;

  assign is_descriptor = cfg_addr[9:7] == 3'd0;
  assign is_border = cfg_addr[9:7] == 3'd1;
  assign is_control = cfg_addr == 10'h100;
  assign is_local = !is_descriptor && !is_border;

  // an access is open from cfg_req until its done, and served until cfg_req falls
  logic served;
  logic open;
  logic finished;

  assign open = rst_n && cfg_req && !served;
  assign finished = open && ((is_descriptor && desc_done) || (is_border && border_done) || is_local);

  always_ff @(posedge clk) begin
    if (!rst_n)
      served <= 1'b0;
    else
      served <= cfg_req && (served || finished);
  end

  // footprints taken at the port that have not yet popped their last pass
  logic [7:0] in_flight;

  always_ff @(posedge clk) begin
    if (!rst_n)
      in_flight <= '0;
    else
      in_flight <= in_flight + 8'(request_taken) - 8'(footprint_popped);
  end

  // a border write closes the request port and waits until every footprint accepted
  // before it has read its border colors at the pop
  logic border_write_open;
  logic drained;

  assign border_write_open = open && is_border && cfg_write;
  assign drained = hold_requests && in_flight == 8'd0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      hold_requests <= 1'b0;
    else
      hold_requests <= border_write_open && !finished;
  end

  // routing
  assign desc_req = open && is_descriptor;
  assign desc_write = cfg_write;
  assign desc_addr = cfg_addr[6:0];
  assign desc_wdata = cfg_wdata;

  assign border_req = open && is_border && (!cfg_write || drained);
  assign border_write = cfg_write;
  assign border_addr = cfg_addr[6:0];
  assign border_wdata = cfg_wdata;

  // response registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_done <= 1'b0;
      inval_req <= 1'b0;
    end else begin
      cfg_done <= finished;
      inval_req <= open && is_control && cfg_write && cfg_wdata[0];
    end
  end

  // read data
  always_ff @(posedge clk) begin
    if (finished) begin
      if (is_descriptor)
        cfg_rdata <= desc_rdata;
      else if (is_border)
        cfg_rdata <= border_rdata;
      else
        cfg_rdata <= '0;
    end
  end

  in_flight_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) request_taken |-> in_flight != 8'hff);
  in_flight_underflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) footprint_popped && !request_taken |-> in_flight != 8'h00);

endmodule
