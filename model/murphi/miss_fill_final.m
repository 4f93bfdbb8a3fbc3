-- miss and fill protocol of the final revision, whose L2 sends the two beats
-- of a fill in consecutive cycles

const
  BANKS: 2;
  ENTRIES: 1;
  BLOCKS: 2;
  CREDITS: 4;
  FILL_QUEUE: 4;
  L2_SLOTS: 4;
  RESETS: 3;

type
  Bank: scalarset(BANKS);
  Entry: scalarset(ENTRIES);
  Block: scalarset(BLOCKS);
  L2Slot: scalarset(L2_SLOTS);
  Beat: 0..1;
  Epoch: 0..1;
  CreditCount: 0..CREDITS;
  QueueIndex: 0..FILL_QUEUE-1;
  QueueCount: 0..FILL_QUEUE;
  OwedCount: 0..2*L2_SLOTS;
  ResetCount: 0..RESETS;

  -- issue: request on the cache's miss path, wait: taken by the L2,
  -- done: both beats in the line buffer, line write pending
  EntryState: enum {Free, Issue, Wait, Done};

  MissEntry: record
    state: EntryState;
    block: Block;
    have: array[Beat] of boolean;
    line: array[Beat] of Block;
  end;

  -- stale is a ghost bit that the cache never sees. It marks the answer to a
  -- miss sent before the latest core reset, which no entry may take. second
  -- is a ghost too and marks the later beat of a fill.
  FillBeat: record
    epoch: Epoch;
    bank: Bank;
    entry: Entry;
    beat: Beat;
    data: Block;
    stale: boolean;
    second: boolean;
  end;

  -- the L2 holds its misses in slots and does not look at the id, so it also
  -- answers two misses with one id
  L2Miss: record
    pending: boolean;
    epoch: Epoch;
    bank: Bank;
    entry: Entry;
    block: Block;
    sent: array[Beat] of boolean;
    stale: boolean;
  end;

var
  epoch: Epoch;
  in_reset: boolean;
  draining: boolean;
  owed: OwedCount;
  entries: array[Bank] of array[Entry] of MissEntry;
  fill_queue: array[QueueIndex] of FillBeat;
  fill_count: QueueCount;
  credit_wire: CreditCount;
  l2_credits: CreditCount;
  l2_misses: array[L2Slot] of L2Miss;
  resets: ResetCount;
  resets_done: boolean;

  -- ghosts: a first beat taken by an entry whose second beat has not yet
  -- reached the bank, and a core reset since then
  lone: boolean;
  lone_bank: Bank;
  lone_entry: Entry;
  reset_since_lone: boolean;

procedure ClearEntry(var e: MissEntry);
begin
  e.state := Free;
  undefine e.block;
  for b: Beat do
    e.have[b] := false;
    undefine e.line[b];
  endfor;
end;

procedure ClearL2Miss(var m: L2Miss);
begin
  m.pending := false;
  undefine m.epoch;
  undefine m.bank;
  undefine m.entry;
  undefine m.block;
  for b: Beat do
    m.sent[b] := false;
  endfor;
  m.stale := false;
end;

function BlockBusy(bank: Bank; blk: Block): boolean;
begin
  return exists n: Entry do
    entries[bank][n].state != Free & entries[bank][n].block = blk
  endexists;
end;

function BeatsUnsent(): OwedCount;
var
  count: OwedCount;
begin
  count := 0;
  for s: L2Slot do
    for b: Beat do
      if l2_misses[s].pending & !l2_misses[s].sent[b] then
        count := count + 1;
      endif;
    endfor;
  endfor;
  return count;
end;

function StalePending(): boolean;
begin
  return exists s: L2Slot do l2_misses[s].pending & l2_misses[s].stale endexists;
end;

function AllIdle(): boolean;
begin
  return !in_reset
    & !draining
    & owed = 0
    & fill_count = 0
    & credit_wire = 0
    & l2_credits = CREDITS
    & (forall b: Bank do forall n: Entry do entries[b][n].state = Free endforall endforall)
    & (forall s: L2Slot do !l2_misses[s].pending endforall);
end;

startstate "power up"
begin
  epoch := 0;
  in_reset := false;
  draining := false;
  owed := 0;
  for b: Bank do
    for n: Entry do
      ClearEntry(entries[b][n]);
    endfor;
  endfor;
  for i: QueueIndex do
    undefine fill_queue[i];
  endfor;
  fill_count := 0;
  credit_wire := 0;
  l2_credits := CREDITS;
  for s: L2Slot do
    ClearL2Miss(l2_misses[s]);
  endfor;
  resets := 0;
  resets_done := false;
  lone := false;
  undefine lone_bank;
  undefine lone_entry;
  reset_since_lone := false;
end;

-- bank: a lookup misses and takes a free entry, also during the drain
ruleset b: Bank; n: Entry; blk: Block do
  rule "allocate"
    !in_reset & entries[b][n].state = Free & !BlockBusy(b, blk)
  ==>
  begin
    entries[b][n].state := Issue;
    entries[b][n].block := blk;
  end;
endruleset;

-- miss port: closed during the drain, the L2 takes the request into any free slot
ruleset b: Bank; n: Entry; s: L2Slot do
  rule "miss accepted"
    !in_reset & !draining & entries[b][n].state = Issue & !l2_misses[s].pending
  ==>
  begin
    l2_misses[s].pending := true;
    l2_misses[s].epoch := epoch;
    l2_misses[s].bank := b;
    l2_misses[s].entry := n;
    l2_misses[s].block := entries[b][n].block;
    l2_misses[s].stale := false;
    owed := owed + 2;
    entries[b][n].state := Wait;
  end;
endruleset;

-- L2: both beats of a pending miss back to back, in either order, once it
-- holds two credits. The pin register and the fan-out register keep the
-- order, so the two beats stay neighbors in the queue.
ruleset s: L2Slot; first: Beat do
  rule "l2 sends fill"
    l2_misses[s].pending & !l2_misses[s].sent[0] & !l2_misses[s].sent[1] & l2_credits >= 2
  ==>
  var
    beat: Beat;
  begin
    for k: 0..1 do
      if fill_count = FILL_QUEUE then
        error "fill beat arrives at a full fill queue";
      endif;
      beat := (k = 0 ? first : 1 - first);
      l2_credits := l2_credits - 1;
      fill_queue[fill_count].epoch := l2_misses[s].epoch;
      fill_queue[fill_count].bank := l2_misses[s].bank;
      fill_queue[fill_count].entry := l2_misses[s].entry;
      fill_queue[fill_count].beat := beat;
      fill_queue[fill_count].data := l2_misses[s].block;
      fill_queue[fill_count].stale := l2_misses[s].stale;
      fill_queue[fill_count].second := k = 1;
      fill_count := fill_count + 1;
      l2_misses[s].sent[beat] := true;
    endfor;
    ClearL2Miss(l2_misses[s]);
  end;
endruleset;

-- pin register: the beat is counted off, used or dropped, and returns one credit
-- either way, in reset too
rule "fill beat leaves queue"
  fill_count > 0
==>
var
  f: FillBeat;
  taken: boolean;
begin
  f := fill_queue[0];
  for i: QueueIndex do
    if i < FILL_QUEUE - 1 then
      fill_queue[i] := fill_queue[i + 1];
    endif;
  endfor;
  undefine fill_queue[FILL_QUEUE - 1];
  fill_count := fill_count - 1;

  if credit_wire = CREDITS then
    error "more credit pulses than credits";
  endif;
  credit_wire := credit_wire + 1;

  if owed = 0 then
    error "beat arrives that the L2 does not owe";
  endif;
  owed := owed - 1;

  -- the bank takes a beat into any allocated entry that lacks it, also into
  -- one whose miss has not yet left the cache
  taken := !in_reset
    & !draining
    & f.epoch = epoch
    & entries[f.bank][f.entry].state != Free
    & !entries[f.bank][f.entry].have[f.beat];

  if taken & f.stale then
    error "fill for a miss from before a core reset reaches an entry";
  endif;
  if !taken & !f.stale then
    error "beat of a live miss dropped";
  endif;

  -- the bank may pop on a first beat, so its second must follow and be
  -- taken, unless a core reset came between them
  if lone then
    if !f.second | f.bank != lone_bank | f.entry != lone_entry then
      error "another beat reaches the banks between the two beats of a fill";
    endif;
    if !taken & !reset_since_lone then
      error "second beat of a fill dropped after its first was taken";
    endif;
    lone := false;
    undefine lone_bank;
    undefine lone_entry;
    reset_since_lone := false;
  elsif taken & f.second then
    error "second beat of a fill taken after its first was dropped";
  endif;
  if taken & !f.second then
    lone := true;
    lone_bank := f.bank;
    lone_entry := f.entry;
  endif;

  if taken then
    if f.data != entries[f.bank][f.entry].block then
      error "miss entry filled with another block's data";
    endif;
    entries[f.bank][f.entry].have[f.beat] := true;
    entries[f.bank][f.entry].line[f.beat] := f.data;
    if entries[f.bank][f.entry].have[1 - f.beat] then
      entries[f.bank][f.entry].state := Done;
    endif;
  endif;
end;

-- fill_credit pulse reaches the L2
rule "credit returns"
  credit_wire > 0
==>
begin
  if l2_credits = CREDITS then
    error "L2 credit count above 4";
  endif;
  credit_wire := credit_wire - 1;
  l2_credits := l2_credits + 1;
end;

-- line write at the FIFO head frees the entry
ruleset b: Bank; n: Entry do
  rule "line written"
    entries[b][n].state = Done
  ==>
  begin
    for beat: Beat do
      if entries[b][n].line[beat] != entries[b][n].block then
        error "line written with another block's data";
      endif;
    endfor;
    ClearEntry(entries[b][n]);
  end;
endruleset;

-- core reset at any moment, also during a drain. The L2 and the fill path do
-- not see it. Every answer still owed belongs to a miss that is now gone.
rule "core reset begins"
  !resets_done & !in_reset & resets < RESETS
==>
begin
  for b: Bank do
    for n: Entry do
      ClearEntry(entries[b][n]);
    endfor;
  endfor;
  for s: L2Slot do
    if l2_misses[s].pending then
      l2_misses[s].stale := true;
    endif;
  endfor;
  for i: QueueIndex do
    if i < fill_count then
      fill_queue[i].stale := true;
    endif;
  endfor;
  in_reset := true;
  draining := true;
  resets := resets + 1;
  if lone then
    reset_since_lone := true;
  endif;
end;

rule "core reset ends"
  in_reset
==>
begin
  in_reset := false;
  epoch := 1 - epoch;
end;

rule "drain ends"
  !in_reset & draining & owed = 0
==>
begin
  draining := false;
end;

-- from here on no more resets, so that the liveness check below cannot be
-- met by a reset that clears the entries
rule "last reset done"
  !resets_done
==>
begin
  resets_done := true;
end;

invariant "credits conserved"
  l2_credits + credit_wire + fill_count = CREDITS;

invariant "owed count matches the beats the L2 still has to deliver"
  owed = fill_count + BeatsUnsent();

invariant "live misses at the L2 belong to waiting entries"
  forall s: L2Slot do
    (l2_misses[s].pending & !l2_misses[s].stale)
      -> (l2_misses[s].epoch = epoch
          & entries[l2_misses[s].bank][l2_misses[s].entry].state = Wait
          & entries[l2_misses[s].bank][l2_misses[s].entry].block = l2_misses[s].block)
  endforall;

liveness "every miss completes without a reset"
  resets_done & AllIdle();

-- the model must reach the cases it was sized for
cover "stale beat at the fill queue head"
  fill_count > 0 & fill_queue[0].stale;

cover "stale beat with the current epoch at the fill queue head"
  fill_count > 0 & fill_queue[0].stale & fill_queue[0].epoch = epoch & !in_reset;

cover "fill queue full"
  fill_count = FILL_QUEUE;

cover "beat 1 before beat 0"
  exists b: Bank do exists n: Entry do
    entries[b][n].state = Wait & entries[b][n].have[1] & !entries[b][n].have[0]
  endexists endexists;

cover "core reset between the two beats of a fill"
  lone & reset_since_lone;

cover "two fills in the queue"
  fill_count = FILL_QUEUE & fill_queue[0].second = false & fill_queue[2].second = false;

cover "entry waits at the miss port during the drain"
  draining & !in_reset & StalePending()
  & exists b: Bank do exists n: Entry do entries[b][n].state = Issue endexists endexists;

cover "miss still pending after every core reset"
  resets = RESETS & StalePending();
