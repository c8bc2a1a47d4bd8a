// Search context that walks one peer list a word a cycle and applies the list update.
module rdv_match_walk (
  input  logic             clk,
  input  logic             rst_n,

  // DISPATCH
  input  logic             load,
  input  logic             load_header,          // a header, which walks the grant list
  input  logic             load_eager,           // an eager post, appended matched without a walk
  input  logic [5:0]       load_peer,
  input  logic [23:0]      load_tag,
  input  logic [63:0]      load_record,
  input  logic [8:0]       load_slot,
  input  logic             load_walk_nonempty,
  input  logic [7:0]       load_walk_head,
  input  logic [7:0]       load_walk_tail,
  input  logic             load_append_nonempty,
  input  logic [7:0]       load_append_tail,
  input  logic             load_fu_valid,        // the header list has an unmatched entry
  input  logic             load_reserve_valid,
  input  logic [7:0]       load_reserve,
  input  logic             load_park,            // peer busy, so wait and resume later
  input  logic             resume,
  input  logic [63:0]      busy_next,            // busy peers from the next edge on
  output logic             resume_req,
  output logic             resume_header,
  output logic             resume_eager,
  output logic [5:0]       resume_peer,
  output logic [23:0]      resume_tag,
  output logic             resume_step,          // parked and ready to resume once the peer is free
  output logic             yielding,
  output logic             parked,               // holds a search that has not yet resumed
  output logic             waiting,              // a header parked until the bank has an entry
  input  logic             order_wait,           // another search of the peer goes first
  output logic             wait_start,           // first yield for want of an entry
  output logic             wait_held,            // waits for an entry, or walks again after it
  input  logic             wait_turn,            // no older header of the bank waits for an entry

  // BANK PORTS AND FREE ENTRIES
  input  logic             grant,
  input  logic             tag_spare,            // no other user takes the tag SRAM this cycle
  input  logic             drop_ok,
  input  logic [1:0][1:0]  spare_valid,
  input  logic [1:0][1:0][7:0] spare,
  input  logic [1:0]       steal_valid,
  input  logic [1:0][7:0]  steal_entry,
  input  logic [1:0][5:0]  steal_peer,
  input  logic [1:0]       steal_take,           // a reservation is taken in the bank this cycle
  input  logic [1:0][33:0] tag_rdata,
  input  logic [1:0][63:0] data_rdata,
  output logic             idle,
  output logic             bank,
  output logic             cmd_bank,
  output logic             tag_hold,
  output logic             data_hold,
  output logic             tag_req,
  output logic             data_req,
  output logic             drop_req,
  output logic             dropped,
  output logic [129:0]     cmd,
  output logic [64:0]      update,
  output logic [5:0]       peer,
  output logic             busy_clr,

  // NOTIFICATION
  output logic             note_req,
  input  logic             note_ack,
  output logic [5:0]       note_peer,
  output logic [8:0]       note_slot,
  output logic [63:0]      note_record
);

  typedef enum logic [3:0] {
    IDLE,
    PARK,
    RESUME,
    WAIT_READ,
    WAIT_APPEND,
    COMPARE,
    REWRITE,
    TAIL_READ,
    TAIL_WRITE
  } step_t;

  typedef enum logic [3:0] {
    ACT_NONE,
    ACT_READ_FIRST,
    ACT_READ_NEXT,
    ACT_DEFER_NEXT,
    ACT_MATCH,
    ACT_MATCH_FIRST,
    ACT_TAKE_FIRST,
    ACT_TAKE_LATER,
    ACT_REWRITE,
    ACT_APPEND,
    ACT_TAIL_READ,
    ACT_TAIL_WRITE,
    ACT_WAIT,
    ACT_DROP,
    ACT_YIELD
  } action_t;

  step_t       step_q;
  step_t       step_d;
  action_t     action;
  logic        header_q;
  logic        eager_q;
  logic [5:0]  peer_q;
  logic [23:0] tag_q;
  logic [63:0] record_q;
  logic [8:0]  slot_q;
  logic [7:0]  current_q;          // entry read at the last edge
  logic [7:0]  previous_q;         // entry before current_q in the walked list
  logic [23:0] previous_tag_q;
  logic        first_q;            // current_q is where the walk started
  logic [7:0]  walk_tail_q;        // tail of the walked list, latched at the start
  logic        fu_valid_q;
  logic        reserve_valid_q;    // reservation of the peer's header list
  logic [7:0]  reserve_q;
  logic        append_nonempty_q;
  logic [7:0]  append_tail_q;
  logic [7:0]  entry_q;            // entry to link behind the old tail
  logic        note_fresh_q;       // data word of the note is on the SRAM output
  logic        note_held_q;
  logic        space_wait_q;       // parked until the bank has a free entry
  logic        peer_busy_q;        // own peer busy, registered off the SRAM address path

  // OPERATION FIELDS, TAKEN FROM THE DISPATCH IN THE LOAD CYCLE
  logic        fresh;
  logic        starting;
  logic        header_w;
  logic        eager_w;
  logic [5:0]  peer_w;
  logic [23:0] tag_w;
  logic        append_nonempty_w;
  logic [63:0] payload_w;

  assign fresh = (step_q == IDLE) & load;
  assign starting = (fresh & ~load_park) | ((step_q == RESUME) & resume);
  assign header_w = fresh ? load_header : header_q;
  assign eager_w = fresh ? load_eager : eager_q;
  assign peer_w = fresh ? load_peer : peer_q;
  assign tag_w = fresh ? load_tag : tag_q;
  assign append_nonempty_w = starting ? load_append_nonempty : append_nonempty_q;

  always_comb begin
    if (fresh) begin
      payload_w = load_header ? {load_record[63:32], 23'd0, load_slot} : load_record;
    end else begin
      payload_w = header_q ? {record_q[63:32], 23'd0, slot_q} : record_q;
    end
  end

  // WORD UNDER COMPARE
  // A walk ends at the tail latched at its start. The peer is busy for
  // the whole walk, so that tail cannot move.
  logic [33:0] word;
  logic [63:0] data_word;
  logic [7:0]  word_next;
  logic        hit;
  logic        last;
  logic        reserve_valid_w;
  logic [7:0]  reserve_w;
  logic [1:0]  spares;
  logic        own;
  logic        use_spare;
  logic        use_steal;
  logic        can_append;
  logic        can_append_q;
  logic        space_now;
  logic [7:0]  entry_append;
  logic        reserve_next_valid;
  logic [7:0]  reserve_next;
  logic [1:0]  alloc_count;

  assign word = tag_rdata[peer_q[0]];
  assign data_word = data_rdata[peer_q[0]];
  assign word_next = word[31:24];
  assign hit = (word[23:0] == tag_q) & ~word[32];
  assign last = current_q == walk_tail_q;

  // ENTRIES FOR AN APPEND
  // A header takes its list's reservation, else a free entry, and a new
  // reservation from the free map when one is left. With the map empty,
  // an append takes the reservation of another header list of the bank.
  assign reserve_valid_w = starting ? load_reserve_valid : reserve_valid_q;
  assign reserve_w = starting ? load_reserve : reserve_q;
  assign spares = spare_valid[peer_w[0]];
  assign own = header_w & reserve_valid_w;
  assign use_spare = ~own & spares[0];
  assign use_steal = ~own & ~spares[0];
  assign can_append = own | spares[0] | steal_valid[peer_w[0]];
  assign space_now = spare_valid[peer_q[0]][0] | steal_valid[peer_q[0]];
  assign can_append_q = (header_q & reserve_valid_q) | space_now;
  assign entry_append = own ? reserve_w : (spares[0] ? spare[peer_w[0]][0] : steal_entry[peer_w[0]]);
  assign reserve_next_valid = header_w & (own ? spares[0] : spares[1]);
  assign reserve_next = own ? spare[peer_w[0]][0] : spare[peer_w[0]][1];
  assign alloc_count = {use_spare & reserve_next_valid, use_spare | reserve_next_valid};

  // PORT REQUESTS
  // A grant comparing the entry it started at keeps only the data SRAM, which
  // a hit needs, and takes the tag SRAM when it is left over. Otherwise the
  // arbiter would have to wait for the compare, which is on the walk loop.
  logic opening;

  assign opening = (step_q == COMPARE) & first_q & ~header_q;
  assign tag_hold = ((step_q == COMPARE) & ~opening) | (step_q == REWRITE) | (step_q == TAIL_READ)
                  | (step_q == TAIL_WRITE);
  assign data_hold = step_q == COMPARE;
  assign tag_req = (step_q == WAIT_READ) | ((step_q == WAIT_APPEND) & can_append_q);
  assign data_req = (step_q == WAIT_APPEND) & can_append_q;
  // A grant that finds its bank full is dropped. A header parks until an entry
  // is free instead, because only a protocol error can fill the bank. It gives
  // up its peer meanwhile, so that a retire of the same peer can free one.
  assign drop_req = (step_q == WAIT_APPEND) & ~can_append_q & ~header_q;
  assign yielding = (step_q == WAIT_APPEND) & ~can_append_q & header_q;
  assign bank = peer_q[0];
  assign cmd_bank = peer_w[0];

  assign idle = (step_q == IDLE) & ~note_req;
  assign peer = peer_w;
  assign resume_req = (step_q == RESUME) & ~peer_busy_q & ~order_wait;
  assign parked = (step_q == PARK) | (step_q == RESUME);
  assign waiting = parked & space_wait_q;
  assign resume_header = header_q;
  assign resume_eager = eager_q;
  assign wait_start = yielding & ~space_wait_q;
  assign wait_held = space_wait_q & (step_q != IDLE);
  assign resume_peer = peer_q;
  assign resume_tag = tag_q;
  assign resume_step = step_q == RESUME;

  // ACTION OF THIS CYCLE
  always_comb begin
    action = ACT_NONE;
    case (step_q)
      IDLE, RESUME: begin
        if (starting && grant) begin
          action = load_walk_nonempty ? ACT_READ_FIRST : ACT_APPEND;
        end
      end
      WAIT_READ: begin
        if (grant) begin
          action = ACT_READ_FIRST;
        end
      end
      WAIT_APPEND: begin
        if (yielding) begin
          action = ACT_YIELD;
        end else if (drop_req) begin
          if (drop_ok) begin
            action = ACT_DROP;
          end
        end else if (grant) begin
          action = ACT_APPEND;
        end
      end
      // A header that hits takes over the grant's entry, which already holds
      // the record, so it needs no free entry and no data write.
      COMPARE: begin
        if (hit && header_q && first_q) begin
          action = ACT_TAKE_FIRST;
        end else if (hit && header_q) begin
          action = ACT_TAKE_LATER;
        end else if (hit && first_q) begin
          action = ACT_MATCH_FIRST;
        end else if (hit) begin
          action = ACT_MATCH;
        end else if (!last && opening && !tag_spare) begin
          action = ACT_DEFER_NEXT;
        end else if (!last) begin
          action = ACT_READ_NEXT;
        end else if (can_append && (!opening || tag_spare)) begin
          action = ACT_APPEND;
        end else begin
          action = ACT_WAIT;
        end
      end
      REWRITE: begin
        action = ACT_REWRITE;
      end
      TAIL_READ: begin
        action = ACT_TAIL_READ;
      end
      TAIL_WRITE: begin
        action = ACT_TAIL_WRITE;
      end
      default: begin
        action = ACT_NONE;
      end
    endcase
  end

  // SRAM COMMAND
  logic        tag_ce;
  logic        tag_we;
  logic [7:0]  tag_addr;
  logic [33:0] tag_wdata;
  logic        data_ce;
  logic        data_we;
  logic [7:0]  data_addr;
  logic [63:0] data_wdata;
  logic [1:0]  alloc;
  logic        steal;
  logic [7:0]  take_next;

  // A header that takes over a grant entry points it at the list's
  // reservation, which keeps the next append on the fast path.
  assign take_next = reserve_valid_q ? reserve_q : current_q;

  always_comb begin
    tag_ce = 1'b0;
    tag_we = 1'b0;
    tag_addr = current_q;
    tag_wdata = {2'b01, take_next, tag_q};
    data_ce = 1'b0;
    data_we = 1'b0;
    data_addr = current_q;
    data_wdata = payload_w;
    alloc = 2'b00;
    steal = 1'b0;
    case (action)
      ACT_READ_FIRST: begin
        tag_ce = 1'b1;
        tag_addr = starting ? load_walk_head : current_q;
      end
      ACT_READ_NEXT: begin
        tag_ce = 1'b1;
        tag_addr = word_next;
      end
      // The record write returns the old data word, which is the header's slot.
      ACT_MATCH: begin
        tag_ce = 1'b1;
        tag_we = 1'b1;
        tag_wdata = {2'b01, word[31:0]};
        data_ce = 1'b1;
        data_we = 1'b1;
      end
      // A hit where the walk started needs no matched flag, because the
      // first unmatched pointer moves past the entry instead.
      ACT_MATCH_FIRST: begin
        data_ce = 1'b1;
        data_we = 1'b1;
      end
      ACT_TAKE_FIRST: begin
        tag_ce = 1'b1;
        tag_we = 1'b1;
        data_ce = 1'b1;
      end
      ACT_TAKE_LATER: begin
        tag_ce = 1'b1;
        tag_we = 1'b1;
        tag_addr = previous_q;
        tag_wdata = {2'b00, last ? previous_q : word_next, previous_tag_q};
        data_ce = 1'b1;
      end
      ACT_REWRITE: begin
        tag_ce = 1'b1;
        tag_we = 1'b1;
      end
      ACT_APPEND: begin
        tag_ce = 1'b1;
        tag_we = 1'b1;
        tag_addr = entry_append;
        tag_wdata = {1'b0, eager_w, reserve_next_valid ? reserve_next : entry_append, tag_w};
        data_ce = 1'b1;
        data_we = 1'b1;
        data_addr = entry_append;
        alloc = alloc_count;
        steal = use_steal;
      end
      ACT_TAIL_READ: begin
        tag_ce = 1'b1;
        tag_addr = append_tail_q;
      end
      ACT_TAIL_WRITE: begin
        tag_ce = 1'b1;
        tag_we = 1'b1;
        tag_addr = append_tail_q;
        tag_wdata = {word[33:32], entry_q, word[23:0]};
      end
      default: begin
        tag_ce = 1'b0;
      end
    endcase
  end

  // Other users share the bank bus through an OR, so every field stays 0
  // while its port is not used. A hit before the tail puts its next
  // pointer into the next cache, at the entry of the data write.
  logic cache_insert;

  assign cache_insert = ((action == ACT_MATCH) | (action == ACT_MATCH_FIRST)) & ~last;
  assign cmd = {word_next & {8{cache_insert}},
                cache_insert,
                steal,
                alloc,
                {data_wdata, data_addr, data_we, data_ce} & {74{data_ce}},
                {tag_wdata, tag_addr, tag_we, tag_ce} & {44{tag_ce}}};

  // LIST UPDATE
  logic [7:0] entry_new;
  logic       header_head_en;
  logic       header_tail_en;
  logic       header_nonempty_set;
  logic       grant_head_en;
  logic [7:0] grant_head;
  logic       grant_tail_en;
  logic [7:0] grant_tail;
  logic       grant_nonempty_en;
  logic       grant_nonempty;
  logic       fu_en;
  logic [7:0] fu;
  logic       fu_valid;
  logic       fu_valid_w;
  logic       reserve_en;
  logic       link_needed;
  logic       update_any;

  assign fu_valid_w = starting ? load_fu_valid : fu_valid_q;

  assign entry_new = (action == ACT_APPEND) ? entry_append : current_q;

  always_comb begin
    header_head_en = 1'b0;
    header_tail_en = 1'b0;
    header_nonempty_set = 1'b0;
    grant_head_en = 1'b0;
    grant_head = entry_new;
    grant_tail_en = 1'b0;
    grant_tail = entry_new;
    grant_nonempty_en = 1'b0;
    grant_nonempty = 1'b1;
    fu_en = 1'b0;
    fu = entry_new;
    fu_valid = 1'b1;
    reserve_en = 1'b0;
    case (action)
      ACT_MATCH_FIRST: begin
        fu_en = 1'b1;
        fu = word_next;
        fu_valid = ~last;
      end
      ACT_TAKE_FIRST: begin
        header_tail_en = 1'b1;
        header_head_en = ~append_nonempty_q;
        header_nonempty_set = ~append_nonempty_q;
        if (last) begin
          grant_nonempty_en = 1'b1;
          grant_nonempty = 1'b0;
        end else begin
          grant_head_en = 1'b1;
          grant_head = word_next;
        end
      end
      ACT_TAKE_LATER: begin
        header_tail_en = 1'b1;
        header_head_en = ~append_nonempty_q;
        header_nonempty_set = ~append_nonempty_q;
        if (last) begin
          grant_tail_en = 1'b1;
          grant_tail = previous_q;
        end
      end
      ACT_APPEND: begin
        if (header_w) begin
          header_tail_en = 1'b1;
          header_head_en = ~append_nonempty_w;
          header_nonempty_set = ~append_nonempty_w;
          fu_en = ~fu_valid_w & ~eager_w;
          reserve_en = 1'b1;
        end else begin
          grant_tail_en = 1'b1;
          grant_head_en = ~append_nonempty_w;
          grant_nonempty_en = ~append_nonempty_w;
        end
      end
      default: begin
        header_tail_en = 1'b0;
      end
    endcase
  end

  assign update_any = header_head_en | header_tail_en | header_nonempty_set
                    | grant_head_en | grant_tail_en | grant_nonempty_en | fu_en | reserve_en;
  assign update = {peer_w,
                   header_head_en, entry_new,
                   header_tail_en, entry_new,
                   header_nonempty_set,
                   grant_head_en, grant_head,
                   grant_tail_en, grant_tail,
                   grant_nonempty_en, grant_nonempty,
                   fu_en, fu, fu_valid,
                   reserve_en, reserve_next, reserve_next_valid} & {65{update_any}};

  // END OF THE LIST WORK
  // The old tail is linked by a read and a write (slow path) unless the
  // append used the list's reservation, which the tail already points at.
  logic done_now;

  assign done_now = (action == ACT_TAKE_FIRST) | (action == ACT_APPEND) | (action == ACT_REWRITE);
  assign link_needed = append_nonempty_w & ~((action == ACT_APPEND) & own);
  assign busy_clr = (action == ACT_MATCH) | (action == ACT_MATCH_FIRST) | (action == ACT_DROP)
                  | (action == ACT_TAIL_WRITE) | (action == ACT_YIELD) | (done_now & ~link_needed);
  assign dropped = action == ACT_DROP;

  // NEXT STEP
  always_comb begin
    step_d = step_q;
    case (action)
      ACT_READ_FIRST: begin
        step_d = COMPARE;
      end
      ACT_READ_NEXT: begin
        step_d = COMPARE;
      end
      ACT_DEFER_NEXT: begin
        step_d = WAIT_READ;
      end
      ACT_MATCH: begin
        step_d = IDLE;
      end
      ACT_MATCH_FIRST: begin
        step_d = IDLE;
      end
      ACT_DROP: begin
        step_d = IDLE;
      end
      ACT_TAIL_WRITE: begin
        step_d = IDLE;
      end
      ACT_TAKE_FIRST: begin
        step_d = append_nonempty_q ? TAIL_READ : IDLE;
      end
      ACT_APPEND: begin
        step_d = link_needed ? TAIL_READ : IDLE;
      end
      ACT_REWRITE: begin
        step_d = append_nonempty_q ? TAIL_READ : IDLE;
      end
      ACT_TAKE_LATER: begin
        step_d = REWRITE;
      end
      ACT_TAIL_READ: begin
        step_d = TAIL_WRITE;
      end
      ACT_WAIT: begin
        step_d = WAIT_APPEND;
      end
      ACT_YIELD: begin
        step_d = PARK;
      end
      default: begin
        if (fresh && load_park) begin
          step_d = PARK;
        end else if (starting) begin
          step_d = load_walk_nonempty ? WAIT_READ : WAIT_APPEND;
        end else if (step_q == PARK && !peer_busy_q && !order_wait
                     && (!space_wait_q || (space_now && wait_turn))) begin
          step_d = RESUME;
        end
      end
    endcase
  end

  // CONTROL REGISTERS
  logic note_start;

  // An eager post's append is notified too, so that the release fetches its
  // length only once the entry is listed.
  assign note_start = (action == ACT_MATCH) | (action == ACT_MATCH_FIRST) | (action == ACT_TAKE_FIRST)
                    | (action == ACT_TAKE_LATER) | ((action == ACT_APPEND) & header_w & eager_w);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_q <= IDLE;
      note_fresh_q <= 1'b0;
      note_held_q <= 1'b0;
      space_wait_q <= 1'b0;
    end else begin
      step_q <= step_d;
      note_fresh_q <= note_start;
      note_held_q <= (note_held_q | note_fresh_q) & ~note_ack;
      if (action == ACT_YIELD) begin
        space_wait_q <= 1'b1;
      end else if (fresh) begin
        space_wait_q <= 1'b0;
      end
    end
  end

  // OPERATION FIELDS
  always_ff @(posedge clk) begin
    if (fresh) begin
      header_q <= load_header;
      eager_q <= load_eager;
      peer_q <= load_peer;
      tag_q <= load_tag;
      record_q <= load_record;
      slot_q <= load_slot;
    end else if (note_fresh_q && !note_ack && !eager_q) begin
      if (header_q) begin
        record_q <= data_word;
      end else begin
        slot_q <= data_word[8:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    peer_busy_q <= busy_next[peer_w];
  end

  // A reservation taken by an append of another peer is dropped here too.
  always_ff @(posedge clk) begin
    reserve_valid_q <= reserve_valid_w & ~(steal_take[peer_w[0]] & (steal_peer[peer_w[0]] == peer_w));
  end

  always_ff @(posedge clk) begin
    if (starting) begin
      current_q <= load_walk_head;
      walk_tail_q <= load_walk_tail;
      fu_valid_q <= load_fu_valid;
      reserve_q <= load_reserve;
      first_q <= 1'b1;
      append_nonempty_q <= load_append_nonempty;
      append_tail_q <= load_append_tail;
    end else if (action == ACT_READ_NEXT || action == ACT_DEFER_NEXT) begin
      previous_q <= current_q;
      previous_tag_q <= word[23:0];
      current_q <= word_next;
      first_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (action == ACT_TAKE_FIRST || action == ACT_TAKE_LATER || action == ACT_APPEND) begin
      entry_q <= entry_new;
    end
  end

  // NOTIFICATION PAYLOAD
  assign note_req = note_fresh_q | note_held_q;
  assign note_peer = peer_q;
  assign note_slot = (note_fresh_q && !header_q) ? data_word[8:0] : slot_q;
  assign note_record = eager_q ? {record_q[63:32], 23'd0, slot_q}
                     : ((note_fresh_q && header_q) ? data_word : record_q);

  // CHECKS
  // A random start state breaks the invariants before the synchronized reset
  // arrives, so they are checked only after the first reset.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  a_load_idle: assert property (@(posedge clk) disable iff ($sampled(rst_n) !== 1'b1 || !checks_armed) !load || idle);
  a_resume_asked: assert property (@(posedge clk) disable iff ($sampled(rst_n) !== 1'b1 || !checks_armed) !resume || step_q == RESUME);
  a_grant_asked: assert property (@(posedge clk) disable iff ($sampled(rst_n) !== 1'b1 || !checks_armed)
    !grant || tag_req || (starting && (load_walk_nonempty || can_append)));
  a_ack_asked: assert property (@(posedge clk) disable iff ($sampled(rst_n) !== 1'b1 || !checks_armed) !note_ack || note_req);
  a_one_note: assert property (@(posedge clk) disable iff ($sampled(rst_n) !== 1'b1 || !checks_armed) !(note_fresh_q && note_held_q));

endmodule
