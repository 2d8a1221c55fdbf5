const
  -- model.mk runs this file twice, once as written and once with tile tokens
  TILE_TOKENS: false;
  ENTRIES: 2;
  -- K pages and V pages are disjoint, so two K pages and one V page are enough
  -- to run a two-entry tracker out of entries
  KEY_PAGES: 2;
  -- slots per page, scaled from 32
  SLOTS: 2;
  -- bursts owed per token half (4 data and 1 scale in the design)
  TOKEN_BURSTS: 2;
  -- bursts of one tile flush (128 data and 4 scale in the design)
  TILE_BURSTS: 2;
  COUNT_MAX: 6;
  -- scaled from 880: a tile add and a V add after admission still fit
  GUARD: 2;
  MEMORY: 2;
  ACK_SETS: 4;
  LANES: 2;
  FLUSH_QUEUE: 2;

type
  Entry: scalarset(ENTRIES);
  KeyPage: scalarset(KEY_PAGES);
  Page: record
    key: boolean;
    number: KeyPage;
  end;
  MemorySlot: scalarset(MEMORY);
  Lane: 0..LANES-1;
  Count: 0..COUNT_MAX;
  Slot: 0..SLOTS-1;
  Fill: 0..SLOTS;
  Bank: scalarset(2);
  Epoch: 0..1;
  BeatKind: enum { K_BEAT, V_BEAT };
  TileState: enum { NO_TILE, FILLING, OPEN };
  TokenState: enum { NO_TOKEN, WAIT_V, DROP_V };
  Work: enum { TOKEN_K, TILE_K, VALUE };

  TrackerEntry: record
    count: Count;
    page: Page;
    reserved: boolean;
  end;

  Beat: record
    kind: BeatKind;
    page: Page;
    slot: Slot;
    tile: boolean;
    last: boolean;
  end;

  -- a beat between admission and the buffer
  PipeBeat: record
    work: Work;
    entry: Entry;
    page: Page;
    marker: boolean;
  end;

  Pending: record
    entry: Entry;
    page: Page;
    left: 0..TILE_BURSTS;
  end;

  FlushCommand: record
    bank: Bank;
    entry: Entry;
    page: Page;
  end;

  -- page is a ghost field, never seen by the design
  Ack: record
    epoch: Epoch;
    entry: Entry;
    page: Page;
  end;

var
  -- top registers, always clocked
  gate_enable: boolean;
  epoch: Epoch;
  reset_done: boolean;
  top_ack: array [Lane] of Ack;
  lane_ack: array [Lane] of Ack;
  top_query: Page;
  memory: array [MemorySlot] of Ack;

  -- slice registers, clocked only with gate_enable
  idle: boolean;
  tracker: array [Entry] of TrackerEntry;
  skid: array [0..1] of Beat;
  source_next: BeatKind;
  token: TokenState;
  reserved_entry: Entry;
  tile: TileState;
  tile_page: Page;
  tile_fill: Fill;
  tile_bank: Bank;
  tile_entry: Entry;
  tile_armed: boolean;
  -- ghost: first slot held in the bank, zero-filled below it at a flush
  tile_base: Slot;
  pipe: PipeBeat;
  combiner: Pending;
  flush_queue: array [0..FLUSH_QUEUE-1] of FlushCommand;
  flush_started: 0..FLUSH_QUEUE;
  flush: Pending;
  flush_bank: Bank;
  marker_on_v: boolean;
  slice_ack: array [Lane] of Ack;
  slice_query: Page;
  hit: boolean;

  -- ghost of the slice query register, never gated
  ghost_query: Page;

function same_page(a: Page; b: Page): boolean;
begin
  return a.key = b.key & (a.key -> a.number = b.number);
end;

-- tracker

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
  return valid_entry(e) & same_page(tracker[e].page, p);
end;

function page_in_tracker(p: Page): boolean;
begin
  return exists e: Entry do page_match(e, p) end;
end;

function skid_holds(p: Page): boolean;
begin
  return exists i: 0..1 do !isundefined(skid[i].kind) & same_page(skid[i].page, p) end;
end;

function gather_match(p: Page): boolean;
begin
  return page_in_tracker(p) | skid_holds(p);
end;

function bank_busy(b: Bank): boolean;
begin
  return (!isundefined(flush.entry) & flush_bank = b)
    | (exists i: 0..FLUSH_QUEUE-1 do !isundefined(flush_queue[i].entry) & flush_queue[i].bank = b end);
end;

function flush_queue_room(): 0..FLUSH_QUEUE;
var n: 0..FLUSH_QUEUE;
begin
  n := 0;
  for i: 0..FLUSH_QUEUE-1 do
    if isundefined(flush_queue[i].entry) then n := n + 1; endif;
  end;
  return n;
end;

-- ground truth: a burst of p of this epoch is owed or not yet applied
function unacknowledged(p: Page): boolean;
begin
  return (!isundefined(pipe.work) & pipe.work != TILE_K & same_page(pipe.page, p))
    | (tile != NO_TILE & tile_armed & same_page(tile_page, p))
    | (!isundefined(combiner.entry) & same_page(combiner.page, p))
    | (!isundefined(flush.entry) & same_page(flush.page, p))
    | (exists i: 0..FLUSH_QUEUE-1 do !isundefined(flush_queue[i].entry) & same_page(flush_queue[i].page, p) end)
    | (exists m: MemorySlot do !isundefined(memory[m].entry) & memory[m].epoch = epoch & same_page(memory[m].page, p) end)
    | (exists l: Lane do
         (!isundefined(top_ack[l].entry) & top_ack[l].epoch = epoch & same_page(top_ack[l].page, p))
         | (!isundefined(lane_ack[l].entry) & same_page(lane_ack[l].page, p))
         | (!isundefined(slice_ack[l].entry) & same_page(slice_ack[l].page, p))
       end);
end;

-- bursts owed to an entry: not yet issued, in memory or with an ack on its way
function owed(e: Entry): 0..COUNT_MAX * 2;
var n: 0..COUNT_MAX * 2;
begin
  n := 0;
  if !isundefined(pipe.work) & pipe.work != TILE_K & pipe.entry = e then n := n + TOKEN_BURSTS; endif;
  if tile != NO_TILE & tile_armed & tile_entry = e then n := n + TILE_BURSTS; endif;
  if !isundefined(combiner.entry) & combiner.entry = e then n := n + combiner.left; endif;
  if !isundefined(flush.entry) & flush.entry = e then n := n + flush.left; endif;
  for i: 0..FLUSH_QUEUE-1 do
    if !isundefined(flush_queue[i].entry) & flush_queue[i].entry = e then n := n + TILE_BURSTS; endif;
  end;
  for m: MemorySlot do
    if !isundefined(memory[m].entry) & memory[m].epoch = epoch & memory[m].entry = e then n := n + 1; endif;
  end;
  for l: Lane do
    if !isundefined(top_ack[l].entry) & top_ack[l].epoch = epoch & top_ack[l].entry = e then n := n + 1; endif;
    if !isundefined(lane_ack[l].entry) & lane_ack[l].entry = e then n := n + 1; endif;
    if !isundefined(slice_ack[l].entry) & slice_ack[l].entry = e then n := n + 1; endif;
  end;
  return n;
end;

function slice_empty(): boolean;
begin
  return isundefined(skid[0].kind) & isundefined(skid[1].kind)
    & token = NO_TOKEN & isundefined(pipe.work)
    & isundefined(combiner.entry) & isundefined(flush.entry)
    & isundefined(flush_queue[0].entry)
    & tile = NO_TILE
    & (forall e: Entry do free_entry(e) end)
    & !hit;
end;

procedure clear_slice();
begin
  for e: Entry do
    tracker[e].count := 0;
    undefine tracker[e].page;
    tracker[e].reserved := false;
  end;
  undefine skid;
  source_next := K_BEAT;
  token := NO_TOKEN;
  undefine reserved_entry;
  marker_on_v := false;
  tile := NO_TILE;
  undefine tile_page;
  undefine tile_fill;
  undefine tile_bank;
  undefine tile_entry;
  tile_armed := false;
  undefine tile_base;
  undefine pipe;
  undefine combiner;
  undefine flush_queue;
  flush_started := 0;
  undefine flush;
  undefine flush_bank;
  undefine slice_ack;
  undefine slice_query;
  hit := false;
  idle := false;
end;

procedure clear_top();
begin
  gate_enable := true;
  undefine top_ack;
  undefine lane_ack;
  undefine top_query;
  undefine ghost_query;
end;

procedure push_flush(b: Bank; e: Entry; p: Page);
var done: boolean;
begin
  done := false;
  for i: 0..FLUSH_QUEUE-1 do
    if !done & isundefined(flush_queue[i].entry) then
      flush_queue[i].bank := b;
      flush_queue[i].entry := e;
      flush_queue[i].page := p;
      done := true;
    endif;
  end;
  assert done "flush queue overflow";
end;

procedure cycle(offer: 0..3; var offer_page: Page; offer_slot: Slot; offer_last: boolean;
                acks: 0..ACK_SETS-1;
                var query_page: Page);
var
  acked: array [MemorySlot] of boolean;
  position: 0..MEMORY;
  next_tracker: array [Entry] of TrackerEntry;
  minus: array [Entry] of Count;
  emitted: Pending;
  advance: boolean;
  head: Beat;
  k_entry: Entry;
  v_entry: Entry;
  found: boolean;
  matched: boolean;
  new_bank: Bank;
  bank_found: boolean;
  take: boolean;
  occupancy: 0..2;
  ready: boolean;
  next_gate: boolean;
  ack_seen: boolean;
  next_top_ack: array [Lane] of Ack;
  lane: 0..LANES;
  answer: boolean;
begin
  -- bit i of acks acknowledges the i-th full memory slot
  position := 0;
  for m: MemorySlot do
    acked[m] := false;
    if !isundefined(memory[m].entry) then
      acked[m] := ((acks >> position) & 1) = 1;
      position := position + 1;
    endif;
  end;

  -- gather compare at q+2: a stopped slice answers from its frozen hit register
  if !isundefined(ghost_query.key) then
    if gate_enable then
      answer := !isundefined(slice_query.key) & gather_match(slice_query);
    else
      answer := hit;
    endif;
    if unacknowledged(ghost_query) & !answer then error "gather answered without hold"; endif;
    if answer != gather_match(ghost_query) then error "gather answer differs from the compare"; endif;
  endif;

  -- gate enable for the next cycle, from this cycle's registers
  ack_seen := exists j: Lane do !isundefined(top_ack[j].entry) end;
  next_gate := offer != 0 | ack_seen | !idle;

  -- top ack pipeline, k+1 and k+2
  if !gate_enable then
    for j: Lane do
      if !isundefined(lane_ack[j].entry) then error "ack reached a stopped slice"; endif;
    end;
  endif;
  undefine next_top_ack;
  lane := 0;
  for m: MemorySlot do
    if acked[m] then
      next_top_ack[lane] := memory[m];
      lane := lane + 1;
    endif;
  end;

  if gate_enable then
    -- idle stays low in a cycle with ingress valid, because a beat accepted now
    -- reaches the skid buffer only after the idle register has sampled it
    idle := slice_empty() & offer = 0;

    -- tracker applies the ack register, k+3
    next_tracker := tracker;
    for e: Entry do minus[e] := 0; end;
    for j: Lane do
      if !isundefined(slice_ack[j].entry) then
        assert slice_ack[j].epoch = epoch "ack of another epoch applied";
        if minus[slice_ack[j].entry] < tracker[slice_ack[j].entry].count then
          assert same_page(tracker[slice_ack[j].entry].page, slice_ack[j].page) "ack applied to another page";
          minus[slice_ack[j].entry] := minus[slice_ack[j].entry] + 1;
        else
          error "ack of a live burst dropped";
        endif;
      endif;
    end;
    for e: Entry do
      next_tracker[e].count := next_tracker[e].count - minus[e];
    end;
    slice_ack := lane_ack;

    -- gather compare, q+2
    if isundefined(slice_query.key) then
      hit := false;
    else
      hit := gather_match(slice_query);
    endif;
    if isundefined(top_query.key) then undefine slice_query; else slice_query := top_query; endif;

    -- egress, combiner bursts ahead of the flush engine
    undefine emitted;
    if (exists m: MemorySlot do isundefined(memory[m].entry) end) then
      if !isundefined(combiner.entry) then
        emitted := combiner;
        combiner.left := combiner.left - 1;
        if combiner.left = 0 then undefine combiner; endif;
      elsif !isundefined(flush.entry) then
        emitted := flush;
        flush.left := flush.left - 1;
        if flush.left = 0 then undefine flush; undefine flush_bank; endif;
      endif;
    endif;

    -- flush engine takes the next started command
    if isundefined(flush.entry) & flush_started > 0 then
      flush.entry := flush_queue[0].entry;
      flush.page := flush_queue[0].page;
      flush.left := TILE_BURSTS;
      flush_bank := flush_queue[0].bank;
      flush_queue[0] := flush_queue[1];
      undefine flush_queue[1];
      flush_started := flush_started - 1;
    endif;

    -- buffer input
    advance := isundefined(combiner.entry);
    if advance & !isundefined(pipe.work) then
      if pipe.work != TILE_K then
        combiner.entry := pipe.entry;
        combiner.page := pipe.page;
        combiner.left := TOKEN_BURSTS;
      endif;
      if pipe.marker then flush_started := flush_started + 1; endif;
      undefine pipe;
    endif;

    -- admission from the skid head
    take := false;
    if advance & isundefined(pipe.work) & !isundefined(skid[0].kind) then
      head := skid[0];
      if token = DROP_V then
        assert head.kind = V_BEAT "beat order";
        token := NO_TOKEN;
        take := true;
      elsif token = WAIT_V then
        assert head.kind = V_BEAT "beat order";
        matched := false;
        for e: Entry do
          if page_match(e, head.page) then v_entry := e; matched := true; endif;
        end;
        if !matched then v_entry := reserved_entry; endif;
        assert valid_entry(v_entry) | tracker[v_entry].reserved "no entry for the V page";
        next_tracker[v_entry].count := next_tracker[v_entry].count + TOKEN_BURSTS;
        next_tracker[v_entry].page := head.page;
        next_tracker[reserved_entry].reserved := false;
        undefine reserved_entry;
        pipe.work := VALUE;
        pipe.entry := v_entry;
        pipe.page := head.page;
        pipe.marker := marker_on_v;
        marker_on_v := false;
        token := NO_TOKEN;
        take := true;
      else
        assert head.kind = K_BEAT "beat order";

        -- two entries: the K page, matched or free, and a free one for the V page
        found := false;
        for e: Entry do
          if page_match(e, head.page) then k_entry := e; found := true; endif;
        end;
        if !found then
          for e: Entry do
            if !found & free_entry(e) then k_entry := e; found := true; endif;
          end;
        endif;
        if found then
          found := false;
          for e: Entry do
            if !found & e != k_entry & free_entry(e) then v_entry := e; found := true; endif;
          end;
        endif;
        if found & tracker[k_entry].count > GUARD then found := false; endif;

        if !head.tile then
          if found then
            next_tracker[k_entry].count := next_tracker[k_entry].count + TOKEN_BURSTS;
            next_tracker[k_entry].page := head.page;
            pipe.work := TOKEN_K;
            pipe.marker := false;
            take := true;
          endif;
        elsif (tile = FILLING | tile = OPEN) & same_page(tile_page, head.page) & tile_fill = head.slot then
          -- join a filling tile, or resume an open one once its flush is done
          if found & flush_queue_room() >= 1 & (tile = FILLING | !bank_busy(tile_bank)) then
            if tile = OPEN then
              assert !tile_armed "open tile armed";
              tile := FILLING;
            endif;
            if !tile_armed then
              next_tracker[k_entry].count := next_tracker[k_entry].count + TILE_BURSTS;
              next_tracker[k_entry].page := head.page;
              tile_entry := k_entry;
              tile_armed := true;
            endif;
            assert tile_entry = k_entry "tile entry moved";
            pipe.work := TILE_K;
            pipe.marker := false;
            take := true;
          endif;
        elsif head.slot = 0 then
          -- a new tile, closing the current one
          bank_found := false;
          for b: Bank do
            if !bank_found & !bank_busy(b) & (tile = NO_TILE | b != tile_bank) then
              new_bank := b;
              bank_found := true;
            endif;
          end;
          if found & bank_found & flush_queue_room() = FLUSH_QUEUE then
            pipe.marker := false;
            if tile = FILLING then
              if tile_base != 0 then error "flush writes zeros over earlier keys"; endif;
              push_flush(tile_bank, tile_entry, tile_page);
              pipe.marker := true;
            endif;
            tile := FILLING;
            tile_page := head.page;
            tile_bank := new_bank;
            tile_base := head.slot;
            next_tracker[k_entry].count := next_tracker[k_entry].count + TILE_BURSTS;
            next_tracker[k_entry].page := head.page;
            tile_entry := k_entry;
            tile_armed := true;
            pipe.work := TILE_K;
            take := true;
          endif;
        else
          -- a closed page is never resumed: the token is dropped whole
          token := DROP_V;
          take := true;
        endif;

        if take & token != DROP_V then
          pipe.entry := k_entry;
          pipe.page := head.page;
          next_tracker[v_entry].reserved := true;
          reserved_entry := v_entry;
          token := WAIT_V;
          if head.tile then
            tile_fill := head.slot + 1;
            if tile_fill = SLOTS | head.last then
              if tile_base != 0 then error "flush writes zeros over earlier keys"; endif;
              push_flush(tile_bank, tile_entry, tile_page);
              marker_on_v := true;
              tile_armed := false;
              if tile_fill = SLOTS then
                tile := NO_TILE;
                undefine tile_page;
                undefine tile_fill;
                undefine tile_bank;
                undefine tile_base;
              else
                tile := OPEN;
              endif;
            endif;
            if !tile_armed then undefine tile_entry; endif;
          endif;
        endif;
      endif;
    endif;

    for e: Entry do
      assert next_tracker[e].count <= COUNT_MAX "count overflow";
      if next_tracker[e].count = 0 then undefine next_tracker[e].page; endif;
    end;
    tracker := next_tracker;

    -- skid buffer, ready is masked by the gate enable
    if take then
      skid[0] := skid[1];
      undefine skid[1];
    endif;
    occupancy := 0;
    for i: 0..1 do
      if !isundefined(skid[i].kind) then occupancy := occupancy + 1; endif;
    end;
    ready := occupancy < 2;
    if offer != 0 & ready then
      skid[occupancy].kind := source_next;
      skid[occupancy].page := offer_page;
      skid[occupancy].slot := offer_slot;
      skid[occupancy].tile := offer = 2;
      skid[occupancy].last := offer_last;
      if source_next = K_BEAT then source_next := V_BEAT; else source_next := K_BEAT; endif;
    endif;

    -- the burst reaches memory with the current epoch
    if !isundefined(emitted.entry) then
      found := false;
      for m: MemorySlot do
        if !found & isundefined(memory[m].entry) then
          memory[m].epoch := epoch;
          memory[m].entry := emitted.entry;
          memory[m].page := emitted.page;
          found := true;
        endif;
      end;
    endif;
  endif;

  -- acked slots leave memory
  for m: MemorySlot do
    if acked[m] then undefine memory[m]; endif;
  end;

  -- top registers
  undefine lane_ack;
  for j: Lane do
    if !isundefined(top_ack[j].entry) & top_ack[j].epoch = epoch then
      lane_ack[j] := top_ack[j];
    endif;
  end;
  top_ack := next_top_ack;
  if isundefined(top_query.key) then undefine ghost_query; else ghost_query := top_query; endif;
  if isundefined(query_page.key) then undefine top_query; else top_query := query_page; endif;
  gate_enable := next_gate;
end;

startstate "power on"
begin
  clear_slice();
  clear_top();
  epoch := 0;
  reset_done := false;
  undefine memory;
end;

-- one rule firing is one clock cycle; the parameters are its inputs

function full_slots(): 0..MEMORY;
var n: 0..MEMORY;
begin
  n := 0;
  for m: MemorySlot do
    if !isundefined(memory[m].entry) then n := n + 1; endif;
  end;
  return n;
end;

function inputs_ok(offer: 0..3; offer_slot: Slot; offer_last: boolean;
                   acks: 0..ACK_SETS-1;
                   query: boolean): boolean;
begin
  return (offer != 2 -> (offer_slot = 0 & !offer_last))
    & (offer_slot = SLOTS - 1 -> !offer_last)
    & (source_next = V_BEAT -> (offer = 0 | offer = 3))
    & (source_next = K_BEAT -> offer != 3)
    & (offer = 2 -> TILE_TOKENS)
    & acks < (1 << full_slots())
    & (query -> (isundefined(top_query.key) & isundefined(ghost_query.key)));
end;

-- offer 1 is a token-major K beat, 2 a tile K beat, 3 a V beat
ruleset offer: 1..3; number: KeyPage; offer_slot: Slot; offer_last: boolean;
        acks: 0..ACK_SETS-1 do
  rule "cycle with a beat"
    inputs_ok(offer, offer_slot, offer_last, acks, false)
  ==>
  var page: Page; query_page: Page;
  begin
    page.key := offer != 3;
    if offer != 3 then page.number := number; endif;
    undefine query_page;
    cycle(offer, page, offer_slot, offer_last, acks, query_page);
  end;

  ruleset query_key: boolean; query_number: KeyPage do
    rule "cycle with a beat and a query"
      inputs_ok(offer, offer_slot, offer_last, acks, true)
    ==>
    var page: Page; query_page: Page;
    begin
      page.key := offer != 3;
      if offer != 3 then page.number := number; endif;
      query_page.key := query_key;
      if query_key then query_page.number := query_number; endif;
      cycle(offer, page, offer_slot, offer_last, acks, query_page);
    end;
  end;
end;

ruleset acks: 0..ACK_SETS-1 do
  rule "cycle without a beat"
    inputs_ok(0, 0, false, acks, false)
  ==>
  var page: Page; query_page: Page;
  begin
    undefine page;
    undefine query_page;
    cycle(0, page, 0, false, acks, query_page);
  end;

  ruleset query_key: boolean; query_number: KeyPage do
    rule "cycle with a query"
      inputs_ok(0, 0, false, acks, true)
    ==>
    var page: Page; query_page: Page;
    begin
      undefine page;
      query_page.key := query_key;
      if query_key then query_page.number := query_number; endif;
      cycle(0, page, 0, false, acks, query_page);
    end;
  end;
end;

-- a core reset clears the slice and the top pipelines; bursts already in memory
-- are acknowledged later with the old epoch
-- the tile configuration leaves the reset out to stay within its time
rule "core reset"
  !reset_done & !TILE_TOKENS
==>
begin
  clear_slice();
  clear_top();
  epoch := epoch + 1;
  reset_done := true;
end;

invariant "one page per entry"
  forall a: Entry do forall b: Entry do
    (a != b & valid_entry(a) & valid_entry(b)) -> !same_page(tracker[a].page, tracker[b].page)
  end end;

invariant "reserved entry holds no count"
  forall e: Entry do tracker[e].reserved -> (tracker[e].count = 0 & token = WAIT_V & reserved_entry = e) end;

invariant "count equals bursts owed"
  forall e: Entry do tracker[e].count = owed(e) end;

invariant "armed tile has its entry"
  (tile != NO_TILE & tile_armed) -> page_match(tile_entry, tile_page);

invariant "stopped slice is empty"
  !gate_enable -> (idle & slice_empty());

-- a filling tile keeps its entry until a later chunk token flushes it, and with
-- two entries that token can wait for ever, so that entry is left out
liveness "all work drains"
  (forall e: Entry do free_entry(e) | (tile = FILLING & tile_entry = e) end)
  & (forall m: MemorySlot do isundefined(memory[m].entry) end);
