// Per-peer order lists, per-slot state and the events that make a peer eligible.
module rdv_release_lists (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               append_valid,
  input  logic [8:0]         append_slot,
  input  logic [7:0]         append_peer,
  input  logic [1:0]         append_kind,
  output logic               append_done,
  output logic               append_head,       // the append starts its peer's list

  input  logic               note0_valid,
  input  logic               reply0_valid,
  input  logic [7:0]         bus0_peer,
  input  logic [8:0]         bus0_slot,
  input  logic               note1_valid,
  input  logic               reply1_valid,
  input  logic [7:0]         bus1_peer,
  input  logic [8:0]         bus1_slot,

  input  logic               cover_valid,
  input  logic [8:0]         cover_slot,
  input  logic [7:0]         cover_peer,
  input  logic               retry_valid,       // a refused parked head asks again
  input  logic [7:0]         retry_peer,

  input  logic               check_ok0,         // a charge request is free for a bus 0 notification
  input  logic               check_ok1,
  output logic               note0_check,       // the notification of a parked head becomes a charge request
  output logic               note1_check,

  input  logic               release_valid,
  input  logic [7:0]         release_peer,
  input  logic [8:0]         release_slot,
  input  logic [10:0]        release_link,      // next slot's kind and number
  output logic [8:0]         release_next,
  output logic [1:0]         release_next_kind,
  output logic               release_last,

  input  logic               promote_valid,
  input  logic [7:0]         promote_peer,
  input  logic [8:0]         promote_slot,
  input  logic [1:0]         promote_kind,
  input  logic               promote_room,
  input  logic               promote_kept,      // the promoted slot's record is held
  output logic               promote_fetch,
  output logic               promote_drop,      // a held length of a parked slot is not used
  input  logic               append_kept,
  output logic               append_drop,

  input  logic               read_reserve,
  input  logic               read_bank,
  input  logic               express_allowed,
  input  logic [4:0]         express_pick,
  input  logic [3:0]         op_room,
  output logic               express_valid,

  input  logic               store0_room,
  input  logic               store1_room,
  input  logic               keep_room,
  output logic               store0,
  output logic               store1,
  output logic               keep0,             // the notification of a slot behind its head is held
  output logic               keep1,

  output logic               link_write,
  output logic [8:0]         link_slot,
  output logic [10:0]        link_next,

  output logic [255:0]       eligible,
  output logic [255:0][8:0]  head,
  output logic [255:0]       head_parked,       // the head is a parked eager post
  input  logic               grant_valid,
  input  logic [7:0]         grant_peer,
  output logic [255:0]       fetch_wanted,
  input  logic               fetch_grant_valid,
  input  logic [7:0]         fetch_grant_peer
);

  localparam logic [1:0] KIND_EAGER = 2'd0;
  localparam logic [1:0] KIND_PARKED = 2'd1;
  localparam logic [1:0] KIND_RENDEZVOUS = 2'd2;

  function automatic logic [1:0] partition_of(input logic [7:0] peer);
    return peer[1:0] ^ peer[3:2] ^ peer[5:4] ^ peer[7:6];
  endfunction

  // PER-SLOT STATE
  logic [511:0] armed_q;      // cover or match notification seen
  logic [511:0] at_head_q;
  logic [511:0] armed_next;
  logic [511:0] at_head_next;

  // PER-PEER STATE
  logic [255:0][8:0] head_q;
  logic [255:0][8:0] tail_q;
  logic [255:0]      listed_q;
  logic [255:0]      single_q;   // list holds exactly one slot
  logic [255:0]      eligible_q;
  logic [255:0]      wanted_q;
  logic [255:0]      head_parked_q;
  logic [255:0]      listed_next;
  logic [255:0]      single_next;
  logic [255:0]      eligible_next;
  logic [255:0]      wanted_next;

  // APPEND
  logic       append_listed;
  logic [8:0] append_tail;
  logic       append_emptied;
  logic       append_to_empty;
  logic       append_behind;
  logic       link_room;

  // A list that the release stage empties in this cycle takes the append as its new head.
  assign append_listed = listed_q[append_peer];
  assign append_tail = tail_q[append_peer];
  assign append_emptied = release_valid & release_last & (append_peer == release_peer);
  assign append_to_empty = append_valid & (~append_listed | append_emptied);
  assign append_behind = append_valid & append_listed & ~append_emptied & link_room;
  assign append_done = append_to_empty | append_behind;
  assign append_head = append_to_empty;

  // LINK WRITES
  // Link words wait in LINK_ENTRIES entries for a cycle in which the read
  // leaves their bank free, the lowest entry first. Appends behind a tail come
  // at up to one a cycle, while a read takes one bank in nearly every cycle, so
  // the entries must ride out runs of reads in one bank. A new word takes the
  // lowest entry that was free at the start of the cycle, which keeps the room
  // off the read decision. A release reads a pending link from its entry and
  // drops it, since the slot is then freed.
  localparam int LINK_ENTRIES = 8;

  logic [LINK_ENTRIES-1:0]       pending_valid;
  logic [LINK_ENTRIES-1:0][8:0]  pending_slot;
  logic [LINK_ENTRIES-1:0][10:0] pending_next;     // kind and number of the slot appended behind
  logic [LINK_ENTRIES-1:0]       pending_can;
  logic [LINK_ENTRIES-1:0]       pending_write;
  logic [LINK_ENTRIES-1:0]       pending_fill;
  logic [LINK_ENTRIES-1:0]       pending_hit;

  for (genvar k = 0; k < LINK_ENTRIES; k++) begin : gen_can
    assign pending_can[k] = pending_valid[k] & ~(read_reserve & (read_bank == pending_slot[k][8]));
  end

  assign pending_write = pending_can & (~pending_can + 1'b1);
  assign link_room = ~(&pending_valid);
  assign pending_fill = append_behind ? (~pending_valid & (pending_valid + 1'b1)) : '0;

  for (genvar k = 0; k < LINK_ENTRIES; k++) begin : gen_pending
    assign pending_hit[k] = pending_valid[k] & (pending_slot[k] == release_slot);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pending_valid[k] <= 1'b0;
      end else if (pending_fill[k]) begin
        pending_valid[k] <= 1'b1;
      end else if (pending_write[k] | (release_valid & pending_hit[k])) begin
        pending_valid[k] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (pending_fill[k]) begin
        pending_slot[k] <= append_tail;
        pending_next[k] <= {append_kind, append_slot};
      end
    end
  end

  always_comb begin
    link_slot = 9'd0;
    link_next = 11'd0;
    for (int k = 0; k < LINK_ENTRIES; k++) begin
      if (pending_write[k]) begin
        link_slot = link_slot | pending_slot[k];
        link_next = link_next | pending_next[k];
      end
    end
  end

  assign link_write = |pending_write;

  // NEW HEAD BY APPEND
  // A parked eager post is armed once its partition has listed it. At the
  // head it then wants its length fetched, for its charge request.
  logic append_ready;
  logic append_armed;
  logic append_held;
  logic append_wanted;

  assign append_ready = append_to_empty & (append_kind == KIND_EAGER);
  assign append_armed = append_to_empty & armed_q[append_slot];
  assign append_held = append_armed & (append_kind == KIND_RENDEZVOUS) & append_kept;
  assign append_wanted = append_armed & (append_kind != KIND_EAGER) & ~append_held;
  assign append_drop = append_armed & (append_kind == KIND_PARKED);

  // NEW HEAD BY PROMOTION
  logic promote_armed;
  logic promote_ready;
  logic promote_matched;
  logic promote_held;
  logic promote_wanted;

  // The release stage already marked the slot as head, so events of this cycle are taken
  // there and only the stored state counts here. Only a matched slot's fetch goes out with
  // the retire. A parked slot's length held behind the head is dropped, and the length is
  // fetched as before, because its charge request needs a request credit.
  assign promote_armed = armed_q[promote_slot];
  assign promote_ready = promote_valid & (promote_kind == KIND_EAGER);
  assign promote_matched = promote_valid & (promote_kind == KIND_RENDEZVOUS) & promote_armed;
  assign promote_held = promote_matched & promote_kept;
  assign promote_wanted = (promote_matched & ~promote_kept) | (promote_valid & (promote_kind == KIND_PARKED) & promote_armed);
  assign promote_fetch = promote_matched & ~promote_kept & promote_room;
  assign promote_drop = promote_valid & (promote_kind == KIND_PARKED) & promote_armed;

  // EVENTS AT A HEAD
  logic note0_head;
  logic note1_head;
  logic cover_head;

  // A notification meeting the append of its slot counts as arriving at the head.
  // One at a parked head carries the length and becomes a charge request, or
  // leaves a fetch wanted while no request is free.
  logic note0_at_head;
  logic note1_at_head;
  logic note0_parked;
  logic note1_parked;

  assign note0_at_head = note0_valid & (at_head_q[bus0_slot] | (append_to_empty & (bus0_slot == append_slot)));
  assign note1_at_head = note1_valid & (at_head_q[bus1_slot] | (append_to_empty & (bus1_slot == append_slot)));
  assign note0_parked = (append_to_empty & (bus0_slot == append_slot)) ? (append_kind == KIND_PARKED) : head_parked_q[bus0_peer];
  assign note1_parked = (append_to_empty & (bus1_slot == append_slot)) ? (append_kind == KIND_PARKED) : head_parked_q[bus1_peer];
  assign note0_head = note0_at_head & ~note0_parked;
  assign note1_head = note1_at_head & ~note1_parked;
  assign note0_check = note0_at_head & note0_parked & check_ok0;
  assign note1_check = note1_at_head & note1_parked & check_ok1;
  assign cover_head = cover_valid & at_head_q[cover_slot];

  // EXPRESS READ
  logic express_promote;
  logic express_append;
  logic express_note0;
  logic express_note1;
  logic express_cover;

  // The candidate was picked early from valid bits alone. It is released only if it turns out ready.
  assign express_promote = express_allowed & express_pick[0] & promote_ready & op_room[partition_of(promote_peer)];
  assign express_append = express_allowed & express_pick[1] & append_ready & op_room[partition_of(append_peer)];
  assign express_note0 = express_allowed & express_pick[2] & note0_head & op_room[partition_of(bus0_peer)];
  assign express_note1 = express_allowed & express_pick[3] & note1_head & op_room[partition_of(bus1_peer)];
  assign express_cover = express_allowed & express_pick[4] & cover_head & op_room[partition_of(cover_peer)];
  assign express_valid = express_promote | express_append | express_note0 | express_note1 | express_cover;

  // RECORD STORES
  // The kind of a slot behind its head is not known here, so a parked slot's length is
  // held too, and dropped when the slot comes to the head.
  assign store0 = note0_head & ~express_note0 & store0_room;
  assign store1 = note1_head & ~express_note1 & store1_room;
  assign keep0 = note0_valid & ~note0_at_head & keep_room;
  assign keep1 = note1_valid & ~note1_at_head & keep_room;

  // RELEASE STAGE
  logic release_promote;
  logic release_next_alone;

  always_comb begin
    {release_next_kind, release_next} = release_link;
    for (int k = 0; k < LINK_ENTRIES; k++) begin
      if (pending_hit[k]) begin
        {release_next_kind, release_next} = pending_next[k];
      end
    end
  end

  // The single bit keeps the tail compare off the release stage, where the append waits on it.
  assign release_last = single_q[release_peer];
  assign release_promote = release_valid & ~release_last;
  assign release_next_alone = tail_q[release_peer] == release_next;

  // SLOT UPDATES
  always_comb begin
    armed_next = armed_q;
    at_head_next = at_head_q;
    if (release_valid) begin
      armed_next[release_slot] = 1'b0;
      at_head_next[release_slot] = 1'b0;
    end
    if (note0_valid) begin
      armed_next[bus0_slot] = 1'b1;
    end
    if (note1_valid) begin
      armed_next[bus1_slot] = 1'b1;
    end
    if (release_promote) begin
      at_head_next[release_next] = 1'b1;
    end
    if (append_to_empty) begin
      at_head_next[append_slot] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed_q <= '0;
      at_head_q <= '0;
    end else begin
      armed_q <= armed_next;
      at_head_q <= at_head_next;
    end
  end

  // PEER UPDATES
  always_comb begin
    listed_next = listed_q;
    single_next = single_q;
    eligible_next = eligible_q;
    wanted_next = wanted_q;
    if (release_valid & release_last) begin
      listed_next[release_peer] = 1'b0;
    end
    if (release_promote) begin
      single_next[release_peer] = release_next_alone;
    end
    if (append_to_empty) begin
      listed_next[append_peer] = 1'b1;
      single_next[append_peer] = 1'b1;
    end
    if (append_behind) begin
      single_next[append_peer] = 1'b0;
    end
    if (grant_valid) begin
      eligible_next[grant_peer] = 1'b0;
    end
    if (fetch_grant_valid) begin
      wanted_next[fetch_grant_peer] = 1'b0;
    end
    if ((promote_ready & ~express_promote) | promote_held) begin
      eligible_next[promote_peer] = 1'b1;
    end
    if ((append_ready & ~express_append) | append_held) begin
      eligible_next[append_peer] = 1'b1;
    end
    if (promote_wanted & ~promote_fetch) begin
      wanted_next[promote_peer] = 1'b1;
    end
    if (append_wanted) begin
      wanted_next[append_peer] = 1'b1;
    end
    if (store0 | reply0_valid) begin
      eligible_next[bus0_peer] = 1'b1;
    end
    if ((note0_head & ~express_note0 & ~store0_room) | (note0_at_head & note0_parked & ~check_ok0)) begin
      wanted_next[bus0_peer] = 1'b1;
    end
    if (store1 | reply1_valid) begin
      eligible_next[bus1_peer] = 1'b1;
    end
    if ((note1_head & ~express_note1 & ~store1_room) | (note1_at_head & note1_parked & ~check_ok1)) begin
      wanted_next[bus1_peer] = 1'b1;
    end
    if (cover_head & ~express_cover) begin
      eligible_next[cover_peer] = 1'b1;
    end
    if (retry_valid) begin
      wanted_next[retry_peer] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      listed_q <= '0;
      single_q <= '0;
      eligible_q <= '0;
      wanted_q <= '0;
    end else begin
      listed_q <= listed_next;
      single_q <= single_next;
      eligible_q <= eligible_next;
      wanted_q <= wanted_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_parked_q <= '0;
    end else begin
      if (release_promote) begin
        head_parked_q[release_peer] <= release_next_kind == KIND_PARKED;
      end
      if (append_to_empty) begin
        head_parked_q[append_peer] <= append_kind == KIND_PARKED;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (release_promote) begin
      head_q[release_peer] <= release_next;
    end
    if (append_to_empty) begin
      head_q[append_peer] <= append_slot;
    end
    if (append_done) begin
      tail_q[append_peer] <= append_slot;
    end
  end

  assign eligible = eligible_q;
  assign fetch_wanted = wanted_q;
  assign head = head_q;
  assign head_parked = head_parked_q;

  // INVARIANTS
  // A random start state breaks the invariants before the synchronized reset
  // arrives, so they are checked only after the first reset.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff ($sampled(rst_n) !== 1'b1 || !checks_armed) grant_valid |-> eligible_q[grant_peer]);
  assert property (@(posedge clk) disable iff ($sampled(rst_n) !== 1'b1 || !checks_armed) fetch_grant_valid |-> wanted_q[fetch_grant_peer]);
  assert property (@(posedge clk) disable iff ($sampled(rst_n) !== 1'b1 || !checks_armed) (express_pick & (express_pick - 5'd1)) == 5'd0);
  assert property (@(posedge clk) disable iff ($sampled(rst_n) !== 1'b1 || !checks_armed) promote_ready |-> !eligible_q[promote_peer]);
  assert property (@(posedge clk) disable iff ($sampled(rst_n) !== 1'b1 || !checks_armed) promote_held |-> !eligible_q[promote_peer]);
  assert property (@(posedge clk) disable iff ($sampled(rst_n) !== 1'b1 || !checks_armed) append_held |-> !eligible_q[append_peer]);
  assert property (@(posedge clk) disable iff ($sampled(rst_n) !== 1'b1 || !checks_armed) (promote_kept & promote_valid) |-> promote_armed);
  assert property (@(posedge clk) disable iff ($sampled(rst_n) !== 1'b1 || !checks_armed) append_ready |-> !eligible_q[append_peer]);
  assert property (@(posedge clk) disable iff ($sampled(rst_n) !== 1'b1 || !checks_armed) cover_head |-> !eligible_q[cover_peer]);
  assert property (@(posedge clk) disable iff ($sampled(rst_n) !== 1'b1 || !checks_armed) promote_valid |-> !wanted_q[promote_peer]);
  assert property (@(posedge clk) disable iff ($sampled(rst_n) !== 1'b1 || !checks_armed) append_to_empty |-> !wanted_q[append_peer]);
  assert property (@(posedge clk) disable iff ($sampled(rst_n) !== 1'b1 || !checks_armed) note0_valid |-> !armed_q[bus0_slot]);
  assert property (@(posedge clk) disable iff ($sampled(rst_n) !== 1'b1 || !checks_armed) note1_valid |-> !armed_q[bus1_slot]);
  assert property (@(posedge clk) disable iff ($sampled(rst_n) !== 1'b1 || !checks_armed) cover_valid |-> (at_head_q[cover_slot] && head_parked_q[cover_peer]));
  assert property (@(posedge clk) disable iff ($sampled(rst_n) !== 1'b1 || !checks_armed) retry_valid |-> (listed_q[retry_peer] && head_parked_q[retry_peer] && !wanted_q[retry_peer]));
  assert property (@(posedge clk) disable iff ($sampled(rst_n) !== 1'b1 || !checks_armed) retry_valid |-> !(fetch_grant_valid && fetch_grant_peer == retry_peer));
  assert property (@(posedge clk) disable iff ($sampled(rst_n) !== 1'b1 || !checks_armed) release_valid |-> (at_head_q[release_slot] && head_q[release_peer] == release_slot));
  assert property (@(posedge clk) disable iff ($sampled(rst_n) !== 1'b1 || !checks_armed) release_valid |-> listed_q[release_peer]);
  assert property (@(posedge clk) disable iff ($sampled(rst_n) !== 1'b1 || !checks_armed) release_valid |-> (release_last == (tail_q[release_peer] == release_slot)));
  assert property (@(posedge clk) disable iff ($sampled(rst_n) !== 1'b1 || !checks_armed) (release_promote & append_to_empty) |-> (append_peer != release_peer));
  assert property (@(posedge clk) disable iff ($sampled(rst_n) !== 1'b1 || !checks_armed) (promote_valid & append_to_empty) |-> (append_peer != promote_peer));
  assert property (@(posedge clk) disable iff ($sampled(rst_n) !== 1'b1 || !checks_armed) (pending_hit & (pending_hit - 1'b1)) == '0);
  assert property (@(posedge clk) disable iff ($sampled(rst_n) !== 1'b1 || !checks_armed) (pending_fill & pending_valid) == '0);

endmodule
