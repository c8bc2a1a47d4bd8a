`timescale 1ns/1ps

module huesca_rdv_faults_tb;

  // RING MAP
  localparam bit [5:0]  NODE_ID       = 6'h05;
  localparam bit [7:0]  REG_CONTROL   = 8'h01;
  localparam bit [7:0]  REG_THRESHOLD = 8'h02;
  localparam bit [7:0]  REG_STATUS    = 8'h05;
  localparam bit [7:0]  REG_REBASE    = 8'h07;
  localparam bit [7:0]  REG_DISCARDED = 8'h09;
  localparam bit [7:0]  REG_OVER      = 8'h0A;
  localparam bit [1:0]  OP_READ       = 2'd1;
  localparam bit [1:0]  OP_WRITE      = 2'd2;
  localparam bit [1:0]  OP_RESPONSE   = 2'd3;

  // STATUS BITS
  localparam bit [15:0] STATUS_RUN     = 16'h0001;
  localparam bit [15:0] STATUS_CORE_UP = 16'h0002;
  localparam bit [15:0] STATUS_RESEND  = 16'h0008;
  localparam bit [15:0] STATUS_REBASE  = 16'h0010;

  // BOUNDS IN CLK EDGES
  // An eager post covered at admission leaves within the latency goal of 11
  // edges plus one for the transfer, and up to eight such posts queue one a
  // cycle at wr_desc, which gives 19. A parked post that is covered needs
  // the base write, the head's charge request round trip of about 20 cycles
  // and the release, about 50 in all, so four times that is allowed. Alone
  // in the unit, a covered eager post is held to the latency goal, which a
  // post parked needlessly misses by the charge request round trip.
  localparam int EAGER_BOUND    = 24;
  localparam int EAGER_IDLE     = 12;
  localparam int COVER_BOUND    = 200;
  localparam int HELD_WATCH     = 150;   // cycles an uncovered post is watched
  localparam int REFUSAL_WAIT   = 40;    // a parked head's first request is refused
  localparam int SETTLE_WAIT    = 30;    // a parked post's request is decided
  localparam int DEADLOCK_WATCH = 3000;
  localparam int MAX_ERRORS     = 30;
  localparam int MAX_POSTS      = 4096;

  // STATUS SWEEP
  localparam int CORE_RESET_FIRST = 16;
  localparam int CORE_RESET_LAST  = 40;
  localparam int WINDOW_FIRST     = -6;  // ring edges around the fall of rst_n
  localparam int WINDOW_LAST      = 26;
  localparam int RING_WINDOW_LAST = 30;  // ring edges after the rise of ring_rst_n
  localparam int RING_FIRST_SEND  = 4;

  typedef struct {
    bit [7:0]  peer;
    bit [31:0] limit;
  } credit_t;

  // CLOCKS AND RESETS
  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;
  real  period_ns;
  real  ring_period_ns;

  // DUT PORTS
  logic         hq_hdr_valid;
  logic         hq_hdr_ready;
  logic [127:0] hq_hdr_data;
  logic         hq_desc_valid;
  logic         hq_desc_ready;
  logic [127:0] hq_desc_data;
  logic         wr_grant_valid;
  logic         wr_grant_ready;
  logic [127:0] wr_grant_data;
  logic         wr_desc_valid;
  logic         wr_desc_ready;
  logic [127:0] wr_desc_data;
  logic         cr_valid;
  logic [7:0]   cr_peer;
  logic [31:0]  cr_limit;
  logic         ring_in_valid;
  logic [15:0]  ring_in_data;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;
  logic         ts_alarm;
  logic         scan_en;
  logic         scan_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  huesca_rdv dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .hq_hdr_valid   (hq_hdr_valid),
    .hq_hdr_ready   (hq_hdr_ready),
    .hq_hdr_data    (hq_hdr_data),
    .hq_desc_valid  (hq_desc_valid),
    .hq_desc_ready  (hq_desc_ready),
    .hq_desc_data   (hq_desc_data),
    .wr_grant_valid (wr_grant_valid),
    .wr_grant_ready (wr_grant_ready),
    .wr_grant_data  (wr_grant_data),
    .wr_desc_valid  (wr_desc_valid),
    .wr_desc_ready  (wr_desc_ready),
    .wr_desc_data   (wr_desc_data),
    .cr_valid       (cr_valid),
    .cr_peer        (cr_peer),
    .cr_limit       (cr_limit),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ts_alarm       (ts_alarm),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // RUN STATE
  string   test_name;
  int      errors;
  longint  cycle;
  longint  watchdog_cycles;

  // POSTS
  int        posts;
  bit [7:0]  post_peer[MAX_POSTS];
  bit [63:0] post_low[MAX_POSTS];
  longint    post_in[MAX_POSTS];    // edge of the hq_hdr transfer
  longint    post_out[MAX_POSTS];   // edge of the wr_desc transfer

  // HOST AND NETWORK CHANNELS
  bit [127:0] hdr_queue[$];
  bit [127:0] desc_queue[$];
  bit [127:0] grant_queue[$];
  credit_t    credit_queue[$];
  longint     grants_taken;
  longint     headers_taken;
  longint     hdr_ready_last;       // last edge with hq_hdr_ready at 1
  int         chain_post;           // post whose transfer launches chain_credits
  credit_t    chain_credits[$];

  // RING
  longint     ring_edge;
  longint     ring_next;            // first edge free for a flit
  bit [15:0]  ring_plan[longint];   // flit to be taken at an edge
  bit [15:0]  ring_seen[longint];   // response to the flit taken at an edge

  // SMALL FUNCTIONS
  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_ERRORS) begin
      $display("ERROR cycle %0d [%s] %s", cycle, test_name, message);
    end
    if (errors == MAX_ERRORS) begin
      $display("too many errors, run stopped");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // A rendezvous descriptor leaves with its grant's record in the low half.
  function automatic int add_post(bit [7:0] peer, bit [31:0] length, bit eager = 1'b1);
    bit [127:0] header;
    bit [127:0] desc;
    int         n;

    n = posts;
    posts++;
    header = {$urandom, $urandom, $urandom, $urandom};
    header[7:0] = peer;
    header[31:8] = 24'(n);
    header[63:32] = length;
    header[64] = eager;
    desc = {64'(n), $urandom, $urandom};
    post_peer[n] = peer;
    post_low[n] = eager ? desc[63:0] : {$urandom, $urandom};
    post_in[n] = -1;
    post_out[n] = -1;
    hdr_queue.push_back(header);
    desc_queue.push_back(desc);
    return n;
  endfunction

  // A header outside the bookkeeping, with tag FFFFFF and no descriptor.
  function automatic void add_bare_header(bit [7:0] peer, bit [31:0] length);
    bit [127:0] header;

    header = {$urandom, $urandom, $urandom, $urandom};
    header[7:0] = peer;
    header[31:8] = 24'hFF_FFFF;
    header[63:32] = length;
    header[64] = 1'b1;
    hdr_queue.push_back(header);
  endfunction

  function automatic void credit(bit [7:0] peer, bit [31:0] limit);
    credit_queue.push_back('{peer, limit});
  endfunction

  function automatic void send_grant(int n);
    grant_queue.push_back({post_low[n], 32'($urandom), 24'(n), post_peer[n]});
  endfunction

  // CLOCKS
  initial begin
    period_ns = 1.25;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The ring clock is offset so that no edge of it meets a clk edge.
  initial begin
    ring_period_ns = 5.0;
    ring_clk = 1'b0;
    #0.3;
    forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
  end

  // CORE SIDE
  always @(posedge clk) begin : core_side
    int n;

    cycle++;
    if (cycle > watchdog_cycles) begin
      $display("ERROR cycle %0d [%s] watchdog expired", cycle, test_name);
      $display("BENCH FAIL");
      $finish;
    end

    // transfers at this edge
    if (hq_hdr_ready === 1'b1) begin
      hdr_ready_last = cycle;
    end
    if (hq_hdr_valid === 1'b1 && hq_hdr_ready === 1'b1) begin
      headers_taken++;
      if (hq_hdr_data[31:8] != 24'hFF_FFFF) begin
        n = int'(hq_hdr_data[31:8]);
        post_in[n] = cycle;
        if (n == chain_post) begin
          foreach (chain_credits[i]) begin
            credit_queue.push_back(chain_credits[i]);
          end
          chain_credits.delete();
        end
      end
      void'(hdr_queue.pop_front());
    end
    if (hq_desc_valid === 1'b1 && hq_desc_ready === 1'b1) begin
      void'(desc_queue.pop_front());
    end
    if (wr_grant_valid === 1'b1 && wr_grant_ready === 1'b1) begin
      grants_taken++;
      void'(grant_queue.pop_front());
    end
    if (rst_n === 1'b1 && wr_desc_valid === 1'b1 && wr_desc_ready === 1'b1) begin
      n = int'(wr_desc_data[127:64]);
      if (n < 0 || n >= posts) begin
        fail($sformatf("descriptor %032h belongs to no post", wr_desc_data));
      end else if (post_out[n] >= 0) begin
        fail($sformatf("post %0d of peer %0d left twice", n, post_peer[n]));
      end else begin
        post_out[n] = cycle;
        if (wr_desc_data[63:0] !== post_low[n]) begin
          fail($sformatf("post %0d of peer %0d left with %016h, expected %016h", n, post_peer[n],
                         wr_desc_data[63:0], post_low[n]));
        end
      end
    end

    // offers for the next edge
    hq_hdr_valid <= hdr_queue.size() > 0;
    hq_hdr_data <= (hdr_queue.size() > 0) ? hdr_queue[0] : '0;
    hq_desc_valid <= desc_queue.size() > 0;
    hq_desc_data <= (desc_queue.size() > 0) ? desc_queue[0] : '0;
    wr_grant_valid <= grant_queue.size() > 0;
    wr_grant_data <= (grant_queue.size() > 0) ? grant_queue[0] : '0;
    if (credit_queue.size() > 0) begin
      cr_valid <= 1'b1;
      cr_peer <= credit_queue[0].peer;
      cr_limit <= credit_queue[0].limit;
      void'(credit_queue.pop_front());
    end else begin
      cr_valid <= 1'b0;
      cr_peer <= 8'($urandom);
      cr_limit <= $urandom;
    end
  end

  // RING SIDE
  // A flit driven after edge e is taken at edge e + 1, and its response is
  // seen at the edge after the one that takes it.
  always @(posedge ring_clk) begin : ring_side
    ring_edge++;
    if (ring_out_valid === 1'b1) begin
      ring_seen[ring_edge - 1] = ring_out_data;
    end
    if (ring_plan.exists(ring_edge + 1)) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= ring_plan[ring_edge + 1];
      ring_plan.delete(ring_edge + 1);
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data <= 16'($urandom);
    end
  end

  // WAITING
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_credits_sent();
    while (credit_queue.size() > 0 || chain_credits.size() > 0) begin
      @(negedge clk);
    end
    wait_cycles(2);
  endtask

  task automatic wait_headers_taken(string what);
    longint start;

    start = cycle;
    while (hdr_queue.size() > 0 || desc_queue.size() > 0) begin
      @(negedge clk);
      if (cycle - start > 2000) begin
        fail($sformatf("%s: %0d headers and %0d descriptors still offered after 2000 cycles", what,
                       hdr_queue.size(), desc_queue.size()));
        return;
      end
    end
  endtask

  // Waits for post n until limit cycles after start, and fails past it.
  task automatic wait_left(int n, longint start, int limit, string what);
    while (post_out[n] < 0 && cycle - start <= limit) begin
      @(negedge clk);
    end
    if (post_out[n] < 0) begin
      fail($sformatf("%s: post %0d of peer %0d did not leave within %0d cycles", what, n, post_peer[n], limit));
    end else if (post_out[n] - start > limit) begin
      fail($sformatf("%s: post %0d of peer %0d left after %0d cycles, bound %0d", what, n, post_peer[n],
                     post_out[n] - start, limit));
    end
  endtask

  task automatic expect_held(int n, string what);
    if (post_out[n] >= 0) begin
      fail($sformatf("%s: post %0d of peer %0d left without credit", what, n, post_peer[n]));
    end
  endtask

  task automatic wait_until(longint target);
    while (cycle < target) begin
      @(negedge clk);
    end
  endtask

  // A covered eager post of a peer with no parked post, alone in the unit.
  task automatic expect_eager(bit [7:0] peer, bit [31:0] length, string what);
    int n;

    n = add_post(peer, length);
    wait_headers_taken(what);
    wait_left(n, post_in[n], EAGER_IDLE, what);
  endtask

  // RING ACCESS
  task automatic ring_wait_edge(longint target);
    while (ring_edge < target) begin
      @(negedge clk);
    end
  endtask

  task automatic ring_message(bit [1:0] op, bit [7:0] addr, bit [15:0] data, output bit [15:0] value);
    longint first;

    first = (ring_next > ring_edge + 2) ? ring_next : ring_edge + 2;
    ring_plan[first] = {op, NODE_ID, addr};
    ring_plan[first + 1] = data;
    ring_next = first + 2;
    ring_wait_edge(first + 3);
    value = 16'hDEAD;
    if (!ring_seen.exists(first) || !ring_seen.exists(first + 1)) begin
      fail($sformatf("ring message to %02h got no answer", addr));
    end else begin
      if (ring_seen[first] !== {OP_RESPONSE, NODE_ID, addr}) begin
        fail($sformatf("ring message to %02h answered with command %04h", addr, ring_seen[first]));
      end
      value = ring_seen[first + 1];
    end
    ring_seen.delete(first);
    ring_seen.delete(first + 1);
  endtask

  task automatic ring_read(bit [7:0] addr, output bit [15:0] value);
    ring_message(OP_READ, addr, 16'($urandom), value);
  endtask

  task automatic ring_write(bit [7:0] addr, bit [15:0] value);
    bit [15:0] echo;

    ring_message(OP_WRITE, addr, value, echo);
  endtask

  task automatic ring_wait_for(bit [7:0] addr, bit [15:0] mask, bit [15:0] expected, string what);
    bit [15:0] value;

    for (int attempt = 0; attempt < 60; attempt++) begin
      ring_read(addr, value);
      if ((value & mask) === (expected & mask)) begin
        return;
      end
      wait_cycles(8);
    end
    fail($sformatf("%s: register %02h reads %04h, expected %04h under mask %04h", what, addr, value, expected, mask));
  endtask

  // Reads addr back to back, one data flit at each edge base + r for the
  // offsets r of the window that have the given parity.
  task automatic ring_plan_reads(bit [7:0] addr, longint base, int first, int last, int parity);
    for (int r = first; r <= last; r++) begin
      if (((r - parity) % 2) == 0) begin
        ring_plan[base + r - 1] = {OP_READ, NODE_ID, addr};
        ring_plan[base + r] = 16'($urandom);
      end
    end
    if (ring_next < base + last + 1) begin
      ring_next = base + last + 1;
    end
  endtask

  task automatic ring_collect(bit [7:0] addr, longint base, int first, int last, int parity,
                              ref bit [15:0] reads[int]);
    ring_wait_edge(base + last + 2);
    for (int r = first; r <= last; r++) begin
      if (((r - parity) % 2) == 0) begin
        if (!ring_seen.exists(base + r) || ring_seen[base + r - 1] !== {OP_RESPONSE, NODE_ID, addr}) begin
          fail($sformatf("read of %02h with its data flit at ring edge %0d got no proper answer", addr, r));
        end else begin
          reads[r] = ring_seen[base + r];
        end
      end
    end
    ring_seen.delete();
  endtask

  // Core run is set and the status crossing shows it.
  task automatic set_run();
    bit [15:0] status;

    ring_wait_for(REG_STATUS, STATUS_CORE_UP | STATUS_RESEND, STATUS_CORE_UP, "core up and configuration resent");
    ring_read(REG_STATUS, status);
    if (status & STATUS_RUN) begin
      fail($sformatf("STATUS reads %04h after a core reset, before run was written", status));
    end
    ring_write(REG_CONTROL, 16'h0001);
    ring_wait_for(REG_STATUS, STATUS_RUN, STATUS_RUN, "run reaches the core");
    wait_cycles(4);
  endtask

  task automatic power_on();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    wait_cycles(24);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    wait_cycles(4 * RING_FIRST_SEND + 4);
  endtask

  // BASE QUEUE RUN
  // A to D are parked on 10 bytes of credit with their heads in the waiting
  // table, E to H keep eager headers coming, and then the covering returns
  // of A to D and the bases of I to P arrive one an edge. Each round takes
  // fresh peers and starts the returns after another number of E to H's
  // headers.
  task automatic base_queue_round(int round, int lead);
    bit [7:0]  waiting[4];
    bit [7:0]  streaming[4];
    bit [7:0]  fresh[8];
    bit [31:0] base[8];
    bit [31:0] window[8];
    int        parked[4];
    int        stream[$];
    int        exact[8];
    int        over[8];
    longint    start;

    foreach (waiting[i]) begin
      waiting[i] = 8'(16 + 4 * round + i);
      streaming[i] = 8'(240 + i);
    end
    foreach (fresh[i]) begin
      fresh[i] = 8'(96 + 8 * round + i);
      base[i] = 32'h0100_0000 * (i + 1) + 32'(37 * round);
      window[i] = 32'(64 + 8 * i + round);
    end

    // A to D based on 10 bytes, each head parked and asking
    foreach (waiting[i]) begin
      credit(waiting[i], 32'd1000);
      credit(waiting[i], 32'd1010);
    end
    wait_credits_sent();
    foreach (waiting[i]) begin
      parked[i] = add_post(waiting[i], 32'd100);
    end
    wait_headers_taken("parked posts of A to D");
    wait_cycles(80);
    foreach (parked[i]) begin
      expect_held(parked[i], "100-byte post on 10 bytes of credit");
    end

    // E to H stream 40 headers, and the returns start after lead of them
    headers_taken = 0;
    for (int k = 0; k < 40; k++) begin
      stream.push_back(add_post(streaming[k % 4], 32'd10));
    end
    start = cycle;
    while (headers_taken < lead && cycle - start < 2000) begin
      @(negedge clk);
    end
    foreach (waiting[i]) begin
      credit(waiting[i], 32'd1110);
    end
    foreach (fresh[i]) begin
      credit(fresh[i], base[i]);
    end
    start = cycle;
    wait_credits_sent();
    foreach (parked[i]) begin
      wait_left(parked[i], start, COVER_BOUND, "parked post of A to D after its covering return");
    end
    wait_headers_taken("eager headers of E to H");
    foreach (stream[i]) begin
      wait_left(stream[i], post_in[stream[i]], COVER_BOUND, "eager post of E to H within its window");
    end

    // each of I to P gets its own window above its own base
    foreach (fresh[i]) begin
      credit(fresh[i], base[i] + window[i]);
    end
    wait_credits_sent();
    foreach (fresh[i]) begin
      exact[i] = add_post(fresh[i], window[i]);
    end
    wait_headers_taken("posts of I to P that spend the window");
    foreach (exact[i]) begin
      wait_left(exact[i], post_in[exact[i]], EAGER_BOUND,
                $sformatf("eager post of the whole window (%0d bytes) above the peer's own base", window[i]));
    end
    foreach (fresh[i]) begin
      over[i] = add_post(fresh[i], 32'd1);
    end
    wait_headers_taken("posts of I to P one byte beyond the window");
    wait_cycles(HELD_WATCH);
    foreach (over[i]) begin
      expect_held(over[i], "eager post one byte beyond the window");
    end
    foreach (fresh[i]) begin
      credit(fresh[i], base[i] + window[i] + 32'd1);
    end
    start = cycle;
    wait_credits_sent();
    foreach (over[i]) begin
      wait_left(over[i], start, COVER_BOUND, "parked post after the return of its last byte");
    end
    $display("round %0d: returns after %0d headers of E to H, done at cycle %0d", round, lead, cycle);
  endtask

  task automatic test_base_queue();
    set_run();
    for (int i = 0; i < 4; i++) begin
      credit(8'(240 + i), 32'h7000_0000);
      credit(8'(240 + i), 32'h7010_0000);
    end
    wait_credits_sent();
    for (int round = 0; round < 12 && errors == 0; round++) begin
      base_queue_round(round, 2 * round);
    end
  endtask

  // CREDIT CHAIN RUN
  // A to D each park a 100-byte head on 50 bytes of credit. E posts after
  // them and is covered, and the returns of A to D come only once E's
  // descriptor has left.
  task automatic test_credit_chain();
    bit [7:0] waiting[4];
    bit [7:0] chained;
    int       parked[4];
    int       post;
    longint   start;

    set_run();
    waiting = '{8'h21, 8'h46, 8'h8B, 8'hD4};
    chained = 8'h5E;
    foreach (waiting[i]) begin
      credit(waiting[i], 32'd0);
      credit(waiting[i], 32'd50);
    end
    wait_credits_sent();
    foreach (waiting[i]) begin
      parked[i] = add_post(waiting[i], 32'd100);
    end
    wait_headers_taken("parked posts of A to D");
    wait_cycles(100);
    foreach (parked[i]) begin
      expect_held(parked[i], "100-byte post on 50 bytes of credit");
    end

    // base and limit of E on the two edges after its header
    chain_credits.push_back('{chained, 32'd0});
    chain_credits.push_back('{chained, 32'd1000});
    post = add_post(chained, 32'd100);
    chain_post = post;
    wait_headers_taken("post of E");
    start = post_in[post];
    while (post_out[post] < 0 && cycle - start <= DEADLOCK_WATCH) begin
      @(negedge clk);
    end
    if (post_out[post] < 0) begin
      fail($sformatf("deadlock: E's descriptor (peer %0d, covered by base 0 and limit 1000) did not leave within %0d cycles of its header, behind the parked heads of A to D",
                     chained, DEADLOCK_WATCH));
      return;
    end else if (post_out[post] - start > COVER_BOUND) begin
      fail($sformatf("E's descriptor (peer %0d) left %0d cycles after its header, bound %0d", chained,
                     post_out[post] - start, COVER_BOUND));
    end else begin
      $display("E's descriptor left %0d cycles after its header", post_out[post] - start);
    end
    foreach (parked[i]) begin
      expect_held(parked[i], "100-byte post on 50 bytes of credit, after E left");
    end

    // A to D are freed by E
    foreach (waiting[i]) begin
      credit(waiting[i], 32'd150);
    end
    start = cycle;
    wait_credits_sent();
    foreach (parked[i]) begin
      wait_left(parked[i], start, COVER_BOUND, "parked post of A to D after its return of 150");
    end
  endtask

  // PARK FULL RUN
  // While A to H fill the park table, X's uncovered eager header must not
  // hold Y's rendezvous header, whose release frees X's credit and then A to H's.
  task automatic test_park_full();
    bit [7:0] waiting[8];
    bit [7:0] ninth;
    bit [7:0] rendezvous;
    int       parked[8];
    int       post;
    int       reply;
    longint   start;

    set_run();
    waiting = '{8'h6C, 8'h37, 8'h46, 8'h21, 8'h93, 8'hC8, 8'hF2, 8'hD4};
    ninth = 8'hB1;
    rendezvous = 8'h5E;
    foreach (waiting[i]) begin
      credit(waiting[i], 32'd0);
      credit(waiting[i], 32'd50);
    end
    credit(ninth, 32'd0);
    credit(ninth, 32'd50);
    wait_credits_sent();
    foreach (waiting[i]) begin
      parked[i] = add_post(waiting[i], 32'd100);
    end
    wait_headers_taken("parked posts of A to H");
    wait_cycles(300);
    foreach (parked[i]) begin
      expect_held(parked[i], "100-byte post on 50 bytes of credit");
    end

    // X, then Y on the next cycle
    post = add_post(ninth, 32'd100);
    reply = add_post(rendezvous, 32'd4096, 1'b0);
    start = cycle;
    while (post_in[reply] < 0 && cycle - start <= DEADLOCK_WATCH) begin
      @(negedge clk);
    end
    if (post_in[reply] < 0) begin
      fail($sformatf("Y's header (peer %0d) was not taken within %0d cycles: hq_hdr held behind the ninth peer's eager header (peer %0d, not covered), which stays at the decision stage while A to H fill the park table (hq_hdr_ready 0 since cycle %0d)",
                     rendezvous, DEADLOCK_WATCH, ninth, hdr_ready_last + 1));
      if (post_in[post] < 0) begin
        fail($sformatf("X's eager header (peer %0d) was not taken either", ninth));
      end
      return;
    end

    // Y granted and released
    send_grant(reply);
    start = post_in[reply];
    while (post_out[reply] < 0 && cycle - start <= DEADLOCK_WATCH) begin
      @(negedge clk);
    end
    if (post_out[reply] < 0) begin
      fail($sformatf("Y's header (peer %0d) was taken at cycle %0d, %0d after X's, but its post did not leave within %0d cycles: hq_hdr held behind the ninth peer's eager header (peer %0d, not covered), which stays at the decision stage while A to H fill the park table (hq_hdr_ready 0 since cycle %0d)",
                     rendezvous, post_in[reply], post_in[reply] - post_in[post], DEADLOCK_WATCH, ninth,
                     hdr_ready_last + 1));
      return;
    end
    $display("Y's descriptor left %0d cycles after its header", post_out[reply] - start);
    expect_held(post, "X's 100-byte post on 50 bytes of credit, after Y left");
    foreach (parked[i]) begin
      expect_held(parked[i], "100-byte post on 50 bytes of credit, after Y left");
    end

    // X is freed by Y
    credit(ninth, 32'd150);
    start = cycle;
    wait_credits_sent();
    wait_left(post, start, COVER_BOUND, "X's post after its return of 150");
    if (post_out[post] < 0) begin
      return;
    end
    foreach (parked[i]) begin
      expect_held(parked[i], "100-byte post on 50 bytes of credit, after X left");
    end

    // A to H are freed by X
    foreach (waiting[i]) begin
      credit(waiting[i], 32'd150);
    end
    start = cycle;
    wait_credits_sent();
    foreach (parked[i]) begin
      wait_left(parked[i], start, COVER_BOUND, "parked post of A to H after its return of 150");
    end
  endtask

  // CREDIT STARVE RUN
  // A peer whose parked head is never covered gets a return every other
  // cycle, and another peer's parked head is covered by one return. The
  // covered head must leave in the bound, however often the first peer's
  // returns come.
  task automatic test_credit_starve();
    bit [7:0] starved;
    bit [7:0] covered;
    int       post_starved;
    int       post_covered;
    longint   start;
    longint   sent;

    set_run();
    starved = 8'h30;
    covered = 8'h31;
    credit(starved, 32'd0);
    credit(starved, 32'd50);
    credit(covered, 32'd0);
    credit(covered, 32'd50);
    wait_credits_sent();
    post_starved = add_post(starved, 32'd100000);
    post_covered = add_post(covered, 32'd100);
    wait_headers_taken("parked posts");
    wait_cycles(200);
    expect_held(post_starved, "100,000-byte post on 50 bytes of credit");
    expect_held(post_covered, "100-byte post on 50 bytes of credit");

    // returns of the starved peer every other cycle
    start = cycle;
    sent = -1;
    for (int k = 0; cycle - start < 1000; k++) begin
      if (k % 2 == 0) begin
        credit(starved, 32'd50 + 32'(k));
      end
      if (k == 200) begin
        credit(covered, 32'd150);
        sent = cycle;
      end
      @(negedge clk);
    end
    if (post_out[post_covered] < 0) begin
      fail($sformatf("covered parked post of peer %0d did not leave within %0d cycles of its return, while peer %0d got a return every other cycle",
                     covered, cycle - sent, starved));
    end else if (post_out[post_covered] - sent > COVER_BOUND) begin
      fail($sformatf("covered parked post of peer %0d left %0d cycles after its return, bound %0d",
                     covered, post_out[post_covered] - sent, COVER_BOUND));
    end else begin
      $display("covered parked post left %0d cycles after its return", post_out[post_covered] - sent);
    end
    expect_held(post_starved, "100,000-byte post on returns that never cover it");

    credit(starved, 32'd200000);
    start = cycle;
    wait_credits_sent();
    wait_left(post_starved, start, COVER_BOUND, "parked post after its covering return");
  endtask

  // PARK ORDER RUN
  // Two 100-byte posts park 1 byte short of the first, and a return covers
  // exactly both. A third post, sent lead cycles after the first has left,
  // is decided while the second waits for its charge, so it must park
  // behind the second and wait for the next return. Once nothing is parked,
  // covered eager posts must leave at once. The second round of a peer
  // starts from the park state that the first left.
  task automatic park_order_round(bit [7:0] peer, bit [31:0] consumed, int lead);
    int     first;
    int     second;
    int     third;
    longint start;

    credit(peer, consumed + 32'd99);
    wait_credits_sent();
    first = add_post(peer, 32'd100);
    second = add_post(peer, 32'd100);
    wait_headers_taken("two parked posts");
    wait_cycles(REFUSAL_WAIT);
    expect_held(first, "first post, 1 byte short of its credit");
    expect_held(second, "second post, behind the first");

    // return of exactly both, third after the first has left
    credit(peer, consumed + 32'd200);
    start = cycle + 2;
    wait_left(first, start, COVER_BOUND, "first post after the return of both");
    if (post_out[first] < 0) begin
      return;
    end
    wait_cycles(lead);
    third = add_post(peer, 32'd100);
    wait_left(second, start, COVER_BOUND,
              $sformatf("second post after the return of both, with a third posted %0d cycles after the first left", lead));
    wait_headers_taken("third post");
    wait_until(post_out[second] + SETTLE_WAIT);
    wait_until(post_in[third] + SETTLE_WAIT);
    expect_held(third, $sformatf("third post, taken %0d cycles after the first left, on a limit spent by the first two",
                                 post_in[third] - post_out[first]));
    if (post_out[second] < 0 || post_out[third] >= 0) begin
      return;
    end

    credit(peer, consumed + 32'd300);
    start = cycle + 2;
    wait_left(third, start, COVER_BOUND, "third post after the return of its 100 bytes");

    // nothing parked
    credit(peer, consumed + 32'd500);
    wait_credits_sent();
    for (int i = 0; i < 2; i++) begin
      expect_eager(peer, 32'd100, $sformatf("covered eager post %0d after the parked posts of its peer left", i));
    end
  endtask

  task automatic test_park_order();
    bit [7:0]  peer;
    bit [31:0] base;

    set_run();
    for (int i = 0; i < 256 && errors == 0; i++) begin
      peer = 8'(37 * i + 11);
      base = 32'hFFFF_FF40 + 32'h2B00_0D01 * i;
      credit(peer, base);
      for (int round = 0; round < 2 && errors == 0; round++) begin
        park_order_round(peer, base + 32'(500 * round), (2 * i + round) % 12);
      end
    end
  endtask

  // PARK SAME CYCLE RUN
  // Each step parks one 100-byte post of a fresh peer 1 byte short of its
  // credit, returns the bytes of that post, or of two posts, at edge t and
  // takes a second 100-byte header at t + k. Over k from 0 to 40 the second
  // header is decided on both sides of the first post's charge. Afterwards
  // a covered eager post of each peer must leave at once.
  task automatic test_park_same_cycle();
    localparam int STEPS = 82;
    bit [7:0]  peer[STEPS];
    bit [31:0] base[STEPS];
    int        first[STEPS];
    int        second[STEPS];
    bit        covered;
    int        offset;
    string     variant;
    longint    start;

    set_run();
    for (int s = 0; s < STEPS; s++) begin
      peer[s] = 8'(s + 16);
      base[s] = 32'h0300_0000 * s + 32'(7 * s);
      credit(peer[s], base[s]);
      credit(peer[s], base[s] + 32'd99);
    end
    wait_credits_sent();
    for (int s = 0; s < STEPS; s++) begin
      first[s] = add_post(peer[s], 32'd100);
    end
    wait_headers_taken("parked posts");
    wait_cycles(HELD_WATCH);
    for (int s = 0; s < STEPS; s++) begin
      expect_held(first[s], "post 1 byte short of its credit");
    end

    // offsets 0 to 40, second post covered at odd steps
    for (int s = 0; s < STEPS && errors == 0; s++) begin
      offset = s / 2;
      covered = s % 2;
      credit(peer[s], base[s] + (covered ? 32'd200 : 32'd100));
      start = cycle + 2;
      wait_cycles(offset);
      second[s] = add_post(peer[s], 32'd100);
      wait_left(first[s], start, COVER_BOUND, $sformatf("parked post after its return, second header %0d cycles later", offset));
      wait_headers_taken("second post");
      if (covered && post_in[second[s]] > post_out[first[s]]) begin
        wait_left(second[s], post_in[second[s]], EAGER_IDLE,
                  $sformatf("covered eager post taken %0d cycles after the parked post of its peer left",
                            post_in[second[s]] - post_out[first[s]]));
      end else if (covered) begin
        wait_left(second[s], start, COVER_BOUND, $sformatf("covered post %0d cycles after the return, behind a parked post", offset));
      end else begin
        wait_until(post_in[second[s]] + SETTLE_WAIT);
      end
      if (post_out[second[s]] >= 0 && post_out[second[s]] < post_out[first[s]]) begin
        fail($sformatf("post %0d of peer %0d left before post %0d, parked ahead of it", second[s], peer[s], first[s]));
      end
    end
    if (errors > 0) begin
      return;
    end
    wait_cycles(HELD_WATCH);
    for (int s = 0; s < STEPS; s += 2) begin
      expect_held(second[s], $sformatf("post taken %0d cycles after the return of the parked post ahead of it", s / 2));
    end

    // room for the uncovered posts and one more each
    for (int s = 0; s < STEPS; s++) begin
      credit(peer[s], base[s] + 32'd300);
    end
    start = cycle + 2;
    wait_credits_sent();
    for (int s = 0; s < STEPS; s += 2) begin
      wait_left(second[s], start, COVER_BOUND, "post after the return of its 100 bytes");
    end
    for (int s = 0; s < STEPS; s++) begin
      variant = (s % 2) ? "covered" : "not covered";
      expect_eager(peer[s], 32'd100, $sformatf("covered eager post after the parked posts of its peer left, second header %0d cycles after the return (%s)",
                                               s / 2, variant));
    end
  endtask

  // RE-BASE DECISION RUN
  // Peer p's eager header waits ahead of its decision while software writes
  // REBASE with p. Four peers of p's partition with 58 rendezvous headers
  // each get the grants of their newest headers, so the four walks keep the
  // partition's header queue full of a fifth peer's headers, and p's header
  // waits for a request credit at the decision stage or in the skid
  // register. It was taken before the write, so its post must leave against
  // p's credit of before the re-base, or passed, before p's new base is
  // sent. In the third place the header is still offered at the port when
  // the write is made, so it is taken after it, and the re-base must
  // complete and the post leave once p's new base and limit follow.
  function automatic bit [1:0] partition_of(bit [7:0] peer);
    return peer[1:0] ^ peer[3:2] ^ peer[5:4] ^ peer[7:6];
  endfunction

  task automatic rebase_decision_round(int round, int place, int delay, bit covered, ref int reached);
    bit [7:0]  peers[$];
    bit [7:0]  busy[4];
    bit [7:0]  fifth;
    bit [7:0]  peer;
    bit [1:0]  part;
    bit [31:0] base;
    bit [31:0] length;
    int        lists[4][$];
    int        queued[$];
    int        post;
    longint    grants_before;
    longint    start;
    bit        taken;
    string     where;
    string     start_name;
    string     cover_name;
    string     what;

    // peers of one partition: four in bank 0, the fifth and a fresh p in
    // bank 1 (bit 0 of the local peer number)
    part = 2'(round);
    for (int candidate = 0; candidate < 256; candidate++) begin
      if (partition_of(8'(candidate)) == part && candidate[2] == 1'b0) begin
        peers.push_back(8'(candidate));
      end
    end
    for (int candidate = 0; candidate < 256; candidate++) begin
      if (partition_of(8'(candidate)) == part && candidate[2] == 1'b1) begin
        peers.push_back(8'(candidate));
      end
    end
    foreach (busy[i]) begin
      busy[i] = peers[i];
    end
    fifth = peers[32];
    peer = peers[33 + round / 4];
    case (place)
      0: where = "at the decision stage";
      1: where = "in the skid register";
      default: where = "offered at the port";
    endcase
    start_name = (place == 2) ? "the transfer of the header before it" : "its transfer";
    cover_name = covered ? "covered" : "not covered";
    what = $sformatf("round %0d, p = peer %0d %s, REBASE %0d cycles after %s, %s", round, peer, where, delay,
                     start_name, cover_name);

    // p based with ample credit, nothing parked
    base = 32'h0700_0000 * (round + 1) + 32'(13 * round);
    credit(peer, base);
    credit(peer, base + 32'd100000);
    wait_credits_sent();

    // 232 rendezvous headers in four lists of one bank
    for (int k = 0; k < 58; k++) begin
      foreach (busy[i]) begin
        lists[i].push_back(add_post(busy[i], 32'd4096, 1'b0));
      end
    end
    wait_headers_taken("rendezvous headers of four peers");
    wait_cycles(60);

    // grants of the newest headers start four walks
    grants_before = grants_taken;
    foreach (busy[i]) begin
      send_grant(lists[i][$]);
    end
    while (grants_taken < grants_before + 4) begin
      @(negedge clk);
    end

    // the fifth peer fills the header queue, and p's header waits behind it
    for (int k = 0; k < 8 + place; k++) begin
      queued.push_back(add_post(fifth, 32'd4096, 1'b0));
    end
    length = covered ? 32'd100 : 32'd200000;
    post = add_post(peer, length);
    if (place == 0) begin
      queued.push_back(add_post(fifth, 32'd4096, 1'b0));
    end
    start = -1;
    while (start < 0) begin
      @(negedge clk);
      if (place == 2) begin
        start = post_in[queued[$]];
      end else begin
        start = post_in[post];
      end
    end

    // software re-bases p while the header still waits
    wait_until(start + delay);
    taken = post_in[post] >= 0;
    ring_write(REG_REBASE, {8'd0, peer});
    if (post_out[post] < 0) begin
      reached++;
    end
    ring_wait_for(REG_STATUS, STATUS_REBASE, 16'h0000, {what, ": STATUS[4] after the REBASE write"});

    // a header taken before the write leaves before any new base
    if (taken) begin
      wait_left(post, start, DEADLOCK_WATCH, {what, ": eager post taken before the REBASE write, without p's new base"});
    end else begin
      $display("%s: header taken %0d cycles after the start of the write, post %s before p's new base", what,
               post_in[post] - start - delay, (post_out[post] >= 0) ? "left" : "not left");
    end
    if (post_out[post] < 0) begin
      credit(peer, base + 32'h0100_0000);
      credit(peer, base + 32'h0100_0000 + 32'd300000);
      wait_left(post, cycle, COVER_BOUND, {what, ": eager post after p's new base and limit"});
    end else begin
      $display("%s: post left %0d cycles later", what, post_out[post] - start);
      credit(peer, base + 32'h0100_0000);
      credit(peer, base + 32'h0100_0000 + 32'd100000);
    end

    // the rest of the round's posts
    foreach (lists[i]) begin
      for (int k = 0; k < lists[i].size() - 1; k++) begin
        send_grant(lists[i][k]);
      end
    end
    foreach (queued[k]) begin
      send_grant(queued[k]);
    end
    start = cycle;
    foreach (lists[i]) begin
      foreach (lists[i][k]) begin
        wait_left(lists[i][k], start, DEADLOCK_WATCH, {what, ": rendezvous post of a busy peer"});
      end
    end
    foreach (queued[k]) begin
      wait_left(queued[k], start, DEADLOCK_WATCH, {what, ": rendezvous post of the fifth peer"});
    end
    wait_credits_sent();
  endtask

  task automatic test_rebase_decision();
    int delays[4] = '{0, 6, 12, 24};
    int round;
    int reached;

    set_run();
    round = 0;
    reached = 0;
    for (int place = 0; place < 3; place++) begin
      foreach (delays[d]) begin
        for (int covered = 1; covered >= 0; covered--) begin
          rebase_decision_round(round, place, delays[d], 1'(covered), reached);
          round++;
        end
      end
    end
    $display("%0d of %0d re-bases written while p's header waited", reached, round);
    if (reached == 0) begin
      fail("no REBASE write reached the core while p's eager header waited");
    end
  endtask

  // RE-BASE AT THE CAP RUN
  // Every peer of one partition is based with no headroom and gets five
  // eager posts of 100 bytes, one peer after the other, so all are parked
  // and the partition stops at the post cap with an eager header of peer p
  // offered at the port. Only the re-base, which passes p's parked posts,
  // can free the cap, so it must be applied while that header waits.
  task automatic test_rebase_cap();
    bit [7:0]  peers[$];
    bit [7:0]  peer;
    bit [15:0] status;
    longint    last_taken;
    longint    seen;
    longint    start;
    bit        done;

    set_run();
    for (int candidate = 0; candidate < 256; candidate++) begin
      if (partition_of(8'(candidate)) == 2'd0) begin
        peers.push_back(8'(candidate));
      end
    end
    foreach (peers[i]) begin
      credit(peers[i], 32'h1000_0000 + 32'h0001_0000 * i);
    end
    wait_credits_sent();
    for (int k = 0; k < 5; k++) begin
      foreach (peers[i]) begin
        void'(add_post(peers[i], 32'd100));
      end
    end

    // the port stops at the cap
    seen = headers_taken;
    last_taken = cycle;
    while (cycle - last_taken < 400) begin
      @(negedge clk);
      if (headers_taken != seen) begin
        seen = headers_taken;
        last_taken = cycle;
      end
    end
    peer = hdr_queue[0][7:0];
    $display("%0d headers taken, %0d offered, the next an eager header of peer %0d", headers_taken,
             hdr_queue.size(), peer);

    // re-base of p, then STATUS[4] must fall
    ring_write(REG_REBASE, {8'd0, peer});
    start = cycle;
    done = 1'b0;
    while (!done && cycle - start < 6000) begin
      ring_read(REG_STATUS, status);
      done = (status & STATUS_REBASE) == 16'h0000;
    end
    if (!done) begin
      fail($sformatf("STATUS[4] still reads 1 6000 cycles after REBASE of peer %0d, written with the partition at its cap and an eager header of the peer offered",
                     peer));
    end else begin
      $display("STATUS[4] read 0 %0d cycles after the REBASE write", cycle - start);
    end

    // every post covered
    foreach (peers[i]) begin
      credit(peers[i], 32'h1000_0000 + 32'h0001_0000 * i + 32'd100000);
    end
    credit(peer, 32'h2000_0000);
    credit(peer, 32'h2000_0000 + 32'd100000);
    wait_credits_sent();
    wait_headers_taken("headers behind the cap");
    start = cycle;
    for (int n = 0; n < posts; n++) begin
      wait_left(n, start, DEADLOCK_WATCH, "post after the covering returns");
    end
  endtask

  // RE-BASE WITH RUN AT 0 RUN
  // Before run is set, an eager header of p is offered and software re-bases
  // p. The re-base must be applied without waiting for run, and once run is
  // set the header is taken after it, so its post waits for p's base.
  task automatic test_rebase_run_off();
    bit [7:0]  peer;
    bit [15:0] status;
    int        post;
    longint    start;
    bit        done;

    peer = 8'h2A;
    ring_wait_for(REG_STATUS, STATUS_CORE_UP | STATUS_RESEND, STATUS_CORE_UP, "core up and configuration resent");
    post = add_post(peer, 32'd100);
    wait_cycles(20);
    ring_write(REG_REBASE, {8'd0, peer});
    start = cycle;
    done = 1'b0;
    while (!done && cycle - start < 3000) begin
      ring_read(REG_STATUS, status);
      done = (status & STATUS_REBASE) == 16'h0000;
    end
    if (!done) begin
      fail($sformatf("STATUS[4] still reads 1 3000 cycles after REBASE of peer %0d, written with run at 0", peer));
    end

    // run set, the header taken after the re-base
    ring_write(REG_CONTROL, 16'h0001);
    ring_wait_for(REG_STATUS, STATUS_RUN, STATUS_RUN, "run reaches the core");
    wait_headers_taken("eager header offered before run");
    wait_cycles(HELD_WATCH);
    expect_held(post, "eager post of a peer without a base, taken after its re-base");
    credit(peer, 32'h3000_0000);
    credit(peer, 32'h3000_0000 + 32'd1000);
    start = cycle;
    wait_credits_sent();
    wait_left(post, start, COVER_BOUND, "eager post after the peer's base and limit");
  endtask

  // QUEUED RE-BASE RUN
  // A REBASE write that the ring node cannot send at once waits there, and
  // the core must still apply it. Each round parks one eager post of 100
  // bytes for each of its peers on 10 bytes of headroom, so that only a
  // re-base can pass it, and makes the write of its last peer while the
  // ring node holds that re-base back:
  // - round 0 writes REBASE twice, one message after the other, so the
  //   second waits while the core applies the first;
  // - round 1 writes REBASE in the message after an EAGER_THRESHOLD write,
  //   so the re-base waits for the configuration transfer that has started;
  // - round 2 writes REBASE once STATUS[1] reads 1 after a ring reset, and
  //   the ring node sends no re-base until the status crossing has shown,
  //   twice since that reset, that the core holds none.
  // Every parked post must leave without credit within REBASE_BOUND of its
  // peer's write. A later eager post of each peer must wait for the peer's
  // new base, and leave once its base and limit follow. A re-base that waits
  // in the ring node waits for one transfer of the configuration crossing
  // or one re-base in the core, each ended by a status word, and the status
  // crossing shows a change at most 13 ring_clk cycles (52 clk cycles) late.
  // With its own transfer, the pass and the head's retry, about 150 cycles
  // are expected, and four times that is allowed.
  localparam int REBASE_BOUND = 600;

  task automatic rebase_queued_round(int round);
    bit [7:0]  peers[$];
    bit [31:0] base[$];
    int        parked[$];
    int        later[$];
    longint    written[$];
    bit [15:0] status;
    longint    start;
    string     what;

    case (round)
      0: what = "round 0, second of two REBASE writes back to back";
      1: what = "round 1, REBASE write right behind an EAGER_THRESHOLD write";
      default: what = "round 2, REBASE write right after a ring reset";
    endcase
    if (round == 0) begin
      peers.push_back(8'h51);
      peers.push_back(8'h62);
    end else begin
      peers.push_back(8'(8'h73 + 8'(17 * round)));
    end

    // one parked post of each peer, its head refused
    foreach (peers[i]) begin
      base.push_back(32'h4000_0000 * (round + 1) + 32'h0010_0000 * i);
      credit(peers[i], base[i]);
      credit(peers[i], base[i] + 32'd10);
    end
    wait_credits_sent();
    foreach (peers[i]) begin
      parked.push_back(add_post(peers[i], 32'd100));
    end
    wait_headers_taken({what, ": parked posts"});
    wait_cycles(REFUSAL_WAIT);
    foreach (parked[i]) begin
      expect_held(parked[i], {what, ": 100-byte post on 10 bytes of headroom"});
    end
    ring_wait_for(REG_STATUS, STATUS_REBASE | STATUS_RESEND, 16'h0000, {what, ": ring node idle"});

    // the writes
    case (round)
      1: begin
        ring_write(REG_THRESHOLD, 16'h0800);
      end
      2: begin
        ring_wait_edge(ring_next + 2);
        @(posedge ring_clk);
        #1.0;
        ring_rst_n = 1'b0;
        #(4 * ring_period_ns);
        ring_rst_n = 1'b1;
        ring_next = ring_edge + RING_FIRST_SEND + 1;
        ring_wait_for(REG_STATUS, STATUS_CORE_UP, STATUS_CORE_UP, {what, ": STATUS[1] after the ring reset"});
      end
      default: begin
      end
    endcase
    foreach (peers[i]) begin
      written.push_back(cycle);
      ring_write(REG_REBASE, {8'd0, peers[i]});
    end
    ring_wait_for(REG_STATUS, STATUS_REBASE, 16'h0000, {what, ": STATUS[4] after the REBASE writes"});

    // the parked posts passed
    foreach (parked[i]) begin
      wait_left(parked[i], written[i], REBASE_BOUND,
                $sformatf("%s: parked post of peer %0d, passed by its re-base", what, peers[i]));
      if (post_out[parked[i]] >= 0) begin
        $display("%s: parked post of peer %0d left %0d cycles after its REBASE write", what, peers[i],
                 post_out[parked[i]] - written[i]);
      end
    end

    // later posts wait for the new base
    foreach (peers[i]) begin
      later.push_back(add_post(peers[i], 32'd100));
    end
    wait_headers_taken({what, ": eager posts after the re-base"});
    wait_cycles(HELD_WATCH);
    foreach (later[i]) begin
      expect_held(later[i], $sformatf("%s: eager post of peer %0d after its re-base, before its new base", what,
                                      peers[i]));
    end
    foreach (peers[i]) begin
      credit(peers[i], base[i] + 32'h0800_0000);
      credit(peers[i], base[i] + 32'h0800_0000 + 32'd1000);
    end
    start = cycle;
    wait_credits_sent();
    foreach (later[i]) begin
      wait_left(later[i], start, COVER_BOUND, {what, ": eager post after its peer's new base and limit"});
    end
  endtask

  task automatic test_rebase_queued();
    set_run();
    for (int round = 0; round < 3; round++) begin
      rebase_queued_round(round);
    end
  endtask

  // HELD REQUEST RUN
  // Seven new peers post eager headers of 300, 500 and 1 bytes before their
  // first returns, so all three are parked and the heads' first requests are
  // refused. Their bases and limits of 800 bytes then send retries, and the
  // new requests are charged while 28 other new peers send their first
  // returns one a cycle. The charges hold the consumed write port, so the
  // base queue fills while requests are decided and read. Each round moves
  // the first returns by four cycles against the charges. The last post of
  // each peer is not covered until the end of the run.
  task automatic held_request_round(int round, ref int charged[$], ref int waiting[$], ref bit [7:0] parked_peers[$],
                                    ref bit [31:0] parked_base[$]);
    bit [7:0]  peer;
    bit [31:0] base;

    // parked posts of seven new peers, heads refused
    for (int i = 0; i < 7; i++) begin
      peer = 8'(35 * round + i);
      parked_peers.push_back(peer);
      charged.push_back(add_post(peer, 32'd300));
      charged.push_back(add_post(peer, 32'd500));
      waiting.push_back(add_post(peer, 32'd1));
    end
    wait_headers_taken("parked posts of seven new peers");
    wait_cycles(REFUSAL_WAIT + 20);

    // their bases and limits, then the first returns of seven others
    for (int i = 0; i < 7; i++) begin
      peer = parked_peers[parked_peers.size() - 7 + i];
      base = 32'h0500_0000 * (round + 1) + 32'h0001_0000 * i;
      credit(peer, base);
      credit(peer, base + 32'd800);
      parked_base.push_back(base + 32'd800);
    end
    wait_credits_sent();
    wait_cycles(4 * round);
    for (int i = 0; i < 28; i++) begin
      credit(8'(35 * round + 7 + i), 32'h0A00_0000 + 32'h0001_0000 * i);
    end
    wait_credits_sent();
    wait_cycles(200);
  endtask

  task automatic test_held_request();
    int        charged[$];
    int        waiting[$];
    bit [7:0]  parked_peers[$];
    bit [31:0] parked_base[$];
    longint    start;

    set_run();
    for (int round = 0; round < 7; round++) begin
      held_request_round(round, charged, waiting, parked_peers, parked_base);
    end
    start = cycle;
    foreach (charged[k]) begin
      wait_left(charged[k], start, DEADLOCK_WATCH, "parked post covered by its peer's first limit");
    end
    foreach (waiting[k]) begin
      expect_held(waiting[k], "1-byte post beyond its peer's first limit");
    end

    // every peer's last post covered
    foreach (parked_peers[i]) begin
      credit(parked_peers[i], parked_base[i] + 32'd1);
    end
    start = cycle;
    wait_credits_sent();
    foreach (waiting[k]) begin
      wait_left(waiting[k], start, DEADLOCK_WATCH, "last post of a peer after its covering return");
    end
  endtask

  // STATUS RESET RUN
  // The run, the counters and CONTROL[0] read 0 whenever STATUS[1] reads 0.
  // One read cannot show STATUS and another register in the same ring
  // cycle, so each reset is repeated at the same phase: two passes read
  // STATUS at both parities to find the ring edges at which STATUS[1] reads
  // 0, and each further pass reads one other register at those edges.

  // Run set, three grants discarded and one eager header over the threshold.
  task automatic raise_counters();
    longint target;

    ring_wait_for(REG_STATUS, STATUS_CORE_UP | STATUS_RESEND, STATUS_CORE_UP, "core up and configuration resent");
    target = grants_taken + 3;
    repeat (3) begin
      grant_queue.push_back({$urandom, $urandom, $urandom, $urandom});
    end
    while (grants_taken < target) begin
      @(negedge clk);
    end
    set_run();
    add_bare_header(8'h3C, 32'h0000_0900);
    wait_headers_taken("header over the threshold");
    ring_wait_for(REG_DISCARDED, 16'hFFFF, 16'd3, "grants discarded before run");
    ring_wait_for(REG_OVER, 16'hFFFF, 16'd1, "eager header over the threshold");
  endtask

  // One reset of one kind at one phase, with reads of addr at one parity.
  task automatic reset_pass(bit core, int length, real offset, bit [7:0] addr, int parity, ref bit [15:0] reads[int]);
    longint base;
    int     first;
    int     last;

    ring_wait_edge(ring_next + 2);
    base = ring_edge + 12;
    if (core) begin
      first = WINDOW_FIRST;
      last = WINDOW_LAST;
      ring_plan_reads(addr, base, first, last, parity);
    end else begin
      first = length + RING_FIRST_SEND + 1;
      last = length + RING_WINDOW_LAST;
      ring_plan_reads(addr, base, first, last, parity);
    end

    // the pin falls offset after edge base
    while (ring_edge < base) begin
      @(posedge ring_clk);
      #0.001;
    end
    #(offset - 0.001);
    if (core) begin
      rst_n = 1'b0;
      #(length * period_ns);
      rst_n = 1'b1;
    end else begin
      ring_rst_n = 1'b0;
      #(length * ring_period_ns);
      ring_rst_n = 1'b1;
    end
    hdr_queue.delete();
    desc_queue.delete();
    grant_queue.delete();
    credit_queue.delete();
    ring_collect(addr, base, first, last, parity, reads);
  endtask

  // STATUS of both passes by ring edge, checked on its own.
  task automatic status_timeline(bit core, int length, real offset, string what, ref bit [15:0] status[int]);
    bit [15:0] reads[int];
    bit [15:0] mask;
    int        falls;

    // STATUS[3] may be 1 after a ring reset until the resend, and is then
    // left out.
    mask = core ? 16'hFFFD : 16'hFFF5;
    for (int parity = 0; parity < 2; parity++) begin
      reads.delete();
      reset_pass(core, length, offset, REG_STATUS, parity, reads);
      foreach (reads[r]) begin
        status[r] = reads[r];
        if (!reads[r][1] && (reads[r] & mask) != 0) begin
          fail($sformatf("%s: STATUS reads %04h at ring edge %0d, with STATUS[1] at 0", what, reads[r], r));
        end
      end
      if (core) begin
        raise_counters();
      end else begin
        ring_wait_for(REG_STATUS, 16'hFFFF, STATUS_CORE_UP | STATUS_RUN, "STATUS after the ring reset");
      end
    end

    // one stretch of STATUS[1] at 0, and no run after it
    falls = 0;
    for (int r = WINDOW_FIRST; r <= RING_WINDOW_LAST + 16; r++) begin
      if (!status.exists(r)) begin
        continue;
      end
      if (status.exists(r - 1) && status[r - 1][1] && !status[r][1]) begin
        falls++;
      end
      if (core && falls > 0 && status[r][1] && (status[r] & 16'h0011) != 0) begin
        fail($sformatf("%s: STATUS reads %04h at ring edge %0d, after the core reset and before run was set",
                       what, status[r], r));
      end
    end
    if (core && falls != 1) begin
      fail($sformatf("%s: STATUS[1] fell %0d times across the reset, expected once", what, falls));
    end
  endtask

  task automatic register_passes(bit core, int length, real offset, string what, bit [15:0] status[int]);
    bit [7:0]  addrs[3];
    bit [15:0] masks[3];
    bit [15:0] reads[int];
    int        first_low;

    addrs = '{REG_CONTROL, REG_DISCARDED, REG_OVER};
    masks = '{16'h0001, 16'hFFFF, 16'hFFFF};
    first_low = 1000;
    foreach (status[r]) begin
      if (!status[r][1] && r < first_low) begin
        first_low = r;
      end
    end
    foreach (addrs[a]) begin
      for (int parity = 0; parity < 2; parity++) begin
        // a core reset is read once, at the parity of the first edge with STATUS[1] at 0
        if (core && (first_low == 1000 || ((first_low - parity) % 2) != 0)) begin
          continue;
        end
        reads.delete();
        reset_pass(core, length, offset, addrs[a], parity, reads);
        foreach (reads[r]) begin
          if ((core && r >= first_low || !core && status.exists(r) && !status[r][1]) &&
              (reads[r] & masks[a]) != 0) begin
            fail($sformatf("%s: register %02h reads %04h at ring edge %0d, where STATUS[1] reads 0 from edge %0d",
                           what, addrs[a], reads[r], r, first_low));
          end
        end
        if (core) begin
          raise_counters();
        end else begin
          ring_wait_for(REG_STATUS, 16'hFFFF, STATUS_CORE_UP | STATUS_RUN, "STATUS after the ring reset");
        end
      end
    end
  endtask

  task automatic test_status_reset();
    real       offsets[8];
    bit [15:0] status[int];
    string     what;
    bit [15:0] value;

    // Pin edges between each pair of clk edges, twice a ring period.
    offsets = '{0.2, 0.9, 1.45, 2.1, 2.7, 3.35, 3.9, 4.6};
    raise_counters();

    // core resets
    for (int length = CORE_RESET_FIRST; length <= CORE_RESET_LAST; length++) begin
      what = $sformatf("core reset of %0d cycles at %0.2f ns", length, offsets[length % 8]);
      status.delete();
      status_timeline(1, length, offsets[length % 8], what, status);
      register_passes(1, length, offsets[length % 8], what, status);
    end

    // ring resets, with run and the counters kept by the core
    for (int phase = 0; phase < 8; phase++) begin
      what = $sformatf("ring reset of %0d ring cycles at %0.2f ns", 4 + phase % 3, offsets[phase]);
      status.delete();
      status_timeline(0, 4 + phase % 3, offsets[phase], what, status);
      register_passes(0, 4 + phase % 3, offsets[phase], what, status);
      ring_read(REG_CONTROL, value);
      if (value !== 16'h0001) begin
        fail($sformatf("%s: CONTROL reads %04h afterwards, expected run alone", what, value));
      end
      ring_wait_for(REG_DISCARDED, 16'hFFFF, 16'd3, {what, ": grants discarded, kept by the core"});
      ring_wait_for(REG_OVER, 16'hFFFF, 16'd1, {what, ": header over the threshold, kept by the core"});
    end
  endtask

  // MAIN
  initial begin : main
    errors = 0;
    cycle = 0;
    posts = 0;
    headers_taken = 0;
    hdr_ready_last = -1;
    grants_taken = 0;
    chain_post = -1;
    ring_edge = 0;
    ring_next = 0;

    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    hq_hdr_valid = 1'b0;
    hq_hdr_data = '0;
    hq_desc_valid = 1'b0;
    hq_desc_data = '0;
    wr_grant_valid = 1'b0;
    wr_grant_data = '0;
    wr_desc_ready = 1'b1;
    cr_valid = 1'b0;
    cr_peer = '0;
    cr_limit = '0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    thermal_sensor_env::code_value = 12'h100;
    thermal_sensor_env::period_cycles = 16;

    test_name = "base_queue";
    void'($value$plusargs("test=%s", test_name));
    case (test_name)
      "status_reset": watchdog_cycles = 200000;
      "park_order": watchdog_cycles = 150000;
      "rebase_decision": watchdog_cycles = 200000;
      default: watchdog_cycles = 30000;
    endcase
    $display("test %s clk period %0.3f ns", test_name, period_ns);

    power_on();
    case (test_name)
      "base_queue": test_base_queue();
      "credit_chain": test_credit_chain();
      "park_full": test_park_full();
      "credit_starve": test_credit_starve();
      "park_order": test_park_order();
      "park_same_cycle": test_park_same_cycle();
      "rebase_decision": test_rebase_decision();
      "held_request": test_held_request();
      "rebase_cap": test_rebase_cap();
      "rebase_run_off": test_rebase_run_off();
      "rebase_queued": test_rebase_queued();
      "status_reset": test_status_reset();
      default: fail({"unknown test ", test_name});
    endcase

    wait_cycles(20);
    for (int n = 0; n < posts; n++) begin
      if (post_out[n] < 0) begin
        fail($sformatf("post %0d of peer %0d never left", n, post_peer[n]));
      end
    end
    $display("%0d posts, %0d cycles", posts, cycle);
    if (errors > 0) begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
