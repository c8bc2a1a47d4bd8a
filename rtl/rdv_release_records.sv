// Grant records of rendezvous slots, held until the slot is released.
module rdv_release_records (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         store0,
  input  logic         keep0,           // record of a slot behind its head
  input  logic         reply0_valid,
  input  logic [7:0]   bus0_peer,
  input  logic [8:0]   bus0_slot,
  input  logic [63:0]  bus0_record,
  input  logic         store1,
  input  logic         keep1,
  input  logic         reply1_valid,
  input  logic [7:0]   bus1_peer,
  input  logic [8:0]   bus1_slot,
  input  logic [63:0]  bus1_record,

  input  logic         reserve_promote,
  input  logic [7:0]   promote_peer,
  input  logic         reserve_fetch,
  input  logic [7:0]   fetch_peer,

  input  logic         lookup_valid,
  input  logic [7:0]   lookup_peer,
  input  logic [8:0]   lookup_slot,
  output logic         lookup_hit,
  output logic [63:0]  lookup_record,

  input  logic [8:0]   promote_slot,
  output logic         promote_kept,    // the new head's record is held
  input  logic         promote_drop,
  input  logic [8:0]   append_slot,
  output logic         append_kept,
  input  logic         append_drop,

  output logic         fetch_room,
  output logic         store0_room,
  output logic         store1_room,
  output logic         promote_room,
  output logic         keep_room
);

  // Every eligible rendezvous head holds its record here until its read. At
  // one release a cycle the pool of eligible heads and the records kept behind
  // them outgrow 16 entries, and each record that finds no entry costs a fetch
  // through its partition's operation credits.
  localparam int ENTRIES = 32;
  localparam int COUNT_BITS = $clog2(ENTRIES + 1);
  localparam int KEEP_FREE = 6;

  localparam logic [1:0] STATE_FREE = 2'd0;
  localparam logic [1:0] STATE_PENDING = 2'd1;
  localparam logic [1:0] STATE_READY = 2'd2;
  localparam logic [1:0] STATE_KEPT = 2'd3;

  // A kept record is keyed by its slot, the others by their peer in the low bits.
  logic [ENTRIES-1:0][1:0]  entry_state;
  logic [ENTRIES-1:0][8:0]  entry_key;
  logic [ENTRIES-1:0][63:0] entry_record;

  // FREE ENTRY RANKS
  logic [ENTRIES-1:0]       entry_free;
  logic [3:0][ENTRIES-1:0]  rank;
  logic [COUNT_BITS-1:0]    free_count;
  logic [1:0][ENTRIES-1:0]  shifted_rank;

  // Writers take ranks among the free entries in a fixed order (store0, fetch, store1,
  // promote), shifted only by the early fetch grant, to keep the choice off the late requests.
  // The ranks are found in groups of 8 entries, each offset by the free entries of the
  // groups below it (counted up to 4), so that no chain runs through all entries.
  localparam int GROUP = 8;
  localparam int GROUPS = ENTRIES / GROUP;

  logic [GROUPS-1:0][3:0]       group_count;    // free entries of the group
  logic [GROUPS-1:0][2:0]       group_below;    // free entries below the group, at most 4
  logic [GROUPS-1:0][3:0][GROUP-1:0] group_rank;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      entry_free[i] = entry_state[i] == STATE_FREE;
    end
    for (int g = 0; g < GROUPS; g++) begin
      group_count[g] = 4'd0;
      group_rank[g] = '0;
      for (int i = 0; i < GROUP; i++) begin
        for (int k = 0; k < 4; k++) begin
          if (entry_free[g * GROUP + i] && group_count[g] == 4'(k)) begin
            group_rank[g][k][i] = 1'b1;
          end
        end
        group_count[g] = group_count[g] + 4'(entry_free[g * GROUP + i]);
      end
    end
    group_below[0] = 3'd0;
    for (int g = 1; g < GROUPS; g++) begin
      group_below[g] = ((4'(group_below[g - 1]) + group_count[g - 1]) >= 4'd4) ? 3'd4
                     : 3'(4'(group_below[g - 1]) + group_count[g - 1]);
    end
    rank = '0;
    for (int g = 0; g < GROUPS; g++) begin
      for (int k = 0; k < 4; k++) begin
        for (int j = 0; j < 4; j++) begin
          if (4'(group_below[g]) + 4'(j) == 4'(k)) begin
            rank[k][g * GROUP +: GROUP] = rank[k][g * GROUP +: GROUP] | group_rank[g][j];
          end
        end
      end
    end
    free_count = COUNT_BITS'(0);
    for (int g = 0; g < GROUPS; g++) begin
      free_count = free_count + COUNT_BITS'(group_count[g]);
    end
  end

  assign shifted_rank[0] = reserve_fetch ? rank[2] : rank[1];
  assign shifted_rank[1] = reserve_fetch ? rank[3] : rank[2];
  assign fetch_room = free_count > COUNT_BITS'(1);
  assign store0_room = free_count != COUNT_BITS'(0);
  assign store1_room = free_count > COUNT_BITS'(reserve_fetch) + COUNT_BITS'(1);
  assign promote_room = free_count > COUNT_BITS'(reserve_fetch) + COUNT_BITS'(2);

  // Records of slots behind their heads are kept only while enough entries stay free for the
  // heads, which would otherwise wait for fetches behind records that cannot leave yet.
  assign keep_room = free_count >= COUNT_BITS'(KEEP_FREE);

  // LOOKUP
  logic [ENTRIES-1:0] lookup_match;
  logic [ENTRIES-1:0] reply0_match;
  logic [ENTRIES-1:0] reply1_match;
  logic [ENTRIES-1:0] promote_match;
  logic [ENTRIES-1:0] append_match;
  logic [ENTRIES-1:0] kept0_match;
  logic [ENTRIES-1:0] kept1_match;

  always_comb begin
    lookup_record = 64'd0;
    for (int i = 0; i < ENTRIES; i++) begin
      lookup_match[i] = ((entry_state[i] == STATE_READY) && (entry_key[i][7:0] == lookup_peer))
                      || ((entry_state[i] == STATE_KEPT) && (entry_key[i] == lookup_slot));
      reply0_match[i] = reply0_valid && (entry_state[i] == STATE_PENDING) && (entry_key[i][7:0] == bus0_peer);
      reply1_match[i] = reply1_valid && (entry_state[i] == STATE_PENDING) && (entry_key[i][7:0] == bus1_peer);
      promote_match[i] = (entry_state[i] == STATE_KEPT) && (entry_key[i] == promote_slot);
      append_match[i] = (entry_state[i] == STATE_KEPT) && (entry_key[i] == append_slot);
      kept0_match[i] = (entry_state[i] == STATE_KEPT) && (entry_key[i] == bus0_slot);
      kept1_match[i] = (entry_state[i] == STATE_KEPT) && (entry_key[i] == bus1_slot);
      if (lookup_match[i]) begin
        lookup_record = lookup_record | entry_record[i];
      end
    end
  end

  assign lookup_hit = |lookup_match;
  assign promote_kept = |promote_match;
  assign append_kept = |append_match;

  // ENTRY UPDATES
  for (genvar i = 0; i < ENTRIES; i++) begin : gen_entry
    logic write0;
    logic write1;
    logic take_promote;
    logic take_fetch;
    logic row_write;
    logic [8:0] row_key;

    logic keep_write;
    logic drop;

    // A bus brings either a head's record or a kept one, so both take the bus's rank.
    assign write0 = reply0_match[i] | ((store0 | keep0) & rank[0][i]);
    assign write1 = reply1_match[i] | ((store1 | keep1) & shifted_rank[0][i]);
    assign keep_write = (keep0 & rank[0][i]) | (keep1 & shifted_rank[0][i]);
    assign drop = (promote_drop & promote_match[i]) | (append_drop & append_match[i]);
    assign take_promote = reserve_promote & shifted_rank[1][i];
    assign take_fetch = reserve_fetch & rank[1][i];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_state[i] <= STATE_FREE;
      end else if (keep_write) begin
        entry_state[i] <= STATE_KEPT;
      end else if (write0 | write1) begin
        entry_state[i] <= STATE_READY;
      end else if (take_promote | take_fetch) begin
        entry_state[i] <= STATE_PENDING;
      end else if ((lookup_valid & lookup_match[i]) | drop) begin
        entry_state[i] <= STATE_FREE;
      end
    end

    // A reserved entry loads the bus record as a placeholder, so that the whole row has one
    // enable. The reply overwrites it before the entry can be looked up.
    assign row_write = write0 | write1 | take_promote | take_fetch;

    always_comb begin
      row_key = {1'b0, fetch_peer};
      if (write0) begin
        row_key = keep0 ? bus0_slot : {1'b0, bus0_peer};
      end else if (write1) begin
        row_key = keep1 ? bus1_slot : {1'b0, bus1_peer};
      end else if (take_promote) begin
        row_key = {1'b0, promote_peer};
      end
    end

    always_ff @(posedge clk) begin
      if (row_write) begin
        entry_key[i] <= row_key;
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

  assert property (@(posedge clk) disable iff ($sampled(rst_n) !== 1'b1 || !checks_armed) reply0_valid |-> (reply0_match != '0 && (reply0_match & (reply0_match - 1'b1)) == '0));
  assert property (@(posedge clk) disable iff ($sampled(rst_n) !== 1'b1 || !checks_armed) reply1_valid |-> (reply1_match != '0 && (reply1_match & (reply1_match - 1'b1)) == '0));
  assert property (@(posedge clk) disable iff ($sampled(rst_n) !== 1'b1 || !checks_armed) lookup_valid |-> (lookup_match & (lookup_match - 1'b1)) == '0);
  assert property (@(posedge clk) disable iff ($sampled(rst_n) !== 1'b1 || !checks_armed) store0 |-> store0_room);
  assert property (@(posedge clk) disable iff ($sampled(rst_n) !== 1'b1 || !checks_armed) store1 |-> store1_room);
  assert property (@(posedge clk) disable iff ($sampled(rst_n) !== 1'b1 || !checks_armed) reserve_promote |-> promote_room);
  assert property (@(posedge clk) disable iff ($sampled(rst_n) !== 1'b1 || !checks_armed) reserve_fetch |-> fetch_room);
  assert property (@(posedge clk) disable iff ($sampled(rst_n) !== 1'b1 || !checks_armed) (keep0 | keep1) |-> keep_room);
  assert property (@(posedge clk) disable iff ($sampled(rst_n) !== 1'b1 || !checks_armed) !(keep0 & store0) && !(keep1 & store1));
  assert property (@(posedge clk) disable iff ($sampled(rst_n) !== 1'b1 || !checks_armed) keep0 |-> kept0_match == '0);
  assert property (@(posedge clk) disable iff ($sampled(rst_n) !== 1'b1 || !checks_armed) keep1 |-> kept1_match == '0);
  assert property (@(posedge clk) disable iff ($sampled(rst_n) !== 1'b1 || !checks_armed) (promote_match & (promote_match - 1'b1)) == '0);
  assert property (@(posedge clk) disable iff ($sampled(rst_n) !== 1'b1 || !checks_armed) (append_match & (append_match - 1'b1)) == '0);

endmodule
