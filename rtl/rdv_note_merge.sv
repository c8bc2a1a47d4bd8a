// Round-robin merge of the notification buses of two match partitions.
module rdv_note_merge
  import rdv_pkg::*;
#(
  parameter logic [1:0] FIRST_PARTITION = 2'd0
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        a_valid,
  input  logic        a_fetch,
  input  logic [5:0]  a_peer,
  input  logic [8:0]  a_slot,
  input  logic [63:0] a_record,
  output logic        a_credit,

  input  logic        b_valid,
  input  logic        b_fetch,
  input  logic [5:0]  b_peer,
  input  logic [8:0]  b_slot,
  input  logic [63:0] b_record,
  output logic        b_credit,

  output logic        out_valid,
  output logic        out_fetch,
  output logic [7:0]  out_peer,
  output logic [8:0]  out_slot,
  output logic [63:0] out_record
);

  typedef struct packed {
    logic        fetch;
    logic [5:0]  peer;
    logic [8:0]  slot;
    logic [63:0] record;
  } note_t;

  // INPUTS
  logic  in_valid [2];
  note_t in_note  [2];

  assign in_valid[0] = a_valid;
  assign in_valid[1] = b_valid;
  assign in_note[0] = '{fetch: a_fetch, peer: a_peer, slot: a_slot, record: a_record};
  assign in_note[1] = '{fetch: b_fetch, peer: b_peer, slot: b_slot, record: b_record};

  // INPUT BUFFERS
  // A note that finds its buffer empty and wins arbitration goes straight to
  // the output register, so an uncontended note costs one edge.
  note_t      buffer_q   [2][NOTE_CREDITS];
  logic       wr_ptr_q   [2];
  logic       rd_ptr_q   [2];
  logic [1:0] count_q    [2];
  logic       head_valid [2];
  note_t      head_note  [2];
  logic       pick       [2];
  logic       push       [2];
  logic       pop_buffer [2];
  logic       credit_q   [2];
  logic       prefer_b_q;

  always_comb begin
    for (int side = 0; side < 2; side++) begin
      head_valid[side] = (count_q[side] != 2'd0) | in_valid[side];
      head_note[side] = (count_q[side] != 2'd0) ? buffer_q[side][rd_ptr_q[side]] : in_note[side];
    end
  end

  assign pick[0] = head_valid[0] & (!head_valid[1] | !prefer_b_q);
  assign pick[1] = head_valid[1] & (!head_valid[0] | prefer_b_q);

  always_comb begin
    for (int side = 0; side < 2; side++) begin
      pop_buffer[side] = pick[side] & (count_q[side] != 2'd0);
      push[side] = in_valid[side] & !(pick[side] & (count_q[side] == 2'd0));
    end
  end

  always_ff @(posedge clk) begin
    for (int side = 0; side < 2; side++) begin
      if (!rst_n) begin
        wr_ptr_q[side] <= 1'b0;
        rd_ptr_q[side] <= 1'b0;
        count_q[side] <= 2'd0;
        credit_q[side] <= 1'b0;
      end else begin
        if (push[side]) begin
          wr_ptr_q[side] <= !wr_ptr_q[side];
        end
        if (pop_buffer[side]) begin
          rd_ptr_q[side] <= !rd_ptr_q[side];
        end
        count_q[side] <= count_q[side] + {1'b0, push[side]} - {1'b0, pop_buffer[side]};
        credit_q[side] <= pick[side];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int side = 0; side < 2; side++) begin
      if (push[side]) begin
        buffer_q[side][wr_ptr_q[side]] <= in_note[side];
      end
    end
  end

  assign a_credit = credit_q[0];
  assign b_credit = credit_q[1];

  // ARBITER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefer_b_q <= 1'b0;
    end else if (pick[0]) begin
      prefer_b_q <= 1'b1;
    end else if (pick[1]) begin
      prefer_b_q <= 1'b0;
    end
  end

  // OUTPUT REGISTER
  note_t      chosen;
  logic [1:0] chosen_part;
  logic       out_valid_q;
  logic       out_fetch_q;
  logic [7:0] out_peer_q;
  logic [8:0] out_slot_q;
  logic [63:0] out_record_q;

  assign chosen = pick[1] ? head_note[1] : head_note[0];
  assign chosen_part = pick[1] ? (FIRST_PARTITION + 2'd1) : FIRST_PARTITION;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= pick[0] | pick[1];
    end
  end

  always_ff @(posedge clk) begin
    if (pick[0] | pick[1]) begin
      out_fetch_q <= chosen.fetch;
      out_peer_q <= global_peer(chosen_part, chosen.peer);
      out_slot_q <= chosen.slot;
      out_record_q <= chosen.record;
    end
  end

  assign out_valid = out_valid_q;
  assign out_fetch = out_fetch_q;
  assign out_peer = out_peer_q;
  assign out_slot = out_slot_q;
  assign out_record = out_record_q;

  // ASSERTIONS
  // A random start state breaks the invariants before the synchronized reset
  // arrives, so they are checked only after the first reset.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  buffer_overflow_a: assert property (@(posedge clk) disable iff ($sampled(rst_n) !== 1'b1 || !checks_armed)
    !(push[0] & (count_q[0] == 2'(NOTE_CREDITS)) & !pop_buffer[0]));
  buffer_overflow_b: assert property (@(posedge clk) disable iff ($sampled(rst_n) !== 1'b1 || !checks_armed)
    !(push[1] & (count_q[1] == 2'(NOTE_CREDITS)) & !pop_buffer[1]));

endmodule
