const
  ENTRIES: 3;
  CONTEXTS: 2;
  TAG_COUNT: 2;
  POSTS: 3;                       -- live rendezvous posts, at most ENTRIES under the post cap
  QUEUE_DEPTH: 2;                 -- headers and grants
  OP_QUEUE_DEPTH: 1;              -- retires and fetches
  NOTE_CREDITS: 2;
  NEXT_LINES: 1;
  RETIRE_UNIT: CONTEXTS;
  ERROR_GRANTS: 0;                -- grants that answer no header, over the whole run
  EARLY_GRANTS: true;             -- a legal grant may come before its header is listed
  ERRORS_FIRST: false;            -- every grant in error comes before the first post
  STRAY_TAG: TAG_COUNT;           -- tag of the grants in error, which no header carries

  -- FULL BANK RULES
  GRANTS_PASS_WAITING: true;
  GRANTS_PASS_ANY_WAIT: true;     -- not only while a header of their own peer waits
  CONTEXT_RESERVE: true;
  WAITING_KEEPS_ORDER: true;
  OLDEST_WAITING_FIRST: true;

  -- BANK AND ORDER RULES
  LINK_WITHOUT_RESERVATION: true;
  TAKEOVER_LINKS_RESERVATION: true;
  RETIRE_MOVES_FIRST_UNMATCHED: true;
  FREE_DROPS_LINE: true;
  WRITE_UPDATES_LINE: true;
  PEER_BUSY: true;                -- one search of a peer on the lists at a time
  EQUAL_TAGS_ORDERED: true;       -- a header and a grant of one peer with equal tags
  ONE_START_PER_PEER: true;       -- at most one search of a peer starts a cycle
  RETIRE_EXCLUDES_SEARCHES: true;
  LINK_WAITS_FOR_WALKS: true;     -- an old tail is linked only while no walk of its peer reads that list
  WALK_WAITS_FOR_LINK: true;      -- and no walk of that list starts during the link

type
  peer_t: scalarset(2);
  entry_t: scalarset(ENTRIES);
  context_t: 0 .. CONTEXTS - 1;
  unit_t: 0 .. CONTEXTS;          -- the walk contexts and the retire unit
  tag_t: 0 .. TAG_COUNT;
  legal_tag_t: 0 .. TAG_COUNT - 1;
  post_t: scalarset(POSTS);
  kind_t: enum { GRANT, HEADER, RETIRE, FETCH, RETIRE_FETCH };
  phase_t: enum { IDLE, READ, COMPARE, MARK, REWRITE, ALLOCATE, LINK_READ, LINK_WRITE,
                  NOTIFY, RETIRE_START, RETIRE_UNLINK, FETCH_READ, PARK, RESUME };
  list_t: enum { HEADERS, GRANTS, RESERVED };
  line_t: 0 .. NEXT_LINES - 1;

  word_t: record
    tag: tag_t;
    next: entry_t;                -- the reservation or the entry itself in a tail word
    matched: boolean;
  end;

  request_t: record
    kind: kind_t;
    peer: peer_t;
    tag: tag_t;
    post: post_t;
  end;

  walk_t: record
    phase: phase_t;
    kind: kind_t;
    peer: peer_t;
    tag: tag_t;
    post: post_t;                 -- the header's slot or the grant's record
    cur: entry_t;
    word: word_t;
    prev: entry_t;
    prev_word: word_t;
    entry: entry_t;               -- entry on its way into a list
    target: list_t;
    value: post_t;                -- data word read
    notify: boolean;              -- a notification follows the link
    link: boolean;                -- old tail word to be rewritten
    waited: boolean;              -- the header has parked for want of an entry
  end;

  peer_context_t: record
    hhead: entry_t;
    htail: entry_t;
    hne: boolean;
    fu: entry_t;                  -- first unmatched header
    fu_valid: boolean;
    reserve: entry_t;
    reserve_valid: boolean;
    ghead: entry_t;
    gtail: entry_t;
    gne: boolean;
  end;

  line_record_t: record
    entry: entry_t;
    next: entry_t;
    valid: boolean;
  end;

  post_state_t: record
    live: boolean;
    peer: peer_t;
    tag: tag_t;
    header_sent: boolean;
    grant_sent: boolean;
    matched: boolean;             -- a hit at fu leaves the matched bit clear
    notified: boolean;
    retire_sent: boolean;
    fetch_sent: boolean;
  end;

var
  -- PARTITION STATE
  peers: array [peer_t] of peer_context_t;
  tag_ram: array [entry_t] of word_t;
  data_ram: array [entry_t] of post_t;
  free: array [entry_t] of boolean;
  lines: array [line_t] of line_record_t;
  oldest_line: line_t;
  walks: array [unit_t] of walk_t;
  wait_older: array [context_t] of array [context_t] of boolean;
  turn: unit_t;                   -- round-robin pointer of the bank port
  queue: record
    len: 0 .. QUEUE_DEPTH;
    q: array [0 .. QUEUE_DEPTH - 1] of request_t;
  end;
  ops: record
    len: 0 .. OP_QUEUE_DEPTH;
    q: array [0 .. OP_QUEUE_DEPTH - 1] of request_t;
  end;
  note_credits: 0 .. NOTE_CREDITS;
  errors_sent: 0 .. ERROR_GRANTS;

  -- RELEASE AND INGRESS AS SEEN BY THE BANK, OBSERVED ONLY
  posts: array [post_t] of post_state_t;
  order: array [peer_t] of record
    len: 0 .. POSTS;
    q: array [0 .. POSTS - 1] of post_t;
  end;
  owner: array [entry_t] of peer_t;
  holds: array [entry_t] of list_t;

  -- CYCLE SCRATCH, UNDEFINED BETWEEN CYCLES
  tag_used: boolean;
  data_used: boolean;
  note_used: boolean;
  drop_used: boolean;
  wait_start: array [context_t] of boolean;
  to_free: array [entry_t] of boolean;
  peer_started: array [peer_t] of boolean;

-- LIST CHECKS

-- Walk a list from its head and count its entries, or return ENTRIES + 1
-- when the list is broken.
function list_length(p: peer_t; which: list_t): 0 .. ENTRIES + 1;
var
  e: entry_t;
  tail: entry_t;
  n: 0 .. ENTRIES + 1;
  done: boolean;
begin
  if which = HEADERS then
    if !peers[p].hne then
      return 0;
    end;
    e := peers[p].hhead;
    tail := peers[p].htail;
  else
    if !peers[p].gne then
      return 0;
    end;
    e := peers[p].ghead;
    tail := peers[p].gtail;
  end;

  n := 0;
  done := false;
  while !done do
    if free[e] | owner[e] != p | holds[e] != which | n = ENTRIES then
      return ENTRIES + 1;
    end;
    n := n + 1;
    if e = tail then
      done := true;
    else
      e := tag_ram[e].next;
    end;
  end;
  return n;
end;

function in_list(p: peer_t; which: list_t; x: entry_t): boolean;
var
  e: entry_t;
  tail: entry_t;
begin
  if which = HEADERS then
    if !peers[p].hne then
      return false;
    end;
    e := peers[p].hhead;
    tail := peers[p].htail;
  else
    if !peers[p].gne then
      return false;
    end;
    e := peers[p].ghead;
    tail := peers[p].gtail;
  end;
  for i: 0 .. ENTRIES - 1 do
    if e = x then
      return true;
    end;
    if e = tail then
      return false;
    end;
    e := tag_ram[e].next;
  end;
  return false;
end;

-- Whether the oldest listed entry of peer p with tag t (an unmatched one in
-- the header list) holds post x, or with none given, whether there is none.
function oldest_with_tag(p: peer_t; which: list_t; t: tag_t; any: boolean; x: post_t): boolean;
var
  e: entry_t;
  tail: entry_t;
begin
  if which = HEADERS then
    if !peers[p].hne then
      return !any;
    end;
    e := peers[p].hhead;
    tail := peers[p].htail;
  else
    if !peers[p].gne then
      return !any;
    end;
    e := peers[p].ghead;
    tail := peers[p].gtail;
  end;
  for i: 0 .. ENTRIES - 1 do
    if tag_ram[e].tag = t & (which = GRANTS | !posts[data_ram[e]].matched) then
      return any & data_ram[e] = x;
    end;
    if e = tail then
      return !any;
    end;
    e := tag_ram[e].next;
  end;
  return !any;
end;

function head_post(p: peer_t): post_t;
begin
  return order[p].q[0];
end;

function header_listed(p: peer_t; x: post_t): boolean;
var
  e: entry_t;
begin
  if !peers[p].hne then
    return false;
  end;
  e := peers[p].hhead;
  for i: 0 .. ENTRIES - 1 do
    if data_ram[e] = x then
      return true;
    end;
    if e = peers[p].htail then
      return false;
    end;
    e := tag_ram[e].next;
  end;
  return false;
end;

-- Whether the header list of peer p holds the oldest posts of p in posting
-- order.
function headers_in_order(p: peer_t): boolean;
var
  e: entry_t;
begin
  if !peers[p].hne then
    return true;
  end;
  e := peers[p].hhead;
  for i: 0 .. ENTRIES - 1 do
    if i >= order[p].len then
      return false;
    end;
    if data_ram[e] != order[p].q[i] then
      return false;
    end;
    if e = peers[p].htail then
      return true;
    end;
    e := tag_ram[e].next;
  end;
  return false;
end;

-- Whether every entry that is not free is in exactly one list or is the
-- reservation of exactly one list, of the peer that owns it, and no free
-- entry is either.
function entries_accounted(): boolean;
var
  seen: array [entry_t] of boolean;
  e: entry_t;
  tail: entry_t;
  ne: boolean;
  done: boolean;
begin
  for x: entry_t do
    seen[x] := false;
  end;
  for p: peer_t do
    for which: list_t do
      switch which
      case HEADERS:
        ne := peers[p].hne;
        if ne then
          e := peers[p].hhead;
          tail := peers[p].htail;
        end;
      case GRANTS:
        ne := peers[p].gne;
        if ne then
          e := peers[p].ghead;
          tail := peers[p].gtail;
        end;
      case RESERVED:
        ne := peers[p].reserve_valid;
        if ne then
          e := peers[p].reserve;
          tail := e;
        end;
      end;
      done := !ne;
      while !done do
        if seen[e] | free[e] | owner[e] != p | holds[e] != which then
          return false;
        end;
        seen[e] := true;
        if e = tail then
          done := true;
        else
          e := tag_ram[e].next;
        end;
      end;
    end;
  end;
  return forall x: entry_t do seen[x] | free[x] end;
end;

-- OPERATIONS IN FLIGHT

function parked(c: context_t): boolean;
begin
  return walks[c].phase = PARK | walks[c].phase = RESUME;
end;

function active(c: unit_t): boolean;
begin
  return walks[c].phase != IDLE & (c = RETIRE_UNIT | !parked(c));
end;

function peer_active(p: peer_t): boolean;
begin
  return exists c: unit_t do active(c) & walks[c].peer = p end;
end;

-- Whether a search of peer p reads list which or holds a word of it. A
-- header walks the grant list, a grant the header list.
function list_walked(p: peer_t; which: list_t): boolean;
begin
  return exists c: context_t do
    active(c) & walks[c].peer = p
    & (walks[c].phase = READ | walks[c].phase = COMPARE | walks[c].phase = MARK)
    & ((walks[c].kind = GRANT & which = HEADERS) | (walks[c].kind = HEADER & which = GRANTS))
  end;
end;

function list_linking(p: peer_t; which: list_t): boolean;
begin
  return exists c: context_t do
    active(c) & walks[c].peer = p
    & (walks[c].phase = LINK_READ | walks[c].phase = LINK_WRITE) & walks[c].target = which
  end;
end;

-- Whether a search of peer p may run beside the operations of p in flight.
-- Searches of one kind run one at a time. A header and a grant with
-- different tags may run together unless the peer's busy bit is kept, as the
-- RTL does.
function search_clear(p: peer_t; kind: kind_t; t: tag_t): boolean;
begin
  if RETIRE_EXCLUDES_SEARCHES & active(RETIRE_UNIT) & walks[RETIRE_UNIT].peer = p then
    return false;
  end;
  if WALK_WAITS_FOR_LINK & list_linking(p, kind = GRANT ? HEADERS : GRANTS) then
    return false;
  end;
  if PEER_BUSY & exists c: context_t do active(c) & walks[c].peer = p end then
    return false;
  end;
  return forall c: context_t do
    !active(c) | walks[c].peer != p
    | (walks[c].kind != kind & (!EQUAL_TAGS_ORDERED | walks[c].tag != t))
  end;
end;

function peer_waiting(p: peer_t): boolean;
begin
  return exists c: context_t do parked(c) & walks[c].peer = p end;
end;

-- A header that has waited keeps its age until it is listed, also while it
-- walks again after an entry has freed.
function wait_held(c: context_t): boolean;
begin
  return walks[c].phase != IDLE & walks[c].kind = HEADER & walks[c].waited;
end;

function wait_turn(c: context_t): boolean;
begin
  return !OLDEST_WAITING_FIRST
    | forall j: context_t do j = c | !wait_held(j) | !wait_older[j][c] end;
end;

function any_free(): boolean;
begin
  return exists x: entry_t do free[x] end;
end;

-- An entry that a header of peer p can take: its own reservation, a free
-- one or the reservation of another peer.
function header_entry(p: peer_t): boolean;
begin
  return peers[p].reserve_valid | any_free()
    | exists q: peer_t do q != p & peers[q].reserve_valid end;
end;

-- A header takes the last idle context only while no header waits and the
-- bank has a free entry, so a grant always finds a context.
function reserve_hold(): boolean;
var
  idle: 0 .. CONTEXTS;
begin
  if !CONTEXT_RESERVE then
    return false;
  end;
  idle := 0;
  for c: context_t do
    if walks[c].phase = IDLE then
      idle := idle + 1;
    end;
  end;
  return ((exists c: context_t do parked(c) end) | !any_free()) & idle < 2;
end;

-- BANK ACCESS

procedure check_access(c: unit_t; e: entry_t);
begin
  assert "access to an entry outside the lists of its peer"
    !free[e] & owner[e] = walks[c].peer & holds[e] != RESERVED;
end;

function grab(tag_port: boolean; data_port: boolean): boolean;
begin
  if (tag_port & tag_used) | (data_port & data_used) then
    return false;
  end;
  if tag_port then
    tag_used := true;
  end;
  if data_port then
    data_used := true;
  end;
  return true;
end;

-- NEXT CACHE

procedure write_tag(e: entry_t; w: word_t);
begin
  tag_ram[e] := w;
  if WRITE_UPDATES_LINE then
    for l: line_t do
      if lines[l].valid & lines[l].entry = e then
        lines[l].next := w.next;
      end;
    end;
  end;
end;

procedure insert_line(e: entry_t; n: entry_t);
begin
  lines[oldest_line].entry := e;
  lines[oldest_line].next := n;
  lines[oldest_line].valid := true;
  oldest_line := (oldest_line + 1) % NEXT_LINES;
end;

procedure lookup_line(e: entry_t; var n: entry_t; var found: boolean);
begin
  found := false;
  for l: line_t do
    if !found & lines[l].valid & lines[l].entry = e then
      n := lines[l].next;
      found := true;
    end;
  end;
end;

procedure drop_line(e: entry_t);
begin
  for l: line_t do
    if lines[l].valid & lines[l].entry = e then
      lines[l].valid := false;
      undefine lines[l].entry;
      undefine lines[l].next;
    end;
  end;
end;

-- FREE MAP AND RESERVATIONS

-- Free entries are all alike, so taking the first one found loses nothing
-- under symmetry reduction.
procedure first_free(var e: entry_t; var found: boolean);
begin
  found := false;
  for x: entry_t do
    if !found & free[x] then
      e := x;
      found := true;
    end;
  end;
end;

-- An entry for an append that holds no reservation of its own. A header
-- takes the reservation of the other peer's list. A grant takes that one
-- first and else the reservation of its own peer's header list.
procedure find_entry(p: peer_t; header: boolean; var e: entry_t; var found: boolean;
                     var stolen: boolean; var victim: peer_t);
begin
  first_free(e, found);
  stolen := false;
  if found then
    return;
  end;
  for q: peer_t do
    if !found & q != p & peers[q].reserve_valid then
      victim := q;
      found := true;
    end;
  end;
  if !found & !header & peers[p].reserve_valid then
    victim := p;
    found := true;
  end;
  if found then
    e := peers[victim].reserve;
    stolen := true;
  end;
end;

procedure take_entry(p: peer_t; e: entry_t; stolen: boolean; victim: peer_t; which: list_t);
begin
  if stolen then
    assert "stolen entry is the reservation of its list" holds[e] = RESERVED & owner[e] = victim;
    peers[victim].reserve_valid := false;
    undefine peers[victim].reserve;
  else
    free[e] := false;
  end;
  owner[e] := p;
  holds[e] := which;
end;

-- WALK CONTEXTS

procedure finish(c: unit_t);
begin
  undefine walks[c];
  walks[c].phase := IDLE;
  if c != RETIRE_UNIT then
    for j: context_t do
      undefine wait_older[j][c];
      undefine wait_older[c][j];
    end;
  end;
end;

procedure start_walk(c: context_t);
var
  p: peer_t;
begin
  p := walks[c].peer;
  if walks[c].kind = GRANT & peers[p].fu_valid then
    walks[c].cur := peers[p].fu;
    walks[c].phase := READ;
  elsif walks[c].kind = HEADER & peers[p].gne then
    walks[c].cur := peers[p].ghead;
    walks[c].phase := READ;
  else
    walks[c].phase := ALLOCATE;
  end;
end;

-- The entry joins its list, after the old tail word has been rewritten when
-- needed.
procedure join(c: unit_t);
var
  p: peer_t;
  e: entry_t;
begin
  p := walks[c].peer;
  e := walks[c].entry;
  if walks[c].target = HEADERS then
    if !peers[p].hne then
      peers[p].hhead := e;
      peers[p].hne := true;
    end;
    peers[p].htail := e;
    if !walks[c].notify & !peers[p].fu_valid then
      peers[p].fu := e;
      peers[p].fu_valid := true;
    end;
  else
    if !peers[p].gne then
      peers[p].ghead := e;
      peers[p].gne := true;
    end;
    peers[p].gtail := e;
  end;
  undefine walks[c].cur;
  undefine walks[c].word;
  undefine walks[c].prev;
  undefine walks[c].prev_word;
  undefine walks[c].entry;
  undefine walks[c].target;
  undefine walks[c].link;
  if walks[c].notify then
    walks[c].phase := NOTIFY;
  else
    finish(c);
  end;
end;

procedure start_link(c: unit_t);
var
  p: peer_t;
begin
  p := walks[c].peer;
  undefine walks[c].word;
  undefine walks[c].prev;
  undefine walks[c].prev_word;
  if walks[c].link then
    undefine walks[c].cur;
    walks[c].phase := LINK_READ;
  else
    join(c);
  end;
end;

-- Header that missed, or a waiting header let go. It parks when the bank
-- has no entry for it.
procedure append_header(c: context_t; starting: boolean);
var
  p: peer_t;
  e: entry_t;
  spare: entry_t;
  found: boolean;
  spare_found: boolean;
  stolen: boolean;
  victim: peer_t;
  reserved: boolean;
  w: word_t;
begin
  p := walks[c].peer;
  reserved := peers[p].reserve_valid;
  if reserved then
    e := peers[p].reserve;
    found := true;
    stolen := false;
  else
    find_entry(p, true, e, found, stolen, victim);
  end;

  -- the full-bank decision waits for the cycle after the start
  if !found then
    if !starting then
      assert "header finds the bank full without a grant in error" errors_sent > 0;
      if !walks[c].waited then
        walks[c].waited := true;
        wait_start[c] := true;
      end;
      undefine walks[c].cur;
      undefine walks[c].word;
      undefine walks[c].prev;
      undefine walks[c].prev_word;
      walks[c].phase := PARK;
    end;
    return;
  end;

  if !grab(true, true) then
    return;
  end;

  if reserved then
    holds[e] := HEADERS;
  else
    take_entry(p, e, stolen, victim, HEADERS);
  end;
  first_free(spare, spare_found);
  w.tag := walks[c].tag;
  w.matched := false;
  if spare_found then
    free[spare] := false;
    owner[spare] := p;
    holds[spare] := RESERVED;
    peers[p].reserve := spare;
    peers[p].reserve_valid := true;
    w.next := spare;
  else
    peers[p].reserve_valid := false;
    undefine peers[p].reserve;
    w.next := e;
  end;
  write_tag(e, w);
  data_ram[e] := walks[c].post;
  walks[c].entry := e;
  walks[c].target := HEADERS;
  walks[c].notify := false;
  walks[c].link := peers[p].hne & !reserved & LINK_WITHOUT_RESERVATION;
  start_link(c);
end;

-- Grant that missed. Without an entry it is dropped.
procedure append_grant(c: context_t; starting: boolean);
var
  p: peer_t;
  e: entry_t;
  found: boolean;
  stolen: boolean;
  victim: peer_t;
  w: word_t;
begin
  p := walks[c].peer;
  find_entry(p, false, e, found, stolen, victim);
  if !found then
    if !starting & !drop_used then
      drop_used := true;
      assert "legal grant dropped on a full bank" walks[c].tag = STRAY_TAG;
      finish(c);
    end;
    return;
  end;
  if !grab(true, true) then
    return;
  end;

  take_entry(p, e, stolen, victim, GRANTS);
  w.tag := walks[c].tag;
  w.next := e;
  w.matched := false;
  write_tag(e, w);
  if walks[c].tag = STRAY_TAG then
    undefine data_ram[e];
  else
    data_ram[e] := walks[c].post;
  end;
  walks[c].entry := e;
  walks[c].target := GRANTS;
  walks[c].notify := false;
  walks[c].link := peers[p].gne;
  start_link(c);
end;

-- A grant hit writes the record into the data word, which returns the slot.
-- A hit at fu moves fu on, and a hit behind it also marks its tag word, in
-- this cycle when the tag port is free or else in a later one.
procedure grant_hit(c: context_t);
var
  p: peer_t;
  e: entry_t;
  at_tail: boolean;
  first: boolean;
begin
  p := walks[c].peer;
  e := walks[c].cur;
  if !grab(false, true) then
    return;
  end;
  check_access(c, e);
  assert "grant matches the oldest unmatched header with its tag"
    oldest_with_tag(p, HEADERS, walks[c].tag, true, data_ram[e]);
  walks[c].value := data_ram[e];
  data_ram[e] := walks[c].post;
  posts[walks[c].value].matched := true;

  at_tail := e = peers[p].htail;
  first := e = peers[p].fu;
  if first then
    if at_tail then
      peers[p].fu_valid := false;
      undefine peers[p].fu;
    else
      peers[p].fu := walks[c].word.next;
    end;
  end;
  if !at_tail then
    insert_line(e, walks[c].word.next);
  end;

  if first then
    walks[c].phase := NOTIFY;
  elsif grab(true, false) then
    walks[c].word.matched := true;
    write_tag(e, walks[c].word);
    walks[c].phase := NOTIFY;
  else
    walks[c].phase := MARK;
  end;
  if walks[c].phase = NOTIFY then
    undefine walks[c].cur;
    undefine walks[c].word;
  end;
end;

-- Retire of the head. The next pointer comes from the cache or, when the
-- head is not the tail and has no line, from a tag read in the cycle before.
procedure unlink_head(c: unit_t; next: entry_t);
var
  p: peer_t;
  h: entry_t;
  at_tail: boolean;
begin
  p := walks[c].peer;
  h := peers[p].hhead;
  at_tail := h = peers[p].htail;
  check_access(c, h);
  assert "retire finds a matched head" posts[data_ram[h]].matched;
  assert "retire frees the released post" data_ram[h] = head_post(p);
  assert "retire unlinks an entry that a walk of its peer holds"
    forall k: context_t do
      !active(k) | walks[k].peer != p
      | ((isundefined(walks[k].cur) | walks[k].cur != h)
         & (isundefined(walks[k].prev) | walks[k].prev != h))
    end;

  if RETIRE_MOVES_FIRST_UNMATCHED & peers[p].fu_valid & peers[p].fu = h then
    if at_tail then
      peers[p].fu_valid := false;
      undefine peers[p].fu;
    else
      peers[p].fu := next;
    end;
  end;
  if at_tail then
    peers[p].hne := false;
    undefine peers[p].hhead;
    undefine peers[p].htail;
  else
    peers[p].hhead := next;
  end;
  to_free[h] := true;

  undefine posts[head_post(p)];
  posts[head_post(p)].live := false;
  for i: 0 .. POSTS - 2 do
    if i + 1 < order[p].len then
      order[p].q[i] := order[p].q[i + 1];
    end;
  end;
  order[p].len := order[p].len - 1;
  undefine order[p].q[order[p].len];
  undefine walks[c].word;
  if walks[c].kind = RETIRE_FETCH then
    walks[c].phase := FETCH_READ;
  else
    finish(c);
  end;
end;

-- One cycle of walk context c. It uses the ports only if they are still free
-- in this cycle and otherwise holds its state.
procedure advance(c: unit_t; starting: boolean);
var
  p: peer_t;
  e: entry_t;
  found: boolean;
  hit: boolean;
  at_tail: boolean;
  w: word_t;
begin
  p := walks[c].peer;

  switch walks[c].phase
  case READ:
    if grab(true, false) then
      check_access(c, walks[c].cur);
      walks[c].word := tag_ram[walks[c].cur];
      walks[c].phase := COMPARE;
    end;

  case COMPARE:
    if walks[c].kind = GRANT then
      hit := walks[c].word.tag = walks[c].tag & !walks[c].word.matched;
      at_tail := walks[c].cur = peers[p].htail;
    else
      hit := walks[c].word.tag = walks[c].tag;
      at_tail := walks[c].cur = peers[p].gtail;
    end;

    if hit & walks[c].kind = GRANT then
      grant_hit(c);

    elsif hit then
      -- record read, grant unlinked behind its predecessor
      if grab(!isundefined(walks[c].prev), true) then
        check_access(c, walks[c].cur);
        assert "header takes the oldest grant with its tag"
          oldest_with_tag(p, GRANTS, walks[c].tag, true, data_ram[walks[c].cur]);
        walks[c].value := data_ram[walks[c].cur];
        if walks[c].cur = peers[p].ghead & walks[c].cur = peers[p].gtail then
          peers[p].gne := false;
          undefine peers[p].ghead;
          undefine peers[p].gtail;
        elsif walks[c].cur = peers[p].ghead then
          peers[p].ghead := walks[c].word.next;
        else
          check_access(c, walks[c].prev);
          if walks[c].cur = peers[p].gtail then
            walks[c].prev_word.next := walks[c].prev;
            peers[p].gtail := walks[c].prev;
          else
            walks[c].prev_word.next := walks[c].word.next;
          end;
          write_tag(walks[c].prev, walks[c].prev_word);
        end;
        walks[c].phase := REWRITE;
      end;

    elsif at_tail then
      if walks[c].kind = GRANT & walks[c].tag != STRAY_TAG then
        assert "grant missed an unmatched header with its tag"
          oldest_with_tag(p, HEADERS, walks[c].tag, false, walks[c].post);
      elsif walks[c].kind = HEADER then
        assert "header missed a grant with its tag"
          oldest_with_tag(p, GRANTS, walks[c].tag, false, walks[c].post);
      end;
      undefine walks[c].cur;
      undefine walks[c].word;
      undefine walks[c].prev;
      undefine walks[c].prev_word;
      walks[c].phase := ALLOCATE;

    else
      -- the next pointer addresses the following read in the same cycle
      if walks[c].kind = HEADER then
        walks[c].prev := walks[c].cur;
        walks[c].prev_word := walks[c].word;
      end;
      walks[c].cur := walks[c].word.next;
      if grab(true, false) then
        check_access(c, walks[c].cur);
        walks[c].word := tag_ram[walks[c].cur];
      else
        undefine walks[c].word;
        walks[c].phase := READ;
      end;
    end;

  case MARK:
    if grab(true, false) then
      check_access(c, walks[c].cur);
      walks[c].word.matched := true;
      write_tag(walks[c].cur, walks[c].word);
      undefine walks[c].cur;
      undefine walks[c].word;
      walks[c].phase := NOTIFY;
    end;

  -- The grant's entry becomes a matched header entry that points at the
  -- list's reservation, so that the next append still needs no link.
  case REWRITE:
    if grab(true, false) then
      e := walks[c].cur;
      check_access(c, e);
      w.tag := walks[c].tag;
      w.matched := true;
      if peers[p].reserve_valid & TAKEOVER_LINKS_RESERVATION then
        w.next := peers[p].reserve;
      else
        w.next := e;
      end;
      write_tag(e, w);
      holds[e] := HEADERS;
      posts[walks[c].post].matched := true;
      walks[c].entry := e;
      walks[c].target := HEADERS;
      walks[c].notify := true;
      walks[c].link := peers[p].hne;
      start_link(c);
    end;

  case ALLOCATE:
    if walks[c].kind = GRANT then
      append_grant(c, starting);
    else
      append_header(c, starting);
    end;

  -- The tag SRAM has no write mask, so the tail word is read before its
  -- next pointer is rewritten.
  -- A walk of the other kind may hold the old tail's word, so the link
  -- waits for it.
  -- The tail is taken when it is read, because a header may have unlinked
  -- the grant list's tail, or its only entry, meanwhile.
  case LINK_READ:
    if LINK_WAITS_FOR_WALKS & list_walked(p, walks[c].target) then
      -- held
    elsif walks[c].target = GRANTS & !peers[p].gne then
      join(c);
    elsif grab(true, false) then
      if walks[c].target = HEADERS then
        walks[c].cur := peers[p].htail;
      else
        walks[c].cur := peers[p].gtail;
      end;
      check_access(c, walks[c].cur);
      walks[c].word := tag_ram[walks[c].cur];
      walks[c].phase := LINK_WRITE;
    end;

  case LINK_WRITE:
    if grab(true, false) then
      check_access(c, walks[c].cur);
      walks[c].word.next := walks[c].entry;
      write_tag(walks[c].cur, walks[c].word);
      join(c);
    end;

  case NOTIFY:
    if !note_used & note_credits > 0 then
      note_used := true;
      note_credits := note_credits - 1;
      if walks[c].kind = FETCH | walks[c].kind = RETIRE_FETCH then
        assert "fetch reply carries the head's own record" walks[c].value = head_post(p);
        posts[walks[c].value].fetch_sent := false;
      else
        assert "notification carries the header's own record" walks[c].value = walks[c].post;
        posts[walks[c].post].notified := true;
      end;
      finish(c);
    end;

  case RETIRE_START:
    if peers[p].hhead = peers[p].htail then
      unlink_head(c, peers[p].hhead);
    else
      lookup_line(peers[p].hhead, e, found);
      if found then
        cover "retire takes its next pointer from the cache" true;
        unlink_head(c, e);
      elsif grab(true, false) then
        check_access(c, peers[p].hhead);
        walks[c].word := tag_ram[peers[p].hhead];
        walks[c].phase := RETIRE_UNLINK;
      end;
    end;

  case RETIRE_UNLINK:
    unlink_head(c, walks[c].word.next);

  case FETCH_READ:
    if grab(false, true) then
      check_access(c, peers[p].hhead);
      assert "fetch finds a matched head" posts[data_ram[peers[p].hhead]].matched;
      walks[c].value := data_ram[peers[p].hhead];
      walks[c].phase := NOTIFY;
    end;

  case PARK, RESUME:
    -- left to the clock and the dispatch

  else
    error "walk context in an unexpected phase";
  end;
end;

-- Whether the request at i is held by the older requests of its own peer
-- or by the full bank rules. A request whose peer has a conflicting
-- operation in flight is not held here.
function held(i: 0 .. QUEUE_DEPTH - 1): boolean;
var
  r: request_t;
  passes: boolean;
begin
  r := queue.q[i];
  if r.kind = HEADER & ((WAITING_KEEPS_ORDER & peer_waiting(r.peer)) | reserve_hold()) then
    return true;
  end;
  if r.kind = GRANT & !GRANTS_PASS_WAITING & peer_waiting(r.peer) then
    return true;
  end;

  if GRANTS_PASS_ANY_WAIT then
    passes := (exists c: context_t do parked(c) end) | reserve_hold();
  else
    passes := peer_waiting(r.peer) | reserve_hold();
  end;
  passes := passes & r.kind = GRANT & GRANTS_PASS_WAITING;
  for j: 0 .. QUEUE_DEPTH - 1 do
    if j < i & queue.q[j].peer = r.peer & !(passes & queue.q[j].kind = HEADER)
       & (queue.q[j].kind = r.kind | !EQUAL_TAGS_ORDERED | queue.q[j].tag = r.tag) then
      return true;
    end;
  end;
  return false;
end;

-- Headers and grants leave their own queues in arrival order. A queue head
-- that must wait for its own peer would park in a context in the RTL, so
-- only a head held for another reason keeps the requests of other peers
-- behind it.
function startable(i: 0 .. QUEUE_DEPTH - 1): boolean;
var
  r: request_t;
begin
  r := queue.q[i];
  if !search_clear(r.peer, r.kind, r.tag) | held(i) then
    return false;
  end;
  if (ONE_START_PER_PEER | PEER_BUSY) & peer_started[r.peer] then
    return false;
  end;
  for j: 0 .. QUEUE_DEPTH - 1 do
    if j < i & queue.q[j].kind = r.kind & queue.q[j].peer != r.peer then
      if held(j) then
        return false;
      end;
    end;
  end;
  return true;
end;

procedure take(i: 0 .. QUEUE_DEPTH - 1; var r: request_t);
begin
  r := queue.q[i];
  for k: 0 .. QUEUE_DEPTH - 2 do
    if k >= i & k + 1 < queue.len then
      queue.q[k] := queue.q[k + 1];
    end;
  end;
  queue.len := queue.len - 1;
  undefine queue.q[queue.len];
end;

-- Oldest request of one kind that can start, or QUEUE_DEPTH.
function pick_request(kind: kind_t): 0 .. QUEUE_DEPTH;
begin
  for i: 0 .. QUEUE_DEPTH - 1 do
    if i < queue.len then
      if queue.q[i].kind = kind & startable(i) then
        return i;
      end;
    end;
  end;
  return QUEUE_DEPTH;
end;

-- A waiting header that has been let go resumes first and walks the grant
-- list again from its head. Retires and fetches go to the retire unit in
-- arrival order. Then the header queue and the grant queue may each start
-- their oldest search that can start, in the first idle contexts, header
-- first. Every start is judged on the state at the start of the cycle.
procedure dispatch(var retire_started: boolean; var started: array [context_t] of boolean);
var
  resumed: 0 .. CONTEXTS;
  picks: array [0 .. 1] of 0 .. QUEUE_DEPTH;
  slot: 0 .. CONTEXTS;
  r: request_t;
  p: peer_t;
  taken: 0 .. 1;
begin
  for c: context_t do
    started[c] := false;
  end;
  for q: peer_t do
    peer_started[q] := false;
  end;

  -- resume
  resumed := CONTEXTS;
  for c: context_t do
    if resumed = CONTEXTS & walks[c].phase = RESUME
       & search_clear(walks[c].peer, HEADER, walks[c].tag) then
      resumed := c;
    end;
  end;

  -- retire unit
  retire_started := false;
  if ops.len > 0 & walks[RETIRE_UNIT].phase = IDLE then
    p := ops.q[0].peer;
    if !RETIRE_EXCLUDES_SEARCHES
       | forall c: context_t do !active(c) | walks[c].peer != p end then
      r := ops.q[0];
      for k: 0 .. OP_QUEUE_DEPTH - 1 do
        if k + 1 < ops.len then
          ops.q[k] := ops.q[k + 1];
        end;
      end;
      ops.len := ops.len - 1;
      undefine ops.q[ops.len];
      walks[RETIRE_UNIT].kind := r.kind;
      walks[RETIRE_UNIT].peer := p;
      if r.kind = FETCH then
        assert "fetch of an empty header list" peers[p].hne;
        walks[RETIRE_UNIT].phase := FETCH_READ;
      else
        assert "retire of an empty header list" peers[p].hne;
        walks[RETIRE_UNIT].phase := RETIRE_START;
      end;
      retire_started := true;
    end;
  end;

  if resumed < CONTEXTS then
    peer_started[walks[resumed].peer] := true;
    start_walk(resumed);
    started[resumed] := true;
    return;
  end;

  -- both queues judged before either takes
  picks[0] := pick_request(HEADER);
  picks[1] := pick_request(GRANT);
  if picks[0] < QUEUE_DEPTH & picks[1] < QUEUE_DEPTH then
    if (ONE_START_PER_PEER | PEER_BUSY) & queue.q[picks[0]].peer = queue.q[picks[1]].peer then
      picks[1] := QUEUE_DEPTH;
    end;
  end;

  taken := 0;
  for k: 0 .. 1 do
    if picks[k] < QUEUE_DEPTH then
      slot := CONTEXTS;
      for c: context_t do
        if slot = CONTEXTS & walks[c].phase = IDLE then
          slot := c;
        end;
      end;
      if slot < CONTEXTS then
        -- the header's removal moves the grant forward in the queue
        if k = 1 & taken = 1 & picks[0] < picks[1] then
          take(picks[1] - 1, r);
        else
          take(picks[k], r);
        end;
        if k = 0 then
          taken := 1;
        end;
        cover "header and grant start in one cycle" k = 1 & taken = 1;
        p := r.peer;
        peer_started[p] := true;
        walks[slot].kind := r.kind;
        walks[slot].peer := p;
        walks[slot].tag := r.tag;
        if r.tag != STRAY_TAG then
          walks[slot].post := r.post;
        end;
        if r.kind = HEADER then
          walks[slot].waited := false;
        end;
        start_walk(slot);
        started[slot] := true;
      end;
    end;
  end;
end;

-- One clock cycle of the bank. The requests started in this cycle read their
-- peer context and take the ports only after the walks already in flight.
procedure clock();
var
  started: array [context_t] of boolean;
  retire_started: boolean;
  c: unit_t;
  first: 0 .. CONTEXTS + 1;
  let_go: array [context_t] of boolean;
begin
  tag_used := false;
  data_used := false;
  note_used := false;
  drop_used := false;
  for k: context_t do
    wait_start[k] := false;
  end;
  for x: entry_t do
    to_free[x] := false;
  end;

  -- waiting headers judged on the registers at the start of the cycle
  for k: context_t do
    let_go[k] := walks[k].phase = PARK & header_entry(walks[k].peer) & wait_turn(k)
                 & search_clear(walks[k].peer, HEADER, walks[k].tag);
  end;

  dispatch(retire_started, started);

  first := CONTEXTS + 1;
  for k: 0 .. CONTEXTS do
    c := (turn + k) % (CONTEXTS + 1);
    if walks[c].phase != IDLE & (c = RETIRE_UNIT ? !retire_started : !started[c]) then
      advance(c, false);
      if first = CONTEXTS + 1 & (tag_used | data_used) then
        first := c;
      end;
    end;
  end;
  if retire_started then
    advance(RETIRE_UNIT, true);
  end;
  for k: context_t do
    if started[k] then
      advance(k, true);
    end;
  end;
  if first <= CONTEXTS then
    turn := (first + 1) % (CONTEXTS + 1);
  end;

  for k: context_t do
    if let_go[k] then
      walks[k].phase := RESUME;
    end;
  end;

  -- Headers that begin to wait in one cycle are ordered by context number.
  for k: context_t do
    if wait_start[k] then
      for j: context_t do
        if j != k & wait_start[j] then
          wait_older[j][k] := j < k;
        elsif j != k & wait_held(j) then
          wait_older[j][k] := true;
          wait_older[k][j] := false;
        end;
      end;
    end;
  end;

  -- free map written at the end of the cycle
  for x: entry_t do
    if to_free[x] then
      free[x] := true;
      undefine owner[x];
      undefine holds[x];
      undefine tag_ram[x];
      undefine data_ram[x];
      if FREE_DROPS_LINE then
        drop_line(x);
      end;
    end;
  end;

  undefine tag_used;
  undefine data_used;
  undefine note_used;
  undefine drop_used;
  undefine wait_start;
  undefine to_free;
  undefine peer_started;
end;

procedure push_request(kind: kind_t; p: peer_t);
begin
  queue.q[queue.len].kind := kind;
  queue.q[queue.len].peer := p;
  queue.len := queue.len + 1;
end;

procedure push_op(kind: kind_t; p: peer_t);
begin
  ops.q[ops.len].kind := kind;
  ops.q[ops.len].peer := p;
  ops.len := ops.len + 1;
end;

procedure push_search(kind: kind_t; p: peer_t; t: tag_t; x: post_t);
begin
  queue.q[queue.len].tag := t;
  queue.q[queue.len].post := x;
  push_request(kind, p);
end;

procedure push_stray(p: peer_t);
begin
  queue.q[queue.len].tag := STRAY_TAG;
  push_request(GRANT, p);
end;

procedure return_credit(credit: boolean);
begin
  if credit & note_credits < NOTE_CREDITS then
    note_credits := note_credits + 1;
  end;
end;

-- Whether x is the n-th post of peer p whose retire has not been sent.
function retire_candidate(p: peer_t; n: 0 .. 1; x: post_t): boolean;
var
  k: 0 .. POSTS;
begin
  k := 0;
  for i: 0 .. POSTS - 1 do
    if i < order[p].len then
      if !posts[order[p].q[i]].retire_sent then
        if k = n then
          return order[p].q[i] = x;
        end;
        k := k + 1;
      end;
    end;
  end;
  return false;
end;

-- Whether an older post of peer p with the tag of x still waits for its grant.
function older_grant_due(p: peer_t; x: post_t): boolean;
var
  seen: boolean;
begin
  seen := false;
  for i: 0 .. POSTS - 1 do
    if !seen & i < order[p].len then
      if order[p].q[i] = x then
        seen := true;
      elsif posts[order[p].q[i]].tag = posts[x].tag & !posts[order[p].q[i]].grant_sent then
        return true;
      end;
    end;
  end;
  return false;
end;

startstate
begin
  for p: peer_t do
    peers[p].hne := false;
    undefine peers[p];
    peers[p].hne := false;
    peers[p].fu_valid := false;
    peers[p].reserve_valid := false;
    peers[p].gne := false;
    undefine order[p];
    order[p].len := 0;
  end;
  for e: entry_t do
    free[e] := true;
    undefine tag_ram[e];
    undefine data_ram[e];
    undefine owner[e];
    undefine holds[e];
  end;
  for l: line_t do
    undefine lines[l];
    lines[l].valid := false;
  end;
  oldest_line := 0;
  for c: unit_t do
    undefine walks[c];
    walks[c].phase := IDLE;
  end;
  undefine wait_older;
  turn := 0;
  undefine queue;
  queue.len := 0;
  undefine ops;
  ops.len := 0;
  note_credits := NOTE_CREDITS;
  errors_sent := 0;
  for x: post_t do
    undefine posts[x];
    posts[x].live := false;
  end;
  undefine tag_used;
  undefine data_used;
  undefine note_used;
  undefine drop_used;
  undefine wait_start;
  undefine to_free;
  undefine peer_started;
end;

-- CYCLES WITH THEIR ARRIVALS

-- A request can arrive in the cycle in which the one before it leaves the
-- input queue, so its room is judged after the clock edge.
ruleset credit: boolean do
  rule "cycle"
  begin
    clock();
    return_credit(credit);
  end;

  -- A post is admitted at the ingress. Its header reaches the bank later,
  -- and its grant may overtake it.
  ruleset p: peer_t; t: legal_tag_t; x: post_t do
    rule "cycle, post admitted"
      !posts[x].live
      & (!ERRORS_FIRST | errors_sent = ERROR_GRANTS)
    ==>
    begin
      clock();
      return_credit(credit);
      posts[x].live := true;
      posts[x].peer := p;
      posts[x].tag := t;
      posts[x].header_sent := false;
      posts[x].grant_sent := false;
      posts[x].matched := false;
      posts[x].notified := false;
      posts[x].retire_sent := false;
      posts[x].fetch_sent := false;
      order[p].q[order[p].len] := x;
      order[p].len := order[p].len + 1;
    end;
  end;

  ruleset p: peer_t; x: post_t do
    rule "cycle, header arrives"
      posts[x].live
      & posts[x].peer = p
      & !posts[x].header_sent
      & forall i: 0 .. POSTS - 1 do
          i >= order[p].len | order[p].q[i] = x | posts[order[p].q[i]].header_sent
          | exists j: 0 .. POSTS - 1 do j < i & j < order[p].len & order[p].q[j] = x end
        end
    ==>
    begin
      clock();
      return_credit(credit);
      assume queue.len < QUEUE_DEPTH;
      posts[x].header_sent := true;
      push_search(HEADER, p, posts[x].tag, x);
    end;

    -- Grants of one peer and tag come back in the order of their headers.
    rule "cycle, grant arrives"
      posts[x].live
      & posts[x].peer = p
      & !posts[x].grant_sent
      & !older_grant_due(p, x)
      & (EARLY_GRANTS | header_listed(p, x))
    ==>
    begin
      clock();
      return_credit(credit);
      assume queue.len < QUEUE_DEPTH;
      posts[x].grant_sent := true;
      push_search(GRANT, p, posts[x].tag, x);
    end;

    rule "cycle, retire arrives"
      retire_candidate(p, 0, x)
      & posts[x].notified
      & !posts[x].fetch_sent
    ==>
    begin
      clock();
      return_credit(credit);
      assume ops.len < OP_QUEUE_DEPTH;
      posts[x].retire_sent := true;
      push_op(RETIRE, p);
    end;

    rule "cycle, fetch arrives"
      retire_candidate(p, 0, x)
      & posts[x].notified
      & !posts[x].fetch_sent
    ==>
    begin
      clock();
      return_credit(credit);
      assume ops.len < OP_QUEUE_DEPTH;
      posts[x].fetch_sent := true;
      push_op(FETCH, p);
    end;

    ruleset y: post_t do
      rule "cycle, retire and fetch arrive"
        retire_candidate(p, 0, x)
        & posts[x].notified
        & !posts[x].fetch_sent
        & retire_candidate(p, 1, y)
        & posts[y].notified
      ==>
      begin
        clock();
        return_credit(credit);
        assume ops.len < OP_QUEUE_DEPTH;
        posts[x].retire_sent := true;
        posts[y].fetch_sent := true;
        push_op(RETIRE_FETCH, p);
      end;
    end;
  end;

  -- A grant that answers no header stays in its grant list for good.
  ruleset p: peer_t do
    rule "cycle, grant in error arrives"
      errors_sent < ERROR_GRANTS
    ==>
    begin
      clock();
      return_credit(credit);
      assume queue.len < QUEUE_DEPTH;
      errors_sent := errors_sent + 1;
      push_stray(p);
    end;
  end;
end;

-- PROPERTIES

invariant "lists of idle peers are well formed"
  forall p: peer_t do
    peer_active(p)
    | (list_length(p, HEADERS) <= ENTRIES & list_length(p, GRANTS) <= ENTRIES)
  end;

invariant "headers of every idle peer listed in posting order"
  forall p: peer_t do peer_active(p) | headers_in_order(p) end;

-- A waiting header holds no entry.
invariant "every entry is free, in one list or reserved by one list"
  (exists c: unit_t do active(c) end) | entries_accounted();

liveness "every admitted post is retired"
  forall x: post_t do !posts[x].live end
  & queue.len = 0
  & ops.len = 0
  & forall c: unit_t do walks[c].phase = IDLE end;

cover "two walks in flight"
  exists c: context_t do exists d: context_t do
    c < d
    & (walks[c].phase = READ | walks[c].phase = COMPARE)
    & (walks[d].phase = READ | walks[d].phase = COMPARE)
  end end;

cover "walk passes a matched header"
  exists c: context_t do
    walks[c].phase = COMPARE & walks[c].kind = GRANT & walks[c].word.matched
  end;

cover "grant listed before its header"
  exists e: entry_t do !free[e] & holds[e] = GRANTS & tag_ram[e].tag != STRAY_TAG end;

cover "bank full"
  forall e: entry_t do !free[e] end;

cover "full bank: header waits"
  (exists c: context_t do walks[c].phase = PARK end)
  & forall e: entry_t do !free[e] end;

cover "full bank: grant walks beside a waiting header of its peer"
  exists c: context_t do exists d: context_t do
    walks[c].phase = PARK & walks[d].phase = COMPARE & walks[d].kind = GRANT
    & walks[d].peer = walks[c].peer
  end end;

cover "full bank: two headers wait"
  exists c: context_t do exists d: context_t do
    c < d & walks[c].phase = PARK & walks[d].phase = PARK
  end end;

cover "full bank: header of a waiting peer holds a header and grant of the other"
  exists c: context_t do
    parked(c)
    & exists i: 0 .. QUEUE_DEPTH - 1 do exists j: 0 .. QUEUE_DEPTH - 1 do exists k: 0 .. QUEUE_DEPTH - 1 do
        i < j & j < k & k < queue.len
        & queue.q[i].kind = HEADER & queue.q[i].peer = walks[c].peer
        & queue.q[j].kind = HEADER & queue.q[j].peer != walks[c].peer
        & queue.q[k].kind = GRANT & queue.q[k].peer = queue.q[j].peer
      end end end
  end;

cover "full bank: grant in error finds no entry"
  exists c: context_t do
    walks[c].phase = ALLOCATE & walks[c].kind = GRANT & walks[c].tag = STRAY_TAG
    & !any_free() & forall p: peer_t do !peers[p].reserve_valid end
  end;

cover "grant unlinked from the middle of its list"
  exists c: context_t do
    walks[c].phase = REWRITE & !isundefined(walks[c].prev)
  end;

cover "retire then fetch in one operation"
  walks[RETIRE_UNIT].phase = FETCH_READ & walks[RETIRE_UNIT].kind = RETIRE_FETCH;

invariant "one search of a busy peer in flight"
  !PEER_BUSY
  | forall c: context_t do forall d: context_t do
      c = d | !active(c) | !active(d) | walks[c].peer != walks[d].peer
    end end;

cover "hit behind the first unmatched entry"
  exists c: context_t do
    walks[c].phase = COMPARE & walks[c].kind = GRANT & walks[c].cur != peers[walks[c].peer].fu
    & walks[c].word.tag = walks[c].tag & !walks[c].word.matched
  end;

cover "append links an old tail"
  exists c: context_t do walks[c].phase = LINK_WRITE & walks[c].target = HEADERS end;

cover "retire reads its next pointer"
  walks[RETIRE_UNIT].phase = RETIRE_UNLINK;

