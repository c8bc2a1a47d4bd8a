// Retire and fetch unit for the heads of the header lists.
module rdv_match_op (
  input  logic             clk,
  input  logic             rst_n,

  // OPERATION QUEUE HEAD
  input  logic             valid,
  input  logic             retire,
  input  logic             fetch,
  input  logic [5:0]       peer,
  input  logic             peer_busy,
  input  logic             list_nonempty,
  input  logic [7:0]       list_head,
  input  logic [7:0]       list_tail,
  input  logic             list_fu_valid,
  input  logic [7:0]       list_fu,
  output logic             claim,
  output logic             take,
  output logic             busy_set,

  // BANK PORTS
  output logic             tag_req,
  output logic             data_req,
  input  logic             slot_grant,
  output logic             data_hold,            // data SRAM kept for the fetch behind an unlink
  output logic             hold_bank,
  output logic [1:0][129:0] cmd,
  input  logic             cached,               // the next cache holds the head
  input  logic [7:0]       cached_next,
  input  logic [1:0][33:0] tag_rdata,
  input  logic [1:0][63:0] data_rdata,

  // LIST UPDATE
  output logic [5:0]       update_peer,
  output logic             update_head_en,
  output logic [7:0]       update_head,
  output logic             update_clear,
  output logic             update_fu_en,
  output logic [7:0]       update_fu,
  output logic             update_fu_valid,
  output logic             free_en,
  output logic             free_bank,
  output logic [7:0]       free_addr,
  output logic             retired,
  output logic             busy_clr,
  output logic [5:0]       busy_peer,

  // NOTIFICATION
  output logic             note_req,
  input  logic             note_ack,
  output logic [5:0]       note_peer,
  output logic [63:0]      note_record
);

  logic        unlink_q;        // head word read at the last edge
  logic        unlink_fetch_q;
  logic [5:0]  unlink_peer_q;
  logic [7:0]  unlink_head_q;
  logic        unlink_fu_q;     // the first unmatched pointer is on the head
  logic        note_wait_q;     // reserved for the fetch behind an unlink
  logic        note_fresh_q;
  logic        note_held_q;
  logic [5:0]  note_peer_q;
  logic [63:0] record_q;

  // FIRST STAGE, FROM THE QUEUE HEAD
  // The head is retired at once when the list just empties or the next
  // cache holds its next pointer (quick retire), and by a tag read otherwise.
  // A fetch behind a quick retire reads the new head in the same cycle. A
  // fetch that finds no entry, which only a protocol error can cause, still
  // gets a reply, with a zero record. An operation may start in the cycle of
  // an unlink, unless it too would free an entry or move a head pointer then.
  logic       single;
  logic       note_free;
  logic       ready;
  logic       quick;
  logic       need_read;
  logic       need_data;
  logic [7:0] fetch_addr;
  logic       retire_now;
  logic       quick_now;
  logic       zero_note;

  assign single = list_head == list_tail;
  assign note_free = ~note_wait_q & ~note_fresh_q & ~note_held_q;
  assign quick = retire & list_nonempty & ~single & cached;
  assign ready = valid & ~peer_busy & (~fetch | note_free)
               & ~(unlink_q & retire & list_nonempty & (single | cached));
  assign need_read = retire & list_nonempty & ~single & ~cached;
  assign need_data = fetch & list_nonempty & (~retire | quick);
  assign fetch_addr = quick ? cached_next : list_head;
  assign claim = ready;
  assign tag_req = ready & need_read;
  assign data_req = ready & need_data;
  assign take = ready & (~(need_read | need_data) | slot_grant);
  assign retire_now = take & retire & list_nonempty & single;
  assign quick_now = take & quick;
  assign zero_note = take & fetch & ~need_read & ~need_data;
  assign busy_set = take & need_read;

  // SECOND STAGE, AFTER THE HEAD WORD READ
  logic [33:0] word;
  logic [7:0]  word_next;

  assign word = tag_rdata[unlink_peer_q[0]];
  assign word_next = word[31:24];
  assign data_hold = unlink_q & unlink_fetch_q;
  assign hold_bank = unlink_peer_q[0];

  // SRAM COMMANDS
  logic [129:0] unlink_cmd;
  logic [129:0] start_cmd;

  assign unlink_cmd = {12'd0, 64'd0, word_next, 1'b0, 1'b1, 44'd0} & {130{data_hold}};
  assign start_cmd = {12'd0,
                      {64'd0, fetch_addr, 1'b0, 1'b1} & {74{take & need_data}},
                      {34'd0, list_head, 1'b0, 1'b1} & {44{take & need_read}}};

  always_comb begin
    cmd = '0;
    cmd[unlink_peer_q[0]] = unlink_cmd;
    cmd[peer[0]] = cmd[peer[0]] | start_cmd;
  end

  // LIST UPDATE AND FREE
  assign update_peer = unlink_q ? unlink_peer_q : peer;
  assign update_head_en = unlink_q | quick_now;
  assign update_head = unlink_q ? word_next : cached_next;
  assign update_clear = retire_now;
  assign update_fu_en = unlink_q ? unlink_fu_q : (quick_now & list_fu_valid & (list_fu == list_head));
  assign update_fu = update_head;
  assign update_fu_valid = 1'b1;
  assign free_en = unlink_q | retire_now | quick_now;
  assign free_bank = unlink_q ? unlink_peer_q[0] : peer[0];
  assign free_addr = unlink_q ? unlink_head_q : list_head;
  assign retired = unlink_q | retire_now | quick_now;
  assign busy_clr = unlink_q;
  assign busy_peer = unlink_peer_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unlink_q <= 1'b0;
      note_wait_q <= 1'b0;
      note_fresh_q <= 1'b0;
      note_held_q <= 1'b0;
    end else begin
      unlink_q <= busy_set;
      note_wait_q <= (note_wait_q & ~unlink_q) | (busy_set & fetch);
      note_fresh_q <= (take & need_data) | data_hold;
      note_held_q <= ((note_held_q | note_fresh_q) & ~note_ack) | zero_note;
    end
  end

  always_ff @(posedge clk) begin
    if (busy_set) begin
      unlink_fetch_q <= fetch;
      unlink_peer_q <= peer;
      unlink_head_q <= list_head;
      unlink_fu_q <= list_fu_valid & (list_fu == list_head);
    end
  end

  // NOTIFICATION PAYLOAD
  always_ff @(posedge clk) begin
    if (take && fetch) begin
      note_peer_q <= peer;
    end
    if (zero_note) begin
      record_q <= '0;
    end else if (note_fresh_q && !note_ack) begin
      record_q <= data_rdata[note_peer_q[0]];
    end
  end

  assign note_req = note_fresh_q | note_held_q;
  assign note_peer = note_peer_q;
  assign note_record = note_fresh_q ? data_rdata[note_peer_q[0]] : record_q;

  // CHECKS
  // A random start state breaks the invariants before the synchronized reset
  // arrives, so they are checked only after the first reset.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  a_grant_asked: assert property (@(posedge clk) disable iff ($sampled(rst_n) !== 1'b1 || !checks_armed)
    !slot_grant || tag_req || data_req);
  a_ack_asked: assert property (@(posedge clk) disable iff ($sampled(rst_n) !== 1'b1 || !checks_armed) !note_ack || note_req);
  a_zero_note_free: assert property (@(posedge clk) disable iff ($sampled(rst_n) !== 1'b1 || !checks_armed) !zero_note || note_free);

endmodule
