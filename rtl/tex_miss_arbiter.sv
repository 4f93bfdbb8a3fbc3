module tex_miss_arbiter (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             epoch,

  input  logic [3:0]       bank_valid,
  output logic [3:0]       bank_ready,
  input  logic [3:0][5:0]  bank_set,
  input  logic [3:0][27:0] bank_tag,
  input  logic [3:0][3:0]  bank_entry,
  input  logic [3:0][6:0]  bank_desc,

  output logic             miss_valid,
  input  logic             miss_ready,
  output logic [35:0]      miss_addr,
  output logic [6:0]       miss_id,
  output logic [6:0]       miss_desc
);

  localparam int PAYLOAD = 50;

  // skid state
  logic                 spare_valid;
  logic [PAYLOAD-1:0]   spare_payload;
  logic                 take;
  logic                 accept;

  assign take = miss_valid && miss_ready;

  // one request slot per bank beside the arbiter, so a bank's miss_ready comes from a flop here
  // and the grant never makes a round trip to the far banks within one cycle
  logic [3:0]       slot_valid;
  logic [3:0][5:0]  slot_set;
  logic [3:0][27:0] slot_tag;
  logic [3:0][3:0]  slot_entry;
  logic [3:0][6:0]  slot_desc;

  assign bank_ready = ~slot_valid;

  // round robin over the slots, starting after the last bank served
  logic [1:0] last_bank;
  logic [3:0] grant;
  logic [1:0] grant_bank;

  always_comb begin
    grant = '0;
    grant_bank = '0;
    for (int step = 1; step <= 4; step++) begin
      if (grant == '0 && slot_valid[2'(last_bank + step)]) begin
        grant[2'(last_bank + step)] = 1'b1;
        grant_bank = 2'(last_bank + step);
      end
    end
  end

  assign accept = !spare_valid && (slot_valid != 4'b0000);

  always_ff @(posedge clk) begin
    if (!rst_n)
      last_bank <= '0;
    else if (accept)
      last_bank <= grant_bank;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      slot_valid <= '0;
    else
      slot_valid <= (slot_valid & ~(grant & {4{accept}})) | (bank_valid & ~slot_valid);
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (bank_valid[bank] && !slot_valid[bank]) begin
        slot_set[bank] <= bank_set[bank];
        slot_tag[bank] <= bank_tag[bank];
        slot_entry[bank] <= bank_entry[bank];
        slot_desc[bank] <= bank_desc[bank];
      end
    end
  end

  // payload select and block address
  logic [5:0]         chosen_set;
  logic [27:0]        chosen_tag;
  logic [3:0]         chosen_entry;
  logic [6:0]         chosen_desc;
  logic [7:0]         fold;
  logic [7:0]         index;
  logic [PAYLOAD-1:0] new_payload;

  always_comb begin
    chosen_set = '0;
    chosen_tag = '0;
    chosen_entry = '0;
    chosen_desc = '0;
    for (int bank = 0; bank < 4; bank++) begin
      chosen_set = chosen_set | (slot_set[bank] & {6{grant[bank]}});
      chosen_tag = chosen_tag | (slot_tag[bank] & {28{grant[bank]}});
      chosen_entry = chosen_entry | (slot_entry[bank] & {4{grant[bank]}});
      chosen_desc = chosen_desc | (slot_desc[bank] & {7{grant[bank]}});
    end
  end

  assign fold = chosen_tag[7:0] ^ chosen_tag[15:8] ^ chosen_tag[23:16] ^ {4'b0000, chosen_tag[27:24]};
  assign index = {chosen_set, grant_bank};
  assign new_payload = {chosen_tag, index ^ fold, epoch, grant_bank, chosen_entry, chosen_desc};

  // output register and spare entry
  logic [PAYLOAD-1:0] head_payload;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (!miss_valid || take)
        miss_valid <= spare_valid || accept;
      spare_valid <= (spare_valid || accept) && miss_valid && !take;
    end
  end

  always_ff @(posedge clk) begin
    if (!miss_valid || take)
      head_payload <= spare_valid ? spare_payload : new_payload;
  end

  always_ff @(posedge clk) begin
    if (accept)
      spare_payload <= new_payload;
  end

  assign {miss_addr, miss_id, miss_desc} = head_payload;

endmodule
