module tex_front_split (
  input  logic             clk,

  input  logic [3:0][35:0] address,
  input  logic [2:0]       active,

  output logic [3:0][5:0]  block_set,
  output logic [3:0][27:0] block_tag,
  output logic [3:0][1:0]  block_bank,
  output logic [3:0][1:0]  block_pass
);

  logic [3:0][7:0] index;
  logic [2:0]      first;
  logic [3:0][1:0] pass;

  // bank and set hash
  for (genvar s = 0; s < 4; s++) begin : g_hash
    assign index[s] = address[s][7:0] ^ address[s][15:8] ^ address[s][23:16] ^ address[s][31:24]
                      ^ {4'd0, address[s][35:32]};
  end

  // A slot is the first of its block when no lower active slot shares the block.
  // Its pass is the number of earlier blocks in its bank, and that count is taken
  // only over slots below the block's first slot, so every slot of a block gets
  // the pass of the block.
  assign first[0] = active[0];
  assign pass[0]  = 2'd0;

  for (genvar s = 1; s < 4; s++) begin : g_slot
    logic [s-1:0] shares;
    logic [s-1:0] counted;

    for (genvar t = 0; t < s; t++) begin : g_lower
      assign shares[t]  = active[t] && address[s] == address[t];
      assign counted[t] = first[t] && index[s][1:0] == index[t][1:0] && shares[t:0] == '0;
    end

    if (s < 3) begin : g_first
      assign first[s] = active[s] && shares == '0;
    end

    always_comb begin
      pass[s] = 2'd0;
      for (int t = 0; t < s; t++)
        pass[s] = pass[s] + 2'(counted[t]);
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      block_set[s]  <= index[s][7:2];
      block_tag[s]  <= address[s][35:8];
      block_bank[s] <= index[s][1:0];
      block_pass[s] <= pass[s];
    end
  end

endmodule
