// Shift-register request queue whose head is always entry 0.
module rdv_match_queue #(
  parameter int DEPTH = 4,
  parameter int WIDTH = 8
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        push,
  input  logic [WIDTH-1:0]            push_data,
  input  logic                        pop,
  output logic [DEPTH-1:0]            valid,
  output logic [DEPTH-1:0][WIDTH-1:0] data,
  output logic [DEPTH-1:0]            landing
);

  logic [DEPTH-1:0]            valid_q;
  logic [DEPTH-1:0][WIDTH-1:0] data_q;
  logic [DEPTH-1:0]            shifted_valid;
  logic [DEPTH-1:0][WIDTH-1:0] shifted_data;

  // SHIFT ON POP, PUSH BEHIND THE LAST ENTRY
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    if (i == DEPTH - 1) begin : g_last
      assign shifted_valid[i] = valid_q[i] & ~pop;
      assign shifted_data[i] = data_q[i];
    end else begin : g_inner
      assign shifted_valid[i] = pop ? valid_q[i + 1] : valid_q[i];
      assign shifted_data[i] = pop ? data_q[i + 1] : data_q[i];
    end

    if (i == 0) begin : g_head
      assign landing[i] = push & ~shifted_valid[i];
    end else begin : g_behind
      assign landing[i] = push & ~shifted_valid[i] & shifted_valid[i - 1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= shifted_valid | landing;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (landing[i]) begin
        data_q[i] <= push_data;
      end else begin
        data_q[i] <= shifted_data[i];
      end
    end
  end

  assign valid = valid_q;
  assign data = data_q;

  // CHECKS
  // A random start state breaks the invariants before the synchronized reset
  // arrives, so they are checked only after the first reset.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  a_no_overflow: assert property (@(posedge clk) disable iff ($sampled(rst_n) !== 1'b1 || !checks_armed) !push || !shifted_valid[DEPTH-1]);
  a_no_underflow: assert property (@(posedge clk) disable iff ($sampled(rst_n) !== 1'b1 || !checks_armed) !pop || valid_q[0]);

endmodule
