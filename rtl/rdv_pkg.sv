// Constants and peer map functions of the rendezvous unit.
package rdv_pkg;

  // SIZES
  localparam int PARTITIONS     = 4;
  localparam int POST_CAP       = 256;
  localparam int CAP_MARGIN     = 3;
  localparam int WAIT_ENTRIES   = 8;              // charge requests open at once
  localparam int BASE_ENTRIES   = 4;

  // CREDITS
  localparam int REQ_CREDITS  = 8;
  localparam int NOTE_CREDITS = 2;
  localparam int SLOT_CREDITS = 8;

  // POST RECORD KINDS
  localparam logic [1:0] KIND_EAGER      = 2'd0;
  localparam logic [1:0] KIND_PARKED     = 2'd1;
  localparam logic [1:0] KIND_RENDEZVOUS = 2'd2;

  // REGISTER RING
  localparam logic [5:0]  NODE_ID            = 6'h05;
  localparam logic [1:0]  RING_OP_READ       = 2'd1;
  localparam logic [1:0]  RING_OP_WRITE      = 2'd2;
  localparam logic [1:0]  RING_OP_RESPONSE   = 2'd3;
  localparam logic [15:0] RING_ID_VALUE      = 16'h5244;
  localparam logic [15:0] THRESHOLD_DEFAULT  = 16'h0800;
  localparam logic [11:0] ALARM_DEFAULT      = 12'hC00;

  // PEER MAP
  function automatic logic [1:0] partition_of(input logic [7:0] peer);
    return peer[1:0] ^ peer[3:2] ^ peer[5:4] ^ peer[7:6];
  endfunction

  function automatic logic [7:0] global_peer(input logic [1:0] partition, input logic [5:0] local_index);
    return {local_index, partition ^ local_index[1:0] ^ local_index[3:2] ^ local_index[5:4]};
  endfunction

endpackage
