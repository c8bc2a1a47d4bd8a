// Round-robin pick by group of 16 among 256 peer requests.
module rdv_peer_pick (
  input  logic          clk,
  input  logic          rst_n,
  input  logic [255:0]  request,
  input  logic [15:0]   group_block,
  output logic          grant_valid,
  output logic [7:0]    grant_peer
);

  function automatic logic [3:0] index_of(input logic [15:0] onehot);
    logic [3:0] index;
    index = 4'd0;
    for (int i = 0; i < 16; i++) begin
      if (onehot[i]) begin
        index = index | 4'(i);
      end
    end
    return index;
  endfunction

  logic [15:0] group_any;
  logic [15:0] group_upper;
  logic [15:0] group_onehot;
  logic [15:0] group_bits;
  logic [15:0] bit_onehot;
  logic [3:0]  last_group;

  // GROUP CHOICE
  always_comb begin
    for (int g = 0; g < 16; g++) begin
      group_any[g] = |request[g*16 +: 16] & ~group_block[g];
    end
  end

  assign group_upper = group_any & ~((16'd2 << last_group) - 16'd1);
  assign group_onehot = (|group_upper) ? (group_upper & (~group_upper + 16'd1)) : (group_any & (~group_any + 16'd1));

  // FIRST PEER IN THE GROUP
  always_comb begin
    group_bits = 16'd0;
    for (int g = 0; g < 16; g++) begin
      if (group_onehot[g]) begin
        group_bits = group_bits | request[g*16 +: 16];
      end
    end
  end

  assign bit_onehot = group_bits & (~group_bits + 16'd1);
  assign grant_valid = |group_any;
  assign grant_peer = {index_of(group_onehot), index_of(bit_onehot)};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_group <= 4'd15;
    end else if (grant_valid) begin
      last_group <= index_of(group_onehot);
    end
  end

endmodule
