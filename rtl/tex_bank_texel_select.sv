module tex_bank_texel_select (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         adv_pop,
  input  logic         head_block,
  input  logic [1:0]   head_size,
  input  logic [3:0]   head_mask,
  input  logic [23:0]  head_offset,
  input  logic [511:0] line,

  output logic [255:0] texel_data
);

  logic         read_valid;
  logic [1:0]   read_size;
  logic [3:0]   read_slots;
  logic [23:0]  read_offset;
  logic [5:0]   byte_position [4];
  logic [63:0]  word [4];

  logic         select_valid;
  logic [1:0]   select_size;
  logic [3:0]   select_slots;
  logic [2:0]   select_shift [4];
  logic [63:0]  select_word [4];
  logic [255:0] texels;
  logic         texel_clock;

  // stage d, the data srams read the head at the pop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= adv_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (adv_pop) begin
      read_size <= head_size;
      read_slots <= head_block ? head_mask : 4'b0000;
      read_offset <= head_offset;
    end
  end

  // 64-bit word that holds each texel
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      byte_position[i] = 6'(read_offset[6 * i +: 6] << read_size);
      word[i] = line[64 * byte_position[i][5:3] +: 64];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    select_size <= read_size;
    select_slots <= read_slots;
    for (int i = 0; i < 4; i++) begin
      select_shift[i] <= byte_position[i][2:0];
      select_word[i] <= word[i];
    end
  end

  // stage s, texel aligned in its word
  // wide texels have zero low shift bits, which leaves the upper bytes fewer sources
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      texels[64 * i +: 64] = 64'd0;
      if (select_slots[i]) begin
        texels[64 * i +: 8] = select_word[i][8 * select_shift[i] +: 8];
        if (select_size != 2'd0) begin
          texels[64 * i + 8 +: 8] = select_word[i][8 * {select_shift[i][2:1], 1'b1} +: 8];
        end
        if (select_size[1]) begin
          texels[64 * i + 16 +: 8] = select_word[i][8 * {select_shift[i][2], 2'b10} +: 8];
          texels[64 * i + 24 +: 8] = select_word[i][8 * {select_shift[i][2], 2'b11} +: 8];
        end
        if (select_size == 2'd3) begin
          texels[64 * i + 32 +: 32] = select_word[i][63:32];
        end
      end
    end
  end

  tex_clock_gate u_texel_gate (
    .clk       (clk),
    .enable    (select_valid),
    .scan_en   (scan_en),
    .gated_clk (texel_clock)
  );

  always_ff @(posedge texel_clock) begin
    texel_data <= texels;
  end

endmodule
