// Head, tail and non-empty flags of the header and grant lists of 64 peers.
module rdv_match_peers (
  input  logic             clk,
  input  logic             rst_n,

  // UPDATES FROM THE BANK OWNERS
  input  logic [1:0][44:0] bank_update,

  // UPDATES FROM THE RETIRE UNIT
  input  logic [5:0]       op_update_peer,
  input  logic             op_update_head_en,
  input  logic [7:0]       op_update_head,
  input  logic             op_update_clear,

  // LOOKUP FOR A HEADER
  input  logic [5:0]       hdr_peer,
  output logic             hdr_walk_nonempty,
  output logic [7:0]       hdr_walk_head,
  output logic             hdr_append_nonempty,
  output logic [7:0]       hdr_append_tail,

  // LOOKUP FOR A GRANT
  input  logic [5:0]       grant_peer,
  output logic             grant_walk_nonempty,
  output logic [7:0]       grant_walk_head,
  output logic             grant_append_nonempty,
  output logic [7:0]       grant_append_tail,

  // LOOKUP FOR A RETIRE OR FETCH
  input  logic [5:0]       op_peer,
  output logic             op_list_nonempty,
  output logic [7:0]       op_list_head,
  output logic [7:0]       op_list_tail
);

  logic [63:0][7:0] header_head_q;
  logic [63:0][7:0] header_tail_q;
  logic [63:0]      header_nonempty_q;
  logic [63:0][7:0] grant_head_q;
  logic [63:0][7:0] grant_tail_q;
  logic [63:0]      grant_nonempty_q;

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

  for (genvar b = 0; b < 2; b++) begin : g_unpack
    assign {update_peer[b],
            update_header_head_en[b], update_header_head[b],
            update_header_tail_en[b], update_header_tail[b],
            update_header_nonempty_set[b],
            update_grant_head_en[b], update_grant_head[b],
            update_grant_tail_en[b], update_grant_tail[b],
            update_grant_nonempty_en[b], update_grant_nonempty[b]} = bank_update[b];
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
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        header_nonempty_q[p] <= 1'b0;
        grant_nonempty_q[p] <= 1'b0;
      end else begin
        if (op_hit && op_update_clear) begin
          header_nonempty_q[p] <= 1'b0;
        end else if (bank_hit && update_header_nonempty_set[B]) begin
          header_nonempty_q[p] <= 1'b1;
        end
        if (bank_hit && update_grant_nonempty_en[B]) begin
          grant_nonempty_q[p] <= update_grant_nonempty[B];
        end
      end
    end
  end

  // LOOKUPS
  assign hdr_walk_nonempty = grant_nonempty_q[hdr_peer];
  assign hdr_walk_head = grant_head_q[hdr_peer];
  assign hdr_append_nonempty = header_nonempty_q[hdr_peer];
  assign hdr_append_tail = header_tail_q[hdr_peer];

  assign grant_walk_nonempty = header_nonempty_q[grant_peer];
  assign grant_walk_head = header_head_q[grant_peer];
  assign grant_append_nonempty = grant_nonempty_q[grant_peer];
  assign grant_append_tail = grant_tail_q[grant_peer];

  assign op_list_nonempty = header_nonempty_q[op_peer];
  assign op_list_head = header_head_q[op_peer];
  assign op_list_tail = header_tail_q[op_peer];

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
    !(op_update_head_en || op_update_clear)
    || !((update_peer[op_update_peer[0]] == op_update_peer)
         && (update_header_head_en[op_update_peer[0]] || update_header_nonempty_set[op_update_peer[0]])));

endmodule
