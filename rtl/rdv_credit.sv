// Per-peer eager credit: limits, consumed counts, park state, charge requests and base queue.
module rdv_credit
  import rdv_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        rd_en,
  input  logic [7:0]  rd_peer,
  input  logic        dec_valid,
  input  logic        dec_eager,
  input  logic [7:0]  dec_peer,
  input  logic [31:0] dec_length,
  output logic        hold,
  output logic        covered,              // charged now, otherwise parked
  output logic        base_busy,

  input  logic        cr_valid,
  input  logic [7:0]  cr_peer,
  input  logic [31:0] cr_limit,

  input  logic        rebase_valid,
  input  logic [7:0]  rebase_peer,
  output logic        rebase_applied,
  output logic        rebase_wait,
  output logic [7:0]  rebase_wait_peer,
  input  logic        rebase_hold,          // an eager header of the peer is still ahead of its decision

  input  logic        check_valid,
  input  logic [8:0]  check_slot,
  input  logic [7:0]  check_peer,
  input  logic [31:0] check_length,
  output logic        check_read_req,
  output logic [7:0]  check_read_peer,
  input  logic        check_read_grant,

  output logic        cover_valid,
  output logic        cover_refused,        // not covered, asked again after a retry
  output logic [8:0]  cover_slot,
  output logic [7:0]  cover_peer,

  output logic        retry_valid,
  output logic [7:0]  retry_peer
);

  // CREDIT RETURN REGISTER
  logic        ret_valid_q;
  logic [7:0]  ret_peer_q;
  logic [31:0] ret_limit_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_valid_q <= 1'b0;
    end else begin
      ret_valid_q <= cr_valid;
    end
  end

  always_ff @(posedge clk) begin
    ret_peer_q <= cr_peer;
    ret_limit_q <= cr_limit;
  end

  // REGFILES
  logic [63:0] limit_rdata;
  logic [63:0] consumed_rdata;
  logic        consumed_wr_en;
  logic [7:0]  consumed_wr_peer;
  logic [31:0] consumed_wr_value;

  rdv_regfile_128x64 u_limit (
    .clk     (clk),
    .rd_en   (rd_en),
    .rd_addr (rd_peer[7:1]),
    .rd_data (limit_rdata),
    .wr_en   (ret_valid_q),
    .wr_addr (ret_peer_q[7:1]),
    .wr_data ({ret_limit_q, ret_limit_q}),
    .wr_mask ({{32{ret_peer_q[0]}}, {32{!ret_peer_q[0]}}})
  );

  rdv_regfile_128x64 u_consumed (
    .clk     (clk),
    .rd_en   (rd_en),
    .rd_addr (rd_peer[7:1]),
    .rd_data (consumed_rdata),
    .wr_en   (consumed_wr_en),
    .wr_addr (consumed_wr_peer[7:1]),
    .wr_data ({consumed_wr_value, consumed_wr_value}),
    .wr_mask ({{32{consumed_wr_peer[0]}}, {32{!consumed_wr_peer[0]}}})
  );

  // WRITE BYPASS
  // A read returns the old word when a write lands on the same edge, so the
  // writes are kept one cycle. Their peer is compared with the next header's
  // peer a cycle early, and the decision only sees a mux select.
  logic        limit_hit_now_q;
  logic        limit_hit_last_q;
  logic [31:0] limit_last_q;
  logic        consumed_hit_q;
  logic [31:0] consumed_last_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      limit_hit_now_q <= 1'b0;
      limit_hit_last_q <= 1'b0;
      consumed_hit_q <= 1'b0;
    end else begin
      limit_hit_now_q <= cr_valid & (cr_peer == rd_peer);
      limit_hit_last_q <= ret_valid_q & (ret_peer_q == rd_peer);
      consumed_hit_q <= consumed_wr_en & (consumed_wr_peer == rd_peer);
    end
  end

  always_ff @(posedge clk) begin
    limit_last_q <= ret_limit_q;
    consumed_last_q <= consumed_wr_value;
  end

  // DECISION
  logic [31:0] limit_read;
  logic [31:0] consumed_read;
  logic [31:0] limit_now;
  logic [31:0] consumed_now;
  logic [31:0] consumed_new;
  logic [31:0] headroom;
  logic [31:0] partial_sum;
  logic [31:0] partial_carry;
  logic [255:0] based_q;
  logic        based_now;
  logic        base_full;
  logic        charge;
  logic        park_hit;
  logic        park_join;
  logic        covered_sum;

  // CHARGE REQUEST LANE
  logic        check_dec_valid_q;
  logic [WAIT_ENTRIES-1:0] check_entry_q;
  logic [7:0]  check_dec_peer_q;
  logic [8:0]  check_dec_slot_q;
  logic [31:0] check_dec_length_q;
  logic [31:0] check_consumed_new;
  logic [31:0] check_headroom;
  logic        check_charge;
  logic        check_done;
  logic        check_held;
  logic        check_refused;
  logic        check_unseen;

  assign limit_read = dec_peer[0] ? limit_rdata[63:32] : limit_rdata[31:0];
  assign consumed_read = dec_peer[0] ? consumed_rdata[63:32] : consumed_rdata[31:0];

  always_comb begin
    if (limit_hit_now_q) begin
      limit_now = ret_limit_q;
    end else if (limit_hit_last_q) begin
      limit_now = limit_last_q;
    end else begin
      limit_now = limit_read;
    end
  end

  assign consumed_now = consumed_hit_q ? consumed_last_q : consumed_read;
  assign consumed_new = consumed_now + dec_length;

  // Headroom is limit - consumed - length, summed with a carry-save stage so
  // that it runs beside the consumed adder instead of after it.
  assign partial_sum = limit_now ^ ~consumed_now ^ ~dec_length;
  assign partial_carry = (limit_now & ~consumed_now) | (limit_now & ~dec_length) | (~consumed_now & ~dec_length);
  assign headroom = partial_sum + {partial_carry[30:0], 1'b1} + 32'd1;
  assign covered_sum = !headroom[31];

  logic unused_bits;

  assign unused_bits = ^{headroom[30:0], partial_carry[31], check_headroom[30:0]};

  // A header of a peer with parked posts parks behind them, so that every
  // peer is charged in posting order.
  assign based_now = based_q[dec_peer];
  assign covered = based_now & !park_hit & covered_sum;
  assign hold = dec_valid & dec_eager & base_full;
  assign charge = dec_valid & dec_eager & !hold & covered;
  assign park_join = dec_valid & dec_eager & !hold & !covered;

  // BASE QUEUE
  logic [BASE_ENTRIES-1:0] base_valid_q;
  logic [7:0]  base_peer_q  [BASE_ENTRIES];
  logic [31:0] base_value_q [BASE_ENTRIES];
  logic [1:0]  base_wr_ptr_q;
  logic [1:0]  base_rd_ptr_q;
  logic        base_queued;
  logic        first_return;
  logic        base_pop;
  logic        base_direct;
  logic        base_push;
  logic        rebase_return;

  always_comb begin
    base_queued = 1'b0;
    for (int entry = 0; entry < BASE_ENTRIES; entry++) begin
      if (base_valid_q[entry] && (base_peer_q[entry] == ret_peer_q)) begin
        base_queued = 1'b1;
      end
    end
  end

  assign base_busy = |base_valid_q;
  assign base_full = &base_valid_q;
  assign first_return = ret_valid_q & !based_q[ret_peer_q] & !base_queued & !rebase_return;
  assign base_pop = !charge & !check_charge & base_busy;
  assign base_direct = !charge & !check_charge & !base_busy & first_return;
  assign base_push = first_return & !base_direct;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      base_valid_q <= '0;
      base_wr_ptr_q <= 2'd0;
      base_rd_ptr_q <= 2'd0;
    end else begin
      if (base_pop) begin
        base_valid_q[base_rd_ptr_q] <= 1'b0;
        base_rd_ptr_q <= base_rd_ptr_q + 2'd1;
      end
      if (base_push) begin
        base_valid_q[base_wr_ptr_q] <= 1'b1;
        base_wr_ptr_q <= base_wr_ptr_q + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (base_push) begin
      base_peer_q[base_wr_ptr_q] <= ret_peer_q;
      base_value_q[base_wr_ptr_q] <= ret_limit_q;
    end
  end

  // CONSUMED WRITE PORT
  // A charge wins the port. A base write waits in the queue. While the queue
  // is full both charging lanes are held, the eager header at its decision and
  // the charge request for another read, so that the base write takes the port
  // at every full edge and a return in that cycle finds its place. A header
  // and a charge request never charge in one cycle, because each needs the
  // read of the cycle before.
  always_comb begin
    if (charge) begin
      consumed_wr_en = 1'b1;
      consumed_wr_peer = dec_peer;
      consumed_wr_value = consumed_new;
    end else if (check_charge) begin
      consumed_wr_en = 1'b1;
      consumed_wr_peer = check_dec_peer_q;
      consumed_wr_value = check_consumed_new;
    end else if (base_busy) begin
      consumed_wr_en = 1'b1;
      consumed_wr_peer = base_peer_q[base_rd_ptr_q];
      consumed_wr_value = base_value_q[base_rd_ptr_q];
    end else begin
      consumed_wr_en = base_direct;
      consumed_wr_peer = ret_peer_q;
      consumed_wr_value = ret_limit_q;
    end
  end

  // RE-BASE
  // The re-base waits for an empty base queue, so that no base taken before it
  // can set the based bit after it, and for the ingress, so that every eager
  // header of the peer taken before it is decided first. A return of the peer
  // in the re-base cycle comes before it and writes the limit only. The
  // peer's park state is marked to pass a cycle later, once a header parked
  // in the cycle before has reached it.
  logic       rebase_wait_q;
  logic [7:0] rebase_peer_q;
  logic       rebase_sweep_q;
  logic       rebase_apply;

  assign rebase_apply = rebase_wait_q & !base_busy & !rebase_hold;
  assign rebase_return = rebase_apply & (ret_peer_q == rebase_peer_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rebase_wait_q <= 1'b0;
      rebase_sweep_q <= 1'b0;
    end else begin
      if (rebase_valid) begin
        rebase_wait_q <= 1'b1;
      end else if (rebase_apply) begin
        rebase_wait_q <= 1'b0;
      end
      rebase_sweep_q <= rebase_apply;
    end
  end

  always_ff @(posedge clk) begin
    if (rebase_valid) begin
      rebase_peer_q <= rebase_peer;
    end
  end

  assign rebase_applied = rebase_sweep_q;
  assign rebase_wait = rebase_wait_q;
  assign rebase_wait_peer = rebase_peer_q;

  // BASED BITS
  // A re-base wins over a set at the same edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      based_q <= '0;
    end else begin
      if (base_pop) begin
        based_q[base_peer_q[base_rd_ptr_q]] <= 1'b1;
      end else if (base_direct) begin
        based_q[ret_peer_q] <= 1'b1;
      end
      if (rebase_apply) begin
        based_q[rebase_peer_q] <= 1'b0;
      end
    end
  end

  // PARK STATE
  // Every peer counts its parked posts that are not yet charged or passed, as
  // a parked bit and the count less one. The count is written a cycle after
  // the park or the charge, from registered events, so a header decided in
  // between also parks behind a park that is still on its way. A parked bit
  // that stays set for a cycle more only parks a header that could have been
  // charged, which is still in order. A park and a charge request's decision
  // never fall in one cycle, because each needs the read of the cycle
  // before, so the two events never meet.
  logic         join_q;
  logic [7:0]   join_peer_q;
  logic         done_q;
  logic [7:0]   done_peer_q;
  logic [255:0] parked_q;
  logic [255:0] pass_q;
  logic [7:0]   park_extra_q [256];
  logic [7:0]   join_extra;
  logic [7:0]   done_extra;
  logic         join_first;
  logic         done_last;
  logic         check_pass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      join_q <= 1'b0;
      done_q <= 1'b0;
    end else begin
      join_q <= park_join;
      done_q <= check_done;
    end
  end

  always_ff @(posedge clk) begin
    join_peer_q <= dec_peer;
    done_peer_q <= check_dec_peer_q;
  end

  assign park_hit = parked_q[dec_peer] | (join_q & (join_peer_q == dec_peer));
  assign check_pass = pass_q[check_dec_peer_q];
  assign join_first = !parked_q[join_peer_q];
  assign join_extra = park_extra_q[join_peer_q] + 8'd1;
  assign done_last = park_extra_q[done_peer_q] == 8'd0;
  assign done_extra = park_extra_q[done_peer_q] - 8'd1;

  always_ff @(posedge clk) begin
    for (int peer = 0; peer < 256; peer++) begin
      if (!rst_n) begin
        parked_q[peer] <= 1'b0;
        pass_q[peer] <= 1'b0;
      end else if (join_q && join_peer_q == 8'(peer)) begin
        parked_q[peer] <= 1'b1;
      end else if (done_q && done_peer_q == 8'(peer) && done_last) begin
        parked_q[peer] <= 1'b0;
        pass_q[peer] <= 1'b0;
      end else if (rebase_sweep_q && rebase_peer_q == 8'(peer) && parked_q[peer]) begin
        pass_q[peer] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int peer = 0; peer < 256; peer++) begin
      if (join_q && join_peer_q == 8'(peer)) begin
        park_extra_q[peer] <= join_first ? 8'd0 : join_extra;
      end else if (done_q && done_peer_q == 8'(peer) && !done_last) begin
        park_extra_q[peer] <= done_extra;
      end
    end
  end

  // REQUEST TABLE
  // Charge requests of parked posts at the head of their lists, one for each
  // peer at most. The release keeps at most WAIT_ENTRIES requests outstanding.
  // A request that is neither charged nor passed is refused and leaves the
  // table, so that a peer without credit holds no entry that another peer's
  // head needs. Returns up to the decision cycle reach the decision through
  // the write bypass, but a base write or a re-base sweep of the peer in the
  // decision cycle does not, so such a request is read again instead, as is
  // one held for the base queue. Reading again on every return let a peer
  // with a return every cycle or two keep the lowest entry and the read port.
  logic        check_in_valid_q;
  logic [8:0]  check_in_slot_q;
  logic [7:0]  check_in_peer_q;
  logic [31:0] check_in_length_q;
  logic [WAIT_ENTRIES-1:0] wait_used_q;
  logic [WAIT_ENTRIES-1:0] wait_retry_q;
  logic [8:0]  wait_slot_q   [WAIT_ENTRIES];
  logic [7:0]  wait_peer_q   [WAIT_ENTRIES];
  logic [31:0] wait_length_q [WAIT_ENTRIES];
  logic [WAIT_ENTRIES-1:0] wait_free_first;
  logic [WAIT_ENTRIES-1:0] wait_alloc;
  logic [WAIT_ENTRIES-1:0] wait_unseen;
  logic [WAIT_ENTRIES-1:0] wait_ask;
  logic [WAIT_ENTRIES-1:0] wait_pick;
  logic [8:0]  wait_pick_slot;
  logic [31:0] wait_pick_length;
  logic [7:0]  base_pop_peer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_in_valid_q <= 1'b0;
    end else begin
      check_in_valid_q <= check_valid;
    end
  end

  always_ff @(posedge clk) begin
    check_in_slot_q <= check_slot;
    check_in_peer_q <= check_peer;
    check_in_length_q <= check_length;
  end

  assign base_pop_peer = base_peer_q[base_rd_ptr_q];

  always_comb begin
    wait_free_first = '0;
    for (int entry = WAIT_ENTRIES - 1; entry >= 0; entry--) begin
      wait_unseen[entry] = (base_pop & (wait_peer_q[entry] == base_pop_peer))
                         | (base_direct & (wait_peer_q[entry] == ret_peer_q))
                         | (rebase_sweep_q & (wait_peer_q[entry] == rebase_peer_q));
      if (!wait_used_q[entry]) begin
        wait_free_first = '0;
        wait_free_first[entry] = 1'b1;
      end
    end
  end

  assign wait_alloc = wait_free_first & {WAIT_ENTRIES{check_in_valid_q}};

  // An entry under decision is not read again in the same cycle, since its
  // decision may free it.
  assign wait_ask = wait_used_q & wait_retry_q & ~(check_entry_q & {WAIT_ENTRIES{check_dec_valid_q}});
  assign wait_pick = wait_ask & (~wait_ask + 1'b1);
  assign check_read_req = |wait_ask;

  always_comb begin
    check_read_peer = 8'd0;
    wait_pick_slot = 9'd0;
    wait_pick_length = 32'd0;
    for (int entry = 0; entry < WAIT_ENTRIES; entry++) begin
      if (wait_pick[entry]) begin
        check_read_peer = wait_peer_q[entry];
        wait_pick_slot = wait_slot_q[entry];
        wait_pick_length = wait_length_q[entry];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < WAIT_ENTRIES; entry++) begin
      if (!rst_n) begin
        wait_used_q[entry] <= 1'b0;
        wait_retry_q[entry] <= 1'b0;
      end else if (wait_alloc[entry]) begin
        wait_used_q[entry] <= 1'b1;
        wait_retry_q[entry] <= 1'b1;
      end else if ((check_done || check_refused) && check_entry_q[entry]) begin
        wait_used_q[entry] <= 1'b0;
        wait_retry_q[entry] <= 1'b0;
      end else if (wait_used_q[entry] && (wait_unseen[entry] || (check_held && check_entry_q[entry]))) begin
        wait_retry_q[entry] <= 1'b1;
      end else if (check_read_grant && wait_pick[entry]) begin
        wait_retry_q[entry] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < WAIT_ENTRIES; entry++) begin
      if (wait_alloc[entry]) begin
        wait_slot_q[entry] <= check_in_slot_q;
        wait_peer_q[entry] <= check_in_peer_q;
        wait_length_q[entry] <= check_in_length_q;
      end
    end
  end

  // CHARGE REQUEST DECISION
  // A request read at the last edge is decided against the same bypassed
  // limit and consumed count as a header. It is charged when its peer is
  // based and it is covered, or passed without a charge after a re-base.
  // Its entry's fields are taken at the read, so that no entry mux stands in
  // front of the adder.
  logic [31:0] check_limit_read;
  logic [31:0] check_consumed_read;
  logic [31:0] check_limit_now;
  logic [31:0] check_consumed_now;
  logic        check_covered;
  logic        check_based;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_dec_valid_q <= 1'b0;
    end else begin
      check_dec_valid_q <= check_read_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (check_read_grant) begin
      check_entry_q <= wait_pick;
      check_dec_peer_q <= check_read_peer;
      check_dec_slot_q <= wait_pick_slot;
      check_dec_length_q <= wait_pick_length;
    end
  end

  assign check_limit_read = check_dec_peer_q[0] ? limit_rdata[63:32] : limit_rdata[31:0];
  assign check_consumed_read = check_dec_peer_q[0] ? consumed_rdata[63:32] : consumed_rdata[31:0];

  always_comb begin
    if (limit_hit_now_q) begin
      check_limit_now = ret_limit_q;
    end else if (limit_hit_last_q) begin
      check_limit_now = limit_last_q;
    end else begin
      check_limit_now = check_limit_read;
    end
  end

  assign check_consumed_now = consumed_hit_q ? consumed_last_q : check_consumed_read;
  assign check_consumed_new = check_consumed_now + check_dec_length_q;
  assign check_headroom = check_limit_now - check_consumed_new;
  assign check_covered = !check_headroom[31];
  assign check_based = based_q[check_dec_peer_q];
  assign check_held = check_dec_valid_q & !check_pass & base_full;
  assign check_charge = check_dec_valid_q & !check_pass & !base_full & check_based & check_covered;
  assign check_done = check_dec_valid_q & (check_pass | (!base_full & check_based & check_covered));
  assign check_unseen = |(check_entry_q & wait_unseen);
  assign check_refused = check_dec_valid_q & !check_done & !check_held & !check_unseen;

  // COVER MESSAGES
  // A refusal is a cover message too, since it also returns the release's
  // request.
  logic       cover_valid_q;
  logic       cover_refused_q;
  logic [8:0] cover_slot_q;
  logic [7:0] cover_peer_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cover_valid_q <= 1'b0;
    end else begin
      cover_valid_q <= check_done | check_refused;
    end
  end

  always_ff @(posedge clk) begin
    if (check_done || check_refused) begin
      cover_refused_q <= check_refused;
      cover_slot_q <= check_dec_slot_q;
      cover_peer_q <= check_dec_peer_q;
    end
  end

  assign cover_valid = cover_valid_q;
  assign cover_refused = cover_refused_q;
  assign cover_slot = cover_slot_q;
  assign cover_peer = cover_peer_q;

  // RETRIES
  // A refused peer is marked, and its next credit event turns the mark into
  // a retry, which the release answers with a new charge request. The event
  // must come after the refusal's decision, since one in the decision cycle
  // keeps the request instead. A retry leaves at least a cycle after the
  // refusal, so the release sees them in that order.
  logic [255:0] refused_q;
  logic [255:0] retry_due_q;
  logic [255:0] credit_event;
  logic         retry_pick_valid;
  logic [7:0]   retry_pick_peer;
  logic         retry_valid_q;
  logic [7:0]   retry_peer_q;

  always_comb begin
    for (int peer = 0; peer < 256; peer++) begin
      credit_event[peer] = (ret_valid_q & (ret_peer_q == 8'(peer)))
                         | (base_pop & (base_pop_peer == 8'(peer)))
                         | (rebase_sweep_q & (rebase_peer_q == 8'(peer)));
    end
  end

  always_ff @(posedge clk) begin
    for (int peer = 0; peer < 256; peer++) begin
      if (!rst_n) begin
        refused_q[peer] <= 1'b0;
        retry_due_q[peer] <= 1'b0;
      end else begin
        if (check_refused && check_dec_peer_q == 8'(peer)) begin
          refused_q[peer] <= 1'b1;
        end else if (refused_q[peer] && credit_event[peer]) begin
          refused_q[peer] <= 1'b0;
          retry_due_q[peer] <= 1'b1;
        end
        if (retry_pick_valid && retry_pick_peer == 8'(peer)) begin
          retry_due_q[peer] <= 1'b0;
        end
      end
    end
  end

  rdv_peer_pick u_retry_pick (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (retry_due_q),
    .group_block (16'd0),
    .grant_valid (retry_pick_valid),
    .grant_peer  (retry_pick_peer)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retry_valid_q <= 1'b0;
    end else begin
      retry_valid_q <= retry_pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (retry_pick_valid) begin
      retry_peer_q <= retry_pick_peer;
    end
  end

  assign retry_valid = retry_valid_q;
  assign retry_peer = retry_peer_q;

  // ASSERTIONS
  // A random start state breaks the invariants before the synchronized reset
  // arrives, so they are checked only after the first reset.
  logic checks_armed = 1'b0;
  logic [WAIT_ENTRIES-1:0] wait_parked;
  logic wait_shared;

  // requests and park state
  always_comb begin
    wait_shared = 1'b0;
    for (int entry = 0; entry < WAIT_ENTRIES; entry++) begin
      wait_parked[entry] = !wait_used_q[entry] | parked_q[wait_peer_q[entry]];
      for (int other = entry + 1; other < WAIT_ENTRIES; other++) begin
        if (wait_used_q[entry] && wait_used_q[other] && wait_peer_q[entry] == wait_peer_q[other]) begin
          wait_shared = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  base_queue_overflow: assert property (@(posedge clk) disable iff ($sampled(rst_n) !== 1'b1 || !checks_armed)
    !(base_push & base_valid_q[base_wr_ptr_q] & !(base_pop & (base_rd_ptr_q == base_wr_ptr_q))));
  wait_table_overflow: assert property (@(posedge clk) disable iff ($sampled(rst_n) !== 1'b1 || !checks_armed)
    !(check_in_valid_q & (&wait_used_q)));
  charge_needs_base: assert property (@(posedge clk) disable iff ($sampled(rst_n) !== 1'b1 || !checks_armed)
    !(charge & !based_now));
  one_charge: assert property (@(posedge clk) disable iff ($sampled(rst_n) !== 1'b1 || !checks_armed)
    !(charge & check_charge));
  one_park_event: assert property (@(posedge clk) disable iff ($sampled(rst_n) !== 1'b1 || !checks_armed)
    !(park_join & check_dec_valid_q));
  check_has_parked_post: assert property (@(posedge clk) disable iff ($sampled(rst_n) !== 1'b1 || !checks_armed)
    !(check_dec_valid_q & !parked_q[check_dec_peer_q]));
  rebase_after_headers: assert property (@(posedge clk) disable iff ($sampled(rst_n) !== 1'b1 || !checks_armed)
    !(rebase_apply & dec_valid & dec_eager & (dec_peer == rebase_peer_q)));
  rebase_not_parking: assert property (@(posedge clk) disable iff ($sampled(rst_n) !== 1'b1 || !checks_armed)
    !(rebase_sweep_q & join_q & (join_peer_q == rebase_peer_q)));
  rebase_overrun: assert property (@(posedge clk) disable iff ($sampled(rst_n) !== 1'b1 || !checks_armed)
    !(rebase_valid & (rebase_wait_q | rebase_sweep_q)));
  base_queue_drains: assert property (@(posedge clk) disable iff ($sampled(rst_n) !== 1'b1 || !checks_armed)
    base_full |-> base_pop);
  held_request_read_again: assert property (@(posedge clk) disable iff ($sampled(rst_n) !== 1'b1 || !checks_armed)
    check_held |=> |(wait_used_q & wait_retry_q & $past(check_entry_q)));
  wait_needs_parked_post: assert property (@(posedge clk) disable iff ($sampled(rst_n) !== 1'b1 || !checks_armed)
    &wait_parked);
  wait_one_per_peer: assert property (@(posedge clk) disable iff ($sampled(rst_n) !== 1'b1 || !checks_armed)
    !wait_shared);
  retry_needs_parked_post: assert property (@(posedge clk) disable iff ($sampled(rst_n) !== 1'b1 || !checks_armed)
    ((refused_q | retry_due_q) & ~parked_q) == '0);
  refused_has_no_request: assert property (@(posedge clk) disable iff ($sampled(rst_n) !== 1'b1 || !checks_armed)
    !(check_in_valid_q & refused_q[check_in_peer_q]));

endmodule
