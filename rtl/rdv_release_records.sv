// Grant records held for eligible rendezvous heads until their release.
module rdv_release_records (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         store0,
  input  logic         reply0_valid,
  input  logic [7:0]   bus0_peer,
  input  logic [63:0]  bus0_record,
  input  logic         store1,
  input  logic         reply1_valid,
  input  logic [7:0]   bus1_peer,
  input  logic [63:0]  bus1_record,

  input  logic         reserve_promote,
  input  logic [7:0]   promote_peer,
  input  logic         reserve_fetch,
  input  logic [7:0]   fetch_peer,

  input  logic         lookup_valid,
  input  logic [7:0]   lookup_peer,
  output logic         lookup_hit,
  output logic [63:0]  lookup_record,

  output logic         fetch_room,
  output logic         store0_room,
  output logic         store1_room,
  output logic         promote_room
);

  localparam int ENTRIES = 16;

  localparam logic [1:0] STATE_FREE = 2'd0;
  localparam logic [1:0] STATE_PENDING = 2'd1;
  localparam logic [1:0] STATE_READY = 2'd2;

  logic [ENTRIES-1:0][1:0]  entry_state;
  logic [ENTRIES-1:0][7:0]  entry_peer;
  logic [ENTRIES-1:0][63:0] entry_record;

  // FREE ENTRY RANKS
  logic [ENTRIES-1:0]       entry_free;
  logic [3:0][ENTRIES-1:0]  rank;
  logic [4:0]               free_count;
  logic [1:0][ENTRIES-1:0]  shifted_rank;

  // Writers take ranks among the free entries in a fixed order (store0, fetch, store1,
  // promote), shifted only by the early fetch grant, to keep the choice off the late requests.
  always_comb begin
    free_count = 5'd0;
    rank = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      entry_free[i] = entry_state[i] == STATE_FREE;
      for (int k = 0; k < 4; k++) begin
        if (entry_free[i] && free_count == 5'(k)) begin
          rank[k][i] = 1'b1;
        end
      end
      free_count = free_count + 5'(entry_free[i]);
    end
  end

  assign shifted_rank[0] = reserve_fetch ? rank[2] : rank[1];
  assign shifted_rank[1] = reserve_fetch ? rank[3] : rank[2];
  assign fetch_room = free_count > 5'd1;
  assign store0_room = free_count != 5'd0;
  assign store1_room = free_count > 5'(reserve_fetch) + 5'd1;
  assign promote_room = free_count > 5'(reserve_fetch) + 5'd2;

  // LOOKUP
  logic [ENTRIES-1:0] lookup_match;
  logic [ENTRIES-1:0] reply0_match;
  logic [ENTRIES-1:0] reply1_match;

  always_comb begin
    lookup_record = 64'd0;
    for (int i = 0; i < ENTRIES; i++) begin
      lookup_match[i] = (entry_state[i] == STATE_READY) && (entry_peer[i] == lookup_peer);
      reply0_match[i] = reply0_valid && (entry_state[i] == STATE_PENDING) && (entry_peer[i] == bus0_peer);
      reply1_match[i] = reply1_valid && (entry_state[i] == STATE_PENDING) && (entry_peer[i] == bus1_peer);
      if (lookup_match[i]) begin
        lookup_record = lookup_record | entry_record[i];
      end
    end
  end

  assign lookup_hit = |lookup_match;

  // ENTRY UPDATES
  for (genvar i = 0; i < ENTRIES; i++) begin : gen_entry
    logic write0;
    logic write1;
    logic take_promote;
    logic take_fetch;
    logic row_write;
    logic [7:0] row_peer;

    assign write0 = reply0_match[i] | (store0 & rank[0][i]);
    assign write1 = reply1_match[i] | (store1 & shifted_rank[0][i]);
    assign take_promote = reserve_promote & shifted_rank[1][i];
    assign take_fetch = reserve_fetch & rank[1][i];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_state[i] <= STATE_FREE;
      end else if (write0 | write1) begin
        entry_state[i] <= STATE_READY;
      end else if (take_promote | take_fetch) begin
        entry_state[i] <= STATE_PENDING;
      end else if (lookup_valid & lookup_match[i]) begin
        entry_state[i] <= STATE_FREE;
      end
    end

    // A reserved entry loads the bus record as a placeholder, so that the whole row has one
    // enable. The reply overwrites it before the entry can be looked up.
    assign row_write = write0 | write1 | take_promote | take_fetch;

    always_comb begin
      row_peer = fetch_peer;
      if (write0) begin
        row_peer = bus0_peer;
      end else if (write1) begin
        row_peer = bus1_peer;
      end else if (take_promote) begin
        row_peer = promote_peer;
      end
    end

    always_ff @(posedge clk) begin
      if (row_write) begin
        entry_peer[i] <= row_peer;
        entry_record[i] <= write1 ? bus1_record : bus0_record;
      end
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

  assert property (@(posedge clk) disable iff ($sampled(rst_n) !== 1'b1 || !checks_armed) reply0_valid |-> (reply0_match != 16'd0 && (reply0_match & (reply0_match - 16'd1)) == 16'd0));
  assert property (@(posedge clk) disable iff ($sampled(rst_n) !== 1'b1 || !checks_armed) reply1_valid |-> (reply1_match != 16'd0 && (reply1_match & (reply1_match - 16'd1)) == 16'd0));
  assert property (@(posedge clk) disable iff ($sampled(rst_n) !== 1'b1 || !checks_armed) (lookup_match & (lookup_match - 16'd1)) == 16'd0);
  assert property (@(posedge clk) disable iff ($sampled(rst_n) !== 1'b1 || !checks_armed) store0 |-> store0_room);
  assert property (@(posedge clk) disable iff ($sampled(rst_n) !== 1'b1 || !checks_armed) store1 |-> store1_room);
  assert property (@(posedge clk) disable iff ($sampled(rst_n) !== 1'b1 || !checks_armed) reserve_promote |-> promote_room);
  assert property (@(posedge clk) disable iff ($sampled(rst_n) !== 1'b1 || !checks_armed) reserve_fetch |-> fetch_room);

endmodule
