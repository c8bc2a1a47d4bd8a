// Header and grant ingress: admission, partition requests and post records.
module rdv_ingress
  import rdv_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         live,
  input  logic         ready_enable,
  input  logic         run,
  input  logic [15:0]  eager_threshold,

  input  logic         hq_hdr_valid,
  output logic         hq_hdr_ready,
  input  logic [127:0] hq_hdr_data,

  input  logic         wr_grant_valid,
  output logic         wr_grant_ready,
  input  logic [127:0] wr_grant_data,

  output logic         credit_rd_en,
  output logic [7:0]   credit_rd_peer,
  output logic         dec_valid,
  output logic         dec_eager,
  output logic [7:0]   dec_peer,
  output logic [31:0]  dec_length,
  input  logic         credit_hold,
  input  logic         credit_covered,
  input  logic         credit_busy,
  input  logic         check_read_req,
  input  logic [7:0]   check_read_peer,
  output logic         check_read_grant,
  input  logic         rebase_wait,
  input  logic [7:0]   rebase_peer,
  output logic         rebase_hold,

  input  logic         slot_valid,
  input  logic [8:0]   slot_id,
  output logic         slot_credit,

  output logic [3:0]   hdr_valid,
  output logic [5:0]   hdr_peer,
  output logic [23:0]  hdr_tag,
  output logic [8:0]   hdr_slot,
  output logic         hdr_eager,
  output logic [7:0]   hdr_length_high,
  input  logic [3:0]   hdr_credit,

  output logic [3:0]   grant_valid,
  output logic [5:0]   grant_peer,
  output logic [23:0]  grant_tag,
  output logic [63:0]  grant_record,
  input  logic [3:0]   grant_credit,

  output logic         post_valid,
  output logic [7:0]   post_peer,
  output logic [1:0]   post_kind,

  input  logic [3:0]   post_done,
  input  logic         eager_done_valid,
  input  logic [1:0]   eager_done_part,

  input  logic [3:0]   grant_dropped,
  output logic [15:0]  grant_dropped_count,
  output logic [15:0]  grant_discarded_count,
  output logic [15:0]  eager_over_count
);

  // HEADER PORT
  logic        hdr_transfer;
  logic [7:0]  port_peer;
  logic [1:0]  port_part;
  logic [8:0]  head_slot;
  logic        hdr_ready_q;

  assign hdr_transfer = hq_hdr_valid & hq_hdr_ready;
  assign port_peer = hq_hdr_data[7:0];
  assign port_part = partition_of(port_peer);

  // DECISION STAGE AND SKID
  logic        dec_valid_q;
  logic [7:0]  dec_peer_q;
  logic [23:0] dec_tag_q;
  logic [31:0] dec_length_q;
  logic        dec_eager_q;
  logic [8:0]  dec_slot_q;
  logic        skid_valid_q;
  logic [7:0]  skid_peer_q;
  logic [23:0] skid_tag_q;
  logic [31:0] skid_length_q;
  logic        skid_eager_q;
  logic [8:0]  skid_slot_q;

  logic [1:0]  dec_part;
  logic        dec_stale_q;
  logic        read_dec;
  logic        dec_advance;
  logic        dec_stay;
  logic        dec_load_skid;
  logic        dec_load_port;
  logic        skid_load;
  logic        dec_valid_next;
  logic        skid_valid_next;
  logic [3:0]  hdr_credits_q [PARTITIONS];
  logic        dec_credit_ok;

  // An eager header may be parked, which sends it to its partition, so every
  // header waits for a request credit before its decision.
  assign dec_part = partition_of(dec_peer_q);
  assign dec_credit_ok = hdr_credits_q[dec_part] != 4'd0;
  assign dec_advance = dec_valid_q & dec_credit_ok & (!dec_eager_q | (!dec_stale_q & !credit_hold));
  assign dec_stay = dec_valid_q & !dec_advance;
  assign dec_load_skid = !dec_stay & skid_valid_q;
  assign dec_load_port = !dec_stay & !skid_valid_q & hdr_transfer;
  assign skid_load = hdr_transfer & (dec_stay | skid_valid_q);
  assign dec_valid_next = dec_stay | skid_valid_q | hdr_transfer;
  assign skid_valid_next = skid_load | (skid_valid_q & dec_stay);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
      dec_stale_q <= 1'b0;
    end else begin
      dec_valid_q <= dec_valid_next;
      skid_valid_q <= skid_valid_next;
      dec_stale_q <= check_read_grant | (dec_stay ^ read_dec);
    end
  end

  always_ff @(posedge clk) begin
    if (dec_load_skid) begin
      dec_peer_q <= skid_peer_q;
      dec_tag_q <= skid_tag_q;
      dec_length_q <= skid_length_q;
      dec_eager_q <= skid_eager_q;
      dec_slot_q <= skid_slot_q;
    end else if (dec_load_port) begin
      dec_peer_q <= port_peer;
      dec_tag_q <= hq_hdr_data[31:8];
      dec_length_q <= hq_hdr_data[63:32];
      dec_eager_q <= hq_hdr_data[64];
      dec_slot_q <= head_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_load) begin
      skid_peer_q <= port_peer;
      skid_tag_q <= hq_hdr_data[31:8];
      skid_length_q <= hq_hdr_data[63:32];
      skid_eager_q <= hq_hdr_data[64];
      skid_slot_q <= head_slot;
    end
  end

  // REGFILE READ ADDRESS
  // Address and enable are selected by registers and the port only, so they
  // never wait for the decision. A header that stays after a read for another
  // peer is stale and is read again before its eager decision. A charge
  // request of the credit unit reads in a cycle in which no header can, and
  // hq_hdr_ready falls for it. The header in the decision stage after that
  // cycle is then stale, even one loaded from the skid register. The ready rises again after each such read,
  // so that returns for a waiting peer cannot keep the header port shut.
  assign read_dec = dec_valid_q & dec_stale_q;
  assign check_read_grant = check_read_req & !hdr_ready_q & !read_dec;
  assign credit_rd_en = read_dec | skid_valid_q | hq_hdr_valid | check_read_grant;

  always_comb begin
    if (check_read_grant) begin
      credit_rd_peer = check_read_peer;
    end else if (read_dec) begin
      credit_rd_peer = dec_peer_q;
    end else if (skid_valid_q) begin
      credit_rd_peer = skid_peer_q;
    end else begin
      credit_rd_peer = port_peer;
    end
  end

  assign dec_valid = dec_valid_q & !dec_stale_q & dec_credit_ok;
  assign dec_eager = dec_eager_q;
  assign dec_peer = dec_peer_q;
  assign dec_length = dec_length_q;

  // SLOT QUEUE
  logic [8:0]  slot_mem [SLOT_CREDITS];
  logic [2:0]  slot_wr_ptr_q;
  logic [2:0]  slot_rd_ptr_q;
  logic [3:0]  slot_count_q;
  logic [3:0]  slot_count_next;
  logic        slot_credit_q;

  assign head_slot = slot_mem[slot_rd_ptr_q];
  assign slot_count_next = slot_count_q + {3'd0, slot_valid} - {3'd0, hdr_transfer};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_wr_ptr_q <= 3'd0;
      slot_rd_ptr_q <= 3'd0;
      slot_count_q <= 4'd0;
      slot_credit_q <= 1'b0;
    end else begin
      if (slot_valid) begin
        slot_wr_ptr_q <= slot_wr_ptr_q + 3'd1;
      end
      if (hdr_transfer) begin
        slot_rd_ptr_q <= slot_rd_ptr_q + 3'd1;
      end
      slot_count_q <= slot_count_next;
      slot_credit_q <= hdr_transfer;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_valid) begin
      slot_mem[slot_wr_ptr_q] <= slot_id;
    end
  end

  assign slot_credit = slot_credit_q;

  // POST COUNTS
  // A transfer is counted one edge after it is taken, so up to CAP_MARGIN
  // headers can be past the port and not yet counted.
  logic [PARTITIONS-1:0] post_taken_q;
  logic [8:0]  post_count_q [PARTITIONS];
  logic [PARTITIONS-1:0] cap_near;

  always_ff @(posedge clk) begin
    for (int part = 0; part < PARTITIONS; part++) begin
      if (!rst_n) begin
        post_taken_q[part] <= 1'b0;
        post_count_q[part] <= 9'd0;
      end else begin
        post_taken_q[part] <= hdr_transfer & (port_part == part[1:0]);
        post_count_q[part] <= post_count_q[part]
                            + {8'd0, post_taken_q[part]}
                            - {8'd0, post_done[part]}
                            - {8'd0, eager_done_valid & (eager_done_part == part[1:0])};
      end
    end
  end

  always_comb begin
    for (int part = 0; part < PARTITIONS; part++) begin
      cap_near[part] = post_count_q[part] > 9'(POST_CAP - CAP_MARGIN);
    end
  end

  // RE-BASE HOLD
  // A re-base of peer p is applied only in a cycle in which no header can be
  // taken and no eager header of p waits at the decision stage or in the skid
  // register, so every eager header of p taken before it is decided against
  // p's credit of before it. The ready stays closed while a re-base waits, so
  // that the hold ends once the headers already taken are decided.
  assign rebase_hold = hdr_ready_q
                     | (dec_valid_q & dec_eager_q & (dec_peer_q == rebase_peer))
                     | (skid_valid_q & skid_eager_q & (skid_peer_q == rebase_peer));

  // HEADER READY
  // The slot test uses the queue as it will be after this edge, so that one
  // waiting slot is enough and the slot loop runs at full rate.
  logic hdr_ready_next;

  assign hdr_ready_next = live
                        & ready_enable
                        & run
                        & !skid_valid_next
                        & !dec_stay
                        & !credit_busy
                        & !(check_read_req & !check_read_grant)
                        & !rebase_wait
                        & (slot_count_next != 4'd0)
                        & !(|cap_near);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hdr_ready_q <= 1'b0;
    end else begin
      hdr_ready_q <= hdr_ready_next;
    end
  end

  assign hq_hdr_ready = hdr_ready_q;

  // HEADER REQUESTS
  // A parked eager post goes to its partition like a header, with its length
  // in place of the tag.
  logic        hdr_send;
  logic [3:0]  hdr_valid_q;
  logic [5:0]  hdr_peer_q;
  logic [23:0] hdr_tag_q;
  logic [8:0]  hdr_slot_q;
  logic        hdr_eager_q;
  logic [7:0]  hdr_length_high_q;

  assign hdr_send = dec_advance & (!dec_eager_q | !credit_covered);

  always_ff @(posedge clk) begin
    for (int part = 0; part < PARTITIONS; part++) begin
      if (!rst_n) begin
        hdr_valid_q[part] <= 1'b0;
        hdr_credits_q[part] <= 4'(REQ_CREDITS);
      end else begin
        hdr_valid_q[part] <= hdr_send & (dec_part == part[1:0]);
        hdr_credits_q[part] <= hdr_credits_q[part]
                             - {3'd0, hdr_send & (dec_part == part[1:0])}
                             + {3'd0, hdr_credit[part]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (dec_advance) begin
      hdr_peer_q <= dec_peer_q[7:2];
      hdr_tag_q <= dec_eager_q ? dec_length_q[23:0] : dec_tag_q;
      hdr_slot_q <= dec_slot_q;
      hdr_eager_q <= dec_eager_q;
      hdr_length_high_q <= dec_length_q[31:24];
    end
  end

  assign hdr_valid = hdr_valid_q;
  assign hdr_peer = hdr_peer_q;
  assign hdr_tag = hdr_tag_q;
  assign hdr_slot = hdr_slot_q;
  assign hdr_eager = hdr_eager_q;
  assign hdr_length_high = hdr_length_high_q;

  // POST RECORDS
  logic       post_valid_q;
  logic [7:0] post_peer_q;
  logic [1:0] post_kind_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      post_valid_q <= 1'b0;
    end else begin
      post_valid_q <= dec_advance;
    end
  end

  always_ff @(posedge clk) begin
    if (dec_advance) begin
      post_peer_q <= dec_peer_q;
      if (!dec_eager_q) begin
        post_kind_q <= KIND_RENDEZVOUS;
      end else if (credit_covered) begin
        post_kind_q <= KIND_EAGER;
      end else begin
        post_kind_q <= KIND_PARKED;
      end
    end
  end

  assign post_valid = post_valid_q;
  assign post_peer = post_peer_q;
  assign post_kind = post_kind_q;

  // GRANT PORT
  logic        grant_transfer;
  logic        grant_take;
  logic        grant_discard;

  assign grant_transfer = wr_grant_valid & wr_grant_ready;
  assign grant_take = grant_transfer & run;
  assign grant_discard = grant_transfer & !run;

  // GRANT STAGE AND SKID
  logic        g0_valid_q;
  logic [7:0]  g0_peer_q;
  logic [23:0] g0_tag_q;
  logic [63:0] g0_record_q;
  logic        g1_valid_q;
  logic [7:0]  g1_peer_q;
  logic [23:0] g1_tag_q;
  logic [63:0] g1_record_q;

  logic [1:0]  g0_part;
  logic        g0_advance;
  logic        g0_stay;
  logic        g0_load_skid;
  logic        g0_load_port;
  logic        g1_load;
  logic        g1_valid_next;
  logic [3:0]  grant_credits_q [PARTITIONS];

  assign g0_part = partition_of(g0_peer_q);
  assign g0_advance = g0_valid_q & (grant_credits_q[g0_part] != 4'd0);
  assign g0_stay = g0_valid_q & !g0_advance;
  assign g0_load_skid = !g0_stay & g1_valid_q;
  assign g0_load_port = !g0_stay & !g1_valid_q & grant_take;
  assign g1_load = grant_take & (g0_stay | g1_valid_q);
  assign g1_valid_next = g1_load | (g1_valid_q & g0_stay);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      g0_valid_q <= 1'b0;
      g1_valid_q <= 1'b0;
    end else begin
      g0_valid_q <= g0_stay | g1_valid_q | grant_take;
      g1_valid_q <= g1_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (g0_load_skid) begin
      g0_peer_q <= g1_peer_q;
      g0_tag_q <= g1_tag_q;
      g0_record_q <= g1_record_q;
    end else if (g0_load_port) begin
      g0_peer_q <= wr_grant_data[7:0];
      g0_tag_q <= wr_grant_data[31:8];
      g0_record_q <= wr_grant_data[127:64];
    end
  end

  always_ff @(posedge clk) begin
    if (g1_load) begin
      g1_peer_q <= wr_grant_data[7:0];
      g1_tag_q <= wr_grant_data[31:8];
      g1_record_q <= wr_grant_data[127:64];
    end
  end

  // GRANT READY
  logic grant_ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_ready_q <= 1'b0;
    end else begin
      grant_ready_q <= live & ready_enable & !g1_valid_next & !g0_stay;
    end
  end

  assign wr_grant_ready = grant_ready_q;

  // GRANT REQUESTS
  logic [3:0]  grant_valid_q;
  logic [5:0]  grant_peer_q;
  logic [23:0] grant_tag_q;
  logic [63:0] grant_record_q;

  always_ff @(posedge clk) begin
    for (int part = 0; part < PARTITIONS; part++) begin
      if (!rst_n) begin
        grant_valid_q[part] <= 1'b0;
        grant_credits_q[part] <= 4'(REQ_CREDITS);
      end else begin
        grant_valid_q[part] <= g0_advance & (g0_part == part[1:0]);
        grant_credits_q[part] <= grant_credits_q[part]
                               - {3'd0, g0_advance & (g0_part == part[1:0])}
                               + {3'd0, grant_credit[part]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (g0_advance) begin
      grant_peer_q <= g0_peer_q[7:2];
      grant_tag_q <= g0_tag_q;
      grant_record_q <= g0_record_q;
    end
  end

  assign grant_valid = grant_valid_q;
  assign grant_peer = grant_peer_q;
  assign grant_tag = grant_tag_q;
  assign grant_record = grant_record_q;

  // EVENT COUNTERS
  // Events are registered before counting to keep the adders off the port
  // and decision paths.
  logic [15:0] dropped_q;
  logic [15:0] discarded_q;
  logic [15:0] eager_over_q;
  logic [3:0]  dropped_event_q;
  logic        discard_event_q;
  logic        eager_over_event_q;
  logic [2:0]  dropped_sum;
  logic [16:0] dropped_total;

  assign dropped_sum = {2'd0, dropped_event_q[0]}
                     + {2'd0, dropped_event_q[1]}
                     + {2'd0, dropped_event_q[2]}
                     + {2'd0, dropped_event_q[3]};
  assign dropped_total = {1'b0, dropped_q} + {14'd0, dropped_sum};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped_event_q <= 4'd0;
      discard_event_q <= 1'b0;
      eager_over_event_q <= 1'b0;
      dropped_q <= 16'd0;
      discarded_q <= 16'd0;
      eager_over_q <= 16'd0;
    end else begin
      dropped_event_q <= grant_dropped;
      discard_event_q <= grant_discard;
      eager_over_event_q <= dec_advance & dec_eager_q & (dec_length_q > {16'd0, eager_threshold});
      dropped_q <= dropped_total[16] ? 16'hFFFF : dropped_total[15:0];
      discarded_q <= discarded_q + {15'd0, discard_event_q & (discarded_q != 16'hFFFF)};
      eager_over_q <= eager_over_q + {15'd0, eager_over_event_q & (eager_over_q != 16'hFFFF)};
    end
  end

  assign grant_dropped_count = dropped_q;
  assign grant_discarded_count = discarded_q;
  assign eager_over_count = eager_over_q;

  // RESERVED FIELDS
  logic unused_fields;

  assign unused_fields = ^{hq_hdr_data[127:65], wr_grant_data[63:32]};

  // ASSERTIONS
  // A random start state breaks the invariants before the synchronized reset
  // arrives, so they are checked only after the first reset.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  for (genvar part = 0; part < PARTITIONS; part++) begin : g_check
    post_count_cap: assert property (@(posedge clk) disable iff ($sampled(rst_n) !== 1'b1 || !checks_armed)
      post_count_q[part] <= 9'(POST_CAP));
    header_credit_range: assert property (@(posedge clk) disable iff ($sampled(rst_n) !== 1'b1 || !checks_armed)
      hdr_credits_q[part] <= 4'(REQ_CREDITS));
    grant_credit_range: assert property (@(posedge clk) disable iff ($sampled(rst_n) !== 1'b1 || !checks_armed)
      grant_credits_q[part] <= 4'(REQ_CREDITS));
  end

  header_skid_overflow: assert property (@(posedge clk) disable iff ($sampled(rst_n) !== 1'b1 || !checks_armed)
    !(hdr_transfer & dec_stay & skid_valid_q));
  grant_skid_overflow: assert property (@(posedge clk) disable iff ($sampled(rst_n) !== 1'b1 || !checks_armed)
    !(grant_take & g0_stay & g1_valid_q));
  slot_queue_underflow: assert property (@(posedge clk) disable iff ($sampled(rst_n) !== 1'b1 || !checks_armed)
    !(hdr_transfer & (slot_count_q == 4'd0)));
  slot_queue_overflow: assert property (@(posedge clk) disable iff ($sampled(rst_n) !== 1'b1 || !checks_armed)
    !(slot_valid & (slot_count_q == 4'(SLOT_CREDITS)) & !hdr_transfer));

endmodule
