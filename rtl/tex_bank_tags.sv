module tex_bank_tags (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        issue,
  input  logic        issue_block,
  input  logic        issue_inval,
  input  logic [5:0]  issue_set,
  input  logic [27:0] issue_tag,
  input  logic [1:0]  issue_size,
  input  logic [3:0]  issue_mask,
  input  logic [23:0] issue_offset,
  input  logic [6:0]  issue_desc,
  output logic        take_block,
  output logic        take_empty,

  input  logic        any_free,
  input  logic [3:0]  free_entry,
  output logic        allocate,
  output logic [5:0]  allocate_set,
  output logic [27:0] allocate_tag,
  output logic [6:0]  allocate_desc,

  output logic        push,
  output logic [43:0] push_entry
);

  logic [27:0] tag_read [4];
  logic [3:0]  tag_enable;
  logic [5:0]  tag_address;
  logic        read_tags;

  logic        l1_valid;
  logic        l1_block;
  logic        l1_inval;
  logic [5:0]  l1_set;
  logic [27:0] l1_tag;
  logic [1:0]  l1_size;
  logic [3:0]  l1_mask;
  logic [23:0] l1_offset;
  logic [6:0]  l1_desc;
  logic        l1_saved;
  logic [3:0]  l1_match;
  logic [3:0]  l1_read_match;
  logic [3:0]  l1_raw_match;
  logic [3:0]  l1_effective;
  logic        l1_advance;
  logic        l1_free;

  logic        l2_valid;
  logic        l2_block;
  logic        l2_inval;
  logic [5:0]  l2_set;
  logic [27:0] l2_tag;
  logic [1:0]  l2_size;
  logic [3:0]  l2_mask;
  logic [23:0] l2_offset;
  logic [6:0]  l2_desc;
  logic [3:0]  l2_match;
  logic [3:0]  l2_effective;
  logic [3:0]  l2_ways_valid;
  logic [3:0]  l2_hits;
  logic        l2_hit;
  logic [1:0]  l2_hit_way;
  logic [2:0]  l2_lru;
  logic [1:0]  l2_lru_victim;
  logic [1:0]  l2_victim;
  logic [1:0]  l2_way;
  logic [2:0]  l2_lru_next;
  logic        l2_needs_entry;
  logic        l2_stall;
  logic        l2_advance;

  logic        pending_valid;
  logic [5:0]  pending_set;
  logic [1:0]  pending_way;
  logic [27:0] pending_tag;

  logic [3:0]  valid_bits [64];
  logic [2:0]  lru_bits [64];

  // tag port, shared by lookups and the pending write
  assign read_tags = issue && issue_block;
  assign tag_address = pending_valid ? pending_set : issue_set;

  for (genvar w = 0; w < 4; w++) begin : g_way
    assign tag_enable[w] = read_tags || (pending_valid && pending_way == 2'(w));

    tex_sram_64x28 u_tag (
      .clk        (clk),
      .enable     (tag_enable[w]),
      .write      (pending_valid),
      .address    (tag_address),
      .write_data (pending_tag),
      .read_data  (tag_read[w])
    );
  end

  assign take_empty = l1_free;
  assign take_block = l1_free && !pending_valid;

  // the pending write is folded into every match that was read before it,
  // so a pass held in l1 or l2 follows the tag sram exactly
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      l1_read_match[w] = tag_read[w] == l1_tag;
    end
    l1_raw_match = l1_saved ? l1_match : l1_read_match;
    l1_effective = l1_raw_match;
    if (pending_valid && pending_set == l1_set) begin
      l1_effective[pending_way] = pending_tag == l1_tag;
    end
  end

  always_comb begin
    l2_effective = l2_match;
    if (pending_valid && pending_set == l2_set) begin
      l2_effective[pending_way] = pending_tag == l2_tag;
    end
  end

  // compare
  assign l2_ways_valid = l2_inval ? 4'b0000 : valid_bits[l2_set];
  assign l2_hits = l2_ways_valid & l2_effective;
  assign l2_hit = |l2_hits;
  assign l2_hit_way = {l2_hits[3] | l2_hits[2], l2_hits[3] | l2_hits[1]};

  // victim, an invalid way first
  assign l2_lru = lru_bits[l2_set];
  assign l2_lru_victim = l2_lru[0] ? {1'b1, l2_lru[2]} : {1'b0, l2_lru[1]};

  always_comb begin
    if (!l2_ways_valid[0]) begin
      l2_victim = 2'd0;
    end else if (!l2_ways_valid[1]) begin
      l2_victim = 2'd1;
    end else if (!l2_ways_valid[2]) begin
      l2_victim = 2'd2;
    end else if (!l2_ways_valid[3]) begin
      l2_victim = 2'd3;
    end else begin
      l2_victim = l2_lru_victim;
    end
  end

  assign l2_way = l2_hit ? l2_hit_way : l2_victim;

  // tree pseudo-lru points away from the way just used
  always_comb begin
    l2_lru_next = l2_lru;
    l2_lru_next[0] = !l2_way[1];
    if (l2_way[1]) begin
      l2_lru_next[2] = !l2_way[0];
    end else begin
      l2_lru_next[1] = !l2_way[0];
    end
  end

  // hold in l2 while a miss finds no free entry
  assign l2_needs_entry = l2_valid && l2_block && !l2_hit;
  assign l2_stall = l2_needs_entry && !any_free;
  assign l2_advance = l2_valid && !l2_stall;
  assign allocate = l2_needs_entry && any_free;
  assign l1_advance = l1_valid && !l2_stall;
  assign l1_free = !l1_valid || !l2_stall;

  assign allocate_set = l2_set;
  assign allocate_tag = l2_tag;
  assign allocate_desc = l2_desc;

  assign push = l2_advance;
  assign push_entry = {l2_block, allocate, free_entry, l2_set, l2_way, l2_size, l2_mask, l2_offset};

  // stage l1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l1_valid <= 1'b0;
    end else if (issue) begin
      l1_valid <= 1'b1;
    end else if (l1_advance) begin
      l1_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      l1_block <= issue_block;
      l1_inval <= issue_inval;
      l1_set <= issue_set;
      l1_tag <= issue_tag;
      l1_size <= issue_size;
      l1_mask <= issue_mask;
      l1_offset <= issue_offset;
      l1_desc <= issue_desc;
    end
  end

  // a held pass keeps its matches, because a tag write changes the sram output
  always_ff @(posedge clk) begin
    if (issue) begin
      l1_saved <= 1'b0;
    end else if (l1_valid && !l1_advance) begin
      l1_saved <= 1'b1;
      l1_match <= l1_effective;
    end
  end

  // stage l2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2_valid <= 1'b0;
    end else if (l1_advance) begin
      l2_valid <= 1'b1;
    end else if (l2_advance) begin
      l2_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (l1_advance) begin
      l2_block <= l1_block;
      l2_inval <= l1_inval;
      l2_set <= l1_set;
      l2_tag <= l1_tag;
      l2_size <= l1_size;
      l2_mask <= l1_mask;
      l2_offset <= l1_offset;
      l2_desc <= l1_desc;
      l2_match <= l1_effective;
    end else begin
      l2_match <= l2_effective;
    end
  end

  // pending tag write, done in the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= allocate;
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      pending_set <= l2_set;
      pending_way <= l2_way;
      pending_tag <= l2_tag;
    end
  end

  // valid bits and pseudo-lru
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 64; s++) begin
        valid_bits[s] <= 4'b0000;
      end
    end else if (l2_advance) begin
      if (l2_inval) begin
        for (int s = 0; s < 64; s++) begin
          valid_bits[s] <= 4'b0000;
        end
      end
      if (allocate) begin
        valid_bits[l2_set][l2_way] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 64; s++) begin
        lru_bits[s] <= 3'b000;
      end
    end else if (l2_advance && l2_block) begin
      lru_bits[l2_set] <= l2_lru_next;
    end
  end

endmodule
