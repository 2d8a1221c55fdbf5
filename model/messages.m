const
  ENTRIES: 2;
  PAGES: 3;
  -- bursts owed per page and token, standing for 4 data and 1 scale burst
  HALF: 2;
  COUNT_MAX: 6;
  -- scaled from 880 so that a K and a V add after admission still fit
  GUARD: 2;
  CREDITS: 1;
  OWED: 4;
  MEMORY: 2;
  EPOCHS: 4;

type
  Entry: scalarset(ENTRIES);
  Page: scalarset(PAGES);
  OwedSlot: scalarset(OWED);
  QueueSlot: scalarset(CREDITS);
  MemorySlot: scalarset(MEMORY);
  Count: 0..COUNT_MAX;
  CreditCount: 0..CREDITS;
  Epoch: 0..EPOCHS-1;
  BeatKind: enum { K_BEAT, V_BEAT };

  TrackerEntry: record
    count: Count;
    page: Page;
    reserved: boolean;
  end;

  -- page is a ghost field, never seen by the design
  Burst: record
    entry: Entry;
    page: Page;
  end;

  TaggedBurst: record
    epoch: Epoch;
    entry: Entry;
    page: Page;
  end;

  SkidBeat: record
    kind: BeatKind;
    page: Page;
  end;

var
  tracker: array [Entry] of TrackerEntry;
  epoch: Epoch;
  in_reset: boolean;
  clocked: boolean;

  source_next: BeatKind;
  offer_valid: boolean;
  skid: SkidBeat;

  token_open: boolean;
  reserved_entry: Entry;

  owed: array [OwedSlot] of Burst;
  credits: CreditCount;
  queue: array [QueueSlot] of Burst;
  memory: array [MemorySlot] of TaggedBurst;
  top_ack: TaggedBurst;
  stale_dropped: boolean;


-- helpers

function valid_entry(e: Entry): boolean;
begin
  return tracker[e].count > 0;
end;

function free_entry(e: Entry): boolean;
begin
  return tracker[e].count = 0 & !tracker[e].reserved;
end;

function page_match(e: Entry; p: Page): boolean;
begin
  return valid_entry(e) & tracker[e].page = p;
end;

function page_in_tracker(p: Page): boolean;
begin
  return exists e: Entry do page_match(e, p) end;
end;

function owed_room(): 0..OWED;
var n: 0..OWED;
begin
  n := 0;
  for o: OwedSlot do
    if isundefined(owed[o].entry) then n := n + 1; endif;
  end;
  return n;
end;

procedure push_owed(e: Entry; p: Page);
var n: 0..HALF;
begin
  n := 0;
  for o: OwedSlot do
    if n < HALF & isundefined(owed[o].entry) then
      owed[o].entry := e;
      owed[o].page := p;
      n := n + 1;
    endif;
  end;
  assert n = HALF "owed queue overflow";
end;

-- the gather compare: valid entries and the beat waiting in the skid buffer
function gather_match(p: Page): boolean;
begin
  return page_in_tracker(p) | (!isundefined(skid.page) & skid.page = p);
end;

-- ground truth: some burst of p of this epoch is owed or not yet acknowledged
function unacknowledged(p: Page): boolean;
begin
  return (exists o: OwedSlot do !isundefined(owed[o].entry) & owed[o].page = p end)
    | (exists q: QueueSlot do !isundefined(queue[q].entry) & queue[q].page = p end)
    | (exists m: MemorySlot do !isundefined(memory[m].entry) & memory[m].epoch = epoch & memory[m].page = p end)
    | (!isundefined(top_ack.entry) & top_ack.epoch = epoch & top_ack.page = p);
end;

function slice_idle(): boolean;
begin
  return isundefined(skid.kind)
    & !token_open
    & owed_room() = OWED
    & credits = CREDITS
    & (forall e: Entry do free_entry(e) end);
end;

-- wake terms of the slice gate enable
function wake(): boolean;
begin
  return in_reset | offer_valid | !isundefined(top_ack.entry);
end;

procedure clear_core();
begin
  for e: Entry do
    tracker[e].count := 0;
    undefine tracker[e].page;
    tracker[e].reserved := false;
  end;
  undefine skid;
  token_open := false;
  undefine reserved_entry;
  undefine owed;
  credits := CREDITS;
  undefine queue;
  undefine top_ack;
  clocked := true;
end;

startstate "power on"
begin
  clear_core();
  epoch := 0;
  in_reset := false;
  source_next := K_BEAT;
  offer_valid := false;
  undefine memory;
  stale_dropped := false;
end;

-- ingress

rule "offer beat"
  !offer_valid
==>
begin
  offer_valid := true;
end;

-- ready is masked by the registered gate enable
ruleset p: Page do
  rule "accept beat"
    offer_valid & clocked & !in_reset & isundefined(skid.kind)
  ==>
  begin
    skid.kind := source_next;
    skid.page := p;
    offer_valid := false;
    if source_next = K_BEAT then source_next := V_BEAT; else source_next := K_BEAT; endif;
  end;
end;

-- admission takes two entries: the K page and one reserved for the V page

ruleset k: Entry; r: Entry do
  rule "admit token"
    clocked & !in_reset & !token_open
    & !isundefined(skid.kind) & skid.kind = K_BEAT
    & owed_room() >= HALF
    & k != r & free_entry(r)
    & (page_match(k, skid.page) | (!page_in_tracker(skid.page) & free_entry(k)))
    & tracker[k].count <= GUARD
  ==>
  begin
    tracker[k].count := tracker[k].count + HALF;
    tracker[k].page := skid.page;
    tracker[r].reserved := true;
    reserved_entry := r;
    push_owed(k, skid.page);
    token_open := true;
    undefine skid;
  end;
end;

rule "resolve V page"
  clocked & !in_reset & token_open
  & !isundefined(skid.kind) & skid.kind = V_BEAT
  & owed_room() >= HALF
==>
var target: Entry;
begin
  target := reserved_entry;
  for e: Entry do
    if page_match(e, skid.page) then target := e; endif;
  end;
  assert valid_entry(target) | tracker[target].reserved "no entry for the V page";
  assert tracker[target].count + HALF <= COUNT_MAX "count overflow";
  tracker[target].count := tracker[target].count + HALF;
  tracker[target].page := skid.page;
  tracker[reserved_entry].reserved := false;
  undefine reserved_entry;
  push_owed(target, skid.page);
  token_open := false;
  undefine skid;
end;

-- egress and write port

ruleset o: OwedSlot; q: QueueSlot do
  rule "send burst"
    clocked & !in_reset & !isundefined(owed[o].entry) & credits > 0
    & isundefined(queue[q].entry)
  ==>
  begin
    queue[q] := owed[o];
    undefine owed[o];
    credits := credits - 1;
  end;
end;

ruleset q: QueueSlot; m: MemorySlot do
  rule "write burst"
    !in_reset & !isundefined(queue[q].entry) & isundefined(memory[m].entry)
  ==>
  begin
    memory[m].epoch := epoch;
    memory[m].entry := queue[q].entry;
    memory[m].page := queue[q].page;
    undefine queue[q];
    if !clocked then error "credit reached a stopped slice"; endif;
    credits := credits + 1;
  end;
end;

-- acknowledgments, any order and delay

ruleset m: MemorySlot do
  rule "memory acknowledges"
    !isundefined(memory[m].entry) & (in_reset | isundefined(top_ack.entry))
  ==>
  begin
    if !in_reset then top_ack := memory[m]; endif;
    undefine memory[m];
  end;
end;

-- the top drops an ack of another epoch, otherwise the slice applies it
rule "apply ack"
  !isundefined(top_ack.entry)
==>
var e: Entry;
begin
  if top_ack.epoch != epoch then
    stale_dropped := true;
  else
    if !clocked then error "ack reached a stopped slice"; endif;
    e := top_ack.entry;
    assert valid_entry(e) "ack of a live burst dropped";
    assert tracker[e].page = top_ack.page "ack applied to another page";
    tracker[e].count := tracker[e].count - 1;
    if tracker[e].count = 0 then undefine tracker[e].page; endif;
  endif;
  undefine top_ack;
end;

-- gather query and answer

-- a stopped slice answers from its frozen hit register, which idle requires clear
ruleset p: Page do
  rule "gather query"
    !in_reset
  ==>
  var answer: boolean;
  begin
    if clocked then answer := gather_match(p); else answer := false; endif;
    if unacknowledged(p) & !answer then error "gather answered without hold"; endif;
    if answer != gather_match(p) then error "gather answer differs from the compare"; endif;
  end;
end;

-- slice clock gate

rule "stop slice clock"
  clocked & slice_idle() & !wake()
==>
begin
  clocked := false;
end;

rule "wake slice clock"
  !clocked & wake()
==>
begin
  clocked := true;
end;

-- core reset

-- the 2-bit epoch comes round after four resets, so a reset is not allowed while
-- a write of the epoch it would reopen is still unacknowledged
rule "assert core reset"
  !in_reset
  & !(exists m: MemorySlot do !isundefined(memory[m].entry) & memory[m].epoch = (epoch + 1) % EPOCHS end)
==>
begin
  clear_core();
  in_reset := true;
  epoch := (epoch + 1) % EPOCHS;
  source_next := K_BEAT;
end;

rule "release core reset"
  in_reset
==>
begin
  in_reset := false;
end;

-- properties

invariant "one page per entry"
  forall a: Entry do forall b: Entry do
    (a != b & valid_entry(a) & valid_entry(b)) -> tracker[a].page != tracker[b].page
  end end;

invariant "reserved entry holds no count"
  forall e: Entry do tracker[e].reserved -> tracker[e].count = 0 end;

invariant "one reservation per token"
  forall e: Entry do tracker[e].reserved -> (token_open & reserved_entry = e) end;

invariant "live burst has its entry"
  forall o: OwedSlot do !isundefined(owed[o].entry) -> page_match(owed[o].entry, owed[o].page) end
  & forall q: QueueSlot do !isundefined(queue[q].entry) -> page_match(queue[q].entry, queue[q].page) end
  & forall m: MemorySlot do (!isundefined(memory[m].entry) & memory[m].epoch = epoch)
      -> page_match(memory[m].entry, memory[m].page) end;

liveness "all work drains"
  !token_open & isundefined(skid.kind) & owed_room() = OWED
  & (forall e: Entry do free_entry(e) end)
  & (forall m: MemorySlot do isundefined(memory[m].entry) end);
