// Release partition: slot allocation, per-peer posting order and descriptor release.
module rdv_release (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic [1:0]    scan_in,
  output logic [1:0]    scan_out,

  input  logic          desc_in_valid,
  output logic          desc_in_ready,
  input  logic [127:0]  desc_in_data,

  output logic          desc_out_valid,
  input  logic          desc_out_ready,
  output logic [127:0]  desc_out_data,

  output logic          slot_valid,
  output logic [8:0]    slot_id,
  input  logic          slot_credit,

  input  logic          post_valid,
  input  logic [7:0]    post_peer,
  input  logic [1:0]    post_kind,

  input  logic          cover_valid,
  input  logic          cover_refused,
  input  logic [8:0]    cover_slot,
  input  logic [7:0]    cover_peer,
  input  logic          retry_valid,
  input  logic [7:0]    retry_peer,

  output logic          check_valid,
  output logic [8:0]    check_slot,
  output logic [7:0]    check_peer,
  output logic [31:0]   check_length,

  input  logic          n0_valid,
  input  logic          n0_fetch,
  input  logic [7:0]    n0_peer,
  input  logic [8:0]    n0_slot,
  input  logic [63:0]   n0_record,
  input  logic          n1_valid,
  input  logic          n1_fetch,
  input  logic [7:0]    n1_peer,
  input  logic [8:0]    n1_slot,
  input  logic [63:0]   n1_record,

  output logic          op0_valid,
  output logic          op0_retire,
  output logic          op0_fetch,
  output logic [5:0]    op0_peer,
  input  logic          op0_credit,
  output logic          op1_valid,
  output logic          op1_retire,
  output logic          op1_fetch,
  output logic [5:0]    op1_peer,
  input  logic          op1_credit,
  output logic          op2_valid,
  output logic          op2_retire,
  output logic          op2_fetch,
  output logic [5:0]    op2_peer,
  input  logic          op2_credit,
  output logic          op3_valid,
  output logic          op3_retire,
  output logic          op3_fetch,
  output logic [5:0]    op3_peer,
  input  logic          op3_credit,

  output logic          eager_done_valid,
  output logic [1:0]    eager_done_part,

  input  logic          desc_in_enable
);

  localparam logic [1:0] KIND_EAGER = 2'd0;
  localparam int OUTPUT_ENTRIES = 3;
  localparam int OP_QUEUE_DEPTH = 8;
  localparam int CHECK_CREDITS = 8;     // one for each entry of the credit unit's request table

  function automatic logic [1:0] partition_of(input logic [7:0] peer);
    return peer[1:0] ^ peer[3:2] ^ peer[5:4] ^ peer[7:6];
  endfunction

  assign scan_out = 2'b00;

  // INPUT REGISTERS
  logic         post_valid_q;
  logic [7:0]   post_peer_q;
  logic [1:0]   post_kind_q;
  logic         cover_valid_q;
  logic         cover_refused_q;
  logic [8:0]   cover_slot_q;
  logic [7:0]   cover_peer_q;
  logic         retry_valid_q;
  logic [7:0]   retry_peer_q;
  logic         bus0_valid_q;
  logic         bus0_fetch_q;
  logic [7:0]   bus0_peer_q;
  logic [8:0]   bus0_slot_q;
  logic [63:0]  bus0_record_q;
  logic         bus1_valid_q;
  logic         bus1_fetch_q;
  logic [7:0]   bus1_peer_q;
  logic [8:0]   bus1_slot_q;
  logic [63:0]  bus1_record_q;
  logic         slot_credit_q;
  logic [3:0]   op_credit;

  // Op credits arrive from flip-flops and go to the counters without an input register,
  // which takes a cycle off the credit loop of every match partition.
  assign op_credit = {op3_credit, op2_credit, op1_credit, op0_credit};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      post_valid_q <= 1'b0;
      cover_valid_q <= 1'b0;
      retry_valid_q <= 1'b0;
      bus0_valid_q <= 1'b0;
      bus1_valid_q <= 1'b0;
      slot_credit_q <= 1'b0;
    end else begin
      post_valid_q <= post_valid;
      cover_valid_q <= cover_valid;
      retry_valid_q <= retry_valid;
      bus0_valid_q <= n0_valid;
      bus1_valid_q <= n1_valid;
      slot_credit_q <= slot_credit;
    end
  end

  always_ff @(posedge clk) begin
    post_peer_q <= post_peer;
    post_kind_q <= post_kind;
    cover_refused_q <= cover_refused;
    cover_slot_q <= cover_slot;
    cover_peer_q <= cover_peer;
    retry_peer_q <= retry_peer;
    bus0_fetch_q <= n0_fetch;
    bus0_peer_q <= n0_peer;
    bus0_slot_q <= n0_slot;
    bus0_record_q <= n0_record;
    bus1_fetch_q <= n1_fetch;
    bus1_peer_q <= n1_peer;
    bus1_slot_q <= n1_slot;
    bus1_record_q <= n1_record;
  end

  logic         cover_charged;
  logic         note0_valid;
  logic         reply0_valid;
  logic         note1_valid;
  logic         reply1_valid;
  logic [255:0] head_parked;
  logic         reply0_parked;
  logic         reply1_parked;
  logic         check_ok0;
  logic         check_ok1;
  logic         note0_check;
  logic         note1_check;

  // A fetch reply for a parked head carries the post's length and slot, which
  // go to the credit unit as a charge request. Only other replies are records.
  assign reply0_parked = bus0_valid_q & bus0_fetch_q & head_parked[bus0_peer_q];
  assign reply1_parked = bus1_valid_q & bus1_fetch_q & head_parked[bus1_peer_q];
  assign cover_charged = cover_valid_q & ~cover_refused_q;
  assign note0_valid = bus0_valid_q & ~bus0_fetch_q;
  assign reply0_valid = bus0_valid_q & bus0_fetch_q & ~reply0_parked;
  assign note1_valid = bus1_valid_q & ~bus1_fetch_q;
  assign reply1_valid = bus1_valid_q & bus1_fetch_q & ~reply1_parked;

  // PIPELINE REGISTERS
  logic          space_ok_q;          // an output place is kept for a read in this cycle
  logic [3:0]    op_room_q;           // a queue place is kept for a read's message
  logic          release_valid_q;
  logic [7:0]    release_peer_q;
  logic [8:0]    release_slot_q;
  logic          release_has_record_q;
  logic [63:0]   release_record_q;
  logic          promote_pending_q;   // promote stage holds a release
  logic          promote_valid_q;     // and the released slot had a successor
  logic [7:0]    promote_peer_q;
  logic [8:0]    promote_slot_q;
  logic [1:0]    promote_kind_q;
  logic          promote_retire_q;
  logic [10:0]   release_link;
  logic [8:0]    release_next;
  logic [1:0]    release_next_kind;

  // ALLOCATION
  logic [1:0]          write_valid;
  logic [1:0][7:0]     write_addr;
  logic [1:0][127:0]   write_data;
  logic [1:0][4:0]     write_level;
  logic [1:0]          write_grant;
  logic                append_valid;
  logic [8:0]          append_slot;
  logic [7:0]          append_peer;
  logic [1:0]          append_kind;
  logic                append_done;

  rdv_release_alloc u_alloc (
    .clk            (clk),
    .rst_n          (rst_n),
    .desc_in_valid  (desc_in_valid),
    .desc_in_ready  (desc_in_ready),
    .desc_in_data   (desc_in_data),
    .desc_in_enable (desc_in_enable),
    .slot_valid     (slot_valid),
    .slot_id        (slot_id),
    .slot_credit    (slot_credit_q),
    .post_valid     (post_valid_q),
    .post_peer      (post_peer_q),
    .post_kind      (post_kind_q),
    .free_valid     (release_valid_q),
    .free_slot      (release_slot_q),
    .write_valid    (write_valid),
    .write_addr     (write_addr),
    .write_data     (write_data),
    .write_level    (write_level),
    .write_grant    (write_grant),
    .append_valid   (append_valid),
    .append_slot    (append_slot),
    .append_peer    (append_peer),
    .append_kind    (append_kind),
    .append_done    (append_done)
  );

  // LISTS
  logic                release_last;
  logic                promote_fetch;
  logic                promote_kept;
  logic                promote_drop;
  logic                append_kept;
  logic                append_drop;
  logic                read_reserve;
  logic [8:0]          read_slot;
  logic                express_allowed;
  logic [4:0]          express_pick;
  logic                express_valid;
  logic                fetch_room;
  logic                store0_room;
  logic                store1_room;
  logic                promote_room;
  logic                keep_room;
  logic                store0;
  logic                store1;
  logic                keep0;
  logic                keep1;
  logic                link_write;
  logic [8:0]          link_slot;
  logic [10:0]         link_next;
  logic [255:0]        eligible;
  logic [255:0][8:0]   head;
  logic [255:0]        fetch_wanted;
  logic                grant_valid;
  logic [7:0]          grant_peer;
  logic [8:0]          grant_slot;
  logic                fetch_grant_valid;
  logic [7:0]          fetch_grant_peer;

  rdv_release_lists u_lists (
    .clk               (clk),
    .rst_n             (rst_n),
    .append_valid      (append_valid),
    .append_slot       (append_slot),
    .append_peer       (append_peer),
    .append_kind       (append_kind),
    .append_done       (append_done),
    .append_head       (append_head),
    .note0_valid       (note0_valid),
    .reply0_valid      (reply0_valid),
    .bus0_peer         (bus0_peer_q),
    .bus0_slot         (bus0_slot_q),
    .note1_valid       (note1_valid),
    .reply1_valid      (reply1_valid),
    .bus1_peer         (bus1_peer_q),
    .bus1_slot         (bus1_slot_q),
    .cover_valid       (cover_charged),
    .cover_slot        (cover_slot_q),
    .cover_peer        (cover_peer_q),
    .retry_valid       (retry_valid_q),
    .retry_peer        (retry_peer_q),
    .check_ok0         (check_ok0),
    .check_ok1         (check_ok1),
    .note0_check       (note0_check),
    .note1_check       (note1_check),
    .release_valid     (release_valid_q),
    .release_peer      (release_peer_q),
    .release_slot      (release_slot_q),
    .release_link      (release_link),
    .release_next      (release_next),
    .release_next_kind (release_next_kind),
    .release_last      (release_last),
    .promote_valid     (promote_valid_q),
    .promote_peer      (promote_peer_q),
    .promote_slot      (promote_slot_q),
    .promote_kind      (promote_kind_q),
    .promote_room      (promote_room),
    .promote_kept      (promote_kept),
    .promote_fetch     (promote_fetch),
    .promote_drop      (promote_drop),
    .append_kept       (append_kept),
    .append_drop       (append_drop),
    .read_reserve      (read_reserve),
    .read_bank         (read_slot[8]),
    .express_allowed   (express_allowed),
    .express_pick      (express_pick),
    .op_room           (op_room_q),
    .express_valid     (express_valid),
    .store0_room       (store0_room),
    .store1_room       (store1_room),
    .keep_room         (keep_room),
    .store0            (store0),
    .store1            (store1),
    .keep0             (keep0),
    .keep1             (keep1),
    .link_write        (link_write),
    .link_slot         (link_slot),
    .link_next         (link_next),
    .eligible          (eligible),
    .head              (head),
    .head_parked       (head_parked),
    .grant_valid       (grant_valid),
    .grant_peer        (grant_peer),
    .fetch_wanted      (fetch_wanted),
    .fetch_grant_valid (fetch_grant_valid),
    .fetch_grant_peer  (fetch_grant_peer)
  );

  // RELEASE ARBITER
  logic [15:0][7:0]  cand_peer;
  logic [15:0][8:0]  cand_slot;
  logic [15:0][1:0]  cand_part;
  logic [15:0]       grant_qualify;
  logic [15:0]       grant_prefer;
  logic [15:0]       grant_group;
  logic [1:0]        read_preferred;

  // bank preference
  assign read_preferred[0] = write_level[0] <= write_level[1];
  assign read_preferred[1] = write_level[1] <= write_level[0];

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      cand_part[g] = partition_of(cand_peer[g]);
      grant_qualify[g] = space_ok_q & op_room_q[cand_part[g]];
      grant_prefer[g] = read_preferred[cand_slot[g][8]];
    end
  end

  rdv_release_arbiter #(
    .DATA_WIDTH (9)
  ) u_release_arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (eligible),
    .data        (head),
    .qualify     (grant_qualify),
    .prefer      (grant_prefer),
    .cand_peer   (cand_peer),
    .cand_data   (cand_slot),
    .grant_valid (grant_valid),
    .grant_group (grant_group),
    .grant_peer  (grant_peer),
    .grant_data  (grant_slot)
  );

  // FETCH PICK
  logic [1:0]        promote_part;
  logic [1:0]        fetch_part;
  logic [255:0]      fetch_request;
  logic              fetch_pick_valid;
  logic [7:0]        fetch_pick_peer;
  logic              fetch_held_q;
  logic [15:0]       fetch_block;

  assign promote_part = partition_of(promote_peer_q);
  assign fetch_part = partition_of(fetch_grant_peer);

  // CHARGE REQUEST CREDITS
  // A parked head's notification or fetch becomes a charge request only with
  // a free request, which its cover or refusal returns, so the credit unit's
  // request table never overflows. The fetch, granted a cycle earlier, goes
  // first. The credit unit answers every request within a few cycles, so a
  // head that is not covered keeps no request, and asks again only after a
  // retry.
  logic [3:0] check_credits_q;
  logic [3:0] check_credits_next;
  logic [3:0] check_left0;
  logic [3:0] check_left1;
  logic       check_room_q;
  logic       fetch_parked;
  logic       check_take;

  assign fetch_parked = head_parked[fetch_grant_peer];
  assign check_take = fetch_grant_valid & fetch_parked;
  assign check_left0 = check_credits_q - 4'(check_take);
  assign check_ok0 = check_left0 != 4'd0;
  assign check_left1 = check_left0 - 4'(note0_check);
  assign check_ok1 = check_left1 != 4'd0;
  assign check_credits_next = check_left1 - 4'(note1_check) + 4'(cover_valid_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_credits_q <= 4'(CHECK_CREDITS);
      check_room_q <= 1'b1;
    end else begin
      check_credits_q <= check_credits_next;
      check_room_q <= check_credits_next != 4'd0;
    end
  end

  for (genvar p = 0; p < 256; p++) begin : gen_fetch_request
    assign fetch_request[p] = fetch_wanted[p] & op_room_q[partition_of(8'(p))] & (~head_parked[p] | check_room_q);
  end

  // The group of the held pick sits out, since the held peer still shows its wanted bit.
  assign fetch_block = fetch_held_q ? (16'd1 << fetch_grant_peer[7:4]) : 16'd0;

  rdv_peer_pick u_fetch (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (fetch_request),
    .group_block (fetch_block),
    .grant_valid (fetch_pick_valid),
    .grant_peer  (fetch_pick_peer)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_held_q <= 1'b0;
    end else begin
      fetch_held_q <= fetch_pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_pick_valid) begin
      fetch_grant_peer <= fetch_pick_peer;
    end
  end

  // A held pick that finds no record room, no queue room or the promote stage writing its
  // partition is dropped and picked again later.
  assign fetch_grant_valid = fetch_held_q & fetch_room & op_room_q[fetch_part] & ~(promote_pending_q & (promote_part == fetch_part))
                           & ~(head_parked[fetch_grant_peer] & (check_credits_q == 4'd0));

  // READ SELECT
  logic          append_eager;
  logic          append_head;
  logic          append_express;
  logic          express_any;
  logic [8:0]    pick_slot;
  logic [7:0]    pick_peer;
  logic          read_valid;
  logic [7:0]    read_peer;
  logic          read_has_record;
  logic [63:0]   read_record;
  logic [1:0]    read_bank_hit;
  logic [3:0]    read_part_hit;

  // Without an arbiter grant the SRAMs read the one express candidate picked from valid bits
  // alone, so that address, enable and write grant stay early. The read is used only when the
  // candidate is found ready, otherwise it is dropped a cycle later. It is skipped while its
  // bank has two or more descriptor writes waiting, since the arbiter then steers the banks.
  assign express_allowed = space_ok_q & ~grant_valid & (write_level[pick_slot[8]] < 5'd2);
  assign append_eager = append_valid & (append_kind == KIND_EAGER);
  assign express_pick[0] = promote_valid_q;

  // Only an append that starts its peer's list can leave at once. One behind a
  // tail would take its bank's read port in every cycle and never use it, and
  // the link writes of that bank would then wait for ever.
  assign append_express = append_eager & append_head;
  assign express_pick[1] = ~promote_valid_q & append_express;
  assign express_pick[2] = ~promote_valid_q & ~append_express & note0_valid;
  assign express_pick[3] = ~promote_valid_q & ~append_express & ~note0_valid & note1_valid;
  assign express_pick[4] = ~promote_valid_q & ~append_express & ~note0_valid & ~note1_valid & cover_charged;
  assign express_any = express_allowed & (|express_pick);

  always_comb begin
    pick_slot = promote_slot_q;
    pick_peer = promote_peer_q;
    if (express_pick[1]) begin
      pick_slot = append_slot;
      pick_peer = append_peer;
    end else if (express_pick[2]) begin
      pick_slot = bus0_slot_q;
      pick_peer = bus0_peer_q;
    end else if (express_pick[3]) begin
      pick_slot = bus1_slot_q;
      pick_peer = bus1_peer_q;
    end else if (express_pick[4]) begin
      pick_slot = cover_slot_q;
      pick_peer = cover_peer_q;
    end
  end

  assign read_reserve = grant_valid | express_any;
  assign read_valid = grant_valid | express_valid;
  assign read_slot = grant_valid ? grant_slot : pick_slot;
  assign read_peer = grant_valid ? grant_peer : pick_peer;
  assign read_has_record = ~grant_valid & (express_pick[2] | express_pick[3]);
  assign read_record = express_pick[3] ? bus1_record_q : bus0_record_q;
  assign read_bank_hit[0] = read_reserve & ~read_slot[8];
  assign read_bank_hit[1] = read_reserve & read_slot[8];
  assign write_grant = write_valid & ~read_bank_hit;

  // read partition from the one-hot group grant
  always_comb begin
    read_part_hit = 4'd0;
    for (int g = 0; g < 16; g++) begin
      if (grant_valid & grant_group[g]) begin
        read_part_hit[cand_part[g]] = 1'b1;
      end
    end
    if (express_any) begin
      read_part_hit[partition_of(pick_peer)] = 1'b1;
    end
  end

  // DESCRIPTOR AND LINK SRAMS
  logic [1:0]          link_write_bank;
  logic [1:0][127:0]   desc_rdata;
  logic [1:0][33:0]    link_rdata;

  assign link_write_bank[0] = link_write & ~link_slot[8];
  assign link_write_bank[1] = link_write & link_slot[8];

  rdv_sram_256x128 u_desc0 (
    .clk   (clk),
    .ce    (read_bank_hit[0] | write_grant[0]),
    .we    (write_grant[0]),
    .addr  (read_bank_hit[0] ? read_slot[7:0] : write_addr[0]),
    .wdata (write_data[0]),
    .rdata (desc_rdata[0])
  );

  rdv_sram_256x128 u_desc1 (
    .clk   (clk),
    .ce    (read_bank_hit[1] | write_grant[1]),
    .we    (write_grant[1]),
    .addr  (read_bank_hit[1] ? read_slot[7:0] : write_addr[1]),
    .wdata (write_data[1]),
    .rdata (desc_rdata[1])
  );

  rdv_sram_256x34 u_link0 (
    .clk   (clk),
    .ce    (read_bank_hit[0] | link_write_bank[0]),
    .we    (link_write_bank[0]),
    .addr  (read_bank_hit[0] ? read_slot[7:0] : link_slot[7:0]),
    .wdata ({23'd0, link_next}),
    .rdata (link_rdata[0])
  );

  rdv_sram_256x34 u_link1 (
    .clk   (clk),
    .ce    (read_bank_hit[1] | link_write_bank[1]),
    .we    (link_write_bank[1]),
    .addr  (read_bank_hit[1] ? read_slot[7:0] : link_slot[7:0]),
    .wdata ({23'd0, link_next}),
    .rdata (link_rdata[1])
  );

  // RELEASE STAGE
  logic          lookup_hit;
  logic [63:0]   lookup_record;
  logic          release_rendezvous;
  logic          release_parked;
  logic          release_retire;
  logic [127:0]  release_desc;
  logic [127:0]  release_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid_q <= 1'b0;
    end else begin
      release_valid_q <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_reserve) begin
      release_peer_q <= read_peer;
      release_slot_q <= read_slot;
      release_has_record_q <= read_has_record;
      release_record_q <= read_record;
    end
  end

  rdv_release_records u_records (
    .clk             (clk),
    .rst_n           (rst_n),
    .store0          (store0),
    .keep0           (keep0),
    .reply0_valid    (reply0_valid),
    .bus0_peer       (bus0_peer_q),
    .bus0_slot       (bus0_slot_q),
    .bus0_record     (bus0_record_q),
    .store1          (store1),
    .keep1           (keep1),
    .reply1_valid    (reply1_valid),
    .bus1_peer       (bus1_peer_q),
    .bus1_slot       (bus1_slot_q),
    .bus1_record     (bus1_record_q),
    .reserve_promote (promote_fetch),
    .promote_peer    (promote_peer_q),
    .reserve_fetch   (fetch_grant_valid & ~fetch_parked),
    .fetch_peer      (fetch_grant_peer),
    .lookup_valid    (release_valid_q),
    .lookup_peer     (release_peer_q),
    .lookup_slot     (release_slot_q),
    .lookup_hit      (lookup_hit),
    .lookup_record   (lookup_record),
    .promote_slot    (promote_slot_q),
    .promote_kept    (promote_kept),
    .promote_drop    (promote_drop),
    .append_slot     (append_slot),
    .append_kept     (append_kept),
    .append_drop     (append_drop),
    .fetch_room      (fetch_room),
    .store0_room     (store0_room),
    .store1_room     (store1_room),
    .promote_room    (promote_room),
    .keep_room       (keep_room)
  );

  // record merge
  // A parked eager post leaves as taken, and its retire frees its partition entry.
  assign release_rendezvous = release_has_record_q | lookup_hit;
  assign release_parked = head_parked[release_peer_q];
  assign release_retire = release_rendezvous | release_parked;
  assign release_desc = desc_rdata[release_slot_q[8]];
  assign release_link = link_rdata[release_slot_q[8]][10:0];
  assign release_data[127:64] = release_desc[127:64];
  assign release_data[63:0] = ~release_rendezvous ? release_desc[63:0] : (release_has_record_q ? release_record_q : lookup_record);

  // PROMOTE STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      promote_pending_q <= 1'b0;
      promote_valid_q <= 1'b0;
    end else begin
      promote_pending_q <= release_valid_q;
      promote_valid_q <= release_valid_q & ~release_last;
    end
  end

  always_ff @(posedge clk) begin
    if (release_valid_q) begin
      promote_peer_q <= release_peer_q;
      promote_slot_q <= release_next;
      promote_kind_q <= release_next_kind;
      promote_retire_q <= release_retire;
    end
  end

  // OUTPUT
  logic [2:0] output_level_next;
  logic       output_sent;
  logic [2:0] output_sent_tag;

  rdv_release_outq u_output (
    .clk            (clk),
    .rst_n          (rst_n),
    .push_valid     (release_valid_q),
    .push_data      (release_data),
    .push_tag       ({release_retire, partition_of(release_peer_q)}),
    .desc_out_ready (desc_out_ready),
    .desc_out_valid (desc_out_valid),
    .desc_out_data  (desc_out_data),
    .sent           (output_sent),
    .sent_tag       (output_sent_tag),
    .level_next     (output_level_next)
  );

  // A read needs a place for itself beyond the entries held and the read of this cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      space_ok_q <= 1'b0;
    end else begin
      space_ok_q <= (output_level_next + 3'(read_valid)) < 3'(OUTPUT_ENTRIES);
    end
  end

  // RELEASE NOTICES
  // A post stays in the ingress count until its descriptor has left on the wire, so
  // eager_done is sent and a retire may leave its queue only after that transfer.
  logic [3:0] retire_cleared;

  for (genvar j = 0; j < 4; j++) begin : gen_cleared
    assign retire_cleared[j] = output_sent & output_sent_tag[2] & (output_sent_tag[1:0] == 2'(j));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eager_done_valid <= 1'b0;
    end else begin
      eager_done_valid <= output_sent & ~output_sent_tag[2];
    end
  end

  always_ff @(posedge clk) begin
    eager_done_part <= output_sent_tag[1:0];
  end

  // CHARGE REQUESTS
  // Both buses can bring a parked head's length in one cycle, by notification
  // or fetch reply. The queue holds as many requests as there are credits, so
  // it never overflows.
  logic        check_push0;
  logic        check_push1;

  assign check_push0 = reply0_parked | note0_check;
  assign check_push1 = reply1_parked | note1_check;
  logic [CHECK_CREDITS-1:0][48:0] check_mem;
  logic [2:0]  check_wr_ptr_q;
  logic [2:0]  check_rd_ptr_q;
  logic [3:0]  check_count_q;
  logic        check_pop;
  logic [2:0]  check_wr_second;
  logic        check_out_valid_q;
  logic [48:0] check_out_q;

  assign check_pop = check_count_q != 4'd0;
  assign check_wr_second = check_wr_ptr_q + 3'(check_push0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_wr_ptr_q <= 3'd0;
      check_rd_ptr_q <= 3'd0;
      check_count_q <= 4'd0;
      check_out_valid_q <= 1'b0;
    end else begin
      check_wr_ptr_q <= check_wr_ptr_q + 3'(check_push0) + 3'(check_push1);
      check_rd_ptr_q <= check_rd_ptr_q + 3'(check_pop);
      check_count_q <= check_count_q + 4'(check_push0) + 4'(check_push1) - 4'(check_pop);
      check_out_valid_q <= check_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (check_push0) begin
      check_mem[check_wr_ptr_q] <= {bus0_record_q[8:0], bus0_peer_q, bus0_record_q[63:32]};
    end
    if (check_push1) begin
      check_mem[check_wr_second] <= {bus1_record_q[8:0], bus1_peer_q, bus1_record_q[63:32]};
    end
    if (check_pop) begin
      check_out_q <= check_mem[check_rd_ptr_q];
    end
  end

  assign check_valid = check_out_valid_q;
  assign {check_slot, check_peer, check_length} = check_out_q;

  // OPERATIONS TO THE MATCH PARTITIONS
  logic             promote_op;
  logic [3:0][3:0]  op_level;
  logic [3:0]       op_push;
  logic [3:0]       op_push_retire;
  logic [3:0]       op_push_fetch;
  logic [3:0][5:0]  op_push_peer;
  logic [3:0]       op_send;
  logic [3:0]       op_valid;
  logic [3:0]       op_retire;
  logic [3:0]       op_fetch;
  logic [3:0][5:0]  op_peer;

  // retire and fetch in one message
  assign promote_op = promote_pending_q & (promote_retire_q | promote_fetch);

  for (genvar j = 0; j < 4; j++) begin : gen_op
    logic       from_promote;
    logic [3:0] in_flight_next;
    logic [3:0] level_next;

    assign from_promote = promote_op & (promote_part == 2'(j));
    assign op_push[j] = from_promote | (fetch_grant_valid & (fetch_part == 2'(j)));
    assign op_push_retire[j] = from_promote & promote_retire_q;
    assign op_push_fetch[j] = from_promote ? promote_fetch : 1'b1;
    assign op_push_peer[j] = from_promote ? promote_peer_q[7:2] : fetch_grant_peer[7:2];

    // Every read in flight keeps a queue place for its message until the promote stage. The
    // room flag is registered from next-cycle counts to keep it off the arbiter's path, so a
    // dropped express read holds a place for one cycle.
    assign in_flight_next = 4'(read_part_hit[j]) + 4'(release_valid_q & (partition_of(release_peer_q) == 2'(j)));
    assign level_next = op_level[j] + 4'(op_push[j]) - 4'(op_send[j]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        op_room_q[j] <= 1'b0;
      end else begin
        op_room_q[j] <= (level_next + in_flight_next) <= 4'(OP_QUEUE_DEPTH - 2);
      end
    end

    rdv_release_opq #(
      .DEPTH (OP_QUEUE_DEPTH)
    ) u_opq (
      .clk         (clk),
      .rst_n       (rst_n),
      .push_valid  (op_push[j]),
      .push_retire (op_push_retire[j]),
      .push_fetch  (op_push_fetch[j]),
      .push_peer   (op_push_peer[j]),
      .credit      (op_credit[j]),
      .cleared     (retire_cleared[j]),
      .level       (op_level[j]),
      .send        (op_send[j]),
      .op_valid    (op_valid[j]),
      .op_retire   (op_retire[j]),
      .op_fetch    (op_fetch[j]),
      .op_peer     (op_peer[j])
    );
  end

  assign op0_valid = op_valid[0];
  assign op0_retire = op_retire[0];
  assign op0_fetch = op_fetch[0];
  assign op0_peer = op_peer[0];
  assign op1_valid = op_valid[1];
  assign op1_retire = op_retire[1];
  assign op1_fetch = op_fetch[1];
  assign op1_peer = op_peer[1];
  assign op2_valid = op_valid[2];
  assign op2_retire = op_retire[2];
  assign op2_fetch = op_fetch[2];
  assign op2_peer = op_peer[2];
  assign op3_valid = op_valid[3];
  assign op3_retire = op_retire[3];
  assign op3_fetch = op_fetch[3];
  assign op3_peer = op_peer[3];

  // INVARIANTS
  // A random start state breaks the invariants before the synchronized reset
  // arrives, so they are checked only after the first reset.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff ($sampled(rst_n) !== 1'b1 || !checks_armed) !(grant_valid & express_valid));
  assert property (@(posedge clk) disable iff ($sampled(rst_n) !== 1'b1 || !checks_armed) read_valid |-> read_reserve);
  assert property (@(posedge clk) disable iff ($sampled(rst_n) !== 1'b1 || !checks_armed) !(read_bank_hit[0] & link_write_bank[0]));
  assert property (@(posedge clk) disable iff ($sampled(rst_n) !== 1'b1 || !checks_armed) !(read_bank_hit[1] & link_write_bank[1]));
  assert property (@(posedge clk) disable iff ($sampled(rst_n) !== 1'b1 || !checks_armed) !(promote_op & fetch_grant_valid & (promote_part == fetch_part)));
  assert property (@(posedge clk) disable iff ($sampled(rst_n) !== 1'b1 || !checks_armed) read_valid |-> space_ok_q);
  assert property (@(posedge clk) disable iff ($sampled(rst_n) !== 1'b1 || !checks_armed) output_level_next <= 3'(OUTPUT_ENTRIES));
  assert property (@(posedge clk) disable iff ($sampled(rst_n) !== 1'b1 || !checks_armed) check_credits_q <= 4'(CHECK_CREDITS));
  assert property (@(posedge clk) disable iff ($sampled(rst_n) !== 1'b1 || !checks_armed) !(check_take & (check_credits_q == 4'd0)));
  assert property (@(posedge clk) disable iff ($sampled(rst_n) !== 1'b1 || !checks_armed) !(check_push0 & check_push1 & (bus0_peer_q == bus1_peer_q)));
  assert property (@(posedge clk) disable iff ($sampled(rst_n) !== 1'b1 || !checks_armed) check_count_q <= 4'(CHECK_CREDITS));
  assert property (@(posedge clk) disable iff ($sampled(rst_n) !== 1'b1 || !checks_armed) release_valid_q |-> !(lookup_hit & release_parked));

endmodule
