// Match partition: header and grant lists of 64 peers in two single-port banks.
module rdv_match #(
  parameter int WALK_CONTEXTS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        scan_in,
  output logic        scan_out,

  input  logic        hdr_valid,
  input  logic [5:0]  hdr_peer,
  input  logic [23:0] hdr_tag,
  input  logic [8:0]  hdr_slot,
  input  logic        hdr_eager,            // eager post waiting for credit, tag carries length[23:0]
  input  logic [7:0]  hdr_length_high,
  output logic        hdr_credit,

  input  logic        grant_valid,
  input  logic [5:0]  grant_peer,
  input  logic [23:0] grant_tag,
  input  logic [63:0] grant_record,
  output logic        grant_credit,

  output logic        post_done,
  output logic        grant_dropped,

  output logic        note_valid,
  output logic        note_fetch,
  output logic [5:0]  note_peer,
  output logic [8:0]  note_slot,
  output logic [63:0] note_record,
  input  logic        note_credit,

  input  logic        op_valid,
  input  logic        op_retire,
  input  logic        op_fetch,
  input  logic [5:0]  op_peer,
  output logic        op_credit
);

  localparam int SOURCES = WALK_CONTEXTS + 1;

  // The partition is built without the package, so the depth of the request
  // queues is repeated here and must equal REQ_CREDITS of rdv_pkg.
  localparam int REQ_DEPTH = 8;

  // INPUT QUEUES
  logic [REQ_DEPTH-1:0]       hdr_queued;
  logic [REQ_DEPTH-1:0][47:0] hdr_entry;
  logic [REQ_DEPTH-1:0]       hdr_landing;
  logic                       hdr_take;
  logic [REQ_DEPTH-1:0]       grant_queued;
  logic [REQ_DEPTH-1:0][93:0] grant_entry;
  logic [REQ_DEPTH-1:0]       grant_landing;
  logic             grant_take;
  logic [5:0]       op_queued;
  logic [5:0][7:0]  op_entry;
  logic             op_take;

  rdv_match_queue #(
    .DEPTH (REQ_DEPTH),
    .WIDTH (48)
  ) u_hdr_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (hdr_valid),
    .push_data ({hdr_eager, hdr_length_high, hdr_slot, hdr_tag, hdr_peer}),
    .pop       (hdr_take),
    .valid     (hdr_queued),
    .data      (hdr_entry),
    .landing   (hdr_landing)
  );

  rdv_match_queue #(
    .DEPTH (REQ_DEPTH),
    .WIDTH (94)
  ) u_grant_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (grant_valid),
    .push_data ({grant_record, grant_tag, grant_peer}),
    .pop       (grant_take),
    .valid     (grant_queued),
    .data      (grant_entry),
    .landing   (grant_landing)
  );

  // Six entries, one for each operation credit of the release.
  rdv_match_queue #(
    .DEPTH (6),
    .WIDTH (8)
  ) u_op_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (op_valid),
    .push_data ({op_fetch, op_retire, op_peer}),
    .pop       (op_take),
    .valid     (op_queued),
    .data      (op_entry),
    .landing   ()
  );

  logic [5:0]  hdr_head_peer;
  logic [23:0] hdr_head_tag;
  logic [8:0]  hdr_head_slot;
  logic        hdr_head_eager;
  logic [7:0]  hdr_head_length_high;
  logic [5:0]  grant_head_peer;
  logic [23:0] grant_head_tag;
  logic [63:0] grant_head_record;
  logic [5:0]  op_head_peer;
  logic        op_head_retire;
  logic        op_head_fetch;

  assign {hdr_head_eager, hdr_head_length_high, hdr_head_slot, hdr_head_tag, hdr_head_peer} = hdr_entry[0];
  assign {grant_head_record, grant_head_tag, grant_head_peer} = grant_entry[0];
  assign {op_head_fetch, op_head_retire, op_head_peer} = op_entry[0];

  // ARRIVAL ORDER OF HEADERS AND GRANTS
  // Bit [h][g] is set when header entry h came in no later than grant entry g.
  // Only a header and a grant of one peer with equal tags keep that order.
  logic [REQ_DEPTH-1:0][REQ_DEPTH-1:0] older_q;
  logic [REQ_DEPTH:0][REQ_DEPTH:0]     older_wide;
  logic [REQ_DEPTH-1:0][REQ_DEPTH-1:0] older_d;
  logic                                hdr_blocked;
  logic                                grant_blocked;

  always_comb begin
    older_wide = '0;
    for (int h = 0; h < REQ_DEPTH; h++) begin
      for (int g = 0; g < REQ_DEPTH; g++) begin
        older_wide[h][g] = older_q[h][g];
      end
    end
  end

  always_comb begin
    for (int h = 0; h < REQ_DEPTH; h++) begin
      for (int g = 0; g < REQ_DEPTH; g++) begin
        logic [REQ_DEPTH:0] row;
        logic       kept;
        row = hdr_take ? older_wide[h + 1] : older_wide[h];
        kept = grant_take ? row[g + 1] : row[g];
        older_d[h][g] = grant_landing[g] | (~hdr_landing[h] & kept);
      end
    end
  end

  always_ff @(posedge clk) begin
    older_q <= older_d;
  end

  always_comb begin
    hdr_blocked = 1'b0;
    grant_blocked = 1'b0;
    for (int g = 0; g < REQ_DEPTH; g++) begin
      if (grant_queued[g] && grant_entry[g][5:0] == hdr_head_peer && grant_entry[g][29:6] == hdr_head_tag
          && !older_q[0][g]) begin
        hdr_blocked = 1'b1;
      end
    end
    for (int h = 0; h < REQ_DEPTH; h++) begin
      if (hdr_queued[h] && hdr_entry[h][5:0] == grant_head_peer && hdr_entry[h][29:6] == grant_head_tag
          && older_q[h][0]) begin
        grant_blocked = 1'b1;
      end
    end
  end

  // RESUMING SEARCHES
  // A search parked on a busy peer takes the lookup port of its queue in the
  // cycle it resumes, so the queue head cannot start in that cycle.
  logic [WALK_CONTEXTS-1:0]       ctx_resume_req;
  logic [WALK_CONTEXTS-1:0]       ctx_resume_header;
  logic [WALK_CONTEXTS-1:0][5:0]  ctx_resume_peer;
  logic [WALK_CONTEXTS-1:0][23:0] ctx_resume_tag;
  logic [WALK_CONTEXTS-1:0]       ctx_resume_step;
  logic [WALK_CONTEXTS-1:0]       ctx_resume_eager;
  logic [WALK_CONTEXTS-1:0]       ctx_yielding;
  logic [WALK_CONTEXTS-1:0]       hdr_wants_resume;
  logic [WALK_CONTEXTS-1:0]       grant_wants_resume;
  logic [WALK_CONTEXTS-1:0]       hdr_resume;
  logic [WALK_CONTEXTS-1:0]       grant_resume;
  logic                           hdr_resuming;
  logic                           grant_resuming;
  logic [5:0]                     hdr_lookup_peer;
  logic [5:0]                     grant_lookup_peer;

  assign hdr_wants_resume = ctx_resume_req & ctx_resume_header;
  assign grant_wants_resume = ctx_resume_req & ~ctx_resume_header;
  assign hdr_resume = hdr_wants_resume & (~hdr_wants_resume + 1'b1);
  assign grant_resume = grant_wants_resume & (~grant_wants_resume + 1'b1);
  assign hdr_resuming = |hdr_wants_resume;
  assign grant_resuming = |grant_wants_resume;

  // An eager post never walks the grant list. It is appended already matched.
  logic hdr_lookup_eager;
  logic hdr_walks;

  assign hdr_lookup_eager = hdr_resuming ? |(hdr_resume & ctx_resume_eager) : hdr_head_eager;
  assign hdr_walks = hdr_walk_nonempty & ~hdr_lookup_eager;

  always_comb begin
    hdr_lookup_peer = hdr_resuming ? 6'd0 : hdr_head_peer;
    grant_lookup_peer = grant_resuming ? 6'd0 : grant_head_peer;
    for (int k = 0; k < WALK_CONTEXTS; k++) begin
      if (hdr_resume[k]) begin
        hdr_lookup_peer = hdr_lookup_peer | ctx_resume_peer[k];
      end
      if (grant_resume[k]) begin
        grant_lookup_peer = grant_lookup_peer | ctx_resume_peer[k];
      end
    end
  end

  // PEER LISTS
  logic [1:0][64:0] bank_update;
  logic [1:0]       steal_take;
  logic [1:0]       steal_valid;
  logic [1:0][5:0]  steal_peer;
  logic [1:0][7:0]  steal_entry;
  logic [5:0]       op_update_peer;
  logic             op_update_head_en;
  logic [7:0]       op_update_head;
  logic             op_update_clear;
  logic             op_update_fu_en;
  logic [7:0]       op_update_fu;
  logic             op_update_fu_valid;
  logic             hdr_walk_nonempty;
  logic [7:0]       hdr_walk_head;
  logic [7:0]       hdr_walk_tail;
  logic             hdr_fu_valid;
  logic             hdr_reserve_valid;
  logic [7:0]       hdr_reserve;
  logic             hdr_append_nonempty;
  logic [7:0]       hdr_append_tail;
  logic             grant_walk_nonempty;
  logic [7:0]       grant_walk_head;
  logic [7:0]       grant_walk_tail;
  logic             grant_append_nonempty;
  logic [7:0]       grant_append_tail;
  logic             op_list_nonempty;
  logic [7:0]       op_list_head;
  logic [7:0]       op_list_tail;
  logic             op_list_fu_valid;
  logic [7:0]       op_list_fu;

  rdv_match_peers u_peers (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .bank_update           (bank_update),
    .steal_take            (steal_take),
    .steal_valid           (steal_valid),
    .steal_peer            (steal_peer),
    .steal_entry           (steal_entry),
    .op_update_peer        (op_update_peer),
    .op_update_head_en     (op_update_head_en),
    .op_update_head        (op_update_head),
    .op_update_clear       (op_update_clear),
    .op_update_fu_en       (op_update_fu_en),
    .op_update_fu          (op_update_fu),
    .op_update_fu_valid    (op_update_fu_valid),
    .hdr_peer              (hdr_lookup_peer),
    .hdr_walk_nonempty     (hdr_walk_nonempty),
    .hdr_walk_head         (hdr_walk_head),
    .hdr_walk_tail         (hdr_walk_tail),
    .hdr_append_nonempty   (hdr_append_nonempty),
    .hdr_append_tail       (hdr_append_tail),
    .hdr_fu_valid          (hdr_fu_valid),
    .hdr_reserve_valid     (hdr_reserve_valid),
    .hdr_reserve           (hdr_reserve),
    .grant_peer            (grant_lookup_peer),
    .grant_walk_nonempty   (grant_walk_nonempty),
    .grant_walk_head       (grant_walk_head),
    .grant_walk_tail       (grant_walk_tail),
    .grant_append_nonempty (grant_append_nonempty),
    .grant_append_tail     (grant_append_tail),
    .op_peer               (op_head_peer),
    .op_list_nonempty      (op_list_nonempty),
    .op_list_head          (op_list_head),
    .op_list_tail          (op_list_tail),
    .op_list_fu_valid      (op_list_fu_valid),
    .op_list_fu            (op_list_fu)
  );

  // BUSY PEERS
  logic                           hdr_start;
  logic                           grant_start;
  logic                           hdr_park;
  logic                           grant_park;
  logic [63:0]                    busy_q;
  logic [63:0]                    busy_set;
  logic [63:0]                    busy_clr;
  logic [63:0]                    busy_next;
  logic                           op_busy_set;
  logic                           op_busy_clr;
  logic [5:0]                     op_busy_peer;
  logic [WALK_CONTEXTS-1:0]       ctx_busy_clr;
  logic [WALK_CONTEXTS-1:0][5:0]  ctx_peer;

  always_comb begin
    busy_set = '0;
    busy_clr = '0;
    if (hdr_start) begin
      busy_set[hdr_lookup_peer] = 1'b1;
    end
    if (grant_start) begin
      busy_set[grant_lookup_peer] = 1'b1;
    end
    if (op_busy_set) begin
      busy_set[op_head_peer] = 1'b1;
    end
    for (int k = 0; k < WALK_CONTEXTS; k++) begin
      if (ctx_busy_clr[k]) begin
        busy_clr[ctx_peer[k]] = 1'b1;
      end
    end
    if (op_busy_clr) begin
      busy_clr[op_busy_peer] = 1'b1;
    end
  end

  assign busy_next = (busy_q | busy_set) & ~busy_clr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= '0;
    end else begin
      busy_q <= busy_next;
    end
  end

  // PARKED PEERS
  // A queue head waits while a parked search of its peer is one it must
  // follow: a header follows parked headers, a grant follows parked grants,
  // and a header and a grant follow each other only with equal tags. Grants
  // pass headers held back for want of an entry. Retires and fetches still
  // run, because a parked search holds no pointer.
  logic [WALK_CONTEXTS-1:0] ctx_parked;
  logic [WALK_CONTEXTS-1:0] ctx_waiting;
  logic [WALK_CONTEXTS-1:0] ctx_order_wait;
  logic [WALK_CONTEXTS-1:0] ctx_held_back;   // header waiting for an entry, or parked behind one
  logic                     hdr_parked;
  logic                     grant_parked;

  logic [WALK_CONTEXTS-1:0] ctx_behind_wait;
  logic [WALK_CONTEXTS-1:0] ctx_behind_header;

  // A header waiting for an entry keeps its place among the headers of its
  // peer, so no later header of the peer resumes before it. Grants of the
  // peer go on, because they can only hit headers listed before it and one
  // of them may be the grant whose retire frees the entry.
  always_comb begin
    for (int k = 0; k < WALK_CONTEXTS; k++) begin
      ctx_behind_wait[k] = 1'b0;
      for (int j = 0; j < WALK_CONTEXTS; j++) begin
        if (j != k && ctx_waiting[j] && ctx_resume_peer[j] == ctx_resume_peer[k]) begin
          ctx_behind_wait[k] = 1'b1;
        end
      end
    end
  end

  // A grant that would resume together with a header of its peer lets the
  // header go first, since both take the peer. The header's term comes from
  // state alone, so this one forms no loop through the resume requests.
  always_comb begin
    for (int k = 0; k < WALK_CONTEXTS; k++) begin
      ctx_behind_header[k] = 1'b0;
      for (int j = 0; j < WALK_CONTEXTS; j++) begin
        if (j != k && ctx_resume_header[j] && ctx_resume_step[j] && !ctx_behind_wait[j]
            && ctx_resume_peer[j] == ctx_resume_peer[k]) begin
          ctx_behind_header[k] = 1'b1;
        end
      end
    end
  end

  assign ctx_order_wait = (ctx_resume_header & ctx_behind_wait) | (~ctx_resume_header & ctx_behind_header);

  // A waiting header that resumes in this cycle takes its peer, so a grant
  // of that peer at the queue head must not start beside it.
  assign ctx_held_back = ctx_parked & ctx_resume_header & (ctx_waiting | ctx_order_wait) & ~ctx_resume_req;

  always_comb begin
    hdr_parked = 1'b0;
    grant_parked = 1'b0;
    for (int k = 0; k < WALK_CONTEXTS; k++) begin
      if (ctx_parked[k] && ctx_resume_peer[k] == hdr_head_peer
          && (ctx_resume_header[k] || ctx_resume_tag[k] == hdr_head_tag)) begin
        hdr_parked = 1'b1;
      end
      if (ctx_parked[k] && !ctx_held_back[k] && ctx_resume_peer[k] == grant_head_peer
          && (!ctx_resume_header[k] || ctx_resume_tag[k] == grant_head_tag)) begin
        grant_parked = 1'b1;
      end
    end
  end

  // WAITING ORDER
  // Bit [j][k] is set when header j began to wait for an entry before header
  // k. A freed entry goes to the oldest waiting header of its bank.
  logic [WALK_CONTEXTS-1:0][WALK_CONTEXTS-1:0] wait_older_q;
  logic [WALK_CONTEXTS-1:0]                    ctx_wait_start;
  logic [WALK_CONTEXTS-1:0]                    ctx_wait_held;
  logic [WALK_CONTEXTS-1:0]                    ctx_wait_turn;

  always_ff @(posedge clk) begin
    for (int j = 0; j < WALK_CONTEXTS; j++) begin
      for (int k = 0; k < WALK_CONTEXTS; k++) begin
        if (ctx_wait_start[j] && ctx_wait_start[k]) begin
          wait_older_q[j][k] <= j < k;
        end else if (ctx_wait_start[k]) begin
          wait_older_q[j][k] <= 1'b1;
        end else if (ctx_wait_start[j]) begin
          wait_older_q[j][k] <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int k = 0; k < WALK_CONTEXTS; k++) begin
      ctx_wait_turn[k] = 1'b1;
      for (int j = 0; j < WALK_CONTEXTS; j++) begin
        if (j != k && ctx_wait_held[j] && wait_older_q[j][k] && ctx_resume_peer[j][0] == ctx_resume_peer[k][0]) begin
          ctx_wait_turn[k] = 1'b0;
        end
      end
    end
  end

  // BANK OUTPUTS
  logic [1:0][1:0]      spare_valid;
  logic [1:0][1:0][7:0] spare;
  logic [1:0][33:0]     tag_rdata;
  logic [1:0][63:0]     data_rdata;

  // DISPATCH
  logic [WALK_CONTEXTS-1:0] ctx_idle;
  logic [WALK_CONTEXTS-1:0] first_idle;
  logic [WALK_CONTEXTS-1:0] second_idle;
  logic                     any_idle;
  logic                     two_idle;
  logic                     hdr_ok;
  logic                     grant_ok;
  logic                     prefer_grant_q;
  logic [WALK_CONTEXTS-1:0] hdr_ctx;
  logic [WALK_CONTEXTS-1:0] grant_ctx;
  logic                     op_claim;
  logic                     hdr_yield_peer;
  logic                     grant_yield_peer;
  logic                     last_context_kept;
  logic                     hdr_reserve_hold;
  logic                     grant_passes;

  // A search that parks itself this cycle still shows its peer as busy, so a
  // queue head of that peer waits instead of parking beside it.
  always_comb begin
    hdr_yield_peer = 1'b0;
    grant_yield_peer = 1'b0;
    for (int k = 0; k < WALK_CONTEXTS; k++) begin
      if (ctx_yielding[k] && ctx_resume_peer[k] == hdr_head_peer) begin
        hdr_yield_peer = 1'b1;
      end
      if (ctx_yielding[k] && ctx_resume_peer[k] == grant_head_peer) begin
        grant_yield_peer = 1'b1;
      end
    end
  end

  assign first_idle = ctx_idle & (~ctx_idle + 1'b1);
  assign second_idle = (ctx_idle & ~first_idle) & (~(ctx_idle & ~first_idle) + 1'b1);
  assign any_idle = |ctx_idle;
  assign two_idle = |second_idle;

  // A header takes the last idle context only while no header waits for an
  // entry and its own bank has a free one. Headers that wait can then never
  // hold every context, so a grant, which may free the entry they wait for,
  // always finds one. With legal traffic no header waits, and the hold only
  // delays a header while its bank has no spare entry ready, as when every
  // entry holds a post.
  assign last_context_kept = (|ctx_waiting) | ~(spare_valid[hdr_head_peer[0]][0] | steal_valid[hdr_head_peer[0]]);
  assign hdr_reserve_hold = last_context_kept & ~two_idle;

  // While a header waits for an entry, or headers are held off the last
  // context, a grant goes ahead of the queued headers of its peer. It can only
  // hit headers listed before them. A waiting header of another peer can hold
  // the header queue head, and the retire after this grant's match may be the
  // one that frees its entry.
  assign grant_passes = (|ctx_waiting) | hdr_reserve_hold;

  // The retire unit goes first when it is ready for the same peer. A head whose
  // peer is busy parks in a context. A head that starts needs the lookup port,
  // which a resuming search takes first.
  assign hdr_ok = hdr_queued[0] & ~hdr_blocked & ~hdr_parked & ~hdr_yield_peer & ~hdr_reserve_hold
                & ~(op_claim & (op_head_peer == hdr_head_peer))
                & (busy_q[hdr_head_peer] | ~hdr_resuming);
  assign grant_ok = grant_queued[0] & ~(grant_blocked & ~grant_passes) & ~grant_parked & ~grant_yield_peer
                  & ~(op_claim & (op_head_peer == grant_head_peer))
                  & (busy_q[grant_head_peer] | ~grant_resuming);

  assign hdr_take = hdr_ok & any_idle & (~grant_ok | two_idle | ~prefer_grant_q);
  assign grant_take = grant_ok & any_idle & (~hdr_ok | two_idle | prefer_grant_q);
  assign hdr_ctx = first_idle;
  assign grant_ctx = hdr_take ? second_idle : first_idle;

  // At most one search of a peer starts a cycle. A head that would start
  // beside a search of its peer from the other queue parks instead, the
  // grant when both come from the queues.
  assign hdr_park = hdr_take & (busy_q[hdr_head_peer] | (grant_resuming & (grant_lookup_peer == hdr_head_peer)));
  assign grant_park = grant_take & (busy_q[grant_head_peer] | (hdr_start & (hdr_lookup_peer == grant_head_peer)));
  assign hdr_start = (hdr_take & ~hdr_park) | hdr_resuming;
  assign grant_start = (grant_take & ~grant_park) | grant_resuming;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefer_grant_q <= 1'b0;
    end else if (hdr_ok && grant_ok && any_idle && !two_idle) begin
      prefer_grant_q <= ~prefer_grant_q;
    end
  end

  // BANK PORT ARBITRATION
  // The tag and data SRAM of a bank are granted separately. A context
  // that read the tag SRAM at the last edge keeps the ports it needs, so the
  // walk loop never waits on an arbiter. Others take what is left in the
  // order retire unit, waiting contexts (round robin), new header, new grant.
  // A user that needs both ports in one cycle gets both or neither.
  logic [WALK_CONTEXTS-1:0]      ctx_tag_hold;
  logic [WALK_CONTEXTS-1:0]      ctx_data_hold;
  logic [WALK_CONTEXTS-1:0]      ctx_tag_req;
  logic [WALK_CONTEXTS-1:0]      ctx_data_req;
  logic [WALK_CONTEXTS-1:0]      ctx_bank;
  logic [WALK_CONTEXTS-1:0]      ctx_cmd_bank;
  logic [WALK_CONTEXTS-1:0]      ctx_grant;
  logic                          op_tag_req;
  logic                          op_data_req;
  logic                          op_slot_grant;
  logic                          op_data_hold;
  logic                          op_hold_bank;
  logic [1:0]                    tag_held;
  logic [1:0]                    data_held;
  logic [1:0]                    bank_op;
  logic [1:0]                    tag_open;
  logic [1:0]                    data_open;
  logic [1:0][WALK_CONTEXTS-1:0] wait_grant;
  logic [1:0][WALK_CONTEXTS-1:0] wait_last_q;
  logic [1:0]                    hdr_first_step;
  logic [WALK_CONTEXTS-1:0]      hdr_start_ctx;
  logic [WALK_CONTEXTS-1:0]      grant_start_ctx;
  logic [1:0]                    grant_first_step;
  logic [1:0]                    tag_spare;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      logic [WALK_CONTEXTS-1:0] on_bank;
      logic [WALK_CONTEXTS-1:0] above;
      logic                     tag_used;
      logic                     data_used;
      logic                     in_turn;
      logic                     fits;
      for (int k = 0; k < WALK_CONTEXTS; k++) begin
        on_bank[k] = ctx_bank[k] == b[0];
      end
      tag_held[b] = |(ctx_tag_hold & on_bank);
      data_held[b] = |(ctx_data_hold & on_bank) | (op_data_hold & (op_hold_bank == b[0]));
      bank_op[b] = (op_tag_req | op_data_req) & (op_head_peer[0] == b[0])
                 & ~(op_tag_req & tag_held[b]) & ~(op_data_req & data_held[b]);
      tag_used = tag_held[b] | (bank_op[b] & op_tag_req);
      data_used = data_held[b] | (bank_op[b] & op_data_req);

      // contexts after the last one served go first
      above = ~((wait_last_q[b] << 1) - 1'b1);
      wait_grant[b] = '0;
      for (int pass = 0; pass < 2; pass++) begin
        for (int k = 0; k < WALK_CONTEXTS; k++) begin
          in_turn = (pass == 0) ? above[k] : ~above[k];
          fits = ~(ctx_tag_req[k] & tag_used) & ~(ctx_data_req[k] & data_used);
          if (in_turn && on_bank[k] && (ctx_tag_req[k] || ctx_data_req[k]) && fits) begin
            wait_grant[b][k] = 1'b1;
            tag_used = tag_used | ctx_tag_req[k];
            data_used = data_used | ctx_data_req[k];
          end
        end
      end
      tag_open[b] = ~tag_used;
      data_open[b] = ~data_used;
    end
  end

  // A new search takes its first step at once when the ports it needs are
  // left: the tag SRAM for a read, both for an append.
  for (genvar b = 0; b < 2; b++) begin : g_first_step
    logic hdr_fits;
    logic grant_fits;

    assign hdr_fits = hdr_walks ? tag_open[b]
                    : (tag_open[b] & data_open[b] & (hdr_reserve_valid | spare_valid[b][0] | steal_valid[b]));
    assign grant_fits = grant_walk_nonempty ? tag_open[b]
                      : (tag_open[b] & data_open[b] & (spare_valid[b][0] | steal_valid[b]));
    assign hdr_first_step[b] = hdr_fits & hdr_start & (hdr_lookup_peer[0] == b[0]);
    assign grant_first_step[b] = grant_fits & ~hdr_first_step[b] & grant_start & (grant_lookup_peer[0] == b[0]);
    assign tag_spare[b] = tag_open[b] & ~hdr_first_step[b] & ~grant_first_step[b];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_last_q <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (|wait_grant[b]) begin
          wait_last_q[b] <= wait_grant[b] & (~wait_grant[b] + 1'b1);
        end
      end
    end
  end

  assign op_slot_grant = |bank_op;
  assign hdr_start_ctx = hdr_resuming ? hdr_resume : hdr_ctx;
  assign grant_start_ctx = grant_resuming ? grant_resume : grant_ctx;
  assign ctx_grant = wait_grant[0] | wait_grant[1]
                   | (hdr_start_ctx & {WALK_CONTEXTS{|hdr_first_step}})
                   | (grant_start_ctx & {WALK_CONTEXTS{|grant_first_step}});

  // SEARCH CONTEXTS
  logic [WALK_CONTEXTS-1:0]         ctx_load;
  logic [WALK_CONTEXTS-1:0]         ctx_drop_req;
  logic [WALK_CONTEXTS-1:0]         ctx_drop_ok;
  logic [WALK_CONTEXTS-1:0]         ctx_dropped;
  logic [WALK_CONTEXTS-1:0][129:0]  ctx_cmd;
  logic [WALK_CONTEXTS-1:0][64:0]   ctx_update;
  logic [SOURCES-1:0]               note_req;
  logic [SOURCES-1:0]               note_ack;
  logic [SOURCES-1:0][8:0]          source_slot;
  logic [SOURCES-1:0][63:0]         source_record;
  logic [SOURCES-1:0][5:0]          source_peer;

  // One drop a cycle, so that every drop gives its own pulse.
  assign ctx_drop_ok = ctx_drop_req & (~ctx_drop_req + 1'b1);

  for (genvar k = 0; k < WALK_CONTEXTS; k++) begin : g_walk
    logic by_header;
    logic header_port;

    assign by_header = hdr_take & hdr_ctx[k];
    assign header_port = by_header | hdr_resume[k];
    assign ctx_load[k] = by_header | (grant_take & grant_ctx[k]);

    rdv_match_walk u_walk (
      .clk                  (clk),
      .rst_n                (rst_n),
      .load                 (ctx_load[k]),
      .load_header          (by_header),
      .load_peer            (by_header ? hdr_head_peer : grant_head_peer),
      .load_tag             (by_header ? hdr_head_tag : grant_head_tag),
      .load_record          (by_header ? {hdr_head_eager ? {hdr_head_length_high, hdr_head_tag} : 32'd0, 32'd0}
                                         : grant_head_record),
      .load_eager           (by_header & hdr_head_eager),
      .load_slot            (hdr_head_slot),
      .load_walk_nonempty   (header_port ? hdr_walks : grant_walk_nonempty),
      .load_walk_head       (header_port ? hdr_walk_head : grant_walk_head),
      .load_walk_tail       (header_port ? hdr_walk_tail : grant_walk_tail),
      .load_append_nonempty (header_port ? hdr_append_nonempty : grant_append_nonempty),
      .load_append_tail     (header_port ? hdr_append_tail : grant_append_tail),
      .load_fu_valid        (hdr_fu_valid),
      .load_reserve_valid   (hdr_reserve_valid),
      .load_reserve         (hdr_reserve),
      .load_park            (by_header ? hdr_park : grant_park),
      .resume               (hdr_resume[k] | grant_resume[k]),
      .busy_next            (busy_next),
      .resume_req           (ctx_resume_req[k]),
      .resume_header        (ctx_resume_header[k]),
      .resume_eager         (ctx_resume_eager[k]),
      .resume_peer          (ctx_resume_peer[k]),
      .resume_tag           (ctx_resume_tag[k]),
      .resume_step          (ctx_resume_step[k]),
      .yielding             (ctx_yielding[k]),
      .parked               (ctx_parked[k]),
      .waiting              (ctx_waiting[k]),
      .order_wait           (ctx_order_wait[k]),
      .wait_start           (ctx_wait_start[k]),
      .wait_held            (ctx_wait_held[k]),
      .wait_turn            (ctx_wait_turn[k]),
      .grant                (ctx_grant[k]),
      .tag_spare            (tag_spare[ctx_bank[k]]),
      .drop_ok              (ctx_drop_ok[k]),
      .spare_valid          (spare_valid),
      .spare                (spare),
      .steal_valid          (steal_valid),
      .steal_entry          (steal_entry),
      .steal_peer           (steal_peer),
      .steal_take           (steal_take),
      .tag_rdata            (tag_rdata),
      .data_rdata           (data_rdata),
      .idle                 (ctx_idle[k]),
      .bank                 (ctx_bank[k]),
      .cmd_bank             (ctx_cmd_bank[k]),
      .tag_hold             (ctx_tag_hold[k]),
      .data_hold            (ctx_data_hold[k]),
      .tag_req              (ctx_tag_req[k]),
      .data_req             (ctx_data_req[k]),
      .drop_req             (ctx_drop_req[k]),
      .dropped              (ctx_dropped[k]),
      .cmd                  (ctx_cmd[k]),
      .update               (ctx_update[k]),
      .peer                 (ctx_peer[k]),
      .busy_clr             (ctx_busy_clr[k]),
      .note_req             (note_req[k]),
      .note_ack             (note_ack[k]),
      .note_peer            (source_peer[k]),
      .note_slot            (source_slot[k]),
      .note_record          (source_record[k])
    );
  end

  // RETIRE AND FETCH UNIT
  logic [1:0][129:0] op_cmd;
  logic [1:0]        lookup_hit;
  logic [1:0][7:0]   lookup_next;
  logic              op_resume_peer;

  // A search that resumes this cycle takes its peer before the retire unit.
  assign op_resume_peer = (hdr_resuming & (hdr_lookup_peer == op_head_peer))
                        | (grant_resuming & (grant_lookup_peer == op_head_peer));

  logic         op_free_en;
  logic         op_free_bank;
  logic [7:0]   op_free_addr;
  logic         op_retired;

  rdv_match_op u_op (
    .clk             (clk),
    .rst_n           (rst_n),
    .valid           (op_queued[0]),
    .retire          (op_head_retire),
    .fetch           (op_head_fetch),
    .peer            (op_head_peer),
    .peer_busy       (busy_q[op_head_peer] | op_resume_peer),
    .list_nonempty   (op_list_nonempty),
    .list_head       (op_list_head),
    .list_tail       (op_list_tail),
    .list_fu_valid   (op_list_fu_valid),
    .list_fu         (op_list_fu),
    .claim           (op_claim),
    .take            (op_take),
    .busy_set        (op_busy_set),
    .tag_req         (op_tag_req),
    .data_req        (op_data_req),
    .slot_grant      (op_slot_grant),
    .data_hold       (op_data_hold),
    .hold_bank       (op_hold_bank),
    .cmd             (op_cmd),
    .cached          (lookup_hit[op_head_peer[0]]),
    .cached_next     (lookup_next[op_head_peer[0]]),
    .tag_rdata       (tag_rdata),
    .data_rdata      (data_rdata),
    .update_peer     (op_update_peer),
    .update_head_en  (op_update_head_en),
    .update_head     (op_update_head),
    .update_clear    (op_update_clear),
    .update_fu_en    (op_update_fu_en),
    .update_fu       (op_update_fu),
    .update_fu_valid (op_update_fu_valid),
    .free_en         (op_free_en),
    .free_bank       (op_free_bank),
    .free_addr       (op_free_addr),
    .retired         (op_retired),
    .busy_clr        (op_busy_clr),
    .busy_peer       (op_busy_peer),
    .note_req        (note_req[WALK_CONTEXTS]),
    .note_ack        (note_ack[WALK_CONTEXTS]),
    .note_peer       (source_peer[WALK_CONTEXTS]),
    .note_record     (source_record[WALK_CONTEXTS])
  );

  assign source_slot[WALK_CONTEXTS] = '0;

  // BANK BUSES
  logic [1:0][129:0] bank_cmd;

  always_comb begin
    bank_cmd = '0;
    bank_update = '0;
    for (int b = 0; b < 2; b++) begin
      for (int k = 0; k < WALK_CONTEXTS; k++) begin
        if (ctx_cmd_bank[k] == b[0]) begin
          bank_cmd[b] = bank_cmd[b] | ctx_cmd[k];
          bank_update[b] = bank_update[b] | ctx_update[k];
        end
      end
      bank_cmd[b] = bank_cmd[b] | op_cmd[b];
    end
  end

  // BANKS
  logic [1:0]       tag_ce;
  logic [1:0]       tag_we;
  logic [1:0][7:0]  tag_addr;
  logic [1:0][33:0] tag_wdata;
  logic [1:0]       data_ce;
  logic [1:0]       data_we;
  logic [1:0][7:0]  data_addr;
  logic [1:0][63:0] data_wdata;
  logic [1:0][1:0]  alloc;
  logic [1:0]       cache_insert;
  logic [1:0][7:0]  cache_next;
  logic [1:0]       free_en;

  for (genvar b = 0; b < 2; b++) begin : g_bus
    assign {cache_next[b], cache_insert[b], steal_take[b], alloc[b],
            data_wdata[b], data_addr[b], data_we[b], data_ce[b],
            tag_wdata[b], tag_addr[b], tag_we[b], tag_ce[b]} = bank_cmd[b];
    assign free_en[b] = op_free_en & (op_free_bank == b[0]);
  end

  rdv_match_bank u_bank0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .tag_ce       (tag_ce[0]),
    .tag_we       (tag_we[0]),
    .tag_addr     (tag_addr[0]),
    .tag_wdata    (tag_wdata[0]),
    .tag_rdata    (tag_rdata[0]),
    .data_ce      (data_ce[0]),
    .data_we      (data_we[0]),
    .data_addr    (data_addr[0]),
    .data_wdata   (data_wdata[0]),
    .data_rdata   (data_rdata[0]),
    .alloc        (alloc[0]),
    .free_en      (free_en[0]),
    .free_addr    (op_free_addr),
    .spare_valid  (spare_valid[0]),
    .spare        (spare[0]),
    .cache_insert (cache_insert[0]),
    .cache_entry  (data_addr[0]),
    .cache_next   (cache_next[0]),
    .lookup_entry (op_list_head),
    .lookup_hit   (lookup_hit[0]),
    .lookup_next  (lookup_next[0])
  );

  rdv_match_bank u_bank1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .tag_ce       (tag_ce[1]),
    .tag_we       (tag_we[1]),
    .tag_addr     (tag_addr[1]),
    .tag_wdata    (tag_wdata[1]),
    .tag_rdata    (tag_rdata[1]),
    .data_ce      (data_ce[1]),
    .data_we      (data_we[1]),
    .data_addr    (data_addr[1]),
    .data_wdata   (data_wdata[1]),
    .data_rdata   (data_rdata[1]),
    .alloc        (alloc[1]),
    .free_en      (free_en[1]),
    .free_addr    (op_free_addr),
    .spare_valid  (spare_valid[1]),
    .spare        (spare[1]),
    .cache_insert (cache_insert[1]),
    .cache_entry  (data_addr[1]),
    .cache_next   (cache_next[1]),
    .lookup_entry (op_list_head),
    .lookup_hit   (lookup_hit[1]),
    .lookup_next  (lookup_next[1])
  );

  // NOTIFICATIONS
  logic [1:0]         note_count_q;
  logic [SOURCES-1:0] note_last_q;
  logic [SOURCES-1:0] note_above;
  logic [SOURCES-1:0] note_upper;
  logic               note_send;
  logic               note_valid_q;
  logic               note_fetch_q;
  logic [5:0]         note_peer_q;
  logic [8:0]         note_slot_q;
  logic [63:0]        note_record_q;
  logic               pick_fetch;
  logic [5:0]         pick_peer;
  logic [8:0]         pick_slot;
  logic [63:0]        pick_record;

  assign note_above = ~((note_last_q << 1) - 1'b1);
  assign note_upper = note_req & note_above;

  always_comb begin
    note_ack = '0;
    if (note_count_q != 2'd0) begin
      if (|note_upper) begin
        note_ack = note_upper & (~note_upper + 1'b1);
      end else begin
        note_ack = note_req & (~note_req + 1'b1);
      end
    end
  end

  assign note_send = |note_ack;

  always_comb begin
    pick_fetch = note_ack[WALK_CONTEXTS];
    pick_peer = '0;
    pick_slot = '0;
    pick_record = '0;
    for (int s = 0; s < SOURCES; s++) begin
      if (note_ack[s]) begin
        pick_peer = pick_peer | source_peer[s];
        pick_slot = pick_slot | source_slot[s];
        pick_record = pick_record | source_record[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      note_count_q <= 2'd2;
      note_last_q <= '0;
      note_valid_q <= 1'b0;
    end else begin
      note_count_q <= note_count_q - {1'b0, note_send} + {1'b0, note_credit};
      if (note_send) begin
        note_last_q <= note_ack;
      end
      note_valid_q <= note_send;
    end
  end

  always_ff @(posedge clk) begin
    if (note_send) begin
      note_fetch_q <= pick_fetch;
      note_peer_q <= pick_peer;
      note_slot_q <= pick_slot;
      note_record_q <= pick_record;
    end
  end

  assign note_valid = note_valid_q;
  assign note_fetch = note_fetch_q;
  assign note_peer = note_peer_q;
  assign note_slot = note_slot_q;
  assign note_record = note_record_q;

  // CREDITS AND EVENT PULSES
  logic hdr_credit_q;
  logic grant_credit_q;
  logic op_credit_q;
  logic post_done_q;
  logic grant_dropped_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hdr_credit_q <= 1'b0;
      grant_credit_q <= 1'b0;
      op_credit_q <= 1'b0;
      post_done_q <= 1'b0;
      grant_dropped_q <= 1'b0;
    end else begin
      hdr_credit_q <= hdr_take;
      grant_credit_q <= grant_take;
      op_credit_q <= op_take;
      post_done_q <= op_retired;
      grant_dropped_q <= |ctx_dropped;
    end
  end

  assign hdr_credit = hdr_credit_q;
  assign grant_credit = grant_credit_q;
  assign op_credit = op_credit_q;
  assign post_done = post_done_q;
  assign grant_dropped = grant_dropped_q;

  // The scan chain is stitched after synthesis.
  assign scan_out = 1'b0;

  // CHECKS
  // A random start state breaks the invariants before the synchronized reset
  // arrives, so they are checked only after the first reset.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_check
    logic [SOURCES-1:0] tag_users;
    logic [SOURCES-1:0] data_users;

    always_comb begin
      for (int k = 0; k < WALK_CONTEXTS; k++) begin
        tag_users[k] = ctx_cmd[k][0] & (ctx_cmd_bank[k] == b[0]);
        data_users[k] = ctx_cmd[k][44] & (ctx_cmd_bank[k] == b[0]);
      end
      tag_users[WALK_CONTEXTS] = op_cmd[b][0];
      data_users[WALK_CONTEXTS] = op_cmd[b][44];
    end

    a_one_tag_user: assert property (@(posedge clk) disable iff ($sampled(rst_n) !== 1'b1 || !checks_armed)
      (tag_users & (tag_users - 1'b1)) == '0);
    a_one_data_user: assert property (@(posedge clk) disable iff ($sampled(rst_n) !== 1'b1 || !checks_armed)
      (data_users & (data_users - 1'b1)) == '0);
  end

  a_note_credit: assert property (@(posedge clk) disable iff ($sampled(rst_n) !== 1'b1 || !checks_armed)
    !(note_count_q == 2'd2 && note_credit && !note_send));
  a_busy_free: assert property (@(posedge clk) disable iff ($sampled(rst_n) !== 1'b1 || !checks_armed) (busy_set & busy_q) == '0);
  a_one_start: assert property (@(posedge clk) disable iff ($sampled(rst_n) !== 1'b1 || !checks_armed)
    !(hdr_start && grant_start && hdr_lookup_peer == grant_lookup_peer));
  a_one_drop: assert property (@(posedge clk) disable iff ($sampled(rst_n) !== 1'b1 || !checks_armed) (ctx_dropped & (ctx_dropped - 1'b1)) == '0);

endmodule
