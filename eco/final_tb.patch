--- a/tb/tex_l1_tb.sv
+++ b/tb/tex_l1_tb.sv
@@ -215,6 +215,9 @@
   vector_expect_t vector_expect [$];
   longint       steady_returns [$];
   logic [255:0] returned_texel [logic [97:0]];
+  longint       returned_accept [logic [97:0]];
+  longint       returned_shown [logic [97:0]];
+  longint       ret_ready_low_until = 0;
   int           latency_min = 1000000;
   int           latency_max = 0;
 
@@ -222,6 +225,7 @@
   int           reset_edges = 0;
   int           post_reset_edges = 0;
   bit           core_ready = 1'b0;
+  longint       ready_edge = 0;
   int           ready_delay_max = 0;
   int           ready_delay_min = 1000;
   int           ready_rises = 0;
@@ -263,9 +267,9 @@
     $display("SUMMARY %s: conflicts %0d (passes 2: %0d, 3: %0d, 4: %0d) border texels %0d seams %0d corners %0d empty masks %0d",
              test_name, conflicts, passes_count[2], passes_count[3], passes_count[4], border_texels, seams, corners,
              empty_masks);
-    $display("SUMMARY %s: fill beats %0d credits %0d, beats in core resets %0d (credits %0d), beats of misses from before a core reset %0d, duplicate beats %0d, fewest credits %0d, most entries in one bank %0d",
+    $display("SUMMARY %s: fill beats %0d credits %0d, beats in core resets %0d (credits %0d), beats of misses from before a core reset %0d, fills back to back %0d (beat 1 first %0d), lone first beats %0d, fewest credits %0d, most entries in one bank %0d",
              test_name, u_l2.beats, u_l2.credit_pulses, u_l2.reset_beats, u_l2.reset_credits, u_l2.stale_beats,
-             u_l2.duplicate_beats, u_l2.min_credits, u_l2.max_busy_bank);
+             u_l2.paired_fills, u_l2.beat1_first, u_l2.lone_beats, u_l2.min_credits, u_l2.max_busy_bank);
     $display("SUMMARY %s: ring writes %0d reads %0d invalidates %0d responses %0d retries %0d (reset %0d, second access %0d, answers %0d) passed words %0d hop words %0d cancelled %0d timed out %0d",
              test_name, ring_writes, ring_reads, invalidates, u_ring.responses, u_ring.retries, u_ring.reset_retries,
              u_ring.probe_retries, u_ring.retry_answers, u_ring.passed_words, u_ring.hop_words, u_ring.cancels,
@@ -389,6 +393,8 @@
     e = board.pop_front();
     returns++;
     returned_texel[e.req] = texel;
+    returned_accept[e.req] = e.accept_edge;
+    returned_shown[e.req] = e.shown_edge;
     last_progress = edge_count;
     if (e.measure) steady_returns.push_back(edge_count + 1);
     if (e.measure && e.shown_edge >= 0) begin
@@ -657,6 +663,7 @@
         // edge 1 is the first edge that samples rst_n high
         if (req_ready) begin
           core_ready = 1'b1;
+          ready_edge = edge_count + 1;
           ready_rises++;
           if (post_reset_edges > ready_delay_max) ready_delay_max = post_reset_edges;
           if (post_reset_edges < ready_delay_min) ready_delay_min = post_reset_edges;
@@ -690,6 +697,8 @@
       if (ret_valid && board.size() > 0 && board[0].shown_edge < 0) board[0].shown_edge = edge_count;
       if (ret_ready_script.size() > 0) begin
         ready = ret_ready_script.pop_front();
+      end else if (edge_count + 1 < ret_ready_low_until) begin
+        ready = 1'b0;
       end else begin
         ready = random_percent(seed, ret_ready_percent);
       end
@@ -987,6 +996,12 @@
 
   // a new block of a 4096 x 4096 8-bit texture at mip 0 with the given set index, all four texels in it
   function automatic request_t aimed_request(input int desc, input int index);
+    return aimed_request_row(desc, index, -1);
+  endfunction
+
+  // The same with slots 0 and 1 in the given row of the tile (0 to 6, -1 for any) and slots 2 and 3 in the
+  // next. Rows 0 to 3 lie in beat 0, so row 3 reads both beats and rows 0 to 2 beat 0 alone.
+  function automatic request_t aimed_request_row(input int desc, input int index, input int row);
     logic [35:0] partial;
     int high;
     int morton;
@@ -997,6 +1012,7 @@
     partial = (36'(desc_table[desc].base) << 16) | (36'(high) << 8);
     morton = (high << 8) | int'(8'(index) ^ address_fold(partial));
     r = block_request(desc, morton, 15);
+    if (row >= 0) r.v = r.v + 25'((row - (first_texel(r.v) & 7)) * 256);
     f = current_footprint(r);
     if (f.blocks != 3'd1 || int'(cache_index(f.block[0])) != index) begin
       fail($sformatf("bench error: request aimed at set index %02h reaches %0d blocks, the first at index %02h",
@@ -1540,6 +1556,462 @@
              returns - returns_before);
   endtask
 
+  // one-pass footprint of a timed case, with the blocks whose fills its pass allocated
+  typedef struct {
+    request_t         req;
+    int               fills;
+    logic [3:0][35:0] blocks;
+  } timed_t;
+
+  function automatic timed_t timed_entry(input request_t r);
+    timed_t entry;
+    entry.req = r;
+    entry.fills = 0;
+    entry.blocks = '0;
+    return entry;
+  endfunction
+
+  function automatic timed_t with_fill(input timed_t entry, input logic [35:0] block);
+    entry.blocks[entry.fills] = block;
+    entry.fills++;
+    return entry;
+  endfunction
+
+  // Each one-pass footprint of the list must show on ret_valid four edges after its pop, with ret_ready
+  // high. A pass that allocated no line pops at its hit latency or at the edge after the pass before it.
+  // One that allocated a line is not ready in its first cycle at the head, and pops at the earliest on
+  // the second beat of the last fill it waits on. Returns the count of footprints off their edge.
+  function automatic int check_timing(input string name, input timed_t list [$]);
+    longint previous;
+    int wrong;
+    previous = -1000;
+    wrong = 0;
+    foreach (list[i]) begin
+      longint expected;
+      longint fill_edge;
+      request_t r;
+      r = list[i].req;
+      if (!returned_shown.exists(r)) begin
+        wrong++;
+        fail($sformatf("%s: footprint %0d of the timed list (%s) never returned", name, i, request_text(r)));
+        continue;
+      end
+      fill_edge = -1000;
+      for (int k = 0; k < list[i].fills; k++) begin
+        if (!u_l2.first_beat_edge.exists(list[i].blocks[k])) begin
+          fail($sformatf("bench error: %s: no fill was sent for block %09h", name, list[i].blocks[k]));
+        end else if (u_l2.first_beat_edge[list[i].blocks[k]] > fill_edge) begin
+          fill_edge = u_l2.first_beat_edge[list[i].blocks[k]];
+        end
+      end
+      if (list[i].fills == 0) begin
+        expected = returned_accept[r] + HIT_LATENCY;
+        if (previous + 1 > expected) expected = previous + 1;
+      end else begin
+        expected = returned_accept[r] + HIT_LATENCY + 1;
+        if (previous + 2 > expected) expected = previous + 2;
+        if (fill_edge + FILL_LATENCY > expected) expected = fill_edge + FILL_LATENCY;
+      end
+      if (returned_shown[r] != expected) begin
+        wrong++;
+        if (wrong == 1) begin
+          fail($sformatf("%s: footprint %0d of the timed list, accepted at edge %0d, %s: ret_valid showed it after edge %0d, expected %0d (the footprint before it after edge %0d, the last fill's first beat at edge %0d)",
+                         name, i, returned_accept[r], list[i].fills == 0 ? "allocating no line" : $sformatf("waiting on %0d fills", list[i].fills),
+                         returned_shown[r], expected, previous, fill_edge));
+        end
+      end
+      previous = returned_shown[r];
+    end
+    return wrong;
+  endfunction
+
+  function automatic int fill_latency(input request_t r);
+    if (!returned_shown.exists(r) || !u_l2.first_beat_edge.exists(block_of(r))) return -1;
+    return int'(returned_shown[r] - u_l2.first_beat_edge[block_of(r)]);
+  endfunction
+
+  // every case of the fill bypass starts from an invalidated cache, in which every set is fresh again
+  task automatic bypass_start();
+    drain();
+    write_register(10'h100, 64'h1);
+    foreach (aim_used[i]) aim_used[i] = 1'b0;
+    u_l2.first_beat = -1;
+    u_l2.hold_new = 1'b0;
+    u_l2.delay_min = 2;
+    u_l2.delay_max = 12;
+    ret_ready_low_until = 0;
+  endtask
+
+  // pushes r with its misses held until count more are taken, then lets its pass reach the head
+  task automatic push_held(input request_t r, input int count);
+    int misses_before;
+    misses_before = u_l2.misses;
+    u_l2.hold_new = 1'b1;
+    push(r);
+    wait_requests_taken();
+    wait_misses(misses_before + count, 500);
+    u_l2.hold_new = 1'b0;
+    wait_edges(16);
+  endtask
+
+  task automatic wait_returned(input request_t r, input int limit);
+    int waited;
+    waited = 0;
+    while (!returned_texel.exists(r) && waited < limit) begin
+      @(negedge clk);
+      waited++;
+    end
+  endtask
+
+  // six or seven cached one-pass footprints, which fill the return queue while ret_ready is low
+  task automatic warm_blocks(input int desc, input int count, output request_t blocks [$]);
+    blocks.delete();
+    for (int k = 0; k < count; k++) begin
+      blocks.push_back(aimed_request(desc, fresh_index(k % 4)));
+      push(blocks[k]);
+    end
+    drain();
+  endtask
+
+  // Two cold blocks side by side, slots 0 and 2 in the first and 1 and 3 in the second, which lie in two
+  // banks. The first block is in the given bank (-1 for any), and rows 3 and 4 read both beats of each.
+  function automatic request_t pair_request(input int desc, input int bank);
+    request_t r;
+    footprint_t f;
+    for (int attempt = 0; attempt < 400; attempt++) begin
+      r = texel_request(desc, 16 * random_below(seed, 256) + 7, 8 * random_below(seed, 512) + 3, 0, 0, 0, 15);
+      f = current_footprint(r);
+      if (f.blocks == 3'd2 && f.passes == 3'd1 && (bank < 0 || bank_of(f.block[0]) == bank) &&
+          !u_l2.history.exists(f.block[0]) && !u_l2.history.exists(f.block[1])) return r;
+    end
+    fail("bench error: no cold pair of blocks side by side in two banks");
+    return r;
+  endfunction
+
+  // BY-1: a head that waits on its own fill pops at the fill's second beat, in every bank and with either
+  // beat first, and a pass whose four banks wait on four fills pops at the second beat of the last one
+  task automatic case_by1(input int desc);
+    timed_t list [$];
+    string latencies;
+    int returns_before;
+    int wrong;
+    bypass_start();
+    returns_before = returns;
+    latencies = "";
+    for (int bank = 0; bank < 4; bank++) begin
+      for (int order = 0; order < 2; order++) begin
+        request_t r;
+        r = aimed_request_row(desc, fresh_index(bank), 3);
+        push_held(r, 1);
+        u_l2.first_beat = order;
+        u_l2.release_block_at(block_of(r), u_l2.cycle + 2);
+        drain();
+        list.push_back(with_fill(timed_entry(r), block_of(r)));
+        latencies = {latencies, latencies == "" ? "" : ",", $sformatf("%0d", fill_latency(r))};
+      end
+    end
+
+    u_l2.first_beat = -1;
+    for (int round = 0; round < 4; round++) begin
+      request_t r;
+      footprint_t f;
+      timed_t entry;
+      bit cold;
+      cold = 1'b0;
+      for (int attempt = 0; attempt < 100 && !cold; attempt++) begin
+        r = corner_request(desc, 0, 0);
+        f = current_footprint(r);
+        cold = f.blocks == 3'd4 && f.passes == 3'd1;
+        for (int k = 0; k < int'(f.blocks); k++) begin
+          if (u_l2.history.exists(f.block[k])) cold = 1'b0;
+        end
+      end
+      if (!cold) begin
+        fail("bench error: BY-1 found no footprint of four cold blocks in four banks");
+        return;
+      end
+      push_held(r, 4);
+      entry = timed_entry(r);
+      for (int k = 0; k < 4; k++) begin
+        entry = with_fill(entry, f.block[k]);
+        u_l2.release_block_at(f.block[k], u_l2.cycle + 2);
+      end
+      drain();
+      list.push_back(entry);
+    end
+    wrong = check_timing("BY-1", list);
+    $display("case BY-1: one-pass misses waiting at the head in each bank with beat 0 and beat 1 first: fill latency %s (the specification's %0d); 4 passes waiting on fills in all four banks, released together; %0d of %0d footprints off their edge, %0d returns checked",
+             latencies, FILL_LATENCY, wrong, list.size(), returns - returns_before);
+  endtask
+
+  // BY-2: secondary hits on a line whose fill is bypassed: right behind the miss, at every cycle around
+  // the bypassed pop, and in the same pass as the bypassed miss of another bank
+  task automatic case_by2(input int desc);
+    timed_t list [$];
+    int returns_before;
+    int misses_before;
+    int wrong;
+    int earliest;
+    int latest;
+    bypass_start();
+    returns_before = returns;
+
+    // hits right behind the miss, after 0, 1 and 4 idle cycles
+    for (int bank = 0; bank < 4; bank++) begin
+      request_t r;
+      request_t hits [3];
+      r = aimed_request_row(desc, fresh_index(bank), 3);
+      for (int k = 0; k < 3; k++) hits[k] = refresh(r);
+      misses_before = u_l2.misses;
+      u_l2.hold_new = 1'b1;
+      push(r);
+      push(hits[0]);
+      push_after(hits[1], 1);
+      push_after(hits[2], 4);
+      wait_requests_taken();
+      wait_misses(misses_before + 1, 500);
+      u_l2.hold_new = 1'b0;
+      wait_edges(16);
+      u_l2.release_block_at(block_of(r), u_l2.cycle + 2);
+      drain();
+      list.push_back(with_fill(timed_entry(r), block_of(r)));
+      for (int k = 0; k < 3; k++) list.push_back(timed_entry(hits[k]));
+    end
+
+    // a hit offered so that alone it would pop offset edges after the bypassed pop
+    earliest = 1000;
+    latest = -1000;
+    for (int offset = -12; offset <= 3; offset++) begin
+      request_t r;
+      request_t hit;
+      longint due;
+      int seen;
+      r = aimed_request_row(desc, fresh_index((offset + 16) % 4), 3);
+      hit = refresh(r);
+      push_held(r, 1);
+      due = u_l2.cycle + 20;
+      u_l2.release_block_at(block_of(r), due);
+      wait_edges(12 + offset);
+      push(hit);
+      drain();
+      list.push_back(with_fill(timed_entry(r), block_of(r)));
+      list.push_back(timed_entry(hit));
+      if (returned_accept.exists(hit) && u_l2.first_beat_edge.exists(block_of(r))) begin
+        seen = int'(returned_accept[hit] + HIT_LATENCY - u_l2.first_beat_edge[block_of(r)] - FILL_LATENCY);
+        if (seen < earliest) earliest = seen;
+        if (seen > latest) latest = seen;
+      end
+    end
+
+    // the first footprint reads block A alone, the second A and B of another bank, so that its pass holds a
+    // secondary hit on A
+    for (int variant = 0; variant < 3; variant++) begin
+      request_t first;
+      request_t both;
+      footprint_t f;
+      longint due;
+      int gap;
+      both = pair_request(desc, -1);
+      first = refresh(both);
+      first.mask = 4'd5;
+      f = current_footprint(both);
+      misses_before = u_l2.misses;
+      u_l2.hold_new = 1'b1;
+      push(first);
+      push(both);
+      wait_requests_taken();
+      wait_misses(misses_before + 2, 500);
+      u_l2.hold_new = 1'b0;
+      wait_edges(16);
+
+      // B's fill right behind A's, 4 cycles after it, or ahead of it
+      gap = variant == 0 ? 2 : (variant == 1 ? 6 : -4);
+      due = u_l2.cycle + 6;
+      u_l2.release_block_at(f.block[0], due);
+      u_l2.release_block_at(f.block[1], due + gap);
+      drain();
+      list.push_back(with_fill(timed_entry(first), f.block[0]));
+      list.push_back(with_fill(timed_entry(both), f.block[1]));
+    end
+    wrong = check_timing("BY-2", list);
+    $display("case BY-2: secondary hits 0, 1 and 4 cycles behind a bypassed miss in each bank; a hit whose own pop would fall %0d to %0d edges from the bypassed pop; a pass with a secondary hit beside another bank's bypassed miss, that fill 2 or 6 cycles after the first or 4 before it: %0d of %0d footprints off their edge, %0d returns checked",
+             earliest, latest, wrong, list.size(), returns - returns_before);
+  endtask
+
+  // BY-3: ret_ready low across a bypassed fill, with the return queue empty, with one place left, and full
+  // while ret_ready rises at every cycle around the fill
+  task automatic case_by3(input int desc);
+    request_t warm [$];
+    timed_t list [$];
+    request_t r;
+    request_t hit;
+    int returns_before;
+    int wrong;
+    bypass_start();
+    returns_before = returns;
+    warm_blocks(desc, 6, warm);
+
+    // an empty queue, the texels show at the fill latency and wait at the pins
+    for (int bank = 0; bank < 4; bank++) begin
+      longint due;
+      r = aimed_request_row(desc, fresh_index(bank), 3);
+      push_held(r, 1);
+      due = u_l2.cycle + 4;
+      u_l2.release_block_at(block_of(r), due);
+      ret_ready_low_until = due + 20;
+      drain();
+      list.push_back(with_fill(timed_entry(r), block_of(r)));
+    end
+    wrong = check_timing("BY-3", list);
+
+    // five hits ahead leave one place for the bypassed pass, a hit behind it waits at the head
+    for (int bank = 0; bank < 4; bank++) begin
+      int misses_before;
+      ret_ready_low_until = edge_count + 100000;
+      for (int k = 0; k < 5; k++) push(refresh(warm[k]));
+      r = aimed_request_row(desc, fresh_index(bank), 3);
+      hit = refresh(r);
+      misses_before = u_l2.misses;
+      u_l2.hold_new = 1'b1;
+      push(r);
+      push(hit);
+      wait_requests_taken();
+      wait_misses(misses_before + 1, 500);
+      u_l2.hold_new = 1'b0;
+      wait_edges(16);
+      u_l2.release_block_at(block_of(r), u_l2.cycle + 2);
+      wait_edges(30);
+      ret_ready_low_until = 0;
+      drain();
+    end
+
+    // six hits ahead fill the queue, ret_ready rises rise edges after the fill's first beat
+    for (int rise = -4; rise <= 8; rise++) begin
+      longint due;
+      int misses_before;
+      ret_ready_low_until = edge_count + 100000;
+      for (int k = 0; k < 6; k++) push(refresh(warm[k]));
+      r = aimed_request_row(desc, fresh_index((rise + 8) % 4), 3);
+      hit = refresh(r);
+      misses_before = u_l2.misses;
+      u_l2.hold_new = 1'b1;
+      push(r);
+      push(hit);
+      wait_requests_taken();
+      wait_misses(misses_before + 1, 500);
+      u_l2.hold_new = 1'b0;
+      wait_edges(16);
+      due = u_l2.cycle + 4;
+      u_l2.release_block_at(block_of(r), due);
+      ret_ready_low_until = due + 1 + rise;
+      drain();
+    end
+    $display("case BY-3: ret_ready low across a bypassed fill with the return queue empty (%0d of 4 off the fill latency), with one place left, and full with ret_ready rising -4 to 8 edges from the first beat, in every bank: %0d returns checked",
+             wrong, returns - returns_before);
+  endtask
+
+  // BY-4: A's miss entry, freed at its line write, is the only one left for B, the next miss of its bank,
+  // which must fill it with its own line. A is freed by a bypassed pop, behind six or seven hits with
+  // ret_ready rising around its fill, or in a pass whose other bank is not yet ready, so that its line is
+  // written with or without a pop, or as A reaches the head. Later hits read both lines back.
+  task automatic case_by4(input int desc);
+    int own_lines;
+    int reused;
+    int returns_before;
+    int wrong;
+    int hits_missed;
+    returns_before = returns;
+    reused = 0;
+    wrong = 0;
+    hits_missed = 0;
+    own_lines = 0;
+    case_misses.delete();
+    for (int variant = 0; variant < 34; variant++) begin
+      request_t warm [$];
+      request_t fillers [$];
+      request_t a;
+      request_t b;
+      footprint_t f;
+      timed_t list [$];
+      logic [6:0] a_id;
+      logic [6:0] b_id;
+      longint due;
+      int bank;
+      int bank_before;
+      int misses_before;
+      string verdict;
+      bank = variant % 4;
+      bypass_start();
+      if (variant >= 2 && variant < 32) begin
+        warm_blocks(desc, variant < 17 ? 6 : 7, warm);
+        ret_ready_low_until = edge_count + 100000;
+        foreach (warm[k]) push(refresh(warm[k]));
+      end
+      if (variant >= 32) a = pair_request(desc, bank);
+      else a = aimed_request_row(desc, fresh_index(bank), 3);
+      f = current_footprint(a);
+      for (int k = 0; k < MISS_ENTRIES - 1; k++) fillers.push_back(aimed_request(desc, fresh_index(bank)));
+      b = aimed_request_row(desc, fresh_index(bank), 3);
+      note_misses(a);
+      note_misses(b);
+
+      // A takes an entry, the fillers every other one
+      bank_before = u_l2.bank_misses[bank];
+      misses_before = u_l2.misses;
+      u_l2.hold_new = 1'b1;
+      push(a);
+      foreach (fillers[k]) push(fillers[k]);
+      if (variant != 0) push(b);
+      wait_requests_taken();
+      wait_bank_misses(bank, bank_before + MISS_ENTRIES);
+      wait_misses(misses_before + int'(f.blocks) + MISS_ENTRIES - 1, 500);
+      wait_edges(20);
+      a_id = u_l2.miss_id_of[block_of(a)];
+      due = u_l2.cycle + 4;
+      u_l2.release_block_at(block_of(a), due);
+      if (variant >= 32) u_l2.release_block_at(f.block[1], due + (variant == 32 ? 2 : 5));
+      else if (variant >= 2) ret_ready_low_until = due + 1 + (variant - 2) % 15 - 6;
+      if (variant == 0) begin
+        wait_returned(a, 200);
+        push(b);
+        wait_requests_taken();
+      end
+      wait_bank_misses(bank, bank_before + MISS_ENTRIES + 1);
+      b_id = u_l2.miss_id_of[block_of(b)];
+      if (b_id == a_id) reused++;
+      else fail($sformatf("BY-4: variant %0d: B went out as miss_id %02h and A as %02h, though A's entry was the only one free", variant, b_id, a_id));
+
+      // B's fill with beat 0 or beat 1 first, after the fillers' fills
+      wait_edges(10);
+      u_l2.first_beat = variant % 2;
+      u_l2.hold_new = 1'b0;
+      u_l2.release_all();
+      ret_ready_low_until = 0;
+      drain();
+      if (variant < 2 || variant >= 32) begin
+        list.push_back(timed_entry(a));
+        for (int k = 0; k < int'(f.blocks); k++) list[0] = with_fill(list[0], f.block[k]);
+        wrong += check_timing("BY-4", list);
+      end
+      verdict = texel_verdict(b, footprint_texels(current_footprint(b)), texels_in_block(b, block_of(a)), "A's line");
+      if (verdict == "right") own_lines++;
+      else fail($sformatf("BY-4: variant %0d: B, the next miss in A's entry %02h, returned %s", variant, a_id, verdict));
+
+      // both lines read back from the data srams
+      push(refresh(a));
+      push(refresh(b));
+      drain();
+      if (misses_since(a) != 1 || misses_since(b) != 1) begin
+        hits_missed++;
+        fail($sformatf("BY-4: variant %0d: A's block sent %0d miss requests and B's %0d, expected 1 each with a later hit on both",
+                       variant, misses_since(a), misses_since(b)));
+      end
+    end
+    u_l2.first_beat = -1;
+    $display("case BY-4: 34 variants over the four banks, %0d miss entries busy, A's entry freed by a bypassed pop (B sent after A returned, or waiting for the entry), behind six or seven hits with ret_ready rising -6 to 8 edges after A's first beat, or with the other bank's fill 2 or 5 cycles later: B took A's entry in %0d and returned its own line in %0d, %0d passes off their edge, %0d later hits on A or B that missed, %0d returns checked",
+             MISS_ENTRIES, reused, own_lines, wrong, hits_missed, returns - returns_before);
+  endtask
+
   // misses, secondary hits, full miss entries, one set, evictions
   task automatic test_miss();
     int morton [8];
@@ -1575,6 +2047,12 @@
     if (want("rp2")) case_rp2();
     if (want("rp3")) case_rp3();
     if (want("rr1")) case_rr1();
+
+    // fill bypass, each case from an invalidate
+    if (want("bypass")) case_by1(0);
+    if (want("bypass_hit")) case_by2(0);
+    if (want("bypass_return")) case_by3(0);
+    if (want("bypass_reuse")) case_by4(0);
     if (case_only != "") return;
 
     // secondary hits on blocks in flight
@@ -2369,12 +2847,7 @@
       fail($sformatf("C4: miss_valid high in %0d of 100 cycles and %0d misses taken while the beats of miss_id %02h from before both resets were still owed",
                      high_cycles, u_l2.bank_misses[bank] - misses_before, x_id));
     end
-    // beat 0 of X first, beat 1 40 cycles later, the drain must last until both have arrived
-    u_l2.release_first_beat(block_of(x));
-    wait_edges(40);
-    if (u_l2.bank_misses[bank] != misses_before) begin
-      fail($sformatf("C4: Z's miss taken after the first of X's two beats (miss_id %02h)", x_id));
-    end
+    // X's two beats back to back, the drain must last until both have arrived
     u_l2.release_block(block_of(x));
     wait_bank_misses(bank, misses_before + 1);
     x_done = u_l2.last_stale_beat;
@@ -2390,7 +2863,7 @@
     drain();
     verdict = texel_verdict(z, z_texels, x_texels, "X's block");
     if (verdict != "right") fail($sformatf("C4: Z returned %s", verdict));
-    $display("case C4 (MF-1): bank %0d, X held as miss_id %02h across two core resets 20 cycles apart, Z looked up after them: miss_valid high in %0d of 100 cycles before X's beats, none in the 40 cycles between X's two beats, X's second beat sent at cycle %0d, Z taken at cycle %0d as miss_id %02h, Z returned %s, %0d returns checked",
+    $display("case C4 (MF-1): bank %0d, X held as miss_id %02h across two core resets 20 cycles apart, Z looked up after them: miss_valid high in %0d of 100 cycles before X's beats, X's second beat sent at cycle %0d, Z taken at cycle %0d as miss_id %02h, Z returned %s, %0d returns checked",
              bank, x_id, high_cycles, x_done, z_taken, z_id, verdict == "right" ? "its own texels" : verdict,
              returns - returns_before);
   endtask
@@ -2465,6 +2938,269 @@
              moment, u_ring.cancels - cancels_before, timeouts, took, right, probes.size());
   endtask
 
+  // BY-5: the L2 breaks the spacing rule and sends a fill's first beat alone. When the waiting pass pops
+  // in the next cycle, nothing pops after it until a core reset; when it cannot pop then, the late beat
+  // costs only time.
+  task automatic case_by5(input int desc, input int bank);
+    request_t warm [$];
+    request_t m;
+    request_t behind [2];
+    int misses_before;
+    int returns_before;
+    int stopped;
+    int after_beat;
+    int waited;
+    int late_wrong;
+    int late_returns;
+    bit idle;
+    bypass_start();
+    warm_blocks(desc, 6, warm);
+
+    // M reads beat 0 alone, so its return, if any, is fully defined
+    m = aimed_request_row(desc, fresh_index(bank), 1);
+    behind[0] = refresh(m);
+    behind[1] = refresh(warm[(bank + 1) % 4]);
+    misses_before = u_l2.misses;
+    u_l2.hold_new = 1'b1;
+    push(m);
+    push(behind[0]);
+    push(behind[1]);
+    wait_requests_taken();
+    wait_misses(misses_before + 1, 500);
+    u_l2.hold_new = 1'b0;
+    wait_edges(16);
+    u_l2.first_beat = 0;
+    returns_before = returns;
+    u_l2.release_first_beat(block_of(m), u_l2.cycle + 2);
+    wait_edges(60);
+    stopped = returns - returns_before;
+    if (stopped > 1 || (stopped == 1 && !returned_texel.exists(m))) begin
+      fail($sformatf("BY-5: %0d footprints returned after a pass popped on a lone first beat, at most that pass's may", stopped));
+    end
+    u_l2.release_block(block_of(m));
+    wait_edges(60);
+    after_beat = returns - returns_before - stopped;
+    idle = u_l2.idle();
+    if (after_beat != 0 || !idle) begin
+      fail($sformatf("BY-5: after the late second beat %0d more footprints returned (none may before a core reset), the L2 holds %0d credits with %0d fills pending",
+                     after_beat, u_l2.credits, u_l2.pending.size()));
+    end
+
+    // a core reset recovers the cache
+    core_reset_pulse(70);
+    wait_core_ready();
+    foreach (aim_used[i]) aim_used[i] = 1'b0;
+    push(refresh(m));
+    push(refresh(warm[0]));
+    push(aimed_request_row(desc, fresh_index(bank), 3));
+    wait_settled(2000, waited);
+    if (waited == 2000) fail("BY-5: the cache did not recover from a pop on a lone first beat with a core reset");
+    drain();
+    $display("case BY-5 (pop on a lone beat): pass waiting in bank %0d, beat 0 sent alone and beat 1 60 cycles later: %0d returns in the 60 cycles after the lone beat, %0d after the late one, L2 idle %0d, recovered by a core reset",
+             bank, stopped, after_beat, idle);
+
+    // The pass also waits on the fill of its other block, which arrives 1 to 4 cycles after the lone beat,
+    // so it cannot pop in the cycle after that beat. It pops on the late beat, whose line is written as
+    // the beat arrives.
+    late_wrong = 0;
+    late_returns = 0;
+    for (int gap = 1; gap <= 4; gap++) begin
+      request_t pair;
+      footprint_t f;
+      longint due;
+      pair = pair_request(desc, -1);
+      f = current_footprint(pair);
+      misses_before = u_l2.misses;
+      returns_before = returns;
+      u_l2.hold_new = 1'b1;
+      push(pair);
+      wait_requests_taken();
+      wait_misses(misses_before + 2, 500);
+      u_l2.hold_new = 1'b0;
+      wait_edges(16);
+      u_l2.first_beat = gap % 2;
+      due = u_l2.cycle + 2;
+      u_l2.release_first_beat(f.block[0], due);
+      u_l2.release_block_at(f.block[1], due + gap);
+      wait_edges(40);
+      late_returns += returns - returns_before;
+      u_l2.release_block(f.block[0]);
+      wait_settled(2000, waited);
+      if (waited == 2000 || !returned_shown.exists(pair)) begin
+        fail($sformatf("BY-5: a pass whose other bank became ready %0d cycles after a lone first beat never returned after the late beat", gap));
+        return;
+      end
+      if (returned_shown[pair] != u_l2.last_beat_edge[f.block[0]] + FILL_LATENCY) begin
+        late_wrong++;
+        if (late_wrong == 1) begin
+          fail($sformatf("BY-5: other bank ready %0d cycles after the lone beat: ret_valid showed the pass after edge %0d, the late beat was taken at edge %0d, expected %0d edges later",
+                         gap, returned_shown[pair], u_l2.last_beat_edge[f.block[0]], FILL_LATENCY));
+        end
+      end
+    end
+    if (late_returns != 0) fail($sformatf("BY-5: %0d footprints returned between a lone first beat and its late beat", late_returns));
+    $display("case BY-5 (other bank late): the other bank's fill 1 to 4 cycles after the lone beat, the late beat 40 cycles later: %0d returns before the late beat, %0d of 4 passes off the fill latency from the late beat",
+             late_returns, late_wrong);
+
+    // six hits ahead fill the return queue, so the pass cannot pop in the cycle after the lone beat
+    warm_blocks(desc, 6, warm);
+    returns_before = returns;
+    ret_ready_low_until = edge_count + 100000;
+    foreach (warm[k]) push(refresh(warm[k]));
+    m = aimed_request_row(desc, fresh_index(bank), 3);
+    behind[0] = refresh(m);
+    misses_before = u_l2.misses;
+    u_l2.hold_new = 1'b1;
+    push(m);
+    push(behind[0]);
+    wait_requests_taken();
+    wait_misses(misses_before + 1, 500);
+    u_l2.hold_new = 1'b0;
+    wait_edges(16);
+    u_l2.release_first_beat(block_of(m), u_l2.cycle + 2);
+    wait_edges(10);
+    ret_ready_low_until = 0;
+    wait_edges(40);
+    u_l2.release_block(block_of(m));
+    wait_settled(2000, waited);
+    if (waited == 2000) begin
+      fail($sformatf("BY-5: a pass that could not pop after its lone first beat did not return after the late beat (%0d returns of 8)",
+                     returns - returns_before));
+    end
+    drain();
+    u_l2.first_beat = -1;
+    $display("case BY-5 (late beat only): return queue full at the lone beat, ret_ready high 10 cycles after it and the late beat 40 cycles later: %0d returns of 8, M %s",
+             returns - returns_before, texel_verdict(m, footprint_texels(current_footprint(m)), '0, "zero"));
+  endtask
+
+  // BY-6: a core reset that falls at each cycle around a bypassed fill, from before its first beat to
+  // after the pop, and requests in the first cycle after the reset ends
+  task automatic case_by6(input int desc);
+    string offsets;
+    int wrong;
+    int first_cycle;
+    int returns_before;
+    returns_before = returns;
+    offsets = "";
+    wrong = 0;
+    first_cycle = 0;
+    bypass_start();
+    for (int offset = -3; offset <= 6; offset++) begin
+      request_t m;
+      request_t x;
+      request_t again;
+      timed_t list [$];
+      longint due;
+      int bank;
+      int misses_before;
+      int waited;
+      bank = (offset + 4) % 4;
+      m = aimed_request_row(desc, fresh_index(bank), 3);
+      misses_before = u_l2.misses;
+      u_l2.hold_new = 1'b1;
+      push(m);
+      push(refresh(m));
+      wait_requests_taken();
+      wait_misses(misses_before + 1, 500);
+      u_l2.hold_new = 1'b0;
+      wait_edges(16);
+      due = u_l2.cycle + 6;
+      u_l2.release_block_at(block_of(m), due);
+
+      // rst_n falls just before the edge offset edges after the fill pins take the first beat
+      while (edge_count < due + offset) @(negedge clk);
+      rst_n <= 1'b0;
+      wait_edges(70);
+      if (u_l2.first_beat_edge[block_of(m)] != due + 1) begin
+        fail($sformatf("bench error: BY-6: the first beat was taken at edge %0d, not %0d", u_l2.first_beat_edge[block_of(m)], due + 1));
+      end
+      offsets = {offsets, offsets == "" ? "" : ",", $sformatf("%0d", offset)};
+
+      // a new miss and M's block again, offered while the reset still holds
+      foreach (aim_used[i]) aim_used[i] = 1'b0;
+      x = aimed_request_row(desc, fresh_index((bank + 1) % 4), 3);
+      again = refresh(m);
+      push(x);
+      push(again);
+      rst_n <= 1'b1;
+      wait_core_ready();
+      wait_settled(2000, waited);
+      if (waited == 2000) begin
+        fail($sformatf("BY-6: offset %0d: %0d footprints accepted after the reset did not return within 2000 cycles", offset, board.size()));
+      end
+      drain();
+      if (returned_accept.exists(x) && returned_accept[x] == ready_edge) first_cycle++;
+      else fail($sformatf("BY-6: offset %0d: the request offered through the reset was accepted at edge %0d, the first edge with req_ready high was %0d",
+                          offset, returned_accept.exists(x) ? returned_accept[x] : -1, ready_edge));
+      list.push_back(with_fill(timed_entry(x), block_of(x)));
+      list.push_back(with_fill(timed_entry(again), block_of(again)));
+      wrong += check_timing("BY-6", list);
+    end
+    $display("case BY-6: rst_n falling %s edges from the first beat of a bypassed fill, a miss and the filled block again offered through each reset: %0d of 10 accepted at the first edge with req_ready high, %0d footprints off their edge, %0d returns checked",
+             offsets, first_cycle, wrong, returns - returns_before);
+  endtask
+
+  // BY-7: a ring reset alone at each cycle around a bypassed fill leaves the core as it was, and the ring and
+  // the request port take an access in the first cycle after it ends
+  task automatic case_by7(input int desc);
+    string offsets;
+    int wrong;
+    int retries_before;
+    int returns_before;
+    returns_before = returns;
+    retries_before = u_ring.reset_retries;
+    offsets = "";
+    wrong = 0;
+    bypass_start();
+    for (int offset = -3; offset <= 6; offset++) begin
+      request_t m;
+      request_t hit;
+      request_t z;
+      timed_t list [$];
+      longint due;
+      int bank;
+      int misses_before;
+      int waited;
+      bank = (offset + 5) % 4;
+      m = aimed_request_row(desc, fresh_index(bank), 3);
+      hit = refresh(m);
+      misses_before = u_l2.misses;
+      u_l2.hold_new = 1'b1;
+      push(m);
+      push(hit);
+      wait_requests_taken();
+      wait_misses(misses_before + 1, 500);
+      u_l2.hold_new = 1'b0;
+      wait_edges(16);
+      due = u_l2.cycle + 6;
+      u_l2.release_block_at(block_of(m), due);
+      while (edge_count < due + offset) @(negedge clk);
+      ring_rst_n <= 1'b0;
+      ring_resets++;
+      repeat (12) @(negedge ring_clk);
+      ring_rst_n <= 1'b1;
+      fork
+        read_register(10'(desc));
+      join_none
+      @(negedge clk);
+      z = aimed_request_row(desc, fresh_index((bank + 2) % 4), 3);
+      push(z);
+      while (ring_completed < ring_issued) @(negedge clk);
+      wait_settled(2000, waited);
+      if (waited == 2000) begin
+        fail($sformatf("BY-7: offset %0d: %0d footprints did not return within 2000 cycles after the ring reset", offset, board.size()));
+      end
+      drain();
+      offsets = {offsets, offsets == "" ? "" : ",", $sformatf("%0d", offset)};
+      list.push_back(with_fill(timed_entry(m), block_of(m)));
+      list.push_back(timed_entry(hit));
+      list.push_back(with_fill(timed_entry(z), block_of(z)));
+      wrong += check_timing("BY-7", list);
+    end
+    $display("case BY-7: ring_rst_n falling %s edges from the first beat of a bypassed fill, a ring read and a miss right after each ring reset: %0d footprints off their edge, ring reads retried for the reset %0d times, %0d returns checked",
+             offsets, wrong, u_ring.reset_retries - retries_before, returns - returns_before);
+  endtask
+
   // core reset, ring reset, both, the fill drain and the ring time-out
   task automatic test_reset();
     descriptor_t second;
@@ -2560,6 +3296,9 @@
 
     if (want("c4")) case_c4(0);
     if (want("c1")) case_c1(5);
+    if (want("bypass_late")) case_by5(3, 1);
+    if (want("bypass_core")) case_by6(3);
+    if (want("bypass_ring")) case_by7(3);
   endtask
 
 
@@ -2673,7 +3412,6 @@
     u_l2.delay_max = u_l2.delay_min + random_range(seed, 5, 80);
     u_l2.ready_percent = random_range(seed, 60, 100);
     u_l2.beat_percent = random_range(seed, 60, 100);
-    u_l2.duplicate_percent = 10;
     ret_ready_percent = random_range(seed, 60, 100);
     valid_percent = random_range(seed, 60, 100);
     for (int i = 0; i < 8; i++) set_border(i, random_next(seed));
--- a/tb/tex_tb_l2.sv
+++ b/tb/tex_tb_l2.sv
@@ -22,10 +22,8 @@
   typedef struct {
     logic [35:0] address;
     logic [6:0]  id;
-    longint      due0;
-    longint      due1;
+    longint      due;
     logic [1:0]  sent;
-    bit          duplicate;
     bit          stale;
     bit          held;
     bit          second_held;
@@ -37,7 +35,7 @@
   int          delay_min = 4;
   int          delay_max = 30;
   int          credit_delay = 0;
-  int          duplicate_percent = 0;
+  int          first_beat = -1;
   bit          hold_new = 1'b0;
   logic [63:0] seed = 64'h1234_5678_9abc_def1;
 
@@ -66,8 +64,12 @@
   logic [49:0] held_payload = '0;
   bit          ready_driven = 1'b0;
   longint      last_invalidate_cycle = -100000;
-  int          short_beats = 0;
   longint      last_stale_beat = -1;
+  bit          second_due = 1'b0;
+  logic [6:0]  second_id = '0;
+  logic [35:0] second_address = '0;
+  longint      first_beat_edge [logic [35:0]];
+  longint      last_beat_edge [logic [35:0]];
   longint      last_miss = -1;
 
   // miss expectations
@@ -88,7 +90,9 @@
   int          reset_credits = 0;
   int          stale_beats = 0;
   int          reset_beats = 0;
-  int          duplicate_beats = 0;
+  int          paired_fills = 0;
+  int          beat1_first = 0;
+  int          lone_beats = 0;
   int          edge_misses = 0;
   int          evictions = 0;
   int          max_busy_bank = 0;
@@ -255,12 +259,25 @@
     end
   endfunction
 
-  // beat 0 only, beat 1 stays held until release_block
-  function automatic void release_first_beat(input logic [35:0] address);
+  // both beats from cycle at on, so that a case knows the edge of the first beat
+  function automatic void release_block_at(input logic [35:0] address, input longint at);
+    foreach (pending[i]) begin
+      if (pending[i].address == address) begin
+        pending[i].held = 1'b0;
+        pending[i].second_held = 1'b0;
+        pending[i].due = at;
+      end
+    end
+  endfunction
+
+  // one beat alone from cycle at on, a breach of the spacing rule on purpose, the other held until
+  // release_block
+  function automatic void release_first_beat(input logic [35:0] address, input longint at);
     foreach (pending[i]) begin
       if (pending[i].address == address) begin
         pending[i].held = 1'b0;
         pending[i].second_held = 1'b1;
+        pending[i].due = at;
       end
     end
   endfunction
@@ -298,10 +315,8 @@
       busy[id] = 1'b1;
       p.address = address;
       p.id = id;
-      p.due0 = cycle + 64'(random_range(seed, delay_min, delay_max));
-      p.due1 = cycle + 64'(random_range(seed, delay_min, delay_max));
+      p.due = cycle + 64'(random_range(seed, delay_min, delay_max));
       p.sent = 2'b00;
-      p.duplicate = 1'b0;
       p.stale = 1'b1;
       p.held = 1'b0;
       p.second_held = 1'b0;
@@ -374,10 +389,8 @@
     end
     p.address = address;
     p.id = id;
-    p.due0 = cycle + 64'(random_range(seed, delay_min, delay_max));
-    p.due1 = cycle + 64'(random_range(seed, delay_min, delay_max));
+    p.due = cycle + 64'(random_range(seed, delay_min, delay_max));
     p.sent = 2'b00;
-    p.duplicate = random_percent(seed, duplicate_percent);
     p.stale = 1'b0;
     p.held = hold_new;
     p.second_held = 1'b0;
@@ -394,9 +407,6 @@
     if (!ring_rst_n && l2_rst_n) begin
       fail("bench error: a core reset began during the ring reset, which makes it a power-up reset, and the L2 was not reset with it");
     end
-    if (short_beats != 0) begin
-      fail($sformatf("bench error: core reset after %0d duplicate beats left the cache's owed count short", short_beats));
-    end
     foreach (pending[i]) pending[i].stale = 1'b1;
     unanswered.delete();
     clear_expectations();
@@ -419,10 +429,43 @@
     credits = 4;
     foreach (busy[i]) busy[i] = 1'b0;
     unanswered.delete();
-    short_beats = 0;
+    second_due = 1'b0;
     held_valid = 1'b0;
   endfunction
 
+  function automatic void send_beat(input int i, input int beat, input bit in_reset);
+    fill_valid <= 1'b1;
+    fill_id <= pending[i].id;
+    fill_beat <= beat[0];
+    fill_data <= block_beat(pending[i].address, beat[0]);
+    credits--;
+    if (credits < min_credits) min_credits = credits;
+    beats++;
+    if (in_reset) reset_beats++;
+    pending[i].sent = pending[i].sent | (2'b01 << beat);
+    if (pending[i].stale) begin
+      stale_beats++;
+      last_stale_beat = cycle;
+    end
+    if (pending[i].sent == 2'b11) begin
+      last_beat_edge[pending[i].address] = cycle + 1;
+      busy[pending[i].id] = 1'b0;
+      if (!pending[i].stale && unanswered.exists(pending[i].address)) unanswered[pending[i].address]--;
+      pending.delete(i);
+    end
+  endfunction
+
+  function automatic void send_second(input bit in_reset);
+    foreach (pending[i]) begin
+      if (pending[i].id == second_id && pending[i].address == second_address && pending[i].sent != 2'b11) begin
+        send_beat(i, pending[i].sent[0] ? 1 : 0, in_reset);
+        return;
+      end
+    end
+    fail($sformatf("bench error: the second beat of miss_id %02h (block %09h) has no pending fill", second_id, second_address));
+    send_idle();
+  endfunction
+
   // per cycle
   always @(posedge clk) cycle <= cycle + 1;
 
@@ -487,62 +530,48 @@
     held_valid = miss_valid && !ready_driven && !in_reset;
     held_payload = {miss_addr, miss_id, miss_desc};
 
-    // fill beats, also while the core is in reset
-    if (!l2_rst_n || credits == 0 || !random_percent(seed, beat_percent)) begin
+    // Fill beats, also while the core is in reset. A fill starts only with two credits in hand, and its
+    // second beat follows on the next cycle whatever the knobs say.
+    if (!l2_rst_n) begin
       send_idle();
+    end else if (second_due) begin
+      second_due = 1'b0;
+      send_second(in_reset);
     end else begin
       int ready_list [$];
       ready_list.delete();
       foreach (pending[i]) begin
-        if (pending[i].held) continue;
-        if ((!pending[i].sent[0] && pending[i].due0 <= cycle) ||
-            (!pending[i].sent[1] && !pending[i].second_held && pending[i].due1 <= cycle)) begin
+        if (pending[i].held || pending[i].due > cycle) continue;
+        if (pending[i].sent == 2'b00) begin
+          if (credits >= 2 || (pending[i].second_held && credits >= 1)) ready_list.push_back(i);
+        end else if (!pending[i].second_held && credits >= 1) begin
           ready_list.push_back(i);
         end
       end
-      if (ready_list.size() == 0) begin
+      if (ready_list.size() == 0 || !random_percent(seed, beat_percent)) begin
         send_idle();
       end else begin
         int i;
         int beat;
         i = ready_list[random_below(seed, ready_list.size())];
-        if (!pending[i].sent[0] && pending[i].due0 <= cycle) begin
-          beat = 0;
-          if (!pending[i].sent[1] && !pending[i].second_held && pending[i].due1 <= cycle && random_percent(seed, 50)) beat = 1;
-        end else begin
-          beat = 1;
-        end
-        fill_valid <= 1'b1;
-        fill_id <= pending[i].id;
-        credits--;
-        if (credits < min_credits) min_credits = credits;
-        beats++;
-        if (in_reset) reset_beats++;
-        if (pending[i].duplicate && (pending[i].sent[0] ^ pending[i].sent[1]) && !pending[i].stale) begin
-          // a protocol violation kept on purpose: a second copy of the beat already sent, which
-          // the cache drops. It leaves the cache's owed count short until the L2 is idle again.
-          fill_beat <= pending[i].sent[1];
-          fill_data <= {4{random_next(seed)}};
-          pending[i].duplicate = 1'b0;
-          duplicate_beats++;
-          short_beats++;
-        end else begin
-          fill_beat <= beat[0];
-          fill_data <= block_beat(pending[i].address, beat[0]);
-          pending[i].sent = pending[i].sent | (2'b01 << beat);
-          if (pending[i].stale) begin
-            stale_beats++;
-            last_stale_beat = cycle;
-          end
-          if (pending[i].sent[0] && pending[i].sent[1]) begin
-            busy[pending[i].id] = 1'b0;
-            if (!pending[i].stale && unanswered.exists(pending[i].address)) unanswered[pending[i].address]--;
-            pending.delete(i);
+        if (pending[i].sent == 2'b00) begin
+          beat = first_beat >= 0 ? first_beat : int'(random_percent(seed, 50));
+          first_beat_edge[pending[i].address] = cycle + 1;
+          if (pending[i].second_held) begin
+            lone_beats++;
+          end else begin
+            second_due = 1'b1;
+            second_id = pending[i].id;
+            second_address = pending[i].address;
+            paired_fills++;
+            if (beat == 1) beat1_first++;
           end
+        end else begin
+          beat = pending[i].sent[0] ? 1 : 0;
         end
+        send_beat(i, beat, in_reset);
       end
     end
-    if (pending.size() == 0) short_beats = 0;
   end
 
   initial begin
--- a/tb/tex_tb_pkg.sv
+++ b/tb/tex_tb_pkg.sv
@@ -47,6 +47,7 @@
   // outputs may lag an asynchronous rst_n assertion by this many edges
   localparam int RESET_SETTLE_EDGES = 4;
   localparam int HIT_LATENCY = 15;
+  localparam int FILL_LATENCY = 7;
   localparam int READY_EARLIEST_EDGE = 8;
   localparam int READY_AFTER_RESET_EDGES = 8;
   localparam int MISS_ENTRIES = 13;
