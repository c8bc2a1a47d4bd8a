// Output register with a two-entry queue behind it for wire backpressure.
module rdv_release_outq (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          push_valid,
  input  logic [127:0]  push_data,
  input  logic [2:0]    push_tag,          // rendezvous and partition
  input  logic          desc_out_ready,
  output logic          desc_out_valid,
  output logic [127:0]  desc_out_data,
  output logic          sent,
  output logic [2:0]    sent_tag,
  output logic [2:0]    level_next
);

  logic [1:0][127:0] queue_data;
  logic [1:0][2:0]   queue_tag;
  logic [2:0]        out_tag;
  logic              queue_head;
  logic              queue_tail;
  logic [1:0]        queue_count;
  logic              pop;
  logic              out_free;
  logic              take_queue;
  logic              take_push;
  logic              queue_push;

  assign pop = desc_out_valid & desc_out_ready;
  assign out_free = ~desc_out_valid | pop;
  assign take_queue = out_free & (queue_count != 2'd0);
  assign take_push = out_free & (queue_count == 2'd0) & push_valid;
  assign queue_push = push_valid & ~take_push;
  assign level_next = 3'(desc_out_valid) + 3'(queue_count) + 3'(push_valid) - 3'(pop);
  assign sent = pop;
  assign sent_tag = out_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_out_valid <= 1'b0;
      queue_head <= 1'b0;
      queue_tail <= 1'b0;
      queue_count <= 2'd0;
    end else begin
      if (out_free) begin
        desc_out_valid <= take_queue | take_push;
      end
      queue_head <= queue_head ^ take_queue;
      queue_tail <= queue_tail ^ queue_push;
      queue_count <= queue_count + 2'(queue_push) - 2'(take_queue);
    end
  end

  always_ff @(posedge clk) begin
    if (take_queue) begin
      desc_out_data <= queue_data[queue_head];
      out_tag <= queue_tag[queue_head];
    end else if (take_push) begin
      desc_out_data <= push_data;
      out_tag <= push_tag;
    end
    if (queue_push) begin
      queue_data[queue_tail] <= push_data;
      queue_tag[queue_tail] <= push_tag;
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

  assert property (@(posedge clk) disable iff ($sampled(rst_n) !== 1'b1 || !checks_armed) queue_push |-> (queue_count < 2'd2 || take_queue));

endmodule
