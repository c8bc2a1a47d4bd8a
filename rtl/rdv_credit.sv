// Per-peer eager credit: limits, consumed counts, waiting table and base queue.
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
  input  logic [8:0]  dec_slot,
  output logic        hold,
  output logic        covered,
  output logic        base_busy,

  input  logic        cr_valid,
  input  logic [7:0]  cr_peer,
  input  logic [31:0] cr_limit,

  input  logic        rebase_valid,
  input  logic [7:0]  rebase_peer,
  output logic        rebase_applied,

  output logic        cover_valid,
  output logic [8:0]  cover_slot,
  output logic [7:0]  cover_peer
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
  logic        wait_full;
  logic        base_full;
  logic        charge;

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
  assign covered = !headroom[31];

  logic unused_bits;

  assign unused_bits = ^{headroom[30:0], partial_carry[31]};

  assign based_now = based_q[dec_peer];
  assign hold = dec_valid & dec_eager & (!based_now | wait_full | base_full);
  assign charge = dec_valid & dec_eager & !hold;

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
  assign base_pop = !charge & base_busy;
  assign base_direct = !charge & !base_busy & first_return;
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
  // A charge wins the port. A base write waits in the queue, and an eager
  // header is held while the queue is full so that the queue drains.
  always_comb begin
    if (charge) begin
      consumed_wr_en = 1'b1;
      consumed_wr_peer = dec_peer;
      consumed_wr_value = consumed_new;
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
  // can set the based bit after it. A return of the peer in the re-base cycle
  // comes before it and writes the limit only. The peer's waiting entries are
  // released a cycle later, so that an entry made by a charge in the re-base
  // cycle goes with them.
  logic       rebase_wait_q;
  logic [7:0] rebase_peer_q;
  logic       rebase_sweep_q;
  logic       rebase_apply;

  assign rebase_apply = rebase_wait_q & !base_busy;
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

  // WAITING TABLE
  logic [WAIT_ENTRIES-1:0] wait_used_q;
  logic [WAIT_ENTRIES-1:0] wait_covered_q;
  logic [8:0]  wait_slot_q  [WAIT_ENTRIES];
  logic [7:0]  wait_peer_q  [WAIT_ENTRIES];
  logic [31:0] wait_need_q  [WAIT_ENTRIES];
  logic [31:0] wait_margin  [WAIT_ENTRIES];
  logic [WAIT_ENTRIES-1:0] wait_release;
  logic [WAIT_ENTRIES-1:0] wait_free_first;
  logic [WAIT_ENTRIES-1:0] wait_alloc;
  logic [WAIT_ENTRIES-1:0] wait_send;
  logic        wait_insert;

  assign wait_full = &wait_used_q;
  assign wait_insert = charge & !covered;

  always_comb begin
    for (int entry = 0; entry < WAIT_ENTRIES; entry++) begin
      wait_margin[entry] = ret_limit_q - wait_need_q[entry];
      wait_release[entry] = wait_used_q[entry]
                          & !wait_covered_q[entry]
                          & ((ret_valid_q & (wait_peer_q[entry] == ret_peer_q) & !wait_margin[entry][31])
                           | (rebase_sweep_q & (wait_peer_q[entry] == rebase_peer_q)));
    end
  end

  // Lowest free and lowest covered entry
  always_comb begin
    wait_free_first = '0;
    wait_send = '0;
    for (int entry = WAIT_ENTRIES - 1; entry >= 0; entry--) begin
      if (!wait_used_q[entry]) begin
        wait_free_first = '0;
        wait_free_first[entry] = 1'b1;
      end
      if (wait_used_q[entry] && wait_covered_q[entry]) begin
        wait_send = '0;
        wait_send[entry] = 1'b1;
      end
    end
  end

  assign wait_alloc = wait_free_first & {WAIT_ENTRIES{wait_insert}};

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < WAIT_ENTRIES; entry++) begin
      if (!rst_n) begin
        wait_used_q[entry] <= 1'b0;
        wait_covered_q[entry] <= 1'b0;
      end else if (wait_alloc[entry]) begin
        wait_used_q[entry] <= 1'b1;
        wait_covered_q[entry] <= 1'b0;
      end else if (wait_send[entry]) begin
        wait_used_q[entry] <= 1'b0;
        wait_covered_q[entry] <= 1'b0;
      end else if (wait_release[entry]) begin
        wait_covered_q[entry] <= 1'b1;
      end
    end
  end

  // Every charge writes the lowest free entry, so that the wide data enables
  // do not wait for the coverage test. Only the used bit depends on it.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < WAIT_ENTRIES; entry++) begin
      if (charge && wait_free_first[entry]) begin
        wait_slot_q[entry] <= dec_slot;
        wait_peer_q[entry] <= dec_peer;
        wait_need_q[entry] <= consumed_new;
      end
    end
  end

  // COVER MESSAGES
  logic       cover_valid_q;
  logic [8:0] cover_slot_q;
  logic [7:0] cover_peer_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cover_valid_q <= 1'b0;
    end else begin
      cover_valid_q <= |wait_send;
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < WAIT_ENTRIES; entry++) begin
      if (wait_send[entry]) begin
        cover_slot_q <= wait_slot_q[entry];
        cover_peer_q <= wait_peer_q[entry];
      end
    end
  end

  assign cover_valid = cover_valid_q;
  assign cover_slot = cover_slot_q;
  assign cover_peer = cover_peer_q;

  // ASSERTIONS
  // A random start state breaks the invariants before the synchronized reset
  // arrives, so they are checked only after the first reset.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  base_queue_overflow: assert property (@(posedge clk) disable iff ($sampled(rst_n) !== 1'b1 || !checks_armed)
    !(base_push & base_valid_q[base_wr_ptr_q] & !(base_pop & (base_rd_ptr_q == base_wr_ptr_q))));
  wait_table_overflow: assert property (@(posedge clk) disable iff ($sampled(rst_n) !== 1'b1 || !checks_armed)
    !(wait_insert & wait_full));
  charge_needs_base: assert property (@(posedge clk) disable iff ($sampled(rst_n) !== 1'b1 || !checks_armed)
    !(charge & !based_now));
  rebase_overrun: assert property (@(posedge clk) disable iff ($sampled(rst_n) !== 1'b1 || !checks_armed)
    !(rebase_valid & (rebase_wait_q | rebase_sweep_q)));

endmodule
