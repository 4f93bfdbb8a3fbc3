module tex_l1_tb;
  import tex_tb_pkg::*;
  timeunit 1ns;
  timeprecision 1ps;

  // clocks and resets
  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         l2_rst_n = 1'b0;

  // dut ports
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [31:0]  scan_in = '0;
  logic [31:0]  scan_out;
  logic         req_valid = 1'b0;
  logic         req_ready;
  logic [24:0]  req_u = '0;
  logic [24:0]  req_v = '0;
  logic [11:0]  req_layer = '0;
  logic [2:0]   req_face = '0;
  logic [3:0]   req_mip = '0;
  logic [6:0]   req_desc = '0;
  logic [3:0]   req_mask = '0;
  logic [17:0]  req_tag = '0;
  logic         ret_valid;
  logic         ret_ready = 1'b0;
  logic [255:0] ret_texel;
  logic [17:0]  ret_tag;
  logic         miss_valid;
  logic         miss_ready;
  logic [35:0]  miss_addr;
  logic [6:0]   miss_id;
  logic [6:0]   miss_desc;
  logic         fill_valid;
  logic [6:0]   fill_id;
  logic         fill_beat;
  logic [255:0] fill_data;
  logic         fill_credit;
  logic         ring_in_valid;
  logic [2:0]   ring_in_kind;
  logic [15:0]  ring_in_addr;
  logic [63:0]  ring_in_data;
  logic         ring_out_valid;
  logic [2:0]   ring_out_kind;
  logic [15:0]  ring_out_addr;
  logic [63:0]  ring_out_data;

  tex_l1 dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_u          (req_u),
    .req_v          (req_v),
    .req_layer      (req_layer),
    .req_face       (req_face),
    .req_mip        (req_mip),
    .req_desc       (req_desc),
    .req_mask       (req_mask),
    .req_tag        (req_tag),
    .ret_valid      (ret_valid),
    .ret_ready      (ret_ready),
    .ret_texel      (ret_texel),
    .ret_tag        (ret_tag),
    .miss_valid     (miss_valid),
    .miss_ready     (miss_ready),
    .miss_addr      (miss_addr),
    .miss_id        (miss_id),
    .miss_desc      (miss_desc),
    .fill_valid     (fill_valid),
    .fill_id        (fill_id),
    .fill_beat      (fill_beat),
    .fill_data      (fill_data),
    .fill_credit    (fill_credit),
    .ring_in_valid  (ring_in_valid),
    .ring_in_kind   (ring_in_kind),
    .ring_in_addr   (ring_in_addr),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_kind  (ring_out_kind),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data)
  );

  tex_tb_l2 u_l2 (
    .clk         (clk),
    .rst_n       (rst_n),
    .ring_rst_n  (ring_rst_n),
    .l2_rst_n    (l2_rst_n),
    .miss_valid  (miss_valid),
    .miss_ready  (miss_ready),
    .miss_addr   (miss_addr),
    .miss_id     (miss_id),
    .miss_desc   (miss_desc),
    .fill_valid  (fill_valid),
    .fill_id     (fill_id),
    .fill_beat   (fill_beat),
    .fill_data   (fill_data),
    .fill_credit (fill_credit)
  );

  tex_tb_ring u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .rst_n          (rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_kind   (ring_in_kind),
    .ring_in_addr   (ring_in_addr),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_kind  (ring_out_kind),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data)
  );

  // expected returns
  typedef struct {
    request_t     req;
    descriptor_t  desc_old;
    descriptor_t  desc_new;
    int           desc_group;
    int           border_group;
    logic [63:0]  color_old;
    logic [63:0]  color_new_desc;
    longint       accept_edge;
    longint       shown_edge;
    bit           measure;
    bit           has_expected;
    logic [17:0]  expected_tag;
    logic [255:0] expected_texel;
  } entry_t;

  // one register write whose effect may or may not be seen yet
  typedef struct {
    bit          is_border;
    int          index;
    logic [63:0] old_value;
    logic [63:0] new_value;
    bit          switched;
    longint      last_old_accept;
  } group_t;

  typedef struct {
    byte          kind;
    request_t     req;
    logic [6:0]   index;
    logic [63:0]  data;
  } vector_op_t;

  typedef struct {
    logic [17:0]  tag;
    logic [255:0] texel;
  } vector_expect_t;

  typedef struct {
    bit           write;
    logic [9:0]   register;
    logic [63:0]  value;
  } ring_command_t;

  bit           failed = 1'b0;

  // run settings
  string        test_name = "random";
  string        vector_file = "";
  string        case_only = "";
  int           seed_value = 1;
  logic [63:0]  seed = 64'h0;
  real          period_ns = 0.909;
  longint       edge_limit = 60000;

  // model state
  descriptor_t  desc_table [128];
  bit           desc_known [128];
  logic [63:0]  border_table [128];
  bit           border_known [128];
  group_t       groups [$];
  int           pending_desc_group = -1;
  int           pending_border_group = -1;
  bit           invalidate_pending = 1'b0;
  ring_command_t ring_commands [$];
  int           ring_issued = 0;
  int           ring_completed = 0;
  logic [63:0]  ring_last_rdata = '0;
  longint       ring_last_cycles = 0;
  int           ring_last_timeouts = 0;
  int           drain_requested = 0;
  int           drain_finished = 0;

  // traffic state
  request_t     req_queue [$];
  int           req_gap [$];
  entry_t       board [$];
  bit           presenting = 1'b0;
  longint       edge_count = 0;
  longint       last_progress = 0;
  int           valid_percent = 100;
  int           ret_ready_percent = 100;
  bit           ret_ready_script [$];
  bit           measure_mode = 1'b0;
  bit           count_ready_low = 1'b0;
  int           ready_low_cycles = 0;
  int           border_hold_cycles = 0;
  int           border_holds [$];
  bit           vector_mode = 1'b0;
  vector_expect_t vector_expect [$];
  longint       steady_returns [$];
  logic [255:0] returned_texel [logic [97:0]];
  int           latency_min = 1000000;
  int           latency_max = 0;

  // reset state
  int           reset_edges = 0;
  int           post_reset_edges = 0;
  bit           core_ready = 1'b0;
  int           ready_delay_max = 0;
  int           ready_delay_min = 1000;
  int           ready_rises = 0;
  bit           prev_ret_valid = 1'b0;
  bit           prev_ret_ready = 1'b0;
  logic [273:0] prev_ret_payload = '0;

  // counts
  int           footprints = 0;
  int           returns = 0;
  int           lookups = 0;
  int           secondary_hits = 0;
  int           conflicts = 0;
  int           passes_count [5];
  int           border_texels = 0;
  int           seams = 0;
  int           corners = 0;
  int           empty_masks = 0;
  int           ring_writes = 0;
  int           ring_reads = 0;
  int           invalidates = 0;
  int           old_new_switches = 0;
  int           core_resets = 0;
  int           ring_resets = 0;
  logic [23:0]  seam_edges_seen = '0;

  // warm-up working set
  request_t     warm_list [$];
  int           index_load [256];

  // blocks aimed at one bank and set
  int           aim_count = 0;
  bit           aim_used [256];
  int           case_misses [logic [35:0]];

  function automatic void print_summary();
    $display("SUMMARY %s: footprints %0d returned %0d lookups %0d misses %0d secondary hits %0d evictions %0d",
             test_name, footprints, returns, lookups, u_l2.misses, secondary_hits, u_l2.evictions);
    $display("SUMMARY %s: conflicts %0d (passes 2: %0d, 3: %0d, 4: %0d) border texels %0d seams %0d corners %0d empty masks %0d",
             test_name, conflicts, passes_count[2], passes_count[3], passes_count[4], border_texels, seams, corners,
             empty_masks);
    $display("SUMMARY %s: fill beats %0d credits %0d, beats in core resets %0d (credits %0d), beats of misses from before a core reset %0d, duplicate beats %0d, fewest credits %0d, most entries in one bank %0d",
             test_name, u_l2.beats, u_l2.credit_pulses, u_l2.reset_beats, u_l2.reset_credits, u_l2.stale_beats,
             u_l2.duplicate_beats, u_l2.min_credits, u_l2.max_busy_bank);
    $display("SUMMARY %s: ring writes %0d reads %0d invalidates %0d responses %0d retries %0d (reset %0d, second access %0d, answers %0d) passed words %0d hop words %0d cancelled %0d timed out %0d",
             test_name, ring_writes, ring_reads, invalidates, u_ring.responses, u_ring.retries, u_ring.reset_retries,
             u_ring.probe_retries, u_ring.retry_answers, u_ring.passed_words, u_ring.hop_words, u_ring.cancels,
             u_ring.timeouts);
    $display("SUMMARY %s: core resets %0d ring resets %0d, old/new switches seen %0d, req_ready rose %0d times, at edges %0d to %0d after reset",
             test_name, core_resets, ring_resets, old_new_switches, ready_rises, ready_delay_min, ready_delay_max);
  endfunction

  // the report and stop follow at the next clock edge
  function automatic void fail(input string message);
    $display("BENCH FAIL: cycle %0d: %s", edge_count, message);
    failed = 1'b1;
  endfunction

  always @(negedge clk) begin
    if (failed) begin
      print_summary();
      $display("BENCH FAIL");
      $error("bench failure, first message above");
    end
  end

  // +case= runs one case of a run and skips the others
  function automatic bit want(input string name);
    return case_only == "" || case_only == name;
  endfunction

  function automatic string request_text(input request_t r);
    return $sformatf("u %07h v %07h layer %0d face %0d mip %0d desc %0d mask %h tag %05h",
                     r.u, r.v, r.layer, r.face, r.mip, r.desc, r.mask, r.tag);
  endfunction

  function automatic logic [17:0] random_tag();
    logic [63:0] r;
    r = random_next(seed);
    return r[17:0];
  endfunction

  // acceptance
  function automatic void accept(input request_t r, input longint accept_edge);
    entry_t e;
    footprint_t f;
    footprint_t g;
    descriptor_t d;
    bit uncertain;
    if (!desc_known[r.desc]) begin
      fail($sformatf("bench error: request uses descriptor %0d, which was never written", r.desc));
      return;
    end
    d = desc_table[r.desc];
    e.req = r;
    e.desc_old = d;
    e.desc_new = d;
    e.desc_group = -1;
    e.border_group = pending_border_group;
    if (pending_desc_group >= 0 && groups[pending_desc_group].index == int'(r.desc)) begin
      e.desc_group = pending_desc_group;
      e.desc_new = descriptor_t'(groups[pending_desc_group].new_value);
    end
    e.color_old = border_table[d.border];
    e.color_new_desc = border_table[e.desc_new.border];
    e.accept_edge = accept_edge;
    e.shown_edge = -1;
    e.measure = measure_mode;
    e.has_expected = 1'b0;
    e.expected_tag = '0;
    e.expected_texel = '0;
    if (vector_mode) begin
      if (vector_expect.size() == 0) begin
        fail($sformatf("vector file has no E line for request %s", request_text(r)));
        return;
      end
      e.has_expected = 1'b1;
      e.expected_tag = vector_expect[0].tag;
      e.expected_texel = vector_expect[0].texel;
      void'(vector_expect.pop_front());
    end

    f = footprint(r, d, e.color_old);
    if (f.border != 4'd0 && !border_known[d.border]) begin
      fail($sformatf("bench error: border color %0d used before it was written", d.border));
    end
    uncertain = invalidate_pending || e.desc_group >= 0;
    footprints++;
    lookups += int'(f.blocks);
    passes_count[f.passes]++;
    if (f.passes > 3'd1) conflicts++;
    if (r.mask == 4'd0) empty_masks++;
    border_texels += $countones(f.border);
    seams += int'(f.seams);
    corners += int'(f.corners);
    seam_edges_seen |= f.seam_edges;
    for (int i = 0; i < int'(f.blocks); i++) begin
      if (u_l2.block_in_flight(f.block[i])) secondary_hits++;
      u_l2.note_lookup(f.block[i], r.desc, uncertain);
    end
    if (e.desc_group >= 0) begin
      g = footprint(r, e.desc_new, e.color_new_desc);
      for (int i = 0; i < int'(g.blocks); i++) begin
        u_l2.note_lookup(g.block[i], r.desc, 1'b1);
      end
    end
    board.push_back(e);
    last_progress = edge_count;
  endfunction

  // return check, with both sides of a register write in flight allowed in order
  function automatic void check_return(input logic [17:0] tag, input logic [255:0] texel);
    entry_t e;
    footprint_t f;
    footprint_t reference;
    bit match [2][2];
    bit any_match;
    bit allowed_match;
    bit allowed_old_desc;
    bit allowed_new_desc;
    bit allowed_old_border;
    bit allowed_new_border;
    bit desc_switched;
    bit border_switched;
    e = board.pop_front();
    returns++;
    returned_texel[e.req] = texel;
    last_progress = edge_count;
    if (e.measure) steady_returns.push_back(edge_count + 1);
    if (e.measure && e.shown_edge >= 0) begin
      int latency;
      latency = int'(e.shown_edge - e.accept_edge);
      if (latency < latency_min) latency_min = latency;
      if (latency > latency_max) latency_max = latency;
    end

    desc_switched = e.desc_group >= 0 && groups[e.desc_group].switched;
    border_switched = e.border_group >= 0 && groups[e.border_group].switched;
    any_match = 1'b0;
    allowed_match = 1'b0;
    allowed_old_desc = 1'b0;
    allowed_new_desc = 1'b0;
    allowed_old_border = 1'b0;
    allowed_new_border = 1'b0;
    for (int ds = 0; ds < 2; ds++) begin
      for (int bs = 0; bs < 2; bs++) begin
        descriptor_t d;
        logic [63:0] color;
        match[ds][bs] = 1'b0;
        if (ds == 1 && e.desc_group < 0) continue;
        d = ds == 1 ? e.desc_new : e.desc_old;
        color = ds == 1 ? e.color_new_desc : e.color_old;
        if (bs == 1) begin
          if (e.border_group < 0) continue;
          if (groups[e.border_group].index != int'(d.border)) continue;
          color = groups[e.border_group].new_value;
        end
        f = footprint(e.req, d, color);
        if (ds == 0 && bs == 0) reference = f;
        if (tag == e.req.tag && footprint_texels(f) == texel) begin
          match[ds][bs] = 1'b1;
          any_match = 1'b1;
          if ((ds == 1 || !desc_switched) && (bs == 1 || !border_switched || e.border_group < 0 ||
              groups[e.border_group].index != int'(d.border))) begin
            allowed_match = 1'b1;
            if (ds == 0) allowed_old_desc = 1'b1;
            if (ds == 1) allowed_new_desc = 1'b1;
            if (bs == 0) allowed_old_border = 1'b1;
            if (bs == 1) allowed_new_border = 1'b1;
          end
        end
      end
    end

    // vector file expectation
    if (e.has_expected) begin
      logic [255:0] mine;
      mine = footprint_texels(reference);
      if (e.expected_tag != e.req.tag || e.expected_texel != mine) begin
        string text;
        text = $sformatf("the vector file and the bench model disagree on request %s:", request_text(e.req));
        for (int s = 0; s < 4; s++) begin
          if (e.expected_texel[64*s +: 64] != mine[64*s +: 64]) begin
            text = {text, $sformatf(" slot %0d file %016h bench %016h;", s, e.expected_texel[64*s +: 64], mine[64*s +: 64])};
          end
        end
        if (e.expected_tag != e.req.tag) text = {text, $sformatf(" file tag %05h", e.expected_tag)};
        fail(text);
        return;
      end
    end

    if (!any_match) begin
      string text;
      descriptor_t d;
      d = desc_switched ? e.desc_new : e.desc_old;
      f = footprint(e.req, d, desc_switched ? e.color_new_desc : e.color_old);
      text = $sformatf("return %0d for request %s accepted at edge %0d: ", returns - 1, request_text(e.req), e.accept_edge);
      if (tag != e.req.tag) text = {text, $sformatf("ret_tag %05h, expected %05h; ", tag, e.req.tag)};
      for (int s = 0; s < 4; s++) begin
        if (texel[64*s +: 64] != f.texel[s]) begin
          text = {text, $sformatf("slot %0d got %016h expected %016h (%s%s); ", s, texel[64*s +: 64], f.texel[s],
                                  f.border[s] ? "border" : (f.access[s] ? "block " : "unwanted"),
                                  f.access[s] ? $sformatf("%09h", f.address[s]) : "")};
        end
      end
      text = {text, $sformatf("descriptor %016h, %0d blocks in %0d passes", d, f.blocks, f.passes)};
      if (e.desc_group >= 0 || e.border_group >= 0) text = {text, " (a register write was in flight)"};
      fail(text);
      return;
    end
    if (!allowed_match) begin
      fail($sformatf("request %s returned contents older than an earlier return had shown (old/new order)",
                     request_text(e.req)));
      return;
    end

    // order of old and new contents
    if (e.desc_group >= 0) begin
      if (allowed_new_desc && !allowed_old_desc && !groups[e.desc_group].switched) begin
        groups[e.desc_group].switched = 1'b1;
        old_new_switches++;
        if (groups[e.desc_group].last_old_accept >= 0 && e.accept_edge <= groups[e.desc_group].last_old_accept + 1) begin
          fail($sformatf("descriptor %0d: requests accepted at edges %0d and %0d saw old and new contents with no req_ready low cycle between",
                         groups[e.desc_group].index, groups[e.desc_group].last_old_accept, e.accept_edge));
        end
      end
      if (allowed_old_desc && !allowed_new_desc) groups[e.desc_group].last_old_accept = e.accept_edge;
    end
    if (e.border_group >= 0) begin
      if (allowed_new_border && !allowed_old_border && !groups[e.border_group].switched) begin
        groups[e.border_group].switched = 1'b1;
        old_new_switches++;
      end
    end
  endfunction

  // register writes
  function automatic bit board_has_group();
    foreach (board[i]) begin
      if (board[i].desc_group >= 0 || board[i].border_group >= 0) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void note_uncertain_board();
    foreach (board[i]) begin
      footprint_t f;
      f = footprint(board[i].req, board[i].desc_old, 64'd0);
      for (int k = 0; k < int'(f.blocks); k++) u_l2.note_lookup(f.block[k], board[i].req.desc, 1'b1);
      f = footprint(board[i].req, board[i].desc_new, 64'd0);
      for (int k = 0; k < int'(f.blocks); k++) u_l2.note_lookup(f.block[k], board[i].req.desc, 1'b1);
    end
  endfunction

  function automatic logic [63:0] register_value(input logic [9:0] register, output bit known);
    known = 1'b1;
    if (register < 10'h080) begin
      known = desc_known[register[6:0]];
      return 64'(desc_table[register[6:0]]);
    end
    if (register < 10'h100) begin
      known = border_known[register[6:0]];
      return border_table[register[6:0]];
    end
    return 64'd0;
  endfunction

  // ring accesses run one at a time in their own process
  task automatic ring_command(input bit write, input logic [9:0] register, input logic [63:0] value);
    ring_command_t c;
    int ticket;
    c.write = write;
    c.register = register;
    c.value = value;
    ring_commands.push_back(c);
    ring_issued++;
    ticket = ring_issued;
    while (ring_completed < ticket) @(negedge ring_clk);
  endtask

  task automatic write_register(input logic [9:0] register, input logic [63:0] value);
    ring_command(1'b1, register, value);
  endtask

  task automatic read_register(input logic [9:0] register);
    ring_command(1'b0, register, 64'd0);
  endtask

  task automatic set_descriptor(input int index, input descriptor_t d);
    write_register(10'(index), 64'(d));
  endtask

  task automatic set_border(input int index, input logic [63:0] color);
    write_register(10'h080 + 10'(index), color);
  endtask

  initial begin
    forever begin
      ring_command_t c;
      logic [63:0] rdata;
      logic [63:0] expected;
      bit known;
      int group;
      bit invalidate;
      while (ring_commands.size() == 0) @(negedge ring_clk);
      c = ring_commands[0];
      group = -1;
      invalidate = 1'b0;
      if (c.write && c.register < 10'h100) begin
        group_t g;
        while (board_has_group()) @(negedge clk);
        g.is_border = c.register[7];
        g.index = int'(c.register[6:0]);
        g.old_value = c.register[7] ? border_table[c.register[6:0]] : desc_table[c.register[6:0]];
        g.new_value = c.value;
        g.switched = 1'b0;
        g.last_old_accept = -1;
        groups.push_back(g);
        group = groups.size() - 1;
        // footprints already accepted keep the old border color
        if (c.register[7]) begin
          pending_border_group = group;
          border_hold_cycles = 0;
        end else begin
          pending_desc_group = group;
        end
      end else if (c.write && c.register == 10'h100 && c.value[0]) begin
        invalidate = 1'b1;
        invalidates++;
        invalidate_pending = 1'b1;
        u_l2.invalidate_begin(edge_count);
        note_uncertain_board();
      end
      u_ring.access(c.write, c.register, c.value, rdata);
      if (c.write) begin
        ring_writes++;
      end else begin
        ring_reads++;
        expected = register_value(c.register, known);
        if (known && rdata != expected) begin
          fail($sformatf("read of register %03h returned %016h, expected %016h", c.register, rdata, expected));
        end
      end
      if (group >= 0) begin
        if (c.register[7]) begin
          border_table[c.register[6:0]] = c.value;
          border_known[c.register[6:0]] = 1'b1;
          pending_border_group = -1;
          if (count_ready_low) border_holds.push_back(border_hold_cycles);
        end else begin
          desc_table[c.register[6:0]] = descriptor_t'(c.value);
          desc_known[c.register[6:0]] = 1'b1;
          pending_desc_group = -1;
        end
      end
      if (invalidate) begin
        u_l2.invalidate_end();
        invalidate_pending = 1'b0;
      end
      ring_last_rdata = rdata;
      ring_last_cycles = u_ring.request_cycles;
      ring_last_timeouts = u_ring.request_timeouts;
      void'(ring_commands.pop_front());
      ring_completed++;
    end
  end

  // per-cycle driver and monitor
  always @(posedge clk) edge_count <= edge_count + 1;

  always @(negedge clk) begin
    logic [63:0] junk;
    bit ready;

    // core reset
    if (!rst_n) begin
      reset_edges++;
      post_reset_edges = 0;
      core_ready = 1'b0;
      if (reset_edges == 1) begin
        board.delete();
        core_resets++;
      end
      if (reset_edges >= RESET_SETTLE_EDGES) begin
        if (req_ready) fail("req_ready high during the core reset");
        if (ret_valid) fail("ret_valid high during the core reset");
      end
    end else begin
      reset_edges = 0;
      if (!core_ready) begin
        post_reset_edges++;
        // edge 1 is the first edge that samples rst_n high
        if (req_ready) begin
          core_ready = 1'b1;
          ready_rises++;
          if (post_reset_edges > ready_delay_max) ready_delay_max = post_reset_edges;
          if (post_reset_edges < ready_delay_min) ready_delay_min = post_reset_edges;
          $display("reset: core reset %0d ended, req_ready rose at edge %0d (allowed %0d to %0d)",
                   core_resets, post_reset_edges, READY_EARLIEST_EDGE, READY_AFTER_RESET_EDGES);
          if (post_reset_edges < READY_EARLIEST_EDGE || post_reset_edges > READY_AFTER_RESET_EDGES) begin
            fail($sformatf("req_ready rose at edge %0d after rst_n rose, the specification allows edges %0d to %0d",
                           post_reset_edges, READY_EARLIEST_EDGE, READY_AFTER_RESET_EDGES));
          end
        end else if (post_reset_edges > READY_AFTER_RESET_EDGES) begin
          fail($sformatf("req_ready still low %0d edges after rst_n rose", post_reset_edges));
        end
      end
    end

    // return port
    if (!rst_n) begin
      ret_ready <= reset_edges >= RESET_SETTLE_EDGES ? random_percent(seed, 50) : 1'b0;
      prev_ret_valid = 1'b0;
      prev_ret_ready = 1'b0;
    end else begin
      if (prev_ret_valid && !prev_ret_ready) begin
        if (!ret_valid) begin
          fail("ret_valid fell before the return was taken");
        end else if ({ret_tag, ret_texel} != prev_ret_payload) begin
          fail($sformatf("ret_ payload changed while ret_ready was low: tag %05h texels %s became tag %05h texels %s",
                         prev_ret_payload[273:256], hex256(prev_ret_payload[255:0]), ret_tag, hex256(ret_texel)));
        end
      end
      if (ret_valid && board.size() == 0) fail("ret_valid high with no request outstanding");
      if (ret_valid && board.size() > 0 && board[0].shown_edge < 0) board[0].shown_edge = edge_count;
      if (ret_ready_script.size() > 0) begin
        ready = ret_ready_script.pop_front();
      end else begin
        ready = random_percent(seed, ret_ready_percent);
      end
      ret_ready <= ready;
      if (ret_valid && ready && board.size() > 0) check_return(ret_tag, ret_texel);
      prev_ret_valid = ret_valid;
      prev_ret_ready = ready;
      prev_ret_payload = {ret_tag, ret_texel};
    end

    // request port
    if (!rst_n && reset_edges < RESET_SETTLE_EDGES) begin
      presenting = 1'b0;
    end else if (!presenting && req_queue.size() > 0 && req_gap[0] > 0) begin
      req_gap[0]--;
    end else if (!presenting && req_queue.size() > 0 && random_percent(seed, valid_percent)) begin
      presenting = 1'b1;
    end
    if (presenting) begin
      request_t r;
      r = req_queue[0];
      req_valid <= 1'b1;
      req_u <= r.u;
      req_v <= r.v;
      req_layer <= r.layer;
      req_face <= r.face;
      req_mip <= r.mip;
      req_desc <= r.desc;
      req_mask <= r.mask;
      req_tag <= r.tag;
      if (req_ready && rst_n) begin
        accept(req_queue.pop_front(), edge_count + 1);
        void'(req_gap.pop_front());
        presenting = 1'b0;
      end else if (count_ready_low && rst_n) begin
        // a border write holds the port until the footprints before it have popped
        if (pending_border_group >= 0) border_hold_cycles++;
        else ready_low_cycles++;
      end
    end else begin
      junk = random_next(seed);
      req_valid <= 1'b0;
      req_u <= junk[24:0];
      req_v <= junk[49:25];
      req_layer <= junk[61:50];
      req_face <= junk[63:61];
      req_mip <= junk[3:0];
      req_desc <= junk[10:4];
      req_mask <= junk[14:11];
      req_tag <= junk[32:15];
    end

    // watchdogs
    if (rst_n && (board.size() > 0 || req_queue.size() > 0) && edge_count - last_progress > 5000) begin
      fail($sformatf("no request taken and no return for 5000 cycles (%0d outstanding, %0d queued)",
                     board.size(), req_queue.size()));
    end
    if (edge_count > edge_limit) fail($sformatf("watchdog: run exceeded %0d cycles", edge_limit));
  end

  // stimulus functions
  task automatic wait_edges(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_requests_taken();
    while (req_queue.size() > 0 || presenting) @(negedge clk);
  endtask

  task automatic drain();
    int ticket;
    drain_requested++;
    ticket = drain_requested;
    while (drain_finished < ticket) @(negedge clk);
  endtask

  initial begin
    forever begin
      int waited;
      while (drain_finished == drain_requested) @(negedge clk);
      waited = 0;
      while (req_queue.size() > 0 || presenting || board.size() > 0 || !u_l2.idle() || !u_ring.idle()) begin
        @(negedge clk);
        waited++;
        if (waited == 30000) begin
          fail($sformatf("drain timed out: %0d returns outstanding, %0d misses unanswered, %0d fill credits held",
                         board.size(), u_l2.pending.size(), u_l2.credits));
        end
      end
      repeat (24) @(negedge clk);
      if (u_l2.required_left() != 0) begin
        fail($sformatf("%0d lookups that had to miss sent no miss request (block %s)", u_l2.required_left(),
                       u_l2.required_example()));
      end
      if (u_l2.credits != 4) begin
        fail($sformatf("L2 holds %0d fill credits after the cache went idle, expected 4", u_l2.credits));
      end
      drain_finished++;
    end
  end

  function automatic void push(input request_t r);
    req_queue.push_back(r);
    req_gap.push_back(0);
  endfunction

  // r is offered after gap idle cycles behind the previous request
  function automatic void push_after(input request_t r, input int gap);
    req_queue.push_back(r);
    req_gap.push_back(gap);
  endfunction

  function automatic request_t texel_request(input int desc, input int x, input int y, input int mip,
                                             input int layer, input int face, input int mask);
    return texel_request_of(seed, desc, x, y, mip, layer, face, mask);
  endfunction

  function automatic request_t refresh(input request_t r);
    return refresh_request(seed, r);
  endfunction

  function automatic request_t corner_request(input int desc, input int mip, input int layer);
    return corner_request_of(seed, desc_table[desc], desc, mip, layer);
  endfunction

  function automatic request_t random_request(input int desc, input int spread);
    return random_request_of(seed, desc_table[desc], desc, spread);
  endfunction

  function automatic int level_texels_log2(input int desc, input int mip, input bit vertical);
    descriptor_t d;
    int m;
    d = desc_table[desc];
    m = imin(mip, int'(d.last_mip));
    return vertical ? level_height_log2(d, m) : level_width_log2(d, m);
  endfunction

  function automatic footprint_t current_footprint(input request_t r);
    descriptor_t d;
    d = desc_table[r.desc];
    return footprint(r, d, border_table[d.border]);
  endfunction

  // adds r to the working set when every set keeps at most four of its blocks
  function automatic bit add_warm(input request_t r);
    footprint_t f;
    f = current_footprint(r);
    for (int i = 0; i < int'(f.blocks); i++) begin
      int load;
      load = index_load[cache_index(f.block[i])];
      for (int k = 0; k < i; k++) begin
        if (cache_index(f.block[k]) == cache_index(f.block[i])) load++;
      end
      if (load >= 4) return 1'b0;
    end
    for (int i = 0; i < warm_list.size(); i++) begin
      footprint_t g;
      g = current_footprint(warm_list[i]);
      for (int a = 0; a < int'(g.blocks); a++) begin
        for (int b = 0; b < int'(f.blocks); b++) begin
          if (g.block[a] == f.block[b]) return 1'b0;
        end
      end
    end
    for (int i = 0; i < int'(f.blocks); i++) index_load[cache_index(f.block[i])]++;
    warm_list.push_back(r);
    return 1'b1;
  endfunction

  function automatic request_t warm_pick();
    return refresh(warm_list[random_below(seed, warm_list.size())]);
  endfunction

  // resets
  task automatic core_reset_pulse(input int edges);
    @(negedge clk);
    rst_n <= 1'b0;
    repeat (edges) @(negedge clk);
    rst_n <= 1'b1;
  endtask

  task automatic ring_reset_pulse(input int cycles);
    @(negedge ring_clk);
    ring_rst_n <= 1'b0;
    ring_resets++;
    repeat (cycles) @(negedge ring_clk);
    ring_rst_n <= 1'b1;
  endtask

  task automatic wait_core_ready();
    int waited;
    waited = 0;
    @(negedge clk);
    while (!core_ready) begin
      @(negedge clk);
      waited++;
      if (waited > 100) fail("core never became ready after reset");
    end
  endtask

  task automatic power_up();
    repeat (12) @(negedge ring_clk);
    ring_rst_n <= 1'b1;
    repeat (3) @(negedge clk);
    rst_n <= 1'b1;
    l2_rst_n <= 1'b1;
    wait_core_ready();
    repeat (12) @(negedge ring_clk);
  endtask

  // workload: sustained conflict-free hits
  task automatic test_workload();
    longint first_accept;
    longint window_start;
    int window_returns;
    int steady_misses;
    real rate;
    u_l2.delay_min = 4;
    u_l2.delay_max = 24;
    set_descriptor(0, make_descriptor(KIND_2D, 2, 10, 10, WRAP_REPEAT, WRAP_REPEAT, 3, 0, 1, 20'h01000));
    set_descriptor(1, make_descriptor(KIND_2D, 1, 9, 9, WRAP_MIRROR, WRAP_REPEAT, 2, 0, 2, 20'h02000));
    set_descriptor(2, make_descriptor(KIND_2D, 3, 8, 8, WRAP_EDGE, WRAP_EDGE, 1, 0, 3, 20'h03000));
    set_descriptor(3, make_descriptor(KIND_ARRAY, 0, 8, 8, WRAP_REPEAT, WRAP_MIRROR, 2, 7, 4, 20'h04000));
    for (int attempt = 0; attempt < 4000 && warm_list.size() < 64; attempt++) begin
      void'(add_warm(corner_request(random_below(seed, 4), random_below(seed, 2), random_below(seed, 8))));
    end
    foreach (warm_list[i]) push(warm_list[i]);
    drain();

    steady_misses = u_l2.misses;
    measure_mode = 1'b1;
    for (int i = 0; i < 2400; i++) push(warm_pick());
    wait_requests_taken();
    measure_mode = 1'b0;
    drain();
    steady_misses = u_l2.misses - steady_misses;

    first_accept = edge_count;
    foreach (steady_returns[i]) begin
      if (steady_returns[i] - HIT_LATENCY < first_accept) first_accept = steady_returns[i] - HIT_LATENCY;
    end
    window_start = first_accept + HIT_LATENCY + 40;
    window_returns = 0;
    foreach (steady_returns[i]) begin
      if (steady_returns[i] >= window_start && steady_returns[i] < window_start + 2000) window_returns++;
    end
    rate = real'(window_returns) / 2000.0;
    $display("FIGURE hit_footprints_per_cycle %0.3f", rate);
    $display("FIGURE hit_latency_cycles %0d", latency_max);
    $display("workload: %0d working-set footprints, %0d returns in the 2000-cycle window, latency %0d to %0d, %0d misses in the steady phase",
             warm_list.size(), window_returns, latency_min, latency_max, steady_misses);
    if (window_returns != 2000) fail($sformatf("%0d footprints returned in a 2000-cycle window of conflict-free hits", window_returns));
    if (latency_min != HIT_LATENCY || latency_max != HIT_LATENCY) begin
      fail($sformatf("hit latency %0d to %0d edges, the specification gives %0d", latency_min, latency_max, HIT_LATENCY));
    end
    if (steady_misses != 0) fail($sformatf("%0d misses in the steady hit phase", steady_misses));
  endtask

  // request for one texel block of the 4096 x 4096 texture, by its Morton index
  function automatic request_t block_request(input int desc, input int morton, input int mask);
    int bx;
    int by;
    logic [63:0] f;
    bx = 0;
    by = 0;
    for (int i = 0; i < 9; i++) begin
      bx |= ((morton >> (2 * i)) & 1) << i;
      by |= ((morton >> (2 * i + 1)) & 1) << i;
    end
    f = random_next(seed);
    return texel_request(desc, bx * 8 + int'(f[2:0] % 7), by * 8 + int'(f[5:3] % 7), 0, 0, 0, mask);
  endfunction

  function automatic int random_mask();
    int sel;
    sel = random_below(seed, 8);
    if (sel < 4) return 15;
    return random_range(seed, 1, 15);
  endfunction


  // set index of the given bank that no aimed block has used yet
  function automatic int fresh_index(input int bank);
    int index;
    for (int attempt = 0; attempt < 4096; attempt++) begin
      index = (random_below(seed, 64) << 2) | bank;
      if (!aim_used[index]) begin
        aim_used[index] = 1'b1;
        return index;
      end
    end
    fail($sformatf("bench error: no unused set left in bank %0d", bank));
    return bank;
  endfunction

  // a new block of a 4096 x 4096 8-bit texture at mip 0 with the given set index, all four texels in it
  function automatic request_t aimed_request(input int desc, input int index);
    logic [35:0] partial;
    int high;
    int morton;
    request_t r;
    footprint_t f;
    aim_count++;
    high = (aim_count * 173 + 37) & 32'h3ff;
    partial = (36'(desc_table[desc].base) << 16) | (36'(high) << 8);
    morton = (high << 8) | int'(8'(index) ^ address_fold(partial));
    r = block_request(desc, morton, 15);
    f = current_footprint(r);
    if (f.blocks != 3'd1 || int'(cache_index(f.block[0])) != index) begin
      fail($sformatf("bench error: request aimed at set index %02h reaches %0d blocks, the first at index %02h",
                     index, f.blocks, cache_index(f.block[0])));
    end
    return r;
  endfunction

  // the texels r asks for, read from another block, as a fill into the wrong line would return them
  function automatic logic [255:0] texels_in_block(input request_t r, input logic [35:0] block);
    descriptor_t d;
    footprint_t f;
    logic [255:0] texels;
    int m;
    d = desc_table[r.desc];
    f = current_footprint(r);
    m = mip_level(r, d);
    texels = '0;
    for (int s = 0; s < 4; s++) begin
      int x;
      int y;
      bit outside;
      if (!f.access[s]) continue;
      wrap_axis(first_texel(r.u) + (s & 1), level_width_log2(d, m), d.wrap_u, x, outside);
      wrap_axis(first_texel(r.v) + (s >> 1), level_height_log2(d, m), d.wrap_v, y, outside);
      texels[64*s +: 64] = texel_value(d, block, x, y);
    end
    return texels;
  endfunction

  function automatic logic [35:0] block_of(input request_t r);
    footprint_t f;
    f = current_footprint(r);
    return f.block[0];
  endfunction

  function automatic request_t empty_request();
    return texel_request(0, random_below(seed, 4096), random_below(seed, 4096), 0, 0, 0, 0);
  endfunction

  task automatic wait_bank_misses(input int bank, input int target);
    int waited;
    waited = 0;
    while (u_l2.bank_misses[bank] < target) begin
      @(negedge clk);
      waited++;
      if (waited == 2000) begin
        fail($sformatf("bank %0d sent %0d misses in 2000 cycles, %0d expected", bank, u_l2.bank_misses[bank], target));
        return;
      end
    end
  endtask

  // BP-1: a lookup whose tag read meets the allocation of the same block
  task automatic case_bp1(input int bank);
    logic [35:0] blocks [$];
    int misses_before;
    int returns_before;
    int pairs;
    int once;
    misses_before = u_l2.bank_misses[bank];
    returns_before = returns;
    pairs = 0;
    u_l2.hold_new = 1'b1;
    for (int gap = 0; gap <= 4; gap++) begin
      for (int filler = 0; filler < 2; filler++) begin
        request_t r;
        if (gap == 0 && filler == 1) continue;
        r = aimed_request(0, fresh_index(bank));
        blocks.push_back(block_of(r));
        push(r);
        if (filler == 0) begin
          push_after(refresh(r), gap);
        end else begin
          for (int k = 0; k < gap; k++) push(empty_request());
          push(refresh(r));
        end
        wait_requests_taken();
        wait_edges(24);
        pairs++;
      end
    end
    if (u_l2.held_count() != pairs) begin
      fail($sformatf("BP-1: %0d misses held for %0d blocks", u_l2.held_count(), pairs));
    end
    u_l2.release_all();
    u_l2.hold_new = 1'b0;
    drain();
    once = 0;
    foreach (blocks[i]) begin
      if (u_l2.misses_of(blocks[i]) == 1) begin
        once++;
      end else begin
        fail($sformatf("BP-1: block %09h sent %0d miss requests for two lookups in flight, expected 1",
                       blocks[i], u_l2.misses_of(blocks[i])));
      end
    end
    $display("case BP-1: bank %0d, %0d lookup pairs of one block (0 to 4 idle cycles or empty passes between), fills held: %0d misses sent, %0d blocks missed exactly once, %0d returns checked",
             bank, pairs, u_l2.bank_misses[bank] - misses_before, once, returns - returns_before);
  endtask

  // BP-2: hits move the replacement order back onto a way whose fill is pending, then a second miss
  task automatic case_bp2(input int bank);
    int index;
    request_t resident [4];
    request_t first;
    request_t second;
    int set_before;
    int returns_before;
    int resident_misses;
    int first_misses;
    int second_misses;
    index = fresh_index(bank);
    for (int t = 0; t < 4; t++) begin
      resident[t] = aimed_request(0, index);
      push(resident[t]);
    end
    first = aimed_request(0, index);
    second = aimed_request(0, index);
    drain();

    set_before = u_l2.index_misses[index];
    returns_before = returns;
    resident_misses = 0;
    for (int t = 1; t < 4; t++) resident_misses -= u_l2.misses_of(block_of(resident[t]));
    u_l2.hold_new = 1'b1;
    push(first);
    push(refresh(first));
    push(refresh(first));
    for (int t = 1; t < 4; t++) push(refresh(resident[t]));
    push(second);
    push(refresh(second));
    push(refresh(first));
    push(refresh(second));
    wait_requests_taken();
    wait_edges(40);
    for (int t = 1; t < 4; t++) resident_misses += u_l2.misses_of(block_of(resident[t]));
    first_misses = u_l2.misses_of(block_of(first));
    second_misses = u_l2.misses_of(block_of(second));
    if (first_misses < 1 || second_misses < 1) begin
      fail($sformatf("BP-2: with free miss entries and the first fill held, misses sent for the first block %0d, for the second %0d",
                     first_misses, second_misses));
    end
    if (returns != returns_before) begin
      fail($sformatf("BP-2: %0d footprints returned while the first miss, at their head, was unanswered", returns - returns_before));
    end

    // the second fill returns first, so its line waits behind the first one's
    u_l2.release_block(block_of(second));
    wait_edges(30);
    if (returns != returns_before) begin
      fail($sformatf("BP-2: %0d footprints returned before the first miss was answered", returns - returns_before));
    end
    u_l2.release_all();
    u_l2.hold_new = 1'b0;
    drain();
    $display("case BP-2: set index %02h, 4 blocks resident, first miss held, 2 secondary hits, 3 hits on the other ways (%0d missed), second miss sent before the first fill (%0d misses of the first block, %0d of the second, %0d in the set), second fill released first, %0d returns checked in order",
             index, resident_misses, first_misses, second_misses, u_l2.index_misses[index] - set_before, returns - returns_before);
  endtask

  // BP-3: every miss entry busy, a miss held in the tag pipeline and the last allocated block right behind it
  task automatic case_bp3(input int bank, input bit same_set);
    request_t last;
    request_t waiting;
    int misses_before;
    int returns_before;
    int busy;
    string place;
    if (same_set) place = "the same";
    else place = "another";
    misses_before = u_l2.bank_misses[bank];
    returns_before = returns;
    u_l2.hold_new = 1'b1;
    for (int k = 0; k < MISS_ENTRIES - 1; k++) push(aimed_request(0, fresh_index(bank)));
    wait_requests_taken();
    wait_bank_misses(bank, misses_before + MISS_ENTRIES - 1);
    wait_edges(10);

    last = aimed_request(0, fresh_index(bank));
    waiting = aimed_request(0, same_set ? int'(cache_index(block_of(last))) : fresh_index(bank));
    push(last);
    push(waiting);
    push(refresh(last));
    push_after(refresh(last), 1);
    push(refresh(waiting));
    wait_requests_taken();
    wait_bank_misses(bank, misses_before + MISS_ENTRIES);
    wait_edges(60);
    busy = u_l2.busy_in_bank(bank);
    if (u_l2.bank_misses[bank] != misses_before + MISS_ENTRIES || busy != MISS_ENTRIES) begin
      fail($sformatf("BP-3: bank %0d sent %0d misses (%0d unanswered) with every fill held, the specification's %0d miss entries allow %0d",
                     bank, u_l2.bank_misses[bank] - misses_before, busy, MISS_ENTRIES, MISS_ENTRIES));
    end
    u_l2.release_all();
    u_l2.hold_new = 1'b0;
    drain();
    if (u_l2.misses_of(block_of(last)) != 1 || u_l2.misses_of(block_of(waiting)) != 1) begin
      fail($sformatf("BP-3: block %09h (last allocation) sent %0d miss requests and block %09h (held miss) %0d, expected 1 each",
                     block_of(last), u_l2.misses_of(block_of(last)), block_of(waiting), u_l2.misses_of(block_of(waiting))));
    end
    $display("case BP-3: bank %0d, %0d miss entries busy with fills held, held miss in %s set, 2 lookups of the last allocated block behind it: %0d misses sent, %0d for that block, %0d returns checked",
             bank, busy, place, u_l2.bank_misses[bank] - misses_before,
             u_l2.misses_of(block_of(last)), returns - returns_before);
  endtask

  // miss requests of a block since the start of a case
  function automatic int misses_since(input request_t r);
    logic [35:0] block;
    block = block_of(r);
    return u_l2.misses_of(block) - (case_misses.exists(block) ? case_misses[block] : 0);
  endfunction

  function automatic void note_misses(input request_t r);
    case_misses[block_of(r)] = u_l2.misses_of(block_of(r));
  endfunction

  // RP-1: every set of every bank holds four blocks after an invalidate
  task automatic case_rp1();
    request_t blocks [256][4];
    request_t again [$];
    int misses_before;
    int returns_before;
    int missed_again;
    int wrong_fill;
    misses_before = u_l2.misses;
    returns_before = returns;
    case_misses.delete();
    write_register(10'h100, 64'h1);
    for (int index = 0; index < 256; index++) begin
      for (int t = 0; t < 4; t++) begin
        blocks[index][t] = aimed_request(0, index);
        note_misses(blocks[index][t]);
      end
    end

    // half the sets take their four blocks back to back, the other half one block per round
    for (int index = 0; index < 256; index++) begin
      if (index[3]) continue;
      for (int t = 0; t < 4; t++) push(blocks[index][t]);
    end
    drain();
    for (int t = 0; t < 4; t++) begin
      for (int index = 0; index < 256; index++) begin
        if (index[3]) push(blocks[index][t]);
      end
      drain();
    end

    for (int index = 0; index < 256; index++) begin
      for (int t = 0; t < 4; t++) again.push_back(blocks[index][t]);
    end
    for (int i = again.size() - 1; i > 0; i--) begin
      int j;
      request_t keep;
      j = random_below(seed, i + 1);
      keep = again[i];
      again[i] = again[j];
      again[j] = keep;
    end
    foreach (again[i]) push(refresh(again[i]));
    drain();

    missed_again = 0;
    wrong_fill = 0;
    for (int index = 0; index < 256; index++) begin
      for (int t = 0; t < 4; t++) begin
        int count;
        count = misses_since(blocks[index][t]);
        if (count == 2) missed_again++;
        if (count != 1) begin
          wrong_fill++;
          if (wrong_fill == 1) begin
            fail($sformatf("RP-1: block %09h, one of four in set index %02h since the invalidate, sent %0d miss requests, expected 1",
                           block_of(blocks[index][t]), index, count));
          end
        end
      end
    end
    $display("case RP-1: 256 set indexes (every set of every bank) with 4 blocks each after an invalidate, half back to back, half one per round, 1024 lookups again in random order: %0d misses, %0d blocks missed again, %0d blocks without exactly 1 miss, %0d returns checked",
             u_l2.misses - misses_before, missed_again, wrong_fill, returns - returns_before);
  endtask

  // RP-2: a miss never evicts the block of the set's latest lookup, in every set of every bank
  task automatic case_rp2();
    request_t blocks [256][7];
    int touched [256];
    int misses_before;
    int returns_before;
    int lost_touched;
    int lost_latest;
    int wrong;
    misses_before = u_l2.misses;
    returns_before = returns;
    case_misses.delete();
    write_register(10'h100, 64'h1);

    // blocks 0 to 3 fill the set, 4 to 6 are the fifth, sixth and seventh
    for (int index = 0; index < 256; index++) begin
      touched[index] = (index >> 2) % 4;
      for (int t = 0; t < 7; t++) begin
        blocks[index][t] = aimed_request(0, index);
        note_misses(blocks[index][t]);
      end
    end
    for (int t = 0; t < 4; t++) begin
      for (int index = 0; index < 256; index++) push(blocks[index][t]);
    end
    drain();

    // one resident block looked up, then the fifth block, drained between or right behind it
    for (int index = 0; index < 256; index++) begin
      if (!index[4]) push(refresh(blocks[index][touched[index]]));
    end
    drain();
    for (int index = 0; index < 256; index++) begin
      if (index[4]) push(refresh(blocks[index][touched[index]]));
      push(blocks[index][4]);
    end
    drain();
    for (int index = 0; index < 256; index++) push(refresh(blocks[index][touched[index]]));
    drain();

    // two misses in a row, the first must survive the second
    for (int index = 0; index < 256; index++) push(blocks[index][5]);
    drain();
    for (int index = 0; index < 256; index++) push(blocks[index][6]);
    drain();
    for (int index = 0; index < 256; index++) push(refresh(blocks[index][5]));
    drain();

    lost_touched = 0;
    lost_latest = 0;
    wrong = 0;
    for (int index = 0; index < 256; index++) begin
      int touched_misses;
      int latest_misses;
      touched_misses = misses_since(blocks[index][touched[index]]);
      latest_misses = misses_since(blocks[index][5]);
      if (touched_misses != 1) lost_touched++;
      if (latest_misses != 1) lost_latest++;
      for (int t = 4; t < 7; t++) begin
        if (misses_since(blocks[index][t]) != 1) wrong++;
      end
      if ((touched_misses != 1 || latest_misses != 1) && lost_touched + lost_latest <= 2) begin
        fail($sformatf("RP-2: set index %02h: block %0d of four, looked up last before a fifth block missed, sent %0d miss requests; a sixth block, missed just before a seventh, sent %0d; expected 1 each",
                       index, touched[index], touched_misses, latest_misses));
      end
    end
    if (wrong != 0) fail($sformatf("RP-2: %0d of 768 new blocks did not send exactly 1 miss request", wrong));
    $display("case RP-2: 256 set indexes (every set of every bank), each block 0 to 3 looked up in 64 of them before a fifth block missed (128 drained between, 128 back to back), then a sixth and a seventh block missed in a row: %0d misses, %0d looked-up blocks and %0d sixth blocks missed again, %0d returns checked",
             u_l2.misses - misses_before, lost_touched, lost_latest, returns - returns_before);
  endtask

  // RP-3: four sets with one history lose one block between them to a fifth block, whatever way it takes
  task automatic case_rp3();
    request_t blocks [256][5];
    int lost_in_group [64];
    int returns_before;
    int misses_before;
    int groups_wrong;
    int lost_total;
    misses_before = u_l2.misses;
    returns_before = returns;
    case_misses.delete();
    write_register(10'h100, 64'h1);
    for (int index = 0; index < 256; index++) begin
      for (int t = 0; t < 5; t++) begin
        blocks[index][t] = aimed_request(0, index);
        note_misses(blocks[index][t]);
      end
    end
    for (int t = 0; t < 4; t++) begin
      for (int index = 0; index < 256; index++) push(blocks[index][t]);
    end
    drain();

    // groups of four sets (index bits 7:6), the same lookups in each, block 0 to 3 or none looked up before the fifth
    for (int index = 0; index < 256; index++) begin
      int touched;
      touched = (index % 64) % 5;
      if (touched < 4) push(refresh(blocks[index][touched]));
    end
    drain();
    for (int index = 0; index < 256; index++) push(blocks[index][4]);
    drain();

    // each set of a group looks up a different one of its first four blocks
    for (int index = 0; index < 256; index++) push(refresh(blocks[index][index / 64]));
    drain();
    for (int group = 0; group < 64; group++) lost_in_group[group] = 0;
    for (int index = 0; index < 256; index++) begin
      if (misses_since(blocks[index][index / 64]) != 1) lost_in_group[index % 64]++;
    end
    groups_wrong = 0;
    lost_total = 0;
    for (int group = 0; group < 64; group++) begin
      lost_total += lost_in_group[group];
      if (lost_in_group[group] != 1) begin
        groups_wrong++;
        if (groups_wrong == 1) begin
          fail($sformatf("RP-3: sets %02h, %02h, %02h and %02h, with one history, looked up blocks 0 to 3 after a fifth block missed: %0d of them missed, expected exactly 1",
                         group, group + 64, group + 128, group + 192, lost_in_group[group]));
        end
      end
    end
    $display("case RP-3: 64 groups of 4 set indexes with one history each (4 blocks, one or none looked up, a fifth block), each set probing a different block: %0d blocks lost in all, %0d groups without exactly 1, %0d misses, %0d returns checked",
             lost_total, groups_wrong, u_l2.misses - misses_before, returns - returns_before);
  endtask

  // RR-1: misses of all four banks waiting at a stalled miss port leave in round-robin order
  task automatic case_rr1();
    int first;
    int waited;
    int out_of_turn;
    string order;
    write_register(10'h100, 64'h1);
    u_l2.ready_percent = 0;
    for (int k = 0; k < 6; k++) begin
      for (int bank = 0; bank < 4; bank++) push(aimed_request(0, fresh_index(bank)));
    end
    wait_requests_taken();
    wait_edges(60);
    first = u_l2.taken_banks.size();
    u_l2.ready_percent = 50;
    waited = 0;
    while (u_l2.taken_banks.size() < first + 24 && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    u_l2.ready_percent = 100;
    out_of_turn = 0;
    order = "";
    for (int i = first; i < u_l2.taken_banks.size(); i++) begin
      order = {order, $sformatf("%0d", u_l2.taken_banks[i])};
      if (i > first && u_l2.taken_banks[i] != (u_l2.taken_banks[i - 1] + 1) % 4) out_of_turn++;
    end
    if (u_l2.taken_banks.size() != first + 24 || out_of_turn != 0) begin
      fail($sformatf("RR-1: 6 misses waiting in each bank, miss_ready at random: banks of the %0d misses taken %s, %0d out of round-robin turn",
                     u_l2.taken_banks.size() - first, order, out_of_turn));
    end
    drain();
    $display("case RR-1: 6 misses held in each bank behind a stopped miss port, then miss_ready at 50%%: banks in order %s, %0d out of turn",
             order, out_of_turn);
  endtask

  // C2: a lookup of an evicted block right behind a lookup that waits for a free miss entry. B reads
  // another texture than C, so a held B that took C's descriptor would send a wrong miss_desc.
  task automatic case_c2(input int bank, input bit same_set, input int other_desc);
    int index;
    request_t y;
    request_t w [3];
    request_t x;
    request_t b;
    request_t c;
    request_t fillers [$];
    int misses_before;
    int returns_before;
    int case_misses_before;
    int checks_before;
    int checks;
    int busy;
    string place;
    string verdict;
    index = fresh_index(bank);
    y = aimed_request(0, index);
    for (int t = 0; t < 3; t++) w[t] = aimed_request(0, index);
    x = aimed_request(0, index);
    b = aimed_request(other_desc, same_set ? index : fresh_index(bank));
    c = refresh(y);
    for (int k = 0; k < MISS_ENTRIES - 1; k++) fillers.push_back(aimed_request(0, fresh_index(bank)));
    place = "another set";
    if (same_set) place = "the same set";

    // every miss of the case has one lookup that can send it
    case_misses_before = u_l2.misses;
    checks_before = u_l2.desc_checks;
    u_l2.expect_desc(block_of(y), y.desc);
    for (int t = 0; t < 3; t++) u_l2.expect_desc(block_of(w[t]), w[t].desc);
    u_l2.expect_desc(block_of(x), x.desc);
    u_l2.expect_desc(block_of(b), b.desc);
    foreach (fillers[k]) u_l2.expect_desc(block_of(fillers[k]), fillers[k].desc);

    // Y takes way 0 of the empty set, the other blocks ways 1 to 3
    push(y);
    drain();
    for (int t = 0; t < 3; t++) push(w[t]);
    drain();
    note_misses(y);
    note_misses(x);
    note_misses(b);

    // every miss entry but one busy with held fills
    misses_before = u_l2.bank_misses[bank];
    returns_before = returns;
    u_l2.hold_new = 1'b1;
    foreach (fillers[k]) push(fillers[k]);
    wait_requests_taken();
    wait_bank_misses(bank, misses_before + MISS_ENTRIES - 1);
    wait_edges(10);

    // ways 1 to 3 used after way 0, so X evicts Y; B and C follow X with no gap
    for (int t = 0; t < 3; t++) push(refresh(w[t]));
    push(x);
    push(b);
    push(c);
    wait_requests_taken();
    wait_bank_misses(bank, misses_before + MISS_ENTRIES);
    wait_edges(60);
    busy = u_l2.busy_in_bank(bank);
    if (u_l2.bank_misses[bank] != misses_before + MISS_ENTRIES || busy != MISS_ENTRIES || misses_since(x) != 1) begin
      fail($sformatf("C2: bank %0d sent %0d misses (%0d unanswered, %0d for X) with every fill held, expected %0d with X's the last",
                     bank, u_l2.bank_misses[bank] - misses_before, busy, misses_since(x), MISS_ENTRIES));
    end
    if (returns != returns_before) begin
      fail($sformatf("C2: %0d footprints returned while the oldest miss was held", returns - returns_before));
    end
    u_l2.release_all();
    u_l2.hold_new = 1'b0;
    drain();
    verdict = texel_verdict(c, footprint_texels(current_footprint(c)), texels_in_block(c, block_of(x)),
                            "X's block");
    if (misses_since(y) != 1 || misses_since(x) != 1 || misses_since(b) != 1 || verdict != "right") begin
      fail($sformatf("C2: Y (evicted by X) sent %0d miss requests, X %0d, B %0d, expected 1 each; the lookup of Y returned %s",
                     misses_since(y), misses_since(x), misses_since(b), verdict));
    end

    // B's block must be reached through its own descriptor alone
    if (u_l2.block_descs[block_of(b)] != 128'd1 << other_desc) begin
      fail($sformatf("bench error: C2: B's block %09h is touched by descriptors %032h, expected %0d alone",
                     block_of(b), u_l2.block_descs[block_of(b)], other_desc));
    end
    checks = u_l2.desc_checks - checks_before;
    if (checks != u_l2.misses - case_misses_before) begin
      fail($sformatf("C2: %0d of the case's %0d misses were compared with their lookup's descriptor",
                     checks, u_l2.misses - case_misses_before));
    end
    u_l2.forget_descs();
    $display("case C2: bank %0d, set index %02h, Y in way 0 and ways 1 to 3 used after it, %0d miss entries busy, X takes the last entry and evicts Y, B (descriptor %0d) in %s waits for an entry, C looks up Y (descriptor %0d) right behind B: misses Y %0d X %0d B %0d, C returned %s, miss_desc exact on %0d misses, %0d returns checked",
             bank, index, MISS_ENTRIES - 1, other_desc, place, c.desc, misses_since(y), misses_since(x), misses_since(b),
             verdict == "right" ? "Y's texels" : verdict, checks,
             returns - returns_before);
  endtask

  // misses, secondary hits, full miss entries, one set, evictions
  task automatic test_miss();
    int morton [8];
    int index0;
    int count;
    bit used [logic [35:0]];
    request_t first [$];
    set_descriptor(0, make_descriptor(KIND_2D, 0, 12, 12, WRAP_REPEAT, WRAP_REPEAT, 0, 0, 0, 20'h10000));
    set_descriptor(1, make_descriptor(KIND_2D, 3, 10, 10, WRAP_REPEAT, WRAP_MIRROR, 2, 0, 0, 20'h20000));

    // copies of descriptor 0 over other memory, with indexes that differ from 0 and from each other in every bit
    set_descriptor(42, make_descriptor(KIND_2D, 0, 12, 12, WRAP_REPEAT, WRAP_REPEAT, 0, 0, 0, 20'h18000));
    set_descriptor(85, make_descriptor(KIND_2D, 0, 12, 12, WRAP_REPEAT, WRAP_REPEAT, 0, 0, 0, 20'h1c000));

    // model counterexamples in a cold cache, each in its own bank
    u_l2.delay_min = 2;
    u_l2.delay_max = 12;
    if (want("bp1")) case_bp1(0);
    if (want("bp2")) case_bp2(1);
    if (want("bp3")) begin
      case_bp3(2, 1'b1);
      case_bp3(3, 1'b0);
    end
    if (want("c2")) begin
      case_c2(1, 1'b0, 85);
      case_c2(0, 1'b1, 42);
      case_c2(3, 1'b0, 42);
      case_c2(2, 1'b1, 85);
    end

    // replacement rule, each case from an invalidate
    if (want("rp1")) case_rp1();
    if (want("rp2")) case_rp2();
    if (want("rp3")) case_rp3();
    if (want("rr1")) case_rr1();
    if (case_only != "") return;

    // secondary hits on blocks in flight
    u_l2.delay_min = 40;
    u_l2.delay_max = 100;
    for (int i = 0; i < 30; i++) begin
      int m;
      m = random_below(seed, 1 << 18);
      for (int k = 0; k < 3; k++) begin
        request_t r;
        r = block_request(0, m, random_mask());
        if (k == 0) first.push_back(r);
        push(r);
      end
    end
    drain();

    // one bank takes every miss entry, hits wait behind it
    u_l2.delay_min = 120;
    u_l2.delay_max = 180;
    count = 0;
    while (count < 40) begin
      request_t r;
      footprint_t f;
      r = block_request(0, random_below(seed, 1 << 18), 1);
      f = current_footprint(r);
      if (bank_of(f.block[0]) != 0 || used.exists(f.block[0])) continue;
      used[f.block[0]] = 1'b1;
      push(r);
      count++;
    end
    for (int i = 0; i < 16; i++) push(refresh(first[random_below(seed, first.size())]));
    drain();

    // one set around allocations and evictions
    u_l2.delay_min = 3;
    u_l2.delay_max = 15;
    index0 = random_below(seed, 256);
    for (int t = 0; t < 8; t++) begin
      int high;
      logic [35:0] partial;
      high = (t * 97 + random_below(seed, 64) * 8 + 5) & 10'h3ff;
      partial = (36'(20'h10000) << 16) | (36'(high) << 8);
      morton[t] = (high << 8) | int'(8'(index0) ^ address_fold(partial));
    end
    for (int t = 0; t < 8; t++) push(block_request(0, morton[t], random_mask()));
    for (int t = 0; t < 8; t++) begin
      push(block_request(0, morton[t], random_mask()));
      push(block_request(0, morton[t], random_mask()));
    end
    for (int i = 0; i < 48; i++) push(block_request(0, morton[random_below(seed, 8)], random_mask()));
    drain();

    // random traffic beyond the capacity
    u_l2.delay_min = 2;
    u_l2.delay_max = 40;
    u_l2.ready_percent = 70;
    for (int i = 0; i < 300; i++) begin
      if (random_percent(seed, 70)) begin
        push(block_request(0, random_below(seed, 1 << 12) | (random_below(seed, 4) << 16), random_mask()));
      end else begin
        push(random_request(1, 0));
      end
    end
    drain();
    if (u_l2.max_busy_bank < 4) fail($sformatf("bench error: at most %0d miss entries of one bank were busy", u_l2.max_busy_bank));
  endtask

  // bank conflicts and texels sharing a block
  task automatic test_conflict();
    request_t list [$];
    int boundary [3];
    boundary[0] = 15;
    boundary[1] = 31;
    boundary[2] = 47;
    set_descriptor(0, make_descriptor(KIND_2D, 0, 9, 9, WRAP_REPEAT, WRAP_REPEAT, 0, 0, 0, 20'h30000));
    set_descriptor(1, make_descriptor(KIND_2D, 2, 8, 8, WRAP_REPEAT, WRAP_REPEAT, 0, 0, 0, 20'h31000));
    set_descriptor(2, make_descriptor(KIND_2D, 1, 9, 8, WRAP_REPEAT, WRAP_REPEAT, 0, 0, 0, 20'h32000));
    set_descriptor(3, make_descriptor(KIND_2D, 3, 8, 7, WRAP_REPEAT, WRAP_REPEAT, 0, 0, 0, 20'h33000));
    u_l2.delay_min = 4;
    u_l2.delay_max = 40;
    for (int i = 0; i < 120; i++) begin
      int desc;
      int tw;
      int th;
      int bx;
      int by;
      int x;
      int y;
      int mask;
      int shape;
      descriptor_t d;
      desc = random_below(seed, 4);
      d = desc_table[desc];
      tw = 1 << tile_width_log2(d.size);
      th = 1 << tile_height_log2(d.size);
      bx = boundary[random_below(seed, 3)];
      by = boundary[random_below(seed, 3)];
      shape = random_below(seed, 6);
      mask = 15;
      case (shape)
        0: begin
          x = (bx + 1) * tw - 1;
          y = (by + 1) * th - 1;
          mask = random_range(seed, 1, 15);
        end
        1: begin
          x = (bx + 1) * tw - 1;
          y = by * th + random_below(seed, th - 1);
        end
        2: begin
          x = bx * tw + random_below(seed, tw - 1);
          y = (by + 1) * th - 1;
        end
        3: begin
          x = (bx + 1) * tw - 1;
          y = 2 * th - 1;
        end
        4: begin
          x = random_below(seed, 64) * tw + random_below(seed, tw - 1);
          y = random_below(seed, 64) * th + random_below(seed, th - 1);
        end
        default: begin
          x = random_below(seed, 64 * tw);
          y = random_below(seed, 64 * th);
          mask = random_mask();
        end
      endcase
      list.push_back(texel_request(desc, x, y, 0, 0, 0, mask));
    end
    foreach (list[i]) push(list[i]);
    for (int i = 0; i < 120; i++) push(refresh(list[random_below(seed, list.size())]));
    drain();
    if (passes_count[2] == 0 || passes_count[3] == 0 || passes_count[4] == 0) begin
      fail("bench error: the conflict run missed footprints of two, three or four passes");
    end
  endtask

  // wrap modes, sizes, mips, layers, negative and extreme coordinates
  task automatic test_wrap();
    logic [24:0] extreme [6];
    set_border(10, random_next(seed));
    set_border(11, random_next(seed));
    set_border(12, random_next(seed));
    set_descriptor(0, make_descriptor(KIND_2D, 0, 4, 3, WRAP_REPEAT, WRAP_MIRROR, 2, 0, 10, 20'h50000));
    set_descriptor(1, make_descriptor(KIND_2D, 1, 3, 4, WRAP_MIRROR, WRAP_EDGE, 1, 0, 10, 20'h51000));
    set_descriptor(2, make_descriptor(KIND_2D, 2, 5, 2, WRAP_EDGE, WRAP_BORDER, 3, 0, 11, 20'h52000));
    set_descriptor(3, make_descriptor(KIND_2D, 3, 2, 5, WRAP_BORDER, WRAP_REPEAT, 2, 0, 11, 20'h53000));
    set_descriptor(4, make_descriptor(KIND_ARRAY, 0, 3, 3, WRAP_MIRROR, WRAP_BORDER, 1, 3, 12, 20'h54000));
    set_descriptor(5, make_descriptor(KIND_ARRAY, 1, 4, 2, WRAP_BORDER, WRAP_MIRROR, 2, 5, 12, 20'h55000));
    set_descriptor(6, make_descriptor(KIND_ARRAY, 2, 2, 2, WRAP_EDGE, WRAP_REPEAT, 1, 0, 10, 20'h56000));
    set_descriptor(7, make_descriptor(KIND_ARRAY, 3, 6, 3, WRAP_REPEAT, WRAP_EDGE, 4, 2, 11, 20'h57000));
    u_l2.delay_min = 2;
    u_l2.delay_max = 30;
    for (int i = 0; i < 420; i++) push(random_request(random_below(seed, 8), 8));
    extreme[0] = 25'h1000000;
    extreme[1] = 25'h0ffffff;
    extreme[2] = 25'h1ffffff;
    extreme[3] = 25'h0000000;
    extreme[4] = 25'h000007f;
    extreme[5] = 25'h0000080;
    for (int i = 0; i < 48; i++) begin
      request_t r;
      r = random_request(random_below(seed, 8), 0);
      r.u = extreme[random_below(seed, 6)];
      if (random_percent(seed, 50)) r.v = extreme[random_below(seed, 6)];
      push(r);
    end
    drain();
  endtask

  // cube faces, seams and corners
  task automatic test_cube();
    set_descriptor(0, make_descriptor(KIND_CUBE, 0, 3, 1, WRAP_BORDER, WRAP_BORDER, 0, 0, 5, 20'h60000));
    set_descriptor(1, make_descriptor(KIND_CUBE, 2, 2, 6, WRAP_MIRROR, WRAP_REPEAT, 2, 0, 5, 20'h61000));
    set_descriptor(2, make_descriptor(KIND_CUBE, 3, 4, 0, WRAP_EDGE, WRAP_BORDER, 1, 0, 5, 20'h62000));
    set_descriptor(3, make_descriptor(KIND_CUBE_ARRAY, 1, 3, 3, WRAP_REPEAT, WRAP_REPEAT, 1, 2, 5, 20'h63000));
    set_descriptor(4, make_descriptor(KIND_CUBE, 0, 0, 2, WRAP_BORDER, WRAP_EDGE, 0, 0, 5, 20'h64000));
    u_l2.delay_min = 2;
    u_l2.delay_max = 30;
    for (int desc = 0; desc < 5; desc++) begin
      for (int face = 0; face < 8; face++) begin
        int mip;
        int n;
        int position [5];
        mip = random_range(seed, 0, int'(desc_table[desc].last_mip) + 1);
        n = 1 << level_texels_log2(desc, mip, 1'b0);
        position[0] = -1;
        position[1] = 0;
        position[2] = n / 2;
        position[3] = n - 1;
        position[4] = n;
        for (int i = 0; i < 5; i++) begin
          for (int j = 0; j < 5; j++) begin
            int x;
            int y;
            x = position[i];
            y = position[j];
            if (random_percent(seed, 10)) x = x < 0 ? -7 : x + 5;
            push(texel_request(desc, x, y, mip, random_range(seed, 0, 4), face, random_percent(seed, 85) ? 15 : random_below(seed, 16)));
          end
        end
      end
    end
    drain();
    if (seam_edges_seen != 24'hffffff) fail($sformatf("bench error: seam edges reached %06h", seam_edges_seen));
  endtask

  // C3: a border write against footprints that wait behind a held miss
  task automatic case_c3();
    descriptor_t d;
    logic [63:0] old_color;
    logic [63:0] new_color;
    logic [63:0] last_color;
    int pairs [$];
    int x0;
    request_t f;
    request_t r;
    request_t g;
    request_t f_after;
    request_t r_after;
    request_t stream [$];
    int completed_before;
    int misses_before;
    int returns_before;
    bit acknowledged_early;
    bit g_waited;
    int stream_old;
    int stream_new;
    string f_verdict;
    string r_verdict;
    string g_verdict;
    string after_verdict;
    string held_text;
    string acknowledged_text;
    returns_before = returns;
    old_color = random_next(seed);
    new_color = old_color ^ {32'h0, 32'(random_next(seed)) | 32'h1};
    last_color = new_color ^ 64'h0000_0000_8000_0001;
    set_border(40, old_color);
    d = make_descriptor(KIND_2D, 2, 8, 8, WRAP_REPEAT, WRAP_BORDER, 0, 0, 40, 20'h7c000);
    set_descriptor(10, d);

    // footprints with slots 0 and 1 above the texture and slots 2 and 3 in two blocks of one bank
    for (int bx = 0; bx < 63; bx++) begin
      footprint_t fp;
      fp = footprint(make_request(4 * bx + 3, -1, 10, 0, 0, 0, 15, 0), d, old_color);
      if (fp.passes == 3'd2 && fp.border == 4'b0011) pairs.push_back(4 * bx + 3);
    end
    if (pairs.size() < 3) begin
      fail($sformatf("bench error: C3 found %0d two-pass footprints with border texels", pairs.size()));
      return;
    end
    x0 = pairs[0];

    // F's first block cached, its second block missed and held; R hits and waits behind F
    push(texel_request(10, x0, 0, 0, 0, 0, 1));
    drain();
    f = texel_request(10, x0, -1, 0, 0, 0, 15);
    r = texel_request(10, x0 - 2, -1, 0, 0, 0, 15);
    g = refresh(r);
    misses_before = u_l2.misses;
    u_l2.hold_new = 1'b1;
    push(f);
    push(r);
    wait_requests_taken();
    wait_misses(misses_before + 1, 500);
    wait_edges(40);

    // the write must wait for F's last pass and for R
    completed_before = ring_completed;
    acknowledged_early = 1'b0;
    g_waited = 1'b0;
    fork
      set_border(40, new_color);
      begin
        wait_edges(100);
        push(g);
        wait_edges(60);
        acknowledged_early = ring_completed != completed_before;
        g_waited = req_queue.size() > 0;
        u_l2.release_all();
        u_l2.hold_new = 1'b0;
      end
    join
    if (acknowledged_early) begin
      fail("C3: the border write was acknowledged while a footprint accepted before it still waited for its last pass");
    end
    held_text = "held back";
    if (!g_waited) held_text = "accepted";
    acknowledged_text = "not acknowledged";
    if (acknowledged_early) acknowledged_text = "acknowledged";
    if (!g_waited) fail("C3: a request offered after the border write was issued was accepted while a footprint accepted before the write still waited for its last pass");
    f_after = refresh(f);
    r_after = refresh(r);
    push(f_after);
    push(r_after);
    drain();
    f_verdict = texel_verdict(f, footprint_texels(footprint(f, d, old_color)), footprint_texels(footprint(f, d, new_color)),
                              "the new color");
    r_verdict = texel_verdict(r, footprint_texels(footprint(r, d, old_color)), footprint_texels(footprint(r, d, new_color)),
                              "the new color");
    g_verdict = texel_verdict(g, footprint_texels(footprint(g, d, new_color)), footprint_texels(footprint(g, d, old_color)),
                              "the old color");
    after_verdict = texel_verdict(f_after, footprint_texels(footprint(f_after, d, new_color)),
                                  footprint_texels(footprint(f_after, d, old_color)), "the old color");
    if (after_verdict == "right") begin
      after_verdict = texel_verdict(r_after, footprint_texels(footprint(r_after, d, new_color)),
                                    footprint_texels(footprint(r_after, d, old_color)), "the old color");
    end
    if (f_verdict != "right" || r_verdict != "right" || g_verdict != "right" || after_verdict != "right") begin
      fail($sformatf("C3: two-pass F accepted before the write returned %s, R %s (both must show the old color); G offered during the write returned %s, the requests after it %s (new color expected)",
                     f_verdict, r_verdict, g_verdict, after_verdict));
    end

    // two-pass border footprints streaming across a third write, never one color in one slot and another in the next
    for (int i = 0; i < 80; i++) begin
      request_t s;
      s = texel_request(10, pairs[random_below(seed, pairs.size())], -1, 0, 0, 0, 15);
      stream.push_back(s);
      push(s);
    end
    fork
      begin
        wait_edges(30);
        set_border(40, last_color);
      end
      drain();
    join
    drain();
    stream_old = 0;
    stream_new = 0;
    foreach (stream[i]) begin
      string v;
      v = texel_verdict(stream[i], footprint_texels(footprint(stream[i], d, new_color)),
                        footprint_texels(footprint(stream[i], d, last_color)), "new");
      if (v == "right") stream_old++;
      else if (v == "new") stream_new++;
    end
    if (stream_old + stream_new != stream.size() || stream_old == 0 || stream_new == 0) begin
      fail($sformatf("C3: of %0d two-pass border footprints around a border write %0d returned the color before it and %0d the one after it; both must appear and nothing else",
                     stream.size(), stream_old, stream_new));
    end
    $display("case C3: two-pass F (first pass a hit, second a held miss) and one-pass R with border texels accepted, border write issued: %s while they waited, a request offered meanwhile %s; F returned %s, R %s, the held request %s, requests after the write %s; %0d two-pass border footprints across another write: %0d before, %0d after, none mixed; %0d returns checked",
             acknowledged_text, held_text,
             f_verdict == "right" ? "the old color" : f_verdict,
             r_verdict == "right" ? "the old color" : r_verdict, g_verdict == "right" ? "the new color" : g_verdict,
             after_verdict == "right" ? "the new color" : after_verdict, stream.size(), stream_old, stream_new,
             returns - returns_before);
  endtask

  // border colors, all-border footprints, empty masks
  task automatic test_border();
    int index [5];
    index[0] = 3;
    index[1] = 127;
    index[2] = 64;
    index[3] = 0;
    index[4] = 99;
    if (case_only != "") begin
      if (want("c3")) case_c3();
      return;
    end
    for (int i = 0; i < 5; i++) set_border(index[i], random_next(seed));
    set_descriptor(0, make_descriptor(KIND_2D, 0, 3, 3, WRAP_BORDER, WRAP_BORDER, 0, 0, 3, 20'h70000));
    set_descriptor(1, make_descriptor(KIND_2D, 1, 4, 2, WRAP_BORDER, WRAP_BORDER, 1, 0, 127, 20'h71000));
    set_descriptor(2, make_descriptor(KIND_2D, 2, 2, 2, WRAP_BORDER, WRAP_EDGE, 0, 0, 64, 20'h72000));
    set_descriptor(3, make_descriptor(KIND_2D, 3, 3, 3, WRAP_REPEAT, WRAP_BORDER, 2, 0, 0, 20'h73000));
    set_descriptor(4, make_descriptor(KIND_ARRAY, 2, 2, 3, WRAP_BORDER, WRAP_BORDER, 0, 2, 99, 20'h74000));
    u_l2.delay_min = 10;
    u_l2.delay_max = 60;
    for (int i = 0; i < 300; i++) begin
      int desc;
      int sel;
      desc = random_below(seed, 5);
      sel = random_below(seed, 10);
      if (sel < 2) begin
        push(texel_request(desc, -5, -5, 0, 0, 0, 15));
      end else if (sel < 3) begin
        request_t r;
        r = random_request(desc, 4);
        r.mask = 4'd0;
        push(r);
      end else if (sel < 4) begin
        push(texel_request(desc, -1, random_range(seed, -1, 3), random_below(seed, 3), random_below(seed, 4), 0,
                           random_range(seed, 1, 15)));
      end else begin
        push(random_request(desc, 4));
      end
    end
    drain();
    case_c3();
  endtask

  // register ring: map, retries, hops, writes against a hit stream, invalidate, ring reset
  task automatic test_ring();
    request_t pairs [$];
    request_t edge_list [$];
    request_t fresh [$];
    int desc_writes;
    logic [9:0] register;
    logic [63:0] value;
    descriptor_t texture_a;
    descriptor_t texture_b;
    bit use_b;
    u_ring.foreign_percent = 40;
    u_ring.probe_percent = 30;

    // register map
    for (int i = 0; i < 5; i++) begin
      register = 10'(random_range(seed, 64, 127));
      write_register(register, random_next(seed));
      read_register(register);
      register = 10'h080 + 10'(random_range(seed, 64, 127));
      write_register(register, random_next(seed));
      read_register(register);
    end
    read_register(10'h100);
    read_register(10'h101);
    read_register(10'h17f);
    read_register(10'h200);
    read_register(10'h3fe);
    write_register(10'h155, random_next(seed));
    read_register(10'h155);
    write_register(10'h100, 64'hffff_fffe);
    read_register(10'h100);
    read_register(register);

    // descriptor and border writes against a hit stream
    texture_a = make_descriptor(KIND_2D, 2, 9, 9, WRAP_REPEAT, WRAP_REPEAT, 0, 0, 20, 20'h80000);
    texture_b = make_descriptor(KIND_2D, 2, 9, 9, WRAP_REPEAT, WRAP_REPEAT, 0, 0, 21, 20'h81000);
    set_border(20, random_next(seed));
    set_border(21, random_next(seed));
    set_descriptor(5, texture_a);
    set_descriptor(6, texture_a);
    set_descriptor(7, texture_b);
    set_descriptor(8, make_descriptor(KIND_2D, 1, 6, 6, WRAP_BORDER, WRAP_BORDER, 0, 0, 20, 20'h82000));
    for (int attempt = 0; attempt < 400 && pairs.size() < 20; attempt++) begin
      request_t r;
      r = corner_request(6, 0, 0);
      if (add_warm(r)) begin
        r.desc = 7'd7;
        if (add_warm(r)) pairs.push_back(r);
      end
    end
    for (int i = 0; i < 12; i++) begin
      request_t r;
      int x;
      int y;
      x = random_percent(seed, 50) ? (random_percent(seed, 50) ? -1 : 63) : random_range(seed, 0, 62);
      y = x >= 0 && x < 63 ? (random_percent(seed, 50) ? -1 : 63) : random_range(seed, -1, 63);
      r = texel_request(8, x, y, 0, 0, 0, 15);
      if (add_warm(r)) edge_list.push_back(r);
    end
    foreach (warm_list[i]) push(warm_list[i]);
    drain();

    count_ready_low = 1'b1;
    ready_low_cycles = 0;
    border_holds.delete();
    desc_writes = 0;
    for (int i = 0; i < 2200; i++) begin
      request_t r;
      int sel;
      sel = random_below(seed, 10);
      if (sel < 5) begin
        r = refresh(pairs[random_below(seed, pairs.size())]);
        r.desc = 7'd5;
      end else if (sel < 8 || edge_list.size() == 0) begin
        r = refresh(pairs[random_below(seed, pairs.size())]);
        r.desc = random_percent(seed, 50) ? 7'd6 : 7'd7;
      end else begin
        r = refresh(edge_list[random_below(seed, edge_list.size())]);
      end
      push(r);
    end
    use_b = 1'b0;
    for (int i = 0; i < 4; i++) begin
      wait_edges(100);
      use_b = !use_b;
      set_descriptor(5, use_b ? texture_b : texture_a);
      desc_writes++;
      wait_edges(60);
      set_border(20, random_next(seed));
    end
    if (req_queue.size() == 0) fail("bench error: the hit stream ended before the last register write");
    wait_requests_taken();
    count_ready_low = 1'b0;
    begin
      string holds;
      int shortest;
      holds = "";
      shortest = 1000000;
      foreach (border_holds[i]) begin
        holds = {holds, i == 0 ? "" : ",", $sformatf("%0d", border_holds[i])};
        if (border_holds[i] < shortest) shortest = border_holds[i];
      end
      $display("ring: %0d descriptor writes during the hit stream, req_ready low in %0d cycles; %0d border writes held req_ready low for %s cycles",
               desc_writes, ready_low_cycles, border_holds.size(), holds);
      if (ready_low_cycles != desc_writes) begin
        fail($sformatf("req_ready was low in %0d cycles of a hit stream with %0d descriptor writes", ready_low_cycles, desc_writes));
      end
      if (border_holds.size() != 4 || shortest < 1) begin
        fail($sformatf("%0d border writes in a hit stream held req_ready low for %s cycles, each must hold it until the footprints before it have popped",
                       border_holds.size(), holds));
      end
    end
    drain();

    // invalidate: every block misses again
    write_register(10'h100, 64'h1);
    foreach (warm_list[i]) push(refresh(warm_list[i]));
    drain();

    // invalidate with misses in flight
    u_l2.delay_min = 60;
    u_l2.delay_max = 100;
    for (int i = 0; i < 20; i++) begin
      request_t r;
      r = texel_request(7, random_below(seed, 512), random_below(seed, 512), 0, 0, 0, 15);
      fresh.push_back(r);
      push(r);
    end
    wait_edges(30);
    write_register(10'h100, 64'h3);
    foreach (fresh[i]) push(refresh(fresh[i]));
    drain();

    // ring reset with an access waiting for the first cycles after it
    u_l2.delay_min = 4;
    u_l2.delay_max = 30;
    u_ring.foreign_percent = 50;
    u_ring.resend_gap_max = 0;
    for (int i = 0; i < 150; i++) push(warm_pick());
    fork
      ring_reset_pulse(12);
      begin
        repeat (3) @(negedge ring_clk);
        read_register(10'h006);
      end
    join
    u_ring.resend_gap_max = 2;
    read_register(10'h005);
    drain();
  endtask

  // BL-1: a backlog built behind a stopped return port drains at one footprint per cycle
  task automatic case_backlog();
    int misses_before;
    int returns_before;
    int window_start;
    int backlog;
    misses_before = u_l2.misses;
    for (int i = 0; i < 700; i++) push(warm_pick());
    wait_edges(40);
    for (int k = 0; k < 100; k++) ret_ready_script.push_back(1'b0);
    while (ret_ready_script.size() > 0) @(negedge clk);
    backlog = board.size();
    wait_edges(2);
    window_start = returns;
    wait_edges(300);
    returns_before = returns - window_start;
    if (req_queue.size() == 0) fail("bench error: the hit stream ended inside the backlog window");
    if (u_l2.misses != misses_before) fail($sformatf("bench error: %0d misses in the cached backlog stream", u_l2.misses - misses_before));
    if (returns_before != 300) begin
      fail($sformatf("BL-1: %0d footprints returned in the first 300 cycles after ret_ready rose behind a backlog of %0d conflict-free hits, expected 300",
                     returns_before, backlog));
    end
    $display("case BL-1: ret_ready low for 100 cycles in a conflict-free hit stream, backlog of %0d footprints: %0d returns in the next 300 cycles",
             backlog, returns_before);
    drain();
  endtask

  // held returns and misses
  task automatic test_backpressure();
    set_descriptor(0, make_descriptor(KIND_2D, 2, 9, 9, WRAP_REPEAT, WRAP_REPEAT, 1, 0, 0, 20'h90000));
    set_descriptor(1, make_descriptor(KIND_2D, 0, 10, 10, WRAP_MIRROR, WRAP_REPEAT, 2, 0, 0, 20'h91000));
    u_l2.delay_min = 2;
    u_l2.delay_max = 30;
    for (int attempt = 0; attempt < 2000 && warm_list.size() < 40; attempt++) begin
      void'(add_warm(corner_request(0, random_below(seed, 2), 0)));
    end
    foreach (warm_list[i]) push(warm_list[i]);
    drain();
    case_backlog();

    // random pressure on both ports
    ret_ready_percent = 50;
    valid_percent = 80;
    u_l2.ready_percent = 40;
    u_l2.beat_percent = 60;
    for (int i = 0; i < 500; i++) begin
      if (random_percent(seed, 60)) push(warm_pick());
      else push(random_request(1, 0));
    end
    drain();

    // pops held for one to twelve cycles in a hit stream
    ret_ready_percent = 100;
    valid_percent = 100;
    u_l2.ready_percent = 100;
    u_l2.beat_percent = 100;
    for (int i = 0; i < 900; i++) push(warm_pick());
    wait_edges(40);
    for (int low = 1; low <= 12; low++) begin
      for (int high = 1; high <= 3; high++) begin
        for (int k = 0; k < low; k++) ret_ready_script.push_back(1'b0);
        for (int k = 0; k < high; k++) ret_ready_script.push_back(1'b1);
      end
    end

    // a full return path, then pops held for two cycles at a time
    for (int k = 0; k < 64; k++) ret_ready_script.push_back(1'b0);
    for (int i = 0; i < 30; i++) begin
      for (int k = 0; k < 1 + i % 3; k++) ret_ready_script.push_back(1'b1);
      ret_ready_script.push_back(1'b0);
      ret_ready_script.push_back(1'b0);
    end
    drain();

    // gaps on the request side with random returns
    valid_percent = 40;
    ret_ready_percent = 70;
    for (int i = 0; i < 200; i++) push(warm_pick());
    drain();
  endtask


  // waits up to limit edges for the L2 to come back to 4 credits with nothing pending and every return in
  task automatic wait_settled(input int limit, output int waited);
    waited = 0;
    while ((!u_l2.idle() || board.size() > 0 || req_queue.size() > 0 || presenting) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
  endtask

  task automatic wait_misses(input int target, input int limit);
    int waited;
    waited = 0;
    while (u_l2.misses < target && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (u_l2.misses < target) fail($sformatf("%0d misses taken in %0d cycles, %0d expected", u_l2.misses, limit, target));
  endtask

  // the L2's state is sampled just after it has acted at the falling edge
  task automatic wait_l2_credits(input int target, input int limit, output bit reached);
    int waited;
    waited = 0;
    reached = 1'b0;
    while (!reached && waited < limit) begin
      @(negedge clk);
      #0.001;
      waited++;
      reached = u_l2.credits == target;
    end
  endtask

  function automatic string texel_verdict(input request_t r, input logic [255:0] expected, input logic [255:0] other,
                                          input string other_name);
    if (!returned_texel.exists(r)) return "no return";
    if (returned_texel[r] == expected) return "right";
    if (returned_texel[r] == other) return other_name;
    return $sformatf("wrong texels %s", hex256(returned_texel[r]));
  endfunction

  // C1: core resets that fall while the L2 has no credit left and keeps sending
  task automatic case_c1(input int rounds);
    string beats_text;
    string settle_text;
    int after_misses;
    int returns_before;
    returns_before = returns;
    after_misses = 0;
    beats_text = "";
    settle_text = "";
    u_l2.delay_min = 0;
    u_l2.delay_max = 0;
    u_l2.credit_delay = 3;
    drain();
    for (int round = 0; round < rounds; round++) begin
      int misses_before;
      int beats_before;
      int credits_before;
      int waited;
      bit reached;
      misses_before = u_l2.misses;
      beats_before = u_l2.reset_beats;
      credits_before = u_l2.reset_credits;

      // eight misses held, two in each bank
      u_l2.hold_new = 1'b1;
      for (int k = 0; k < 8; k++) push(aimed_request(3, fresh_index(k % 4)));
      wait_requests_taken();
      wait_misses(misses_before + 8, 2000);
      wait_edges(10);

      // four answered at once, the reset falls as the fourth beat takes the last credit or up to two cycles later
      u_l2.release_some(4);
      wait_l2_credits(0, 100, reached);
      if (!reached) begin
        fail($sformatf("C1: round %0d: the L2 kept %0d credits with four misses released (credit return %0d cycles late)",
                       round, u_l2.credits, u_l2.credit_delay));
        return;
      end
      repeat (round % 3) @(negedge clk);
      rst_n <= 1'b0;
      wait_edges(10);
      u_l2.release_some(2);
      wait_edges(60);
      rst_n <= 1'b1;

      // the last two misses are answered during the drain, new misses follow
      u_l2.hold_new = 1'b0;
      u_l2.release_all();
      misses_before = u_l2.misses;
      for (int k = 0; k < 6; k++) push(aimed_request(3, fresh_index(k % 4)));
      wait_settled(3000, waited);
      if (!u_l2.idle() || board.size() > 0) begin
        fail($sformatf("C1: round %0d: %0d cycles after the core reset ended the L2 holds %0d credits with %0d misses unanswered, %0d returns outstanding (%0d beats sent during the reset, %0d credits came back in it)",
                       round, waited, u_l2.credits, u_l2.pending.size(), board.size(), u_l2.reset_beats - beats_before,
                       u_l2.reset_credits - credits_before));
        return;
      end
      if (u_l2.reset_beats == beats_before) fail($sformatf("bench error: C1: round %0d sent no beat during the reset", round));
      after_misses += u_l2.misses - misses_before;
      beats_text = {beats_text, round == 0 ? "" : ",", $sformatf("%0d/%0d", u_l2.reset_beats - beats_before,
                                                                  u_l2.reset_credits - credits_before)};
      settle_text = {settle_text, round == 0 ? "" : ",", $sformatf("%0d", waited)};
    end
    if (after_misses != 6 * rounds) begin
      fail($sformatf("C1: %0d misses sent for the %0d new blocks looked up after the resets", after_misses, 6 * rounds));
    end
    drain();
    u_l2.credit_delay = 0;
    $display("case C1: %0d core resets, falling 0, 1 or 2 cycles after the fourth beat took the L2's last credit (credits seen 3 cycles late): beats/credits inside each reset %s, L2 idle with 4 credits %s cycles after each reset, %0d misses after the resets all filled, %0d returns checked",
             rounds, beats_text, settle_text, after_misses, returns - returns_before);
  endtask

  // C4 (MF-1): two core resets while the L2 holds a miss, then a miss with the same id
  task automatic case_c4(input int bank);
    request_t x;
    request_t z;
    logic [6:0] x_id;
    logic [6:0] z_id;
    logic [255:0] x_texels;
    logic [255:0] z_texels;
    longint x_done;
    longint z_taken;
    int misses_before;
    int returns_before;
    int high_cycles;
    string verdict;
    returns_before = returns;
    u_l2.delay_min = 2;
    u_l2.delay_max = 12;

    // X is the first miss of its bank after a reset
    core_reset_pulse(70);
    wait_core_ready();
    drain();
    u_l2.hold_new = 1'b1;
    misses_before = u_l2.bank_misses[bank];
    x = aimed_request(3, fresh_index(bank));
    push(x);
    wait_requests_taken();
    wait_bank_misses(bank, misses_before + 1);
    x_id = u_l2.miss_id_of[block_of(x)];
    wait_edges(10);

    // the second reset falls in the drain of the first, the epoch comes back to X's
    core_reset_pulse(70);
    wait_edges(20);
    core_reset_pulse(70);
    wait_core_ready();

    // Z is again the first miss of the bank and waits for X's beats
    misses_before = u_l2.bank_misses[bank];
    z = aimed_request(3, fresh_index(bank));
    z_texels = footprint_texels(current_footprint(z));
    x_texels = texels_in_block(z, block_of(x));
    push(z);
    wait_requests_taken();
    high_cycles = 0;
    for (int k = 0; k < 100; k++) begin
      @(negedge clk);
      if (miss_valid) high_cycles++;
    end
    if (high_cycles != 0 || u_l2.bank_misses[bank] != misses_before) begin
      fail($sformatf("C4: miss_valid high in %0d of 100 cycles and %0d misses taken while the beats of miss_id %02h from before both resets were still owed",
                     high_cycles, u_l2.bank_misses[bank] - misses_before, x_id));
    end
    // beat 0 of X first, beat 1 40 cycles later, the drain must last until both have arrived
    u_l2.release_first_beat(block_of(x));
    wait_edges(40);
    if (u_l2.bank_misses[bank] != misses_before) begin
      fail($sformatf("C4: Z's miss taken after the first of X's two beats (miss_id %02h)", x_id));
    end
    u_l2.release_block(block_of(x));
    wait_bank_misses(bank, misses_before + 1);
    x_done = u_l2.last_stale_beat;
    z_taken = u_l2.miss_cycle[block_of(z)];
    z_id = u_l2.miss_id_of[block_of(z)];
    if (z_id != x_id) begin
      fail($sformatf("C4: Z went out as miss_id %02h and X as %02h, so the case did not reach the id it meant to reuse",
                     z_id, x_id));
    end
    wait_edges(20);
    u_l2.release_all();
    u_l2.hold_new = 1'b0;
    drain();
    verdict = texel_verdict(z, z_texels, x_texels, "X's block");
    if (verdict != "right") fail($sformatf("C4: Z returned %s", verdict));
    $display("case C4 (MF-1): bank %0d, X held as miss_id %02h across two core resets 20 cycles apart, Z looked up after them: miss_valid high in %0d of 100 cycles before X's beats, none in the 40 cycles between X's two beats, X's second beat sent at cycle %0d, Z taken at cycle %0d as miss_id %02h, Z returned %s, %0d returns checked",
             bank, x_id, high_cycles, x_done, z_taken, z_id, verdict == "right" ? "its own texels" : verdict,
             returns - returns_before);
  endtask

  // C5: a ring reset cancels a descriptor write that the node has taken, either at once or while its
  // acknowledgment waits for an empty slot on a full ring
  task automatic case_c5(input bit full_ring, input descriptor_t old_desc, input descriptor_t new_desc);
    request_t probes [$];
    int cancels_before;
    int responses_before;
    int right;
    int old_seen;
    bit answered_early;
    longint took;
    int timeouts;
    string moment;
    moment = "the edge after the take";
    if (full_ring) moment = "20 cycles after the take, the ring kept full so that the acknowledgment waits for a slot";
    set_descriptor(100, old_desc);
    u_l2.delay_min = 4;
    u_l2.delay_max = 30;
    u_ring.foreign_percent = full_ring ? 100 : 40;
    u_ring.probe_percent = 0;
    cancels_before = u_ring.cancels;
    answered_early = 1'b0;
    for (int i = 0; i < 200; i++) push(warm_pick());
    fork
      set_descriptor(100, new_desc);
      begin
        wait (u_ring.in_flight);
        responses_before = u_ring.responses;
        if (full_ring) repeat (20) @(negedge ring_clk);
        answered_early = u_ring.responses != responses_before || !u_ring.in_flight;
        ring_rst_n <= 1'b0;
        ring_resets++;
        repeat (12) @(negedge ring_clk);
        ring_rst_n <= 1'b1;
        u_ring.foreign_percent = 40;
      end
    join
    took = ring_last_cycles;
    timeouts = ring_last_timeouts;
    if (answered_early) fail("bench error: C5: the write was answered before the ring reset");
    if (u_ring.cancels != cancels_before + 1 || timeouts != 1 || took < 1024) begin
      fail($sformatf("C5: the write was cancelled %0d times, timed out %0d times and took %0d ring cycles, expected 1, 1 and at least 1024",
                     u_ring.cancels - cancels_before, timeouts, took));
    end
    read_register(10'd100);
    if (ring_last_rdata != 64'(new_desc)) begin
      fail($sformatf("C5: descriptor 100 reads %016h after the repeated write, expected %016h", ring_last_rdata, 64'(new_desc)));
    end
    for (int i = 0; i < 8; i++) begin
      request_t r;
      r = texel_request(100, random_below(seed, 256), random_below(seed, 64), 0, 0, 0, 15);
      probes.push_back(r);
      push(r);
    end
    drain();
    right = 0;
    old_seen = 0;
    foreach (probes[i]) begin
      if (texel_verdict(probes[i], footprint_texels(footprint(probes[i], new_desc, 64'd0)),
                        footprint_texels(footprint(probes[i], old_desc, 64'd0)), "old") == "right") right++;
      if (returned_texel.exists(probes[i]) &&
          returned_texel[probes[i]] == footprint_texels(footprint(probes[i], old_desc, 64'd0))) old_seen++;
    end
    if (right != probes.size()) begin
      fail($sformatf("C5: %0d of %0d requests on descriptor 100 returned the new descriptor's texels (%0d the old one's)",
                     right, probes.size(), old_seen));
    end
    $display("case C5: descriptor write taken by the node, ring_rst_n low for 12 cycles from %s: cancelled %0d, no answer, timed out %0d, answered %0d ring cycles after it was first sent; descriptor 100 reads back the new value, %0d of %0d requests on it return the new descriptor's texels",
             moment, u_ring.cancels - cancels_before, timeouts, took, right, probes.size());
  endtask

  // core reset, ring reset, both, the fill drain and the ring time-out
  task automatic test_reset();
    descriptor_t second;
    set_border(1, random_next(seed));
    set_descriptor(0, make_descriptor(KIND_2D, 0, 10, 10, WRAP_REPEAT, WRAP_REPEAT, 1, 0, 1, 20'ha0000));
    set_descriptor(1, make_descriptor(KIND_2D, 3, 8, 8, WRAP_EDGE, WRAP_BORDER, 0, 0, 1, 20'ha1000));
    set_descriptor(3, make_descriptor(KIND_2D, 0, 12, 12, WRAP_REPEAT, WRAP_REPEAT, 0, 0, 0, 20'hb0000));
    second = make_descriptor(KIND_2D, 3, 8, 8, WRAP_MIRROR, WRAP_MIRROR, 0, 0, 1, 20'ha2000);
    u_l2.delay_min = 4;
    u_l2.delay_max = 30;
    for (int attempt = 0; attempt < 1000 && warm_list.size() < 24; attempt++) begin
      void'(add_warm(corner_request(0, 0, 0)));
    end
    foreach (warm_list[i]) push(warm_list[i]);
    drain();

    // core reset alone, misses in flight answered through it, a descriptor write during it
    if (want("core")) begin
      int pending_before;
      int beats_before;
      int credits_before;
      u_l2.delay_min = 60;
      u_l2.delay_max = 100;
      for (int i = 0; i < 120; i++) begin
        if (random_percent(seed, 50)) push(warm_pick());
        else push(random_request(random_below(seed, 2), 0));
      end
      wait_edges(60);
      pending_before = u_l2.pending.size();
      beats_before = u_l2.reset_beats;
      credits_before = u_l2.reset_credits;
      fork
        core_reset_pulse(70);
        begin
          wait_edges(25);
          set_descriptor(1, second);
        end
      join
      wait_core_ready();
      read_register(10'h000);
      read_register(10'h001);
      foreach (warm_list[i]) push(refresh(warm_list[i]));
      for (int i = 0; i < 40; i++) push(random_request(1, 0));
      drain();
      $display("reset: core reset with %0d misses unanswered: %0d beats sent during it and %0d credits returned in it",
               pending_before, u_l2.reset_beats - beats_before, u_l2.reset_credits - credits_before);
    end

    // ring reset alone with the node's access outstanding, then with one waiting for its end
    if (want("c5")) begin
      case_c5(1'b0, make_descriptor(KIND_2D, 1, 7, 7, WRAP_REPEAT, WRAP_REPEAT, 0, 0, 0, 20'hc1000),
              make_descriptor(KIND_2D, 2, 8, 6, WRAP_MIRROR, WRAP_EDGE, 1, 0, 0, 20'hc2000));
      case_c5(1'b1, make_descriptor(KIND_2D, 2, 8, 6, WRAP_MIRROR, WRAP_EDGE, 1, 0, 0, 20'hc2000),
              make_descriptor(KIND_2D, 0, 8, 8, WRAP_REPEAT, WRAP_MIRROR, 0, 0, 0, 20'hc3000));
      u_ring.resend_gap_max = 0;
      fork
        ring_reset_pulse(12);
        begin
          repeat (4) @(negedge ring_clk);
          set_descriptor(100, descriptor_t'(random_next(seed)));
        end
      join
      u_ring.resend_gap_max = 2;
      read_register(10'd100);
      drain();
    end

    // both resets, the L2 leaving reset later
    if (want("both")) begin
      u_l2.delay_min = 20;
      u_l2.delay_max = 60;
      for (int i = 0; i < 80; i++) push(random_request(random_below(seed, 2), 0));
      wait_edges(40);
      @(negedge clk);
      rst_n <= 1'b0;
      l2_rst_n <= 1'b0;
      ring_rst_n <= 1'b0;
      ring_resets++;
      wait_edges(80);
      @(negedge ring_clk);
      ring_rst_n <= 1'b1;
      wait_edges(5);
      rst_n <= 1'b1;
      wait_edges(40);
      l2_rst_n <= 1'b1;
      wait_core_ready();
      foreach (warm_list[i]) push(refresh(warm_list[i]));
      drain();
      read_register(10'h000);
      read_register(10'h001);
      read_register(10'h081);
    end

    if (want("c4")) case_c4(0);
    if (want("c1")) case_c1(5);
  endtask


  // vector file from the reference model
  task automatic test_vectors();
    int fd;
    int line_number;
    int fields;
    int requests;
    string line;
    vector_op_t ops [$];
    vector_op_t op;
    vector_expect_t expect_entry;
    logic [63:0] a;
    logic [63:0] b;
    logic [63:0] u;
    logic [63:0] v;
    logic [63:0] layer;
    logic [63:0] face;
    logic [63:0] mip;
    logic [63:0] desc;
    logic [63:0] mask;
    logic [63:0] tag;
    logic [63:0] t0;
    logic [63:0] t1;
    logic [63:0] t2;
    logic [63:0] t3;
    if (vector_file == "") begin
      fail("no vector file given (+file=)");
      return;
    end
    fd = $fopen(vector_file, "r");
    if (fd == 0) begin
      fail($sformatf("vector file %s cannot be opened", vector_file));
      return;
    end
    line_number = 0;
    requests = 0;
    while ($fgets(line, fd) > 0) begin
      line_number++;
      if (line.len() == 0 || line[0] == "#" || line[0] == "\n" || line[0] == "\r") continue;
      op.kind = line[0];
      op.req = '0;
      op.index = '0;
      op.data = '0;
      case (line[0])
        "D", "B": begin
          fields = $sscanf(line.substr(1, line.len() - 1), "%h %h", a, b);
          if (fields != 2 || a > 127) fail($sformatf("%s line %0d malformed: %s", vector_file, line_number, line));
          op.index = a[6:0];
          op.data = b;
          ops.push_back(op);
        end
        "I": ops.push_back(op);
        "R": begin
          fields = $sscanf(line.substr(1, line.len() - 1), "%h %h %h %h %h %h %h %h", u, v, layer, face, mip, desc, mask, tag);
          if (fields != 8) fail($sformatf("%s line %0d malformed: %s", vector_file, line_number, line));
          op.req.u = u[24:0];
          op.req.v = v[24:0];
          op.req.layer = layer[11:0];
          op.req.face = face[2:0];
          op.req.mip = mip[3:0];
          op.req.desc = desc[6:0];
          op.req.mask = mask[3:0];
          op.req.tag = tag[17:0];
          ops.push_back(op);
          requests++;
        end
        "E": begin
          fields = $sscanf(line.substr(1, line.len() - 1), "%h %h %h %h %h", tag, t0, t1, t2, t3);
          if (fields != 5) fail($sformatf("%s line %0d malformed: %s", vector_file, line_number, line));
          expect_entry.tag = tag[17:0];
          expect_entry.texel = {t3, t2, t1, t0};
          vector_expect.push_back(expect_entry);
        end
        default: fail($sformatf("%s line %0d has an unknown item: %s", vector_file, line_number, line));
      endcase
    end
    $fclose(fd);
    if (requests == 0) fail($sformatf("vector file %s holds no requests", vector_file));
    if (vector_expect.size() != requests) begin
      fail($sformatf("vector file %s has %0d requests and %0d E lines", vector_file, requests, vector_expect.size()));
    end
    $display("vectors: %s, %0d items, %0d requests", vector_file, ops.size(), requests);

    vector_mode = 1'b1;
    u_l2.delay_min = 2;
    u_l2.delay_max = 40;
    foreach (ops[i]) begin
      if (ops[i].kind == "R") begin
        push(ops[i].req);
        continue;
      end
      while (req_queue.size() > 0 || presenting || board.size() > 0) @(negedge clk);
      case (ops[i].kind)
        "D": set_descriptor(int'(ops[i].index), descriptor_t'(ops[i].data));
        "B": set_border(int'(ops[i].index), ops[i].data);
        default: write_register(10'h100, 64'h1);
      endcase
    end
    drain();
    if (vector_expect.size() != 0) fail($sformatf("%0d E lines of the vector file were not used", vector_expect.size()));
  endtask

  // random mix
  task automatic test_random();
    int rounds;
    u_ring.foreign_percent = 25;
    u_ring.probe_percent = 10;
    u_l2.delay_min = random_range(seed, 1, 10);
    u_l2.delay_max = u_l2.delay_min + random_range(seed, 5, 80);
    u_l2.ready_percent = random_range(seed, 60, 100);
    u_l2.beat_percent = random_range(seed, 60, 100);
    u_l2.duplicate_percent = 10;
    ret_ready_percent = random_range(seed, 60, 100);
    valid_percent = random_range(seed, 60, 100);
    for (int i = 0; i < 8; i++) set_border(i, random_next(seed));
    for (int i = 0; i < 8; i++) set_descriptor(i, random_descriptor_of(seed, i, 8));
    rounds = 6;
    for (int round = 0; round < rounds; round++) begin
      int action;
      for (int i = 0; i < 220; i++) push(random_request(random_below(seed, 8), 4));
      wait_edges(random_range(seed, 20, 150));
      action = random_below(seed, 5);
      case (action)
        0: begin
          int index;
          index = random_below(seed, 8);
          set_descriptor(index, random_descriptor_of(seed, index, 8));
        end
        1: set_border(random_below(seed, 8), random_next(seed));
        2: write_register(10'h100, 64'h1);
        3: read_register(10'(random_below(seed, 8)));
        default: read_register(10'h080 + 10'(random_below(seed, 8)));
      endcase
      wait_requests_taken();
    end
  endtask


  // run
  initial begin
    int period_ps;
    int high_ps;
    for (int i = 0; i < 128; i++) begin
      desc_table[i] = '0;
      desc_known[i] = 1'b0;
      border_table[i] = '0;
      border_known[i] = 1'b0;
    end
    for (int i = 0; i < 256; i++) index_load[i] = 0;
    for (int i = 0; i < 5; i++) passes_count[i] = 0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed_value));
    void'($value$plusargs("file=%s", vector_file));
    void'($value$plusargs("case=%s", case_only));
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.909;
    seed = mix64(64'(seed_value) ^ 64'h7465_785f_6c31_0000);
    foreach (test_name[i]) seed = mix64(seed ^ 64'(test_name[i]));
    u_l2.seed = mix64(seed ^ 64'h1);
    u_ring.seed = mix64(seed ^ 64'h2);
    period_ps = int'(period_ns * 1000.0);
    high_ps = (period_ps + 1) / 2;
    $display("tex_l1_tb: test %s seed %0d clk period %0d ps", test_name, seed_value, period_ps);
    fork
      forever begin
        #(real'(period_ps - high_ps) / 1000.0) clk = 1'b1;
        #(real'(high_ps) / 1000.0) clk = 1'b0;
      end
      begin
        #0.3;
        forever begin
          #2.5 ring_clk = 1'b1;
          #2.5 ring_clk = 1'b0;
        end
      end
    join_none

    power_up();
    case (test_name)
      "workload": test_workload();
      "miss": test_miss();
      "conflict": test_conflict();
      "wrap": test_wrap();
      "cube": test_cube();
      "border": test_border();
      "ring": test_ring();
      "backpressure": test_backpressure();
      "reset": test_reset();
      "vectors": test_vectors();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    drain();
    if (ready_rises != core_resets) begin
      fail($sformatf("%0d core resets, req_ready rose after %0d of them", core_resets, ready_rises));
    end
    @(negedge clk);
    if (!failed) begin
      print_summary();
      $display("BENCH PASS");
      $finish;
    end
    @(negedge clk);
    @(negedge clk);
    $finish;
  end

endmodule
