`timescale 1ns/1ps

module rdv_release_tb;

  // SIZES
  localparam int SLOTS          = 512;
  localparam int SLOT_CREDITS   = 8;
  localparam int OP_CREDITS     = 6;
  localparam int OP_QUEUE_DEPTH = 8;    // operations per partition
  localparam int ALLOC_DEPTH    = 64;
  localparam int OUTPUT_ENTRIES = 3;    // wr_desc register and the queue behind it
  localparam int RECORD_ENTRIES = 32;
  localparam int KEEP_FREE      = 6;    // entries left free by records kept behind heads
  localparam int CHECK_CREDITS  = 8;    // charge requests outstanding at most, one for each request table entry
  localparam int MAX_ERRORS     = 30;

  // LATENCY IN EDGES, FROM THE RELEASE INPUT REGISTER TO THE WR_DESC REGISTER
  localparam int EAGER_EDGES = 3;
  localparam int NOTE_EDGES  = 2;

  // POST KINDS
  localparam bit [1:0] KIND_EAGER      = 2'd0;
  localparam bit [1:0] KIND_PARKED     = 2'd1;
  localparam bit [1:0] KIND_RENDEZVOUS = 2'd2;

  typedef struct {
    bit [8:0]  slot;
    bit [7:0]  peer;
    bit [1:0]  kind;
    longint    posted;
    longint    noted;       // -1 until the notification is sent
    longint    fetched;     // parked: last fetch of its length, -1 before
    longint    checked;     // parked: last charge request, -1 before
    longint    covered;     // parked: -1 until the cover is sent
    longint    refused;     // parked: last refusal, -1 before
    longint    retried;     // parked: retry after the last refusal, -1 before
    bit [63:0] record;      // grant record, or a parked post's partition word
    longint    shown;       // first cycle at the output, -1 before
    longint    sent;        // cycle of the wr_desc transfer, -1 before
  } post_t;

  typedef struct {
    longint due;
    int     post;
    bit     refuse;         // answered by a refusal
  } cover_t;

  typedef struct {
    longint due;
    int     post;
  } retry_t;

  typedef struct {
    bit        retire;
    bit        fetch;
    bit [7:0]  peer;
    bit [63:0] record;      // head record after the operation, for a fetch
    longint    arrived;
  } op_t;

  typedef struct {
    longint    due;
    bit [7:0]  peer;
    bit [63:0] record;
  } reply_t;

  typedef struct {
    int post;
    int sent_before;
  } reuse_t;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  real  period_ns = 1.25;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // DUT PORTS
  logic          desc_in_valid;
  logic          desc_in_ready;
  logic [127:0]  desc_in_data;
  logic          desc_out_valid;
  logic          desc_out_ready;
  logic [127:0]  desc_out_data;
  logic          slot_valid;
  logic [8:0]    slot_id;
  logic          slot_credit;
  logic          post_valid;
  logic [7:0]    post_peer;
  logic [1:0]    post_kind;
  logic          cover_valid;
  logic          cover_refused;
  logic [8:0]    cover_slot;
  logic [7:0]    cover_peer;
  logic          retry_valid;
  logic [7:0]    retry_peer;
  logic          check_valid;
  logic [8:0]    check_slot;
  logic [7:0]    check_peer;
  logic [31:0]   check_length;
  logic [1:0]    bus_valid;
  logic [1:0]    bus_fetch;
  logic [1:0][7:0]  bus_peer;
  logic [1:0][8:0]  bus_slot;
  logic [1:0][63:0] bus_record;
  logic [3:0]    op_valid;
  logic [3:0]    op_retire;
  logic [3:0]    op_fetch;
  logic [3:0][5:0] op_peer;
  logic [3:0]    op_credit;
  logic          eager_done_valid;
  logic [1:0]    eager_done_part;
  logic          desc_in_enable;
  logic [1:0]    scan_out;

  rdv_release dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .scan_in          (2'b00),
    .scan_out         (scan_out),
    .desc_in_valid    (desc_in_valid),
    .desc_in_ready    (desc_in_ready),
    .desc_in_data     (desc_in_data),
    .desc_out_valid   (desc_out_valid),
    .desc_out_ready   (desc_out_ready),
    .desc_out_data    (desc_out_data),
    .slot_valid       (slot_valid),
    .slot_id          (slot_id),
    .slot_credit      (slot_credit),
    .post_valid       (post_valid),
    .post_peer        (post_peer),
    .post_kind        (post_kind),
    .cover_valid      (cover_valid),
    .cover_refused    (cover_refused),
    .cover_slot       (cover_slot),
    .cover_peer       (cover_peer),
    .retry_valid      (retry_valid),
    .retry_peer       (retry_peer),
    .check_valid      (check_valid),
    .check_slot       (check_slot),
    .check_peer       (check_peer),
    .check_length     (check_length),
    .n0_valid         (bus_valid[0]),
    .n0_fetch         (bus_fetch[0]),
    .n0_peer          (bus_peer[0]),
    .n0_slot          (bus_slot[0]),
    .n0_record        (bus_record[0]),
    .n1_valid         (bus_valid[1]),
    .n1_fetch         (bus_fetch[1]),
    .n1_peer          (bus_peer[1]),
    .n1_slot          (bus_slot[1]),
    .n1_record        (bus_record[1]),
    .op0_valid        (op_valid[0]),
    .op0_retire       (op_retire[0]),
    .op0_fetch        (op_fetch[0]),
    .op0_peer         (op_peer[0]),
    .op0_credit       (op_credit[0]),
    .op1_valid        (op_valid[1]),
    .op1_retire       (op_retire[1]),
    .op1_fetch        (op_fetch[1]),
    .op1_peer         (op_peer[1]),
    .op1_credit       (op_credit[1]),
    .op2_valid        (op_valid[2]),
    .op2_retire       (op_retire[2]),
    .op2_fetch        (op_fetch[2]),
    .op2_peer         (op_peer[2]),
    .op2_credit       (op_credit[2]),
    .op3_valid        (op_valid[3]),
    .op3_retire       (op_retire[3]),
    .op3_fetch        (op_fetch[3]),
    .op3_peer         (op_peer[3]),
    .op3_credit       (op_credit[3]),
    .eager_done_valid (eager_done_valid),
    .eager_done_part  (eager_done_part),
    .desc_in_enable   (desc_in_enable)
  );

  // RUN STATE
  string  test_name = "random";
  string  phase = "start";
  int     seed = 1;
  longint cycle = 0;
  longint watchdog_cycles = 200000;
  int     errors = 0;
  int     epoch = 0;

  // TRAFFIC SETTINGS
  // Rates are per thousand cycles. The scenario changes them only at rising edges.
  int       post_rate = 0;
  int       desc_rate = 0;
  int       note_rate = 0;
  int       ready_rate = 1000;
  int       take_rate = 1000;
  int       credit_rate = 1000;
  int       eager_share = 300;
  int       parked_share = 200;
  int       desc_lead_max = ALLOC_DEPTH;  // descriptors ahead of post records
  int       post_lead_max = ALLOC_DEPTH;  // post records ahead of descriptors
  int       note_delay = 4;               // post record to notification, at least
  int       reply_delay_max = 6;
  int       cover_delay_min = 1;          // charge request to cover
  int       cover_delay_max = 8;
  int       cover_long_rate = 0;          // covers that wait long, per thousand
  int       cover_long_max = 600;
  bit       cover_hold = 1'b0;
  bit [7:0] cover_held_peers[$];          // peers whose covers wait
  int       refuse_rate = 0;              // charge requests refused, per thousand
  bit [7:0] refuse_peers[$];              // peers whose requests are all refused
  int       retry_delay_min = 1;          // refusal to retry
  int       retry_delay_max = 40;
  int       retry_long_rate = 0;          // retries that wait long, per thousand
  int       retry_long_max = 600;
  bit       retry_hold = 1'b0;
  bit [7:0] retry_held_peers[$];          // peers whose retries wait
  int       credit_delay_max = 2;
  int       note_bank = -1;               // notify only slots of this bank, -1 for all
  bit       enable = 1'b1;
  int       reset_cycles_left = 0;
  bit [7:0] peer_pool[$];

  // DIRECTED REQUESTS
  bit [7:0] forced_peer[$];
  bit [1:0] forced_kind[$];
  int       forced_notes[$];

  // MODEL
  post_t      posts[$];
  bit [127:0] descs[$];
  bit [127:0] next_desc;
  bit         next_desc_made;
  bit [8:0]   slot_queue[$];
  bit [8:0]   fed_log[$];
  int         peer_order[256][$];      // posts of each peer not yet sent
  int         header_list[256][$];     // rendezvous and parked posts not yet retired
  int         unnoted[4][$];
  cover_t     covers_due[$];
  retry_t     retries_due[$];
  int         charge_post[256];        // parked post of each peer from its charge request to its cover, -1 for none
  op_t        op_queue[4][$];
  longint     op_credit_due[4][$];
  reply_t     replies[4][$];
  int         retire_due[4][$];        // rendezvous and parked posts sent, in wire order
  int         slot_post[SLOTS];
  bit         slot_waiting[SLOTS];     // fed and not yet posted
  reuse_t     reuse_watch[$];
  int         slots_received;
  int         slot_credits_sent;
  int         credit_owed;
  int         ops_received[4];
  int         op_credits_sent[4];
  int         fetches_seen;
  int         retires_seen;
  int         sent_total;
  int         sent_eager;
  int         sent_parked;
  int         sent_rendezvous;
  int         charge_open;             // parked posts fetched or charged and not yet covered
  int         charge_open_max;
  int         refusals;
  int         refused_again;           // refusals of posts refused before
  int         refused_waiting_max;     // refused posts waiting for their retries, at most
  int         retries_sent;
  int         retries_next;            // retries in the cycle after the refusal
  int         retries_long;            // retries 200 cycles or more after the refusal
  int         checks_seen;
  int         checks_fetched;          // charge requests whose length came by a fetch
  int         fetches_behind_parked;   // record fetches in one message with a parked post's retire
  int         out_item;
  bit         eager_done_due;
  bit [1:0]   eager_done_due_part;
  bit         out_valid_prev;
  bit         out_ready_prev;
  bit [127:0] out_data_prev;
  bit         reset_prev;
  bit         reset_prev2;
  bit         enable_prev;
  longint     ready_stall;
  int         max_ops_waiting;
  int         max_listed;
  int         resets_done;

  // RECORD BUFFER PROBES
  localparam int KEPT_MOST = RECORD_ENTRIES - KEEP_FREE + 2;   // two keeps in the cycle with 6 free

  localparam int MEET_NONE          = 0;
  localparam int MEET_BEHIND        = 1;    // slot behind its head, no move this cycle
  localparam int MEET_RELEASE       = 2;    // its head is in the release stage
  localparam int MEET_PROMOTE       = 3;    // the slot is in the promote stage
  localparam int MEET_APPEND_EMPTY  = 4;    // the slot is appended to an empty list
  localparam int MEET_APPEND_BEHIND = 5;    // the slot is appended behind a head
  localparam int MEET_HEAD          = 6;    // the slot already heads its list

  // The gate-level netlist keeps no internal names, so the probes are left out when the cell
  // models are compiled (FUNCTIONAL), and the checks that need them are skipped there.
`ifdef FUNCTIONAL
  localparam bit PROBES = 1'b0;
`else
  localparam bit PROBES = 1'b1;
`endif

  int       record_free = RECORD_ENTRIES;
  int       kept_now;
  int       kept_most;
  int       double_keeps;
  int       double_keep_free;   // fewest entries free before a cycle with two keeps
  int       parked_drops;       // kept lengths of parked slots dropped at the head
  int       head_stores;
  bit       watch_on;
  bit [7:0] watch_peer;
  bit [8:0] watch_head;
  bit [8:0] watch_slot;
  int       watch_meet;
  bit       watch_kept;
  int       watch_free;
  int       watch_fetches;
  int       watch_fetch_retire;
  int       link_now;           // words in the link write buffer
  int       rank_four_hits;     // fetch and promote reserve entries with the three lower groups full

  // SMALL FUNCTIONS
  function automatic bit draw(int permille);
    return $urandom_range(999, 0) < permille;
  endfunction

  // The credit unit's refusals and retries draw from a stream of their own,
  // so that the runs without refusals keep the traffic they had. The
  // simulator's seeded $random would reseed the shared stream.
  bit [31:0] credit_state = 32'd1;

  function automatic int credit_range(int high, int low);
    credit_state ^= credit_state << 13;
    credit_state ^= credit_state >> 17;
    credit_state ^= credit_state << 5;
    return low + int'(credit_state % 32'(high - low + 1));
  endfunction

  function automatic bit credit_draw(int permille);
    return credit_range(999, 0) < permille;
  endfunction

  function automatic bit [1:0] partition_of(bit [7:0] peer);
    return peer[1:0] ^ peer[3:2] ^ peer[5:4] ^ peer[7:6];
  endfunction

  function automatic bit [7:0] global_peer(bit [1:0] part, bit [5:0] index);
    return {index, part ^ index[1:0] ^ index[3:2] ^ index[5:4]};
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_ERRORS) begin
      $display("ERROR cycle %0d [%s] %s", cycle, phase, message);
    end
    if (errors >= MAX_ERRORS) begin
      $display("too many errors, run stopped");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void make_desc();
    next_desc = {$urandom, epoch[7:0], 24'(descs.size()), $urandom, $urandom};
    next_desc_made = 1'b1;
  endfunction

  function automatic int listed_posts();
    return posts.size() - sent_total;
  endfunction

  // Everything in flight is lost at a reset, on both sides of the ports.
  function automatic void clear_model();
    epoch++;
    posts.delete();
    descs.delete();
    next_desc_made = 1'b0;
    slot_queue.delete();
    fed_log.delete();
    covers_due.delete();
    retries_due.delete();
    reuse_watch.delete();
    forced_notes.delete();
    for (int p = 0; p < 256; p++) begin
      peer_order[p].delete();
      header_list[p].delete();
      charge_post[p] = -1;
    end
    for (int j = 0; j < 4; j++) begin
      unnoted[j].delete();
      op_queue[j].delete();
      op_credit_due[j].delete();
      replies[j].delete();
      retire_due[j].delete();
      ops_received[j] = 0;
      op_credits_sent[j] = 0;
    end
    for (int s = 0; s < SLOTS; s++) begin
      slot_post[s] = -1;
      slot_waiting[s] = 1'b0;
    end
    slots_received = 0;
    slot_credits_sent = 0;
    credit_owed = 0;
    charge_open = 0;
    sent_total = 0;
    out_item = -1;
    eager_done_due = 1'b0;
    ready_stall = 0;
  endfunction

  // OUTPUT CHECKS
  function automatic void check_slot_feed();
    bit [8:0] slot;
    int       old;

    if (!slot_valid) begin
      return;
    end
    slot = slot_id;
    slots_received++;
    if (slots_received > SLOT_CREDITS + slot_credits_sent) begin
      fail($sformatf("slot %0d sent beyond the credits (%0d received, %0d credits returned)",
                     slot, slots_received, slot_credits_sent));
    end
    if (slots_received > descs.size() + ALLOC_DEPTH) begin
      fail($sformatf("slot %0d sent with %0d slots fed and only %0d descriptors taken",
                     slot, slots_received, descs.size()));
    end
    if (slot_waiting[slot]) begin
      fail($sformatf("slot %0d fed twice", slot));
    end
    old = slot_post[slot];
    if (old >= 0 && posts[old].sent < 0) begin
      reuse_watch.push_back('{old, sent_total});
    end
    slot_waiting[slot] = 1'b1;
    slot_queue.push_back(slot);
    fed_log.push_back(slot);
  endfunction

  function automatic void check_operations();
    op_t    op;
    int     n;
    int     ahead;
    bit     parked_retired;

    for (int j = 0; j < 4; j++) begin
      if (!op_valid[j]) begin
        continue;
      end
      ops_received[j]++;
      if (ops_received[j] > OP_CREDITS + op_credits_sent[j]) begin
        fail($sformatf("operation to partition %0d beyond its credits", j));
      end
      op.retire = op_retire[j];
      op.fetch = op_fetch[j];
      op.peer = global_peer(2'(j), op_peer[j]);
      op.arrived = cycle;
      op.record = '0;
      if (!op.retire && !op.fetch) begin
        fail($sformatf("operation to partition %0d for peer %0d with neither retire nor fetch", j, op.peer));
      end

      parked_retired = 1'b0;
      if (op.retire) begin
        retires_seen++;
        if (header_list[op.peer].size() == 0) begin
          fail($sformatf("retire for peer %0d with no partition entry listed", op.peer));
        end else begin
          n = header_list[op.peer][0];
          if (posts[n].sent < 0) begin
            fail($sformatf("retire for peer %0d before its descriptor left (post %0d)", op.peer, n));
          end
          if (retire_due[j].size() == 0 || retire_due[j][0] != n) begin
            fail($sformatf("retire for peer %0d out of the wire order of partition %0d", op.peer, j));
          end
          parked_retired = posts[n].kind == KIND_PARKED;
          void'(header_list[op.peer].pop_front());
          foreach (retire_due[j][i]) begin
            if (retire_due[j][i] == n) begin
              retire_due[j].delete(i);
              break;
            end
          end
        end
      end

      if (op.fetch) begin
        fetches_seen++;
        if (watch_on && op.peer == watch_peer) begin
          watch_fetches++;
          watch_fetch_retire += int'(op.retire);
        end
        if (header_list[op.peer].size() == 0) begin
          fail($sformatf("fetch for peer %0d with no partition entry listed", op.peer));
          op.fetch = 1'b0;
        end else begin
          n = header_list[op.peer][0];
          if (posts[n].noted < 0) begin
            fail($sformatf("fetch for peer %0d whose head post %0d has no notification", op.peer, n));
          end
          if (parked_retired && posts[n].kind == KIND_RENDEZVOUS) begin
            fetches_behind_parked++;
          end
          if (posts[n].kind == KIND_PARKED) begin
            if (posts[n].refused >= 0 && posts[n].retried < 0) begin
              fail($sformatf("fetch for parked post %0d of peer %0d after its refusal at cycle %0d, with no retry since",
                             n, op.peer, posts[n].refused));
            end else if (posts[n].fetched > posts[n].refused || posts[n].checked > posts[n].refused) begin
              fail($sformatf("second charge request of parked post %0d of peer %0d, by a fetch", n, op.peer));
            end else begin
              posts[n].fetched = cycle;
              open_charge();
            end
          end
          if (posts[n].sent >= 0) begin
            fail($sformatf("fetch for peer %0d whose head post %0d already left", op.peer, n));
          end
          // earlier posts of the peer may still wait in the output queue
          ahead = 0;
          foreach (peer_order[op.peer][i]) begin
            if (peer_order[op.peer][i] == n) begin
              break;
            end
            ahead++;
          end
          if (ahead > OUTPUT_ENTRIES) begin
            fail($sformatf("fetch for peer %0d with %0d earlier posts not yet read", op.peer, ahead));
          end
          op.record = posts[n].record;
        end
      end
      op_queue[j].push_back(op);
      if (op_queue[j].size() > max_ops_waiting) begin
        max_ops_waiting = op_queue[j].size();
      end
    end
  endfunction

  // A parked post holds a charge request from its fetch, or from its
  // request when its notification came at the head, until its cover or
  // refusal. The release takes the request earlier than either is seen
  // here, so this count never exceeds its own.
  function automatic void open_charge();
    charge_open++;
    if (charge_open > charge_open_max) begin
      charge_open_max = charge_open;
    end
    if (charge_open > CHECK_CREDITS) begin
      fail($sformatf("%0d charge requests outstanding, at most %0d allowed", charge_open, CHECK_CREDITS));
    end
  endfunction

  // The credit model answers each request once, by a cover or a refusal,
  // after a delay that is sometimes long.
  function automatic void check_charge();
    int     n;
    int     ahead;
    int     other;
    longint delay;
    bit     refuse;

    if (check_valid !== 1'b1) begin
      return;
    end
    checks_seen++;
    n = slot_post[check_slot];
    if (n < 0 || posts[n].kind != KIND_PARKED || posts[n].sent >= 0) begin
      fail($sformatf("charge request for slot %0d of peer %0d, which holds no parked post", check_slot, check_peer));
      return;
    end
    if (check_peer !== posts[n].peer || check_length !== posts[n].record[63:32]) begin
      fail($sformatf("charge request for parked post %0d: peer %0d length %h, expected peer %0d length %h", n,
                     check_peer, check_length, posts[n].peer, posts[n].record[63:32]));
    end
    if (posts[n].noted < 0) begin
      fail($sformatf("charge request for parked post %0d of peer %0d before its notification", n, posts[n].peer));
    end
    if (posts[n].refused >= 0 && posts[n].retried < 0) begin
      fail($sformatf("charge request for parked post %0d of peer %0d after its refusal at cycle %0d, with no retry since",
                     n, posts[n].peer, posts[n].refused));
      return;
    end
    if (posts[n].checked > posts[n].refused) begin
      fail($sformatf("second charge request for parked post %0d of peer %0d", n, posts[n].peer));
      return;
    end
    other = charge_post[posts[n].peer];
    if (other >= 0 && other != n) begin
      fail($sformatf("charge request for parked post %0d of peer %0d while its post %0d is not yet covered", n,
                     posts[n].peer, other));
    end
    ahead = 0;
    foreach (peer_order[posts[n].peer][i]) begin
      if (peer_order[posts[n].peer][i] == n) begin
        break;
      end
      ahead++;
    end
    if (ahead > OUTPUT_ENTRIES) begin
      fail($sformatf("charge request for parked post %0d of peer %0d with %0d earlier posts not yet read", n,
                     posts[n].peer, ahead));
    end
    posts[n].checked = cycle;
    charge_post[posts[n].peer] = n;
    if (posts[n].fetched > posts[n].refused) begin
      checks_fetched++;
    end else begin
      open_charge();
    end
    delay = draw(cover_long_rate) ? $urandom_range(cover_long_max, cover_delay_max)
                                  : $urandom_range(cover_delay_max, cover_delay_min);
    refuse = posts[n].peer inside {refuse_peers};
    if (refuse_rate > 0 && credit_draw(refuse_rate)) begin
      refuse = 1'b1;
    end
    covers_due.push_back('{due: cycle + delay, post: n, refuse: refuse});
  endfunction

  function automatic void check_eager_done();
    if (eager_done_valid !== eager_done_due) begin
      fail($sformatf("eager_done_valid %b, expected %b", eager_done_valid, eager_done_due));
    end else if (eager_done_due && eager_done_part !== eager_done_due_part) begin
      fail($sformatf("eager_done_part %0d, expected %0d", eager_done_part, eager_done_due_part));
    end
    eager_done_due = 1'b0;
  endfunction

  function automatic void show_output();
    bit [31:0] stamp;
    int        n;
    bit [7:0]  peer;
    bit [63:0] low;

    stamp = desc_out_data[95:64];
    n = int'(stamp[23:0]);
    if (stamp[31:24] != epoch[7:0] || n >= descs.size()) begin
      fail($sformatf("descriptor %h at wr_desc was never taken since the reset", desc_out_data));
      out_item = -1;
      return;
    end
    if (n >= posts.size()) begin
      fail($sformatf("descriptor %0d released before its post record", n));
      out_item = -1;
      return;
    end
    out_item = n;
    peer = posts[n].peer;
    if (posts[n].shown >= 0) begin
      fail($sformatf("post %0d of peer %0d released twice", n, peer));
    end
    posts[n].shown = cycle;
    if (peer_order[peer].size() == 0 || peer_order[peer][0] != n) begin
      fail($sformatf("post %0d of peer %0d released out of posting order (next is %0d)",
                     n, peer, (peer_order[peer].size() > 0) ? peer_order[peer][0] : -1));
    end
    if (desc_out_data[127:64] != descs[n][127:64]) begin
      fail($sformatf("post %0d: high half %h, expected %h", n, desc_out_data[127:64], descs[n][127:64]));
    end

    if (cycle - posts[n].posted < 1 + EAGER_EDGES) begin
      fail($sformatf("post %0d released %0d cycles after its post record", n, cycle - posts[n].posted));
    end
    case (posts[n].kind)
      KIND_RENDEZVOUS: begin
        low = posts[n].record;
        if (posts[n].noted < 0 || cycle - posts[n].noted < 1 + NOTE_EDGES) begin
          fail($sformatf("rendezvous post %0d of peer %0d released without its notification", n, peer));
        end
      end
      KIND_PARKED: begin
        low = descs[n][63:0];
        if (posts[n].refused >= 0 && posts[n].covered < posts[n].refused) begin
          fail($sformatf("parked post %0d of peer %0d released after its refusal at cycle %0d, with no cover since", n,
                         peer, posts[n].refused));
        end else if (posts[n].covered < 0 || cycle - posts[n].covered < 1 + NOTE_EDGES) begin
          fail($sformatf("parked post %0d of peer %0d released without its cover", n, peer));
        end
      end
      default: begin
        low = descs[n][63:0];
      end
    endcase
    if (desc_out_data[63:0] != low) begin
      fail($sformatf("post %0d of peer %0d kind %0d: low half %h, expected %h",
                     n, peer, posts[n].kind, desc_out_data[63:0], low));
    end
  endfunction

  function automatic void check_output();
    bit held;

    held = out_valid_prev && !out_ready_prev;
    if (held) begin
      if (desc_out_valid !== 1'b1) begin
        fail("wr_desc_valid fell before the transfer");
      end else if (desc_out_data !== out_data_prev) begin
        fail("wr_desc_data changed before the transfer");
      end
    end
    if (desc_out_valid === 1'b1 && !held) begin
      show_output();
    end
  endfunction

  function automatic void take_output();
    int n;
    int peer;

    n = out_item;
    out_item = -1;
    if (n < 0) begin
      return;
    end
    peer = posts[n].peer;
    posts[n].sent = cycle;
    if (peer_order[peer].size() > 0 && peer_order[peer][0] == n) begin
      void'(peer_order[peer].pop_front());
    end
    sent_total++;
    if (posts[n].kind != KIND_EAGER) begin
      if (posts[n].kind == KIND_PARKED) begin
        sent_parked++;
      end else begin
        sent_rendezvous++;
      end
      retire_due[partition_of(posts[n].peer)].push_back(n);
    end else begin
      sent_eager++;
      eager_done_due = 1'b1;
      eager_done_due_part = partition_of(posts[n].peer);
    end

    // A slot may be fed again while its old descriptor waits in the output queue.
    foreach (reuse_watch[i]) begin
      if (reuse_watch[i].post == n) begin
        if (sent_total - reuse_watch[i].sent_before > OUTPUT_ENTRIES) begin
          fail($sformatf("slot %0d was fed again before post %0d was read", posts[n].slot, n));
        end
        reuse_watch.delete(i);
        break;
      end
    end
    foreach (reuse_watch[i]) begin
      if (sent_total - reuse_watch[i].sent_before > OUTPUT_ENTRIES) begin
        fail($sformatf("slot %0d was fed again while post %0d still waited", posts[reuse_watch[i].post].slot,
                       reuse_watch[i].post));
        reuse_watch.delete(i);
        break;
      end
    end
  endfunction

  // INPUT DRIVERS
  function automatic void idle_inputs();
    desc_in_valid = 1'b0;
    desc_in_data = {$urandom, $urandom, $urandom, $urandom};
    slot_credit = 1'b0;
    post_valid = 1'b0;
    post_peer = 8'($urandom);
    post_kind = 2'($urandom);
    cover_valid = 1'b0;
    cover_refused = 1'(credit_range(1, 0));
    cover_slot = 9'($urandom);
    cover_peer = 8'($urandom);
    retry_valid = 1'b0;
    retry_peer = 8'(credit_range(255, 0));
    for (int b = 0; b < 2; b++) begin
      bus_valid[b] = 1'b0;
      bus_fetch[b] = 1'($urandom);
      bus_peer[b] = 8'($urandom);
      bus_slot[b] = 9'($urandom);
      bus_record[b] = {$urandom, $urandom};
    end
    op_credit = 4'd0;
  endfunction

  function automatic void drive_post();
    post_t    post;
    int       n;
    bit [1:0] part;
    int       roll;

    if (slot_queue.size() == 0 || posts.size() - descs.size() >= post_lead_max) begin
      return;
    end
    if (forced_peer.size() > 0) begin
      post.peer = forced_peer.pop_front();
      post.kind = forced_kind.pop_front();
    end else if (draw(post_rate) && peer_pool.size() > 0) begin
      post.peer = peer_pool[$urandom_range(peer_pool.size() - 1, 0)];
      roll = $urandom_range(999, 0);
      post.kind = (roll < eager_share) ? KIND_EAGER : (roll < eager_share + parked_share) ? KIND_PARKED : KIND_RENDEZVOUS;
    end else begin
      return;
    end

    // A parked post's partition entry holds its length and its slot.
    post.slot = slot_queue.pop_front();
    post.posted = cycle;
    post.noted = -1;
    post.fetched = -1;
    post.checked = -1;
    post.covered = -1;
    post.refused = -1;
    post.retried = -1;
    post.record = {$urandom, $urandom};
    if (post.kind == KIND_PARKED) begin
      post.record = {post.record[63:32], 23'd0, post.slot};
    end
    post.shown = -1;
    post.sent = -1;
    n = posts.size();
    posts.push_back(post);
    slot_waiting[post.slot] = 1'b0;
    slot_post[post.slot] = n;
    peer_order[post.peer].push_back(n);
    part = partition_of(post.peer);
    if (post.kind != KIND_EAGER) begin
      header_list[post.peer].push_back(n);
      unnoted[part].push_back(n);
    end
    credit_owed++;
    if (listed_posts() > max_listed) begin
      max_listed = listed_posts();
    end

    post_valid = 1'b1;
    post_peer = post.peer;
    post_kind = post.kind;
  endfunction

  function automatic void drive_descriptor();
    if (descs.size() - posts.size() >= desc_lead_max + forced_peer.size()) begin
      return;
    end
    if (!draw(desc_rate)) begin
      return;
    end
    if (!next_desc_made) begin
      make_desc();
    end
    desc_in_valid = 1'b1;
    desc_in_data = next_desc;
    if (desc_in_ready === 1'b1) begin
      descs.push_back(next_desc);
      next_desc_made = 1'b0;
      if (descs.size() > posts.size() + ALLOC_DEPTH) begin
        fail($sformatf("descriptor %0d taken with only %0d post records", descs.size() - 1, posts.size()));
      end
    end
  endfunction

  // One cover or refusal a cycle, for a charge request whose delay has run out.
  function automatic void drive_cover();
    int pick;
    int seen;
    int n;
    bit refuse;

    if (cover_hold) begin
      return;
    end
    pick = -1;
    seen = 0;
    foreach (covers_due[i]) begin
      if (covers_due[i].due <= cycle && !(posts[covers_due[i].post].peer inside {cover_held_peers})) begin
        seen++;
        if ($urandom_range(seen - 1, 0) == 0) begin
          pick = i;
        end
      end
    end
    if (pick < 0) begin
      return;
    end
    n = covers_due[pick].post;
    refuse = covers_due[pick].refuse;
    covers_due.delete(pick);
    charge_open--;
    cover_valid = 1'b1;
    cover_refused = refuse;
    cover_slot = posts[n].slot;
    cover_peer = posts[n].peer;
    if (!refuse) begin
      posts[n].covered = cycle;
      charge_post[posts[n].peer] = -1;
      return;
    end

    refusals++;
    refused_again += int'(posts[n].refused >= 0);
    posts[n].refused = cycle;
    posts[n].retried = -1;
    retries_due.push_back('{due: cycle + retry_delay(), post: n});
    if (retries_due.size() > refused_waiting_max) begin
      refused_waiting_max = retries_due.size();
    end
  endfunction

  // A retry comes at least a cycle after its refusal.
  function automatic longint retry_delay();
    int delay;

    if (retry_long_rate > 0 && credit_draw(retry_long_rate)) begin
      delay = credit_range(retry_long_max, retry_delay_max);
    end else begin
      delay = credit_range(retry_delay_max, retry_delay_min);
    end
    return (delay < 1) ? 1 : delay;
  endfunction

  // One retry a cycle, for a refused post whose delay has run out. A post
  // that left without a cover has failed already, and its peer may have no
  // parked head left for a retry, so none is sent.
  function automatic void drive_retry();
    int pick;
    int seen;
    int n;

    if (retry_hold) begin
      return;
    end
    pick = -1;
    seen = 0;
    foreach (retries_due[i]) begin
      if (retries_due[i].due <= cycle && !(posts[retries_due[i].post].peer inside {retry_held_peers})) begin
        seen++;
        if (credit_range(seen - 1, 0) == 0) begin
          pick = i;
        end
      end
    end
    if (pick < 0) begin
      return;
    end
    n = retries_due[pick].post;
    retries_due.delete(pick);
    if (posts[n].shown >= 0) begin
      return;
    end
    posts[n].retried = cycle;
    retries_sent++;
    retries_next += int'(cycle - posts[n].refused == 1);
    retries_long += int'(cycle - posts[n].refused >= 200);
    retry_valid = 1'b1;
    retry_peer = posts[n].peer;
  endfunction

  function automatic int pick_note(int part);
    int i;

    if (unnoted[part].size() == 0) begin
      return -1;
    end
    i = $urandom_range(unnoted[part].size() - 1, 0);
    if (cycle - posts[unnoted[part][i]].posted < note_delay) begin
      return -1;
    end
    if (note_bank >= 0 && posts[unnoted[part][i]].slot[8] != 1'(note_bank)) begin
      return -1;
    end
    return i;
  endfunction

  // Each bus carries two partitions. Replies keep their order within a partition,
  // notifications go in any order, as grants of different tags do.
  function automatic void drive_bus(int b);
    int  part;
    int  i;
    int  n;
    bit  sent;

    sent = 1'b0;
    for (int k = 0; k < 2 && !sent; k++) begin
      part = 2 * b + ((k + $urandom_range(1, 0)) % 2);
      if (replies[part].size() > 0 && replies[part][0].due <= cycle) begin
        bus_valid[b] = 1'b1;
        bus_fetch[b] = 1'b1;
        bus_peer[b] = replies[part][0].peer;
        bus_record[b] = replies[part][0].record;
        void'(replies[part].pop_front());
        sent = 1'b1;
      end
    end
    if (sent) begin
      return;
    end

    foreach (forced_notes[f]) begin
      n = forced_notes[f];
      part = partition_of(posts[n].peer);
      if (part / 2 == b && cycle - posts[n].posted >= note_delay) begin
        forced_notes.delete(f);
        foreach (unnoted[part][u]) begin
          if (unnoted[part][u] == n) begin
            unnoted[part].delete(u);
            break;
          end
        end
        sent = 1'b1;
        break;
      end
    end
    if (!sent && draw(note_rate)) begin
      part = 2 * b + $urandom_range(1, 0);
      i = pick_note(part);
      if (i < 0) begin
        part = part ^ 1;
        i = pick_note(part);
      end
      if (i >= 0) begin
        n = unnoted[part][i];
        unnoted[part].delete(i);
        sent = 1'b1;
      end
    end
    if (!sent) begin
      return;
    end
    posts[n].noted = cycle;
    bus_valid[b] = 1'b1;
    bus_fetch[b] = 1'b0;
    bus_peer[b] = posts[n].peer;
    bus_slot[b] = posts[n].slot;
    bus_record[b] = posts[n].record;
  endfunction


  // The match partitions take operations in order and return a credit for each.
  function automatic void serve_operations();
    op_t    op;
    longint due;

    for (int j = 0; j < 4; j++) begin
      if (op_queue[j].size() > 0 && op_queue[j][0].arrived < cycle && draw(take_rate)) begin
        op = op_queue[j].pop_front();
        due = cycle + 1 + $urandom_range(credit_delay_max, 0);
        if (op_credit_due[j].size() > 0 && op_credit_due[j][$] >= due) begin
          due = op_credit_due[j][$] + 1;
        end
        op_credit_due[j].push_back(due);
        if (op.fetch) begin
          due = cycle + 2 + $urandom_range(reply_delay_max, 0);
          if (replies[j].size() > 0 && replies[j][$].due > due) begin
            due = replies[j][$].due;
          end
          replies[j].push_back('{due, op.peer, op.record});
        end
      end
      if (op_credit_due[j].size() > 0 && op_credit_due[j][0] <= cycle) begin
        void'(op_credit_due[j].pop_front());
        op_credit[j] = 1'b1;
        op_credits_sent[j]++;
      end
    end
  endfunction

  // CYCLE
  // Outputs are read and inputs driven at the falling edge. All outputs come from
  // flip-flops, so a transfer is known here from the values of this cycle.
  always @(negedge clk) begin : step
    bit in_use_low;

    cycle++;
    if (cycle > watchdog_cycles) begin
      $display("ERROR cycle %0d [%s] watchdog expired", cycle, phase);
      $display("BENCH FAIL");
      $finish;
    end

    // outputs of this cycle
    if (scan_out !== 2'b00) begin
      fail($sformatf("scan_out %b", scan_out));
    end
    if (reset_prev) begin
      if (desc_out_valid !== 1'b0 || slot_valid !== 1'b0 || op_valid !== 4'd0 ||
          eager_done_valid !== 1'b0 || desc_in_ready !== 1'b0 || check_valid !== 1'b0) begin
        fail($sformatf("outputs not idle in reset: wr_desc %b slot %b op %b eager_done %b ready %b check %b",
                       desc_out_valid, slot_valid, op_valid, eager_done_valid, desc_in_ready, check_valid));
      end
    end else begin
      if (reset_prev2 && desc_in_ready !== 1'b0) begin
        fail("desc_in_ready in the first cycle after the reset");
      end
      if (!enable_prev && desc_in_ready !== 1'b0) begin
        fail("desc_in_ready with desc_in_enable low");
      end
      check_slot_feed();
      check_operations();
      check_charge();
      check_eager_done();
      check_output();
    end

    // inputs of this cycle
    idle_inputs();
    reset_prev2 = reset_prev;
    if (reset_cycles_left > 0) begin
      reset_cycles_left--;
      rst_n = 1'b0;
      desc_in_enable = 1'(enable);
      desc_out_ready = 1'b0;

      // The units around the partition are cleared at the same edge, so their
      // last messages may still be on the ports at the first one. They are lost.
      if (!reset_prev) begin
        resets_done++;
        desc_in_valid = 1'($urandom);
        slot_credit = 1'($urandom);
        post_valid = 1'($urandom);
        cover_valid = 1'($urandom);
        retry_valid = 1'(credit_range(1, 0));
        bus_valid = 2'($urandom);
        op_credit = 4'($urandom);
      end
      clear_model();
      reset_prev = 1'b1;
      ready_stall = 0;
    end else begin
      rst_n = 1'b1;
      reset_prev = 1'b0;
      desc_in_enable = 1'(enable);

      drive_descriptor();
      drive_post();
      if (credit_owed > 0 && draw(credit_rate)) begin
        slot_credit = 1'b1;
        credit_owed--;
        slot_credits_sent++;
      end
      drive_cover();
      drive_retry();
      drive_bus(0);
      drive_bus(1);
      serve_operations();
      desc_out_ready = draw(ready_rate);
      if (desc_out_valid === 1'b1 && desc_out_ready) begin
        take_output();
      end

      // The ready may stay low only while the allocation queue is full of
      // descriptors or no slot is free, or for a short write queue stall.
      in_use_low = (listed_posts() + slot_queue.size() < SLOTS - ALLOC_DEPTH - 2 * SLOT_CREDITS);
      if (enable_prev && !reset_prev2 && desc_in_ready !== 1'b1 && in_use_low &&
          descs.size() < posts.size() + ALLOC_DEPTH - 4) begin
        ready_stall++;
        if (ready_stall == 64) begin
          fail("desc_in_ready low for 64 cycles with room in the allocation queue");
        end
      end else begin
        ready_stall = 0;
      end
    end

    out_valid_prev = (desc_out_valid === 1'b1);
    out_ready_prev = desc_out_ready;
    out_data_prev = desc_out_data;
    enable_prev = enable;
  end

  // SCENARIO STEPS
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic apply_reset(int length);
    reset_cycles_left = length;
    wait_cycles(length + 1);
  endtask

  function automatic bit drained();
    if (sent_total != posts.size() || eager_done_due || forced_peer.size() > 0 || covers_due.size() > 0 ||
        retries_due.size() > 0) begin
      return 1'b0;
    end
    for (int j = 0; j < 4; j++) begin
      if (op_queue[j].size() > 0 || replies[j].size() > 0 || retire_due[j].size() > 0 ||
          op_credit_due[j].size() > 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void report_outstanding();
    int shown;

    shown = 0;
    for (int p = 0; p < 256 && shown < 8; p++) begin
      if (peer_order[p].size() > 0) begin
        $display("  peer %0d: %0d posts waiting, head post %0d kind %0d slot %0d noted %0d fetched %0d checked %0d covered %0d refused %0d retried %0d descriptor %0b",
                 p, peer_order[p].size(), peer_order[p][0], posts[peer_order[p][0]].kind,
                 posts[peer_order[p][0]].slot, posts[peer_order[p][0]].noted, posts[peer_order[p][0]].fetched,
                 posts[peer_order[p][0]].checked, posts[peer_order[p][0]].covered, posts[peer_order[p][0]].refused,
                 posts[peer_order[p][0]].retried, peer_order[p][0] < descs.size());
        shown++;
      end
    end
    for (int j = 0; j < 4; j++) begin
      $display("  partition %0d: %0d operations waiting, %0d replies, %0d retires due, %0d credits due",
               j, op_queue[j].size(), replies[j].size(), retire_due[j].size(), op_credit_due[j].size());
    end
  endfunction

  // Post records and descriptors catch up with each other and stop there.
  function automatic void flow_settings();
    post_rate = 1000;
    desc_rate = 1000;
    note_rate = 1000;
    ready_rate = 1000;
    take_rate = 1000;
    credit_rate = 1000;
    desc_lead_max = 0;
    post_lead_max = 0;
    note_delay = 4;
    note_bank = -1;
    credit_delay_max = 2;
    reply_delay_max = 6;
    cover_delay_min = 1;
    cover_delay_max = 8;
    cover_long_rate = 0;
    cover_hold = 1'b0;
    cover_held_peers.delete();
    refuse_rate = 0;
    refuse_peers.delete();
    retry_delay_min = 1;
    retry_delay_max = 40;
    retry_long_rate = 0;
    retry_hold = 1'b0;
    retry_held_peers.delete();
    enable = 1'b1;
  endfunction

  // Everything posted must leave, every retire and fetch must be served, and the
  // slot feed must fill the ingress queue again.
  task automatic drain(string what, int limit = 20000);
    longint start;

    flow_settings();
    start = cycle;
    while (!drained() || posts.size() != descs.size()) begin
      if (cycle - start > limit) begin
        fail($sformatf("%s: not drained after %0d cycles, %0d of %0d posts sent, %0d descriptors taken, %0d slots queued",
                       what, limit, sent_total, posts.size(), descs.size(), slot_queue.size()));
        foreach (posts[k]) begin
          if (posts[k].sent < 0 && posts[k].retried >= 0 && posts[k].fetched < posts[k].retried &&
              posts[k].checked < posts[k].retried) begin
            fail($sformatf("%s: parked post %0d of peer %0d has had no charge request since its retry at cycle %0d",
                           what, k, posts[k].peer, posts[k].retried));
          end
        end
        report_outstanding();
        return;
      end
      @(posedge clk);
    end
    wait_cycles(40);
    if (!drained()) begin
      fail($sformatf("%s: output after the drain", what));
    end
    if (slot_queue.size() != SLOT_CREDITS || credit_owed != 0) begin
      fail($sformatf("%s: %0d slots queued after the drain, expected %0d", what, slot_queue.size(), SLOT_CREDITS));
    end
    if (desc_in_ready !== 1'b1) begin
      fail($sformatf("%s: desc_in_ready low with nothing in flight", what));
    end
    if (charge_open != 0) begin
      fail($sformatf("%s: %0d charge requests still open after the drain", what, charge_open));
    end
    if (PROBES && record_free != RECORD_ENTRIES) begin
      fail($sformatf("%s: %0d record entries free after the drain, expected %0d", what, record_free,
                     RECORD_ENTRIES));
    end
  endtask

  localparam int FIELD_NOTED   = 0;
  localparam int FIELD_COVERED = 1;
  localparam int FIELD_SHOWN   = 2;
  localparam int FIELD_SENT    = 3;
  localparam int FIELD_CHECKED = 4;
  localparam int FIELD_REFUSED = 5;
  localparam int FIELD_RETRIED = 6;

  function automatic longint post_field(int n, int field);
    if (n >= posts.size()) begin
      return -1;
    end
    case (field)
      FIELD_NOTED: return posts[n].noted;
      FIELD_COVERED: return posts[n].covered;
      FIELD_CHECKED: return posts[n].checked;
      FIELD_REFUSED: return posts[n].refused;
      FIELD_RETRIED: return posts[n].retried;
      FIELD_SHOWN: return posts[n].shown;
      default: return posts[n].sent;
    endcase
  endfunction

  // With after given, a field set in that cycle or earlier does not count.
  task automatic wait_post(int n, int field, string what, int limit, longint after = -1);
    longint start;

    start = cycle;
    while (post_field(n, field) <= after) begin
      if (cycle - start > limit) begin
        fail($sformatf("%s: nothing after %0d cycles", what, limit));
        return;
      end
      @(posedge clk);
    end
  endtask

  function automatic void use_peers_all();
    peer_pool.delete();
    for (int p = 0; p < 256; p++) begin
      peer_pool.push_back(8'(p));
    end
  endfunction

  function automatic void use_peers_random(int count);
    peer_pool.delete();
    for (int i = 0; i < count; i++) begin
      peer_pool.push_back(8'($urandom));
    end
  endfunction

  function automatic void use_peers_partitions(bit [3:0] parts, int count);
    bit [7:0] peer;

    peer_pool.delete();
    while (peer_pool.size() < count) begin
      peer = 8'($urandom);
      if (parts[partition_of(peer)]) begin
        peer_pool.push_back(peer);
      end
    end
  endfunction

  function automatic bit [7:0] peer_in(int part);
    bit [7:0] peer;

    do begin
      peer = 8'($urandom);
    end while (partition_of(peer) != 2'(part));
    return peer;
  endfunction

  function automatic bit [7:0] peer_of_group(int group, int part);
    for (int i = 0; i < 16; i++) begin
      if (partition_of(8'(16 * group + i)) == 2'(part)) begin
        return 8'(16 * group + i);
      end
    end
    return 8'(16 * group);
  endfunction

  // The buffer is sampled at the rising edge, so the values are those of the cycle that ends there.
`ifndef FUNCTIONAL
  always @(posedge clk) begin : record_probe
    bit [1:0] note;
    bit [1:0] keep;
    bit [1:0][8:0] slot;

    if (rst_n === 1'b1 && !reset_prev) begin
      kept_now = 0;
      for (int i = 0; i < RECORD_ENTRIES; i++) begin
        kept_now += int'(dut.u_records.entry_state[i] == 2'd3);
      end
      if (kept_now > kept_most) begin
        kept_most = kept_now;
      end
      if (kept_now > KEPT_MOST) begin
        fail($sformatf("%0d records kept behind their heads, at most %0d expected", kept_now, KEPT_MOST));
      end
      if (dut.keep0 && dut.keep1) begin
        double_keeps++;
        if (int'(dut.u_records.free_count) < double_keep_free) begin
          double_keep_free = int'(dut.u_records.free_count);
        end
      end
      parked_drops += int'(dut.promote_drop && dut.promote_kept) + int'(dut.append_drop && dut.append_kept);
      head_stores += int'(dut.store0) + int'(dut.store1);

      note = {dut.note1_valid, dut.note0_valid};
      keep = {dut.keep1, dut.keep0};
      slot = {dut.bus1_slot_q, dut.bus0_slot_q};
      for (int b = 0; b < 2; b++) begin
        if (watch_on && note[b] && slot[b] == watch_slot) begin
          watch_kept = keep[b];
          watch_free = int'(dut.u_records.free_count);
          if (dut.release_valid_q && dut.release_slot_q == watch_head && dut.release_next == watch_slot) begin
            watch_meet = MEET_RELEASE;
          end else if (dut.promote_valid_q && dut.promote_slot_q == watch_slot) begin
            watch_meet = MEET_PROMOTE;
          end else if (dut.append_valid && dut.append_done && dut.append_slot == watch_slot) begin
            watch_meet = dut.append_head ? MEET_APPEND_EMPTY : MEET_APPEND_BEHIND;
          end else if (dut.u_lists.at_head_q[watch_slot]) begin
            watch_meet = MEET_HEAD;
          end else begin
            watch_meet = MEET_BEHIND;
          end
        end
      end
    end else begin
      kept_now = 0;
    end
    record_free = int'(dut.u_records.free_count);
  end

  always @(posedge clk) begin : buffer_probe
    bit [RECORD_ENTRIES-1:0] free;

    link_now = $countones(dut.u_lists.pending_valid);
    for (int i = 0; i < RECORD_ENTRIES; i++) begin
      free[i] = dut.u_records.entry_state[i] == 2'd0;
    end
    if (rst_n === 1'b1 && dut.u_records.reserve_fetch && dut.u_records.reserve_promote && free[23:0] == '0
        && free[26:24] == 3'b111) begin
      rank_four_hits++;
    end
  end
`endif

  function automatic string meet_name(int meet);
    case (meet)
      MEET_BEHIND: return "behind its head";
      MEET_RELEASE: return "with its head released";
      MEET_PROMOTE: return "in the promote stage";
      MEET_APPEND_EMPTY: return "with its append to an empty list";
      MEET_APPEND_BEHIND: return "with its append behind the head";
      MEET_HEAD: return "at the head";
      default: return "never";
    endcase
  endfunction

  function automatic void watch_begin(bit [7:0] peer, bit [8:0] head_slot, bit [8:0] slot);
    watch_on = 1'b1;
    watch_peer = peer;
    watch_head = head_slot;
    watch_slot = slot;
    watch_meet = MEET_NONE;
    watch_kept = 1'b0;
    watch_free = -1;
    watch_fetches = 0;
    watch_fetch_retire = 0;
  endfunction

  // DIRECTED CASES
  // One post on an idle unit, with its descriptor written well before.
  task automatic latency_case(bit [1:0] kind, bit [7:0] peer, string what);
    int     n;
    longint event_cycle;
    int     edges;

    n = posts.size();
    desc_lead_max = 1;
    desc_rate = 1000;
    while (descs.size() <= n) begin
      @(posedge clk);
    end
    wait_cycles(6);
    forced_peer.push_back(peer);
    forced_kind.push_back(kind);
    while (posts.size() <= n) begin
      @(posedge clk);
    end
    if (kind == KIND_RENDEZVOUS) begin
      wait_cycles(8);
      forced_notes.push_back(n);
      wait_post(n, FIELD_NOTED, {what, " notification"}, 50);
      event_cycle = posts[n].noted;
      edges = NOTE_EDGES;
    end else begin
      event_cycle = posts[n].posted;
      edges = EAGER_EDGES;
    end
    wait_post(n, FIELD_SHOWN, what, 50);
    if (posts[n].shown >= 0 && posts[n].shown - event_cycle != 1 + edges) begin
      fail($sformatf("%s: wr_desc_valid %0d cycles after the input, expected %0d", what,
                     posts[n].shown - event_cycle, 1 + edges));
    end
    wait_post(n, FIELD_SENT, {what, " transfer"}, 50);
    desc_lead_max = 0;
  endtask

  // The parked path on an idle unit, with the cover sent as soon as the
  // request is seen. Its notification comes at the head, so the length goes
  // to the request queue at once, or before a rendezvous post ahead of it
  // leaves, so the release fetches it when it comes to the head.
  task automatic parked_round_trip(bit [7:0] peer, bit early_note);
    int     n;
    longint start;

    n = posts.size() + int'(early_note);
    desc_lead_max = 2;
    desc_rate = 1000;
    while (descs.size() <= n) begin
      @(posedge clk);
    end
    wait_cycles(6);
    if (early_note) begin
      forced_peer.push_back(peer);
      forced_kind.push_back(KIND_RENDEZVOUS);
    end
    forced_peer.push_back(peer);
    forced_kind.push_back(KIND_PARKED);
    while (posts.size() <= n) begin
      @(posedge clk);
    end
    cover_delay_min = 0;
    cover_delay_max = 0;
    if (early_note) begin
      wait_cycles(6);
      forced_notes.push_back(n);
      wait_post(n, FIELD_NOTED, "parked notification", 50);
      wait_cycles(6);
      forced_notes.push_back(n - 1);
      wait_post(n - 1, FIELD_NOTED, "rendezvous notification", 50);
      wait_post(n - 1, FIELD_SENT, "rendezvous post ahead of a parked post", 50);
      start = posts[n - 1].sent;
    end else begin
      wait_cycles(8);
      forced_notes.push_back(n);
      wait_post(n, FIELD_NOTED, "parked notification", 50);
      start = posts[n].noted;
    end
    wait_post(n, FIELD_SENT, "parked post", 100);
    if (posts[n].sent >= 0) begin
      if (early_note) begin
        $display("parked round trip by fetch: from the wr_desc transfer ahead, fetch at %0d, request at %0d, cover at %0d, wr_desc_valid at %0d cycles",
                 posts[n].fetched - start, posts[n].checked - start, posts[n].covered - start, posts[n].shown - start);
      end else begin
        $display("parked round trip at the head: from the notification, request at %0d, cover at %0d, wr_desc_valid at %0d cycles",
                 posts[n].checked - start, posts[n].covered - start, posts[n].shown - start);
      end
    end
    cover_delay_min = 1;
    cover_delay_max = 8;
    desc_lead_max = 0;
  endtask

  task automatic directed_reset_and_enable();
    phase = "reset_enable";
    enable = 1'b0;
    flow_settings();
    enable = 1'b0;
    apply_reset(4);
    wait_cycles(30);
    if (descs.size() != 0) begin
      fail("descriptor taken with desc_in_enable low");
    end
    if (slot_queue.size() != SLOT_CREDITS) begin
      fail($sformatf("%0d slots fed after the reset, expected %0d", slot_queue.size(), SLOT_CREDITS));
    end
    for (int i = 1; i < fed_log.size(); i++) begin
      if (fed_log[i][8] == fed_log[i - 1][8]) begin
        fail($sformatf("slots %0d and %0d after the reset come from one bank", fed_log[i - 1], fed_log[i]));
      end
    end
    enable = 1'b1;
    wait_cycles(4);
    if (desc_in_ready !== 1'b1) begin
      fail("desc_in_ready low after desc_in_enable rose");
    end
  endtask

  task automatic directed_latency();
    phase = "latency";
    flow_settings();
    post_rate = 0;
    note_rate = 0;
    latency_case(KIND_EAGER, peer_in(0), "eager");
    latency_case(KIND_RENDEZVOUS, peer_in(1), "rendezvous M1");
    latency_case(KIND_RENDEZVOUS, peer_in(2), "rendezvous M2");
    latency_case(KIND_EAGER, peer_in(3), "eager M3");
    parked_round_trip(peer_in(2), 1'b0);
    parked_round_trip(peer_in(3), 1'b1);
    drain("latency");
  endtask

  // Descriptors up to the whole allocation queue ahead, then post records as far ahead.
  task automatic directed_skew();
    phase = "skew";
    flow_settings();
    use_peers_all();
    eager_share = 1000;
    parked_share = 0;
    post_rate = 0;
    desc_lead_max = 1000;
    wait_cycles(150);
    if (descs.size() - posts.size() != ALLOC_DEPTH) begin
      fail($sformatf("descriptors ahead by %0d, expected %0d", descs.size() - posts.size(), ALLOC_DEPTH));
    end
    post_rate = 1000;
    desc_lead_max = 0;
    drain("descriptors ahead");

    phase = "skew";
    desc_rate = 0;
    post_rate = 1000;
    post_lead_max = 1000;
    wait_cycles(200);
    if (posts.size() - descs.size() != ALLOC_DEPTH) begin
      fail($sformatf("post records ahead by %0d, expected %0d", posts.size() - descs.size(), ALLOC_DEPTH));
    end
    drain("post records ahead");
  endtask

  // Every slot listed, then only slots of bank 0 released, so bank 1 has none free.
  task automatic directed_fill();
    int from;

    phase = "fill";
    flow_settings();
    use_peers_all();
    eager_share = 0;
    parked_share = 0;
    note_rate = 0;
    post_rate = 1000;
    desc_lead_max = ALLOC_DEPTH;
    wait_cycles(900);
    if (listed_posts() != SLOTS) begin
      fail($sformatf("%0d posts listed with every slot taken, expected %0d", listed_posts(), SLOTS));
    end
    from = fed_log.size();
    note_bank = 0;
    note_rate = 1000;
    wait_cycles(600);
    if (fed_log.size() - from < 16) begin
      fail($sformatf("only %0d slots fed after bank 0 freed some", fed_log.size() - from));
    end
    for (int i = from; i < fed_log.size(); i++) begin
      if (fed_log[i][8]) begin
        fail($sformatf("slot %0d fed from bank 1, which has none free", fed_log[i]));
        break;
      end
    end
    drain("fill", 40000);
  endtask

  // The output is blocked and more heads are notified than the record buffer holds.
  task automatic directed_records();
    int fetches_before;
    int first;
    int heads;

    phase = "records";
    flow_settings();
    post_rate = 0;
    note_rate = 0;
    eager_share = 0;
    parked_share = 0;
    ready_rate = 0;
    desc_lead_max = ALLOC_DEPTH;
    heads = RECORD_ENTRIES + 4;

    // three eager posts fill the output
    for (int i = 0; i < OUTPUT_ENTRIES; i++) begin
      forced_peer.push_back(peer_in(i));
      forced_kind.push_back(KIND_EAGER);
    end
    first = posts.size() + OUTPUT_ENTRIES;
    use_peers_all();
    for (int i = 0; i < heads; i++) begin
      forced_peer.push_back(8'(12 * i + 5));
      forced_kind.push_back(KIND_RENDEZVOUS);
    end
    wait_cycles(60);
    fetches_before = fetches_seen;
    for (int i = 0; i < heads; i++) begin
      forced_notes.push_back(first + i);
    end
    wait_cycles(40);
    ready_rate = 1000;
    wait_cycles(200);
    if (sent_total != posts.size()) begin
      fail($sformatf("records: %0d of %0d posts sent", sent_total, posts.size()));
    end
    // Bus 1 stores only with two entries free, so the last entry can go
    // unused when bus 1 brings the notification that finds it.
    if (fetches_seen - fetches_before < heads - RECORD_ENTRIES
        || fetches_seen - fetches_before > heads - RECORD_ENTRIES + 1) begin
      fail($sformatf("%0d records fetched with the buffer full, expected %0d or %0d", fetches_seen - fetches_before,
                     heads - RECORD_ENTRIES, heads - RECORD_ENTRIES + 1));
    end
    drain("records");
  endtask

  // Rendezvous posts of a few peers of partition 0, whose notifications all
  // come on bus 0, one a cycle. The slots behind the heads are notified
  // first, tail first, then the heads. With the output held, only the record
  // buffer changes until the heads are notified.
  task automatic kept_round(string what, int peers, int depth, bit hold_output, bit heads_too, int expected);
    bit [7:0] chosen[$];
    bit [7:0] peer;
    int       first;
    int       fetches_before;

    phase = what;
    flow_settings();
    post_rate = 0;
    note_rate = 0;
    desc_lead_max = ALLOC_DEPTH;
    while (chosen.size() < peers) begin
      peer = peer_in(0);
      if (!(peer inside {chosen})) begin
        chosen.push_back(peer);
      end
    end
    if (hold_output) begin
      ready_rate = 0;
      for (int i = 0; i < OUTPUT_ENTRIES; i++) begin
        forced_peer.push_back(peer_in(1));
        forced_kind.push_back(KIND_EAGER);
      end
    end
    first = posts.size() + forced_peer.size();
    for (int d = 0; d < depth; d++) begin
      foreach (chosen[i]) begin
        forced_peer.push_back(chosen[i]);
        forced_kind.push_back(KIND_RENDEZVOUS);
      end
    end
    while (forced_peer.size() > 0) begin
      @(posedge clk);
    end
    wait_cycles(20);
    fetches_before = fetches_seen;

    for (int n = posts.size() - 1; n >= first + peers; n--) begin
      forced_notes.push_back(n);
    end
    while (forced_notes.size() > 0) begin
      @(posedge clk);
    end
    wait_cycles(4);
    if (!heads_too) begin
      return;
    end
    for (int n = first; n < first + peers; n++) begin
      forced_notes.push_back(n);
    end
    while (forced_notes.size() > 0) begin
      @(posedge clk);
    end
    wait_cycles(4);
    ready_rate = 1000;
    wait_cycles(50 + 4 * peers * depth);
    if (sent_total != posts.size()) begin
      fail($sformatf("%s: %0d of %0d posts sent", what, sent_total, posts.size()));
      report_outstanding();
    end
    $display("%s: %0d records fetched for %0d slots notified behind their heads", what,
             fetches_seen - fetches_before, peers * (depth - 1));
    if (fetches_seen - fetches_before != expected) begin
      fail($sformatf("%s: %0d records fetched, expected %0d", what, fetches_seen - fetches_before, expected));
    end
    drain(what);
  endtask

  // Records of slots behind their heads are kept while KEEP_FREE of the
  // RECORD_ENTRIES entries stay free, so RECORD_ENTRIES - KEEP_FREE + 1 of
  // them when they come one a cycle, and the others are fetched. One peer
  // with that many slots behind its head needs every entry free, which shows
  // that none was lost after the buffer filled or after a reset with records
  // kept. Four peers with 8 slots each behind their heads overfill the
  // buffer.
  localparam int KEPT_ONE_A_CYCLE = RECORD_ENTRIES - KEEP_FREE + 1;

  task automatic directed_kept();
    kept_round("kept_one_peer", 1, KEPT_ONE_A_CYCLE + 1, 1'b0, 1'b1, 0);
    kept_round("kept_full", 4, 9, 1'b1, 1'b1, 4 * 8 - KEPT_ONE_A_CYCLE);
    kept_round("kept_after_full", 1, KEPT_ONE_A_CYCLE + 1, 1'b1, 1'b1, 0);
    kept_round("kept_reset", 2, 6, 1'b1, 1'b0, 0);
    apply_reset(2);
    kept_round("kept_after_reset", 1, KEPT_ONE_A_CYCLE + 1, 1'b0, 1'b1, 0);
  endtask

  // Rendezvous posts of one peer whose head stays unnotified. The records of
  // the slots behind it are kept, one a cycle, so the buffer is left with
  // RECORD_ENTRIES - count entries free as long as count is at most
  // RECORD_ENTRIES - KEEP_FREE + 1.
  task automatic hold_kept(bit [7:0] peer, int count, output int head_post);
    head_post = posts.size() + forced_peer.size();
    for (int i = 0; i <= count; i++) begin
      forced_peer.push_back(peer);
      forced_kind.push_back(KIND_RENDEZVOUS);
    end
    while (forced_peer.size() > 0) begin
      @(posedge clk);
    end
    wait_cycles(8);
    for (int n = head_post + 1; n <= head_post + count; n++) begin
      forced_notes.push_back(n);
    end
    while (forced_notes.size() > 0) begin
      @(posedge clk);
    end
    wait_cycles(4);
    if (PROBES && record_free != RECORD_ENTRIES - count) begin
      fail($sformatf("%0d record entries free with %0d records kept, expected %0d", record_free,
                     count, RECORD_ENTRIES - count));
    end
  endtask

  function automatic void meet_verdict(string what, int meet, int fetches, bit kept);
    $display("%s: notification %s, %0d entries free, kept %0b, %0d fetches (%0d with the retire)", what,
             meet_name(watch_meet), watch_free, watch_kept, watch_fetches, watch_fetch_retire);
    if (PROBES && watch_meet != meet) begin
      fail($sformatf("%s: the notification came %s, the case needs it %s", what, meet_name(watch_meet),
                     meet_name(meet)));
    end
    if (PROBES && watch_kept != kept) begin
      fail($sformatf("%s: record kept %0b, expected %0b", what, watch_kept, kept));
    end
    if (watch_fetches != fetches) begin
      fail($sformatf("%s: %0d fetches for the slot, expected %0d", what, watch_fetches, fetches));
    end
  endfunction

  // The head S1 of a peer on bus 1 and its next slot S2. S1 is notified at the
  // head and leaves by the express read, and S2's notification follows after
  // lag cycles, so that it meets S1's release (lag 1) or S2's promote stage
  // (lag 2). Another peer's kept records leave fill entries taken.
  task automatic meet_release(string what, int fill, int lag, int meet, int fetches, bit kept);
    bit [7:0] holder;
    bit [7:0] peer;
    int       hold_head;
    int       first;

    phase = what;
    flow_settings();
    post_rate = 0;
    note_rate = 0;
    desc_lead_max = ALLOC_DEPTH;
    holder = peer_in(0);
    peer = peer_in(2);
    if (fill > 0) begin
      hold_kept(holder, fill, hold_head);
    end
    first = posts.size();
    for (int i = 0; i < 2; i++) begin
      forced_peer.push_back(peer);
      forced_kind.push_back(KIND_RENDEZVOUS);
    end
    while (forced_peer.size() > 0) begin
      @(posedge clk);
    end
    wait_cycles(8);

    watch_begin(peer, posts[first].slot, posts[first + 1].slot);
    forced_notes.push_back(first);
    wait_cycles(lag);
    forced_notes.push_back(first + 1);
    wait_post(first + 1, FIELD_SENT, {what, ": S2 left"}, 300);
    wait_cycles(20);
    meet_verdict(what, meet, fetches, kept);
    watch_on = 1'b0;
    if (fill > 0) begin
      forced_notes.push_back(hold_head);
    end
    drain(what);
  endtask

  // A post whose notification lands in the cycle of its append, which starts
  // a new list or goes behind an unnotified head S1.
  task automatic meet_append(string what, int fill, bit behind, int meet, int fetches, bit kept);
    bit [7:0] holder;
    bit [7:0] peer;
    int       hold_head;
    int       first;
    int       n;

    phase = what;
    flow_settings();
    post_rate = 0;
    note_rate = 0;
    desc_lead_max = ALLOC_DEPTH;
    holder = peer_in(0);
    peer = peer_in(2);
    if (fill > 0) begin
      hold_kept(holder, fill, hold_head);
    end
    first = posts.size();
    if (behind) begin
      forced_peer.push_back(peer);
      forced_kind.push_back(KIND_RENDEZVOUS);
      while (forced_peer.size() > 0) begin
        @(posedge clk);
      end
    end
    wait_cycles(10);

    n = posts.size();
    watch_begin(peer, behind ? posts[first].slot : 9'd0, 9'd0);
    forced_peer.push_back(peer);
    forced_kind.push_back(KIND_RENDEZVOUS);
    while (posts.size() <= n) begin
      @(posedge clk);
    end
    watch_slot = posts[n].slot;
    note_delay = 0;
    forced_notes.push_back(n);
    wait_cycles(10);
    if (behind) begin
      forced_notes.push_back(first);
    end
    wait_post(n, FIELD_SENT, {what, ": appended post left"}, 300);
    wait_cycles(20);
    meet_verdict(what, meet, fetches, kept);
    watch_on = 1'b0;
    if (fill > 0) begin
      forced_notes.push_back(hold_head);
    end
    drain(what);
  endtask

  task automatic directed_meet();
    meet_release("meet_release_short", RECORD_ENTRIES - KEEP_FREE + 1, 1, MEET_RELEASE, 1, 1'b0);
    meet_release("meet_release_edge", RECORD_ENTRIES - KEEP_FREE, 1, MEET_RELEASE, 0, 1'b1);
    meet_release("meet_release_room", 0, 1, MEET_RELEASE, 0, 1'b1);
    meet_release("meet_promote_short", RECORD_ENTRIES - KEEP_FREE + 1, 2, MEET_PROMOTE, 0, 1'b0);
    meet_release("meet_promote_room", 0, 2, MEET_PROMOTE, 0, 1'b0);
    meet_append("meet_append_new_short", RECORD_ENTRIES - KEEP_FREE + 1, 1'b0, MEET_APPEND_EMPTY, 0, 1'b0);
    meet_append("meet_append_new_room", 0, 1'b0, MEET_APPEND_EMPTY, 0, 1'b0);
    meet_append("meet_append_behind_short", RECORD_ENTRIES - KEEP_FREE + 1, 1'b1, MEET_APPEND_BEHIND, 1, 1'b0);
    meet_append("meet_append_behind_room", 0, 1'b1, MEET_APPEND_BEHIND, 0, 1'b1);
  endtask

  // Two peers, one on each bus, with unnotified heads and slots behind them
  // notified on both buses in the same cycles. From RECORD_ENTRIES free the
  // pairs cross the threshold at KEEP_FREE free and leave KEPT_MOST kept and
  // 4 free, the most possible. Each peer has enough slots behind its head to
  // get there.
  // Heads of six other peers are then notified with the output held, and
  // exactly four of them find an entry. The rest are fetched once entries are
  // freed, and every post leaves with its own record.
  localparam int BOUND_BEHIND = KEPT_MOST / 2 + 2;   // slots behind each of the two heads

  task automatic kept_bound(string what, int offset);
    bit [7:0] chosen[$];
    bit [7:0] others[$];
    bit [7:0] peer;
    int       first;
    int       heads_from;
    int       stores_before;

    phase = what;
    flow_settings();
    post_rate = 0;
    note_rate = 0;
    desc_lead_max = ALLOC_DEPTH;
    ready_rate = 0;
    chosen = '{peer_in(0), peer_in(2)};
    while (others.size() < 6) begin
      peer = peer_in(1 + 2 * (others.size() % 2));
      if (!(peer inside {others})) begin
        others.push_back(peer);
      end
    end
    for (int i = 0; i < OUTPUT_ENTRIES; i++) begin
      forced_peer.push_back(peer_in(1));
      forced_kind.push_back(KIND_EAGER);
    end
    first = posts.size() + forced_peer.size();
    for (int d = 0; d <= BOUND_BEHIND; d++) begin
      foreach (chosen[i]) begin
        forced_peer.push_back(chosen[i]);
        forced_kind.push_back(KIND_RENDEZVOUS);
      end
    end
    heads_from = first + forced_peer.size() - OUTPUT_ENTRIES;
    foreach (others[i]) begin
      forced_peer.push_back(others[i]);
      forced_kind.push_back(KIND_RENDEZVOUS);
    end
    while (forced_peer.size() > 0) begin
      @(posedge clk);
    end
    wait_cycles(20);

    kept_most = 0;
    double_keeps = 0;
    double_keep_free = RECORD_ENTRIES + 1;
    for (int i = 0; i < offset; i++) begin
      forced_notes.push_back(first + 2 * (BOUND_BEHIND - i));
    end
    while (forced_notes.size() > 0) begin
      @(posedge clk);
    end
    for (int d = BOUND_BEHIND; d >= 1; d--) begin
      if (d <= BOUND_BEHIND - offset) begin
        forced_notes.push_back(first + 2 * d);
      end
      forced_notes.push_back(first + 2 * d + 1);
    end
    while (forced_notes.size() > 0) begin
      @(posedge clk);
    end
    wait_cycles(4);
    $display("%s: %0d kept at most, %0d cycles with two keeps, fewest free before two keeps %0d, %0d free now", what,
             kept_most, double_keeps, double_keep_free, record_free);
    if (PROBES && offset == 0 && (kept_most != KEPT_MOST || double_keep_free != KEEP_FREE)) begin
      fail($sformatf("%s: %0d kept at most and two keeps from %0d free, expected %0d and %0d", what, kept_most,
                     double_keep_free, KEPT_MOST, KEEP_FREE));
    end
    if (PROBES && offset != 0 && kept_most != KEPT_MOST - 1) begin
      fail($sformatf("%s: %0d kept at most, expected %0d", what, kept_most, KEPT_MOST - 1));
    end

    stores_before = head_stores;
    for (int i = heads_from; i < heads_from + others.size(); i++) begin
      forced_notes.push_back(i);
    end
    while (forced_notes.size() > 0) begin
      @(posedge clk);
    end
    wait_cycles(6);
    $display("%s: %0d of %0d heads stored beside %0d kept records", what, head_stores - stores_before,
             others.size(), kept_now);
    if (PROBES && head_stores - stores_before != RECORD_ENTRIES - kept_most) begin
      fail($sformatf("%s: %0d heads stored, expected %0d", what, head_stores - stores_before,
                     RECORD_ENTRIES - kept_most));
    end
    forced_notes.push_back(first);
    forced_notes.push_back(first + 1);
    while (forced_notes.size() > 0) begin
      @(posedge clk);
    end
    ready_rate = 1000;
    wait_cycles(300);
    if (sent_total != posts.size()) begin
      fail($sformatf("%s: %0d of %0d posts sent", what, sent_total, posts.size()));
      report_outstanding();
    end
    drain(what);
  endtask

  // A parked post notified behind an unnotified rendezvous head keeps its
  // length, which is dropped when it comes to the head. Its length is then
  // fetched for the charge request, and the entry must be free by the time
  // the post leaves.
  task automatic parked_kept(string what, bit fill);
    bit [7:0] holder;
    bit [7:0] peer;
    int       hold_head;
    int       first;
    int       drops_before;

    phase = what;
    flow_settings();
    post_rate = 0;
    note_rate = 0;
    desc_lead_max = ALLOC_DEPTH;
    holder = peer_in(0);
    peer = peer_in(2);
    if (fill) begin
      hold_kept(holder, RECORD_ENTRIES - KEEP_FREE - 1, hold_head);
    end
    first = posts.size();
    forced_peer.push_back(peer);
    forced_kind.push_back(KIND_RENDEZVOUS);
    forced_peer.push_back(peer);
    forced_kind.push_back(KIND_PARKED);
    while (forced_peer.size() > 0) begin
      @(posedge clk);
    end
    wait_cycles(8);
    watch_begin(peer, posts[first].slot, posts[first + 1].slot);
    forced_notes.push_back(first + 1);
    wait_post(first + 1, FIELD_NOTED, {what, ": parked notification"}, 50);
    wait_cycles(4);
    drops_before = parked_drops;
    forced_notes.push_back(first);
    wait_post(first + 1, FIELD_SENT, {what, ": parked post left"}, 300);
    wait_cycles(4);
    $display("%s: parked length %s, kept %0b, %0d dropped at the head, fetched %0b, %0d entries free after it left",
             what, meet_name(watch_meet), watch_kept, parked_drops - drops_before, posts[first + 1].fetched >= 0,
             record_free);
    if (posts[first + 1].fetched < 0 || (PROBES && (!watch_kept || parked_drops - drops_before != 1))) begin
      fail($sformatf("%s: kept %0b, %0d drops, fetched %0b, expected a kept length dropped once and fetched", what,
                     watch_kept, parked_drops - drops_before, posts[first + 1].fetched >= 0));
    end
    if (PROBES && record_free != RECORD_ENTRIES - (fill ? RECORD_ENTRIES - KEEP_FREE - 1 : 0)) begin
      fail($sformatf("%s: %0d entries free after the parked post left", what, record_free));
    end
    watch_on = 1'b0;
    if (fill) begin
      forced_notes.push_back(hold_head);
    end
    drain(what);
  endtask

  // Parked and rendezvous posts of few peers, notified late and out of
  // order, so that many slots are notified behind their heads.
  task automatic parked_kept_mix(int phases);
    int drops_before;

    drops_before = parked_drops;
    for (int i = 0; i < phases; i++) begin
      phase = $sformatf("parked_kept_mix_%0d", i);
      random_settings();
      use_peers_random($urandom_range(6, 2));
      parked_share = $urandom_range(600, 300);
      eager_share = $urandom_range(100, 0);
      note_delay = $urandom_range(60, 4);
      note_rate = $urandom_range(1000, 300);
      note_bank = -1;
      wait_cycles($urandom_range(1200, 300));
      if ($urandom_range(3, 0) == 0) begin
        drain(phase, 40000);
      end
    end
    phase = "parked_kept_mix_end";
    drain(phase, 40000);
    $display("parked_kept_mix: %0d kept parked lengths dropped at the head, %0d kept at most", parked_drops - drops_before,
             kept_most);
    if (PROBES && parked_drops == drops_before) begin
      fail("parked_kept_mix: no kept parked length reached its head");
    end
  endtask

  // A reset while both buses keep records behind unnotified heads and heads
  // hold records, then traffic again.
  task automatic kept_reset_traffic();
    bit [7:0] chosen[$];
    int       first;
    int       kept_before;

    phase = "kept_reset";
    flow_settings();
    post_rate = 0;
    note_rate = 0;
    desc_lead_max = ALLOC_DEPTH;
    ready_rate = 0;
    chosen = '{peer_in(0), peer_in(2), peer_in(1), peer_in(3)};
    for (int i = 0; i < OUTPUT_ENTRIES; i++) begin
      forced_peer.push_back(peer_in(1));
      forced_kind.push_back(KIND_EAGER);
    end
    first = posts.size() + forced_peer.size();
    for (int d = 0; d < 8; d++) begin
      foreach (chosen[i]) begin
        forced_peer.push_back(chosen[i]);
        forced_kind.push_back(KIND_RENDEZVOUS);
      end
    end
    while (forced_peer.size() > 0) begin
      @(posedge clk);
    end
    wait_cycles(20);
    for (int i = 2; i < 4; i++) begin
      forced_notes.push_back(first + i);
    end
    for (int d = 7; d >= 1; d--) begin
      forced_notes.push_back(first + 4 * d);
      forced_notes.push_back(first + 4 * d + 1);
    end
    for (int i = 0; i < 100 && kept_now < 6; i++) begin
      @(posedge clk);
    end
    kept_before = kept_now;
    apply_reset(1);
    wait_cycles(2);
    $display("kept_reset: reset with %0d records kept, %0d entries free after it", kept_before,
             record_free);
    if (PROBES && (kept_before == 0 || record_free != RECORD_ENTRIES || kept_now != 0)) begin
      fail($sformatf("kept_reset: %0d kept before the reset, %0d free and %0d kept after it", kept_before,
                     record_free, kept_now));
    end
    drain("kept_reset");
    parked_kept_mix(3);
    kept_round("kept_after_reset_traffic", 1, 12, 1'b0, 1'b1, 0);
  endtask

  // The match partitions stop taking operations, so retires back up in the queues.
  task automatic directed_operations();
    phase = "operations";
    flow_settings();
    use_peers_partitions(4'b0101, 64);
    eager_share = 100;
    parked_share = 100;
    post_rate = 600;
    desc_lead_max = 8;
    take_rate = 0;
    wait_cycles(400);
    take_rate = 100;
    wait_cycles(300);
    drain("operations");
  endtask

  // One post a cycle over many peers with the wire always ready. The release must
  // keep up, less a few cycles of the window.
  task automatic stream(string what, int eager, int peers, int note_wait, int goal);
    int from;
    int permille;

    phase = what;
    flow_settings();
    if (peers >= 256) begin
      use_peers_all();
    end else begin
      use_peers_random(peers);
    end
    eager_share = eager;
    parked_share = 0;
    post_rate = 1000;
    desc_lead_max = 16;
    post_lead_max = 16;
    note_delay = note_wait;
    credit_delay_max = 0;
    reply_delay_max = 2;
    wait_cycles(300);
    from = sent_total;
    wait_cycles(2000);
    permille = (sent_total - from) / 2;
    $display("%s: %0d released per thousand cycles", what, permille);
    if (permille < goal) begin
      fail($sformatf("%s: %0d released per thousand cycles, expected at least %0d", what, permille, goal));
    end
    drain(what);
  endtask

  // Notifications come in random order, so rendezvous slots behind their heads
  // need fetches. That costs the rendezvous stream 2% to 4%, and its bound is set
  // below that.
  task automatic directed_throughput();
    stream("eager_stream", 1000, 128, 4, 990);
    stream("rendezvous_stream", 0, 256, 4, 940);
    stream("mixed_stream", 500, 256, 12, 990);
  endtask

  // A reset of one edge in full traffic, then one with operations held by the
  // partitions, records stored and the output blocked. Traffic starts again
  // from a clean state after each.
  task automatic directed_reset_in_flight();
    phase = "reset_in_flight";
    flow_settings();
    use_peers_random(24);
    eager_share = 300;
    parked_share = 200;
    desc_lead_max = 16;
    post_lead_max = 16;
    wait_cycles(200);
    apply_reset(1);
    wait_cycles(200);
    drain("reset_in_flight");

    flow_settings();
    use_peers_random(24);
    eager_share = 300;
    parked_share = 200;
    take_rate = 0;
    desc_lead_max = 16;
    wait_cycles(150);
    ready_rate = 0;
    wait_cycles(60);
    apply_reset(2);
    flow_settings();
    use_peers_random(24);
    eager_share = 300;
    parked_share = 200;
    desc_lead_max = 16;
    wait_cycles(300);
    drain("reset_in_flight");
  endtask

  // Every slot is listed behind rendezvous heads, and only slots of bank 0 are
  // freed again. Eager posts then go behind tails in bank 0 with slots of bank 0,
  // after which an eager post of an idle peer must still leave. Those eager
  // posts wait behind heads that are never notified, so they keep their slots:
  // they stop while 16 slots are still free, since with none free no slot can
  // be fed at all.
  task automatic directed_one_bank();
    bit [7:0] idle_peer;
    int       probe;

    phase = "one_bank";
    flow_settings();
    use_peers_all();
    eager_share = 0;
    parked_share = 0;
    note_rate = 0;
    desc_lead_max = ALLOC_DEPTH;
    wait_cycles(900);
    note_bank = 0;
    note_rate = 1000;
    post_rate = 0;
    wait_cycles(300);
    note_rate = 0;
    use_peers_random(4);
    eager_share = 1000;
    post_rate = 1000;
    desc_lead_max = 4;
    post_lead_max = 4;
    probe = posts.size();
    for (int c = 0; c < 200 && listed_posts() < SLOTS - 16; c++) begin
      @(posedge clk);
    end
    post_rate = 0;
    wait_cycles(20);
    $display("one_bank: %0d posts listed, %0d of them eager posts behind tails", listed_posts(), posts.size() - probe);
    if (listed_posts() >= SLOTS) begin
      fail("one_bank: every slot is listed, so the case has no slot for the idle peer");
    end
    idle_peer = 8'(peer_pool[0] + 1);
    for (int p = 0; p < 256; p++) begin
      if (peer_order[p].size() == 0) begin
        idle_peer = 8'(p);
        break;
      end
    end
    probe = posts.size();
    forced_peer.push_back(idle_peer);
    forced_kind.push_back(KIND_EAGER);
    wait_cycles(400);
    if (posts.size() <= probe) begin
      fail($sformatf("one_bank: no slot fed for a post of idle peer %0d in 400 cycles", idle_peer));
    end else if (posts[probe].sent < 0) begin
      fail($sformatf("one_bank: eager post of idle peer %0d posted at cycle %0d and not released", idle_peer,
                     posts[probe].posted));
    end
    drain("one_bank", 40000);
  endtask

  // A head that waits behind a full output is read as soon as a place frees,
  // so the output keeps one descriptor a cycle. Each arbiter group is tried
  // after two waits a cycle apart.
  task automatic directed_arbiter_restart();
    int       first;
    int       n;
    bit [7:0] peer;

    phase = "arbiter_restart";
    flow_settings();
    post_rate = 0;
    note_rate = 0;
    for (int g = 0; g < 16; g++) begin
      for (int hold = 12; hold < 14; hold++) begin
        ready_rate = 0;
        first = posts.size();
        for (int i = 0; i < OUTPUT_ENTRIES; i++) begin
          forced_peer.push_back(8'(16 * ((g + 1 + i) % 16) + i));
          forced_kind.push_back(KIND_EAGER);
        end
        peer = 8'(16 * g + (hold + g) % 16);
        forced_peer.push_back(peer);
        forced_kind.push_back(KIND_EAGER);
        n = first + OUTPUT_ENTRIES;
        while (posts.size() <= n) begin
          @(posedge clk);
        end
        wait_cycles(hold);
        if (posts[n].shown >= 0 || posts[first].shown < 0) begin
          fail($sformatf("arbiter_restart: output of peer %0d not held as set up", peer));
        end
        ready_rate = 1000;
        wait_post(n, FIELD_SENT, $sformatf("arbiter_restart peer %0d", peer), 50);
        if (posts[n].shown >= 0 && posts[n - 1].sent >= 0 && posts[n].shown != posts[n - 1].sent + 1) begin
          fail($sformatf("arbiter_restart: post of peer %0d shown %0d cycles after the one ahead left, expected 1",
                         peer, posts[n].shown - posts[n - 1].sent));
        end
      end
    end
    drain("arbiter_restart");
  endtask

  // A partition that takes no operations stops its rendezvous heads once its
  // credits are spent and its queue is full but for the place kept for a
  // fetch. The heads' records wait in the record buffer meanwhile.
  task automatic directed_op_stall();
    bit [7:0] peers[$];
    int       first;
    int       sent;
    int       ops_before;
    int       expected;

    expected = OP_CREDITS + OP_QUEUE_DEPTH - 1;
    for (int j = 0; j < 4; j++) begin
      phase = $sformatf("op_stall_%0d", j);
      flow_settings();
      post_rate = 0;
      note_rate = 0;
      ready_rate = 0;
      desc_lead_max = ALLOC_DEPTH;

      // its peers in groups 2, 3, 6 and 9, more than the credits and queue places together
      peers.delete();
      for (int p = 0; p < 256; p++) begin
        if (partition_of(8'(p)) == 2'(j) && (p / 16) inside {2, 3, 6, 9}) begin
          peers.push_back(8'(p));
        end
      end

      // eager posts of another partition hold the output
      for (int i = 0; i < OUTPUT_ENTRIES; i++) begin
        forced_peer.push_back(peer_in((j + 1) % 4));
        forced_kind.push_back(KIND_EAGER);
      end
      first = posts.size() + OUTPUT_ENTRIES;
      foreach (peers[i]) begin
        forced_peer.push_back(peers[i]);
        forced_kind.push_back(KIND_RENDEZVOUS);
      end
      while (posts.size() < first + peers.size()) begin
        @(posedge clk);
      end
      wait_cycles(6);
      foreach (peers[i]) begin
        forced_notes.push_back(first + i);
      end
      while (forced_notes.size() > 0) begin
        @(posedge clk);
      end
      wait_cycles(10);

      take_rate = 0;
      ops_before = ops_received[j];
      ready_rate = 1000;
      wait_cycles(100);
      sent = 0;
      foreach (peers[i]) begin
        if (posts[first + i].sent >= 0) begin
          sent++;
        end
      end
      if (sent != expected) begin
        fail($sformatf("op_stall: %0d rendezvous posts of partition %0d left with its operations held, expected %0d",
                       sent, j, expected));
      end
      if (ops_received[j] - ops_before != OP_CREDITS) begin
        fail($sformatf("op_stall: %0d operations to partition %0d, expected %0d", ops_received[j] - ops_before, j,
                       OP_CREDITS));
      end
      drain(phase);
    end
  endtask

  // As above, but each head is notified at the head, one a cycle on one bus
  // with the output open, so that every post leaves by the express read. The
  // express read must keep its queue place in its own cycle as the arbiter's
  // grant does, or one post more leaves before the partition's queue is full.
  task automatic directed_op_stall_express();
    bit [7:0] peers[$];
    bit [7:0] peer;
    int       first;
    int       sent;
    int       ops_before;
    int       expected;

    expected = OP_CREDITS + OP_QUEUE_DEPTH - 1;
    for (int j = 0; j < 4; j++) begin
      phase = $sformatf("op_stall_express_%0d", j);
      flow_settings();
      post_rate = 0;
      note_rate = 0;
      desc_lead_max = ALLOC_DEPTH;
      peers.delete();
      while (peers.size() < expected + 3) begin
        peer = peer_in(j);
        if (!(peer inside {peers})) begin
          peers.push_back(peer);
        end
      end

      first = posts.size();
      foreach (peers[i]) begin
        forced_peer.push_back(peers[i]);
        forced_kind.push_back(KIND_RENDEZVOUS);
      end
      while (posts.size() < first + peers.size()) begin
        @(posedge clk);
      end
      wait_cycles(10);

      take_rate = 0;
      ops_before = ops_received[j];
      foreach (peers[i]) begin
        forced_notes.push_back(first + i);
      end
      while (forced_notes.size() > 0) begin
        @(posedge clk);
      end
      wait_cycles(60);
      sent = 0;
      foreach (peers[i]) begin
        if (posts[first + i].sent >= 0) begin
          sent++;
        end
      end
      if (sent != expected) begin
        fail($sformatf("op_stall_express: %0d rendezvous posts of partition %0d left by express reads with its operations held, expected %0d",
                       sent, j, expected));
      end
      if (ops_received[j] - ops_before != OP_CREDITS) begin
        fail($sformatf("op_stall_express: %0d operations to partition %0d, expected %0d", ops_received[j] - ops_before,
                       j, OP_CREDITS));
      end
      drain(phase);
    end
  endtask

  // Twelve heads of one partition in arbiter groups 1 to 12 leave by grants
  // with its operations held, which leaves its queue one read short of full.
  // Heads in groups 15 and 0 are then granted in that order, back to back. The
  // grant of group 15 must keep its queue place in its own cycle, so the head
  // of group 0 stays.
  task automatic directed_op_stall_edge();
    bit [7:0] peers[$];
    int       first;
    int       sent;
    int       ops_before;
    int       from;
    int       count;
    int       start;

    for (int j = 0; j < 4; j++) begin
      phase = $sformatf("op_stall_edge_%0d", j);
      flow_settings();
      post_rate = 0;
      note_rate = 0;
      desc_lead_max = ALLOC_DEPTH;
      peers.delete();
      for (int g = 1; g <= 12; g++) begin
        peers.push_back(peer_of_group(g, j));
      end
      peers.push_back(peer_of_group(15, j));
      peers.push_back(peer_of_group(0, j));
      take_rate = 0;
      ops_before = ops_received[j];
      start = posts.size();

      for (int round = 0; round < 2; round++) begin
        ready_rate = 0;
        for (int i = 0; i < OUTPUT_ENTRIES; i++) begin
          forced_peer.push_back(peer_of_group(5, (j + 1) % 4));
          forced_kind.push_back(KIND_EAGER);
        end
        first = posts.size() + OUTPUT_ENTRIES;
        from = (round == 0) ? 0 : 12;
        count = (round == 0) ? 12 : 2;
        for (int k = 0; k < count; k++) begin
          forced_peer.push_back(peers[from + k]);
          forced_kind.push_back(KIND_RENDEZVOUS);
        end
        while (posts.size() < first + count) begin
          @(posedge clk);
        end
        wait_cycles(6);
        for (int k = 0; k < count; k++) begin
          forced_notes.push_back(first + k);
        end
        while (forced_notes.size() > 0) begin
          @(posedge clk);
        end
        wait_cycles(6);
        ready_rate = 1000;
        wait_cycles(60);
      end

      sent = 0;
      for (int n = start; n < posts.size(); n++) begin
        if (posts[n].sent >= 0 && posts[n].kind == KIND_RENDEZVOUS) begin
          sent++;
        end
      end
      if (sent != OP_CREDITS + OP_QUEUE_DEPTH - 1 || posts[first + 1].sent >= 0) begin
        fail($sformatf("op_stall_edge: %0d rendezvous posts of partition %0d left with its operations held, head of group 0 sent %0b, expected %0d and 0",
                       sent, j, posts[first + 1].sent >= 0, OP_CREDITS + OP_QUEUE_DEPTH - 1));
      end
      if (ops_received[j] - ops_before != OP_CREDITS) begin
        fail($sformatf("op_stall_edge: %0d operations to partition %0d, expected %0d", ops_received[j] - ops_before,
                       j, OP_CREDITS));
      end
      drain(phase);
    end
  endtask

  // PARKED POSTS
  function automatic int sent_since(int first);
    int count;

    count = 0;
    for (int n = first; n < posts.size(); n++) begin
      count += int'(posts[n].sent >= 0);
    end
    return count;
  endfunction

  function automatic int sent_of(bit [7:0] peers[$]);
    int count;

    count = 0;
    foreach (posts[n]) begin
      if (posts[n].sent >= 0 && (posts[n].peer inside {peers})) begin
        count++;
      end
    end
    return count;
  endfunction

  // Two more peers than there are charge requests each have a parked post at
  // the head and three posts behind it, and every cover is held. A request
  // goes out for each credit and no more, the posts of the held peers wait,
  // and the eager and rendezvous posts of other peers keep leaving. The
  // covers then come a few at a time.
  task automatic parked_hold();
    bit [7:0] held[$];
    bit [7:0] peer;
    int       others_from;
    int       requested;
    int       waiting;

    phase = "parked_hold";
    flow_settings();
    while (held.size() < CHECK_CREDITS + 2) begin
      peer = peer_in(held.size() % 4);
      if (!(peer inside {held})) begin
        held.push_back(peer);
      end
    end
    peer_pool.delete();
    while (peer_pool.size() < 16) begin
      peer = 8'($urandom);
      if (!(peer inside {held})) begin
        peer_pool.push_back(peer);
      end
    end
    eager_share = 500;
    parked_share = 0;
    post_rate = 0;
    desc_lead_max = 16;
    post_lead_max = 16;
    cover_hold = 1'b1;
    foreach (held[i]) begin
      forced_peer.push_back(held[i]);
      forced_kind.push_back(KIND_PARKED);
      forced_peer.push_back(held[i]);
      forced_kind.push_back(KIND_EAGER);
      forced_peer.push_back(held[i]);
      forced_kind.push_back(KIND_RENDEZVOUS);
      forced_peer.push_back(held[i]);
      forced_kind.push_back(KIND_PARKED);
    end
    while (forced_peer.size() > 0) begin
      @(posedge clk);
    end
    post_rate = 600;
    others_from = sent_total;
    wait_cycles(600);

    if (charge_open != CHECK_CREDITS || covers_due.size() != CHECK_CREDITS) begin
      fail($sformatf("%0d charge requests outstanding and %0d seen with %0d parked heads, expected %0d",
                     charge_open, covers_due.size(), held.size(), CHECK_CREDITS));
    end
    requested = 0;
    waiting = 0;
    foreach (held[i]) begin
      if (peer_order[held[i]].size() != 4) begin
        fail($sformatf("peer %0d sent %0d posts behind its parked head", held[i], 4 - peer_order[held[i]].size()));
        continue;
      end
      if (posts[peer_order[held[i]][0]].checked >= 0) begin
        requested++;
      end else if (posts[peer_order[held[i]][0]].fetched < 0) begin
        waiting++;
      end
    end
    if (requested != CHECK_CREDITS || waiting != held.size() - CHECK_CREDITS) begin
      fail($sformatf("%0d parked heads with a charge request and %0d without, expected %0d and %0d", requested,
                     waiting, CHECK_CREDITS, held.size() - CHECK_CREDITS));
    end
    $display("parked_hold: %0d posts of other peers left while %0d charge requests waited", sent_total - others_from,
             CHECK_CREDITS);
    if (sent_total - others_from < 200) begin
      fail($sformatf("only %0d posts of other peers left in 600 cycles with %0d charge requests waiting",
                     sent_total - others_from, CHECK_CREDITS));
    end

    post_rate = 0;
    cover_delay_min = 20;
    cover_delay_max = 60;
    cover_hold = 1'b0;
    wait_cycles(400);
    if (sent_of(held) != 4 * held.size()) begin
      fail($sformatf("%0d of %0d posts of the held peers sent after the covers", sent_of(held), 4 * held.size()));
    end
    drain("parked_hold");
  endtask

  // A core reset with every charge request outstanding returns them all, so
  // that as many go out again after it.
  task automatic parked_reset();
    phase = "parked_reset";
    for (int round = 0; round < 2; round++) begin
      flow_settings();
      use_peers_random(12);
      eager_share = 200;
      parked_share = 500;
      post_rate = 500;
      desc_lead_max = 16;
      post_lead_max = 16;
      cover_hold = 1'b1;
      wait_cycles(400);
      if (charge_open != CHECK_CREDITS) begin
        fail($sformatf("round %0d: %0d charge requests outstanding with covers held, expected %0d", round,
                       charge_open, CHECK_CREDITS));
      end
      if (round == 0) begin
        apply_reset(2);
      end
    end
    drain("parked_reset");
  endtask

  // Parked posts of few peers among eager and rendezvous posts, with covers
  // that often wait long.
  task automatic parked_random(int phases);
    int length;

    for (int i = 0; i < phases; i++) begin
      phase = $sformatf("parked_random_%0d", i);
      random_settings();
      if ($urandom_range(1, 0) != 0) begin
        use_peers_random($urandom_range(12, 2));
      end
      parked_share = $urandom_range(800, 200);
      eager_share = $urandom_range(1000 - parked_share, 0);
      cover_long_rate = $urandom_range(400, 50);
      cover_long_max = $urandom_range(1500, 200);
      length = $urandom_range(1200, 200);
      if ($urandom_range(7, 0) == 0) begin
        wait_cycles($urandom_range(length, 1));
        apply_reset($urandom_range(4, 1));
      end
      wait_cycles(length);
      if ($urandom_range(3, 0) == 0) begin
        drain(phase, 40000);
      end
    end
    phase = "parked_random_end";
    drain(phase, 40000);
  endtask

  // Eight parked heads hold every charge request, and in each fetch group the
  // other peers but the last have a parked head that waits for one, with its
  // length still to fetch. The last peer of the group has a rendezvous post
  // notified before its descriptor came, so it wants its record fetched, and
  // it must leave all the same. Another peer keeps 11 records behind its
  // unnotified head first. That leaves 5 entries free, so the early
  // notification is not kept and the record must be fetched.
  task automatic parked_fetch_isolation();
    bit [7:0] holders[$];
    bit [7:0] keeper;
    int       keeper_head;
    int       first;
    int       n;
    int       fetches_before;
    bit [7:0] peer;

    phase = "parked_fetch";
    flow_settings();
    post_rate = 0;
    note_rate = 0;
    keeper = 8'h45;
    hold_kept(keeper, RECORD_ENTRIES - KEEP_FREE + 1, keeper_head);
    cover_hold = 1'b1;
    holders = '{8'h01, 8'h12, 8'h23, 8'h34, 8'h56, 8'h67, 8'h78, 8'h89};
    first = posts.size();
    foreach (holders[i]) begin
      forced_peer.push_back(holders[i]);
      forced_kind.push_back(KIND_PARKED);
    end
    while (posts.size() < first + holders.size()) begin
      @(posedge clk);
    end
    foreach (holders[i]) begin
      forced_notes.push_back(first + i);
    end
    for (int i = 0; i < 100 && charge_open < CHECK_CREDITS; i++) begin
      @(posedge clk);
    end
    if (charge_open != CHECK_CREDITS) begin
      fail($sformatf("parked_fetch: %0d charge requests outstanding, expected %0d", charge_open, CHECK_CREDITS));
    end

    for (int g = 0; g < 16; g++) begin
      first = posts.size();
      for (int i = 0; i < 15; i++) begin
        peer = 8'(16 * g + i);
        if (!(peer inside {holders}) && peer != keeper) begin
          forced_peer.push_back(peer);
          forced_kind.push_back(KIND_PARKED);
        end
      end
      while (forced_peer.size() > 0) begin
        @(posedge clk);
      end
      for (int k = first; k < posts.size(); k++) begin
        forced_notes.push_back(k);
      end
      while (forced_notes.size() > 0) begin
        @(posedge clk);
      end
      wait_cycles(6);

      // post record ahead of the descriptor
      peer = 8'(16 * g + 15);
      desc_rate = 0;
      post_lead_max = 1;
      n = posts.size();
      forced_peer.push_back(peer);
      forced_kind.push_back(KIND_RENDEZVOUS);
      while (posts.size() <= n) begin
        @(posedge clk);
      end
      forced_notes.push_back(n);
      wait_post(n, FIELD_NOTED, "parked_fetch rendezvous notification", 50);
      wait_cycles(4);
      fetches_before = fetches_seen;
      desc_rate = 1000;
      post_lead_max = 0;
      wait_post(n, FIELD_SENT,
                $sformatf("parked_fetch: rendezvous post of peer %0d beside parked heads without credit", peer), 100);
      if (fetches_seen - fetches_before != 1) begin
        fail($sformatf("parked_fetch: %0d fetches for the rendezvous post of peer %0d, expected 1",
                       fetches_seen - fetches_before, peer));
      end
      for (int k = first; k < n; k++) begin
        if (posts[k].fetched >= 0 || posts[k].checked >= 0) begin
          fail($sformatf("parked_fetch: parked head of peer %0d fetched with every charge request held",
                         posts[k].peer));
        end
      end
    end
    cover_hold = 1'b0;
    forced_notes.push_back(keeper_head);
    drain("parked_fetch");
  endtask

  // Parked heads of one peer fewer than there are charge requests wait for
  // covers that come only once a parked post of another peer has left, as
  // when a remote returns credit to one peer only after another peer's eager
  // payload has arrived. The other peer's head must still get its request.
  task automatic parked_chain();
    bit [7:0] waiting[$];
    bit [7:0] last;
    int       first;
    int       n;

    phase = "parked_chain";
    flow_settings();
    post_rate = 0;
    waiting = '{8'h03, 8'h14, 8'h25, 8'h36, 8'h47, 8'h58, 8'h69};
    last = 8'h7a;
    cover_held_peers = waiting;
    first = posts.size();
    foreach (waiting[i]) begin
      forced_peer.push_back(waiting[i]);
      forced_kind.push_back(KIND_PARKED);
    end
    while (forced_peer.size() > 0) begin
      @(posedge clk);
    end
    for (int i = 0; i < 200 && covers_due.size() < waiting.size(); i++) begin
      @(posedge clk);
    end
    if (covers_due.size() != waiting.size()) begin
      fail($sformatf("parked_chain: %0d charge requests seen from %0d parked heads", covers_due.size(),
                     waiting.size()));
    end

    n = posts.size();
    forced_peer.push_back(last);
    forced_kind.push_back(KIND_PARKED);
    while (posts.size() <= n) begin
      @(posedge clk);
    end
    wait_post(n, FIELD_CHECKED, $sformatf("parked_chain: charge request of peer %0d beside %0d heads without cover",
                                          last, waiting.size()), 200);
    wait_post(n, FIELD_SENT, $sformatf("parked_chain: parked post of peer %0d", last), 200);
    if (sent_since(first) > int'(posts[n].sent >= 0)) begin
      fail($sformatf("parked_chain: %0d posts of peers without cover sent",
                     sent_since(first) - int'(posts[n].sent >= 0)));
    end

    cover_held_peers.delete();
    wait_cycles(100);
    if (sent_since(first) != waiting.size() + 1) begin
      fail($sformatf("parked_chain: %0d of %0d waiting posts sent after their covers", sent_since(first) - 1,
                     waiting.size()));
    end
    drain("parked_chain");
  endtask

  // REFUSED CHARGE REQUESTS
  // One parked post on an idle unit is refused twice and then covered, each
  // answer coming as soon as the request is seen. The first retry comes in
  // the cycle after its refusal, the second 300 cycles after it. Each retry
  // must bring a fetch and a new request for the same slot, peer and length,
  // and the post must wait for the cover.
  task automatic refused_round_trip(bit [7:0] peer);
    int     n;
    int     refusals_before;
    int     fetches_before;
    longint retry_at;
    longint gap;

    phase = "refused_round_trip";
    flow_settings();
    post_rate = 0;
    cover_delay_min = 0;
    cover_delay_max = 0;
    refuse_peers = '{peer};
    retry_delay_max = 1;
    refusals_before = refusals;
    n = posts.size();
    forced_peer.push_back(peer);
    forced_kind.push_back(KIND_PARKED);
    while (posts.size() <= n) begin
      @(posedge clk);
    end
    wait_post(n, FIELD_REFUSED, "refused_round_trip: first refusal", 100);
    retry_delay_min = 300;
    retry_delay_max = 300;

    for (int round = 1; round <= 2; round++) begin
      wait_post(n, FIELD_RETRIED, $sformatf("refused_round_trip: retry %0d", round), 400);
      retry_at = posts[n].retried;
      gap = retry_at - posts[n].refused;
      fetches_before = fetches_seen;
      if (round == 2) begin
        refuse_peers.delete();
      end
      wait_post(n, FIELD_CHECKED, $sformatf("refused_round_trip: charge request after retry %0d", round), 100,
                retry_at);
      if (posts[n].checked > retry_at) begin
        $display("refused round trip: retry %0d at %0d cycles after the refusal, fetch at %0d and request at %0d cycles after the retry",
                 round, gap, posts[n].fetched - retry_at, posts[n].checked - retry_at);
        if (posts[n].fetched <= retry_at || fetches_seen - fetches_before != 1) begin
          fail($sformatf("refused_round_trip: %0d fetches after retry %0d, expected 1 for the request",
                         fetches_seen - fetches_before, round));
        end
      end
    end

    wait_post(n, FIELD_SENT, "refused_round_trip: parked post after its cover", 100);
    if (posts[n].sent >= 0) begin
      $display("refused round trip: wr_desc_valid at %0d cycles after the cover", posts[n].shown - posts[n].covered);
    end
    if (refusals - refusals_before != 2) begin
      fail($sformatf("refused_round_trip: %0d refusals, expected 2", refusals - refusals_before));
    end
    drain("refused_round_trip");
  endtask

  // Two more peers than there are charge requests have a parked head with an
  // eager post behind it, and every request of theirs is refused while their
  // retries wait. The refusals return the requests, so as many parked heads
  // of other peers as there are requests all get one while their covers
  // wait, and they leave once covered. The retries then go out together,
  // some of the new requests are refused again, and every post leaves.
  task automatic refused_hold();
    bit [7:0] refused[$];
    bit [7:0] others[$];
    bit [7:0] peer;
    int       others_from;

    phase = "refused_hold";
    flow_settings();
    post_rate = 0;
    while (refused.size() < CHECK_CREDITS + 2) begin
      peer = peer_in(refused.size() % 4);
      if (!(peer inside {refused})) begin
        refused.push_back(peer);
      end
    end
    while (others.size() < CHECK_CREDITS) begin
      peer = peer_in(others.size() % 4);
      if (!(peer inside {refused, others})) begin
        others.push_back(peer);
      end
    end
    refuse_peers = refused;
    retry_held_peers = refused;
    cover_held_peers = others;
    foreach (refused[i]) begin
      forced_peer.push_back(refused[i]);
      forced_kind.push_back(KIND_PARKED);
      forced_peer.push_back(refused[i]);
      forced_kind.push_back(KIND_EAGER);
    end
    while (forced_peer.size() > 0) begin
      @(posedge clk);
    end
    for (int i = 0; i < 400 && retries_due.size() < refused.size(); i++) begin
      @(posedge clk);
    end
    if (retries_due.size() != refused.size() || charge_open != 0) begin
      fail($sformatf("refused_hold: %0d of %0d parked heads refused and %0d charge requests open, expected all and 0",
                     retries_due.size(), refused.size(), charge_open));
    end

    // other peers' parked heads
    others_from = posts.size();
    foreach (others[i]) begin
      forced_peer.push_back(others[i]);
      forced_kind.push_back(KIND_PARKED);
    end
    while (forced_peer.size() > 0) begin
      @(posedge clk);
    end
    for (int i = 0; i < 200 && covers_due.size() < others.size(); i++) begin
      @(posedge clk);
    end
    if (covers_due.size() != others.size() || charge_open != CHECK_CREDITS) begin
      fail($sformatf("refused_hold: %0d charge requests from %0d parked heads of other peers beside %0d refused heads, expected %0d",
                     covers_due.size(), others.size(), refused.size(), CHECK_CREDITS));
    end
    cover_held_peers.delete();
    wait_cycles(100);
    if (sent_since(others_from) != others.size()) begin
      fail($sformatf("refused_hold: %0d of %0d parked posts of other peers sent after their covers",
                     sent_since(others_from), others.size()));
    end
    if (sent_of(refused) != 0) begin
      fail($sformatf("refused_hold: %0d posts of refused peers sent with their retries held", sent_of(refused)));
    end
    $display("refused_hold: %0d parked heads of other peers charged and sent beside %0d refused heads", others.size(),
             refused.size());

    // retries
    retry_held_peers.delete();
    refuse_peers.delete();
    refuse_rate = 300;
    wait_cycles(300);
    refuse_rate = 0;
    wait_cycles(300);
    if (sent_of(refused) != 2 * refused.size()) begin
      fail($sformatf("refused_hold: %0d of %0d posts of refused peers sent after their retries", sent_of(refused),
                     2 * refused.size()));
    end
    drain("refused_hold");
  endtask

  // Parked posts among eager and rendezvous posts, with many requests
  // refused, and retries that come from the next cycle on, sometimes long
  // after their refusals or held for a while.
  task automatic refused_random(int phases);
    int length;

    for (int i = 0; i < phases; i++) begin
      phase = $sformatf("refused_random_%0d", i);
      random_settings();
      if ($urandom_range(1, 0) != 0) begin
        use_peers_random($urandom_range(16, 2));
      end
      parked_share = $urandom_range(800, 200);
      eager_share = $urandom_range(1000 - parked_share, 0);
      refuse_rate = $urandom_range(700, 100);
      retry_delay_min = ($urandom_range(2, 0) == 0) ? 1 : $urandom_range(20, 1);
      retry_delay_max = retry_delay_min + $urandom_range(80, 0);
      retry_long_rate = ($urandom_range(2, 0) == 0) ? 0 : $urandom_range(300, 20);
      retry_long_max = $urandom_range(1500, 200);
      length = $urandom_range(1200, 200);
      if ($urandom_range(5, 0) == 0) begin
        retry_hold = 1'b1;
        wait_cycles($urandom_range(length, 1));
        retry_hold = 1'b0;
      end
      if ($urandom_range(7, 0) == 0) begin
        wait_cycles($urandom_range(length, 1));
        apply_reset($urandom_range(4, 1));
      end
      wait_cycles(length);
      if ($urandom_range(3, 0) == 0) begin
        drain(phase, 40000);
      end
    end
    phase = "refused_random_end";
    drain(phase, 40000);
  endtask

  // LINK AND RECORD BUFFERS
  localparam int LINK_ENTRIES = 8;
  localparam int LINK_LATENCY_MOST = 1 + EAGER_EDGES + 4;

  // Sixteen peers have unnotified heads in one bank, and a holder has many
  // slots in both banks behind its own unnotified head. The holder's slots
  // are notified one a cycle, so that an express read takes a bank in every
  // cycle: the heads' bank while eight of the peers append behind their
  // heads, then the other bank while their link words are written, then the
  // heads' bank again while the other eight append. The buffer then holds
  // all its entries, and the eager post of an idle peer behind them must
  // still leave at once, 4 cycles after its post record. Behind an append
  // that waits for room it would leave only when the reads stop, over 30
  // cycles later.
  task automatic link_buffer();
    bit [7:0] holder;
    bit [7:0] idle;
    bit [7:0] peer;
    bit [7:0] tails[$];
    int       same[$];
    int       other[$];
    int       holder_head;
    int       eager;
    int       most_first;
    int       least;
    int       most_last;
    bit       bank;

    phase = "link_buffer";
    flow_settings();
    post_rate = 0;
    note_rate = 0;
    desc_lead_max = ALLOC_DEPTH;
    holder = peer_in(0);
    while (tails.size() < 2 * LINK_ENTRIES + 1) begin
      peer = 8'($urandom);
      if (peer != holder && !(peer inside {tails})) begin
        tails.push_back(peer);
      end
    end
    idle = tails.pop_back();

    // slots alternate between the banks
    holder_head = posts.size();
    foreach (tails[i]) begin
      forced_peer.push_back(holder);
      forced_kind.push_back(KIND_RENDEZVOUS);
      forced_peer.push_back(tails[i]);
      forced_kind.push_back(KIND_RENDEZVOUS);
    end
    for (int i = 0; i < 128; i++) begin
      forced_peer.push_back(holder);
      forced_kind.push_back(KIND_RENDEZVOUS);
    end
    while (forced_peer.size() > 0) begin
      @(posedge clk);
    end
    wait_cycles(40);
    bank = posts[holder_head + 1].slot[8];
    for (int n = holder_head + 1; n < posts.size(); n++) begin
      if (posts[n].peer != holder) begin
        if (posts[n].slot[8] != bank) begin
          fail($sformatf("link_buffer: head of peer %0d in bank %0d, the others in bank %0d", posts[n].peer,
                         posts[n].slot[8], bank));
        end
      end else if (posts[n].slot[8] == bank) begin
        same.push_back(n);
      end else begin
        other.push_back(n);
      end
    end
    if (same.size() < 56 || other.size() < 16) begin
      fail($sformatf("link_buffer: %0d and %0d holder slots in the two banks", same.size(), other.size()));
      drain("link_buffer");
      return;
    end

    // descriptors written, reads from here on
    desc_rate = 0;
    wait_cycles(10);
    for (int i = 0; i < 16; i++) begin
      forced_notes.push_back(same[i]);
    end
    for (int i = 0; i < 16; i++) begin
      forced_notes.push_back(other[i]);
    end
    for (int i = 16; i < 56; i++) begin
      forced_notes.push_back(same[i]);
    end
    wait_cycles(2);
    for (int i = 0; i < LINK_ENTRIES; i++) begin
      forced_peer.push_back(tails[i]);
      forced_kind.push_back(KIND_RENDEZVOUS);
    end
    most_first = 0;
    while (forced_notes.size() > 56) begin
      @(posedge clk);
      most_first = (link_now > most_first) ? link_now : most_first;
    end
    least = LINK_ENTRIES;
    while (forced_notes.size() > 40) begin
      @(posedge clk);
      least = (link_now < least) ? link_now : least;
    end
    eager = posts.size() + LINK_ENTRIES;
    for (int i = LINK_ENTRIES; i < 2 * LINK_ENTRIES; i++) begin
      forced_peer.push_back(tails[i]);
      forced_kind.push_back(KIND_RENDEZVOUS);
    end
    forced_peer.push_back(idle);
    forced_kind.push_back(KIND_EAGER);
    most_last = 0;
    for (int i = 0; i < 200 && (posts.size() <= eager || posts[eager].sent < 0); i++) begin
      @(posedge clk);
      most_last = (link_now > most_last) ? link_now : most_last;
    end

    if (posts.size() <= eager || posts[eager].shown < 0) begin
      fail("link_buffer: eager post of the idle peer not released in 200 cycles");
    end else begin
      $display("link_buffer: eager post of the idle peer released %0d cycles after its post record, %0d notifications left",
               posts[eager].shown - posts[eager].posted, forced_notes.size());
      if (posts[eager].shown - posts[eager].posted > LINK_LATENCY_MOST) begin
        fail($sformatf("link_buffer: eager post of the idle peer released %0d cycles after its post record, expected at most %0d",
                       posts[eager].shown - posts[eager].posted, LINK_LATENCY_MOST));
      end
    end
    if (PROBES) begin
      $display("link_buffer: at most %0d link words, then at least %0d, then at most %0d", most_first, least, most_last);
      if (most_first != LINK_ENTRIES || least != 0 || most_last != LINK_ENTRIES) begin
        fail($sformatf("link_buffer: %0d, %0d and %0d link words, expected %0d, 0 and %0d", most_first, least,
                       most_last, LINK_ENTRIES, LINK_ENTRIES));
      end
    end
    drain("link_buffer");
  endtask

  // A holder keeps 24 records, which fill the three lower groups of the
  // record buffer. Pairs of peers then reserve entries together: a head
  // notified before its descriptor came, which is fetched, and in another
  // partition a matched slot that is promoted when its head leaves, so that
  // its record is fetched with the retire. Both were notified while another
  // peer's kept records left only 5 entries free, so neither record was kept.
  // The head of each pair is notified at a different offset from the
  // descriptor, and one offset makes the fetch and the promote reserve in
  // the same cycle, where the promote takes the fourth free entry.
  localparam int RANK_HELD = 24;
  localparam int RANK_FIRST = -3;
  localparam int RANK_LAST = 5;

  task automatic record_ranks();
    bit [7:0] holder;
    bit [7:0] keeper;
    bit [7:0] peer;
    bit [7:0] used[$];
    bit [7:0] promoted[$];
    bit [7:0] fetched[$];
    int       holder_head;
    int       keeper_head;
    int       heads;
    int       first;
    int       offset;

    phase = "record_ranks";
    flow_settings();
    post_rate = 0;
    note_rate = 0;
    holder = peer_in(0);
    keeper = peer_in(1);
    used = '{holder, keeper};
    while (promoted.size() < RANK_LAST - RANK_FIRST + 1) begin
      peer = peer_in(promoted.size() % 2);
      if (!(peer inside {used})) begin
        promoted.push_back(peer);
        used.push_back(peer);
      end
    end
    while (fetched.size() < promoted.size()) begin
      peer = peer_in(2 + fetched.size() % 2);
      if (!(peer inside {used})) begin
        fetched.push_back(peer);
        used.push_back(peer);
      end
    end
    hold_kept(holder, RANK_HELD, holder_head);

    // three more kept records, and a head with a slot behind it for each pair
    keeper_head = posts.size();
    for (int i = 0; i < 4; i++) begin
      forced_peer.push_back(keeper);
      forced_kind.push_back(KIND_RENDEZVOUS);
    end
    heads = keeper_head + 4;
    foreach (promoted[i]) begin
      forced_peer.push_back(promoted[i]);
      forced_kind.push_back(KIND_RENDEZVOUS);
      forced_peer.push_back(promoted[i]);
      forced_kind.push_back(KIND_RENDEZVOUS);
    end
    while (forced_peer.size() > 0) begin
      @(posedge clk);
    end
    wait_cycles(8);
    for (int n = keeper_head + 1; n < heads; n++) begin
      forced_notes.push_back(n);
    end
    while (forced_notes.size() > 0) begin
      @(posedge clk);
    end
    wait_cycles(4);

    // post records ahead of their descriptors, notified with 5 entries free
    desc_rate = 0;
    post_lead_max = fetched.size() + 1;
    first = posts.size();
    foreach (fetched[i]) begin
      forced_peer.push_back(fetched[i]);
      forced_kind.push_back(KIND_RENDEZVOUS);
    end
    while (forced_peer.size() > 0) begin
      @(posedge clk);
    end
    foreach (promoted[i]) begin
      forced_notes.push_back(heads + 2 * i + 1);
    end
    for (int n = first; n < posts.size(); n++) begin
      forced_notes.push_back(n);
    end
    while (forced_notes.size() > 0) begin
      @(posedge clk);
    end
    wait_cycles(4);
    if (PROBES && record_free != RECORD_ENTRIES - RANK_HELD - 3) begin
      fail($sformatf("record_ranks: %0d entries free with the early records notified, expected %0d", record_free,
                     RECORD_ENTRIES - RANK_HELD - 3));
    end
    forced_notes.push_back(keeper_head);
    wait_cycles(40);

    // one descriptor for each pair
    rank_four_hits = 0;
    foreach (promoted[i]) begin
      offset = RANK_FIRST + i;
      if (offset < 0) begin
        forced_notes.push_back(heads + 2 * i);
        wait_cycles(-offset);
      end
      desc_rate = 1000;
      desc_lead_max = i + 1 - fetched.size();
      if (offset >= 0) begin
        wait_cycles(offset);
        forced_notes.push_back(heads + 2 * i);
      end
      wait_cycles(40);
      if (posts[first + i].sent < 0 || posts[heads + 2 * i + 1].sent < 0) begin
        fail($sformatf("record_ranks: pair at offset %0d not released in 40 cycles", offset));
      end
    end
    if (PROBES) begin
      $display("record_ranks: %0d cycles with a fetch and a promote beside %0d held records", rank_four_hits,
               RANK_HELD);
      if (rank_four_hits == 0) begin
        fail("record_ranks: no fetch and promote reserved entries in the same cycle with the lower groups full");
      end
    end
    forced_notes.push_back(holder_head);
    drain("record_ranks");
  endtask

  // Parked posts notified before their descriptors came keep their lengths
  // in the record buffer, and each length is dropped when its post starts its
  // list. A holder keeps one more record after each such post, so the
  // lengths go through entries 0 to RECORD_ENTRIES - KEEP_FREE in turn.
  task automatic parked_append_kept();
    bit [7:0] holder;
    bit [7:0] peer;
    int       holder_head;
    int       n;
    int       drops_before;

    phase = "parked_append";
    flow_settings();
    post_rate = 0;
    note_rate = 0;
    holder = peer_in(0);
    holder_head = posts.size();
    for (int i = 0; i <= RECORD_ENTRIES - KEEP_FREE; i++) begin
      forced_peer.push_back(holder);
      forced_kind.push_back(KIND_RENDEZVOUS);
    end
    while (forced_peer.size() > 0) begin
      @(posedge clk);
    end
    wait_cycles(8);
    drops_before = parked_drops;
    for (int held = 0; held <= RECORD_ENTRIES - KEEP_FREE; held++) begin
      do begin
        peer = peer_in(2 + held % 2);
      end while (peer_order[peer].size() > 0);
      desc_rate = 0;
      post_lead_max = 1;
      n = posts.size();
      forced_peer.push_back(peer);
      forced_kind.push_back(KIND_PARKED);
      while (posts.size() <= n) begin
        @(posedge clk);
      end
      forced_notes.push_back(n);
      wait_post(n, FIELD_NOTED, "parked_append: notification", 50);
      wait_cycles(4);
      desc_rate = 1000;
      post_lead_max = 0;
      wait_post(n, FIELD_SENT, $sformatf("parked_append: parked post with %0d records held", held), 200);
      if (held < RECORD_ENTRIES - KEEP_FREE) begin
        forced_notes.push_back(holder_head + 1 + held);
        wait_post(holder_head + 1 + held, FIELD_NOTED, "parked_append: holder notification", 50);
        wait_cycles(4);
      end
    end
    if (PROBES && parked_drops - drops_before != RECORD_ENTRIES - KEEP_FREE + 1) begin
      fail($sformatf("parked_append: %0d kept lengths dropped, expected %0d", parked_drops - drops_before,
                     RECORD_ENTRIES - KEEP_FREE + 1));
    end
    forced_notes.push_back(holder_head);
    drain("parked_append");
  endtask

  // After a drain every record entry is free again, so all the records that
  // one peer keeps one a cycle find an entry and none is fetched.
  task automatic leak_check(string what);
    kept_round(what, 1, KEPT_ONE_A_CYCLE + 1, 1'b0, 1'b1, 0);
  endtask

  // RANDOM TRAFFIC
  function automatic void random_settings();
    int choice;

    choice = $urandom_range(5, 0);
    case (choice)
      0: use_peers_all();
      1: use_peers_random($urandom_range(4, 1));
      2: use_peers_partitions(4'b0001 << $urandom_range(3, 0), 16);
      3: use_peers_partitions(($urandom_range(1, 0) != 0) ? 4'b0011 : 4'b1100, 24);
      default: use_peers_random($urandom_range(40, 8));
    endcase
    post_rate = $urandom_range(1000, 300);
    desc_rate = $urandom_range(1000, 300);
    note_rate = ($urandom_range(4, 0) == 0) ? 0 : $urandom_range(1000, 200);
    cover_delay_min = $urandom_range(4, 1);
    cover_delay_max = cover_delay_min + $urandom_range(60, 0);
    cover_long_rate = ($urandom_range(4, 0) == 0) ? 0 : $urandom_range(300, 10);
    cover_long_max = $urandom_range(800, 100);
    case ($urandom_range(5, 0))
      0: ready_rate = 0;
      1: ready_rate = 300;
      2: ready_rate = 700;
      default: ready_rate = 1000;
    endcase
    case ($urandom_range(5, 0))
      0: take_rate = 0;
      1: take_rate = 100;
      2: take_rate = 500;
      default: take_rate = 1000;
    endcase
    credit_rate = $urandom_range(1000, 200);
    credit_delay_max = $urandom_range(6, 0);
    reply_delay_max = $urandom_range(10, 0);
    eager_share = $urandom_range(500, 0);
    parked_share = $urandom_range(500, 0);
    desc_lead_max = $urandom_range(ALLOC_DEPTH, 0);
    post_lead_max = $urandom_range(ALLOC_DEPTH, 1);
    note_delay = $urandom_range(30, 4);
    note_bank = ($urandom_range(5, 0) == 0) ? int'($urandom_range(1, 0)) : -1;
  endfunction

  task automatic random_traffic(int phases);
    int length;

    for (int i = 0; i < phases; i++) begin
      phase = $sformatf("random_%0d", i);
      random_settings();
      length = $urandom_range(800, 100);
      if ($urandom_range(7, 0) == 0) begin
        wait_cycles($urandom_range(length, 1));
        apply_reset($urandom_range(4, 1));
        enable = 1'b0;
        wait_cycles($urandom_range(10, 0));
        enable = 1'b1;
      end
      wait_cycles(length);
      if ($urandom_range(5, 0) == 0) begin
        drain(phase);
      end
    end
    phase = "random_end";
    drain(phase, 40000);
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    $display("test %s seed %0d clk period %0.3f ns", test_name, seed, period_ns);
    credit_state = (32'h2545f491 ^ (32'(seed) * 32'h9e3779b9)) | 32'd1;
    clear_model();
    idle_inputs();
    desc_out_ready = 1'b0;
    desc_in_enable = 1'b0;
    use_peers_all();

    @(posedge clk);
    apply_reset(3);
    case (test_name)
      "directed": begin
        directed_reset_and_enable();
        directed_latency();
        directed_skew();
        directed_records();
        directed_kept();
        directed_operations();
        directed_reset_in_flight();
        directed_fill();
        directed_throughput();
        directed_arbiter_restart();
        directed_op_stall();
        directed_op_stall_express();
        directed_op_stall_edge();
      end
      "kept": begin
        directed_reset_and_enable();
        directed_meet();
        kept_bound("kept_bound", 0);
        kept_bound("kept_bound_odd", 1);
        parked_kept("parked_kept", 1'b0);
        parked_kept("parked_kept_short", 1'b1);
        parked_kept_mix(12);
        kept_reset_traffic();
        $display("kept: %0d records kept at most, %0d kept parked lengths dropped", kept_most, parked_drops);
      end
      "one_bank": begin
        directed_reset_and_enable();
        directed_one_bank();
      end
      "buffers": begin
        link_buffer();
        record_ranks();
        parked_append_kept();
        leak_check("buffers_leak");
      end
      "random": begin
        random_traffic(40);
        leak_check("random_leak");
      end
      "parked": begin
        parked_hold();
        parked_chain();
        parked_reset();
        parked_random(16);
        parked_fetch_isolation();
        leak_check("parked_leak");
        if (charge_open_max != CHECK_CREDITS || checks_fetched == 0 || checks_seen == checks_fetched
            || fetches_behind_parked == 0) begin
          fail($sformatf("parked cases not reached: %0d requests at most, %0d by fetch of %0d, %0d record fetches with a parked retire",
                         charge_open_max, checks_fetched, checks_seen, fetches_behind_parked));
        end
      end
      "refused": begin
        refused_round_trip(8'h2c);
        refused_hold();
        refused_random(16);
        leak_check("refused_leak");
        $display("refused: %0d refusals, %0d of them of posts refused before, %0d retries, %0d in the cycle after the refusal, %0d 200 cycles or more after it, %0d refused posts waiting at most",
                 refusals, refused_again, retries_sent, retries_next, retries_long, refused_waiting_max);
        if (refused_again == 0 || retries_next == 0 || retries_long == 0 || refused_waiting_max < CHECK_CREDITS + 2) begin
          fail($sformatf("refusal cases not reached: %0d refusals of posts refused before, %0d retries in the next cycle, %0d long, %0d refused posts waiting at most",
                         refused_again, retries_next, retries_long, refused_waiting_max));
        end
      end
      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase

    $display("cycles %0d, posts sent %0d (%0d eager, %0d parked, %0d rendezvous), retires %0d, fetches %0d, resets %0d",
             cycle, sent_eager + sent_parked + sent_rendezvous, sent_eager, sent_parked, sent_rendezvous, retires_seen,
             fetches_seen, resets_done);
    $display("%0d charge requests, %0d of them by fetch, at most %0d outstanding, %0d record fetches with a parked retire",
             checks_seen, checks_fetched, charge_open_max, fetches_behind_parked);
    $display("most operations held by one partition %0d, most posts listed %0d", max_ops_waiting, max_listed);
    if (errors > 0) begin
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
