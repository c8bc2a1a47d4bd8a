// Operation queue and credit counter toward one match partition.
module rdv_release_opq #(
  parameter int DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        push_valid,
  input  logic        push_retire,
  input  logic        push_fetch,
  input  logic [5:0]  push_peer,
  input  logic        credit,
  input  logic        cleared,           // descriptor of a queued retire left on the wire
  output logic [3:0]  level,
  output logic        send,
  output logic        op_valid,
  output logic        op_retire,
  output logic        op_fetch,
  output logic [5:0]  op_peer
);

  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam logic [2:0] OP_CREDITS = 3'd6;

  logic [DEPTH-1:0][7:0]  queue_data;
  logic [INDEX_BITS-1:0]  queue_head;
  logic [INDEX_BITS-1:0]  queue_tail;
  logic [3:0]             queue_count;
  logic [2:0]             credit_q;
  logic [3:0]             cleared_q;
  logic                   head_retire;

  assign head_retire = queue_data[queue_head][7];
  assign send = (queue_count != 4'd0) & (credit_q != 3'd0) & (~head_retire | (cleared_q != 4'd0));
  assign level = queue_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= 4'd0;
      credit_q <= OP_CREDITS;
      cleared_q <= 4'd0;
      op_valid <= 1'b0;
    end else begin
      queue_head <= queue_head + INDEX_BITS'(send);
      queue_tail <= queue_tail + INDEX_BITS'(push_valid);
      queue_count <= queue_count + 4'(push_valid) - 4'(send);
      credit_q <= credit_q - 3'(send) + 3'(credit);
      cleared_q <= cleared_q + 4'(cleared) - 4'(send & head_retire);
      op_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (push_valid) begin
      queue_data[queue_tail] <= {push_retire, push_fetch, push_peer};
    end
    if (send) begin
      {op_retire, op_fetch, op_peer} <= queue_data[queue_head];
    end
  end

  // INVARIANTS
  // A random start state breaks the invariants before the synchronized reset
  // arrives, so they are checked only after the first reset.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff ($sampled(rst_n) !== 1'b1 || !checks_armed) push_valid |-> (queue_count < 4'(DEPTH) || send));
  assert property (@(posedge clk) disable iff ($sampled(rst_n) !== 1'b1 || !checks_armed) credit |-> (credit_q < OP_CREDITS || send));
  assert property (@(posedge clk) disable iff ($sampled(rst_n) !== 1'b1 || !checks_armed) cleared_q <= 4'(DEPTH));
  assert property (@(posedge clk) disable iff ($sampled(rst_n) !== 1'b1 || !checks_armed) credit_q <= OP_CREDITS);

endmodule
