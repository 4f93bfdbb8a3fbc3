module tex_return_border (
  input  logic        clk,

  input  logic        access,
  input  logic        access_write,
  input  logic [6:0]  access_addr,
  input  logic [63:0] access_wdata,
  output logic [63:0] read_data,

  input  logic        color_read,
  input  logic [6:0]  color_index,
  input  logic [1:0]  color_size,
  output logic [63:0] color
);

  // one port for register access and pops, never both in one cycle
  tex_sram_128x64 u_sram (
    .clk        (clk),
    .enable     (access || color_read),
    .write      (access && access_write),
    .address    (access ? access_addr : color_index),
    .write_data (access_wdata),
    .read_data  (read_data)
  );

  // mask to the texel size of the pass popped in the previous cycle
  logic [63:0] size_mask;

  always_comb begin
    case (color_size)
      2'd0: size_mask = 64'h0000_0000_0000_00ff;
      2'd1: size_mask = 64'h0000_0000_0000_ffff;
      2'd2: size_mask = 64'h0000_0000_ffff_ffff;
      default: size_mask = 64'hffff_ffff_ffff_ffff;
    endcase
  end

  // carried to the merge beside the texels of the same pass
  logic [63:0] color_stage2;
  logic [63:0] color_stage3;

  always_ff @(posedge clk) begin
    color_stage2 <= read_data & size_mask;
    color_stage3 <= color_stage2;
    color <= color_stage3;
  end

endmodule
