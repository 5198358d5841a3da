const
  QP_COUNT: 3;
  CHANNEL_COUNT: 2;
  PAGE_COUNT: 6;
  STAGE_PAGES: 2;
  GUARANTEE: 2;
  SHARED: 2;
  POOL_LIMIT: 4;
  HAND_SIZE: 1;
  DEPTH: 2;
  QUEUE_SIZE: 2;
  MARKER_LIMIT: 1;
  MAX_PSN: 4;
  FAULTS: 1;
  FLUSH_RUN: 1;
  ENABLE_CLEAR: 1;

type
  qp_t: 0..QP_COUNT-1;
  channel_t: 0..CHANNEL_COUNT-1;
  page_t: scalarset(PAGE_COUNT);
  psn_t: 0..MAX_PSN;
  gen_t: 0..1;
  slot_t: 0..DEPTH-1;
  depth_t: 0..DEPTH;
  entry_index_t: 0..QUEUE_SIZE-1;
  queue_count_t: 0..QUEUE_SIZE;
  stage_index_t: 0..STAGE_PAGES-1;
  stage_count_t: 0..STAGE_PAGES;
  pages_t: 0..PAGE_COUNT;
  opcode_t: enum { FIRST, MIDDLE, LAST, ONLY };
  reason_t: enum { OUT_OF_ORDER, DUPLICATE, BAD_ICRC, NO_SPACE };
  owner_t: enum { FREE, HAND, TAKEN };
  row_state_t: enum { LIVE, FLUSH_RECORDED, FLUSH_PENDING, FLUSH_ACCEPTED, DRAINING, RELOADABLE };
  enable_phase_t: enum { ENABLED, CLEARED, CLEARED_UNTIL_IDLE, SET_AGAIN };

  tag_t: record
    gen: gen_t;
    psn: psn_t;
  end;

  fragment_t: record
    qp: qp_t;
    gen: gen_t;
    psn: psn_t;
    marker: boolean;
    requested: boolean;
    retry: boolean;
    granted: boolean;
    oldest: boolean;
  end;

  staging_t: record
    open: boolean;
    starts: boolean;
    count: stage_count_t;
    guaranteed: stage_count_t;
    shared: stage_count_t;
    pages: array[stage_index_t] of page_t;
  end;

  entry_t: record
    qp: qp_t;
    gen: gen_t;
    marker: boolean;
    starts: boolean;
    ends: boolean;
    ib_psn: psn_t;
    count: stage_count_t;
    pages: array[stage_index_t] of page_t;
  end;

  report_t: record
    valid: boolean;
    reason: reason_t;
    expected: psn_t;
  end;

var
  far_gen: array[qp_t] of gen_t;
  far_live: array[qp_t] of boolean;
  far_sent: array[qp_t] of psn_t;
  far_base: array[qp_t] of psn_t;
  report: array[qp_t] of report_t;

  row_gen: array[qp_t] of gen_t;
  row_state: array[qp_t] of row_state_t;
  expected: array[qp_t] of psn_t;
  in_message: array[qp_t] of boolean;
  ib_next: array[qp_t] of psn_t;
  staging: array[qp_t] of staging_t;
  flushed_once: boolean;

  inflight: array[channel_t] of array[slot_t] of fragment_t;
  inflight_count: array[channel_t] of depth_t;
  holder_valid: array[channel_t] of boolean;
  holder: array[channel_t] of qp_t;
  queue: array[channel_t] of array[entry_index_t] of entry_t;
  queue_count: array[channel_t] of queue_count_t;
  markers_waiting: array[channel_t] of queue_count_t;
  enable_phase: enable_phase_t;

  owner: array[page_t] of owner_t;
  page_channel: array[page_t] of channel_t;
  content: array[page_t] of tag_t;
  hand_count: array[channel_t] of 0..HAND_SIZE;
  untaken: array[channel_t] of pages_t;
  guaranteed: array[channel_t] of pages_t;
  shared: array[channel_t] of pages_t;
  held: array[channel_t] of pages_t;

  delivered: array[qp_t] of array[gen_t] of psn_t;
  ib_in_message: array[qp_t] of array[gen_t] of boolean;
  ib_received_psn: array[qp_t] of array[gen_t] of psn_t;

  faults: 0..FAULTS;
  lagging: boolean;
  flush_holding: boolean;
  no_space_seen: boolean;

function enabled(c: channel_t): boolean;
begin
  return c != 0 | enable_phase = ENABLED | enable_phase = SET_AGAIN;
end;

function entry_free(c: channel_t): boolean;
begin
  return queue_count[c] + markers_waiting[c] < QUEUE_SIZE;
end;

-- message scripts
function channel_of(q: qp_t): channel_t;
begin
  if q = 2 then
    return 1;
  end;
  return 0;
end;

function fragment_total(q: qp_t; g: gen_t): psn_t;
begin
  if q = 0 then
    return 3 + FLUSH_RUN;
  elsif q = 1 & g = 1 then
    return 1;
  elsif q = 2 & FLUSH_RUN = 1 then
    return 0;
  end;
  return 2;
end;

function opcode(q: qp_t; g: gen_t; p: psn_t): opcode_t;
begin
  if q = 0 then
    if p = 0 then return FIRST; end;
    if p = 1 then return MIDDLE; end;
    if p = 2 then return LAST; end;
    return ONLY;
  elsif q = 1 & g = 1 then
    return ONLY;
  end;
  if p = 0 then return FIRST; end;
  return LAST;
end;

-- pool accounting
function free_count(): pages_t;
var n: pages_t;
begin
  n := 0;
  for p: page_t do
    if owner[p] = FREE then
      n := n + 1;
    end;
  end;
  return n;
end;

function available(): pages_t;
var n: 0..PAGE_COUNT * 3;
begin
  n := free_count();
  for c: channel_t do
    n := n + hand_count[c];
  end;
  for c: channel_t do
    if n < untaken[c] then
      error "pages reserved beyond the free pages";
    end;
    n := n - untaken[c];
  end;
  return n;
end;

function shared_total(): pages_t;
var n: pages_t;
begin
  n := 0;
  for c: channel_t do
    n := n + shared[c];
  end;
  return n;
end;

procedure charge(c: channel_t; oldest: boolean; n: pages_t);
begin
  if oldest then
    guaranteed[c] := guaranteed[c] + n;
  else
    shared[c] := shared[c] + n;
  end;
end;

procedure uncharge(c: channel_t; oldest: boolean; n: pages_t);
begin
  if oldest then
    guaranteed[c] := guaranteed[c] - n;
  else
    shared[c] := shared[c] - n;
  end;
end;

procedure release_page(c: channel_t; p: page_t);
begin
  assert owner[p] = TAKEN & page_channel[p] = c "release of a page that is not held";
  owner[p] := FREE;
  undefine page_channel[p];
  undefine content[p];
  held[c] := held[c] - 1;
end;

function taken_count(c: channel_t): pages_t;
var n: pages_t;
begin
  n := 0;
  for p: page_t do
    if owner[p] = TAKEN & page_channel[p] = c then
      n := n + 1;
    end;
  end;
  return n;
end;

function class_charges(c: channel_t; oldest: boolean): pages_t;
var n: pages_t;
begin
  n := 0;
  for q: qp_t do
    if channel_of(q) = c & staging[q].open then
      if oldest then
        n := n + staging[q].guaranteed;
      else
        n := n + staging[q].shared;
      end;
    end;
  end;
  for s: slot_t do
    if s < inflight_count[c] then
      if inflight[c][s].requested & inflight[c][s].granted & inflight[c][s].oldest = oldest then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- the free list refills the hands at once, lowest stock first, and never
-- beyond a channel's untaken pages
procedure refill();
var
  c: channel_t;
  found: boolean;
begin
  for p: page_t do
    if owner[p] = FREE then
      c := 0;
      found := false;
      for d: channel_t do
        if hand_count[d] < HAND_SIZE & hand_count[d] < untaken[d] then
          if !found then
            c := d;
            found := true;
          elsif hand_count[d] < hand_count[c] then
            c := d;
          end;
        end;
      end;
      if found then
        owner[p] := HAND;
        page_channel[p] := c;
        hand_count[c] := hand_count[c] + 1;
      end;
    end;
  end;
end;

-- guarantee token
function qp_waiting_oldest(c: channel_t; q: qp_t): boolean;
begin
  for s: slot_t do
    if s < inflight_count[c] then
      if inflight[c][s].qp = q & inflight[c][s].requested & inflight[c][s].oldest then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure promote(c: channel_t; q: qp_t);
var k: stage_count_t;
begin
  holder_valid[c] := true;
  holder[c] := q;
  k := staging[q].shared;
  shared[c] := shared[c] - k;
  guaranteed[c] := guaranteed[c] + k;
  staging[q].shared := 0;
  staging[q].guaranteed := staging[q].guaranteed + k;
end;

procedure settle_token(c: channel_t);
var q: qp_t;
begin
  if holder_valid[c] then
    q := holder[c];
    if !staging[q].open & !qp_waiting_oldest(c, q) then
      holder_valid[c] := false;
      undefine holder[c];
    end;
  end;
  if !holder_valid[c] then
    for r: qp_t do
      if channel_of(r) = c & staging[r].open & !holder_valid[c] then
        promote(c, r);
      end;
    end;
  end;
end;

-- send queue
procedure push_entry(c: channel_t; e: entry_t);
begin
  assert entry_free(c) "send queue overflow";
  queue[c][queue_count[c]] := e;
  queue_count[c] := queue_count[c] + 1;
end;

procedure pop_entry(c: channel_t);
begin
  for i: entry_index_t do
    if i + 1 < queue_count[c] then
      queue[c][i] := queue[c][i + 1];
    end;
  end;
  queue_count[c] := queue_count[c] - 1;
  undefine queue[c][queue_count[c]];
end;

procedure close_staging(q: qp_t; ends: boolean);
var
  c: channel_t;
  e: entry_t;
begin
  c := channel_of(q);
  undefine e;
  e.qp := q;
  e.gen := row_gen[q];
  e.marker := false;
  e.starts := staging[q].starts;
  e.ends := ends;
  e.ib_psn := ib_next[q];
  e.count := staging[q].count;
  for i: stage_index_t do
    if i < staging[q].count then
      e.pages[i] := staging[q].pages[i];
    end;
  end;
  push_entry(c, e);
  ib_next[q] := ib_next[q] + 1;
  guaranteed[c] := guaranteed[c] - staging[q].guaranteed;
  shared[c] := shared[c] - staging[q].shared;
  undefine staging[q];
  staging[q].open := false;
  settle_token(c);
end;

procedure apply_flush(q: qp_t);
var
  c: channel_t;
  e: entry_t;
begin
  c := channel_of(q);
  assert row_state[q] = FLUSH_ACCEPTED & markers_waiting[c] > 0 "marker without its entry";
  markers_waiting[c] := markers_waiting[c] - 1;
  if staging[q].open then
    for i: stage_index_t do
      if i < staging[q].count then
        release_page(c, staging[q].pages[i]);
      end;
    end;
    guaranteed[c] := guaranteed[c] - staging[q].guaranteed;
    shared[c] := shared[c] - staging[q].shared;
  end;
  undefine staging[q];
  staging[q].open := false;
  row_state[q] := DRAINING;
  in_message[q] := false;

  undefine e;
  e.qp := q;
  e.gen := row_gen[q];
  e.marker := true;
  push_entry(c, e);
  settle_token(c);
end;

procedure send_report(q: qp_t; reason: reason_t; psn: psn_t);
begin
  if !report[q].valid then
    report[q].valid := true;
    report[q].reason := reason;
    report[q].expected := expected[q];
  end;
end;

procedure remove_head(c: channel_t);
begin
  for s: slot_t do
    if s + 1 < inflight_count[c] then
      inflight[c][s] := inflight[c][s + 1];
    end;
  end;
  inflight_count[c] := inflight_count[c] - 1;
  undefine inflight[c][inflight_count[c]];
end;

-- decision of the oldest undecided fragment of channel c, with its page
-- already taken when it was granted
procedure decide(c: channel_t; good: boolean; has_page: boolean; p: page_t);
var
  f: fragment_t;
  q: qp_t;
  op: opcode_t;
  starts: boolean;
  ends: boolean;
  in_order: boolean;
  closes: boolean;
begin
  f := inflight[c][0];
  q := f.qp;
  remove_head(c);

  in_order := row_state[q] = LIVE & row_gen[q] = f.gen & good & f.psn = expected[q];
  closes := false;
  if in_order then
    op := opcode(q, f.gen, f.psn);
    starts := op = FIRST | op = ONLY;
    ends := op = LAST | op = ONLY;
    closes := ends | (staging[q].open & staging[q].count + 1 = STAGE_PAGES);
  end;
  cover "a close finds no free entry"
    ENABLE_CLEAR = 0 | (in_order & f.granted & closes & !entry_free(c));

  -- a disabled channel decides without queue room, so a close can find none
  if in_order & f.granted & (!closes | entry_free(c)) then
    if starts & in_message[q] then
      error "message start inside a message";
    end;
    if !starts & !in_message[q] then
      error "message continuation outside a message";
    end;
    if !staging[q].open then
      staging[q].open := true;
      staging[q].starts := starts;
      staging[q].count := 0;
      staging[q].guaranteed := 0;
      staging[q].shared := 0;
    end;
    staging[q].pages[staging[q].count] := p;
    staging[q].count := staging[q].count + 1;
    if f.oldest then
      staging[q].guaranteed := staging[q].guaranteed + 1;
    else
      staging[q].shared := staging[q].shared + 1;
    end;
    expected[q] := expected[q] + 1;
    in_message[q] := !ends;
    if q != 0 & far_gen[q] = f.gen & !report[q].valid then
      far_base[q] := expected[q];
    end;
    if closes then
      close_staging(q, ends);
    else
      settle_token(c);
    end;
    return;
  end;

  -- rollback
  if has_page then
    release_page(c, p);
  end;
  if f.granted then
    uncharge(c, f.oldest, 1);
  end;

  if row_gen[q] != f.gen | row_state[q] != LIVE then
  elsif !good then
    send_report(q, BAD_ICRC, f.psn);
  elsif f.psn < expected[q] then
    send_report(q, DUPLICATE, f.psn);
  elsif f.psn > expected[q] then
    send_report(q, OUT_OF_ORDER, f.psn);
  elsif !f.granted then
    no_space_seen := true;
    send_report(q, NO_SPACE, f.psn);
  else
    assert !enabled(c) "close without a free entry on an enabled channel";
    send_report(q, NO_SPACE, f.psn);
  end;
  settle_token(c);
end;

function all_done(): boolean;
begin
  for c: channel_t do
    if inflight_count[c] != 0 | queue_count[c] != 0 then
      return false;
    end;
  end;
  for p: page_t do
    if owner[p] = TAKEN then
      return false;
    end;
  end;
  for q: qp_t do
    if row_state[q] != LIVE then
      return false;
    end;
    if delivered[q][row_gen[q]] != fragment_total(q, row_gen[q]) then
      return false;
    end;
  end;
  return true;
end;

function flush_waiting(c: channel_t): boolean;
begin
  return exists q: qp_t do channel_of(q) = c & row_state[q] = FLUSH_PENDING end;
end;

startstate
begin
  undefine far_gen;
  undefine report;
  undefine row_gen;
  undefine staging;
  undefine inflight;
  undefine holder;
  undefine queue;
  undefine page_channel;
  undefine content;
  undefine delivered;
  undefine ib_in_message;
  undefine ib_received_psn;
  for q: qp_t do
    far_gen[q] := 0;
    far_live[q] := true;
    far_sent[q] := 0;
    far_base[q] := 0;
    report[q].valid := false;
    row_gen[q] := 0;
    row_state[q] := LIVE;
    expected[q] := 0;
    in_message[q] := false;
    ib_next[q] := 0;
    staging[q].open := false;
    for g: gen_t do
      delivered[q][g] := 0;
      ib_in_message[q][g] := false;
      ib_received_psn[q][g] := 0;
    end;
  end;
  for c: channel_t do
    inflight_count[c] := 0;
    holder_valid[c] := false;
    queue_count[c] := 0;
    markers_waiting[c] := 0;
    hand_count[c] := 0;
    untaken[c] := 0;
    guaranteed[c] := 0;
    shared[c] := 0;
    held[c] := 0;
  end;
  for p: page_t do
    owner[p] := FREE;
  end;
  flushed_once := false;
  enable_phase := ENABLED;
  faults := 0;
  lagging := false;
  flush_holding := false;
  no_space_seen := false;
  refill();
end;

-- far end
ruleset q: qp_t do
  -- a waiting FLUSH request holds off new frames of an enabled channel, so
  -- that its queue drains to the marker's limit
  rule "far end sends"
    far_live[q] & far_sent[q] < fragment_total(q, far_gen[q])
    & inflight_count[channel_of(q)] < DEPTH & enabled(channel_of(q))
    & !flush_waiting(channel_of(q))
  ==>
  var c: channel_t;
  begin
    c := channel_of(q);
    inflight[c][inflight_count[c]].qp := q;
    inflight[c][inflight_count[c]].gen := far_gen[q];
    inflight[c][inflight_count[c]].psn := far_sent[q];
    inflight[c][inflight_count[c]].marker := false;
    inflight[c][inflight_count[c]].requested := false;
    inflight[c][inflight_count[c]].retry := false;
    inflight[c][inflight_count[c]].granted := false;
    inflight[c][inflight_count[c]].oldest := false;
    inflight_count[c] := inflight_count[c] + 1;
    far_sent[q] := far_sent[q] + 1;
  end;

  rule "far end receives ack"
    q = 0 & far_live[q] & row_state[q] = LIVE & row_gen[q] = far_gen[q]
    & far_base[q] < expected[q] & !report[q].valid
  ==>
  begin
    far_base[q] := expected[q];
    if far_sent[q] < far_base[q] then
      far_sent[q] := far_base[q];
    end;
  end;

  -- a timeout fires only while nothing of the QP is on the way. Only QP 0 has
  -- a late ACK, and only channel 0 sees bad frames, to keep the state count
  -- down. Channel 1 competes for pages. Every QP times out, because a report
  -- that finds the QP's report slot taken is lost.
  rule "far end times out"
    far_live[q] & far_base[q] < far_sent[q] & !report[q].valid
    & forall s: slot_t do
        s >= inflight_count[channel_of(q)] | inflight[channel_of(q)][s].qp != q
      end
  ==>
  begin
    far_sent[q] := far_base[q];
  end;

  rule "far end receives report"
    report[q].valid
  ==>
  var e: psn_t;
  begin
    e := report[q].expected;
    if e < far_base[q] then
      error "report outside the window of the far end";
    end;
    switch report[q].reason
    case OUT_OF_ORDER, NO_SPACE:
      far_base[q] := e;
      far_sent[q] := e;
    case DUPLICATE:
      far_base[q] := e;
      if far_sent[q] < e then
        far_sent[q] := e;
      end;
    case BAD_ICRC:
    end;
    undefine report[q];
    report[q].valid := false;
  end;
end;

-- reassembler pipeline, one channel. Requests go in fragment order, and a
-- fragment may request before the earlier fragments of its channel have
-- decided. A refusal of such an early request is not final: the fragment
-- keeps its place and requests again once it is the oldest undecided one.
ruleset c: channel_t; s: slot_t do
  rule "reservation"
    s < inflight_count[c] & !inflight[c][s].requested
    & (!inflight[c][s].retry | s = 0)
    & forall t: slot_t do
        t >= s | inflight[c][t].requested
      end
  ==>
  var
    q: qp_t;
    grant: boolean;
    oldest: boolean;
    early: boolean;
  begin
    q := inflight[c][s].qp;
    early := s != 0;
    for d: channel_t do
      if queue_count[d] != 0 then
        lagging := true;
      end;
    end;
    for r: qp_t do
      if row_state[r] != LIVE & staging[r].open then
        flush_holding := true;
      end;
    end;
    if !holder_valid[c] then
      holder_valid[c] := true;
      holder[c] := q;
    end;
    oldest := holder[c] = q;
    if oldest then
      grant := guaranteed[c] + 1 <= GUARANTEE & 1 <= available();
    else
      grant := shared_total() + 1 <= SHARED & 1 <= available()
               & held[c] + untaken[c] + 1 <= POOL_LIMIT;
    end;
    if early & !grant then
      inflight[c][s].retry := true;
      settle_token(c);
    else
      inflight[c][s].requested := true;
      inflight[c][s].oldest := oldest;
      inflight[c][s].granted := grant;
      if grant then
        untaken[c] := untaken[c] + 1;
        charge(c, oldest, 1);
        refill();
      end;
    end;
  end;
end;

ruleset c: channel_t do
  ruleset good: boolean do
    rule "decision without page"
      inflight_count[c] > 0 & !inflight[c][0].marker
      & inflight[c][0].requested & !inflight[c][0].granted
      & (entry_free(c) | !enabled(c)) & (good | (c = 0 & faults < FAULTS))
    ==>
    var p: page_t;
    begin
      if !good then
        faults := faults + 1;
      end;
      undefine p;
      decide(c, good, false, p);
      refill();
    end;

    ruleset p: page_t do
      rule "decision with page"
        inflight_count[c] > 0 & inflight[c][0].requested & inflight[c][0].granted
        & owner[p] = HAND & page_channel[p] = c & (entry_free(c) | !enabled(c))
        & (good | (c = 0 & faults < FAULTS))
      ==>
      begin
        if !good then
          faults := faults + 1;
        end;
        owner[p] := TAKEN;
        content[p].gen := inflight[c][0].gen;
        content[p].psn := inflight[c][0].psn;
        hand_count[c] := hand_count[c] - 1;
        held[c] := held[c] + 1;
        untaken[c] := untaken[c] - 1;
        decide(c, good, true, p);
        refill();
      end;
    end;
  end;

  -- the marker has its entry since the flush was accepted
  rule "marker decision"
    inflight_count[c] > 0 & inflight[c][0].marker
  ==>
  var q: qp_t;
  begin
    q := inflight[c][0].qp;
    remove_head(c);
    apply_flush(q);
    refill();
  end;

  -- sender
  rule "sender sends an entry"
    queue_count[c] > 0 & enabled(c)
  ==>
  var
    q: qp_t;
    g: gen_t;
    p: page_t;
  begin
    q := queue[c][0].qp;
    g := queue[c][0].gen;
    if queue[c][0].marker then
      if row_state[q] != DRAINING | row_gen[q] != g then
        error "FLUSH_DONE for a row that is not draining";
      end;
      row_state[q] := RELOADABLE;
    else
      for i: stage_index_t do
        if i < queue[c][0].count then
          p := queue[c][0].pages[i];
          if owner[p] != TAKEN | content[p].gen != g | content[p].psn != delivered[q][g] then
            error "link side receives wrong data";
          end;
          delivered[q][g] := delivered[q][g] + 1;
          release_page(c, p);
        end;
      end;
      if queue[c][0].starts = ib_in_message[q][g] then
        error "link side receives a broken opcode sequence";
      end;
      if queue[c][0].ib_psn != ib_received_psn[q][g] then
        error "link side receives a wrong PSN";
      end;
      ib_in_message[q][g] := !queue[c][0].ends;
      ib_received_psn[q][g] := ib_received_psn[q][g] + 1;
    end;
    pop_entry(c);
    refill();
  end;
end;

-- QP manager
rule "flush record"
  FLUSH_RUN = 1 & !flushed_once & row_state[1] = LIVE
==>
begin
  flushed_once := true;
  far_live[1] := false;
  row_state[1] := FLUSH_RECORDED;
end;

-- the QP table raises the request a cycle after the row goes invalid, and the
-- parser can take a frame in between
rule "flush requested"
  row_state[1] = FLUSH_RECORDED
==>
begin
  row_state[1] := FLUSH_PENDING;
end;

-- the parser puts the marker in the fragment order and takes its queue entry
rule "flush accepted"
  row_state[1] = FLUSH_PENDING & inflight_count[channel_of(1)] < DEPTH
  & queue_count[channel_of(1)] + markers_waiting[channel_of(1)] <= MARKER_LIMIT
==>
var c: channel_t;
begin
  c := channel_of(1);
  inflight[c][inflight_count[c]].qp := 1;
  inflight[c][inflight_count[c]].gen := row_gen[1];
  inflight[c][inflight_count[c]].marker := true;
  inflight[c][inflight_count[c]].requested := true;
  inflight[c][inflight_count[c]].retry := false;
  inflight[c][inflight_count[c]].granted := false;
  inflight[c][inflight_count[c]].oldest := false;
  inflight_count[c] := inflight_count[c] + 1;
  markers_waiting[c] := markers_waiting[c] + 1;
  row_state[1] := FLUSH_ACCEPTED;
end;

-- CONTROL enable of channel 0, cleared once. After a clear until idle the bit
-- is set only once channel 0 has no undecided fragment, so the liveness check
-- fails if a fragment taken there needs the sender to decide.
ruleset until_idle: boolean do
  rule "channel 0 enable cleared"
    ENABLE_CLEAR = 1 & enable_phase = ENABLED
  ==>
  begin
    if until_idle then
      enable_phase := CLEARED_UNTIL_IDLE;
    else
      enable_phase := CLEARED;
    end;
  end;
end;

rule "channel 0 enable set"
  enable_phase = CLEARED | (enable_phase = CLEARED_UNTIL_IDLE & inflight_count[0] = 0)
==>
begin
  enable_phase := SET_AGAIN;
end;

rule "row reload"
  row_state[1] = RELOADABLE
==>
begin
  row_state[1] := LIVE;
  row_gen[1] := 1;
  expected[1] := 0;
  ib_next[1] := 0;
  in_message[1] := false;
  far_gen[1] := 1;
  far_live[1] := true;
  far_sent[1] := 0;
  far_base[1] := 0;
  undefine report[1];
  report[1].valid := false;
end;

rule "complete"
  all_done()
==>
begin
end;

-- ownership
invariant "every page has one owner"
  forall p: page_t do
    (owner[p] = FREE) =
      (forall q: qp_t do
         forall i: stage_index_t do
           !staging[q].open | i >= staging[q].count | staging[q].pages[i] != p
         end
       end
       & forall c: channel_t do
           forall e: entry_index_t do
             forall i: stage_index_t do
               e >= queue_count[c] | queue[c][e].marker
               | i >= queue[c][e].count
               | queue[c][e].pages[i] != p
             end
           end
         end
       & owner[p] != HAND)
  end;

invariant "no page in two places"
  forall q: qp_t do
    forall r: qp_t do
      forall i: stage_index_t do
        forall j: stage_index_t do
          !staging[q].open | !staging[r].open | i >= staging[q].count | j >= staging[r].count
          | (q = r & i = j) | staging[q].pages[i] != staging[r].pages[j]
        end
      end
    end
  end
  & forall c: channel_t do
      forall e: entry_index_t do
        forall i: stage_index_t do
          e >= queue_count[c] | queue[c][e].marker | i >= queue[c][e].count
          | forall q: qp_t do
              forall j: stage_index_t do
                !staging[q].open | j >= staging[q].count | staging[q].pages[j] != queue[c][e].pages[i]
              end
            end
        end
      end
    end;

invariant "pages held match the free list"
  forall c: channel_t do
    held[c] = taken_count(c)
  end;

invariant "a hand holds only reserved pages"
  forall c: channel_t do
    hand_count[c] <= untaken[c]
  end;

invariant "class charges match stagings and reservations"
  forall c: channel_t do
    guaranteed[c] = class_charges(c, true) & shared[c] = class_charges(c, false)
    & guaranteed[c] <= GUARANTEE
  end
  & shared_total() <= SHARED;

invariant "no space only when the sender lags or a flush holds pages"
  no_space_seen -> lagging | flush_holding;

invariant "send queue never overflows"
  forall c: channel_t do
    queue_count[c] + markers_waiting[c] <= QUEUE_SIZE
  end;

-- coverage of the send queue rules
cover "a marker waits with a staging queued"
  FLUSH_RUN = 0 | (markers_waiting[0] > 0 & queue_count[0] > 0);

cover "the enable can return with the send queue full and a fragment undecided"
  ENABLE_CLEAR = 0 | (enable_phase = CLEARED & inflight_count[0] > 0 & !entry_free(0));

liveness "every message completes"
  all_done();

liveness "a disabled channel decides every fragment taken"
  enable_phase != CLEARED_UNTIL_IDLE | inflight_count[0] = 0;
