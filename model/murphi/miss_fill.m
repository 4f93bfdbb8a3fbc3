-- miss and fill protocol

const
  BANKS: 2;
  ENTRIES: 1;
  BLOCKS: 2;
  CREDITS: 4;
  FILL_QUEUE: 4;

type
  Bank: 0..BANKS-1;
  Entry: 0..ENTRIES-1;
  Block: 0..BLOCKS-1;
  Beat: 0..1;
  Epoch: 0..1;
  CreditCount: 0..CREDITS;
  QueueIndex: 0..FILL_QUEUE-1;
  QueueCount: 0..FILL_QUEUE;

  -- issue: request on the cache's miss path, wait: taken by the L2,
  -- done: both beats in the line buffer, line write pending
  EntryState: enum {Free, Issue, Wait, Done};

  MissEntry: record
    state: EntryState;
    block: Block;
    have: array[Beat] of boolean;
    line: array[Beat] of Block;
  end;

  FillBeat: record
    epoch: Epoch;
    bank: Bank;
    entry: Entry;
    beat: Beat;
    data: Block;
  end;

  -- the L2 keeps its misses by id, so a second miss with a pending id is caught
  L2Miss: record
    pending: boolean;
    block: Block;
    sent: array[Beat] of boolean;
  end;

var
  epoch: Epoch;
  entries: array[Bank] of array[Entry] of MissEntry;
  fill_queue: array[QueueIndex] of FillBeat;
  fill_count: QueueCount;
  credit_wire: CreditCount;
  l2_credits: CreditCount;
  l2_misses: array[Epoch] of array[Bank] of array[Entry] of L2Miss;
  resets_done: boolean;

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
  undefine m.block;
  for b: Beat do
    m.sent[b] := false;
  endfor;
end;

procedure ClearFillQueue();
begin
  for i: QueueIndex do
    undefine fill_queue[i];
  endfor;
  fill_count := 0;
end;

function BlockBusy(bank: Bank; blk: Block): boolean;
begin
  return exists n: Entry do
    entries[bank][n].state != Free & entries[bank][n].block = blk
  endexists;
end;

function AllIdle(): boolean;
begin
  return fill_count = 0
    & credit_wire = 0
    & l2_credits = CREDITS
    & (forall b: Bank do forall n: Entry do entries[b][n].state = Free endforall endforall)
    & (forall p: Epoch do forall b: Bank do forall n: Entry do
         !l2_misses[p][b][n].pending
       endforall endforall endforall);
end;

startstate "power up"
begin
  epoch := 0;
  for b: Bank do
    for n: Entry do
      ClearEntry(entries[b][n]);
    endfor;
  endfor;
  ClearFillQueue();
  credit_wire := 0;
  l2_credits := CREDITS;
  for p: Epoch do
    for b: Bank do
      for n: Entry do
        ClearL2Miss(l2_misses[p][b][n]);
      endfor;
    endfor;
  endfor;
  resets_done := false;
end;

-- bank: a lookup misses and takes a free entry
ruleset b: Bank; n: Entry; blk: Block do
  rule "allocate"
    entries[b][n].state = Free & !BlockBusy(b, blk)
  ==>
  begin
    entries[b][n].state := Issue;
    entries[b][n].block := blk;
  end;
endruleset;

-- miss port: the L2 takes the request
ruleset b: Bank; n: Entry do
  rule "miss accepted"
    entries[b][n].state = Issue
  ==>
  begin
    if l2_misses[epoch][b][n].pending then
      error "L2 receives a miss whose id it still holds";
    endif;
    l2_misses[epoch][b][n].pending := true;
    l2_misses[epoch][b][n].block := entries[b][n].block;
    entries[b][n].state := Wait;
  end;
endruleset;

-- L2: one beat of a pending miss, in either order, only with a credit
ruleset p: Epoch; b: Bank; n: Entry; beat: Beat do
  rule "l2 sends beat"
    l2_misses[p][b][n].pending & !l2_misses[p][b][n].sent[beat] & l2_credits > 0
  ==>
  begin
    if fill_count = FILL_QUEUE then
      error "fill beat arrives at a full fill queue";
    endif;
    l2_credits := l2_credits - 1;
    fill_queue[fill_count].epoch := p;
    fill_queue[fill_count].bank := b;
    fill_queue[fill_count].entry := n;
    fill_queue[fill_count].beat := beat;
    fill_queue[fill_count].data := l2_misses[p][b][n].block;
    fill_count := fill_count + 1;
    l2_misses[p][b][n].sent[beat] := true;
    if l2_misses[p][b][n].sent[1 - beat] then
      ClearL2Miss(l2_misses[p][b][n]);
    endif;
  end;
endruleset;

-- fill queue head: used or dropped, one credit back either way
rule "fill beat leaves queue"
  fill_count > 0
==>
var
  f: FillBeat;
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

  if f.epoch = epoch
     & entries[f.bank][f.entry].state = Wait
     & !entries[f.bank][f.entry].have[f.beat] then
    if f.data != entries[f.bank][f.entry].block then
      error "miss entry filled with another block's data";
    endif;
    entries[f.bank][f.entry].have[f.beat] := true;
    entries[f.bank][f.entry].line[f.beat] := f.data;
    if entries[f.bank][f.entry].have[1 - f.beat] then
      entries[f.bank][f.entry].state := Done;
    endif;
  elsif f.epoch = epoch then
    -- the current epoch has exactly one answer per miss, so nothing here may be dropped
    error "beat of the current epoch not awaited";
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

function OldEpochPending(): boolean;
begin
  return exists b: Bank do exists n: Entry do
    l2_misses[1 - epoch][b][n].pending
  endexists endexists;
end;

-- core reset at any moment, the L2 not reset. The L2's credit count must be
-- set back to 4 with the core reset, and no beat may be in flight then.
-- The epoch is one bit, so the L2 must have answered every miss from before
-- the previous core reset when the next one starts.
rule "core reset"
  !resets_done & !OldEpochPending()
==>
begin
  for b: Bank do
    for n: Entry do
      ClearEntry(entries[b][n]);
    endfor;
  endfor;
  ClearFillQueue();
  credit_wire := 0;
  l2_credits := CREDITS;
  epoch := 1 - epoch;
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

invariant "current epoch misses belong to live entries"
  forall b: Bank do forall n: Entry do
    l2_misses[epoch][b][n].pending
      -> (entries[b][n].state = Wait & l2_misses[epoch][b][n].block = entries[b][n].block)
  endforall endforall;

liveness "every miss completes without a reset"
  resets_done & AllIdle();

-- the model must reach the cases it was sized for
cover "stale beat at the fill queue head"
  fill_count > 0 & fill_queue[0].epoch != epoch;

cover "fill queue full"
  fill_count = FILL_QUEUE;

cover "beat 1 before beat 0"
  exists b: Bank do exists n: Entry do
    entries[b][n].state = Wait & entries[b][n].have[1] & !entries[b][n].have[0]
  endexists endexists;

cover "misses of both epochs pending at the L2"
  OldEpochPending()
  & exists b: Bank do exists n: Entry do l2_misses[epoch][b][n].pending endexists endexists;
