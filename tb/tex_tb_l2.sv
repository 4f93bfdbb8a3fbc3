module tex_tb_l2
  import tex_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_rst_n,
  input  logic         l2_rst_n,
  input  logic         miss_valid,
  output logic         miss_ready,
  input  logic [35:0]  miss_addr,
  input  logic [6:0]   miss_id,
  input  logic [6:0]   miss_desc,
  output logic         fill_valid,
  output logic [6:0]   fill_id,
  output logic         fill_beat,
  output logic [255:0] fill_data,
  input  logic         fill_credit
);
  timeunit 1ns;
  timeprecision 1ps;

  typedef struct {
    logic [35:0] address;
    logic [6:0]  id;
    longint      due0;
    longint      due1;
    logic [1:0]  sent;
    bit          duplicate;
    bit          stale;
    bit          held;
    bit          second_held;
  } pending_t;

  // knobs, set by the bench top
  int          ready_percent = 100;
  int          beat_percent = 100;
  int          delay_min = 4;
  int          delay_max = 30;
  int          credit_delay = 0;
  int          duplicate_percent = 0;
  bit          hold_new = 1'b0;
  logic [63:0] seed = 64'h1234_5678_9abc_def1;

  // state
  longint      cycle = 0;
  int          credits = 4;
  longint      credit_due [$];
  pending_t    pending [$];
  bit          busy [128];
  int          unanswered [logic [35:0]];
  longint      miss_cycle [logic [35:0]];
  logic [6:0]  miss_id_of [logic [35:0]];
  int          index_misses [256];
  int          index_misses_at [logic [35:0]];
  bit          epoch_known = 1'b0;
  bit          epoch = 1'b0;
  bit          power_up_epoch = 1'b0;
  bit          power_up_known = 1'b0;
  bit          epoch_after_both = 1'b0;
  bit          both_in_reset = 1'b1;
  bit          core_was_reset = 1'b0;
  bit          epoch_before_reset = 1'b0;
  bit          epoch_before_known = 1'b0;
  int          core_reset_edges = 0;
  bit          held_valid = 1'b0;
  logic [49:0] held_payload = '0;
  bit          ready_driven = 1'b0;
  longint      last_invalidate_cycle = -100000;
  int          short_beats = 0;
  longint      last_stale_beat = -1;
  longint      last_miss = -1;

  // miss expectations
  int          required [logic [35:0]];
  int          optional [logic [35:0]];
  bit          history [logic [35:0]];
  bit          phantom [logic [35:0]];
  int          set_count [256];
  logic [35:0] window_blocks [$];
  bit          invalidate_window = 1'b0;
  logic [127:0] block_descs [logic [35:0]];
  logic [6:0]  expected_desc [logic [35:0]];

  // counts
  int          misses = 0;
  int          beats = 0;
  int          credit_pulses = 0;
  int          reset_credits = 0;
  int          stale_beats = 0;
  int          reset_beats = 0;
  int          duplicate_beats = 0;
  int          edge_misses = 0;
  int          evictions = 0;
  int          max_busy_bank = 0;
  int          min_credits = 4;
  int          bank_misses [4];
  int          block_misses [logic [35:0]];
  int          taken_banks [$];
  int          desc_checks = 0;

  function automatic void fail(input string message);
    $display("BENCH FAIL: memory side, cycle %0d: %s", cycle, message);
    $display("BENCH FAIL");
    $error("memory side: %s", message);
  endfunction

  function automatic void add_optional(input logic [35:0] address);
    optional[address] = (optional.exists(address) ? optional[address] : 0) + 1;
  endfunction

  // one lookup of a block, told at request acceptance
  function automatic void note_lookup(input logic [35:0] address, input logic [6:0] desc, input bit uncertain);
    int index;
    logic [127:0] descs;
    // Under --x-initial unique, Verilator's ?: on a vector this wide returns the random default of the
    // missing entry, so the read is guarded by an if.
    descs = '0;
    if (block_descs.exists(address)) descs = block_descs[address];
    descs[desc] = 1'b1;
    block_descs[address] = descs;
    index = int'(cache_index(address));
    if (invalidate_window) window_blocks.push_back(address);
    if (uncertain) begin
      if (!history.exists(address) && !phantom.exists(address)) begin
        phantom[address] = 1'b1;
        set_count[index]++;
      end
      add_optional(address);
    end else if (history.exists(address)) begin
      // a set keeps its first four blocks
      if (set_count[index] > 4) add_optional(address);
    end else if (phantom.exists(address)) begin
      phantom.delete(address);
      history[address] = 1'b1;
      add_optional(address);
    end else begin
      history[address] = 1'b1;
      set_count[index]++;
      required[address] = (required.exists(address) ? required[address] : 0) + 1;
    end
  endfunction

  // a case that knows which lookup misses on a block names its descriptor here
  function automatic void expect_desc(input logic [35:0] address, input logic [6:0] desc);
    expected_desc[address] = desc;
  endfunction

  function automatic void forget_descs();
    expected_desc.delete();
  endfunction

  function automatic bit block_in_flight(input logic [35:0] address);
    if (unanswered.exists(address) && unanswered[address] > 0) return 1'b1;
    if (required.exists(address) && required[address] > 0) return 1'b1;
    return 1'b0;
  endfunction

  function automatic void invalidate_begin(input longint core_cycle);
    invalidate_window = 1'b1;
    window_blocks.delete();
    last_invalidate_cycle = core_cycle;
  endfunction

  function automatic void invalidate_end();
    history.delete();
    phantom.delete();
    foreach (set_count[i]) set_count[i] = 0;
    foreach (window_blocks[i]) begin
      if (!phantom.exists(window_blocks[i])) begin
        phantom[window_blocks[i]] = 1'b1;
        set_count[int'(cache_index(window_blocks[i]))]++;
      end
    end
    window_blocks.delete();
    invalidate_window = 1'b0;
  endfunction

  function automatic void clear_expectations();
    history.delete();
    phantom.delete();
    foreach (set_count[i]) set_count[i] = 0;
    required.delete();
    optional.delete();
    window_blocks.delete();
  endfunction

  function automatic int required_left();
    int total;
    total = 0;
    foreach (required[a]) total += required[a];
    return total;
  endfunction

  function automatic string required_example();
    foreach (required[a]) begin
      if (required[a] > 0) return $sformatf("%09h", a);
    end
    return "none";
  endfunction

  function automatic bit idle();
    return pending.size() == 0 && credits == 4 && credit_due.size() == 0;
  endfunction

  function automatic int misses_of(input logic [35:0] address);
    return block_misses.exists(address) ? block_misses[address] : 0;
  endfunction

  function automatic int busy_in_bank(input int bank);
    int total;
    total = 0;
    for (int e = 0; e < 16; e++) begin
      if (busy[{epoch, 2'(bank), 4'(e)}]) total++;
    end
    return total;
  endfunction

  // misses held open by the bench
  function automatic int held_count();
    int total;
    total = 0;
    foreach (pending[i]) begin
      if (pending[i].held) total++;
    end
    return total;
  endfunction

  // misses from before the last core reset with a beat not yet sent
  function automatic int stale_pending();
    int total;
    total = 0;
    foreach (pending[i]) begin
      if (pending[i].stale) total++;
    end
    return total;
  endfunction

  function automatic bit pending_block(input logic [35:0] address);
    foreach (pending[i]) begin
      if (pending[i].address == address) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void release_all();
    foreach (pending[i]) pending[i].held = 1'b0;
  endfunction

  function automatic void release_block(input logic [35:0] address);
    foreach (pending[i]) begin
      if (pending[i].address == address) begin
        pending[i].held = 1'b0;
        pending[i].second_held = 1'b0;
      end
    end
  endfunction

  // beat 0 only, beat 1 stays held until release_block
  function automatic void release_first_beat(input logic [35:0] address);
    foreach (pending[i]) begin
      if (pending[i].address == address) begin
        pending[i].held = 1'b0;
        pending[i].second_held = 1'b1;
      end
    end
  endfunction

  // releases the first count held misses, oldest first
  function automatic void release_some(input int count);
    int left;
    left = count;
    foreach (pending[i]) begin
      if (left > 0 && pending[i].held) begin
        pending[i].held = 1'b0;
        left--;
      end
    end
  endfunction

  // miss transfer, seen at the edge that takes it
  function automatic void take_miss(input logic [35:0] address, input logic [6:0] id, input logic [6:0] desc);
    pending_t p;
    int bank;
    int in_bank;
    misses++;
    last_miss = cycle;
    bank = bank_of(address);
    bank_misses[bank]++;
    taken_banks.push_back(bank);
    block_misses[address] = misses_of(address) + 1;
    if (int'(id[5:4]) != bank) begin
      fail($sformatf("miss_id %02h names bank %0d but miss_addr %09h hashes to bank %0d", id, id[5:4], address, bank));
    end
    // The ports close at the first edge after rst_n falls, so a miss can still be taken there. It was sent
    // before the reset reached the cache, and is answered and dropped in the drain like the others.
    if (!rst_n) begin
      if (core_reset_edges > 1) fail("miss taken after the first edge of the core reset");
      busy[id] = 1'b1;
      p.address = address;
      p.id = id;
      p.due0 = cycle + 64'(random_range(seed, delay_min, delay_max));
      p.due1 = cycle + 64'(random_range(seed, delay_min, delay_max));
      p.sent = 2'b00;
      p.duplicate = 1'b0;
      p.stale = 1'b1;
      p.held = 1'b0;
      p.second_held = 1'b0;
      pending.push_back(p);
      edge_misses++;
      return;
    end
    if (stale_pending() != 0) begin
      fail($sformatf("miss_id %02h (block %09h) taken while %0d misses from before the core reset still wait for beats (the drain)",
                     id, address, stale_pending()));
    end
    if (!epoch_known) begin
      epoch_known = 1'b1;
      epoch = id[6];
      if (!power_up_known) begin
        power_up_known = 1'b1;
        power_up_epoch = id[6];
      end else if (epoch_after_both && id[6] != power_up_epoch) begin
        fail($sformatf("epoch %0d after both resets differs from the power-up epoch %0d", id[6], power_up_epoch));
      end else if (!epoch_after_both && core_was_reset && epoch_before_known && id[6] == epoch_before_reset) begin
        fail($sformatf("epoch %0d did not toggle at the end of the core reset", id[6]));
      end
    end else if (id[6] != epoch) begin
      fail($sformatf("miss_id epoch %0d, expected %0d", id[6], epoch));
    end
    if (busy[id]) begin
      fail($sformatf("miss_id %02h reused while its earlier miss still waits for beats", id));
    end
    // a second miss needs an eviction, so another allocation in the set, or an invalidate
    if (unanswered.exists(address) && unanswered[address] > 0) begin
      if (last_invalidate_cycle < miss_cycle[address] - 200 &&
          index_misses[cache_index(address)] == index_misses_at[address]) begin
        fail($sformatf("block %09h requested again (miss_id %02h) while its miss from cycle %0d (miss_id %02h) is unanswered",
                       address, id, miss_cycle[address], miss_id_of[address]));
      end
    end
    if (!block_descs.exists(address)) begin
      fail($sformatf("miss for block %09h that no request touched", address));
    end else if (expected_desc.exists(address)) begin
      desc_checks++;
      if (desc != expected_desc[address]) begin
        fail($sformatf("miss_desc %0d for block %09h (miss_id %02h), the lookup that missed uses descriptor %0d",
                       desc, address, id, expected_desc[address]));
      end
    end else if (!block_descs[address][desc]) begin
      fail($sformatf("miss_desc %0d for block %09h, which only descriptors %032h touch", desc, address, block_descs[address]));
    end
    if (required.exists(address) && required[address] > 0) begin
      required[address]--;
    end else if (optional.exists(address) && optional[address] > 0) begin
      optional[address]--;
      evictions++;
    end else begin
      fail($sformatf("miss for block %09h, which is cached (its set has held %0d blocks)", address,
                     set_count[int'(cache_index(address))]));
    end
    busy[id] = 1'b1;
    unanswered[address] = (unanswered.exists(address) ? unanswered[address] : 0) + 1;
    miss_cycle[address] = cycle;
    miss_id_of[address] = id;
    index_misses[cache_index(address)]++;
    index_misses_at[address] = index_misses[cache_index(address)];
    in_bank = 0;
    for (int e = 0; e < 16; e++) begin
      if (busy[{id[6], id[5:4], 4'(e)}]) in_bank++;
    end
    if (in_bank > max_busy_bank) max_busy_bank = in_bank;
    if (in_bank > MISS_ENTRIES) begin
      fail($sformatf("bank %0d has %0d misses unanswered, more than its %0d miss entries", bank, in_bank, MISS_ENTRIES));
    end
    p.address = address;
    p.id = id;
    p.due0 = cycle + 64'(random_range(seed, delay_min, delay_max));
    p.due1 = cycle + 64'(random_range(seed, delay_min, delay_max));
    p.sent = 2'b00;
    p.duplicate = random_percent(seed, duplicate_percent);
    p.stale = 1'b0;
    p.held = hold_new;
    p.second_held = 1'b0;
    pending.push_back(p);
  endfunction

  // The L2 does not see a core reset. The bench only learns from it that the cache has
  // forgotten its lookups, and that beats still owed now answer misses from before it.
  function automatic void core_reset_start();
    epoch_before_reset = epoch;
    epoch_before_known = epoch_known;
    core_was_reset = 1'b1;
    epoch_known = 1'b0;
    if (!ring_rst_n && l2_rst_n) begin
      fail("bench error: a core reset began during the ring reset, which makes it a power-up reset, and the L2 was not reset with it");
    end
    if (short_beats != 0) begin
      fail($sformatf("bench error: core reset after %0d duplicate beats left the cache's owed count short", short_beats));
    end
    foreach (pending[i]) pending[i].stale = 1'b1;
    unanswered.delete();
    clear_expectations();
  endfunction

  function automatic void send_idle();
    logic [63:0] r0;
    logic [63:0] r1;
    fill_valid <= 1'b0;
    r0 = random_next(seed);
    r1 = random_next(seed);
    fill_id <= r0[6:0];
    fill_beat <= r0[7];
    fill_data <= {r0, r1, ~r0, r1 ^ 64'h5555};
  endfunction

  function automatic void power_up_reset();
    pending.delete();
    credit_due.delete();
    credits = 4;
    foreach (busy[i]) busy[i] = 1'b0;
    unanswered.delete();
    short_beats = 0;
    held_valid = 1'b0;
  endfunction

  // per cycle
  always @(posedge clk) cycle <= cycle + 1;

  // the transfer is judged at the edge itself, since a core reset that falls in the cycle
  // before drops miss_valid before the edge
  always @(posedge clk) begin
    if (l2_rst_n && miss_valid && miss_ready) take_miss(miss_addr, miss_id, miss_desc);
  end

  always @(negedge clk) begin
    bit in_reset;
    bit settled;

    // reset state
    if (!rst_n) begin
      if (core_reset_edges == 0) core_reset_start();
      if (!ring_rst_n) both_in_reset = 1'b1;
      core_reset_edges++;
    end else begin
      if (core_reset_edges != 0) begin
        epoch_after_both = both_in_reset;
        both_in_reset = 1'b0;
      end
      core_reset_edges = 0;
    end
    in_reset = !rst_n;
    settled = !rst_n && core_reset_edges >= RESET_SETTLE_EDGES;

    // fill credits, each counted credit_delay cycles after its pulse
    if (!l2_rst_n) begin
      power_up_reset();
    end else if (fill_credit) begin
      credit_due.push_back(cycle + 64'(credit_delay));
      if (in_reset) reset_credits++;
    end
    while (credit_due.size() > 0 && credit_due[0] <= cycle) begin
      void'(credit_due.pop_front());
      credit_pulses++;
      credits++;
      if (credits > 4) fail("fill_credit pulse with no beat owed (more than 4 credits)");
    end

    // miss port
    if (settled && miss_valid) fail("miss_valid high during the core reset");
    if (miss_valid && stale_pending() != 0 && l2_rst_n && !in_reset) begin
      fail($sformatf("miss_valid high (miss_id %02h, block %09h) while %0d misses from before the core reset still wait for beats (the drain)",
                     miss_id, miss_addr, stale_pending()));
    end
    if (!in_reset && held_valid) begin
      if (!miss_valid) begin
        fail("miss_valid fell before the miss was taken");
      end else if ({miss_addr, miss_id, miss_desc} != held_payload) begin
        fail($sformatf("miss payload changed while stalled: %013h became %013h", held_payload, {miss_addr, miss_id, miss_desc}));
      end
    end
    if (!l2_rst_n) begin
      ready_driven = 1'b0;
    end else begin
      ready_driven = random_percent(seed, ready_percent);
    end
    miss_ready <= ready_driven;
    held_valid = miss_valid && !ready_driven && !in_reset;
    held_payload = {miss_addr, miss_id, miss_desc};

    // fill beats, also while the core is in reset
    if (!l2_rst_n || credits == 0 || !random_percent(seed, beat_percent)) begin
      send_idle();
    end else begin
      int ready_list [$];
      ready_list.delete();
      foreach (pending[i]) begin
        if (pending[i].held) continue;
        if ((!pending[i].sent[0] && pending[i].due0 <= cycle) ||
            (!pending[i].sent[1] && !pending[i].second_held && pending[i].due1 <= cycle)) begin
          ready_list.push_back(i);
        end
      end
      if (ready_list.size() == 0) begin
        send_idle();
      end else begin
        int i;
        int beat;
        i = ready_list[random_below(seed, ready_list.size())];
        if (!pending[i].sent[0] && pending[i].due0 <= cycle) begin
          beat = 0;
          if (!pending[i].sent[1] && !pending[i].second_held && pending[i].due1 <= cycle && random_percent(seed, 50)) beat = 1;
        end else begin
          beat = 1;
        end
        fill_valid <= 1'b1;
        fill_id <= pending[i].id;
        credits--;
        if (credits < min_credits) min_credits = credits;
        beats++;
        if (in_reset) reset_beats++;
        if (pending[i].duplicate && (pending[i].sent[0] ^ pending[i].sent[1]) && !pending[i].stale) begin
          // a protocol violation kept on purpose: a second copy of the beat already sent, which
          // the cache drops. It leaves the cache's owed count short until the L2 is idle again.
          fill_beat <= pending[i].sent[1];
          fill_data <= {4{random_next(seed)}};
          pending[i].duplicate = 1'b0;
          duplicate_beats++;
          short_beats++;
        end else begin
          fill_beat <= beat[0];
          fill_data <= block_beat(pending[i].address, beat[0]);
          pending[i].sent = pending[i].sent | (2'b01 << beat);
          if (pending[i].stale) begin
            stale_beats++;
            last_stale_beat = cycle;
          end
          if (pending[i].sent[0] && pending[i].sent[1]) begin
            busy[pending[i].id] = 1'b0;
            if (!pending[i].stale && unanswered.exists(pending[i].address)) unanswered[pending[i].address]--;
            pending.delete(i);
          end
        end
      end
    end
    if (pending.size() == 0) short_beats = 0;
  end

  initial begin
    miss_ready = 1'b0;
    fill_valid = 1'b0;
    fill_id = '0;
    fill_beat = 1'b0;
    fill_data = '0;
    foreach (busy[i]) busy[i] = 1'b0;
    foreach (set_count[i]) set_count[i] = 0;
    foreach (index_misses[i]) index_misses[i] = 0;
    foreach (bank_misses[i]) bank_misses[i] = 0;
  end

endmodule
