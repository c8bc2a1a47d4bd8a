`timescale 1ns/1ps

module rdv_match_tb;

  // SIZES
  localparam int PEERS        = 64;
  localparam int BANK_ENTRIES = 256;
  localparam int REQ_CREDITS  = 4;
  localparam int REQ_DEPTH    = 8;
  localparam int NOTE_CREDITS = 2;
  localparam int OP_CREDITS   = 6;
  localparam int WALK_CONTEXTS = 4;
  localparam int MAX_ERRORS   = 30;
  localparam int STALL_LIMIT  = 3000;
  localparam int SETTLE_LIMIT = 30000;

  // A request driven after edge k is in the partition input register at edge
  // k + 1, and with the match at the list head the notification register
  // loads three edges later. The bench samples that register at edge k + 5.
  localparam int NOTE_LATENCY = 5;

  // Orphan grants carry this top tag nibble, which no header uses.
  localparam bit [3:0] ORPHAN_MARK = 4'hF;

  // MODEL RECORDS
  typedef struct {
    int        serial;
    bit [8:0]  slot;
    bit [23:0] tag;
    bit        eager;        // parked eager post, its tag the low length bits
    bit        matched;
    bit        noted;        // its notification has been seen
    bit        over;         // sent into a bank without room, so it may wait for an entry
    bit [63:0] record;
    longint    due;          // first cycle for its grant
  } header_t;

  typedef struct {
    bit [23:0] tag;
    bit [63:0] record;
  } grant_t;

  typedef struct {
    int        serial;
    bit [8:0]  slot;
    bit [63:0] record;
  } match_note_t;

  typedef struct {
    bit [5:0]  peer;
    bit [63:0] record;
    bit        eager;
  } fetch_note_t;

  typedef struct {
    bit [5:0] peer;
    bit       guarded;       // later headers of the peer wait for its credit
  } op_flight_t;

  // PLANNED REQUESTS
  typedef struct {
    bit [5:0]  peer;
    bit [23:0] tag;
    bit [8:0]  slot;
    bit        eager;
    bit [7:0]  length_high;
    longint    due;
    bit        forced;       // sent whatever the bank holds
    bit        probe;        // notification latency is checked
  } header_plan_t;

  typedef struct {
    bit [5:0]  peer;
    bit [23:0] tag;
    bit [63:0] record;
    longint    due;
    bit        orphan;
    bit        forced;
    bit        dropped;      // the bank is known to be full
    bit        probe;
  } grant_plan_t;

  typedef struct {
    bit [5:0] peer;
    bit       retire;
    bit       fetch;
  } op_plan_t;

  // CLOCK AND RESET
  logic clk;
  logic rst_n;
  real  period_ns;

  // DUT PORTS
  logic        scan_en;
  logic        scan_in;
  logic        scan_out;
  logic        hdr_valid;
  logic [5:0]  hdr_peer;
  logic [23:0] hdr_tag;
  logic [8:0]  hdr_slot;
  logic        hdr_eager;
  logic [7:0]  hdr_length_high;
  logic        hdr_credit;
  logic        grant_valid;
  logic [5:0]  grant_peer;
  logic [23:0] grant_tag;
  logic [63:0] grant_record;
  logic        grant_credit;
  logic        post_done;
  logic        grant_dropped;
  logic        note_valid;
  logic        note_fetch;
  logic [5:0]  note_peer;
  logic [8:0]  note_slot;
  logic [63:0] note_record;
  logic        note_credit;
  logic        op_valid;
  logic        op_retire;
  logic        op_fetch;
  logic [5:0]  op_peer;
  logic        op_credit;

  rdv_match dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .hdr_valid     (hdr_valid),
    .hdr_peer      (hdr_peer),
    .hdr_tag       (hdr_tag),
    .hdr_slot      (hdr_slot),
    .hdr_eager     (hdr_eager),
    .hdr_length_high (hdr_length_high),
    .hdr_credit    (hdr_credit),
    .grant_valid   (grant_valid),
    .grant_peer    (grant_peer),
    .grant_tag     (grant_tag),
    .grant_record  (grant_record),
    .grant_credit  (grant_credit),
    .post_done     (post_done),
    .grant_dropped (grant_dropped),
    .note_valid    (note_valid),
    .note_fetch    (note_fetch),
    .note_peer     (note_peer),
    .note_slot     (note_slot),
    .note_record   (note_record),
    .note_credit   (note_credit),
    .op_valid      (op_valid),
    .op_retire     (op_retire),
    .op_fetch      (op_fetch),
    .op_peer       (op_peer),
    .op_credit     (op_credit)
  );

  // RUN STATE
  string  test_name;
  string  order_mode;
  bit     strict_order;
  string  scenario;
  int     seed;
  int     errors;
  longint cycle;
  longint watchdog_cycles;
  longint last_event;

  // MODEL
  header_t     headers[PEERS][$];
  grant_t      grants[PEERS][$];
  match_note_t match_notes[PEERS][$];
  fetch_note_t fetch_notes[$];
  op_flight_t  op_flight[$];
  int          retire_banks[$];
  int          guard[PEERS];
  int          entries[2];         // bank entries once every sent request is done
  int          unconfirmed[2];     // retired by a sent op, post_done not yet seen
  int          orphans[2];
  int          posts_due;
  int          drops_due;
  int          serial;
  int          notes_open;         // match notifications due, over all peers
  int          listed_headers;     // over all peers

  // CHANNELS
  header_plan_t hdr_plan[$];
  grant_plan_t  grant_plan[$];
  op_plan_t     op_plan[$];
  int           hdr_credits;
  int           hdr_credit_limit;  // REQ_CREDITS, or REQ_DEPTH to fill the header queue
  int           grant_credits;
  int           hdr_credit_seen;   // credit pulses since the start, and the cycle of the last
  int           grant_credit_seen;
  longint       hdr_credit_cycle;
  longint       grant_credit_cycle;
  int           op_credits;
  longint       op_credit_cycle;
  longint       post_done_cycle;
  int           merge_fill;        // notifications held by the merge buffer
  int           note_count;        // the partition's note credits, two edges back
  bit           credit_driven_1;
  bit           credit_driven_2;
  bit           rst_prev;
  bit           reset_seen;
  bit           flush_due;
  bit [79:0]    bus_prev;
  int           reset_left;
  bit           in_reset;
  bit           skip_events;
  longint       probe_sent;
  int           probe_peer;
  int           probe_walk;        // entries a probed grant passes before its hit

  // NEXT PORT VALUES
  bit        next_rst_n;
  bit        next_hdr_valid;
  bit [5:0]  next_hdr_peer;
  bit [23:0] next_hdr_tag;
  bit [8:0]  next_hdr_slot;
  bit        next_hdr_eager;
  bit [7:0]  next_hdr_length_high;
  bit        next_grant_valid;
  bit [5:0]  next_grant_peer;
  bit [23:0] next_grant_tag;
  bit [63:0] next_grant_record;
  bit        next_note_credit;
  bit        next_op_valid;
  bit        next_op_retire;
  bit        next_op_fetch;
  bit [5:0]  next_op_peer;

  // TRAFFIC SETTINGS
  bit        gen_on;
  int        gen_peers[$];
  bit [23:0] tag_pool[$];
  int        hdr_permille;
  int        grant_permille;
  int        early_permille;
  int        orphan_permille;
  int        op_permille;
  int        fetch_permille;
  int        lone_fetch_permille;
  int        empty_op_permille;
  int        drain_permille;
  int        grant_delay_min;
  int        grant_delay_max;
  int        early_delay_max;
  int        orphan_limit;
  bit        overflow[2];        // headers may outrun the bank and park
  bit        retire_on;
  bit        grant_any_time;
  bit        eager_on;           // eager posts in the traffic, noise on their inputs
  int        eager_permille;
  int        length_pool_permille;   // eager lengths whose low bits come from the tag pool

  // STATISTICS
  longint    sent_headers;
  longint    sent_grants;
  longint    sent_ops;
  longint    seen_notes;
  longint    seen_fetches;
  longint    seen_posts;
  longint    seen_drops;
  longint    held_cycles;
  int        probes_checked;
  int        out_of_order;
  int        resets_done;
  longint    sent_eager;
  longint    eager_fetches;
  longint    eager_tag_grants;   // grants whose tag is the low length bits of a listed eager post of the peer

  // SMALL FUNCTIONS
  function automatic bit draw(int permille);
    return $urandom_range(999, 0) < permille;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_ERRORS) begin
      $display("ERROR cycle %0d [%s] %s", cycle, scenario, message);
    end
    if (errors == MAX_ERRORS) begin
      $display("too many errors, run stopped");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void begin_scenario(string name);
    scenario = name;
    $display("SCENARIO %s at cycle %0d", name, cycle);
  endfunction

  function automatic bit [23:0] random_tag();
    bit [23:0] tag;

    tag = 24'($urandom);
    if (tag[23:20] == ORPHAN_MARK) begin
      tag[23] = 1'b0;
    end
    return tag;
  endfunction

  function automatic void set_tags(int count);
    tag_pool.delete();
    for (int i = 0; i < count; i++) begin
      tag_pool.push_back(random_tag());
    end
  endfunction

  function automatic bit [23:0] pick_tag();
    if (tag_pool.size() == 0) begin
      return random_tag();
    end
    return tag_pool[$urandom_range(tag_pool.size() - 1, 0)];
  endfunction

  function automatic bit [63:0] random_record();
    return {$urandom, $urandom};
  endfunction

  function automatic int bank_peer(int bank);
    return 2 * $urandom_range(31, 0) + bank;
  endfunction

  function automatic int min_int(int a, int b);
    return (a < b) ? a : b;
  endfunction

  // MODEL LOOKUPS
  function automatic int listed_grant(int peer, bit [23:0] tag);
    for (int i = 0; i < grants[peer].size(); i++) begin
      if (grants[peer][i].tag == tag) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic int open_header(int peer, bit [23:0] tag);
    for (int i = 0; i < headers[peer].size(); i++) begin
      if (!headers[peer][i].matched && headers[peer][i].tag == tag) begin
        return i;
      end
    end
    return -1;
  endfunction

  // Matched heads whose notification has been seen, which the bench can retire.
  function automatic int retirable(int bank);
    int count;

    count = 0;
    for (int p = bank; p < PEERS; p += 2) begin
      for (int i = 0; i < headers[p].size(); i++) begin
        if (!headers[p][i].noted) begin
          break;
        end
        count++;
      end
    end
    return count;
  endfunction

  function automatic int header_total();
    return listed_headers;
  endfunction

  // ROOM IN A BANK
  // Every request is counted when it is sent and every retire only once its
  // post_done is seen, so the partition never holds more than the count.
  function automatic bit room(int bank);
    return entries[bank] + unconfirmed[bank] < BANK_ENTRIES;
  endfunction

  function automatic bit header_fits(int peer, bit [23:0] tag, bit eager);
    int bank;

    bank = peer % 2;
    if (!eager && listed_grant(peer, tag) >= 0) begin
      return 1'b1;
    end
    if (overflow[bank]) begin
      return entries[bank] < BANK_ENTRIES + min_int(2, retirable(bank));
    end
    return room(bank);
  endfunction

  function automatic bit grant_fits(int peer, bit [23:0] tag, bit orphan);
    int bank;

    bank = peer % 2;
    if (!orphan && open_header(peer, tag) >= 0) begin
      return 1'b1;
    end
    if (overflow[bank]) begin
      return 1'b0;
    end
    if (orphan && orphans[bank] >= orphan_limit) begin
      return 1'b0;
    end
    return room(bank);
  endfunction

  // MODEL UPDATES
  // Requests of one peer are served in arrival order, header first within a
  // cycle, so the model decides each match when the request is sent. An
  // eager post is listed matched and notified with its data word.
  function automatic void model_header(int peer, bit [23:0] tag, bit [8:0] slot, bit eager = 1'b0,
                                       bit [7:0] length_high = 8'd0);
    header_t header;
    int      hit;

    serial++;
    header.serial = serial;
    header.slot = slot;
    header.tag = tag;
    header.eager = eager;
    header.matched = 1'b0;
    header.noted = 1'b0;
    header.record = '0;
    header.due = cycle + $urandom_range(grant_delay_max, grant_delay_min);
    header.over = !room(peer % 2);
    hit = eager ? -1 : listed_grant(peer, tag);
    if (eager) begin
      header.matched = 1'b1;
      header.record = {length_high, tag, 23'd0, slot};
      match_notes[peer].push_back('{serial: serial, slot: slot, record: header.record});
      notes_open++;
      entries[peer % 2]++;
      sent_eager++;
    end else if (hit >= 0) begin
      header.matched = 1'b1;
      header.record = grants[peer][hit].record;
      grants[peer].delete(hit);
      match_notes[peer].push_back('{serial: serial, slot: slot, record: header.record});
      notes_open++;
    end else begin
      entries[peer % 2]++;
    end
    headers[peer].push_back(header);
    listed_headers++;
    sent_headers++;
  endfunction

  function automatic void model_grant(int peer, bit [23:0] tag, bit [63:0] record, bit orphan, bit dropped);
    int bank;
    int open;

    bank = peer % 2;
    foreach (headers[peer][i]) begin
      if (headers[peer][i].eager && headers[peer][i].tag == tag) begin
        eager_tag_grants++;
        break;
      end
    end
    open = orphan ? -1 : open_header(peer, tag);
    if (open >= 0) begin
      headers[peer][open].matched = 1'b1;
      headers[peer][open].record = record;
      match_notes[peer].push_back('{serial: headers[peer][open].serial, slot: headers[peer][open].slot, record: record});
      notes_open++;
    end else if (dropped) begin
      drops_due++;
    end else begin
      entries[bank]++;
      if (orphan) begin
        orphans[bank]++;
      end else begin
        grants[peer].push_back('{tag: tag, record: record});
      end
    end
    sent_grants++;
  endfunction

  // The fetch behind a retire reads the new head. An op that finds the list
  // empty holds back later headers of its peer until its credit returns, so
  // that no header can slip in ahead of it.
  function automatic void model_op(int peer, bit retire, bit fetch);
    int bank;
    bit guarded;

    bank = peer % 2;
    guarded = 1'b0;
    if (retire) begin
      if (headers[peer].size() == 0) begin
        guarded = 1'b1;
      end else begin
        if (!headers[peer][0].noted) begin
          fail($sformatf("bench retires peer %0d before its head is matched", peer));
        end
        void'(headers[peer].pop_front());
        listed_headers--;
        entries[bank]--;
        unconfirmed[bank]++;
        retire_banks.push_back(bank);
        posts_due++;
      end
    end
    if (fetch) begin
      if (headers[peer].size() == 0) begin
        guarded = 1'b1;
        fetch_notes.push_back('{peer: 6'(peer), record: 64'd0, eager: 1'b0});
      end else begin
        if (!headers[peer][0].noted) begin
          fail($sformatf("bench fetches peer %0d before its head is matched", peer));
        end
        fetch_notes.push_back('{peer: 6'(peer), record: headers[peer][0].record, eager: headers[peer][0].eager});
      end
    end
    if (guarded) begin
      guard[peer]++;
    end
    op_flight.push_back('{peer: 6'(peer), guarded: guarded});
    sent_ops++;
  endfunction

  function automatic void flush();
    for (int p = 0; p < PEERS; p++) begin
      headers[p].delete();
      grants[p].delete();
      match_notes[p].delete();
      guard[p] = 0;
    end
    fetch_notes.delete();
    op_flight.delete();
    retire_banks.delete();
    hdr_plan.delete();
    grant_plan.delete();
    op_plan.delete();
    for (int b = 0; b < 2; b++) begin
      entries[b] = 0;
      unconfirmed[b] = 0;
      orphans[b] = 0;
    end
    notes_open = 0;
    listed_headers = 0;
    posts_due = 0;
    drops_due = 0;
    hdr_credits = hdr_credit_limit;
    grant_credits = REQ_CREDITS;
    op_credits = OP_CREDITS;
    merge_fill = 0;
    probe_sent = 0;
    probe_walk = 0;
  endfunction

  function automatic void report_notes();
    for (int p = 0; p < PEERS; p++) begin
      if (match_notes[p].size() != 0) begin
        fail($sformatf("peer %0d still waits for %0d notifications, first slot %0d",
                       p, match_notes[p].size(), match_notes[p][0].slot));
      end
    end
  endfunction

  function automatic bit expecting();
    if (fetch_notes.size() != 0 || posts_due != 0 || drops_due != 0 || op_flight.size() != 0) begin
      return 1'b1;
    end
    if (hdr_credits != hdr_credit_limit || grant_credits != REQ_CREDITS || op_credits != OP_CREDITS) begin
      return 1'b1;
    end
    return notes_open != 0;
  endfunction

  function automatic bit busy();
    if (expecting() || hdr_plan.size() != 0 || grant_plan.size() != 0 || op_plan.size() != 0) begin
      return 1'b1;
    end
    return merge_fill != 0 || note_count != NOTE_CREDITS || reset_left != 0 || in_reset || last_event == cycle;
  endfunction

  // OUTPUT CHECKS
  function automatic void check_match_note(int peer, bit [8:0] slot, bit [63:0] record);
    match_note_t expected;
    bit          found;
    int          position;

    position = -1;
    for (int i = 0; i < match_notes[peer].size(); i++) begin
      if (position < 0 && match_notes[peer][i].slot == slot && match_notes[peer][i].record == record) begin
        position = i;
      end
    end
    if (position < 0) begin
      if (match_notes[peer].size() == 0) begin
        fail($sformatf("notification peer %0d slot %0d record %h with no match due", peer, slot, record));
      end else begin
        fail($sformatf("notification peer %0d slot %0d record %h, expected slot %0d record %h",
                       peer, slot, record, match_notes[peer][0].slot, match_notes[peer][0].record));
      end
      return;
    end

    // Two notifications of one peer should leave in match order. The count is
    // reported, and +order=strict makes each one an error.
    if (position != 0) begin
      out_of_order++;
      if (strict_order) begin
        fail($sformatf("notification peer %0d slot %0d ahead of the earlier match of slot %0d",
                       peer, slot, match_notes[peer][0].slot));
      end else if (out_of_order <= 4) begin
        $display("ORDER cycle %0d peer %0d slot %0d left ahead of the earlier match of slot %0d",
                 cycle, peer, slot, match_notes[peer][0].slot);
      end
    end
    expected = match_notes[peer][position];
    match_notes[peer].delete(position);
    notes_open--;
    found = 1'b0;
    for (int i = 0; i < headers[peer].size(); i++) begin
      if (headers[peer][i].serial == expected.serial) begin
        headers[peer][i].noted = 1'b1;
        found = 1'b1;
      end
    end
    if (!found) begin
      fail($sformatf("notification peer %0d slot %0d for a header no longer listed", peer, slot));
    end
    if (probe_sent != 0 && peer == probe_peer) begin
      if (cycle - probe_sent != NOTE_LATENCY + probe_walk) begin
        fail($sformatf("notification of peer %0d came %0d edges after its request, expected %0d",
                       peer, cycle - probe_sent, NOTE_LATENCY + probe_walk));
      end
      probe_sent = 0;
      probes_checked++;
    end
  endfunction

  function automatic void check_fetch_note(int peer, bit [8:0] slot, bit [63:0] record);
    fetch_note_t expected;

    if (fetch_notes.size() == 0) begin
      fail($sformatf("fetch reply peer %0d record %h with no fetch sent", peer, record));
      return;
    end
    expected = fetch_notes.pop_front();
    if (expected.eager) begin
      eager_fetches++;
    end
    if (peer != expected.peer || record != expected.record || slot != 9'd0) begin
      fail($sformatf("fetch reply peer %0d slot %0d record %h, expected peer %0d slot 0 record %h",
                     peer, slot, record, expected.peer, expected.record));
    end
  endfunction

  function automatic void monitor();
    bit [79:0] bus;
    int        bank;
    op_flight_t flight;

    bus = {note_fetch, note_peer, note_slot, note_record};
    if (!reset_seen) begin
      if (rst_prev !== 1'b0) begin
        bus_prev = bus;
        return;
      end
      reset_seen = 1'b1;
    end
    if (scan_out !== 1'b0) begin
      fail("scan_out is not 0");
    end

    // cleared at the last edge
    if (rst_prev !== 1'b1) begin
      if (note_valid !== 1'b0 || hdr_credit !== 1'b0 || grant_credit !== 1'b0 || op_credit !== 1'b0
          || post_done !== 1'b0 || grant_dropped !== 1'b0) begin
        fail("an output is active in reset");
      end
      note_count = NOTE_CREDITS;
      bus_prev = bus;
      return;
    end

    // The notification register loads only with note_valid, so the bus holds
    // between notifications.
    if (note_valid !== 1'b1 && bus !== bus_prev) begin
      fail($sformatf("notification bus changed without note_valid: %h to %h", bus_prev, bus));
    end
    bus_prev = bus;
    if (skip_events) begin
      skip_events = 1'b0;
      return;
    end
    if (note_valid || hdr_credit || grant_credit || op_credit || post_done || grant_dropped) begin
      last_event = cycle;
    end

    // request credits
    if (hdr_credit) begin
      if (hdr_credits >= hdr_credit_limit) begin
        fail("hdr_credit with no header outstanding");
      end else begin
        hdr_credits++;
      end
      hdr_credit_seen++;
      hdr_credit_cycle = cycle;
    end
    if (grant_credit) begin
      if (grant_credits >= REQ_CREDITS) begin
        fail("grant_credit with no grant outstanding");
      end else begin
        grant_credits++;
      end
      grant_credit_seen++;
      grant_credit_cycle = cycle;
    end
    if (op_credit) begin
      op_credit_cycle = cycle;
      if (op_credits >= OP_CREDITS || op_flight.size() == 0) begin
        fail("op_credit with no op outstanding");
      end else begin
        op_credits++;
        flight = op_flight.pop_front();
        if (flight.guarded) begin
          guard[flight.peer]--;
        end
      end
    end

    // notifications
    if (note_valid) begin
      if (note_count < 1) begin
        fail("notification sent with no note credit");
      end
      merge_fill++;
      if (note_fetch) begin
        seen_fetches++;
        check_fetch_note(note_peer, note_slot, note_record);
      end else begin
        seen_notes++;
        check_match_note(note_peer, note_slot, note_record);
      end
    end
    note_count = note_count - int'(note_valid) + int'(credit_driven_2);

    // retires and drops
    if (post_done) begin
      seen_posts++;
      post_done_cycle = cycle;
      if (posts_due == 0) begin
        fail("post_done with no retire of a listed header");
      end else begin
        posts_due--;
        bank = retire_banks.pop_front();
        unconfirmed[bank]--;
      end
    end
    if (grant_dropped) begin
      seen_drops++;
      if (drops_due == 0) begin
        fail("grant_dropped with room in the bank");
      end else begin
        drops_due--;
      end
    end

    if (drain_permille > 0 && expecting() && cycle - last_event > STALL_LIMIT) begin
      fail($sformatf("nothing returned for %0d cycles with requests outstanding", STALL_LIMIT));
      last_event = cycle;
    end
  endfunction

  // DRIVERS
  function automatic void drive_note_credit();
    next_note_credit = 1'b0;
    if (merge_fill > 0 && draw(drain_permille)) begin
      merge_fill--;
      next_note_credit = 1'b1;
    end
    if (merge_fill > 0 && !next_note_credit) begin
      held_cycles++;
    end
  endfunction

  // The ingress drives the high length bits with every header, so they carry
  // noise for a rendezvous header once eager posts are in the traffic.
  function automatic void send_header(int peer, bit [23:0] tag, bit [8:0] slot, bit probe, bit eager = 1'b0,
                                      bit [7:0] length_high = 8'd0);
    next_hdr_valid = 1'b1;
    next_hdr_peer = 6'(peer);
    next_hdr_tag = tag;
    next_hdr_slot = slot;
    next_hdr_eager = eager;
    next_hdr_length_high = (eager || !eager_on) ? length_high : 8'($urandom);
    hdr_credits--;
    if (probe) begin
      probe_sent = cycle;
      probe_peer = peer;
    end
    model_header(peer, tag, slot, eager, length_high);
  endfunction

  function automatic bit [23:0] eager_length_low();
    return draw(length_pool_permille) ? pick_tag() : 24'($urandom);
  endfunction

  function automatic void drive_header();
    header_plan_t plan;
    int           peer;
    bit [23:0]    tag;
    bit [8:0]     slot;

    next_hdr_valid = 1'b0;
    next_hdr_peer = 6'($urandom);
    next_hdr_tag = 24'($urandom);
    next_hdr_slot = 9'($urandom);
    next_hdr_eager = eager_on ? 1'($urandom) : 1'b0;
    next_hdr_length_high = eager_on ? 8'($urandom) : 8'd0;
    if (hdr_credits == 0) begin
      return;
    end
    if (hdr_plan.size() != 0) begin
      plan = hdr_plan[0];
      if (plan.due <= cycle && guard[plan.peer] == 0
          && (plan.forced || header_fits(plan.peer, plan.tag, plan.eager))) begin
        void'(hdr_plan.pop_front());
        send_header(plan.peer, plan.tag, plan.slot, plan.probe, plan.eager, plan.length_high);
        return;
      end
    end
    if (!gen_on || gen_peers.size() == 0 || !draw(hdr_permille)) begin
      return;
    end
    peer = gen_peers[$urandom_range(gen_peers.size() - 1, 0)];
    tag = pick_tag();
    slot = 9'($urandom);
    if (guard[peer] != 0) begin
      return;
    end

    // parked eager post
    if (eager_permille > 0 && draw(eager_permille)) begin
      tag = eager_length_low();
      if (header_fits(peer, tag, 1'b1)) begin
        send_header(peer, tag, slot, 1'b0, 1'b1, 8'($urandom));
      end
      return;
    end

    // header last: the grant goes first and the header follows
    if (draw(early_permille) && grant_fits(peer, tag, 1'b0) && hdr_plan.size() < 8) begin
      grant_plan.push_back('{peer: 6'(peer), tag: tag, record: random_record(), due: 0, orphan: 1'b0,
                             forced: 1'b0, dropped: 1'b0, probe: 1'b0});
      hdr_plan.push_back('{peer: 6'(peer), tag: tag, slot: slot, eager: 1'b0, length_high: 8'd0,
                           due: cycle + $urandom_range(early_delay_max, 1), forced: 1'b0, probe: 1'b0});
      return;
    end
    if (header_fits(peer, tag, 1'b0)) begin
      send_header(peer, tag, slot, 1'b0);
    end
  endfunction

  function automatic void send_grant(int peer, bit [23:0] tag, bit [63:0] record, bit orphan, bit dropped, bit probe);
    next_grant_valid = 1'b1;
    next_grant_peer = 6'(peer);
    next_grant_tag = tag;
    next_grant_record = record;
    grant_credits--;
    if (probe) begin
      probe_sent = cycle;
      probe_peer = peer;
    end
    model_grant(peer, tag, record, orphan, dropped);
  endfunction

  // One open header picked at random among those whose grant is due. A
  // header sent into a bank without room may wait for an entry, and its grant
  // would then miss and be dropped, so the grant waits until the bank has room.
  function automatic bit pick_owed(output int peer, output bit [23:0] tag);
    int seen;

    seen = 0;
    peer = 0;
    tag = '0;
    for (int p = 0; p < PEERS; p++) begin
      for (int i = 0; i < headers[p].size(); i++) begin
        // A header waits for an entry only while the count is above the
        // bank's size, so a full bank of listed headers has been served.
        if (headers[p][i].over && entries[p % 2] + unconfirmed[p % 2] <= BANK_ENTRIES) begin
          headers[p][i].over = 1'b0;
        end
        if (!headers[p][i].matched && !headers[p][i].over && (grant_any_time || headers[p][i].due <= cycle)) begin
          seen++;
          if ($urandom_range(seen - 1, 0) == 0) begin
            peer = p;
            tag = headers[p][i].tag;
          end
        end
      end
    end
    return seen > 0;
  endfunction

  function automatic void drive_grant();
    grant_plan_t plan;
    int          peer;
    bit [23:0]   tag;

    next_grant_valid = 1'b0;
    next_grant_peer = 6'($urandom);
    next_grant_tag = 24'($urandom);
    next_grant_record = random_record();
    if (grant_credits == 0) begin
      return;
    end
    if (grant_plan.size() != 0) begin
      plan = grant_plan[0];
      if (plan.due <= cycle && (plan.forced || grant_fits(plan.peer, plan.tag, plan.orphan))) begin
        void'(grant_plan.pop_front());
        send_grant(plan.peer, plan.tag, plan.record, plan.orphan, plan.dropped, plan.probe);
        return;
      end
    end
    if (!gen_on) begin
      return;
    end
    if (gen_peers.size() != 0 && draw(orphan_permille)) begin
      peer = gen_peers[$urandom_range(gen_peers.size() - 1, 0)];
      tag = {ORPHAN_MARK, 20'($urandom)};
      if (grant_fits(peer, tag, 1'b1)) begin
        send_grant(peer, tag, random_record(), 1'b1, 1'b0, 1'b0);
      end
      return;
    end
    if (draw(grant_permille) && pick_owed(peer, tag)) begin
      send_grant(peer, tag, random_record(), 1'b0, 1'b0, 1'b0);
    end
  endfunction

  function automatic void send_op(int peer, bit retire, bit fetch);
    next_op_valid = 1'b1;
    next_op_peer = 6'(peer);
    next_op_retire = retire;
    next_op_fetch = fetch;
    op_credits--;
    model_op(peer, retire, fetch);
  endfunction

  function automatic bit pick_head(output int peer);
    int seen;

    seen = 0;
    peer = 0;
    for (int p = 0; p < PEERS; p++) begin
      if (headers[p].size() != 0 && headers[p][0].noted) begin
        seen++;
        if ($urandom_range(seen - 1, 0) == 0) begin
          peer = p;
        end
      end
    end
    return seen > 0;
  endfunction

  function automatic bit pick_empty(output int peer);
    int seen;

    seen = 0;
    peer = 0;
    foreach (gen_peers[i]) begin
      if (headers[gen_peers[i]].size() == 0) begin
        seen++;
        if ($urandom_range(seen - 1, 0) == 0) begin
          peer = gen_peers[i];
        end
      end
    end
    return seen > 0;
  endfunction

  function automatic void drive_op();
    op_plan_t plan;
    int       peer;
    int       choice;
    bit       retire;
    bit       fetch;

    next_op_valid = 1'b0;
    next_op_peer = 6'($urandom);
    next_op_retire = 1'($urandom);
    next_op_fetch = 1'($urandom);
    if (op_credits == 0) begin
      return;
    end
    if (op_plan.size() != 0) begin
      plan = op_plan.pop_front();
      send_op(plan.peer, plan.retire, plan.fetch);
      return;
    end
    if (!gen_on || !retire_on || !draw(op_permille)) begin
      return;
    end
    choice = $urandom_range(999, 0);

    // protocol errors: an op on an empty list
    if (choice < empty_op_permille) begin
      if (pick_empty(peer)) begin
        retire = draw(500);
        fetch = !retire || draw(500);
        send_op(peer, retire, fetch);
      end
      return;
    end
    if (!pick_head(peer)) begin
      return;
    end
    if (choice < empty_op_permille + lone_fetch_permille) begin
      send_op(peer, 1'b0, 1'b1);
      return;
    end
    fetch = 1'b0;
    if (draw(fetch_permille)) begin
      if (headers[peer].size() > 1) begin
        fetch = headers[peer][1].noted;
      end else begin
        fetch = draw(125);
      end
    end
    send_op(peer, 1'b1, fetch);
  endfunction

  function automatic void drive();
    next_rst_n = 1'b1;

    // A scenario that found the partition stuck goes on from a clean model.
    if (flush_due) begin
      report_notes();
      flush();
      flush_due = 1'b0;
    end

    // Reset in progress: every input is noise, and none may be taken.
    if (reset_left > 0) begin
      if (!in_reset) begin
        flush();
        in_reset = 1'b1;
        skip_events = 1'b1;
        resets_done++;
      end
      reset_left--;
      next_rst_n = 1'b0;
      next_hdr_valid = 1'($urandom);
      next_hdr_peer = 6'($urandom);
      next_hdr_tag = 24'($urandom);
      next_hdr_slot = 9'($urandom);
      next_hdr_eager = eager_on ? 1'($urandom) : 1'b0;
      next_hdr_length_high = eager_on ? 8'($urandom) : 8'd0;
      next_grant_valid = 1'($urandom);
      next_grant_peer = 6'($urandom);
      next_grant_tag = 24'($urandom);
      next_grant_record = random_record();
      next_op_valid = 1'($urandom);
      next_op_peer = 6'($urandom);
      next_op_retire = 1'($urandom);
      next_op_fetch = 1'($urandom);
      next_note_credit = 1'($urandom);
      return;
    end
    in_reset = 1'b0;

    // header first, so that the model sees a header and a grant of one
    // peer in the partition's order
    drive_note_credit();
    drive_header();
    drive_grant();
    drive_op();
  endfunction

  // CLOCK
  initial begin
    period_ns = 1.25;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // BENCH CYCLE
  // Outputs are sampled before the edge updates them, and inputs change
  // after it.
  always @(posedge clk) begin : bench_cycle
    cycle++;
    if (cycle > watchdog_cycles) begin
      $display("ERROR cycle %0d watchdog expired in scenario %s", cycle, scenario);
      $display("BENCH FAIL");
      $finish;
    end
    monitor();
    drive();
    rst_n <= next_rst_n;
    hdr_valid <= next_hdr_valid;
    hdr_peer <= next_hdr_peer;
    hdr_tag <= next_hdr_tag;
    hdr_slot <= next_hdr_slot;
    hdr_eager <= next_hdr_eager;
    hdr_length_high <= next_hdr_length_high;
    grant_valid <= next_grant_valid;
    grant_peer <= next_grant_peer;
    grant_tag <= next_grant_tag;
    grant_record <= next_grant_record;
    note_credit <= next_note_credit;
    op_valid <= next_op_valid;
    op_peer <= next_op_peer;
    op_retire <= next_op_retire;
    op_fetch <= next_op_fetch;
    scan_in <= 1'($urandom);
    rst_prev = rst_n;
    credit_driven_2 = credit_driven_1;
    credit_driven_1 = next_note_credit;
  end

  // SCENARIO STEPS
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic apply_reset(int length, bit first_access);
    @(negedge clk);
    reset_left = length;
    @(negedge clk);

    // a header in the first cycle after the reset ends
    if (first_access) begin
      hdr_plan.push_back('{peer: 6'($urandom), tag: pick_tag(), slot: 9'($urandom), eager: 1'b0, length_high: 8'd0,
                           due: 0, forced: 1'b1, probe: 1'b0});
    end
    while (reset_left != 0 || in_reset) begin
      @(negedge clk);
    end
  endtask

  task automatic settle(int quiet);
    int     calm;
    longint start;

    drain_permille = 1000;
    calm = 0;
    start = cycle;
    while (calm < quiet) begin
      @(negedge clk);
      calm = busy() ? 0 : calm + 1;
      if (cycle - start > SETTLE_LIMIT) begin
        fail($sformatf("partition not idle after %0d cycles: %0d fetch replies, %0d post_done, %0d drops due, credits %0d %0d %0d",
                       SETTLE_LIMIT, fetch_notes.size(), posts_due, drops_due, hdr_credits, grant_credits, op_credits));
        // The driver reports and flushes, since this task is inlined at every
        // call and its own loops over all peers made the bench slow to build.
        flush_due = 1'b1;
        @(negedge clk);
        return;
      end
    end
    if (probe_sent != 0) begin
      fail($sformatf("probed request of peer %0d got no notification", probe_peer));
      probe_sent = 0;
    end
  endtask

  task automatic plan_header(int peer, bit [23:0] tag, bit [8:0] slot, bit forced = 1'b0, bit probe = 1'b0,
                             int delay = 0);
    hdr_plan.push_back('{peer: 6'(peer), tag: tag, slot: slot, eager: 1'b0, length_high: 8'd0, due: cycle + delay,
                         forced: forced, probe: probe});
  endtask

  task automatic plan_eager(int peer, bit [31:0] length, bit [8:0] slot, bit forced = 1'b0, int delay = 0);
    hdr_plan.push_back('{peer: 6'(peer), tag: length[23:0], slot: slot, eager: 1'b1, length_high: length[31:24],
                         due: cycle + delay, forced: forced, probe: 1'b0});
  endtask

  task automatic plan_grant(int peer, bit [23:0] tag, bit [63:0] record, bit orphan = 1'b0, bit forced = 1'b0,
                            bit dropped = 1'b0, bit probe = 1'b0, int delay = 0);
    grant_plan.push_back('{peer: 6'(peer), tag: tag, record: record, due: cycle + delay, orphan: orphan,
                           forced: forced, dropped: dropped, probe: probe});
  endtask

  // Header last on a listed grant at the head of its list, with the lookup
  // port otherwise idle.
  task automatic probe_header(int peer, bit [23:0] tag);
    plan_header(peer, tag, 9'($urandom), .probe(1'b1));
    wait_cycles(NOTE_LATENCY + 4);
    if (probe_sent != 0) begin
      fail($sformatf("probed header of peer %0d got no notification", peer));
      probe_sent = 0;
    end
  endtask

  task automatic plan_op(int peer, bit retire, bit fetch);
    op_plan.push_back('{peer: 6'(peer), retire: retire, fetch: fetch});
  endtask

  // A header list that a later grant walks a word a cycle. Its entries stay
  // unmatched, because a grant walk starts at the first unmatched entry and
  // would pass matched ones at once.
  task automatic build_list(int peer, int length);
    for (int i = 0; i < length; i++) begin
      plan_header(peer, random_tag(), 9'($urandom));
    end
    settle(20);
  endtask

  // Grants that walk the lists of the given peers keep the first walk
  // contexts busy, so that the next request goes into the context after them.
  task automatic occupy_contexts(int walkers[$], bit [23:0] tags[$]);
    foreach (walkers[i]) begin
      plan_grant(walkers[i], tags[i], random_record());
    end
  endtask

  function automatic bit walks_open(int walkers[$]);
    foreach (walkers[i]) begin
      if (match_notes[walkers[i]].size() != 0) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic seed_orphans();
    for (int p = 0; p < PEERS; p++) begin
      plan_grant(p, {ORPHAN_MARK, 20'($urandom)}, random_record(), .orphan(1'b1));
    end
  endtask

  function automatic void traffic_defaults();
    gen_on = 1'b0;
    gen_peers.delete();
    for (int p = 0; p < PEERS; p++) begin
      gen_peers.push_back(p);
    end
    set_tags(6);
    hdr_permille = 500;
    grant_permille = 500;
    early_permille = 100;
    orphan_permille = 5;
    op_permille = 400;
    fetch_permille = 300;
    lone_fetch_permille = 50;
    empty_op_permille = 10;
    drain_permille = 1000;
    grant_delay_min = 0;
    grant_delay_max = 40;
    early_delay_max = 30;
    orphan_limit = 24;
    overflow[0] = 1'b0;
    overflow[1] = 1'b0;
    retire_on = 1'b1;
    grant_any_time = 1'b0;
    eager_permille = 0;
    length_pool_permille = 700;
  endfunction

  function automatic void pick_peers(int count, int bank);
    int peer;
    bit taken[PEERS];

    gen_peers.delete();
    foreach (taken[p]) begin
      taken[p] = 1'b0;
    end
    while (gen_peers.size() < count) begin
      peer = (bank < 0) ? $urandom_range(PEERS - 1, 0) : bank_peer(bank);
      if (!taken[peer]) begin
        taken[peer] = 1'b1;
        gen_peers.push_back(peer);
      end
    end
  endfunction

  // Every open header gets its grant and every listed header is retired.
  task automatic drain_all();
    longint start;

    hdr_permille = 0;
    early_permille = 0;
    orphan_permille = 0;
    empty_op_permille = 0;
    lone_fetch_permille = 0;
    grant_permille = 1000;
    grant_any_time = 1'b1;
    op_permille = 1000;
    retire_on = 1'b1;
    drain_permille = 1000;
    gen_on = 1'b1;
    start = cycle;
    while (header_total() != 0 || hdr_plan.size() != 0 || grant_plan.size() != 0) begin
      @(negedge clk);
      if (cycle - start > SETTLE_LIMIT) begin
        fail($sformatf("%0d headers still listed after %0d cycles of drain", header_total(), SETTLE_LIMIT));
        break;
      end
    end
    gen_on = 1'b0;
    grant_any_time = 1'b0;
    settle(40);
  endtask

  // SCENARIOS
  // Grant last and header last on an idle partition, both with the match at
  // the list head.
  task automatic scenario_latency();
    int        peer;
    bit [23:0] tag;
    int        list[$];

    begin_scenario("latency");
    list = '{0, 1, 22, 45, 62, 63};
    foreach (list[i]) begin
      peer = list[i];
      tag = random_tag();
      plan_header(peer, tag, 9'($urandom));
      settle(12);
      plan_grant(peer, tag, random_record(), .probe(1'b1));
      settle(12);
      plan_op(peer, 1'b1, 1'b0);
      settle(12);

      tag = random_tag();
      plan_grant(peer, tag, random_record());
      settle(12);
      plan_header(peer, tag, 9'($urandom), .probe(1'b1));
      settle(12);
      plan_op(peer, 1'b1, 1'b0);
      settle(12);
    end
  endtask

  // Retire and fetch on empty, single and longer lists.
  task automatic scenario_ops();
    int        peer;
    bit [23:0] tag;

    begin_scenario("ops on short lists");
    peer = 5;
    plan_op(peer, 1'b1, 1'b0);
    settle(20);
    plan_op(peer, 1'b0, 1'b1);
    settle(20);
    plan_op(peer, 1'b1, 1'b1);
    settle(20);

    // one entry: the retire empties the list and the fetch finds nothing
    tag = random_tag();
    plan_header(peer, tag, 9'($urandom));
    plan_grant(peer, tag, random_record());
    settle(20);
    plan_op(peer, 1'b1, 1'b1);
    settle(20);

    // three entries
    for (int i = 0; i < 3; i++) begin
      tag = random_tag();
      plan_header(peer, tag, 9'($urandom));
      plan_grant(peer, tag, random_record());
    end
    settle(20);
    plan_op(peer, 1'b0, 1'b1);
    plan_op(peer, 1'b1, 1'b1);
    settle(20);
    plan_op(peer, 1'b1, 1'b1);
    plan_op(peer, 1'b1, 1'b0);
    settle(20);
  endtask

  // Headers that take over listed grants at the head, in the middle and at
  // the tail of the grant list, with and without a header list to join. The
  // takeovers run in each walk context in turn, behind walks of other peers.
  task automatic scenario_takeover();
    int        peer;
    int        busy_count;
    int        walkers[$];
    bit [23:0] walk_tags[$];
    bit [23:0] tags[4];

    begin_scenario("header takes a listed grant");
    for (int round = 0; round < 8; round++) begin
      peer = bank_peer(round % 2);
      busy_count = round % 4;
      walkers.delete();
      walk_tags.delete();
      for (int i = 0; i < busy_count; i++) begin
        walkers.push_back(bank_peer(1 - round % 2));
        build_list(walkers[i], 12);
      end
      foreach (tags[i]) begin
        tags[i] = random_tag();
        tags[i][1:0] = 2'(i);
      end
      if (round % 2 == 1) begin
        plan_header(peer, random_tag(), 9'($urandom));
      end
      foreach (tags[i]) begin
        plan_grant(peer, tags[i], random_record());
      end
      settle(20);

      // at the tail of the grant list, then in its middle
      for (int step = 0; step < 2; step++) begin
        walk_tags.delete();
        foreach (walkers[i]) begin
          walk_tags.push_back(random_tag());
          plan_header(walkers[i], walk_tags[i], 9'($urandom));
        end
        settle(20);
        occupy_contexts(walkers, walk_tags);
        plan_header(peer, tags[(step == 0) ? 3 : 1], 9'($urandom), .delay(busy_count + 3));
        settle(20);
      end

      // a grant behind the new tail, then takeovers at the head
      plan_grant(peer, tags[1], random_record());
      settle(20);
      plan_header(peer, tags[0], 9'($urandom));
      plan_header(peer, tags[2], 9'($urandom));
      plan_header(peer, tags[1], 9'($urandom));
      settle(20);
      drain_all();
    end
  endtask

  // The partition sends no more notifications than its credits allow.
  task automatic scenario_note_credits();
    int        peer;
    bit [23:0] tag;

    begin_scenario("note credits withheld");
    drain_permille = 0;
    for (int i = 0; i < 6; i++) begin
      peer = 7 * i + 3;
      tag = random_tag();
      plan_header(peer, tag, 9'($urandom));
      plan_grant(peer, tag, random_record());
    end
    plan_op(11, 1'b0, 1'b1);
    wait_cycles(80);
    drain_permille = 0;
    if (merge_fill != NOTE_CREDITS) begin
      fail($sformatf("%0d notifications with credits withheld, expected %0d", merge_fill, NOTE_CREDITS));
    end
    for (int i = 0; i < 8; i++) begin
      drain_permille = 1000;
      @(negedge clk);
      drain_permille = 0;
      wait_cycles(12);
    end
    settle(20);
    drain_all();
  endtask

  // Header-last matches stream through every walk context while the note
  // credits come back slowly, and a fetch of a peer in the other bank is
  // sent in the middle. The notification sources are served in turn, so the
  // fetch reply leaves behind at most one notification of each context.
  task automatic scenario_note_turns();
    int        fetch_peer;
    int        ahead;
    bit        taken;
    longint    start;
    bit [23:0] tag;
    bit [23:0] tags[PEERS];

    begin_scenario("notification turns");
    fetch_peer = bank_peer(1);
    tag = random_tag();
    plan_header(fetch_peer, tag, 9'($urandom));
    plan_grant(fetch_peer, tag, random_record());
    for (int p = 0; p < PEERS; p += 2) begin
      tags[p] = random_tag();
      plan_grant(p, tags[p], random_record());
    end
    settle(20);

    drain_permille = 80;
    for (int p = 0; p < PEERS; p += 2) begin
      plan_header(p, tags[p], 9'($urandom));
    end
    wait_cycles(60);
    plan_op(fetch_peer, 1'b0, 1'b1);
    ahead = 0;
    taken = 1'b0;
    start = cycle;
    forever begin
      @(negedge clk);
      if (taken && note_valid && note_fetch) begin
        break;
      end
      if (taken && note_valid) begin
        ahead++;
      end
      if (op_credit) begin
        taken = 1'b1;
      end
      if (cycle - start > STALL_LIMIT) begin
        fail("fetch among streaming matches got no reply");
        break;
      end
    end
    if (ahead > WALK_CONTEXTS) begin
      fail($sformatf("fetch reply left behind %0d notifications, at most %0d expected", ahead, WALK_CONTEXTS));
    end
    settle(20);

    plan_op(fetch_peer, 1'b1, 1'b0);
    for (int p = 0; p < PEERS; p += 2) begin
      plan_op(p, 1'b1, 1'b0);
    end
    settle(20);
  endtask

  // Three walk contexts wait for a bank that a long walk holds, and a header
  // and a grant of other peers then arrive together for the last context.
  // The two queues take the last context in turn. A cycle in which both are
  // taken into two idle contexts lies between the two contests and must not
  // pass the turn on.
  task automatic scenario_dispatch_turns();
    int        walker;
    int        peer;
    int        peers[$];
    bit [23:0] tags[6];
    bit        header_first[2];
    string     winner;

    begin_scenario("dispatch turns");
    walker = bank_peer(1);
    build_list(walker, 24);
    for (int round = 0; round < 2; round++) begin
      peers.delete();
      while (peers.size() < 4) begin
        peer = bank_peer(1);
        if (peer != walker && !(peer inside {peers})) begin
          peers.push_back(peer);
        end
      end
      foreach (tags[i]) begin
        tags[i] = random_tag();
      end
      plan_header(peers[1], tags[1], 9'($urandom));
      plan_header(peers[3], tags[3], 9'($urandom));
      settle(20);

      // the walk, a header and a grant that wait behind it, then the contest
      plan_grant(walker, tags[4], random_record());
      plan_header(peers[0], tags[0], 9'($urandom), .delay(2));
      plan_grant(peers[1], tags[1], random_record(), .delay(4));
      plan_header(peers[2], tags[2], 9'($urandom), .delay(6));
      plan_grant(peers[3], tags[3], random_record(), .delay(6));
      while (hdr_plan.size() != 0 || grant_plan.size() != 0) begin
        @(negedge clk);
      end
      wait_cycles(6);
      if ((hdr_credits == REQ_CREDITS) == (grant_credits == REQ_CREDITS)) begin
        fail("header and grant did not contend for the last walk context");
      end
      header_first[round] = hdr_credits == REQ_CREDITS;
      settle(20);

      // a header and a grant taken in one cycle
      if (round == 0) begin
        peer = bank_peer(0);
        plan_header(peer, tags[5], 9'($urandom));
        settle(20);
        plan_header(peer ^ 2, random_tag(), 9'($urandom));
        plan_grant(peer, tags[5], random_record());
        settle(20);
      end
    end
    if (header_first[0] == header_first[1]) begin
      winner = header_first[0] ? "header" : "grant";
      fail({"the ", winner, " queue took the last walk context twice in a row"});
    end
    drain_all();
  endtask

  // A bank filled to its last entry: grants that miss are dropped, a header
  // that hits a listed grant still matches, a grant that parks on a busy peer
  // matches without a free entry, and a header that misses parks until a
  // retire of its own peer frees an entry.
  task automatic scenario_full_bank(int bank);
    int        head_peer;
    int        listed_peer;
    int        deep_peer;
    int        peer;
    int        probes;
    bit [23:0] head_tag;
    bit [23:0] listed_tag;
    bit [23:0] park_tag;
    bit [23:0] deep_tags[2];
    int        walkers[$];
    bit [23:0] walk_tags[$];
    int        busy_walkers[$];
    int        probe_peers[$];
    bit [23:0] probe_tags[$];

    begin_scenario($sformatf("bank %0d full", bank));
    apply_reset(3, 1'b0);
    orphan_limit = BANK_ENTRIES;
    head_peer = bank_peer(bank);
    do begin
      listed_peer = bank_peer(bank);
    end while (listed_peer == head_peer);
    do begin
      deep_peer = bank_peer(bank);
    end while (deep_peer == head_peer || deep_peer == listed_peer);
    head_tag = random_tag();
    listed_tag = random_tag();
    deep_tags[0] = random_tag();
    deep_tags[1] = random_tag();

    // walks in the other bank, listed grants there for latency probes, and a
    // long list in this bank
    while (walkers.size() < 3) begin
      peer = bank_peer(1 - bank);
      if (!(peer inside {walkers})) begin
        walkers.push_back(peer);
        build_list(peer, 16);
      end
    end
    for (int i = 0; i < 32; i++) begin
      do begin
        peer = bank_peer(1 - bank);
      end while (peer == walkers[0] || peer == walkers[1] || peer == walkers[2]);
      probe_peers.push_back(peer);
      probe_tags.push_back(random_tag());
      plan_grant(peer, probe_tags[i], random_record());
    end
    build_list(deep_peer, 20);
    plan_header(deep_peer, deep_tags[0], 9'($urandom));
    plan_header(deep_peer, deep_tags[1], 9'($urandom));
    plan_header(head_peer, head_tag, 9'($urandom));
    plan_grant(head_peer, head_tag, random_record());
    plan_grant(listed_peer, listed_tag, random_record());
    settle(20);

    // fill with orphans on the other peers
    while (entries[bank] + int'(grant_plan.size()) < BANK_ENTRIES) begin
      do begin
        peer = bank_peer(bank);
      end while (peer == head_peer || peer == listed_peer || peer == deep_peer);
      plan_grant(peer, {ORPHAN_MARK, 20'($urandom)}, random_record(), .orphan(1'b1));
    end
    settle(300);
    if (entries[bank] != BANK_ENTRIES) begin
      fail($sformatf("bank %0d filled to %0d entries", bank, entries[bank]));
    end

    // Grants that miss. The first walks a list and the second finds an empty
    // one, so both ask to drop in the same cycle.
    plan_grant(head_peer, random_tag(), random_record(), .forced(1'b1), .dropped(1'b1));
    for (int i = 0; i < 3; i++) begin
      plan_grant(bank_peer(bank), {ORPHAN_MARK, 20'($urandom)}, random_record(), .orphan(1'b1), .forced(1'b1),
                 .dropped(1'b1));
    end
    settle(40);

    // header last in a full bank
    plan_header(listed_peer, listed_tag, 9'($urandom), .forced(1'b1), .probe(1'b1));
    settle(20);

    // the second grant of the long list parks behind the first, in the third context
    walk_tags = '{random_tag()};
    plan_header(walkers[0], walk_tags[0], 9'($urandom));
    settle(20);
    busy_walkers = '{walkers[0], deep_peer};
    walk_tags.push_back(deep_tags[0]);
    occupy_contexts(busy_walkers, walk_tags);
    plan_grant(deep_peer, deep_tags[1], random_record());
    settle(100);

    // A header that misses waits in each walk context in turn that it may
    // take, with its grant right behind it. While it waits it takes no port,
    // its grant walks the header list without it and is dropped, and the
    // retire of its own peer frees an entry for it. A second grant then
    // matches it.
    probes = 0;
    for (int busy_count = 0; busy_count < 4; busy_count++) begin
      busy_walkers.delete();
      walk_tags.delete();
      for (int i = 0; i < busy_count; i++) begin
        busy_walkers.push_back(walkers[i]);
        walk_tags.push_back(random_tag());
        plan_header(walkers[i], walk_tags[i], 9'($urandom));
      end
      settle(20);
      occupy_contexts(busy_walkers, walk_tags);
      park_tag = random_tag();
      plan_header(head_peer, park_tag, 9'($urandom), .forced(1'b1), .delay(busy_count + 3));
      plan_grant(head_peer, park_tag, random_record(), .orphan(1'b1), .forced(1'b1), .dropped(1'b1),
                 .delay(2 * busy_count + 4));
      wait_cycles(busy_count + 8);
      while (walks_open(busy_walkers)) begin
        @(negedge clk);
      end
      wait_cycles(20);
      if (hdr_credits != REQ_CREDITS) begin
        fail("header into a full bank was not taken from its queue");
      end
      if (drops_due != 0) begin
        fail("grant behind a header waiting in a full bank was not dropped");
      end
      for (int i = 0; i < 8; i++) begin
        probe_header(probe_peers[probes], probe_tags[probes]);
        probes++;
        wait_cycles(i);
      end
      plan_op(head_peer, 1'b1, 1'b0);
      settle(30);
      plan_grant(head_peer, park_tag, random_record());
      settle(30);
    end
    plan_op(head_peer, 1'b1, 1'b1);
    plan_op(listed_peer, 1'b1, 1'b0);
    settle(30);
    orphan_limit = 24;
    apply_reset(2, 1'b0);
  endtask

  // Two headers of one peer in a full bank. The first walks a long grant list
  // and yields, the second has parked behind it on the busy peer, and an
  // entry of another peer frees while the second walks. The first header must
  // still join the list first.
  task automatic scenario_yield_order(int bank);
    int        peer;
    int        first_other;
    int        second_other;
    int        filler;
    bit [23:0] tags[2];

    begin_scenario($sformatf("yield order in bank %0d", bank));
    apply_reset(3, 1'b0);
    orphan_limit = BANK_ENTRIES;
    peer = bank_peer(bank);
    do begin
      first_other = bank_peer(bank);
    end while (first_other == peer);
    do begin
      second_other = bank_peer(bank);
    end while (second_other == peer || second_other == first_other);
    tags[0] = random_tag();
    tags[1] = random_tag();
    for (int i = 0; i < 2; i++) begin
      plan_header((i == 0) ? first_other : second_other, tags[i], 9'($urandom));
      plan_grant((i == 0) ? first_other : second_other, tags[i], random_record());
    end
    for (int i = 0; i < 40; i++) begin
      plan_grant(peer, {ORPHAN_MARK, 20'($urandom)}, random_record(), .orphan(1'b1));
    end
    settle(100);
    while (entries[bank] + int'(grant_plan.size()) < BANK_ENTRIES) begin
      do begin
        filler = bank_peer(bank);
      end while (filler == peer || filler == first_other || filler == second_other);
      plan_grant(filler, {ORPHAN_MARK, 20'($urandom)}, random_record(), .orphan(1'b1));
    end
    settle(300);

    tags[0] = random_tag();
    tags[1] = random_tag();
    plan_header(peer, tags[0], 9'($urandom), .forced(1'b1));
    plan_header(peer, tags[1], 9'($urandom), .forced(1'b1), .delay(1));
    wait_cycles(55);
    plan_op(first_other, 1'b1, 1'b0);
    wait_cycles(100);
    plan_op(second_other, 1'b1, 1'b0);
    settle(100);
    plan_grant(peer, tags[0], random_record());
    plan_grant(peer, tags[1], random_record());
    settle(40);
    plan_op(peer, 1'b1, 1'b1);
    settle(40);
    plan_op(peer, 1'b1, 1'b0);
    settle(40);
    orphan_limit = 24;
  endtask

  // Waits until the planned grants are sent and the notifications of the
  // given peers are seen.
  task automatic await_notes(int peers[$], string what);
    longint start;

    start = cycle;
    while (grant_plan.size() != 0 || walks_open(peers)) begin
      @(negedge clk);
      if (cycle - start > STALL_LIMIT) begin
        fail(what);
        return;
      end
    end
  endtask

  // Waits until every sent retire has given its post_done and the waiting
  // headers have had time to take the freed entries.
  task automatic await_retires();
    longint start;

    start = cycle;
    while (posts_due != 0 || op_plan.size() != 0) begin
      @(negedge clk);
      if (cycle - start > STALL_LIMIT) begin
        fail("retire in a full bank gave no post_done");
        return;
      end
    end
    wait_cycles(40);
  endtask

  // Fills the rest of a bank with orphan grants of one peer, up to the given
  // number of free entries.
  task automatic fill_bank(int bank, int filler, int left = 0);
    while (entries[bank] + int'(grant_plan.size()) < BANK_ENTRIES - left) begin
      plan_grant(filler, {ORPHAN_MARK, 20'($urandom)}, random_record(), .orphan(1'b1));
    end
    settle(300);
    if (entries[bank] != BANK_ENTRIES - left) begin
      fail($sformatf("bank %0d filled to %0d entries", bank, entries[bank]));
    end
  endtask

  // A bank filled by orphan grants of one peer and one listed header of
  // another. A header of that peer misses and waits, a later header of the
  // peer queues behind it, and the grant of the listed header comes last.
  // The grant must still match, and its retire frees the entry for the
  // waiting header.
  task automatic scenario_drain_one(int bank);
    int        peer;
    int        filler;
    bit [23:0] tags[3];

    begin_scenario($sformatf("full bank %0d drained by one peer", bank));
    apply_reset(3, 1'b0);
    orphan_limit = BANK_ENTRIES;
    peer = bank_peer(bank);
    do begin
      filler = bank_peer(bank);
    end while (filler == peer);
    foreach (tags[i]) begin
      tags[i] = random_tag();
    end
    plan_header(peer, tags[0], 9'($urandom));
    settle(20);
    fill_bank(bank, filler);

    plan_header(peer, tags[1], 9'($urandom), .forced(1'b1));
    plan_header(peer, tags[2], 9'($urandom), .forced(1'b1), .delay(1));
    plan_grant(peer, tags[0], random_record(), .delay(2));
    await_notes('{peer}, "grant of a listed header did not match behind a header waiting for an entry");

    // each retire frees the entry of the next waiting header
    for (int i = 1; i < 3; i++) begin
      plan_op(peer, 1'b1, 1'b0);
      await_retires();
      plan_grant(peer, tags[i], random_record());
      await_notes('{peer}, "header that waited for an entry was not listed after the retire");
    end
    plan_op(peer, 1'b1, 1'b0);
    settle(40);
    orphan_limit = 24;
    apply_reset(2, 1'b0);
  endtask

  // Four peers of a full bank each have a listed header and a header that
  // misses and waits. The grants of the listed headers come behind them and
  // must find a walk context. The freed entries then go to the waiting
  // headers oldest first, whatever context they wait in.
  task automatic scenario_drain_four(int bank);
    int        owners[$];
    int        filler;
    int        peer;
    bit [23:0] listed_tags[4];
    bit [23:0] wait_tags[4];
    int        order[4] = '{0, 3, 1, 2};   // peers whose listed header is retired, in turn

    begin_scenario($sformatf("full bank %0d drained by four peers", bank));
    apply_reset(3, 1'b0);
    orphan_limit = BANK_ENTRIES;
    while (owners.size() < 4) begin
      peer = bank_peer(bank);
      if (!(peer inside {owners})) begin
        owners.push_back(peer);
      end
    end
    do begin
      filler = bank_peer(bank);
    end while (filler inside {owners});
    for (int i = 0; i < 4; i++) begin
      listed_tags[i] = random_tag();
      wait_tags[i] = random_tag();
      plan_header(owners[i], listed_tags[i], 9'($urandom));
    end
    settle(20);
    fill_bank(bank, filler);

    for (int i = 0; i < 4; i++) begin
      plan_header(owners[i], wait_tags[i], 9'($urandom), .forced(1'b1), .delay(i));
    end
    wait_cycles(30);
    for (int i = 0; i < 4; i++) begin
      plan_grant(owners[i], listed_tags[i], random_record());
    end
    await_notes(owners, "grants of listed headers found no walk context behind headers waiting for an entry");

    // The first retire lets the fourth header into a context, where it waits
    // as the youngest. The retire of its own peer must then free the entry
    // for the second header, the oldest one still waiting.
    foreach (order[i]) begin
      plan_op(owners[order[i]], 1'b1, 1'b0);
      await_retires();
      plan_grant(owners[i], wait_tags[i], random_record());
      await_notes(owners, $sformatf("waiting header %0d did not take the entry freed by retire %0d", i, i));
    end
    foreach (owners[i]) begin
      plan_op(owners[i], 1'b1, 1'b0);
    end
    settle(40);
    orphan_limit = 24;
    apply_reset(2, 1'b0);
  endtask

  // A header of one peer waits in a full bank, a later header of that peer
  // holds the header queue head, a header of a second peer queues behind it,
  // and the grant of the second peer's listed header arrives after that
  // header. The grant must pass the queued header, since its retire frees the
  // entry that the waiting header needs.
  task automatic scenario_cross_peer(int bank);
    int        peer;
    int        other;
    int        filler;
    bit [23:0] tags[4];

    begin_scenario($sformatf("cross peer in bank %0d", bank));
    apply_reset(3, 1'b0);
    orphan_limit = BANK_ENTRIES;
    peer = bank_peer(bank);
    do begin
      other = bank_peer(bank);
    end while (other == peer);
    do begin
      filler = bank_peer(bank);
    end while (filler == peer || filler == other);
    foreach (tags[i]) begin
      tags[i] = random_tag();
    end
    plan_header(other, tags[0], 9'($urandom));
    settle(20);
    fill_bank(bank, filler);

    plan_header(peer, tags[1], 9'($urandom), .forced(1'b1));
    plan_header(peer, tags[2], 9'($urandom), .forced(1'b1), .delay(1));
    plan_header(other, tags[3], 9'($urandom), .forced(1'b1), .delay(2));
    plan_grant(other, tags[0], random_record(), .delay(40));
    await_notes('{other}, "grant of another peer's listed header did not match behind the held header queue");

    // drain: each retire frees the entry that the next waiting header takes
    plan_op(other, 1'b1, 1'b0);
    wait_cycles(100);
    plan_grant(peer, tags[1], random_record());
    wait_cycles(100);
    plan_op(peer, 1'b1, 1'b0);
    wait_cycles(100);
    plan_grant(peer, tags[2], random_record());
    wait_cycles(100);
    plan_op(peer, 1'b1, 1'b0);
    wait_cycles(100);
    plan_grant(other, tags[3], random_record());
    settle(40);
    plan_op(other, 1'b1, 1'b0);
    settle(40);
    orphan_limit = 24;
  endtask

  // Two headers wait for an entry in a full bank, the older one in a higher
  // walk context than the younger. The older one went in while the bank
  // still had one free entry, which the append of a grant that missed took
  // first. Walks in the other bank hold the contexts below, and the younger
  // header takes one of them. A retire of a third peer then frees one entry,
  // which must go to the older header, so that its grant matches. The older
  // header waits in each context above the first in turn.
  task automatic scenario_wait_age(int bank);
    int        older;
    int        younger;
    int        donor;
    int        lister;
    int        filler;
    int        peer;
    int        walkers[$];
    bit [23:0] walk_tags[$];
    bit [23:0] older_tag;
    bit [23:0] younger_tag;
    bit [23:0] donor_tag;

    for (int place = 1; place < WALK_CONTEXTS; place++) begin
      begin_scenario($sformatf("waiting age in bank %0d, context %0d", bank, place));
      apply_reset(3, 1'b0);
      orphan_limit = BANK_ENTRIES;
      older = bank_peer(bank);
      do begin
        younger = bank_peer(bank);
      end while (younger == older);
      do begin
        donor = bank_peer(bank);
      end while (donor inside {older, younger});
      do begin
        lister = bank_peer(bank);
      end while (lister inside {older, younger, donor});
      do begin
        filler = bank_peer(bank);
      end while (filler inside {older, younger, donor, lister});
      older_tag = random_tag();
      younger_tag = random_tag();
      donor_tag = random_tag();
      walkers.delete();
      walk_tags.delete();

      // an entry to retire and lists to walk, then all but one entry taken
      plan_header(donor, donor_tag, 9'($urandom));
      plan_grant(donor, donor_tag, random_record());
      build_list(lister, 12);
      while (walkers.size() < place - 1) begin
        peer = bank_peer(1 - bank);
        if (!(peer inside {walkers})) begin
          walkers.push_back(peer);
          build_list(peer, 40);
        end
      end
      fill_bank(bank, filler, 1);
      foreach (walkers[i]) begin
        walk_tags.push_back(random_tag());
        plan_header(walkers[i], walk_tags[i], 9'($urandom));
      end
      settle(20);

      // the older header takes the context above the walks
      occupy_contexts(walkers, walk_tags);
      plan_grant(lister, random_tag(), random_record());
      plan_header(older, older_tag, 9'($urandom), .forced(1'b1), .delay(place + 2));
      wait_cycles(24);
      plan_header(younger, younger_tag, 9'($urandom), .forced(1'b1));
      wait_cycles(10);
      while (walks_open(walkers)) begin
        @(negedge clk);
      end
      wait_cycles(20);
      if (hdr_credits != REQ_CREDITS) begin
        fail("headers into a full bank were not taken from their queue");
      end

      // one entry freed by another peer
      plan_op(donor, 1'b1, 1'b0);
      await_retires();
      plan_grant(older, older_tag, random_record());
      await_notes('{older}, "entry freed in a full bank did not go to the oldest waiting header");

      plan_op(older, 1'b1, 1'b0);
      await_retires();
      plan_grant(younger, younger_tag, random_record());
      await_notes('{younger}, "younger waiting header was not listed after the second retire");
      plan_op(younger, 1'b1, 1'b0);
      settle(40);
      orphan_limit = 24;
    end
    apply_reset(2, 1'b0);
  endtask

  // A header waits alone for an entry in a full bank, in each walk context
  // above the first in turn. The first context has walked the list of a peer
  // in the same bank and taken the last entry, and the contexts between hold
  // walks in the other bank. All of them are idle again when a retire of
  // another peer frees one entry, which the waiting header must take.
  task automatic scenario_wait_alone(int bank);
    int        waiter;
    int        donor;
    int        lister;
    int        filler;
    int        peer;
    int        errors_before;
    int        walkers[$];
    bit [23:0] walk_tags[$];
    bit [23:0] wait_tag;
    bit [23:0] donor_tag;

    for (int place = 1; place < WALK_CONTEXTS; place++) begin
      begin_scenario($sformatf("lone waiting header in bank %0d, context %0d", bank, place));
      apply_reset(3, 1'b0);
      orphan_limit = BANK_ENTRIES;
      waiter = bank_peer(bank);
      do begin
        donor = bank_peer(bank);
      end while (donor == waiter);
      do begin
        lister = bank_peer(bank);
      end while (lister inside {waiter, donor});
      do begin
        filler = bank_peer(bank);
      end while (filler inside {waiter, donor, lister});
      wait_tag = random_tag();
      donor_tag = random_tag();
      walkers.delete();
      walk_tags.delete();

      // an entry to retire and lists to walk, then all but one entry taken
      plan_header(donor, donor_tag, 9'($urandom));
      plan_grant(donor, donor_tag, random_record());
      build_list(lister, 12);
      while (walkers.size() < place - 1) begin
        peer = bank_peer(1 - bank);
        if (!(peer inside {walkers})) begin
          walkers.push_back(peer);
          build_list(peer, 40);
        end
      end
      fill_bank(bank, filler, 1);
      foreach (walkers[i]) begin
        walk_tags.push_back(random_tag());
        plan_header(walkers[i], walk_tags[i], 9'($urandom));
      end
      settle(20);

      // the first walk takes the last entry before the header can
      plan_grant(lister, random_tag(), random_record());
      occupy_contexts(walkers, walk_tags);
      plan_header(waiter, wait_tag, 9'($urandom), .forced(1'b1), .delay(place + 2));
      wait_cycles(10);
      while (walks_open(walkers)) begin
        @(negedge clk);
      end
      wait_cycles(20);
      if (hdr_credits != REQ_CREDITS) begin
        fail("header into a full bank was not taken from its queue");
      end

      // A partition that never hands the entry over would leave the bench
      // waiting on an unmatched head, so the case ends at the first error.
      errors_before = errors;
      plan_op(donor, 1'b1, 1'b0);
      await_retires();
      plan_grant(waiter, wait_tag, random_record());
      await_notes('{waiter}, "entry freed in a full bank did not go to its one waiting header");
      if (errors == errors_before) begin
        plan_op(waiter, 1'b1, 1'b0);
        settle(40);
      end
      orphan_limit = 24;
    end
    apply_reset(2, 1'b0);
  endtask

  // A header waits for an entry in a full bank. A grant of its peer walks
  // the long header list, a second grant parks behind that walk and a header
  // with the second grant's tag queues right behind it. Retires of two other
  // peers free two entries during the walk, so the waiting header and the
  // parked grant both want to resume when the walk ends. The waiting header
  // goes first and the grant after it, and the queued header must then match
  // the grant. The waiting header sits in the first or the second context,
  // with the peer taken from each half of the peer range.
  task automatic scenario_resume_pair(int bank);
    int        peer;
    int        donors[2];
    int        filler;
    int        walker;
    bit [23:0] listed_tag;
    bit [23:0] wait_tag;
    bit [23:0] late_tag;
    bit [23:0] donor_tag;
    bit [23:0] walk_tag;

    for (int round = 0; round < 4; round++) begin
      begin_scenario($sformatf("waiting header and parked grant in bank %0d, context %0d", bank, round % 2));
      apply_reset(3, 1'b0);
      orphan_limit = BANK_ENTRIES;
      peer = PEERS / 2 * (round / 2) + bank_peer(bank) % (PEERS / 2);
      do begin
        donors[0] = bank_peer(bank);
      end while (donors[0] == peer);
      do begin
        donors[1] = bank_peer(bank);
      end while (donors[1] inside {peer, donors[0]});
      do begin
        filler = bank_peer(bank);
      end while (filler inside {peer, donors[0], donors[1]});
      walker = bank_peer(1 - bank);
      listed_tag = random_tag();
      wait_tag = random_tag();
      late_tag = random_tag();
      donor_tag = random_tag();
      walk_tag = random_tag();
      build_list(peer, 16);
      plan_header(peer, listed_tag, 9'($urandom));
      foreach (donors[i]) begin
        plan_header(donors[i], donor_tag, 9'($urandom));
        plan_grant(donors[i], donor_tag, random_record());
      end
      if (round % 2 == 1) begin
        build_list(walker, 16);
        plan_header(walker, walk_tag, 9'($urandom));
      end
      settle(20);
      fill_bank(bank, filler);

      // a walk in the other bank moves the header to the second context
      if (round % 2 == 1) begin
        plan_grant(walker, walk_tag, random_record());
      end
      plan_header(peer, wait_tag, 9'($urandom), .forced(1'b1), .delay(3 * (round % 2)));
      wait_cycles(10);
      while (walks_open('{walker})) begin
        @(negedge clk);
      end
      wait_cycles(10);
      plan_grant(peer, listed_tag, random_record());
      plan_grant(peer, late_tag, random_record(), .forced(1'b1));
      plan_header(peer, late_tag, 9'($urandom), .delay(1));
      wait_cycles(8);
      plan_op(donors[0], 1'b1, 1'b0);
      plan_op(donors[1], 1'b1, 1'b0);
      await_notes('{peer}, "header behind a parked grant did not match it");
      plan_grant(peer, wait_tag, random_record());
      await_notes('{peer}, "header that waited beside a parked grant was not listed");
      settle(40);
      orphan_limit = 24;
    end
    apply_reset(2, 1'b0);
  endtask

  // Headers and grants of one peer keep their arrival order only with equal
  // tags, and at most one search of a peer starts a cycle. The credit pulses
  // show when the partition took each request.
  task automatic scenario_tag_order(int bank);
    int        peer;
    int        stall;                 // peer of the other bank with a long walk
    bit [23:0] tags[8];
    int        grants_before;
    bit        passed;
    bit        walk_due;
    bit [63:0] walk_record;
    bit [23:0] stall_tag;
    bit [23:0] queued_tag;
    longint    start;

    begin_scenario($sformatf("tag order in bank %0d", bank));
    peer = bank_peer(bank);
    stall = bank_peer(1 - bank);
    foreach (tags[i]) begin
      tags[i] = random_tag();
    end

    // a header and a grant with other tags in one cycle are taken together,
    // and the grant parks until the header has finished
    plan_header(peer, tags[0], 9'($urandom));
    settle(20);
    plan_header(peer, tags[1], 9'($urandom));
    plan_grant(peer, tags[0], random_record());
    settle(20);
    if (hdr_credit_cycle != grant_credit_cycle) begin
      fail("a header and a grant of one peer with other tags were not taken in one cycle");
    end

    // with equal tags the header goes first and the grant matches it
    plan_header(peer, tags[2], 9'($urandom));
    plan_grant(peer, tags[2], random_record());
    settle(20);
    if (grant_credit_cycle <= hdr_credit_cycle) begin
      fail("a grant was taken no later than the header of its peer with its tag");
    end

    // a grant passes a queued header of its peer with another tag, which
    // waits behind a header parked on a long walk of a peer in the other bank
    build_list(stall, 24);
    plan_header(stall, tags[3], 9'($urandom));
    plan_header(peer, tags[4], 9'($urandom));
    settle(20);
    plan_grant(stall, tags[3], random_record());
    plan_header(stall, random_tag(), 9'($urandom), .delay(2));
    plan_header(stall, random_tag(), 9'($urandom), .delay(3));
    plan_header(peer, tags[5], 9'($urandom), .delay(4));
    plan_grant(peer, tags[4], random_record(), .delay(6));
    start = cycle;
    passed = 1'b0;
    while (grant_plan.size() != 0 || match_notes[peer].size() != 0) begin
      @(negedge clk);
      if (cycle - start > STALL_LIMIT) begin
        fail("grant behind a header of its peer with another tag got no notification");
        break;
      end
    end
    passed = walks_open('{stall});
    if (!passed) begin
      fail("a grant waited behind a queued header of its peer with another tag");
    end
    settle(40);

    // a header and a grant of one peer with other tags park together behind a
    // long walk of that peer, and a grant with the parked header's tag waits
    build_list(peer, 20);
    plan_header(peer, tags[6], 9'($urandom));
    settle(20);
    grants_before = grant_credit_seen;
    walk_record = random_record();
    plan_grant(peer, tags[6], walk_record);
    plan_header(peer, tags[7], 9'($urandom), .delay(2));
    plan_grant(peer, random_tag(), random_record(), .delay(3));
    plan_grant(peer, tags[7], random_record(), .delay(4));
    start = cycle;
    do begin
      @(negedge clk);
      walk_due = 1'b0;
      foreach (match_notes[peer][i]) begin
        if (match_notes[peer][i].record == walk_record) begin
          walk_due = 1'b1;
        end
      end
    end while ((walk_due || grant_plan.size() != 0) && cycle - start < STALL_LIMIT);
    if (grant_credit_seen - grants_before != 2) begin
      fail($sformatf("%0d of the grants behind a walk of their peer were taken during the walk, 2 expected",
                     grant_credit_seen - grants_before));
    end
    await_notes('{peer}, "grant with the tag of a parked header got no notification");
    settle(40);

    // A grant with the tag of a queued header of its peer waits for that
    // header, at every place of the header queue behind headers held by a
    // parked header of a peer in the other bank. The header queue is filled
    // beyond the bench's usual credits for this. Both orders give the same
    // match, so only the credit pulses show which one was taken first.
    hdr_credit_limit = REQ_DEPTH;
    hdr_credits = REQ_DEPTH;
    for (int place = 1; place < REQ_DEPTH; place++) begin
      stall_tag = random_tag();
      queued_tag = random_tag();
      plan_header(stall, stall_tag, 9'($urandom));
      settle(20);
      plan_grant(stall, stall_tag, random_record());
      for (int i = 0; i <= place; i++) begin
        plan_header(stall, random_tag(), 9'($urandom), .delay(2 + i));
      end
      plan_header(peer, queued_tag, 9'($urandom), .delay(place + 3));
      plan_grant(peer, queued_tag, random_record(), .delay(place + 5));
      await_notes('{peer, stall}, "grant with the tag of a queued header of its peer got no notification");
      if (grant_credit_cycle <= hdr_credit_cycle) begin
        fail($sformatf("a grant was taken ahead of a queued header of its peer with its tag, place %0d", place));
      end
      settle(40);
    end
    hdr_credit_limit = REQ_CREDITS;
    hdr_credits = REQ_CREDITS;
    settle(40);
    drain_all();
  endtask

  // Random traffic over all peers, with the note credit return rate varied.
  task automatic scenario_mixed(int rounds, int length);
    int rates[4] = '{1000, 600, 200, 40};

    begin_scenario("mixed traffic");
    traffic_defaults();

    // every grant list starts with an orphan, so that each later grant is
    // linked behind a tail and each takeover is behind the head
    orphan_limit = 40;
    seed_orphans();
    settle(40);
    gen_on = 1'b1;
    for (int round = 0; round < rounds; round++) begin
      set_tags($urandom_range(8, 1));
      hdr_permille = $urandom_range(900, 300);
      grant_permille = $urandom_range(900, 300);
      early_permille = $urandom_range(400, 0);
      orphan_permille = $urandom_range(8, 0);
      op_permille = $urandom_range(800, 200);
      grant_delay_max = $urandom_range(200, 0);
      for (int step = 0; step < length / 100; step++) begin
        drain_permille = draw(100) ? 0 : rates[$urandom_range(3, 0)];
        wait_cycles(100);
      end
    end
    drain_all();
  endtask

  // Few peers, often in one bank, so that searches wait on busy peers, park
  // in walk contexts and race the retires of their own peer.
  task automatic scenario_contention(int rounds, int length);
    begin_scenario("contention");
    traffic_defaults();
    for (int round = 0; round < rounds; round++) begin
      pick_peers($urandom_range(6, 1), draw(500) ? $urandom_range(1, 0) : -1);
      set_tags($urandom_range(3, 1));
      hdr_permille = $urandom_range(1000, 500);
      grant_permille = $urandom_range(1000, 500);
      early_permille = $urandom_range(500, 100);
      orphan_permille = draw(300) ? 20 : 0;
      op_permille = $urandom_range(1000, 400);
      fetch_permille = $urandom_range(700, 100);
      lone_fetch_permille = $urandom_range(150, 0);
      empty_op_permille = $urandom_range(60, 0);
      grant_delay_max = $urandom_range(30, 0);
      early_delay_max = $urandom_range(20, 1);
      gen_on = 1'b1;
      for (int step = 0; step < length / 50; step++) begin
        drain_permille = draw(150) ? 0 : $urandom_range(1000, 100);
        wait_cycles(50);
      end
      drain_all();
      if (round % 6 == 5) begin
        apply_reset($urandom_range(3, 1), 1'b0);
      end
    end
  endtask

  // One bank driven past its last entry. Headers park and resume as retires
  // free entries, and at checkpoints the quiet bank is filled to the last
  // entry and grants that miss are dropped.
  task automatic scenario_full_traffic(int rounds, int length);
    int bank;

    begin_scenario("full bank traffic");
    for (int round = 0; round < rounds; round++) begin
      bank = round % 2;
      traffic_defaults();
      apply_reset(2, 1'b0);

      // a few orphans first, while the bank is counted exactly
      orphan_limit = BANK_ENTRIES;
      pick_peers(32, bank);
      for (int i = $urandom_range(12, 0); i > 0; i--) begin
        plan_grant(bank_peer(bank), {ORPHAN_MARK, 20'($urandom)}, random_record(), .orphan(1'b1));
      end
      settle(40);

      pick_peers($urandom_range(32, 4), bank);
      set_tags($urandom_range(6, 1));
      overflow[bank] = 1'b1;
      early_permille = 0;
      orphan_permille = 0;
      empty_op_permille = 0;
      hdr_permille = 800;
      grant_permille = 300;
      grant_delay_min = 100;
      grant_delay_max = 700;
      op_permille = $urandom_range(600, 200);
      gen_on = 1'b1;
      for (int step = 0; step < length / 100; step++) begin
        drain_permille = draw(100) ? 0 : $urandom_range(1000, 200);
        wait_cycles(100);
      end
      checkpoint(bank);
      grant_delay_min = 0;
      grant_delay_max = 100;
      for (int step = 0; step < length / 200; step++) begin
        drain_permille = $urandom_range(1000, 200);
        wait_cycles(100);
      end
      drain_all();
      overflow[bank] = 1'b0;
    end
  endtask

  task automatic checkpoint(int bank);
    longint start;

    // headers stop and retires continue until the bank holds all its headers
    hdr_permille = 0;
    grant_permille = 1000;
    grant_any_time = 1'b1;
    op_permille = 1000;
    drain_permille = 1000;
    start = cycle;
    while (entries[bank] > BANK_ENTRIES - 8 && cycle - start < SETTLE_LIMIT) begin
      @(negedge clk);
    end
    grant_permille = 0;
    grant_any_time = 1'b0;
    retire_on = 1'b0;
    settle(300);

    // fill to the last entry, then miss
    overflow[bank] = 1'b0;
    while (entries[bank] + int'(grant_plan.size()) < BANK_ENTRIES) begin
      plan_grant(gen_peers[$urandom_range(gen_peers.size() - 1, 0)], {ORPHAN_MARK, 20'($urandom)}, random_record(),
                 .orphan(1'b1));
    end
    settle(300);
    for (int i = $urandom_range(3, 1); i > 0; i--) begin
      plan_grant(gen_peers[$urandom_range(gen_peers.size() - 1, 0)], {ORPHAN_MARK, 20'($urandom)}, random_record(),
                 .orphan(1'b1), .forced(1'b1), .dropped(1'b1));
    end
    settle(40);
    overflow[bank] = 1'b1;
    retire_on = 1'b1;
    hdr_permille = 800;
    grant_permille = 500;
    op_permille = 500;
  endtask

  // Random traffic with core resets in mid-traffic, each followed by a header
  // in the first cycle after it.
  task automatic scenario_resets(int count);
    begin_scenario("resets in traffic");
    traffic_defaults();
    for (int i = 0; i < count; i++) begin
      pick_peers($urandom_range(64, 2), -1);
      set_tags($urandom_range(6, 1));
      hdr_permille = $urandom_range(1000, 300);
      grant_permille = $urandom_range(1000, 300);
      early_permille = $urandom_range(300, 0);
      orphan_permille = $urandom_range(10, 0);
      op_permille = $urandom_range(900, 200);
      drain_permille = $urandom_range(1000, 0);
      gen_on = 1'b1;
      wait_cycles($urandom_range(2500, 30));
      apply_reset($urandom_range(20, 1), 1'b1);
    end
    drain_all();
  endtask

  // EAGER POSTS
  task automatic await_fetches();
    longint start;

    start = cycle;
    while (fetch_notes.size() != 0 || op_plan.size() != 0) begin
      @(negedge clk);
      if (cycle - start > STALL_LIMIT) begin
        fail("fetch in a full bank got no reply");
        return;
      end
    end
  endtask

  // Eager posts between rendezvous headers of one peer. No grant matches an
  // eager post, not even one whose tag is the post's low length bits, and a
  // fetch returns the eager post's word while it heads the list.
  task automatic scenario_eager_lists(int bank);
    int        peer;
    bit [31:0] lengths[2];
    bit [23:0] tags[2];
    bit [23:0] shared;

    begin_scenario($sformatf("eager posts among headers in bank %0d", bank));
    peer = bank_peer(bank);
    foreach (lengths[i]) begin
      lengths[i] = $urandom;
      tags[i] = random_tag();
    end

    // first on an empty list, then behind a rendezvous header
    plan_eager(peer, lengths[0], 9'($urandom));
    plan_header(peer, tags[0], 9'($urandom));
    plan_eager(peer, lengths[1], 9'($urandom));
    plan_header(peer, tags[1], 9'($urandom));

    // The first grant finds no open header with the first length's low bits
    // and is listed. The others walk past the eager posts.
    plan_grant(peer, lengths[0][23:0], random_record());
    plan_grant(peer, tags[1], random_record());
    plan_grant(peer, tags[0], random_record());
    settle(20);

    // eager and rendezvous heads in turn
    plan_op(peer, 1'b0, 1'b1);
    plan_op(peer, 1'b1, 1'b1);
    plan_op(peer, 1'b1, 1'b1);
    plan_op(peer, 1'b1, 1'b1);
    plan_op(peer, 1'b1, 1'b0);
    settle(20);

    // the listed grant goes to a rendezvous header of its tag
    plan_header(peer, lengths[0][23:0], 9'($urandom));
    settle(20);
    plan_op(peer, 1'b1, 1'b1);
    settle(20);

    // An eager post with the low bits of a shared tag between two open
    // headers of that tag. Two grants of the tag take the headers, and a
    // third is listed.
    shared = random_tag();
    plan_header(peer, shared, 9'($urandom));
    plan_eager(peer, {8'($urandom), shared}, 9'($urandom));
    plan_header(peer, shared, 9'($urandom));
    settle(20);
    plan_grant(peer, shared, random_record());
    plan_grant(peer, shared, random_record());
    plan_grant(peer, shared, random_record());
    settle(20);
    plan_op(peer, 1'b1, 1'b1);
    plan_op(peer, 1'b1, 1'b1);
    plan_op(peer, 1'b1, 1'b0);
    settle(20);
    plan_header(peer, shared, 9'($urandom));
    settle(20);
    plan_op(peer, 1'b1, 1'b0);
    settle(20);
  endtask

  // An eager post taken into each walk context in turn, behind grants that
  // walk lists of other peers in the other bank or in its own.
  task automatic scenario_eager_contexts();
    int        peer;
    int        bank;
    int        walker_bank;
    int        walker;
    int        walkers[$];
    bit [23:0] walk_tags[$];

    begin_scenario("eager posts in each walk context");
    for (int round = 0; round < 8; round++) begin
      bank = round % 2;
      walker_bank = (round / 4 == 0) ? 1 - bank : bank;
      peer = bank_peer(bank);
      walkers.delete();
      walk_tags.delete();
      while (walkers.size() < round % 4) begin
        walker = bank_peer(walker_bank);
        if (walker != peer && !(walker inside {walkers})) begin
          walkers.push_back(walker);
          build_list(walker, 12);
        end
      end
      foreach (walkers[i]) begin
        walk_tags.push_back(random_tag());
        plan_header(walkers[i], walk_tags[i], 9'($urandom));
      end
      settle(20);
      occupy_contexts(walkers, walk_tags);
      plan_eager(peer, $urandom, 9'($urandom), .delay(round % 4 + 3));
      settle(20);
      plan_op(peer, 1'b0, 1'b1);
      plan_op(peer, 1'b1, 1'b1);
      settle(20);
      drain_all();
    end
  endtask

  // An eager post of a peer whose grant walks a long header list parks in a
  // walk context and resumes. It must be appended without a walk, although
  // the peer's grant list holds a grant with its low length bits.
  task automatic scenario_eager_resume(int bank);
    int        peer;
    bit [23:0] listed_tag;
    bit [23:0] walk_tag;

    begin_scenario($sformatf("eager post resumes in bank %0d", bank));
    peer = bank_peer(bank);
    build_list(peer, 24);
    listed_tag = random_tag();
    walk_tag = random_tag();
    plan_grant(peer, listed_tag, random_record());
    settle(20);
    plan_grant(peer, walk_tag, random_record());
    plan_eager(peer, {8'($urandom), listed_tag}, 9'($urandom), .delay(2));
    settle(60);

    // header last on both listed grants, behind the eager post
    plan_header(peer, listed_tag, 9'($urandom));
    plan_header(peer, walk_tag, 9'($urandom));
    settle(20);
    drain_all();
  endtask

  // A full bank. An eager post waits for an entry like a header that
  // misses, a rendezvous header of its peer waits behind it, and a grant
  // with the eager post's low length bits misses and is dropped. A retire of
  // its own peer frees the entry for the eager post, and one of another peer
  // the entry for the header.
  task automatic scenario_eager_full(int bank);
    int        peer;
    int        other;
    int        filler;
    bit [31:0] length;
    bit [23:0] tags[3];

    begin_scenario($sformatf("eager post in full bank %0d", bank));
    apply_reset(3, 1'b0);
    orphan_limit = BANK_ENTRIES;
    peer = bank_peer(bank);
    do begin
      other = bank_peer(bank);
    end while (other == peer);
    do begin
      filler = bank_peer(bank);
    end while (filler == peer || filler == other);
    foreach (tags[i]) begin
      tags[i] = random_tag();
    end
    length = $urandom;
    plan_header(peer, tags[0], 9'($urandom));
    plan_grant(peer, tags[0], random_record());
    plan_header(other, tags[1], 9'($urandom));
    plan_grant(other, tags[1], random_record());
    settle(20);
    fill_bank(bank, filler);

    plan_eager(peer, length, 9'($urandom), .forced(1'b1));
    plan_header(peer, tags[2], 9'($urandom), .forced(1'b1), .delay(1));
    plan_grant(peer, length[23:0], random_record(), .forced(1'b1), .dropped(1'b1), .delay(4));
    wait_cycles(60);
    if (drops_due != 0) begin
      fail("grant with the low length bits of a waiting eager post was not dropped in a full bank");
    end

    plan_op(peer, 1'b1, 1'b0);
    await_retires();
    await_notes('{peer}, "eager post in a full bank was not listed after the retire of its peer");
    plan_op(peer, 1'b0, 1'b1);
    await_fetches();

    plan_op(other, 1'b1, 1'b0);
    await_retires();
    plan_grant(peer, tags[2], random_record());
    await_notes('{peer}, "header behind an eager post in a full bank was not listed after the retire");
    plan_op(peer, 1'b1, 1'b1);
    plan_op(peer, 1'b1, 1'b0);
    settle(40);
    orphan_limit = 24;
    apply_reset(2, 1'b0);
  endtask

  // Eager posts mixed with rendezvous headers and grants of few peers. Grant
  // tags and the low length bits come from one small pool, and the note
  // credits are held back at times.
  task automatic scenario_eager_traffic(int rounds, int length);
    begin_scenario("eager traffic");
    for (int round = 0; round < rounds; round++) begin
      traffic_defaults();
      pick_peers($urandom_range(8, 1), draw(500) ? $urandom_range(1, 0) : -1);
      set_tags($urandom_range(3, 1));
      eager_permille = $urandom_range(600, 150);
      length_pool_permille = $urandom_range(1000, 300);
      hdr_permille = $urandom_range(1000, 400);
      grant_permille = $urandom_range(1000, 400);
      early_permille = $urandom_range(400, 0);
      orphan_permille = draw(300) ? 10 : 0;
      op_permille = $urandom_range(1000, 300);
      fetch_permille = $urandom_range(700, 100);
      lone_fetch_permille = $urandom_range(150, 0);
      empty_op_permille = $urandom_range(30, 0);
      grant_delay_max = $urandom_range(60, 0);
      early_delay_max = $urandom_range(20, 1);
      gen_on = 1'b1;
      for (int step = 0; step < length / 50; step++) begin
        drain_permille = draw(150) ? 0 : $urandom_range(1000, 100);
        wait_cycles(50);
        if (round % 4 == 1 && step == length / 100) begin
          apply_reset($urandom_range(3, 1), 1'b1);
        end
      end
      drain_all();
    end
  endtask

  // Every retired eager post has given its entry back, so each bank takes
  // orphans up to its last entry and drops the next grant.
  task automatic check_banks_free();
    int fillers[2];

    begin_scenario("bank entries after eager traffic");
    orphan_limit = BANK_ENTRIES;
    for (int bank = 0; bank < 2; bank++) begin
      fillers[bank] = bank_peer(bank);
      fill_bank(bank, fillers[bank]);
    end
    for (int bank = 0; bank < 2; bank++) begin
      plan_grant(fillers[bank], {ORPHAN_MARK, 20'($urandom)}, random_record(), .orphan(1'b1), .forced(1'b1),
                 .dropped(1'b1));
    end
    settle(40);
    orphan_limit = 24;
    apply_reset(2, 1'b0);
  endtask

  // INTERNAL PROBES
  // The netlist keeps no internal names, so the probes are left out when the
  // cell models are compiled (FUNCTIONAL), and the checks that need them are
  // skipped there. The cases below start from reset, so the entries they
  // reach are the same in every build.
`ifdef FUNCTIONAL
  localparam bit PROBES = 1'b0;
`else
  localparam bit PROBES = 1'b1;
`endif

  int     steals[2];
  longint taken_cycle[PEERS];      // last reservation of each peer taken by another
  longint append_cycle[PEERS];     // last change of each header list tail
  longint start_cycle[PEERS];      // last header search of each peer to start

`ifndef FUNCTIONAL
  always @(posedge clk) begin : bank_probe
    int peer;

    if (rst_n === 1'b1) begin
      for (int b = 0; b < 2; b++) begin
        if (dut.steal_take[b]) begin
          steals[b]++;
          taken_cycle[dut.steal_peer[b]] = cycle;
        end
        if (dut.u_peers.update_header_tail_en[b]) begin
          peer = int'(dut.u_peers.update_peer[b]);
          append_cycle[peer] = cycle;
        end
      end
      if (dut.hdr_start) begin
        start_cycle[dut.hdr_lookup_peer] = cycle;
      end
    end
  end
`endif

  function automatic bit [8:0] reservation(int peer);
`ifndef FUNCTIONAL
    return {dut.u_peers.reserve_valid_q[peer], dut.u_peers.reserve_q[peer]};
`else
    return '0;
`endif
  endfunction

  function automatic bit [8:0] first_unmatched(int peer);
`ifndef FUNCTIONAL
    return {dut.u_peers.first_unmatched_valid_q[peer], dut.u_peers.first_unmatched_q[peer]};
`else
    return '0;
`endif
  endfunction

  function automatic bit [7:0] header_head(int peer);
`ifndef FUNCTIONAL
    return dut.u_peers.header_head_q[peer];
`else
    return '0;
`endif
  endfunction

  function automatic bit [7:0] header_tail(int peer);
`ifndef FUNCTIONAL
    return dut.u_peers.header_tail_q[peer];
`else
    return '0;
`endif
  endfunction

  function automatic bit [33:0] tag_word(int bank, bit [7:0] entry);
`ifndef FUNCTIONAL
    return (bank == 0) ? dut.u_bank0.u_tag.u_macro.memory[entry] : dut.u_bank1.u_tag.u_macro.memory[entry];
`else
    return '0;
`endif
  endfunction

  function automatic bit [1:0] spares_ready(int bank);
`ifndef FUNCTIONAL
    return dut.spare_valid[bank];
`else
    return '0;
`endif
  endfunction

  function automatic bit [8:0] cache_line(int bank, bit [7:0] entry);
`ifndef FUNCTIONAL
    bit [7:0]      valid;
    bit [7:0][7:0] line_entry;
    bit [7:0][7:0] line_next;

    valid = (bank == 0) ? dut.u_bank0.line_valid_q : dut.u_bank1.line_valid_q;
    line_entry = (bank == 0) ? dut.u_bank0.line_entry_q : dut.u_bank1.line_entry_q;
    line_next = (bank == 0) ? dut.u_bank0.line_next_q : dut.u_bank1.line_next_q;
    for (int i = 0; i < 8; i++) begin
      if (valid[i] && line_entry[i] == entry) begin
        return {1'b1, line_next[i]};
      end
    end
`endif
    return '0;
  endfunction

  function automatic void reached(bit condition, string what);
    if (PROBES && !condition) begin
      fail({"case not reached: ", what});
    end
  endfunction

  function automatic int peer_of(int bank, int index);
    return 2 * index + bank;
  endfunction

  // BANK CASES
  // A header matched where the walk starts keeps an unflagged tag word. Its
  // retire frees the entry, which then becomes the reservation that the tail
  // of another list links to. A grant with the old tag must stop at the tail.
  task automatic scenario_old_word(int bank);
    int        owner;
    int        peer;
    bit [23:0] old_tag;
    bit [23:0] tags[2];
    bit [7:0]  old_entry;
    bit [33:0] word;

    begin_scenario($sformatf("old word behind the tail in bank %0d", bank));
    apply_reset(3, 1'b0);
    owner = peer_of(bank, 3);
    peer = peer_of(bank, 5);
    old_tag = random_tag();
    foreach (tags[i]) begin
      tags[i] = random_tag();
    end
    plan_header(owner, old_tag, 9'($urandom));
    settle(20);
    old_entry = header_tail(owner);
    plan_grant(owner, old_tag, random_record());
    settle(20);
    plan_op(owner, 1'b1, 1'b0);
    settle(20);

    plan_header(peer, tags[0], 9'($urandom));
    settle(20);
    plan_header(peer, tags[1], 9'($urandom));
    settle(20);
    word = tag_word(bank, old_entry);
    reached(reservation(peer) == {1'b1, old_entry} && tag_word(bank, header_tail(peer)) [31:24] == old_entry
            && word[23:0] == old_tag && !word[32], "reservation holding an unmatched word with the grant's tag");

    // the grant misses and is listed, then a header takes it over
    plan_grant(peer, old_tag, random_record());
    settle(20);
    plan_header(peer, old_tag, 9'($urandom));
    plan_grant(peer, tags[0], random_record());
    plan_grant(peer, tags[1], random_record());
    settle(20);
    plan_op(peer, 1'b1, 1'b1);
    plan_op(peer, 1'b1, 1'b1);
    plan_op(peer, 1'b1, 1'b0);
    settle(40);
  endtask

  // A grant hits the first unmatched entry, which is the tail, so the list
  // has no unmatched entry left. The next header must become the first
  // unmatched entry, or the next grant with the same tag would hit the old
  // entry again, whose tag word carries no matched flag. With stolen set the
  // list's reservation is taken first by an append of another peer in the
  // full bank, so the next header goes on the slow path.
  task automatic scenario_tail_hit(int bank, bit stolen);
    int        owner;
    int        thief;
    int        filler;
    bit [23:0] tags[2];

    if (stolen) begin
      begin_scenario($sformatf("hit at the tail in bank %0d, reservation taken", bank));
    end else begin
      begin_scenario($sformatf("hit at the tail in bank %0d, reservation kept", bank));
    end
    apply_reset(3, 1'b0);
    orphan_limit = BANK_ENTRIES;
    owner = peer_of(bank, 2);
    thief = peer_of(bank, 6);
    filler = peer_of(bank, 9);
    foreach (tags[i]) begin
      tags[i] = random_tag();
    end
    plan_header(owner, tags[0], 9'($urandom));
    settle(20);
    plan_grant(owner, tags[0], random_record());
    settle(20);
    plan_header(owner, tags[1], 9'($urandom));
    settle(20);
    if (stolen) begin
      fill_bank(bank, filler, 1);
      plan_grant(thief, {ORPHAN_MARK, 20'($urandom)}, random_record(), .orphan(1'b1));
      settle(40);
    end
    reached(first_unmatched(owner) == {1'b1, header_tail(owner)} && reservation(owner)[8] == !stolen,
            "first unmatched entry at the tail");

    plan_grant(owner, tags[1], random_record());
    settle(20);
    reached(!first_unmatched(owner)[8], "list without an unmatched entry");
    if (stolen) begin
      plan_op(owner, 1'b1, 1'b0);
      settle(40);
    end
    plan_header(owner, tags[1], 9'($urandom));
    settle(20);
    plan_grant(owner, tags[1], random_record());
    settle(20);
    if (!stolen) begin
      plan_op(owner, 1'b1, 1'b0);
    end
    plan_op(owner, 1'b1, 1'b1);
    plan_op(owner, 1'b1, 1'b0);
    settle(40);
    orphan_limit = 24;
  endtask

  // A hit further on flags the second header, and a hit at the first moves
  // the first unmatched pointer onto it. The second header is then retired
  // while the pointer names it, and its entry goes to another peer's list. A
  // grant of the first peer with that list's tags must not find them.
  task automatic scenario_retire_first(int bank);
    int        owner;
    int        other;
    bit [23:0] tags[3];
    bit [23:0] other_tags[4];
    bit [8:0]  named;
    bit        reused;

    begin_scenario($sformatf("retire at the first unmatched entry in bank %0d", bank));
    apply_reset(3, 1'b0);
    owner = peer_of(bank, 1);
    other = peer_of(bank, 4);
    foreach (tags[i]) begin
      tags[i] = random_tag();
      plan_header(owner, tags[i], 9'($urandom));
    end
    settle(20);
    plan_grant(owner, tags[1], random_record());
    settle(20);
    plan_grant(owner, tags[0], random_record());
    settle(20);
    plan_op(owner, 1'b1, 1'b0);
    settle(20);
    named = first_unmatched(owner);
    reached(named == {1'b1, header_head(owner)}, "first unmatched pointer on the head at its retire");
    plan_op(owner, 1'b1, 1'b0);
    settle(20);

    reused = 1'b0;
    foreach (other_tags[i]) begin
      other_tags[i] = random_tag();
      plan_header(other, other_tags[i], 9'($urandom));
      settle(20);
      reused |= header_tail(other) == named[7:0];
    end
    reached(reused, "retired entry reused by another list");

    foreach (other_tags[i]) begin
      plan_grant(owner, other_tags[i], random_record());
    end
    settle(20);
    plan_grant(owner, tags[2], random_record());
    plan_header(owner, other_tags[0], 9'($urandom));
    settle(20);
    foreach (other_tags[i]) begin
      plan_grant(other, other_tags[i], random_record());
    end
    settle(20);
    plan_op(owner, 1'b1, 1'b1);
    plan_op(owner, 1'b1, 1'b0);
    repeat (4) begin
      plan_op(other, 1'b1, 1'b0);
    end
    settle(40);
  endtask

  // Three lists hold a reservation each and no other entry is free. Grants
  // that miss take the reservations, lowest peer first, and only the grant
  // after them is dropped. Headers then take the listed grants over.
  task automatic scenario_steal_grant(int bank);
    int        holders[3];
    int        plain;
    int        filler;
    int        first_steal;
    bit [23:0] hold_tags[3];
    bit [23:0] tags[3];
    int        owners[3];

    begin_scenario($sformatf("grants take reservations in full bank %0d", bank));
    apply_reset(3, 1'b0);
    orphan_limit = BANK_ENTRIES;
    foreach (holders[i]) begin
      holders[i] = peer_of(bank, 2 * i + 1);
      hold_tags[i] = random_tag();
      tags[i] = random_tag();
      plan_header(holders[i], hold_tags[i], 9'($urandom));
      settle(20);
    end
    plain = peer_of(bank, 10);
    filler = peer_of(bank, 20);
    fill_bank(bank, filler, 3);
    reached(spares_ready(bank) == 2'b00 && reservation(holders[0])[8] && reservation(holders[1])[8]
            && reservation(holders[2])[8], "free map empty with three reservations");

    // on an empty header list, then after a walk
    owners = '{plain, holders[0], holders[2]};
    first_steal = steals[bank];
    foreach (owners[i]) begin
      plan_grant(owners[i], tags[i], random_record());
      settle(20);
    end
    reached(steals[bank] - first_steal == 3 && !reservation(holders[2])[8], "three reservations taken by grants");
    plan_grant(plain, {ORPHAN_MARK, 20'($urandom)}, random_record(), .orphan(1'b1), .forced(1'b1),
               .dropped(1'b1));
    settle(20);

    foreach (owners[i]) begin
      plan_header(owners[i], tags[i], 9'($urandom));
    end
    foreach (holders[i]) begin
      plan_grant(holders[i], hold_tags[i], random_record());
    end
    settle(40);
    plan_op(plain, 1'b1, 1'b0);
    foreach (holders[i]) begin
      plan_op(holders[i], 1'b1, 1'b1);
    end
    plan_op(holders[0], 1'b1, 1'b0);
    plan_op(holders[2], 1'b1, 1'b0);
    settle(40);
    orphan_limit = 24;
  endtask

  // An unmatched header whose tail links to the reservation, three listed
  // grants taken over in the middle, at the head and as the last, and a
  // header appended on the fast path behind them. Every entry is then
  // retired in order, with a fetch of each new head.
  task automatic scenario_take_chain(int bank);
    int        owner;
    bit [23:0] first_tag;
    bit [23:0] last_tag;
    bit [23:0] tags[3];
    bit [8:0]  reserve;

    begin_scenario($sformatf("takeovers behind a reservation in bank %0d", bank));
    apply_reset(3, 1'b0);
    owner = peer_of(bank, 2);
    first_tag = random_tag();
    last_tag = random_tag();
    plan_header(owner, first_tag, 9'($urandom));
    foreach (tags[i]) begin
      tags[i] = random_tag();
      plan_grant(owner, tags[i], random_record());
    end
    settle(20);
    reserve = reservation(owner);
    reached(reserve[8] && tag_word(bank, header_tail(owner)) [31:24] == reserve[7:0], "tail linked to the reservation");

    plan_header(owner, tags[1], 9'($urandom));
    settle(20);
    reached(tag_word(bank, header_tail(owner)) [31:24] == reservation(owner)[7:0] && reservation(owner)[8],
            "taken entry linked to the reservation");
    plan_header(owner, tags[0], 9'($urandom));
    settle(20);
    plan_header(owner, tags[2], 9'($urandom));
    settle(20);
    plan_header(owner, last_tag, 9'($urandom));
    settle(20);
    plan_grant(owner, first_tag, random_record());
    plan_grant(owner, last_tag, random_record());
    settle(20);
    repeat (4) begin
      plan_op(owner, 1'b1, 1'b1);
    end
    plan_op(owner, 1'b1, 1'b0);
    settle(40);
  endtask

  // Both appends need the bank's tag SRAM, so a reservation can be taken at
  // the earliest in the cycle before its owner appends. A long walk holds the
  // tag SRAM while a grant that will take the owner's reservation and the
  // owner's header queue behind it, and the header's arrival is swept so
  // that it also starts in the cycle of the steal. Returns the cycles from
  // the steal to the owner's append, or -1 when the owner's reservation was
  // not the one taken.
  task automatic scenario_steal_race(int bank, int delay, output int gap, output bit same_cycle);
    int        owner;
    int        holder;
    int        walker;
    int        thief;
    int        filler;
    bit [23:0] walk_tags[12];
    bit [23:0] tags[4];

    begin_scenario($sformatf("reservation taken beside its owner's append in bank %0d, delay %0d", bank, delay));
    apply_reset(3, 1'b0);
    orphan_limit = BANK_ENTRIES;
    owner = peer_of(bank, 1);
    holder = peer_of(bank, 3);
    walker = peer_of(bank, 5);
    thief = peer_of(bank, 7);
    filler = peer_of(bank, 20);
    foreach (walk_tags[i]) begin
      walk_tags[i] = random_tag();
      plan_header(walker, walk_tags[i], 9'($urandom));
    end
    foreach (tags[i]) begin
      tags[i] = random_tag();
    end
    settle(20);
    plan_header(owner, tags[0], 9'($urandom));
    settle(20);
    plan_header(holder, tags[1], 9'($urandom));
    settle(20);
    fill_bank(bank, filler, 3);
    reached(spares_ready(bank) == 2'b00 && reservation(owner)[8] && reservation(holder)[8] && reservation(walker)[8],
            "free map empty with three reservations");

    taken_cycle[owner] = -1;
    plan_grant(walker, walk_tags[11], random_record());
    plan_grant(thief, tags[2], random_record(), .delay(2));
    plan_header(owner, tags[3], 9'($urandom), .delay(2 + delay));
    settle(40);
    gap = (taken_cycle[owner] >= 0) ? int'(append_cycle[owner] - taken_cycle[owner]) : -1;
    same_cycle = taken_cycle[owner] >= 0 && start_cycle[owner] == taken_cycle[owner];

    plan_header(thief, tags[2], 9'($urandom));
    plan_grant(owner, tags[0], random_record());
    plan_grant(owner, tags[3], random_record());
    plan_grant(holder, tags[1], random_record());
    settle(40);
    plan_op(owner, 1'b1, 1'b1);
    plan_op(owner, 1'b1, 1'b0);
    plan_op(thief, 1'b1, 1'b0);
    plan_op(holder, 1'b1, 1'b0);
    settle(40);
    orphan_limit = 24;
  endtask

  task automatic sweep_steal_race(int bank);
    int gap;
    int nearest;
    bit same_cycle;
    bit any_same;

    nearest = -1;
    any_same = 1'b0;
    for (int delay = 0; delay < 16; delay++) begin
      scenario_steal_race(bank, delay, gap, same_cycle);
      if (gap > 0 && (nearest < 0 || gap < nearest)) begin
        nearest = gap;
      end
      any_same |= same_cycle;
    end
    if (PROBES) begin
      $display("bank %0d: nearest steal of a reservation before its owner's append %0d cycles, owner started in the steal cycle %0d",
               bank, nearest, any_same);
    end
    reached(nearest == 1 && any_same, "reservation taken in the cycle before its owner's append");
  endtask

  // A grant that hits the second unmatched entry takes one edge more than a
  // hit at the head. An orphan of the peer comes right behind it and parks.
  task automatic scenario_second_entry(int bank);
    int        peer;
    bit [23:0] tags[2];

    begin_scenario($sformatf("hit at the second entry in bank %0d", bank));
    apply_reset(3, 1'b0);
    peer = peer_of(bank, 4);
    foreach (tags[i]) begin
      tags[i] = random_tag();
      plan_header(peer, tags[i], 9'($urandom));
    end
    settle(20);
    probe_walk = 1;
    plan_grant(peer, tags[1], random_record(), .probe(1'b1));
    plan_grant(peer, {ORPHAN_MARK, 20'($urandom)}, random_record(), .orphan(1'b1), .forced(1'b1), .delay(1));
    settle(20);
    probe_walk = 0;
    plan_grant(peer, tags[0], random_record());
    settle(20);
    plan_op(peer, 1'b1, 1'b0);
    plan_op(peer, 1'b1, 1'b0);
    settle(40);
  endtask

  // Eight grants that hit at the first unmatched entry, not at the tail, fill
  // the eight lines of the next cache in turn after a reset. Every retire of
  // those heads then finds the next pointer cached and completes in the cycle
  // it is taken, so post_done comes with its op_credit.
  task automatic scenario_next_cache(int bank);
    int        peer;
    bit [23:0] tags[9];

    begin_scenario($sformatf("retires from the next cache in bank %0d", bank));
    apply_reset(3, 1'b0);
    peer = peer_of(bank, 6);
    foreach (tags[i]) begin
      tags[i] = random_tag();
      plan_header(peer, tags[i], 9'($urandom));
    end
    settle(20);
    for (int i = 0; i < 8; i++) begin
      plan_grant(peer, tags[i], random_record());
      settle(20);
    end

    for (int line = 0; line < 8; line++) begin
      plan_op(peer, 1'b1, 1'b0);
      settle(20);
      if (post_done_cycle != op_credit_cycle) begin
        fail($sformatf("retire of the head in line %0d of the next cache took %0d cycles, 1 expected", line,
                       post_done_cycle - op_credit_cycle + 1));
      end
    end
    plan_grant(peer, tags[8], random_record());
    settle(20);
    plan_op(peer, 1'b1, 1'b0);
    settle(20);
  endtask

  // Retires the head of a peer and checks the cycles from op_credit to
  // post_done, 1 with the next pointer cached and 2 with a tag read.
  task automatic timed_retire(int peer, bit fetch, int expected, string what);
    longint sent;

    sent = cycle;
    plan_op(peer, 1'b1, fetch);
    settle(20);
    if (post_done_cycle <= sent || op_credit_cycle <= sent) begin
      fail($sformatf("retire of %s gave no post_done", what));
    end else if (post_done_cycle - op_credit_cycle + 1 != expected) begin
      fail($sformatf("retire of %s took %0d cycles, %0d expected", what, post_done_cycle - op_credit_cycle + 1,
                     expected));
    end
  endtask

  // The partition rewrites a listed entry's link only while the entry is the
  // tail, and a tail gets no line, so here the link is written before the
  // line is filled. A header that takes over a listed grant joins the list by
  // the slow link, which moves the tail's link from the reservation to the
  // taken entry. The old tail is then matched past the first unmatched entry
  // and its line is filled from the new link. The retires with fetches must
  // follow that link and not the reservation, which the next header takes.
  task automatic scenario_line_link(int bank);
    int        peer;
    bit [23:0] tags[4];
    bit [7:0]  head;
    bit [7:0]  old_tail;
    bit [7:0]  taken;
    bit [8:0]  reserve;

    begin_scenario($sformatf("next-cache line after a tail link in bank %0d", bank));
    apply_reset(3, 1'b0);
    peer = peer_of(bank, 3);
    foreach (tags[i]) begin
      tags[i] = random_tag();
    end
    plan_header(peer, tags[0], 9'($urandom));
    plan_header(peer, tags[1], 9'($urandom));
    settle(20);
    head = header_head(peer);
    old_tail = header_tail(peer);
    reserve = reservation(peer);
    reached(reserve[8] && tag_word(bank, old_tail)[31:24] == reserve[7:0], "tail linked to the reservation");

    plan_grant(peer, tags[2], random_record());
    settle(20);
    plan_header(peer, tags[2], 9'($urandom));
    settle(20);
    taken = header_tail(peer);
    reached(taken != reserve[7:0] && tag_word(bank, old_tail)[31:24] == taken, "tail relinked to the taken entry");
    plan_header(peer, tags[3], 9'($urandom));
    settle(20);
    reached(header_tail(peer) == reserve[7:0], "next header in the old reservation");

    // old tail past the first unmatched entry, then the head
    plan_grant(peer, tags[1], random_record());
    settle(20);
    plan_grant(peer, tags[0], random_record());
    settle(20);
    plan_grant(peer, tags[3], random_record());
    settle(20);
    reached(cache_line(bank, head) == {1'b1, old_tail} && cache_line(bank, old_tail) == {1'b1, taken}
            && !cache_line(bank, taken)[8], "lines of the head and the old tail");

    timed_retire(peer, 1'b1, 1, "the head");
    timed_retire(peer, 1'b1, 1, "the relinked old tail");
    timed_retire(peer, 1'b1, 2, "the taken entry");
    timed_retire(peer, 1'b0, 1, "the last header");
  endtask

  // A quick retire frees a head that holds a line, and the entry comes back
  // as the head of another peer's list, matched at the tail so that no line
  // is filled for it. Its retire must read the tag word and its fetch must
  // reply with the record of the new next entry. A line kept past the free
  // retires it in one cycle, and without the refresh its old pointer would
  // move the head into the first peer's list.
  task automatic scenario_line_free(int bank);
    int        owner;
    int        filler;
    int        peer;
    bit [23:0] owner_tags[2];
    bit [23:0] filler_tag;
    bit [23:0] tags[2];
    bit [7:0]  freed;

    begin_scenario($sformatf("next-cache line of a freed entry in bank %0d", bank));
    apply_reset(3, 1'b0);
    owner = peer_of(bank, 1);
    filler = peer_of(bank, 5);
    peer = peer_of(bank, 7);
    foreach (owner_tags[i]) begin
      owner_tags[i] = random_tag();
      tags[i] = random_tag();
    end
    filler_tag = random_tag();
    plan_header(owner, owner_tags[0], 9'($urandom));
    plan_header(owner, owner_tags[1], 9'($urandom));
    settle(20);
    plan_grant(owner, owner_tags[0], random_record());
    settle(20);
    freed = header_head(owner);
    reached(cache_line(bank, freed) == {1'b1, header_tail(owner)}, "line of the head filled");
    timed_retire(owner, 1'b0, 1, "the cached head");

    // the filler takes both spares, so the freed entry is the next one out
    plan_header(filler, filler_tag, 9'($urandom));
    settle(20);
    plan_header(peer, tags[0], 9'($urandom));
    settle(20);
    reached(header_head(peer) == freed, "freed entry heads another peer's list");
    plan_grant(peer, tags[0], random_record());
    settle(20);
    plan_header(peer, tags[1], 9'($urandom));
    settle(20);
    plan_grant(peer, tags[1], random_record());
    settle(20);

    timed_retire(peer, 1'b1, 2, "the reused entry");
    timed_retire(peer, 1'b0, 1, "the last header");
    plan_grant(owner, owner_tags[1], random_record());
    plan_grant(filler, filler_tag, random_record());
    settle(20);
    plan_op(owner, 1'b1, 1'b0);
    plan_op(filler, 1'b1, 1'b0);
    settle(40);
  endtask

  // MAIN
  initial begin
    rst_n = 1'b0;
    rst_prev = 1'b1;
    scan_en = 1'b0;
    scan_in = 1'b0;
    hdr_valid = 1'b0;
    hdr_peer = '0;
    hdr_tag = '0;
    hdr_slot = '0;
    hdr_eager = 1'b0;
    hdr_length_high = '0;
    grant_valid = 1'b0;
    grant_peer = '0;
    grant_tag = '0;
    grant_record = '0;
    note_credit = 1'b0;
    op_valid = 1'b0;
    op_retire = 1'b0;
    op_fetch = 1'b0;
    op_peer = '0;
    cycle = 0;
    errors = 0;
    serial = 0;
    scenario = "start";
    note_count = NOTE_CREDITS;
    reset_left = 0;
    in_reset = 1'b0;
    skip_events = 1'b0;
    reset_seen = 1'b0;
    flush_due = 1'b0;
    last_event = 0;
    sent_headers = 0;
    sent_grants = 0;
    sent_ops = 0;
    seen_notes = 0;
    seen_fetches = 0;
    seen_posts = 0;
    seen_drops = 0;
    held_cycles = 0;
    probes_checked = 0;
    resets_done = 0;
    eager_on = 1'b0;
    sent_eager = 0;
    eager_fetches = 0;
    eager_tag_grants = 0;
    credit_driven_1 = 1'b0;
    credit_driven_2 = 1'b0;
    hdr_credit_limit = REQ_CREDITS;
    flush();
    traffic_defaults();

    test_name = "mixed";
    out_of_order = 0;
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    // about three times the longest run seen for each test
    case (test_name)
      "directed": watchdog_cycles = 40000;
      default: watchdog_cycles = 150000;
    endcase
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    strict_order = 1'b0;
    if ($value$plusargs("order=%s", order_mode)) begin
      strict_order = order_mode == "strict";
    end
    $display("test %s seed %0d clk period %0.3f ns", test_name, seed, period_ns);

    reset_left = 4;
    in_reset = 1'b1;
    while (reset_left != 0 || in_reset) begin
      @(negedge clk);
    end

    case (test_name)
      "directed": begin
        scenario_latency();
        scenario_ops();
        scenario_takeover();
        scenario_note_credits();
        scenario_note_turns();
        scenario_dispatch_turns();
        scenario_full_bank(0);
        scenario_full_bank(1);
      end
      "mixed": scenario_mixed(8, 5000);
      "contention": scenario_contention(24, 1500);
      "full": scenario_full_traffic(4, 5000);
      "resets": scenario_resets(16);
      "yield_order": begin
        scenario_yield_order(0);
        scenario_yield_order(1);
      end
      "cross_peer": begin
        scenario_cross_peer(0);
        scenario_cross_peer(1);
      end
      "eager_park": begin
        eager_on = 1'b1;
        scenario_eager_lists(0);
        scenario_eager_lists(1);
        scenario_eager_contexts();
        scenario_eager_resume(0);
        scenario_eager_resume(1);
        scenario_eager_full(0);
        scenario_eager_full(1);
        scenario_eager_traffic(12, 1500);
        check_banks_free();
        if (eager_fetches == 0 || eager_tag_grants == 0) begin
          fail($sformatf("eager cases not reached: %0d fetch replies for eager heads, %0d grants with eager length bits",
                         eager_fetches, eager_tag_grants));
        end
      end
      "tag_order": begin
        scenario_tag_order(0);
        scenario_tag_order(1);
      end
      "bank_lists": begin
        for (int bank = 0; bank < 2; bank++) begin
          scenario_old_word(bank);
          scenario_tail_hit(bank, 1'b0);
          scenario_tail_hit(bank, 1'b1);
          scenario_retire_first(bank);
          scenario_take_chain(bank);
          scenario_second_entry(bank);
          scenario_next_cache(bank);
        end
      end
      "next_cache_stale": begin
        for (int bank = 0; bank < 2; bank++) begin
          scenario_line_link(bank);
          scenario_line_free(bank);
        end
      end
      "bank_steal": begin
        for (int bank = 0; bank < 2; bank++) begin
          scenario_steal_grant(bank);
          sweep_steal_race(bank);
        end
      end
      "full_drain": begin
        scenario_drain_one(0);
        scenario_drain_one(1);
        scenario_drain_four(0);
        scenario_drain_four(1);
        scenario_wait_age(0);
        scenario_wait_age(1);
        scenario_wait_alone(0);
        scenario_wait_alone(1);
        scenario_resume_pair(0);
        scenario_resume_pair(1);
      end
      default: fail({"unknown test ", test_name});
    endcase

    scenario = "end";
    settle(20);
    $display("%0d headers, %0d grants, %0d ops sent; %0d notifications, %0d fetch replies, %0d post_done, %0d drops seen",
             sent_headers, sent_grants, sent_ops, seen_notes, seen_fetches, seen_posts, seen_drops);
    $display("%0d latency probes, %0d resets, %0d cycles with a notification held", probes_checked, resets_done,
             held_cycles);
    $display("%0d notifications left ahead of an earlier match of their peer", out_of_order);
    if (eager_on) begin
      $display("%0d eager posts, %0d fetch replies for eager heads, %0d grants with eager length bits",
               sent_eager, eager_fetches, eager_tag_grants);
    end
    $display("%0d cycles", cycle);
    if (errors > 0) begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
