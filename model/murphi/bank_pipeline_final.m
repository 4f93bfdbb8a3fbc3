const
  SETS: 2;
  WAYS: 2;
  TAGS: 3;
  BLOCKS: 4;
  ENTRIES: 2;
  LOOKUP_DEPTH: 3;
  RF_WORDS: 4;
  OUT_DEPTH: 3;
  FIFO_LIMIT: 4;

type
  Set: 0..SETS-1;
  Way: 0..WAYS-1;
  Tag: 0..TAGS-1;
  TagWord: 0..TAGS;
  Block: 0..BLOCKS-1;
  MissIndex: 0..ENTRIES-1;
  Age: 0..FIFO_LIMIT-1;
  LookupIndex: 0..LOOKUP_DEPTH-1;
  LookupCount: 0..LOOKUP_DEPTH;
  WordIndex: 0..RF_WORDS-1;
  WordCount: 0..RF_WORDS;
  OutIndex: 0..OUT_DEPTH-1;
  OutCount: 0..OUT_DEPTH;
  FifoCount: 0..FIFO_LIMIT;

  -- choices of the environment at one edge
  Dispatch: 0..BLOCKS+1;
  FillChoice: 0..ENTRIES;

  Pass: record
    has_block: boolean;
    block: Block;
    age: Age;
  end;

  Kind: enum {EmptyPass, Hit, Miss};

  FifoEntry: record
    kind: Kind;
    set: Set;
    way: Way;
    block: Block;
    entry: MissIndex;
    age: Age;
  end;

  -- halves in the order in which their beats arrive, which covers either
  -- beat order, since the model's data is the block alone
  Half: 0..1;
  BeatCount: 0..2;

  -- brought and sent are ghosts, the halves written by beats of this miss
  -- and the beats that the L2 has sent for it
  MissEntry: record
    valid: boolean;
    present: array[Half] of boolean;
    block: Block;
    way: Way;
    brought: BeatCount;
    sent: BeatCount;
  end;

  Matches: array[Way] of boolean;

  PendingWrite: record
    valid: boolean;
    set: Set;
    way: Way;
    tag: Tag;
  end;

  Bank: record
    -- top side
    credits: LookupCount;
    fifo_count: FifoCount;
    x1_valid: boolean;
    x1: Pass;
    credit_pulse: boolean;

    -- lookup queue
    lookup_count: LookupCount;
    lookup: array[LookupIndex] of Pass;

    -- tag pipeline
    tag_sram: array[Set] of array[Way] of TagWord;
    tag_out: array[Way] of TagWord;
    valid: array[Set] of array[Way] of boolean;
    lru: array[Set] of Way;
    l1_valid: boolean;
    l1: Pass;
    l1_saved: boolean;
    l1_match: Matches;
    l2_valid: boolean;
    l2: Pass;
    l2_match: Matches;
    pending: PendingWrite;
    q_valid: boolean;
    q: FifoEntry;

    -- miss entries
    miss: array[MissIndex] of MissEntry;

    -- wait FIFO: register file, its read output and the flop output queue
    rf: array[WordIndex] of FifoEntry;
    rf_count: WordCount;
    rf_out_valid: boolean;
    rf_out: FifoEntry;
    out_count: OutCount;
    out: array[OutIndex] of FifoEntry;
    adv_ready: boolean;

    -- fill inputs: the entry whose second beat is due in the next cycle
    second_due: FillChoice;

    -- texel select: a pop at the last edge
    read_valid: boolean;

    -- data SRAM
    data: array[Set] of array[Way] of Block;
  end;

var
  bk: Bank;

function BlockSet(b: Block): Set;
begin
  return b / TAGS;
end;

function BlockTag(b: Block): Tag;
begin
  return b % TAGS;
end;

function NoTag(): TagWord;
begin
  return TAGS;
end;

procedure ClearPass(var p: Pass);
begin
  undefine p;
end;

procedure ClearEntry(var e: FifoEntry);
begin
  undefine e;
end;

-- a free keeps the present bits, as the bank does
procedure ClearMiss(var m: MissEntry);
begin
  m.valid := false;
  undefine m.block;
  undefine m.way;
  undefine m.brought;
  undefine m.sent;
end;

procedure ClearPending(var p: PendingWrite);
begin
  p.valid := false;
  undefine p.set;
  undefine p.way;
  undefine p.tag;
end;

procedure DecrementAge(var a: Age);
begin
  if a = 0 then
    error "a pass younger than the popped one has age 0";
  endif;
  a := a - 1;
end;

startstate "reset"
begin
  bk.credits := LOOKUP_DEPTH;
  bk.fifo_count := 0;
  bk.x1_valid := false;
  ClearPass(bk.x1);
  bk.credit_pulse := false;

  bk.lookup_count := 0;
  for i: LookupIndex do
    ClearPass(bk.lookup[i]);
  endfor;

  for s: Set do
    for w: Way do
      bk.tag_sram[s][w] := NoTag();
      bk.valid[s][w] := false;
      undefine bk.data[s][w];
    endfor;
    bk.lru[s] := 0;
  endfor;
  undefine bk.tag_out;
  bk.l1_valid := false;
  ClearPass(bk.l1);
  bk.l1_saved := false;
  undefine bk.l1_match;
  bk.l2_valid := false;
  ClearPass(bk.l2);
  undefine bk.l2_match;
  ClearPending(bk.pending);
  bk.q_valid := false;
  ClearEntry(bk.q);

  for n: MissIndex do
    ClearMiss(bk.miss[n]);
    for h: Half do
      bk.miss[n].present[h] := false;
    endfor;
  endfor;
  bk.second_due := ENTRIES;
  bk.read_valid := false;

  for i: WordIndex do
    ClearEntry(bk.rf[i]);
  endfor;
  bk.rf_count := 0;
  bk.rf_out_valid := false;
  ClearEntry(bk.rf_out);
  bk.out_count := 0;
  for i: OutIndex do
    ClearEntry(bk.out[i]);
  endfor;
  bk.adv_ready := false;
end;

-- tag held by a way once every allocation so far is written
function TrueTag(var o: Bank; s: Set; w: Way): TagWord;
begin
  if o.pending.valid & o.pending.set = s & o.pending.way = w then
    return o.pending.tag;
  endif;
  return o.tag_sram[s][w];
end;

function FreeMiss(var o: Bank): FillChoice;
begin
  for n: MissIndex do
    if !o.miss[n].valid then
      return n;
    endif;
  endfor;
  return ENTRIES;
end;

-- a pending write of the same set decides the match of its own way
procedure FoldPending(var o: Bank; s: Set; t: Tag; var m: Matches);
begin
  if o.pending.valid & o.pending.set = s then
    m[o.pending.way] := o.pending.tag = t;
  endif;
end;

-- one firing is one rising edge of clk. other_ready stands for the other
-- banks' adv_ready and room in the return queue, f for the miss entry whose
-- beat is on the fill inputs in the cycle before the edge. The L2 answers a
-- miss once, with its two beats in consecutive cycles.
ruleset d: Dispatch; other_ready: boolean; f: FillChoice do
  rule "clock edge"
    (d = BLOCKS + 1 | (bk.credits > 0 & bk.fifo_count < FIFO_LIMIT))
    & (bk.second_due != ENTRIES | f = ENTRIES | (bk.miss[f].valid & bk.miss[f].sent = 0))
    & (bk.second_due = ENTRIES | f = bk.second_due)
  ==>
  var
    o: Bank;
    pop: boolean;
    s: Set;
    t: Tag;
    hit: boolean;
    hit_way: Way;
    victim: Way;
    free_entry: FillChoice;
    found_invalid: boolean;
    result_valid: boolean;
    result: FifoEntry;
    allocate: boolean;
    l2_stall: boolean;
    l2_now: Matches;
    l1_now: Matches;
    l1_moves: boolean;
    l1_free: boolean;
    candidate_valid: boolean;
    candidate: Pass;
    from_queue: boolean;
    issue: boolean;
    line_write: boolean;
    line_due: boolean;
    head_waits: boolean;
    half: Half;
    accept: boolean;
    arriving: boolean;
    head_entry: MissIndex;
    bypass: boolean;
    store: boolean;
    fetch: boolean;
    n: MissIndex;
  begin
    o := bk;

    -- the beat on the fill inputs, taken by a valid entry that lacks it
    accept := false;
    half := 0;
    if f != ENTRIES then
      if o.second_due != ENTRIES then
        half := 1;
      endif;
      if o.miss[f].valid then
        accept := !o.miss[f].present[half];
      endif;
    endif;

    -- a head that waits on its line. The line is complete when each half is
    -- present or arriving, and due when its first half arrives.
    head_waits := false;
    arriving := false;
    line_write := false;
    line_due := false;
    undefine head_entry;
    if o.out_count > 0 then
      head_waits := o.out[0].kind = Miss;
    endif;
    if head_waits then
      head_entry := o.out[0].entry;
      arriving := accept & f = head_entry;
      line_write := forall h: Half do o.miss[head_entry].present[h] | (arriving & half = h) endforall;
      line_due := arriving & !o.miss[head_entry].present[0] & !o.miss[head_entry].present[1];
    endif;

    -- pop at the top, and the data SRAM read of the popped head at this edge
    pop := o.adv_ready & other_ready;
    if pop then
      if o.out_count = 0 then
        error "pop with an empty head";
      endif;
      if o.out[0].kind = Miss then
        if !line_write then
          error "pass popped before its line is complete";
        endif;
        if o.read_valid then
          error "bypassed pop in the cycle after a pop, whose word select still runs";
        endif;
      endif;
      if o.out[0].age != 0 then
        error "pass popped out of dispatch order";
      endif;
      if o.out[0].kind = Hit then
        if isundefined(o.data[o.out[0].set][o.out[0].way]) then
          error "hit reads a line that was never written";
        endif;
        if o.data[o.out[0].set][o.out[0].way] != o.out[0].block then
          error "hit reads another block's line";
        endif;
      endif;
    endif;

    -- L2: corrected matches, compare, victim, allocation
    result_valid := false;
    undefine result;
    allocate := false;
    l2_stall := false;
    undefine l2_now;
    if o.l2_valid then
      if !o.l2.has_block then
        result.kind := EmptyPass;
        result.age := o.l2.age;
        result_valid := true;
      else
        s := BlockSet(o.l2.block);
        t := BlockTag(o.l2.block);
        l2_now := o.l2_match;
        FoldPending(o, s, t, l2_now);
        hit := false;
        for w: Way do
          if o.valid[s][w] then
            if l2_now[w] != (TrueTag(o, s, w) = t) then
              error "lookup compares against a stale tag";
            endif;
            if l2_now[w] then
              if hit then
                error "block found in two ways";
              endif;
              hit := true;
              hit_way := w;
            endif;
          endif;
        endfor;
        if hit then
          result.kind := Hit;
          result.set := s;
          result.way := hit_way;
          result.block := o.l2.block;
          result.age := o.l2.age;
          result_valid := true;
          bk.lru[s] := 1 - hit_way;
        else
          free_entry := FreeMiss(o);
          if free_entry = ENTRIES then
            l2_stall := true;
          else
            found_invalid := false;
            for w: Way do
              if !found_invalid & !o.valid[s][w] then
                found_invalid := true;
                victim := w;
              endif;
            endfor;
            if !found_invalid then
              victim := o.lru[s];
            endif;
            n := free_entry;
            allocate := true;
            bk.miss[n].valid := true;
            bk.miss[n].block := o.l2.block;
            bk.miss[n].way := victim;
            bk.miss[n].brought := 0;
            bk.miss[n].sent := 0;
            for h: Half do
              bk.miss[n].present[h] := false;
            endfor;
            bk.valid[s][victim] := true;
            bk.lru[s] := 1 - victim;
            result.kind := Miss;
            result.set := s;
            result.way := victim;
            result.block := o.l2.block;
            result.entry := n;
            result.age := o.l2.age;
            result_valid := true;
          endif;
        endif;
      endif;
    endif;

    -- L1: matches from the SRAM output in the first cycle, from the held
    -- register after that, corrected by the pending write
    undefine l1_now;
    if o.l1_valid then
      if o.l1.has_block then
        s := BlockSet(o.l1.block);
        t := BlockTag(o.l1.block);
        if o.l1_saved then
          l1_now := o.l1_match;
        else
          for w: Way do
            l1_now[w] := o.tag_out[w] = t;
          endfor;
        endif;
        FoldPending(o, s, t, l1_now);
      endif;
    endif;
    l1_moves := o.l1_valid & !l2_stall;
    l1_free := !o.l1_valid | !l2_stall;

    -- issue from the lookup queue head, or from X1 while the queue is empty.
    -- A pass with a block waits while the pending write has the tag port.
    candidate_valid := false;
    from_queue := false;
    undefine candidate;
    if o.lookup_count > 0 then
      candidate_valid := true;
      from_queue := true;
      candidate := o.lookup[0];
    elsif o.x1_valid then
      candidate_valid := true;
      candidate := o.x1;
    endif;
    issue := false;
    if candidate_valid & l1_free then
      issue := !candidate.has_block | !o.pending.valid;
    endif;

    -- tag SRAM: the pending write always goes in the cycle after its allocation
    if o.pending.valid then
      -- the macro returns the old word of the written address
      bk.tag_out[o.pending.way] := o.tag_sram[o.pending.set][o.pending.way];
      bk.tag_sram[o.pending.set][o.pending.way] := o.pending.tag;
    endif;
    if issue then
      if candidate.has_block then
        for w: Way do
          bk.tag_out[w] := o.tag_sram[BlockSet(candidate.block)][w];
        endfor;
      endif;
    endif;
    bk.credit_pulse := issue;

    -- L2 register
    if l1_moves then
      bk.l2_valid := true;
      bk.l2 := o.l1;
      bk.l2_match := l1_now;
    elsif o.l2_valid & !l2_stall then
      bk.l2_valid := false;
      ClearPass(bk.l2);
      undefine bk.l2_match;
    elsif o.l2_valid then
      bk.l2_match := l2_now;
    endif;

    -- L1 register, and the matches of a held pass
    if issue then
      bk.l1_valid := true;
      bk.l1 := candidate;
      bk.l1_saved := false;
      undefine bk.l1_match;
    elsif l1_moves then
      bk.l1_valid := false;
      ClearPass(bk.l1);
      bk.l1_saved := false;
      undefine bk.l1_match;
    elsif o.l1_valid then
      if o.l1.has_block then
        bk.l1_saved := true;
        bk.l1_match := l1_now;
      endif;
    endif;

    -- the SRAM output matters only to a block pass in its first L1 cycle
    if !bk.l1_valid then
      undefine bk.tag_out;
    elsif !bk.l1.has_block then
      undefine bk.tag_out;
    elsif bk.l1_saved then
      undefine bk.tag_out;
    endif;

    -- pending-write register lives exactly one cycle
    if allocate then
      bk.pending.valid := true;
      bk.pending.set := result.set;
      bk.pending.way := result.way;
      bk.pending.tag := BlockTag(result.block);
    else
      ClearPending(bk.pending);
    endif;

    -- lookup queue: pop the head that issued, then take the X1 pass
    if issue & from_queue then
      for i: LookupIndex do
        if i < LOOKUP_DEPTH - 1 then
          bk.lookup[i] := bk.lookup[i + 1];
        endif;
      endfor;
      ClearPass(bk.lookup[LOOKUP_DEPTH - 1]);
      bk.lookup_count := bk.lookup_count - 1;
    endif;
    if o.x1_valid & !(issue & !from_queue) then
      if bk.lookup_count = LOOKUP_DEPTH then
        error "lookup queue overflow";
      endif;
      bk.lookup[bk.lookup_count] := o.x1;
      bk.lookup_count := bk.lookup_count + 1;
    endif;

    -- Q register
    if result_valid then
      bk.q_valid := true;
      bk.q := result;
    else
      bk.q_valid := false;
      ClearEntry(bk.q);
    endif;

    -- wait FIFO decisions from the state before this edge, never from the pop
    bypass := o.q_valid & o.rf_count = 0 & !o.rf_out_valid & o.out_count != OUT_DEPTH;
    store := o.q_valid & !bypass;
    fetch := o.rf_count > 0 & o.out_count + (o.rf_out_valid ? 1 : 0) <= OUT_DEPTH - 1;

    -- output queue: line write, pop, then the read data or the bypassed Q.
    -- The line write frees the entry, also at the edge of its second beat.
    if line_write then
      if o.miss[head_entry].brought + (arriving ? 1 : 0) != 2 then
        error "line written with a half that no beat of its miss brought";
      endif;
      bk.data[o.out[0].set][o.out[0].way] := o.out[0].block;
      ClearMiss(bk.miss[head_entry]);
      bk.out[0].kind := Hit;
      undefine bk.out[0].entry;
    endif;
    if pop then
      for i: OutIndex do
        if i < OUT_DEPTH - 1 then
          bk.out[i] := bk.out[i + 1];
        endif;
      endfor;
      ClearEntry(bk.out[OUT_DEPTH - 1]);
      bk.out_count := bk.out_count - 1;
    endif;
    if o.rf_out_valid | bypass then
      if bk.out_count = OUT_DEPTH then
        error "output queue overflow";
      endif;
      if o.rf_out_valid then
        bk.out[bk.out_count] := o.rf_out;
      else
        bk.out[bk.out_count] := o.q;
      endif;
      bk.out_count := bk.out_count + 1;
    endif;

    -- register file: a word is read at the earliest one edge after its write
    if fetch then
      bk.rf_out_valid := true;
      bk.rf_out := o.rf[0];
      for i: WordIndex do
        if i < RF_WORDS - 1 then
          bk.rf[i] := bk.rf[i + 1];
        endif;
      endfor;
      ClearEntry(bk.rf[RF_WORDS - 1]);
      bk.rf_count := bk.rf_count - 1;
    else
      bk.rf_out_valid := false;
      ClearEntry(bk.rf_out);
    endif;
    if store then
      if bk.rf_count = RF_WORDS then
        error "register file overflow";
      endif;
      bk.rf[bk.rf_count] := o.q;
      bk.rf_count := bk.rf_count + 1;
    endif;

    -- a head that waits on its line is made ready at an edge without a pop,
    -- once its first beat arrives
    bk.adv_ready := false;
    if bk.out_count > 0 then
      bk.adv_ready := bk.out[0].kind != Miss;
    endif;
    if !pop & line_due then
      bk.adv_ready := true;
    endif;
    bk.read_valid := pop;

    -- replacement order only matters once a set is full
    for x: Set do
      if exists w: Way do !bk.valid[x][w] endexists then
        bk.lru[x] := 0;
      endif;
    endfor;

    -- fill beat into the line buffer, a refused one counted as sent
    if accept then
      bk.miss[f].present[half] := true;
    endif;
    if f != ENTRIES then
      if bk.miss[f].valid then
        bk.miss[f].sent := bk.miss[f].sent + 1;
        if accept then
          bk.miss[f].brought := bk.miss[f].brought + 1;
        endif;
      endif;
    endif;
    if f != ENTRIES & o.second_due = ENTRIES then
      bk.second_due := f;
    else
      bk.second_due := ENTRIES;
    endif;

    -- ages move up with the pop
    if pop then
      if o.x1_valid then DecrementAge(bk.x1.age); endif;
      for i: LookupIndex do
        if i < bk.lookup_count then DecrementAge(bk.lookup[i].age); endif;
      endfor;
      if bk.l1_valid then DecrementAge(bk.l1.age); endif;
      if bk.l2_valid then DecrementAge(bk.l2.age); endif;
      if bk.q_valid then DecrementAge(bk.q.age); endif;
      for i: WordIndex do
        if i < bk.rf_count then DecrementAge(bk.rf[i].age); endif;
      endfor;
      if bk.rf_out_valid then DecrementAge(bk.rf_out.age); endif;
      for i: OutIndex do
        if i < bk.out_count then DecrementAge(bk.out[i].age); endif;
      endfor;
    endif;

    -- top: dispatch into X1 and count credits and FIFO space
    if d = BLOCKS + 1 then
      bk.x1_valid := false;
      ClearPass(bk.x1);
    else
      bk.x1_valid := true;
      bk.x1.has_block := d < BLOCKS;
      if d < BLOCKS then
        bk.x1.block := d;
      else
        undefine bk.x1.block;
      endif;
      if pop then
        bk.x1.age := o.fifo_count - 1;
      else
        bk.x1.age := o.fifo_count;
      endif;
    endif;
    bk.credits := o.credits - (d = BLOCKS + 1 ? 0 : 1) + (o.credit_pulse ? 1 : 0);
    bk.fifo_count := o.fifo_count + (d = BLOCKS + 1 ? 0 : 1) - (pop ? 1 : 0);
  end;
endruleset;

invariant "block never in two ways of a set"
  forall s: Set do forall w: Way do forall v: Way do
    (w != v & bk.valid[s][w] & bk.valid[s][v])
      -> TrueTag(bk, s, w) != TrueTag(bk, s, v)
  endforall endforall endforall;

invariant "credits cover the passes in the bank"
  bk.credits + bk.lookup_count + (bk.x1_valid ? 1 : 0) + (bk.credit_pulse ? 1 : 0) = LOOKUP_DEPTH;

invariant "top's FIFO count matches the passes in the bank"
  bk.fifo_count = (bk.x1_valid ? 1 : 0) + bk.lookup_count + (bk.l1_valid ? 1 : 0)
    + (bk.l2_valid ? 1 : 0) + (bk.q_valid ? 1 : 0) + bk.rf_count
    + (bk.rf_out_valid ? 1 : 0) + bk.out_count;

invariant "head never starves while the register file holds entries"
  bk.out_count = 0 -> (bk.rf_count = 0 & !bk.rf_out_valid);

liveness "every pass pops"
  bk.fifo_count = 0;

-- the model must reach the cases it was sized for
cover "lookup held in L1 behind a miss with no free entry"
  bk.l1_valid & bk.l1.has_block & bk.l2_valid & FreeMiss(bk) = ENTRIES;

cover "two misses on one victim"
  exists m: MissIndex do exists n: MissIndex do
    m != n & bk.miss[m].valid & bk.miss[n].valid
    & BlockSet(bk.miss[m].block) = BlockSet(bk.miss[n].block) & bk.miss[m].way = bk.miss[n].way
  endexists endexists;

cover "two passes wait in the lookup queue"
  bk.lookup_count >= 2;

cover "output queue full with the register file in use"
  bk.out_count = OUT_DEPTH & bk.rf_count > 0;

cover "head waits for its fill"
  bk.out_count > 0 & bk.out[0].kind = Miss;

cover "head made ready by the first beat of its fill"
  bk.adv_ready & bk.out_count > 0 & bk.out[0].kind = Miss;

cover "second beat due for the head"
  bk.out_count > 0 & bk.out[0].kind = Miss & bk.second_due = bk.out[0].entry;
