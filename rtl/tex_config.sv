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

  output logic        inval_req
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

  // routing
  assign desc_req = open && is_descriptor;
  assign desc_write = cfg_write;
  assign desc_addr = cfg_addr[6:0];
  assign desc_wdata = cfg_wdata;

  assign border_req = open && is_border;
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

endmodule
