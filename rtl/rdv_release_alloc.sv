// Slot allocation, allocation queue, slot feed and descriptor write queues.
module rdv_release_alloc (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          desc_in_valid,
  output logic          desc_in_ready,
  input  logic [127:0]  desc_in_data,
  input  logic          desc_in_enable,

  output logic          slot_valid,
  output logic [8:0]    slot_id,
  input  logic          slot_credit,

  input  logic          post_valid,
  input  logic [7:0]    post_peer,
  input  logic [1:0]    post_kind,

  input  logic          free_valid,
  input  logic [8:0]    free_slot,

  output logic [1:0]          write_valid,
  output logic [1:0][7:0]     write_addr,
  output logic [1:0][127:0]   write_data,
  output logic [1:0][4:0]     write_level,
  input  logic [1:0]          write_grant,

  output logic          append_valid,
  output logic [8:0]    append_slot,
  output logic [7:0]    append_peer,
  output logic [1:0]    append_kind,
  input  logic          append_done
);

  localparam int ALLOC_DEPTH = 64;
  // A read takes one bank in nearly every cycle, and the other bank takes the
  // descriptor write, so each queue drains only as fast as it fills. The depth
  // rides out runs of reads in one bank.
  localparam int WRITE_DEPTH = 16;
  localparam int WRITE_BITS = 4;
  localparam logic [3:0] SLOT_CREDITS = 4'd8;

  // FREE MAP
  logic [511:0]      free_q;
  logic [511:0]      free_next;
  logic [1:0]        bank_valid_q;    // next slot of the bank taken from the map
  logic [1:0][7:0]   bank_slot_q;
  logic [1:0]        bank_load;
  logic [1:0][7:0]   bank_first;
  logic [1:0]        bank_any;
  logic [1:0]        bank_take;

  for (genvar b = 0; b < 2; b++) begin : gen_bank
    logic [15:0] group_any;
    logic [15:0] group_onehot;
    logic [3:0]  group_index;
    logic [15:0] group_bits;
    logic [15:0] bit_onehot;
    logic [3:0]  bit_index;

    // lowest free slot, by group of 16
    always_comb begin
      for (int g = 0; g < 16; g++) begin
        group_any[g] = |free_q[b*256 + g*16 +: 16];
      end
    end

    assign group_onehot = group_any & (~group_any + 16'd1);

    always_comb begin
      group_index = 4'd0;
      group_bits = 16'd0;
      for (int g = 0; g < 16; g++) begin
        if (group_onehot[g]) begin
          group_index = group_index | 4'(g);
          group_bits = group_bits | free_q[b*256 + g*16 +: 16];
        end
      end
    end

    assign bit_onehot = group_bits & (~group_bits + 16'd1);

    always_comb begin
      bit_index = 4'd0;
      for (int i = 0; i < 16; i++) begin
        if (bit_onehot[i]) begin
          bit_index = bit_index | 4'(i);
        end
      end
    end

    assign bank_any[b] = |group_any;
    assign bank_first[b] = {group_index, bit_index};
    assign bank_load[b] = (~bank_valid_q[b] | bank_take[b]) & bank_any[b];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_valid_q[b] <= 1'b0;
      end else if (bank_load[b]) begin
        bank_valid_q[b] <= 1'b1;
      end else if (bank_take[b]) begin
        bank_valid_q[b] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (bank_load[b]) begin
        bank_slot_q[b] <= bank_first[b];
      end
    end
  end

  always_comb begin
    free_next = free_q;
    if (free_valid) begin
      free_next[free_slot] = 1'b1;
    end
    if (bank_load[0]) begin
      free_next[{1'b0, bank_first[0]}] = 1'b0;
    end
    if (bank_load[1]) begin
      free_next[{1'b1, bank_first[1]}] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_q <= '1;
    end else begin
      free_q <= free_next;
    end
  end

  // ALLOCATION QUEUE
  logic [ALLOC_DEPTH-1:0][8:0] queue_slot;
  logic [ALLOC_DEPTH-1:0][7:0] queue_peer;
  logic [ALLOC_DEPTH-1:0][1:0] queue_kind;
  logic [6:0]                  alloc_ptr;
  logic [6:0]                  feed_ptr;
  logic [6:0]                  post_ptr;
  logic [6:0]                  desc_ptr;
  logic [6:0]                  append_ptr;
  logic [6:0]                  queue_count;
  logic                        queue_full;
  logic                        prefer_bank_q;
  logic                        take_bank;
  logic                        alloc_push;

  assign queue_count = alloc_ptr - append_ptr;
  assign queue_full = queue_count == 7'(ALLOC_DEPTH);

  // alternate banks
  assign take_bank = bank_valid_q[prefer_bank_q] ? prefer_bank_q : ~prefer_bank_q;
  assign alloc_push = ~queue_full & (|bank_valid_q);
  assign bank_take[0] = alloc_push & (take_bank == 1'b0);
  assign bank_take[1] = alloc_push & (take_bank == 1'b1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_ptr <= 7'd0;
      prefer_bank_q <= 1'b0;
    end else if (alloc_push) begin
      alloc_ptr <= alloc_ptr + 7'd1;
      prefer_bank_q <= ~take_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_push) begin
      queue_slot[alloc_ptr[5:0]] <= {take_bank, bank_slot_q[take_bank]};
    end
    if (post_valid) begin
      queue_peer[post_ptr[5:0]] <= post_peer;
      queue_kind[post_ptr[5:0]] <= post_kind;
    end
  end

  // SLOT FEED
  logic [3:0] feed_credit_q;
  logic       feed_send;

  assign feed_send = (feed_ptr != alloc_ptr) & (feed_credit_q != 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feed_ptr <= 7'd0;
      feed_credit_q <= SLOT_CREDITS;
      slot_valid <= 1'b0;
    end else begin
      feed_ptr <= feed_ptr + 7'(feed_send);
      feed_credit_q <= feed_credit_q - 4'(feed_send) + 4'(slot_credit);
      slot_valid <= feed_send;
    end
  end

  always_ff @(posedge clk) begin
    if (feed_send) begin
      slot_id <= queue_slot[feed_ptr[5:0]];
    end
  end

  // POST RECORDS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      post_ptr <= 7'd0;
    end else if (post_valid) begin
      post_ptr <= post_ptr + 7'd1;
    end
  end

  // DESCRIPTOR WRITE QUEUES
  logic [1:0][WRITE_DEPTH-1:0][7:0]    wq_addr;
  logic [1:0][WRITE_DEPTH-1:0][127:0]  wq_data;
  logic [1:0][WRITE_BITS-1:0]          wq_head;
  logic [1:0][WRITE_BITS-1:0]          wq_tail;
  logic [1:0][4:0]                     wq_count;
  logic [1:0]                          wq_push;
  logic                                desc_accept;
  logic [8:0]                          desc_slot;
  logic [6:0]                          alloc_next;
  logic [6:0]                          desc_next;
  logic                                next_bank;
  logic                                ready_next;

  // one queue per bank
  assign desc_accept = desc_in_valid & desc_in_ready;
  assign desc_slot = queue_slot[desc_ptr[5:0]];
  assign wq_push[0] = desc_accept & ~desc_slot[8];
  assign wq_push[1] = desc_accept & desc_slot[8];

  for (genvar b = 0; b < 2; b++) begin : gen_write
    assign write_valid[b] = wq_count[b] != 5'd0;
    assign write_addr[b] = wq_addr[b][wq_head[b]];
    assign write_data[b] = wq_data[b][wq_head[b]];
    assign write_level[b] = wq_count[b];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        wq_head[b] <= '0;
        wq_tail[b] <= '0;
        wq_count[b] <= 5'd0;
      end else begin
        wq_head[b] <= wq_head[b] + WRITE_BITS'(write_grant[b]);
        wq_tail[b] <= wq_tail[b] + WRITE_BITS'(wq_push[b]);
        wq_count[b] <= wq_count[b] + 5'(wq_push[b]) - 5'(write_grant[b]);
      end
    end

    always_ff @(posedge clk) begin
      if (wq_push[b]) begin
        wq_addr[b][wq_tail[b]] <= desc_slot[7:0];
        wq_data[b][wq_tail[b]] <= desc_in_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_ptr <= 7'd0;
    end else begin
      desc_ptr <= desc_ptr + 7'(desc_accept);
    end
  end

  // Ready looks ahead to the bank of the next descriptor's slot. It ignores this cycle's
  // write so that it stays off the read decision path.
  assign alloc_next = alloc_ptr + 7'(alloc_push);
  assign desc_next = desc_ptr + 7'(desc_accept);
  assign next_bank = (desc_next == alloc_ptr) ? take_bank : queue_slot[desc_next[5:0]][8];
  assign ready_next = desc_in_enable & (alloc_next != desc_next) & ((wq_count[next_bank] + 5'(wq_push[next_bank])) < 5'(WRITE_DEPTH));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_in_ready <= 1'b0;
    end else begin
      desc_in_ready <= ready_next;
    end
  end

  // APPEND REGISTER
  logic       append_free;
  logic       entry_posted;
  logic       entry_written;
  logic       append_load;
  logic       post_bypass;
  logic [8:0] entry_slot;
  logic       entry_waits;

  // An entry may load in the cycle of its post record or of its descriptor write. Writes of
  // a bank go in allocation order and every older entry has left, so the entry's descriptor
  // still waits only if it heads the queue of its bank (slots in flight are distinct).
  assign append_free = ~append_valid | append_done;
  assign post_bypass = append_ptr == post_ptr;
  assign entry_posted = ~post_bypass | post_valid;
  assign entry_slot = queue_slot[append_ptr[5:0]];
  assign entry_waits = write_valid[entry_slot[8]] & (write_addr[entry_slot[8]] == entry_slot[7:0]) & ~write_grant[entry_slot[8]];
  assign entry_written = (append_ptr != desc_ptr) & ~entry_waits;
  assign append_load = append_free & entry_posted & entry_written;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      append_ptr <= 7'd0;
      append_valid <= 1'b0;
    end else begin
      append_ptr <= append_ptr + 7'(append_load);
      if (append_load) begin
        append_valid <= 1'b1;
      end else if (append_done) begin
        append_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (append_load) begin
      append_slot <= entry_slot;
      append_peer <= post_bypass ? post_peer : queue_peer[append_ptr[5:0]];
      append_kind <= post_bypass ? post_kind : queue_kind[append_ptr[5:0]];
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

  assert property (@(posedge clk) disable iff ($sampled(rst_n) !== 1'b1 || !checks_armed) post_valid |-> (post_ptr != feed_ptr));
  assert property (@(posedge clk) disable iff ($sampled(rst_n) !== 1'b1 || !checks_armed) desc_accept |-> (desc_ptr != alloc_ptr));
  assert property (@(posedge clk) disable iff ($sampled(rst_n) !== 1'b1 || !checks_armed) (write_grant & ~write_valid) == 2'b00);
  assert property (@(posedge clk) disable iff ($sampled(rst_n) !== 1'b1 || !checks_armed) append_load |-> (append_ptr != alloc_ptr));
  assert property (@(posedge clk) disable iff ($sampled(rst_n) !== 1'b1 || !checks_armed) free_valid |-> !free_q[free_slot]);
  assert property (@(posedge clk) disable iff ($sampled(rst_n) !== 1'b1 || !checks_armed) queue_count <= 7'(ALLOC_DEPTH));

endmodule
