module tex_front_address (
  input  logic             clk,

  input  logic [3:0][14:0] x,
  input  logic [3:0][14:0] y,
  input  logic [3:0][2:0]  texel_face,
  input  logic [1:0]       size,
  input  logic [35:0]      common,
  input  logic [3:0]       interleave_bits,
  input  logic [13:0]      interleave_mask,
  input  logic             x_longer,
  input  logic [4:0]       face_shift,

  output logic [3:0][35:0] address,
  output logic [3:0][5:0]  offset
);

  for (genvar s = 0; s < 4; s++) begin : g_slot
    logic [13:0] block_x;
    logic [13:0] block_y;
    logic [2:0]  tile_x;
    logic [2:0]  tile_y;
    logic [5:0]  tile_offset;
    logic [27:0] interleaved;
    logic [13:0] longer;
    logic [27:0] remainder;
    logic [35:0] face_term;

    // block position and position in the tile
    assign block_x = size[1] ? {1'b0, x[s][14:2]} : {2'b00, x[s][14:3]};
    assign tile_x  = size[1] ? {1'b0, x[s][1:0]} : x[s][2:0];

    always_comb begin
      case (size)
        2'd0: begin
          block_y     = {2'b00, y[s][14:3]};
          tile_y      = y[s][2:0];
          tile_offset = {tile_y, tile_x};
        end
        2'd1: begin
          block_y     = {1'b0, y[s][14:2]};
          tile_y      = {1'b0, y[s][1:0]};
          tile_offset = {1'b0, tile_y[1:0], tile_x};
        end
        2'd2: begin
          block_y     = {1'b0, y[s][14:2]};
          tile_y      = {1'b0, y[s][1:0]};
          tile_offset = {2'b00, tile_y[1:0], tile_x[1:0]};
        end
        default: begin
          block_y     = y[s][14:1];
          tile_y      = {2'b00, y[s][0]};
          tile_offset = {3'b000, tile_y[0], tile_x[1:0]};
        end
      endcase
    end

    // morton index, the longer axis continuing above the interleaved bits
    always_comb begin
      for (int i = 0; i < 14; i++) begin
        interleaved[2 * i]     = block_x[i] & interleave_mask[i];
        interleaved[2 * i + 1] = block_y[i] & interleave_mask[i];
      end
    end

    assign longer    = (x_longer ? block_x : block_y) & ~interleave_mask;
    assign remainder = {14'd0, longer} << interleave_bits;
    assign face_term = {33'd0, texel_face[s]} << face_shift;

    always_ff @(posedge clk) begin
      address[s] <= common | face_term | {8'd0, interleaved | remainder};
      offset[s]  <= tile_offset;
    end
  end

endmodule
