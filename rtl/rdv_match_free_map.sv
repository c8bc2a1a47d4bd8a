// Free-entry map of one bank with two registered spare entries.
module rdv_match_free_map (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [1:0]      alloc,       // spares taken, always from spare 0 up
  input  logic            free_en,
  input  logic [7:0]      free_addr,
  output logic [1:0]      spare_valid,
  output logic [1:0][7:0] spare
);

  logic [255:0]    map_q;         // free entries, the spares excluded
  logic [1:0]      spare_valid_q;
  logic [1:0][7:0] spare_q;

  function automatic logic [3:0] lowest_of_16(input logic [15:0] bits);
    logic [7:0] half;
    logic [3:0] quarter;
    logic [1:0] pair;
    logic [3:0] index;
    index[3] = ~|bits[7:0];
    half = index[3] ? bits[15:8] : bits[7:0];
    index[2] = ~|half[3:0];
    quarter = index[2] ? half[7:4] : half[3:0];
    index[1] = ~|quarter[1:0];
    pair = index[1] ? quarter[3:2] : quarter[1:0];
    index[0] = ~pair[0];
    return index;
  endfunction

  // TWO-LEVEL FIND-FIRST
  logic [15:0]      group_any;
  logic [15:0][3:0] group_low;
  logic [3:0]       first_group;
  logic             found;
  logic [7:0]       first;

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      group_any[g] = |map_q[16*g +: 16];
      group_low[g] = lowest_of_16(map_q[16*g +: 16]);
    end
  end

  assign found = |group_any;
  assign first_group = lowest_of_16(group_any);
  assign first = {first_group, group_low[first_group]};

  // SPARE REFILL
  // The spares left after an allocation move down, and one entry a cycle
  // comes out of the map into the lowest empty spare.
  logic [1:0]      kept_valid;
  logic [1:0][7:0] kept;
  logic            refill;
  logic [255:0]    taken;
  logic [255:0]    returned;

  always_comb begin
    kept_valid = spare_valid_q;
    kept = spare_q;
    if (alloc[1]) begin
      kept_valid = 2'b00;
    end else if (alloc[0]) begin
      kept_valid = {1'b0, spare_valid_q[1]};
      kept[0] = spare_q[1];
    end
  end

  assign refill = ~kept_valid[1] & found;

  always_comb begin
    taken = '0;
    returned = '0;
    if (refill) begin
      taken[first] = 1'b1;
    end
    if (free_en) begin
      returned[free_addr] = 1'b1;
    end
  end

  // The map resets with entries 0 and 1 already out as the spares.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_q <= {{254{1'b1}}, 2'b00};
      spare_valid_q <= 2'b11;
      spare_q <= {8'd1, 8'd0};
    end else begin
      map_q <= (map_q & ~taken) | returned;
      spare_valid_q <= kept_valid;
      spare_q <= kept;
      if (refill && kept_valid[0]) begin
        spare_valid_q[1] <= 1'b1;
        spare_q[1] <= first;
      end else if (refill) begin
        spare_valid_q[0] <= 1'b1;
        spare_q[0] <= first;
      end
    end
  end

  assign spare_valid = spare_valid_q;
  assign spare = spare_q;

  // CHECKS
  // A random start state breaks the invariants before the synchronized reset
  // arrives, so they are checked only after the first reset.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  a_alloc_valid: assert property (@(posedge clk) disable iff ($sampled(rst_n) !== 1'b1 || !checks_armed)
    (!alloc[0] || spare_valid_q[0]) && (!alloc[1] || (alloc[0] && spare_valid_q[1])));
  a_spares_packed: assert property (@(posedge clk) disable iff ($sampled(rst_n) !== 1'b1 || !checks_armed)
    !spare_valid_q[1] || spare_valid_q[0]);
  a_free_in_use: assert property (@(posedge clk) disable iff ($sampled(rst_n) !== 1'b1 || !checks_armed)
    !free_en || (!map_q[free_addr] && !(spare_valid_q[0] && spare_q[0] == free_addr)
                 && !(spare_valid_q[1] && spare_q[1] == free_addr)));

endmodule
