const
  PEER_COUNT: 2;
  SLOT_COUNT: 3;
  BANK_ENTRIES: 2;
  POST_CAP: 2;
  WAIT_ENTRIES: 1;                -- request table entries and request credits of the release
  WINDOW: 2;                      -- remote eager buffer, in bytes
  EAGER_LENGTH: 2;                -- longest eager post, in bytes
  TAG_COUNT: 2;
  CORE_RESETS: 1;
  INGRESS_DEPTH: 2;
  CHANNEL_DEPTH: 1;
  OP_DEPTH: 2;                    -- retire and fetch credits of a partition
  RECORD_ENTRIES: 2;
  KEEP_LEVEL: 2;                  -- free record entries needed to keep a record behind the head
  CREDIT_DEPTH: 3;
  GRANT_DEPTH: 4;
  ERROR_GRANTS: 0;
  EAGER_POSTS: true;
  SILENT_PEERS: 0;                -- remotes that never send a base
  SILENT_POSTS: 1;                -- posts the host keeps open to a silent peer
  DEPENDENT_PEERS: 0;             -- remotes whose limit waits until a post of another peer has left
  DEPENDENT_POSTS: 1;             -- posts the host keeps open to a dependent peer
  SPLIT_KINDS: false;             -- eager posts only to silent and dependent peers, rendezvous to the others

  CREDIT_GATED_BY_RUN: true;
  BASE_AFTER_RUN: true;           -- the remote sends its base only once run is set
  DRAIN_LEVEL: 2;                 -- before run: 0 grants, 1 and credit returns, 2 and eager payload
  FETCH_ON_NOTE: true;
  ORDERED_GRANTS: true;
  RUN_MAY_CLEAR: false;
  CHARGE_IN_ORDER: true;          -- no charge at admission while the peer has a parked post
  CHARGE_WHEN_COVERED: true;
  HOLD_UNBASED: false;            -- eager header of a peer without a base held at the decision
  OPS_IN_ORDER: true;
  FETCH_RESERVES: true;           -- a fetch goes out only with a record entry reserved
  PARK_ENTRIES: 0;                -- shared park table of release 2.4, in peers, or 0 for none
  REFUSE_UNCOVERED: true;         -- false: an uncovered request waits in the table, as in release 2.4
  EVENT_READS_AGAIN: true;        -- a credit event between read and decision reads the request again
  RETRY_ON_CREDIT: true;
  REPLIES_IN_ORDER: true;         -- a retry never passes the refusal it answers
  REBASES: 0;                     -- remote adapter resets, each followed by a re-base of its peer
  REBASE_HEADER_GUARD: true;      -- no eager header of the peer waits at the decision when the re-base is applied

type
  peer_t: scalarset(PEER_COUNT);
  part_t: 0 .. 0;                 -- one match partition serves both peers
  slot_t: scalarset(SLOT_COUNT);
  tag_t: 0 .. TAG_COUNT - 1;
  epoch_t: 0 .. 1;
  record_t: record
    orphan: boolean;              -- sent for no header
    epoch: epoch_t;
    slot: slot_t;
  end;
  value_t: -8 .. 12;              -- byte counts relative to the remote's freed count
  length_t: 1 .. EAGER_LENGTH;
  kind_t: enum { EAGER, PARKED, RENDEZVOUS };
  post_t: enum { UNPOSTED, ADMITTED, DECIDED, ARRIVED };

  header_t: record
    peer: peer_t;
    eager: boolean;
    tag: tag_t;
    slot: slot_t;
    length: length_t;             -- eager only
  end;

  grant_t: record
    peer: peer_t;
    tag: tag_t;
    rec: record_t;
  end;

  op_t: record
    peer: peer_t;
    retire: boolean;
    fetch: boolean;
  end;

  note_t: record
    fetch: boolean;
    parked: boolean;              -- fetch reply of a parked post
    peer: peer_t;
    slot: slot_t;                 -- undefined in a fetch reply
    rec: record_t;
    length: length_t;             -- parked only
  end;

  hentry_t: record
    tag: tag_t;
    matched: boolean;
    parked: boolean;
    slot: slot_t;
    rec: record_t;                -- undefined until matched, and when parked
    length: length_t;             -- parked only
  end;

  gentry_t: record
    tag: tag_t;
    rec: record_t;
  end;

  credit_t: record
    base: boolean;                -- what the remote meant, invisible to the unit
    value: value_t;
  end;

  request_t: record
    slot: slot_t;
    peer: peer_t;
    length: length_t;
    read: boolean;                -- limit and consumed count read, decision due
    covered: boolean;             -- as read
    event: boolean;               -- credit event of the peer since the read
    waiting: boolean;             -- release 2.4 only: not covered, waits for an event
  end;

  rebase_t: enum { LINKED, REMOTE_RESET, REBASED };

  slot_state_t: record
    post: post_t;
    peer: peer_t;
    kind: kind_t;
    length: length_t;             -- eager only
    desc: boolean;
    matched: boolean;
    requested: boolean;           -- request credit held
    covered: boolean;
    passed: boolean;              -- covered without a charge after a re-base
    cover_sent: boolean;          -- cover message on its way to the release
    refusal_sent: boolean;
  end;

var
  -- NETWORK AND REMOTE PEERS
  wire_grant: array [peer_t] of record
    len: 0 .. GRANT_DEPTH;
    q: array [0 .. GRANT_DEPTH - 1] of gentry_t;
  end;
  credit_net: array [peer_t] of record
    len: 0 .. CREDIT_DEPTH;
    q: array [0 .. CREDIT_DEPTH - 1] of credit_t;
  end;
  wire_data: array [peer_t] of 0 .. 2 * WINDOW + SLOT_COUNT * EAGER_LENGTH;   -- eager bytes on their way to the remote
  wire_passed: array [peer_t] of 0 .. SLOT_COUNT * EAGER_LENGTH;              -- bytes of passed posts, outside the window
  base_due: array [peer_t] of boolean;
  limit_due: array [peer_t] of boolean;
  error_left: 0 .. ERROR_GRANTS;
  silent: array [peer_t] of boolean;
  silent_left: 0 .. SILENT_PEERS;
  dependent: array [peer_t] of boolean;
  dependent_left: 0 .. DEPENDENT_PEERS;
  other_left: array [peer_t] of boolean;   -- dependent only: a post of another peer has left since the reset
  rebase: array [peer_t] of rebase_t;
  rebases_left: 0 .. REBASES;

  -- INGRESS AND CREDIT UNIT
  run: boolean;
  epoch: epoch_t;
  resets_left: 0 .. CORE_RESETS;
  ingress: record
    len: 0 .. INGRESS_DEPTH;
    q: array [0 .. INGRESS_DEPTH - 1] of header_t;
  end;
  post_count: array [part_t] of 0 .. POST_CAP;
  based: array [peer_t] of boolean;
  limit: array [peer_t] of value_t;
  consumed: array [peer_t] of value_t;
  park_count: array [peer_t] of 0 .. SLOT_COUNT;
  pass: array [peer_t] of boolean;
  refused: array [peer_t] of boolean;
  retry_sent: array [peer_t] of boolean;   -- retry on its way to the release
  requests: record
    len: 0 .. WAIT_ENTRIES;
    q: array [0 .. WAIT_ENTRIES - 1] of request_t;
  end;

  -- OPERATION AND NOTIFICATION CHANNELS
  ops: array [part_t] of record
    len: 0 .. OP_DEPTH;
    q: array [0 .. OP_DEPTH - 1] of op_t;
  end;
  notes: array [part_t] of record
    len: 0 .. CHANNEL_DEPTH;
    q: array [0 .. CHANNEL_DEPTH - 1] of note_t;
  end;

  -- MATCH PARTITION LISTS
  hlist: array [peer_t] of record
    len: 0 .. BANK_ENTRIES;
    q: array [0 .. BANK_ENTRIES - 1] of hentry_t;
  end;
  glist: array [peer_t] of record
    len: 0 .. BANK_ENTRIES;
    q: array [0 .. BANK_ENTRIES - 1] of gentry_t;
  end;

  -- RELEASE PARTITION
  slots: array [slot_t] of slot_state_t;
  alloc: record
    len: 0 .. SLOT_COUNT;
    q: array [0 .. SLOT_COUNT - 1] of slot_t;
  end;
  list: array [peer_t] of record
    len: 0 .. SLOT_COUNT;
    q: array [0 .. SLOT_COUNT - 1] of slot_t;
  end;
  fetch_due: array [peer_t] of boolean;
  fetch_out: array [peer_t] of boolean;
  records: record
    len: 0 .. RECORD_ENTRIES;
    q: array [0 .. RECORD_ENTRIES - 1] of record
      slot: slot_t;
      ready: boolean;             -- false while its fetch reply is due
      rec: record_t;
    end;
  end;
  held_length: array [peer_t] of 0 .. EAGER_LENGTH;
  head_refused: array [peer_t] of boolean;   -- refusal taken, retry due

  -- POSTING ORDER, OBSERVED ONLY
  posted: record
    len: 0 .. SLOT_COUNT;
    q: array [0 .. SLOT_COUNT - 1] of slot_t;
  end;

-- SMALL FUNCTIONS

function part_of(p: peer_t): part_t;
begin
  return 0;
end;

function record_of(s: slot_t): record_t;
var
  rec: record_t;
begin
  rec.orphan := false;
  rec.epoch := epoch;
  rec.slot := s;
  return rec;
end;

function legal(rec: record_t): boolean;
begin
  return !rec.orphan & rec.epoch = epoch;
end;

function bank_used(part: part_t): 0 .. 2 * PEER_COUNT * BANK_ENTRIES;
var
  used: 0 .. 2 * PEER_COUNT * BANK_ENTRIES;
begin
  used := 0;
  for p: peer_t do
    if part_of(p) = part then
      used := used + hlist[p].len + glist[p].len;
    end;
  end;
  return used;
end;

-- RECORD BUFFER

function record_index(s: slot_t): 0 .. RECORD_ENTRIES;
begin
  for i: 0 .. RECORD_ENTRIES - 1 do
    if i < records.len then
      if records.q[i].slot = s then
        return i;
      end;
    end;
  end;
  return RECORD_ENTRIES;
end;

-- stored, or reserved for a fetch reply
function record_held(s: slot_t): boolean;
begin
  return record_index(s) < RECORD_ENTRIES;
end;

function record_ready(s: slot_t): boolean;
var
  i: 0 .. RECORD_ENTRIES;
begin
  i := record_index(s);
  if i = RECORD_ENTRIES then
    return false;
  end;
  return records.q[i].ready;
end;

function records_free(): 0 .. RECORD_ENTRIES;
begin
  return RECORD_ENTRIES - records.len;
end;

procedure store_record(s: slot_t; ready: boolean; rec: record_t);
begin
  assert "record buffer overflow" records.len < RECORD_ENTRIES;
  assert "second record of one slot" !record_held(s);
  records.q[records.len].slot := s;
  records.q[records.len].ready := ready;
  if ready then
    records.q[records.len].rec := rec;
  end;
  records.len := records.len + 1;
end;

procedure drop_record(s: slot_t);
var
  found: boolean;
begin
  found := false;
  for i: 0 .. RECORD_ENTRIES - 1 do
    if i + 1 < records.len & (found | records.q[i].slot = s) then
      found := true;
      records.q[i] := records.q[i + 1];
    end;
  end;
  records.len := records.len - 1;
  undefine records.q[records.len];
end;

function needs_fetch(s: slot_t): boolean;
begin
  return slots[s].kind != EAGER & slots[s].matched & !record_held(s);
end;

-- A rendezvous fetch needs a record entry for its reply. A parked head's
-- reply goes to the charge request queue instead.
function fetch_room(p: peer_t): boolean;
begin
  if slots[list[p].q[0]].kind = PARKED | !FETCH_RESERVES then
    return true;
  end;
  return records.len < RECORD_ENTRIES;
end;

procedure reserve_fetch(p: peer_t);
begin
  if slots[list[p].q[0]].kind = RENDEZVOUS & FETCH_RESERVES then
    store_record(list[p].q[0], false, record_of(list[p].q[0]));
  end;
end;

function head_waits_for_fetch(p: peer_t): boolean;
var
  s: slot_t;
begin
  if list[p].len = 0 then
    return false;
  end;
  s := list[p].q[0];
  if slots[s].kind = PARKED then
    return slots[s].matched & held_length[p] = 0;
  end;
  return slots[s].kind = RENDEZVOUS & slots[s].matched & !record_held(s);
end;

-- CREDIT FUNCTIONS

function covers(p: peer_t; length: length_t): boolean;
begin
  if !based[p] then
    return false;
  end;
  return limit[p] - (consumed[p] + length) >= 0;
end;

function admits(h: header_t): boolean;
begin
  return covers(h.peer, h.length) & (!CHARGE_IN_ORDER | park_count[h.peer] = 0);
end;

function chargeable(p: peer_t; length: length_t): boolean;
begin
  if !CHARGE_WHEN_COVERED then
    return based[p];
  end;
  return covers(p, length);
end;

function parked_peers(): 0 .. PEER_COUNT;
var
  n: 0 .. PEER_COUNT;
begin
  n := 0;
  for p: peer_t do
    if park_count[p] > 0 then
      n := n + 1;
    end;
  end;
  return n;
end;

-- A credit event of a refused peer clears its mark and sends a retry. A
-- request of the peer read before the event is read again.
procedure credit_event(p: peer_t);
begin
  for i: 0 .. WAIT_ENTRIES - 1 do
    if i < requests.len then
      if requests.q[i].peer = p & requests.q[i].read then
        if requests.q[i].waiting then
          requests.q[i].waiting := false;
          requests.q[i].read := false;
          undefine requests.q[i].covered;
        else
          requests.q[i].event := true;
        end;
      end;
    end;
  end;
  if refused[p] & RETRY_ON_CREDIT then
    refused[p] := false;
    retry_sent[p] := true;
  end;
end;

-- Release 2.4 only: a header that must park while every entry of the
-- shared park table belongs to another peer.
function park_blocked(h: header_t): boolean;
begin
  return PARK_ENTRIES > 0 & !admits(h) & park_count[h.peer] = 0 & parked_peers() >= PARK_ENTRIES;
end;

function parked_posts(p: peer_t): 0 .. SLOT_COUNT;
var
  n: 0 .. SLOT_COUNT;
begin
  n := 0;
  for s: slot_t do
    if (slots[s].post = DECIDED | slots[s].post = ARRIVED) & slots[s].peer = p then
      if slots[s].kind = PARKED & !slots[s].cover_sent & !slots[s].covered then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function oldest_parked(p: peer_t): slot_t;
begin
  for i: 0 .. SLOT_COUNT - 1 do
    if i < posted.len then
      if slots[posted.q[i]].peer = p & slots[posted.q[i]].post != ADMITTED then
        if slots[posted.q[i]].kind = PARKED & !slots[posted.q[i]].covered then
          return posted.q[i];
        end;
      end;
    end;
  end;
  error "charge request without a parked post";
end;

-- request credits in use at the release
function requests_open(): 0 .. SLOT_COUNT;
var
  n: 0 .. SLOT_COUNT;
begin
  n := 0;
  for s: slot_t do
    if slots[s].requested & !slots[s].covered then
      n := n + 1;
    end;
  end;
  return n;
end;

-- eager posts of peer p taken and not yet left
function eager_open(p: peer_t): boolean;
begin
  for s: slot_t do
    if slots[s].post != UNPOSTED & slots[s].peer = p then
      if slots[s].post = ADMITTED then
        for i: 0 .. INGRESS_DEPTH - 1 do
          if i < ingress.len then
            if ingress.q[i].slot = s & ingress.q[i].eager then
              return true;
            end;
          end;
        end;
      elsif slots[s].kind != RENDEZVOUS then
        return true;
      end;
    end;
  end;
  return false;
end;

function open_posts(p: peer_t): 0 .. SLOT_COUNT;
var
  n: 0 .. SLOT_COUNT;
begin
  n := 0;
  for s: slot_t do
    if slots[s].post != UNPOSTED & slots[s].peer = p then
      n := n + 1;
    end;
  end;
  return n;
end;

function released_unless_silent(): boolean;
begin
  for s: slot_t do
    if slots[s].post != UNPOSTED & !silent[slots[s].peer] then
      return false;
    end;
  end;
  return true;
end;

procedure clear_slot(s: slot_t);
begin
  slots[s].post := UNPOSTED;
  undefine slots[s].peer;
  undefine slots[s].kind;
  undefine slots[s].length;
  slots[s].desc := false;
  slots[s].matched := false;
  slots[s].requested := false;
  slots[s].covered := false;
  slots[s].passed := false;
  slots[s].cover_sent := false;
  slots[s].refusal_sent := false;
end;

procedure push_op(part: part_t; p: peer_t; retire: boolean; fetch: boolean);
begin
  assert "operation channel overflow" ops[part].len < OP_DEPTH;
  ops[part].q[ops[part].len].peer := p;
  ops[part].q[ops[part].len].retire := retire;
  ops[part].q[ops[part].len].fetch := fetch;
  ops[part].len := ops[part].len + 1;
end;

procedure push_note(part: part_t; fetch: boolean; p: peer_t; s: slot_t; rec: record_t);
begin
  assert "notification channel overflow" notes[part].len < CHANNEL_DEPTH;
  notes[part].q[notes[part].len].fetch := fetch;
  notes[part].q[notes[part].len].parked := false;
  notes[part].q[notes[part].len].peer := p;
  if !fetch then
    notes[part].q[notes[part].len].slot := s;
  end;
  notes[part].q[notes[part].len].rec := rec;
  notes[part].len := notes[part].len + 1;
end;

procedure push_length(part: part_t; fetch: boolean; p: peer_t; s: slot_t; length: length_t);
begin
  assert "notification channel overflow" notes[part].len < CHANNEL_DEPTH;
  notes[part].q[notes[part].len].fetch := fetch;
  notes[part].q[notes[part].len].parked := true;
  notes[part].q[notes[part].len].peer := p;
  if !fetch then
    notes[part].q[notes[part].len].slot := s;
  end;
  notes[part].q[notes[part].len].length := length;
  notes[part].len := notes[part].len + 1;
end;

procedure pop_posted(s: slot_t);
var
  found: boolean;
begin
  found := false;
  for i: 0 .. SLOT_COUNT - 2 do
    if i < posted.len - 1 & (found | posted.q[i] = s) then
      found := true;
      posted.q[i] := posted.q[i + 1];
    end;
  end;
  posted.len := posted.len - 1;
  undefine posted.q[posted.len];
end;

function oldest_posted(p: peer_t): slot_t;
begin
  for i: 0 .. SLOT_COUNT - 1 do
    if i < posted.len then
      if slots[posted.q[i]].peer = p then
        return posted.q[i];
      end;
    end;
  end;
  error "released slot was never posted";
end;

function owners(s: slot_t): 0 .. 3 * SLOT_COUNT;
var
  n: 0 .. 3 * SLOT_COUNT;
begin
  n := 0;
  for i: 0 .. SLOT_COUNT - 1 do
    if i < alloc.len then
      if alloc.q[i] = s then
        n := n + 1;
      end;
    end;
    for p: peer_t do
      if i < list[p].len then
        if list[p].q[i] = s then
          n := n + 1;
        end;
      end;
    end;
  end;
  return n;
end;

-- Shift every count of peer p down by one when the remote frees a byte, so
-- that values stay relative to the remote's freed count and bounded.
procedure shift_counts(p: peer_t);
begin
  if !isundefined(limit[p]) then
    limit[p] := limit[p] - 1;
  end;
  if !isundefined(consumed[p]) then
    consumed[p] := consumed[p] - 1;
  end;
  for i: 0 .. CREDIT_DEPTH - 1 do
    if i < credit_net[p].len then
      credit_net[p].q[i].value := credit_net[p].q[i].value - 1;
    end;
  end;
end;

-- The remote sends its limit after every byte it frees. A limit still
-- queued is replaced by the newer one. A dependent remote holds its limits
-- back until a post of another peer has left.
procedure queue_limit(p: peer_t);
begin
  limit_due[p] := false;
  if dependent[p] & !other_left[p] then
    limit_due[p] := true;
  elsif credit_net[p].len > 0 & !credit_net[p].q[credit_net[p].len - 1].base then
    credit_net[p].q[credit_net[p].len - 1].value := WINDOW;
  elsif credit_net[p].len < CREDIT_DEPTH then
    credit_net[p].q[credit_net[p].len].base := false;
    credit_net[p].q[credit_net[p].len].value := WINDOW;
    credit_net[p].len := credit_net[p].len + 1;
  else
    limit_due[p] := true;
  end;
end;

-- A fetch goes out at once when the operation channel has room, and is
-- otherwise remembered until it has.
procedure request_fetch(p: peer_t);
begin
  if !fetch_out[p] & ops[part_of(p)].len < OP_DEPTH & fetch_room(p) then
    push_op(part_of(p), p, false, true);
    reserve_fetch(p);
    fetch_out[p] := true;
  else
    fetch_due[p] := true;
  end;
end;

-- Release the head slot of peer p. A rendezvous post takes the record held
-- for it.
procedure release_head(p: peer_t; express: boolean; rec: record_t);
var
  s: slot_t;
  next_fetch: boolean;
  part: part_t;
begin
  s := list[p].q[0];
  part := part_of(p);

  -- checks
  assert "per-peer posting order on release" oldest_posted(p) = s;
  if slots[s].kind = RENDEZVOUS then
    if express then
      assert "released descriptor carries its own grant record" rec = record_of(s);
    else
      assert "released descriptor carries its own grant record"
        records.q[record_index(s)].rec = record_of(s);
      drop_record(s);
    end;
  end;
  if slots[s].kind = PARKED then
    assert "parked post leaves without a cover" slots[s].covered;
  end;
  cover "descriptor leaves while another peer's head is refused"
    !EAGER_POSTS | exists q: peer_t do q != p & refused[q] end;
  cover "descriptor leaves while a silent peer holds a parked post"
    SILENT_PEERS = 0 | exists q: peer_t do q != p & silent[q] & park_count[q] > 0 end;
  cover "descriptor leaves while a dependent peer waits for its limit"
    DEPENDENT_PEERS = 0
    | exists q: peer_t do q != p & dependent[q] & !other_left[q] & park_count[q] > 0 end;
  for q: peer_t do
    if q != p & dependent[q] then
      other_left[q] := true;
    end;
  end;
  pop_posted(s);

  -- unlink
  for i: 0 .. SLOT_COUNT - 2 do
    if i + 1 < list[p].len then
      list[p].q[i] := list[p].q[i + 1];
    end;
  end;
  list[p].len := list[p].len - 1;
  undefine list[p].q[list[p].len];
  held_length[p] := 0;

  next_fetch := false;
  if list[p].len > 0 then
    next_fetch := needs_fetch(list[p].q[0]);
  end;

  -- retire or eager_done
  if slots[s].kind = EAGER then
    post_count[part] := post_count[part] - 1;
    if next_fetch then
      request_fetch(p);
    end;
  elsif next_fetch & fetch_room(p) then
    push_op(part, p, true, true);
    reserve_fetch(p);
    fetch_out[p] := true;
  else
    push_op(part, p, true, false);
    if next_fetch then
      fetch_due[p] := true;
    end;
  end;

  -- payload
  if slots[s].passed then
    wire_passed[p] := wire_passed[p] + slots[s].length;
  elsif slots[s].kind != RENDEZVOUS then
    wire_data[p] := wire_data[p] + slots[s].length;
  end;

  -- free and reallocate the slot
  clear_slot(s);
  alloc.q[alloc.len] := s;
  alloc.len := alloc.len + 1;
end;

procedure reset_core();
begin
  run := false;
  epoch := 1 - epoch;
  undefine ingress;
  ingress.len := 0;
  for part: part_t do
    post_count[part] := 0;
    undefine ops[part];
    ops[part].len := 0;
    undefine notes[part];
    notes[part].len := 0;
  end;
  undefine requests;
  requests.len := 0;
  for p: peer_t do
    based[p] := false;
    undefine limit[p];
    undefine consumed[p];
    park_count[p] := 0;
    pass[p] := false;
    refused[p] := false;
    retry_sent[p] := false;
    head_refused[p] := false;
    undefine hlist[p];
    hlist[p].len := 0;
    undefine glist[p];
    glist[p].len := 0;
    undefine list[p];
    list[p].len := 0;
    fetch_due[p] := false;
    fetch_out[p] := false;
    held_length[p] := 0;
    base_due[p] := true;
    limit_due[p] := false;
    other_left[p] := false;
    rebase[p] := LINKED;
  end;
  undefine alloc;
  alloc.len := 0;
  for s: slot_t do
    clear_slot(s);
    alloc.q[alloc.len] := s;
    alloc.len := alloc.len + 1;
  end;
  undefine posted;
  posted.len := 0;
  undefine records;
  records.len := 0;
end;

startstate
begin
  undefine wire_grant;
  undefine credit_net;
  for p: peer_t do
    wire_grant[p].len := 0;
    credit_net[p].len := 0;
    wire_data[p] := 0;
    wire_passed[p] := 0;
    silent[p] := false;
    dependent[p] := false;
  end;
  error_left := ERROR_GRANTS;
  silent_left := SILENT_PEERS;
  dependent_left := DEPENDENT_PEERS;
  rebases_left := REBASES;
  epoch := 1;
  resets_left := CORE_RESETS;
  reset_core();
end;

-- HOST

ruleset p: peer_t; eager: boolean; tag: tag_t; length: length_t do
  rule "host posts a header"
    run
    & ingress.len < INGRESS_DEPTH
    & forall part: part_t do post_count[part] < POST_CAP end
    & exists i: 0 .. SLOT_COUNT - 1 do i < alloc.len & slots[alloc.q[i]].post = UNPOSTED end
    & (!eager | tag = 0)
    & (eager | length = 1)
    & (EAGER_POSTS | !eager)
    & (!silent[p] | open_posts(p) < SILENT_POSTS)
    & (!dependent[p] | open_posts(p) < DEPENDENT_POSTS)
    & (!eager | rebase[p] != REBASED)
    & (!SPLIT_KINDS | eager = (silent[p] | dependent[p]))
  ==>
  var
    s: slot_t;
    found: boolean;
  begin
    found := false;
    for i: 0 .. SLOT_COUNT - 1 do
      if !found & i < alloc.len then
        if slots[alloc.q[i]].post = UNPOSTED then
          s := alloc.q[i];
          found := true;
        end;
      end;
    end;

    slots[s].post := ADMITTED;
    slots[s].peer := p;
    ingress.q[ingress.len].peer := p;
    ingress.q[ingress.len].eager := eager;
    ingress.q[ingress.len].tag := tag;
    ingress.q[ingress.len].slot := s;
    if eager then
      slots[s].length := length;
      ingress.q[ingress.len].length := length;
    end;
    ingress.len := ingress.len + 1;
    post_count[part_of(p)] := post_count[part_of(p)] + 1;
    posted.q[posted.len] := s;
    posted.len := posted.len + 1;

    -- The ready-to-send goes out now, and the remote's grant may come back
    -- at any later time.
    if !eager then
      assert "grant network overflow" wire_grant[p].len < GRANT_DEPTH;
      wire_grant[p].q[wire_grant[p].len].tag := tag;
      wire_grant[p].q[wire_grant[p].len].rec := record_of(s);
      wire_grant[p].len := wire_grant[p].len + 1;
    end;
  end;
end;

rule "host sends a descriptor"
  run
  & exists i: 0 .. SLOT_COUNT - 1 do i < alloc.len & !slots[alloc.q[i]].desc end
==>
var
  found: boolean;
begin
  found := false;
  for i: 0 .. SLOT_COUNT - 1 do
    if !found & i < alloc.len then
      if !slots[alloc.q[i]].desc then
        slots[alloc.q[i]].desc := true;
        found := true;
      end;
    end;
  end;
end;

-- REMOTE PEERS AND SOFTWARE

ruleset p: peer_t; tag: tag_t; s: slot_t do
  rule "remote sends a grant without a header"
    error_left > 0 & wire_grant[p].len < GRANT_DEPTH
  ==>
  begin
    error_left := error_left - 1;
    wire_grant[p].q[wire_grant[p].len].tag := tag;
    wire_grant[p].q[wire_grant[p].len].rec.orphan := true;
    wire_grant[p].q[wire_grant[p].len].rec.epoch := epoch;
    wire_grant[p].q[wire_grant[p].len].rec.slot := s;
    wire_grant[p].len := wire_grant[p].len + 1;
  end;
end;

ruleset p: peer_t do
  -- The remote frees every byte as it arrives.
  rule "eager payload reaches the remote"
    wire_data[p] > 0
  ==>
  begin
    wire_data[p] := wire_data[p] - 1;
    shift_counts(p);
    if !base_due[p] & rebase[p] = LINKED then
      queue_limit(p);
    end;
  end;

  -- The remote takes or drops the payload of a passed post. Its adapter
  -- is still in reset, so no limit follows.
  rule "passed payload reaches the remote"
    wire_passed[p] > 0
  ==>
  begin
    wire_passed[p] := wire_passed[p] - 1;
    shift_counts(p);
  end;

  rule "remote sends its base"
    base_due[p]
    & !silent[p]
    & credit_net[p].len < CREDIT_DEPTH
    & (!BASE_AFTER_RUN | run)
  ==>
  begin
    credit_net[p].q[credit_net[p].len].base := true;
    credit_net[p].q[credit_net[p].len].value := 0;
    credit_net[p].len := credit_net[p].len + 1;
    base_due[p] := false;
    queue_limit(p);
  end;

  rule "remote sends its limit"
    limit_due[p]
    & rebase[p] = LINKED
    & credit_net[p].len < CREDIT_DEPTH
    & (!dependent[p] | other_left[p])
  ==>
  begin
    queue_limit(p);
  end;

  -- Silence is chosen before the first run, so the host knows it and keeps
  -- few posts open to that peer.
  rule "remote goes silent"
    silent_left > 0 & !silent[p]
  ==>
  begin
    silent_left := silent_left - 1;
    silent[p] := true;
  end;

  -- Chosen before the first run, like silence.
  rule "remote depends on another peer"
    dependent_left > 0 & !dependent[p] & !silent[p]
  ==>
  begin
    dependent_left := dependent_left - 1;
    dependent[p] := true;
  end;
end;

-- RE-BASE OF ONE PEER
-- The remote adapter of p resets and sends no return until its new base.
-- Software waits for the returns sent before the reset to be taken, then
-- re-bases p. The host posts p's messages without the eager bit from then
-- on, and the remote sends its base once every eager post of p has left and
-- its payload has arrived.

ruleset p: peer_t do
  rule "remote adapter resets"
    rebases_left > 0
    & run
    & rebase[p] = LINKED
    & !base_due[p]
    & !silent[p]
  ==>
  begin
    rebases_left := rebases_left - 1;
    rebase[p] := REMOTE_RESET;
    limit_due[p] := false;
  end;

  rule "software re-bases the peer"
    rebase[p] = REMOTE_RESET
    & credit_net[p].len = 0
    & (!REBASE_HEADER_GUARD
       | !exists i: 0 .. INGRESS_DEPTH - 1 do i < ingress.len & ingress.q[i].peer = p & ingress.q[i].eager end)
  ==>
  begin
    rebase[p] := REBASED;
    based[p] := false;
    pass[p] := park_count[p] > 0;
    credit_event(p);
  end;

  rule "remote sends its base after the re-base"
    rebase[p] = REBASED
    & !eager_open(p)
    & wire_data[p] = 0
    & wire_passed[p] = 0
  ==>
  begin
    rebase[p] := LINKED;
    base_due[p] := true;
  end;
end;

rule "software sets run"
  !run
  & silent_left = 0
  & dependent_left = 0
  & forall p: peer_t do
      wire_grant[p].len = 0
      & (DRAIN_LEVEL < 1 | credit_net[p].len = 0)
      & (DRAIN_LEVEL < 2 | wire_data[p] = 0)
    end
==>
begin
  run := true;
end;

rule "software clears run"
  RUN_MAY_CLEAR & run
==>
begin
  run := false;
end;

rule "core reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  reset_core();
end;

-- MATCH PARTITION

procedure take_header(part: part_t; h: header_t);
var
  hit: boolean;
  k: 0 .. BANK_ENTRIES - 1;
  rec: record_t;
begin
  hit := false;
  for i: 0 .. BANK_ENTRIES - 1 do
    if !hit & i < glist[h.peer].len then
      if glist[h.peer].q[i].tag = h.tag then
        hit := true;
        k := i;
      end;
    end;
  end;

  if hit then
    -- The grant's entry is reused for the header, so a full bank is no hazard.
    rec := glist[h.peer].q[k].rec;
    for i: 0 .. BANK_ENTRIES - 2 do
      if i >= k then
        if i + 1 < glist[h.peer].len then
          glist[h.peer].q[i] := glist[h.peer].q[i + 1];
        end;
      end;
    end;
    glist[h.peer].len := glist[h.peer].len - 1;
    undefine glist[h.peer].q[glist[h.peer].len];
    hlist[h.peer].q[hlist[h.peer].len].tag := h.tag;
    hlist[h.peer].q[hlist[h.peer].len].matched := true;
    hlist[h.peer].q[hlist[h.peer].len].parked := false;
    hlist[h.peer].q[hlist[h.peer].len].slot := h.slot;
    hlist[h.peer].q[hlist[h.peer].len].rec := rec;
    hlist[h.peer].len := hlist[h.peer].len + 1;
    push_note(part, false, h.peer, h.slot, rec);
  else
    assert "header finds its bank full" bank_used(part) < BANK_ENTRIES;
    hlist[h.peer].q[hlist[h.peer].len].tag := h.tag;
    hlist[h.peer].q[hlist[h.peer].len].matched := false;
    hlist[h.peer].q[hlist[h.peer].len].parked := false;
    hlist[h.peer].q[hlist[h.peer].len].slot := h.slot;
    hlist[h.peer].len := hlist[h.peer].len + 1;
  end;
end;

-- A parked post joins the header list already matched, so no grant takes it.
procedure park_header(part: part_t; h: header_t);
begin
  assert "header finds its bank full" bank_used(part) < BANK_ENTRIES;
  hlist[h.peer].q[hlist[h.peer].len].tag := h.tag;
  hlist[h.peer].q[hlist[h.peer].len].matched := true;
  hlist[h.peer].q[hlist[h.peer].len].parked := true;
  hlist[h.peer].q[hlist[h.peer].len].slot := h.slot;
  hlist[h.peer].q[hlist[h.peer].len].length := h.length;
  hlist[h.peer].len := hlist[h.peer].len + 1;
  push_length(part, false, h.peer, h.slot, h.length);
end;

procedure take_grant(part: part_t; g: grant_t);
var
  hit: boolean;
  k: 0 .. BANK_ENTRIES - 1;
begin
  hit := false;
  for i: 0 .. BANK_ENTRIES - 1 do
    if !hit & i < hlist[g.peer].len then
      if !hlist[g.peer].q[i].matched & hlist[g.peer].q[i].tag = g.tag then
        hit := true;
        k := i;
      end;
    end;
  end;

  if hit then
    hlist[g.peer].q[k].matched := true;
    hlist[g.peer].q[k].rec := g.rec;
    push_note(part, false, g.peer, hlist[g.peer].q[k].slot, g.rec);
  elsif bank_used(part) < BANK_ENTRIES then
    glist[g.peer].q[glist[g.peer].len].tag := g.tag;
    glist[g.peer].q[glist[g.peer].len].rec := g.rec;
    glist[g.peer].len := glist[g.peer].len + 1;
  else
    assert "legal grant dropped on a full bank" !legal(g.rec);
  end;
end;

-- INGRESS

ruleset p: peer_t; i: 0 .. GRANT_DEPTH - 1 do
  rule "grant taken at the port"
    i < wire_grant[p].len
    & (!ORDERED_GRANTS | i = 0)
    & (!run | notes[part_of(p)].len < CHANNEL_DEPTH)
  ==>
  var
    g: grant_t;
  begin
    cover "grant from before the reset discarded" !run & wire_grant[p].q[i].rec.epoch != epoch;
    if run then
      g.peer := p;
      g.tag := wire_grant[p].q[i].tag;
      g.rec := wire_grant[p].q[i].rec;
      take_grant(part_of(p), g);
    end;

    for j: 0 .. GRANT_DEPTH - 2 do
      if j >= i & j + 1 < wire_grant[p].len then
        wire_grant[p].q[j] := wire_grant[p].q[j + 1];
      end;
    end;
    wire_grant[p].len := wire_grant[p].len - 1;
    undefine wire_grant[p].q[wire_grant[p].len];
  end;
end;

rule "ingress decides a rendezvous header"
  ingress.len > 0
  & !ingress.q[0].eager
  & notes[part_of(ingress.q[0].peer)].len < CHANNEL_DEPTH
==>
var
  h: header_t;
begin
  h := ingress.q[0];
  take_header(part_of(h.peer), h);
  slots[h.slot].post := DECIDED;
  slots[h.slot].kind := RENDEZVOUS;

  for i: 0 .. INGRESS_DEPTH - 1 do
    if i + 1 < ingress.len then
      ingress.q[i] := ingress.q[i + 1];
    end;
  end;
  ingress.len := ingress.len - 1;
  undefine ingress.q[ingress.len];
end;

-- Park state is kept for every peer, so a header stays here only for the
-- channel to its partition. The shared park table of release 2.4 held a
-- header that must park while every entry belonged to another peer, and
-- that header held every later header behind it.
rule "ingress decides an eager header"
  ingress.len > 0
  & ingress.q[0].eager
  & (!HOLD_UNBASED | based[ingress.q[0].peer])
  & !park_blocked(ingress.q[0])
  & (admits(ingress.q[0]) | notes[part_of(ingress.q[0].peer)].len < CHANNEL_DEPTH)
==>
var
  h: header_t;
begin
  h := ingress.q[0];
  slots[h.slot].post := DECIDED;
  cover "covered header parked behind a parked post of its peer"
    covers(h.peer, h.length) & park_count[h.peer] > 0;
  if admits(h) then
    consumed[h.peer] := consumed[h.peer] + h.length;
    slots[h.slot].kind := EAGER;
  else
    slots[h.slot].kind := PARKED;
    park_count[h.peer] := park_count[h.peer] + 1;
    park_header(part_of(h.peer), h);
  end;

  for i: 0 .. INGRESS_DEPTH - 1 do
    if i + 1 < ingress.len then
      ingress.q[i] := ingress.q[i + 1];
    end;
  end;
  ingress.len := ingress.len - 1;
  undefine ingress.q[ingress.len];
end;

-- CREDIT UNIT

procedure remove_request(i: 0 .. WAIT_ENTRIES - 1);
begin
  for j: 0 .. WAIT_ENTRIES - 1 do
    if j >= i & j + 1 < requests.len then
      requests.q[j] := requests.q[j + 1];
    end;
  end;
  requests.len := requests.len - 1;
  undefine requests.q[requests.len];
end;

procedure cover_post(s: slot_t; p: peer_t);
begin
  park_count[p] := park_count[p] - 1;
  if park_count[p] = 0 then
    pass[p] := false;
  end;
  slots[s].cover_sent := true;
end;

ruleset p: peer_t do
  rule "credit return taken"
    credit_net[p].len > 0
  ==>
  var
    v: value_t;
  begin
    v := credit_net[p].q[0].value;
    for i: 0 .. CREDIT_DEPTH - 2 do
      if i + 1 < credit_net[p].len then
        credit_net[p].q[i] := credit_net[p].q[i + 1];
      end;
    end;
    credit_net[p].len := credit_net[p].len - 1;
    undefine credit_net[p].q[credit_net[p].len];

    if !CREDIT_GATED_BY_RUN | run then
      cover "retry after a limit" !EAGER_POSTS | refused[p] & based[p];
      cover "retry after the base" !EAGER_POSTS | refused[p] & !based[p];
      limit[p] := v;
      if !based[p] then
        consumed[p] := v;
        based[p] := true;
      end;
      credit_event(p);
    end;
  end;

  -- The release asks only for its parked head, and only with a free request
  -- credit. The entry it takes in the request table is read next.
  rule "charge request reaches the credit unit"
    list[p].len > 0
    & slots[list[p].q[0]].kind = PARKED
    & held_length[p] > 0
    & !slots[list[p].q[0]].requested
    & requests_open() < WAIT_ENTRIES
  ==>
  var
    s: slot_t;
  begin
    s := list[p].q[0];
    assert "charge request for the oldest parked post of its peer" oldest_parked(p) = s;
    assert "request table overflow" requests.len < WAIT_ENTRIES;
    slots[s].requested := true;
    requests.q[requests.len].slot := s;
    requests.q[requests.len].peer := p;
    requests.q[requests.len].length := held_length[p];
    requests.q[requests.len].read := false;
    requests.q[requests.len].event := false;
    requests.q[requests.len].waiting := false;
    requests.len := requests.len + 1;
  end;
end;

ruleset i: 0 .. WAIT_ENTRIES - 1 do
  rule "credit unit reads a charge request"
    i < requests.len & !requests.q[i].read
  ==>
  begin
    requests.q[i].read := true;
    requests.q[i].covered := chargeable(requests.q[i].peer, requests.q[i].length);
    requests.q[i].event := false;
  end;

  -- The pass flag is taken at the decision, the coverage as it was read.
  rule "credit unit decides a charge request"
    i < requests.len & requests.q[i].read & !requests.q[i].waiting
  ==>
  var
    r: request_t;
  begin
    r := requests.q[i];
    if r.covered then
      consumed[r.peer] := consumed[r.peer] + r.length;
      cover_post(r.slot, r.peer);
      remove_request(i);
    elsif pass[r.peer] then
      slots[r.slot].passed := true;
      cover_post(r.slot, r.peer);
      remove_request(i);
    elsif r.event & EVENT_READS_AGAIN then
      cover "request read again after a credit event" true;
      requests.q[i].read := false;
      undefine requests.q[i].covered;
      requests.q[i].event := false;
    elsif REFUSE_UNCOVERED then
      cover "charge request refused" true;
      remove_request(i);
      slots[r.slot].refusal_sent := true;
      refused[r.peer] := true;
    else
      requests.q[i].waiting := true;
    end;
  end;
end;

-- MATCH PARTITION OPERATIONS

ruleset part: part_t; k: 0 .. OP_DEPTH - 1 do
  rule "partition takes an operation"
    k < ops[part].len
    & (OPS_IN_ORDER -> k = 0)
    & (!ops[part].q[k].fetch | notes[part].len < CHANNEL_DEPTH)
  ==>
  var
    o: op_t;
  begin
    o := ops[part].q[k];
    for i: 0 .. OP_DEPTH - 2 do
      if i >= k & i + 1 < ops[part].len then
        ops[part].q[i] := ops[part].q[i + 1];
      end;
    end;
    ops[part].len := ops[part].len - 1;
    undefine ops[part].q[ops[part].len];

    if o.retire then
      assert "retire finds a matched head" hlist[o.peer].len > 0 & hlist[o.peer].q[0].matched;
      for i: 0 .. BANK_ENTRIES - 2 do
        if i + 1 < hlist[o.peer].len then
          hlist[o.peer].q[i] := hlist[o.peer].q[i + 1];
        end;
      end;
      hlist[o.peer].len := hlist[o.peer].len - 1;
      undefine hlist[o.peer].q[hlist[o.peer].len];
      post_count[part] := post_count[part] - 1;
    end;

    if o.fetch then
      assert "fetch finds a matched head" hlist[o.peer].len > 0 & hlist[o.peer].q[0].matched;
      if hlist[o.peer].q[0].parked then
        push_length(part, true, o.peer, hlist[o.peer].q[0].slot, hlist[o.peer].q[0].length);
      else
        push_note(part, true, o.peer, hlist[o.peer].q[0].slot, hlist[o.peer].q[0].rec);
      end;
    end;
  end;
end;

-- RELEASE PARTITION

rule "post record arrives"
  exists i: 0 .. SLOT_COUNT - 1 do i < alloc.len & slots[alloc.q[i]].post = DECIDED end
==>
var
  found: boolean;
  s: slot_t;
begin
  found := false;
  for i: 0 .. SLOT_COUNT - 1 do
    if !found & i < alloc.len then
      if slots[alloc.q[i]].post = DECIDED then
        s := alloc.q[i];
        found := true;
      end;
    end;
  end;
  slots[s].post := ARRIVED;
  assert "notification for an eager post" !slots[s].matched | slots[s].kind != EAGER;
end;

rule "slot joins its peer list"
  alloc.len > 0
  & slots[alloc.q[0]].post = ARRIVED
  & slots[alloc.q[0]].desc
==>
var
  s: slot_t;
  p: peer_t;
begin
  s := alloc.q[0];
  p := slots[s].peer;
  for i: 0 .. SLOT_COUNT - 2 do
    if i + 1 < alloc.len then
      alloc.q[i] := alloc.q[i + 1];
    end;
  end;
  alloc.len := alloc.len - 1;
  undefine alloc.q[alloc.len];

  list[p].q[list[p].len] := s;
  list[p].len := list[p].len + 1;
  if list[p].len = 1 & needs_fetch(s) then
    request_fetch(p);
  end;
end;

ruleset s: slot_t do
  rule "cover arrives"
    slots[s].cover_sent
  ==>
  begin
    slots[s].cover_sent := false;
    assert "cover for a free slot" slots[s].post != UNPOSTED;
    assert "cover without a charge request" slots[s].requested;
    assert "second cover" !slots[s].covered;
    slots[s].covered := true;
  end;

  -- The request credit comes back, and the length is fetched again on the
  -- retry.
  rule "refusal arrives"
    slots[s].refusal_sent
  ==>
  var
    p: peer_t;
  begin
    slots[s].refusal_sent := false;
    p := slots[s].peer;
    assert "refusal without a charge request" slots[s].requested & !slots[s].covered;
    assert "refusal for a slot that is not its peer's head" list[p].len > 0 & list[p].q[0] = s;
    slots[s].requested := false;
    held_length[p] := 0;
    head_refused[p] := true;
  end;
end;

ruleset p: peer_t do
  rule "retry arrives"
    retry_sent[p]
    & (!REPLIES_IN_ORDER
       | forall s: slot_t do !slots[s].refusal_sent | slots[s].peer != p end)
  ==>
  begin
    retry_sent[p] := false;
    assert "retry reaches only a peer whose parked head was refused"
      head_refused[p] & list[p].len > 0 & slots[list[p].q[0]].kind = PARKED;
    cover "retry for a head that its credit now covers" chargeable(p, slots[list[p].q[0]].length);
    head_refused[p] := false;
    request_fetch(p);
  end;
end;

ruleset part: part_t; at_once: boolean do
  rule "notification arrives"
    notes[part].len > 0
  ==>
  var
    n: note_t;
    s: slot_t;
    p: peer_t;
  begin
    n := notes[part].q[0];
    p := n.peer;

    if n.fetch then
      assert "fetch reply without a fetch" fetch_out[p];
      assert "fetch reply for an empty list" list[p].len > 0;
      s := list[p].q[0];
      fetch_out[p] := false;
      if slots[s].kind = PARKED then
        assert "fetch reply of a parked head without its length" n.parked;
        assert "fetch reply of a parked head with another length" n.length = slots[s].length;
        held_length[p] := n.length;
      else
        assert "fetch reply for a head that is not matched" slots[s].matched & !n.parked;
        if FETCH_RESERVES then
          assert "fetch reply without its record entry" record_held(s) & !record_ready(s);
          records.q[record_index(s)].ready := true;
          records.q[record_index(s)].rec := n.rec;
        else
          store_record(s, true, n.rec);
        end;
      end;
    else
      s := n.slot;
      assert "notification for a free slot" slots[s].post != UNPOSTED;
      assert "notification for another peer" slots[s].peer = p;
      assert "second notification" !slots[s].matched;

      -- A parked head takes its length from the notification. Any other
      -- parked post fetches it once it heads the list.
      if n.parked then
        assert "length notification for a post that is not parked" slots[s].kind = PARKED;
        assert "length notification with another length" n.length = slots[s].length;
        cover "parked head takes its length from its notification" list[p].len > 0 & list[p].q[0] = s;
        slots[s].matched := true;
        if list[p].len > 0 & list[p].q[0] = s then
          held_length[p] := n.length;
        end;
      else
        assert "notification for a post that is not rendezvous" slots[s].post != ARRIVED | slots[s].kind = RENDEZVOUS;

        -- A head slot may leave with the notification's record, but only
        -- when the release can take it in that cycle, which is not always
        -- the case.
        slots[s].matched := true;
        if list[p].len > 0 & list[p].q[0] = s then
          if at_once & ops[part].len < OP_DEPTH then
            release_head(p, true, n.rec);
          elsif records_free() > 0 then
            store_record(s, true, n.rec);
          elsif FETCH_ON_NOTE then
            request_fetch(p);
          end;

        -- Behind the head the record is kept only while enough entries stay
        -- free for the heads and their fetch replies.
        elsif records_free() >= KEEP_LEVEL then
          cover "record kept for a slot behind its head" list[p].len > 0;
          store_record(s, true, n.rec);
        else
          cover "record of a slot behind its head left for a fetch" list[p].len > 0;
        end;
      end;
    end;

    for i: 0 .. CHANNEL_DEPTH - 1 do
      if i + 1 < notes[part].len then
        notes[part].q[i] := notes[part].q[i + 1];
      end;
    end;
    notes[part].len := notes[part].len - 1;
    undefine notes[part].q[notes[part].len];
  end;
end;

ruleset p: peer_t do
  rule "release sends a fetch"
    fetch_due[p]
    & !fetch_out[p]
    & ops[part_of(p)].len < OP_DEPTH
    & (!head_waits_for_fetch(p) | fetch_room(p))
  ==>
  begin
    fetch_due[p] := false;
    if head_waits_for_fetch(p) then
      push_op(part_of(p), p, false, true);
      reserve_fetch(p);
      fetch_out[p] := true;
    end;
  end;

  rule "release sends a descriptor"
    list[p].len > 0
    & (slots[list[p].q[0]].kind = EAGER
       | (slots[list[p].q[0]].kind = PARKED
          & slots[list[p].q[0]].covered
          & ops[part_of(p)].len < OP_DEPTH)
       | (slots[list[p].q[0]].kind = RENDEZVOUS
          & record_ready(list[p].q[0])
          & ops[part_of(p)].len < OP_DEPTH))
  ==>
  var
    unused: record_t;
  begin
    undefine unused;
    release_head(p, false, unused);
  end;
end;

-- PROPERTIES

invariant "every slot has exactly one owner"
  forall s: slot_t do owners(s) = 1 end;

invariant "eager bytes in flight within the remote window"
  forall p: peer_t do wire_data[p] <= WINDOW end;

invariant "bank within its entries"
  forall part: part_t do bank_used(part) <= BANK_ENTRIES end;

invariant "park count matches the parked posts"
  forall p: peer_t do park_count[p] = parked_posts(p) end;

invariant "no eager header held at the decision for a park entry"
  ingress.len = 0 | !ingress.q[0].eager | !park_blocked(ingress.q[0]);

invariant "a request never waits in the table for credit"
  forall i: 0 .. WAIT_ENTRIES - 1 do i >= requests.len | !requests.q[i].waiting end;

invariant "no request table entry held across a refusal"
  forall i: 0 .. WAIT_ENTRIES - 1 do
    i >= requests.len
    | !refused[requests.q[i].peer] & !head_refused[requests.q[i].peer]
      & !retry_sent[requests.q[i].peer] & !slots[requests.q[i].slot].refusal_sent
  end;

invariant "request table within the request credits in use"
  requests.len <= requests_open();

invariant "pass flag only with parked posts"
  forall p: peer_t do !pass[p] | park_count[p] > 0 end;

liveness "every admitted post of a peer that sends its base is released"
  resets_left = 0 & released_unless_silent();

cover "bank full"
  exists part: part_t do bank_used(part) = BANK_ENTRIES end;

cover "legal grant listed before its header"
  exists p: peer_t do glist[p].len > 0 & legal(glist[p].q[0].rec) end;

cover "descriptor ahead of its header"
  exists s: slot_t do slots[s].desc & slots[s].post = UNPOSTED end;

cover "header ahead of its descriptor"
  exists s: slot_t do !slots[s].desc & slots[s].post = ARRIVED end;

cover "refused head waits for its retry"
  !EAGER_POSTS | exists p: peer_t do head_refused[p] end;

cover "parked head waits for a request credit"
  !EAGER_POSTS | WAIT_ENTRIES >= PEER_COUNT
  | exists p: peer_t do
      list[p].len > 0 & held_length[p] > 0 & !slots[list[p].q[0]].requested & requests_open() = WAIT_ENTRIES
    end;

cover "parked post charged at the head"
  !EAGER_POSTS
  | exists s: slot_t do
      slots[s].post = ARRIVED & slots[s].kind = PARKED & (slots[s].cover_sent | slots[s].covered)
    end;

cover "notification before its post record"
  exists s: slot_t do slots[s].matched & slots[s].post != ARRIVED end;

cover "late head waits for its fetched record"
  exists p: peer_t do fetch_out[p] end;

cover "record buffer full"
  records.len = RECORD_ENTRIES;

cover "retire and fetch of one partition queued together"
  exists part: part_t do ops[part].len = OP_DEPTH end;

cover "parked head waits for its fetched length"
  !EAGER_POSTS
  | exists p: peer_t do fetch_out[p] & list[p].len > 0 & slots[list[p].q[0]].kind = PARKED end;

cover "re-base of a peer with a parked post"
  REBASES = 0 | exists p: peer_t do pass[p] end;

cover "retry after a re-base"
  REBASES = 0 | exists p: peer_t do rebase[p] = REBASED & retry_sent[p] end;

cover "re-base between the read of a request and its decision"
  REBASES = 0
  | exists i: 0 .. WAIT_ENTRIES - 1 do
      i < requests.len & requests.q[i].event & rebase[requests.q[i].peer] = REBASED
    end;

cover "parked post passed after a re-base"
  REBASES = 0 | exists s: slot_t do slots[s].passed end;

cover "eager headers of both peers parked"
  !EAGER_POSTS | forall p: peer_t do park_count[p] > 0 end;

cover "every slot posted"
  (forall p: peer_t do forall q: peer_t do part_of(p) = part_of(q) end end)
  | forall s: slot_t do slots[s].post != UNPOSTED end;

cover "post cap reached"
  exists part: part_t do post_count[part] = POST_CAP end;
