// Pointers, flags and reservations of the header and grant lists of 64 peers.
module rdv_match_peers (
  input  logic             clk,
  input  logic             rst_n,

  // UPDATES FROM THE BANK OWNERS
  input  logic [1:0][64:0] bank_update,

  // RESERVATIONS TAKEN BY APPENDS OF OTHER PEERS
  input  logic [1:0]       steal_take,
  output logic [1:0]       steal_valid,
  output logic [1:0][5:0]  steal_peer,
  output logic [1:0][7:0]  steal_entry,

  // UPDATES FROM THE RETIRE UNIT
  input  logic [5:0]       op_update_peer,
  input  logic             op_update_head_en,
  input  logic [7:0]       op_update_head,
  input  logic             op_update_clear,
  input  logic             op_update_fu_en,
  input  logic [7:0]       op_update_fu,
  input  logic             op_update_fu_valid,

  // LOOKUP FOR A HEADER
  input  logic [5:0]       hdr_peer,
  output logic             hdr_walk_nonempty,
  output logic [7:0]       hdr_walk_head,
  output logic [7:0]       hdr_walk_tail,
  output logic             hdr_append_nonempty,
  output logic [7:0]       hdr_append_tail,
  output logic             hdr_fu_valid,
  output logic             hdr_reserve_valid,
  output logic [7:0]       hdr_reserve,

  // LOOKUP FOR A GRANT
  input  logic [5:0]       grant_peer,
  output logic             grant_walk_nonempty,
  output logic [7:0]       grant_walk_head,
  output logic [7:0]       grant_walk_tail,
  output logic             grant_append_nonempty,
  output logic [7:0]       grant_append_tail,

  // LOOKUP FOR A RETIRE OR FETCH
  input  logic [5:0]       op_peer,
  output logic             op_list_nonempty,
  output logic [7:0]       op_list_head,
  output logic [7:0]       op_list_tail,
  output logic             op_list_fu_valid,
  output logic [7:0]       op_list_fu
);

  logic [63:0][7:0] header_head_q;
  logic [63:0][7:0] header_tail_q;
  logic [63:0]      header_nonempty_q;
  logic [63:0][7:0] grant_head_q;
  logic [63:0][7:0] grant_tail_q;
  logic [63:0]      grant_nonempty_q;
  logic [63:0][7:0] first_unmatched_q;
  logic [63:0]      first_unmatched_valid_q;
  logic [63:0][7:0] reserve_q;
  logic [63:0]      reserve_valid_q;

  // UNPACK THE BANK UPDATES
  logic [1:0][5:0] update_peer;
  logic [1:0]      update_header_head_en;
  logic [1:0][7:0] update_header_head;
  logic [1:0]      update_header_tail_en;
  logic [1:0][7:0] update_header_tail;
  logic [1:0]      update_header_nonempty_set;
  logic [1:0]      update_grant_head_en;
  logic [1:0][7:0] update_grant_head;
  logic [1:0]      update_grant_tail_en;
  logic [1:0][7:0] update_grant_tail;
  logic [1:0]      update_grant_nonempty_en;
  logic [1:0]      update_grant_nonempty;
  logic [1:0]      update_fu_en;
  logic [1:0][7:0] update_fu;
  logic [1:0]      update_fu_valid;
  logic [1:0]      update_reserve_en;
  logic [1:0][7:0] update_reserve;
  logic [1:0]      update_reserve_valid;

  for (genvar b = 0; b < 2; b++) begin : g_unpack
    assign {update_peer[b],
            update_header_head_en[b], update_header_head[b],
            update_header_tail_en[b], update_header_tail[b],
            update_header_nonempty_set[b],
            update_grant_head_en[b], update_grant_head[b],
            update_grant_tail_en[b], update_grant_tail[b],
            update_grant_nonempty_en[b], update_grant_nonempty[b],
            update_fu_en[b], update_fu[b], update_fu_valid[b],
            update_reserve_en[b], update_reserve[b], update_reserve_valid[b]} = bank_update[b];
  end

  // PER-PEER WRITE
  // Peer p lives in bank p[0], so only that bank's owner can write it.
  for (genvar p = 0; p < 64; p++) begin : g_peer
    localparam int B = p % 2;
    logic bank_hit;
    logic op_hit;

    assign bank_hit = update_peer[B] == 6'(p);
    assign op_hit = op_update_peer == 6'(p);

    always_ff @(posedge clk) begin
      if (op_hit && op_update_head_en) begin
        header_head_q[p] <= op_update_head;
      end else if (bank_hit && update_header_head_en[B]) begin
        header_head_q[p] <= update_header_head[B];
      end
      if (bank_hit && update_header_tail_en[B]) begin
        header_tail_q[p] <= update_header_tail[B];
      end
      if (bank_hit && update_grant_head_en[B]) begin
        grant_head_q[p] <= update_grant_head[B];
      end
      if (bank_hit && update_grant_tail_en[B]) begin
        grant_tail_q[p] <= update_grant_tail[B];
      end
      if (op_hit && op_update_fu_en) begin
        first_unmatched_q[p] <= op_update_fu;
      end else if (bank_hit && update_fu_en[B]) begin
        first_unmatched_q[p] <= update_fu[B];
      end
      if (bank_hit && update_reserve_en[B]) begin
        reserve_q[p] <= update_reserve[B];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        header_nonempty_q[p] <= 1'b0;
        grant_nonempty_q[p] <= 1'b0;
        first_unmatched_valid_q[p] <= 1'b0;
        reserve_valid_q[p] <= 1'b0;
      end else begin
        if (op_hit && op_update_clear) begin
          header_nonempty_q[p] <= 1'b0;
        end else if (bank_hit && update_header_nonempty_set[B]) begin
          header_nonempty_q[p] <= 1'b1;
        end
        if (bank_hit && update_grant_nonempty_en[B]) begin
          grant_nonempty_q[p] <= update_grant_nonempty[B];
        end
        if (op_hit && (op_update_fu_en || op_update_clear)) begin
          first_unmatched_valid_q[p] <= op_update_fu_valid & ~op_update_clear;
        end else if (bank_hit && update_fu_en[B]) begin
          first_unmatched_valid_q[p] <= update_fu_valid[B];
        end
        if (bank_hit && update_reserve_en[B]) begin
          reserve_valid_q[p] <= update_reserve_valid[B];
        end else if (steal_take[B] && steal_peer[B] == 6'(p)) begin
          reserve_valid_q[p] <= 1'b0;
        end
      end
    end
  end

  // STEAL CANDIDATES
  // The lowest peer of the bank that holds a reservation gives it up.
  for (genvar b = 0; b < 2; b++) begin : g_steal
    logic [31:0] holders;
    logic [4:0]  index;

    always_comb begin
      for (int i = 0; i < 32; i++) begin
        holders[i] = reserve_valid_q[2 * i + b];
      end
      index = '0;
      for (int i = 31; i >= 0; i--) begin
        if (holders[i]) begin
          index = 5'(i);
        end
      end
    end

    assign steal_valid[b] = |holders;
    assign steal_peer[b] = {index, b[0]};
    assign steal_entry[b] = reserve_q[{index, b[0]}];
  end

  // LOOKUPS
  // A grant walks its header list from the first unmatched entry.
  assign hdr_walk_nonempty = grant_nonempty_q[hdr_peer];
  assign hdr_walk_head = grant_head_q[hdr_peer];
  assign hdr_walk_tail = grant_tail_q[hdr_peer];
  assign hdr_append_nonempty = header_nonempty_q[hdr_peer];
  assign hdr_append_tail = header_tail_q[hdr_peer];
  assign hdr_fu_valid = first_unmatched_valid_q[hdr_peer];
  assign hdr_reserve_valid = reserve_valid_q[hdr_peer];
  assign hdr_reserve = reserve_q[hdr_peer];

  assign grant_walk_nonempty = first_unmatched_valid_q[grant_peer];
  assign grant_walk_head = first_unmatched_q[grant_peer];
  assign grant_walk_tail = header_tail_q[grant_peer];
  assign grant_append_nonempty = grant_nonempty_q[grant_peer];
  assign grant_append_tail = grant_tail_q[grant_peer];

  assign op_list_nonempty = header_nonempty_q[op_peer];
  assign op_list_head = header_head_q[op_peer];
  assign op_list_tail = header_tail_q[op_peer];
  assign op_list_fu_valid = first_unmatched_valid_q[op_peer];
  assign op_list_fu = first_unmatched_q[op_peer];

  // CHECKS
  // A random start state breaks the invariants before the synchronized reset
  // arrives, so they are checked only after the first reset.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  a_one_writer: assert property (@(posedge clk) disable iff ($sampled(rst_n) !== 1'b1 || !checks_armed)
    !(op_update_head_en || op_update_clear || op_update_fu_en)
    || !((update_peer[op_update_peer[0]] == op_update_peer)
         && (update_header_head_en[op_update_peer[0]] || update_header_nonempty_set[op_update_peer[0]]
             || update_fu_en[op_update_peer[0]])));
  a_steal_held: assert property (@(posedge clk) disable iff ($sampled(rst_n) !== 1'b1 || !checks_armed)
    (!steal_take[0] || steal_valid[0]) && (!steal_take[1] || steal_valid[1]));

endmodule
