module huesca_rdv_tb;

  // RING MAP
  localparam bit [5:0]  NODE_ID           = 6'h05;
  localparam bit [7:0]  REG_ID            = 8'h00;
  localparam bit [7:0]  REG_CONTROL       = 8'h01;
  localparam bit [7:0]  REG_THRESHOLD     = 8'h02;
  localparam bit [7:0]  REG_SENSOR_CONFIG = 8'h03;
  localparam bit [7:0]  REG_ALARM         = 8'h04;
  localparam bit [7:0]  REG_STATUS        = 8'h05;
  localparam bit [7:0]  REG_SENSOR_CODE   = 8'h06;
  localparam bit [7:0]  REG_REBASE        = 8'h07;
  localparam bit [7:0]  REG_DROPPED       = 8'h08;
  localparam bit [7:0]  REG_DISCARDED     = 8'h09;
  localparam bit [7:0]  REG_OVER          = 8'h0A;
  localparam bit [1:0]  OP_READ           = 2'd1;
  localparam bit [1:0]  OP_WRITE          = 2'd2;
  localparam bit [1:0]  OP_RESPONSE       = 2'd3;
  localparam bit [15:0] ID_VALUE          = 16'h5244;
  localparam bit [15:0] THRESHOLD_DEFAULT = 16'h0800;
  localparam bit [15:0] ALARM_DEFAULT     = 16'h0C00;

  // STATUS BITS
  localparam bit [15:0] STATUS_RUN      = 16'h0001;
  localparam bit [15:0] STATUS_CORE_UP  = 16'h0002;
  localparam bit [15:0] STATUS_ALARM    = 16'h0004;
  localparam bit [15:0] STATUS_RESEND   = 16'h0008;
  localparam bit [15:0] STATUS_REBASE   = 16'h0010;

  // LIMITS
  localparam int  CORE_RESET_MIN   = 16;
  localparam int  RING_RESET_MIN   = 4;
  localparam int  POST_CAP         = 256;
  localparam int  ALLOC_DEPTH      = 64;   // channel skew allowed
  localparam int  LATENCY_GOAL     = 11;
  localparam int  LATENCY_EAGER    = 6;
  localparam int  LATENCY_MATCH    = 9;    // grant or header last, partitions 2 and 3
  localparam int  RATE_GOAL        = 990;
  localparam int  MAX_ERRORS       = 40;

  // PARTITION CAPACITY LOAD
  localparam int  CAPACITY_PEERS   = 16;   // eight a bank of partition 0
  localparam int  LIST_TARGET      = 60;   // unmatched headers a peer, in sixteenths
  localparam int  LIST_MIN_TENTHS  = 35;
  localparam int  LIST_MAX_TENTHS  = 40;
  localparam int  LEVEL_PERIOD     = 64;   // cycles between level updates
  localparam int  DESC_LEAD        = 16;   // descriptors made ahead of headers

  // CREDIT ISOLATION AND DEPENDENCY
  localparam int  ISOLATION_PEERS       = 24;
  localparam int  ISOLATION_OFFER       = 800;    // posts of the other peers offered per thousand cycles
  localparam int  ISOLATION_DEAD_PERIOD = 250;    // cycles between posts of the peer without credit
  localparam int  ISOLATION_WARMUP      = 2000;
  localparam int  ISOLATION_WINDOW      = 10000;
  localparam int  ISOLATION_SHARE       = 95;     // percent of the offered rate that must leave
  localparam int  ISOLATION_STALL_MAX   = 100;    // cycles a header may be offered without a transfer
  localparam int  ISOLATION_BACKLOG_MAX = 32;     // headers queued at the host
  localparam int  DEPENDENCY_TIMEOUT    = 3000;

  // RESET EDGES
  // Counted from the first rising edge after the pin changes, with setup met.
  localparam int  CORE_CLEAR_FROM     = 4;  // after rst_n falls
  localparam int  CORE_CLEAR_UNTIL    = 3;  // after rst_n rises
  localparam int  CORE_FIRST_TRANSFER = 6;
  localparam int  RING_FIRST_FLIT     = 3;  // after ring_rst_n rises, taken by the node
  localparam int  RING_FIRST_SEND     = 4;  // earliest flit of the ring's master

  typedef enum int {RUN_OFF, RUN_ON, RUN_UNKNOWN} run_state_t;

  typedef struct {
    longint     due;
    bit [127:0] data;
  } timed_grant_t;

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
  string        test_name;
  string        scenario;
  string        covered[$];
  int           errors;
  int           seed;
  longint       cycle;
  longint       ring_cycle;
  longint       watchdog_cycles;
  bit           checks_on;
  bit           x_checks_on;
  bit           model_live;
  bit           ring_checks_on;
  int           core_reset_cycles;
  rdv_ref_model model;

  // CORE RESET TRACKING
  int           reset_low_edges;
  int           reset_high_edges;
  bit           reset_first_edge;
  bit           reset_judged;
  bit           readies_through_fall;   // an idle running unit keeps its readies until the 4th edge
  int           first_ready_edge[3];
  bit           first_ready_taken[3];
  longint       reset_start_cycle;

  // HOST AND WIRE CHANNELS
  bit [127:0]   hdr_queue[$];
  bit [127:0]   desc_queue[$];
  bit [127:0]   grant_queue[$];
  timed_grant_t net_grants[$];
  credit_t      credit_queue[$];
  bit           hdr_busy;
  bit           desc_busy;
  bit           grant_busy;
  bit [127:0]   hdr_current;
  bit [127:0]   desc_current;
  bit [127:0]   grant_current;
  bit           hdr_enable;
  bit           desc_enable;
  bit           grant_enable;
  int           hdr_idle_permille;
  int           desc_idle_permille;
  int           out_ready_permille;
  int           desc_budget;         // offers still allowed, -1 for no limit
  bit           out_pattern[$];      // wr_desc_ready by cycle, repeated
  int           out_pattern_index;
  bit           auto_grants;
  bit           keep_unanswered;
  bit [127:0]   unanswered[$];
  int           grant_delay_min;
  int           grant_delay_max;
  run_state_t   core_run_state;
  bit           base_sent[256];

  // CREDIT RETURNS AROUND A RESET
  bit           reset_credit_on;
  bit [7:0]     reset_credit_peer;
  bit [31:0]    reset_credit_limit[1:CORE_FIRST_TRANSFER];
  int           credits_discarded;

  // TRAFFIC GENERATOR
  bit           gen_on;
  bit [7:0]     gen_peers[$];
  int           gen_eager_permille;
  int           gen_tags;
  int           gen_eager_max;

  // PARTITION CAPACITY
  bit           capacity_on;
  bit           capacity_closing;      // no new headers, every waiting grant goes out
  bit           capacity_shuffle;      // grants in random order within a peer
  bit           capacity_measure;
  int           capacity_index[256];   // place among the active peers, -1 for none
  bit [7:0]     capacity_peer[CAPACITY_PEERS];
  bit [15:0]    capacity_count[CAPACITY_PEERS];
  bit [23:0]    capacity_waiting[CAPACITY_PEERS][$];  // taken, grant not yet offered
  int           capacity_unmatched[CAPACITY_PEERS];   // taken, grant not yet taken
  int           capacity_offered[CAPACITY_PEERS];     // header offered, not yet taken
  int           capacity_level;        // list level in sixteenths of a header
  int           capacity_header_bank;  // bank preferred for the next header
  int           capacity_grant_bank;
  longint       capacity_period_sum;
  int           capacity_period_cycles;
  longint       capacity_descs_made;
  longint       capacity_headers_made;
  longint       capacity_list_sum;
  longint       capacity_posts_sum;    // posts from hq_hdr to wr_desc
  int           capacity_posts_peak;
  longint       capacity_cycles;
  longint       capacity_hdr_valid;
  longint       capacity_grant_valid;
  longint       sram_busy[2][2];       // bank, then tag or data

  // DESCRIPTOR KEYS
  int unsigned  serial;
  longint       released_keys[bit [63:0]];   // cycle of the wr_desc transfer

  // STATISTICS
  longint       hdr_fires;
  longint       desc_fires;
  longint       grant_fires;
  longint       out_fires;
  longint       peer_released[256];
  longint       hdr_offered;
  longint       grant_offered;
  longint       last_hdr_fire;
  int           part_posts[4];
  int           part_peak[4];
  int           max_hdr_lead;
  int           max_desc_lead;
  longint       hdr_ready_high;
  longint       desc_held_cycles;

  // LATENCY PROBE
  bit           probe_armed;
  int           probe_kind;
  longint       probe_start;
  longint       probe_end;

  // RING SIDE
  bit [15:0]    ring_tx[$];
  bit [15:0]    ring_rx[$];
  int           ring_low_edges;
  int           ring_high_edges;
  bit           ring_first_edge;
  int           ring_first_flit_edge;
  int           ring_first_send;
  bit           ring_expect_valid;
  bit [15:0]    ring_expect_data;
  bit           ring_expect_exact;
  bit           ring_expect_command;
  bit           ring_ours;
  longint       ring_flits_taken;
  bit [15:0]    ring_threshold;
  bit [15:0]    ring_sensor_config;
  bit [15:0]    ring_alarm;
  bit           ring_sensor_enable;
  bit           ring_alarm_enable;

  // SMALL FUNCTIONS
  function automatic bit [1:0] part_of(bit [7:0] peer);
    return peer[1:0] ^ peer[3:2] ^ peer[5:4] ^ peer[7:6];
  endfunction

  function automatic bit [7:0] peer_of(bit [1:0] part, bit [5:0] index);
    return {index, part ^ index[1:0] ^ index[3:2] ^ index[5:4]};
  endfunction

  function automatic bit [127:0] noise128();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic longint max_long(longint a, longint b);
    return (a > b) ? a : b;
  endfunction

  function automatic bit draw(int permille);
    return $urandom_range(999, 0) < permille;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_ERRORS) begin
      $display("ERROR cycle %0d [%s] %s", cycle, scenario, message);
    end
    if (errors == 1 && model != null) begin
      model.report_outstanding(8);
    end
    if (errors == MAX_ERRORS) begin
      $display("too many errors, run stopped");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void note(string name);
    scenario = name;
    covered.push_back(name);
    $display("SCENARIO %s at cycle %0d", name, cycle);
  endfunction

  function automatic bit [127:0] make_grant(bit [7:0] peer, bit [23:0] tag, bit [63:0] record);
    bit [127:0] data;

    data = noise128();
    data[7:0] = peer;
    data[31:8] = tag;
    data[127:64] = record;
    return data;
  endfunction

  function automatic bit [127:0] make_header(bit [7:0] peer, bit [23:0] tag, bit [31:0] length, bit eager);
    bit [127:0] header;

    header = noise128();
    header[7:0] = peer;
    header[31:8] = tag;
    header[63:32] = length;
    header[64] = eager;
    return header;
  endfunction

  function automatic bit [63:0] add_post(bit [7:0] peer, bit [23:0] tag, bit [31:0] length, bit eager);
    bit [127:0] header;
    bit [127:0] desc;

    header = make_header(peer, tag, length, eager);
    serial++;
    desc = {serial, $urandom, $urandom, $urandom};
    hdr_queue.push_back(header);
    desc_queue.push_back(desc);
    return desc[127:64];
  endfunction

  function automatic void gen_post();
    bit [7:0]  peer;
    bit        eager;
    bit [23:0] tag;
    bit [31:0] length;

    peer = gen_peers[$urandom_range(gen_peers.size() - 1, 0)];
    eager = draw(gen_eager_permille);
    tag = (gen_tags == 0) ? 24'($urandom) : 24'($urandom_range(gen_tags, 1));
    length = eager ? $urandom_range(gen_eager_max, 1) : $urandom_range(32'h0010_0000, 1);
    void'(add_post(peer, tag, length, eager));
  endfunction

  // Grants of one peer and tag keep the order of their headers, others
  // come in random order.
  function automatic int pick_due_grant();
    int  seen;
    int  chosen;
    bit  older[bit [31:0]];

    seen = 0;
    chosen = -1;
    foreach (net_grants[i]) begin
      if (net_grants[i].due <= cycle && !older.exists(net_grants[i].data[31:0])) begin
        seen++;
        if ($urandom_range(seen - 1, 0) == 0) begin
          chosen = i;
        end
      end
      older[net_grants[i].data[31:0]] = 1;
    end
    return chosen;
  endfunction

  function automatic string reset_edge_name();
    if (reset_low_edges > 0) begin
      return $sformatf("edge %0d after rst_n fell", reset_low_edges);
    end
    return $sformatf("edge %0d after rst_n rose", reset_high_edges);
  endfunction

  function automatic void flush_core_channels();
    hdr_queue.delete();
    desc_queue.delete();
    grant_queue.delete();
    net_grants.delete();
    credit_queue.delete();
    unanswered.delete();
    hdr_busy = 0;
    desc_busy = 0;
    grant_busy = 0;
  endfunction

  // CLOCKS
  initial begin
    period_ns = 1.25;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The ring clock is offset from the core clock so that no edges of the two coincide.
  initial begin
    ring_clk = 1'b0;
    #0.3;
    forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
  end

  // CORE SIDE
  always @(posedge clk) begin : core_side
    bit     hdr_fire;
    bit     desc_fire;
    bit     grant_fire;
    bit     out_fire;
    bit     feed;
    bit     leaving;
    bit [1:0] leaving_part;
    int     id;
    int     chosen;
    bit [7:0] peer;
    string  message;
    credit_t credit;

    cycle++;
    if (cycle > watchdog_cycles) begin
      $display("ERROR cycle %0d watchdog expired in scenario %s", cycle, scenario);
      $display("BENCH FAIL");
      $finish;
    end

    // reset tracking
    reset_first_edge = 0;
    if (rst_n !== 1'b1) begin
      reset_low_edges++;
      reset_high_edges = 0;
    end else begin
      if (reset_low_edges > 0) begin
        reset_first_edge = 1;
      end
      reset_low_edges = 0;
      reset_high_edges++;
    end
    if (reset_first_edge) begin
      foreach (first_ready_edge[i]) begin
        first_ready_edge[i] = 0;
        first_ready_taken[i] = 0;
      end
    end
    reset_judged = (reset_low_edges >= CORE_CLEAR_FROM) ||
                   (reset_high_edges >= 1 && reset_high_edges < CORE_FIRST_TRANSFER);
    if (reset_low_edges >= CORE_CLEAR_FROM) begin
      checks_on = 1;
      core_run_state = RUN_OFF;
    end
    if (reset_low_edges >= 8) begin
      x_checks_on = 1;
    end

    leaving = 0;
    leaving_part = 0;
    hdr_fire = (hq_hdr_valid === 1'b1) && (hq_hdr_ready === 1'b1);
    desc_fire = (hq_desc_valid === 1'b1) && (hq_desc_ready === 1'b1);
    grant_fire = (wr_grant_valid === 1'b1) && (wr_grant_ready === 1'b1);
    out_fire = (wr_desc_valid === 1'b1) && (wr_desc_ready === 1'b1);

    // outputs in reset and unknown values
    if (x_checks_on) begin
      if ($isunknown({hq_hdr_ready, hq_desc_ready, wr_grant_ready, wr_desc_valid})) begin
        fail($sformatf("unknown control output: hdr_ready %b desc_ready %b grant_ready %b desc_valid %b",
                       hq_hdr_ready, hq_desc_ready, wr_grant_ready, wr_desc_valid));
      end
      if (wr_desc_valid === 1'b1 && $isunknown(wr_desc_data)) begin
        fail("wr_desc_data unknown while wr_desc_valid");
      end
    end
    if (checks_on) begin
      if (readies_through_fall && reset_low_edges >= 1 && reset_low_edges < CORE_CLEAR_FROM &&
          (hq_hdr_ready !== 1'b1 || hq_desc_ready !== 1'b1 || wr_grant_ready !== 1'b1)) begin
        fail($sformatf("ready cleared at %s: hdr %b desc %b grant %b", reset_edge_name(),
                       hq_hdr_ready, hq_desc_ready, wr_grant_ready));
      end
      if (reset_judged) begin
        if (hq_hdr_ready !== 1'b0 || hq_desc_ready !== 1'b0 || wr_grant_ready !== 1'b0) begin
          fail($sformatf("ready at %s: hdr %b desc %b grant %b", reset_edge_name(),
                         hq_hdr_ready, hq_desc_ready, wr_grant_ready));
        end
      end
      // The output register is cleared at the edges that clear the core,
      // so it is seen low from the edge after the first of them.
      if ((reset_low_edges > CORE_CLEAR_FROM || (reset_high_edges >= 1 && reset_high_edges <= CORE_CLEAR_UNTIL + 1)) &&
          wr_desc_valid !== 1'b0) begin
        fail($sformatf("wr_desc_valid at %s", reset_edge_name()));
      end
      // first edge at which each ready is 1 after the reset, and whether an offer met it
      if (model_live && reset_high_edges >= 1) begin
        if (first_ready_edge[0] == 0 && hq_hdr_ready === 1'b1) begin
          first_ready_edge[0] = reset_high_edges;
          first_ready_taken[0] = (hq_hdr_valid === 1'b1);
        end
        if (first_ready_edge[1] == 0 && hq_desc_ready === 1'b1) begin
          first_ready_edge[1] = reset_high_edges;
          first_ready_taken[1] = (hq_desc_valid === 1'b1);
        end
        if (first_ready_edge[2] == 0 && wr_grant_ready === 1'b1) begin
          first_ready_edge[2] = reset_high_edges;
          first_ready_taken[2] = (wr_grant_valid === 1'b1);
        end
      end
    end

    if (reset_first_edge && checks_on) begin
      model_live = 1;
      model.reset();
      foreach (part_posts[p]) begin
        part_posts[p] = 0;
      end
      foreach (base_sent[p]) begin
        base_sent[p] = 0;
      end
    end

    // accepted transfers
    feed = checks_on && !reset_judged;
    if (model_live && out_fire && reset_low_edges <= CORE_CLEAR_FROM &&
        !(reset_high_edges >= 1 && reset_high_edges <= CORE_CLEAR_UNTIL + 1)) begin
      message = model.release_desc(wr_desc_data, id, peer);
      if (message != "" && released_keys.exists(wr_desc_data[127:64])) begin
        fail($sformatf("descriptor %032h left a second time, stale contents of a reused slot", wr_desc_data));
      end else if (message != "") begin
        fail(message);
      end else begin
        released_keys[wr_desc_data[127:64]] = cycle;
        peer_released[peer]++;
        leaving = 1;
        leaving_part = part_of(peer);
      end
      out_fires++;
    end
    if (probe_armed && probe_start >= 0 && probe_end < 0 && wr_desc_valid === 1'b1) begin
      probe_end = cycle;
    end

    // credit returns count only while run is 1
    if (checks_on && cr_valid === 1'b1 && rst_n === 1'b1) begin
      case (core_run_state)
        RUN_ON: model.credit(cr_peer, cr_limit);
        RUN_OFF: credits_discarded++;
        default: fail("bench sent a credit return while the run state was changing");
      endcase
    end

    if (feed && hq_hdr_valid === 1'b1) begin
      hdr_offered++;
    end
    if (feed && wr_grant_valid === 1'b1) begin
      grant_offered++;
    end
    if (feed && hq_hdr_ready === 1'b1) begin
      hdr_ready_high = cycle;
    end
    if (feed && hq_desc_valid === 1'b1 && hq_desc_ready !== 1'b1 && model.desc_count < model.header_count) begin
      desc_held_cycles++;
    end

    if (feed && hdr_fire) begin
      if (core_run_state == RUN_OFF) begin
        fail("header taken while run is 0");
      end
      id = model.header(hq_hdr_data);
      hdr_fires++;
      last_hdr_fire = cycle;
      peer = hq_hdr_data[7:0];
      part_posts[part_of(peer)]++;
      if (part_posts[part_of(peer)] > part_peak[part_of(peer)]) begin
        part_peak[part_of(peer)] = part_posts[part_of(peer)];
      end
      // A post whose wr_desc transfer is at this edge still counts here.
      if (part_posts[part_of(peer)] > POST_CAP) begin
        fail($sformatf("partition %0d holds %0d posts between hq_hdr and wr_desc, over %0d",
                       part_of(peer), part_posts[part_of(peer)], POST_CAP));
      end
      if (!hq_hdr_data[64]) begin
        if (auto_grants) begin
          net_grants.push_back('{cycle + $urandom_range(grant_delay_max, grant_delay_min),
                                 make_grant(peer, hq_hdr_data[31:8], {$urandom, $urandom})});
        end else if (keep_unanswered) begin
          unanswered.push_back(make_grant(peer, hq_hdr_data[31:8], {$urandom, $urandom}));
        end
      end
      if (probe_armed && probe_kind == 0 && probe_start < 0) begin
        probe_start = cycle;
      end
    end

    if (leaving) begin
      part_posts[leaving_part]--;
    end

    if (feed && desc_fire) begin
      if (core_run_state == RUN_OFF) begin
        fail("descriptor taken while run is 0");
      end
      model.descriptor(hq_desc_data);
      desc_fires++;
    end

    if (feed && grant_fire) begin
      if (core_run_state == RUN_UNKNOWN) begin
        fail("bench sent a grant while the run state was changing");
      end
      model.grant(wr_grant_data, core_run_state == RUN_ON);
      grant_fires++;
      if (probe_armed && probe_kind == 1 && probe_start < 0) begin
        probe_start = cycle;
      end
    end

    if (model.header_count - model.desc_count > max_hdr_lead) begin
      max_hdr_lead = model.header_count - model.desc_count;
    end
    if (model.desc_count - model.header_count > max_desc_lead) begin
      max_desc_lead = model.desc_count - model.header_count;
    end

    if (hdr_fire) begin
      hdr_busy = 0;
    end
    if (desc_fire) begin
      desc_busy = 0;
    end
    if (grant_fire) begin
      grant_busy = 0;
    end

    // The first edge in reset drops every offer, so the pairing of headers
    // and descriptors starts again from the end of the reset.
    if (reset_low_edges == 1) begin
      flush_core_channels();
      gen_on = 0;
    end

    // next offers
    if (capacity_on) begin
      capacity_step(feed && hdr_fire, hq_hdr_data, feed && grant_fire, wr_grant_data);
    end
    if (gen_on) begin
      while (hdr_queue.size() < 4 || desc_queue.size() < 4) begin
        gen_post();
      end
    end

    if (!hdr_busy && hdr_enable && hdr_queue.size() > 0 && !draw(hdr_idle_permille)) begin
      hdr_current = hdr_queue.pop_front();
      hdr_busy = 1;
    end
    hq_hdr_valid <= hdr_busy;
    hq_hdr_data <= hdr_busy ? hdr_current : noise128();

    if (!desc_busy && desc_enable && desc_budget != 0 && desc_queue.size() > 0 && !draw(desc_idle_permille)) begin
      desc_current = desc_queue.pop_front();
      desc_busy = 1;
      if (desc_budget > 0) begin
        desc_budget--;
      end
    end
    hq_desc_valid <= desc_busy;
    hq_desc_data <= desc_busy ? desc_current : noise128();

    if (!grant_busy && grant_enable && core_run_state != RUN_UNKNOWN) begin
      if (grant_queue.size() > 0) begin
        grant_current = grant_queue.pop_front();
        grant_busy = 1;
      end else begin
        chosen = pick_due_grant();
        if (chosen >= 0) begin
          grant_current = net_grants[chosen].data;
          net_grants.delete(chosen);
          grant_busy = 1;
        end
      end
    end
    wr_grant_valid <= grant_busy;
    wr_grant_data <= grant_busy ? grant_current : noise128();

    if (out_pattern.size() > 0) begin
      wr_desc_ready <= out_pattern[out_pattern_index % out_pattern.size()];
      out_pattern_index++;
    end else begin
      wr_desc_ready <= draw(out_ready_permille);
    end

    if (reset_credit_on) begin
      // driven from the falling edge below
    end else if (credit_queue.size() > 0 && rst_n === 1'b1 && core_run_state != RUN_UNKNOWN) begin
      credit = credit_queue.pop_front();
      cr_valid <= 1'b1;
      cr_peer <= credit.peer;
      cr_limit <= credit.limit;
    end else begin
      cr_valid <= 1'b0;
      cr_peer <= 8'($urandom);
      cr_limit <= $urandom;
    end
  end

  // Returns for every edge from the rise of rst_n to the first transfer,
  // all of which meet run at 0. They are set up after the falling edge,
  // because the first of them must be on the port before the edge that
  // follows the rise.
  always @(negedge clk) begin : reset_credits
    int upcoming;

    if (reset_credit_on) begin
      #(period_ns / 4.0);
      upcoming = (rst_n === 1'b1) ? reset_high_edges + 1 : 0;
      if (upcoming >= 1 && upcoming <= CORE_FIRST_TRANSFER) begin
        cr_valid = 1'b1;
        cr_peer = reset_credit_peer;
        cr_limit = reset_credit_limit[upcoming];
      end else begin
        cr_valid = 1'b0;
        if (upcoming > CORE_FIRST_TRANSFER) begin
          reset_credit_on = 0;
        end
      end
    end
  end

  // HANDSHAKE RULES
  hdr_hold : assert property (@(posedge clk) disable iff (!checks_on || $sampled(rst_n) !== 1'b1)
    (hq_hdr_valid && !hq_hdr_ready) |=> (hq_hdr_valid && $stable(hq_hdr_data)))
    else fail("hq_hdr offer dropped or changed before ready");

  desc_hold : assert property (@(posedge clk) disable iff (!checks_on || $sampled(rst_n) !== 1'b1)
    (hq_desc_valid && !hq_desc_ready) |=> (hq_desc_valid && $stable(hq_desc_data)))
    else fail("hq_desc offer dropped or changed before ready");

  grant_hold : assert property (@(posedge clk) disable iff (!checks_on || $sampled(rst_n) !== 1'b1)
    (wr_grant_valid && !wr_grant_ready) |=> (wr_grant_valid && $stable(wr_grant_data)))
    else fail("wr_grant offer dropped or changed before ready");

  out_hold : assert property (@(posedge clk) disable iff (!checks_on || $sampled(rst_n) !== 1'b1)
    (wr_desc_valid && !wr_desc_ready) |=> (wr_desc_valid && $stable(wr_desc_data)))
    else fail("wr_desc_valid dropped or wr_desc_data changed before wr_desc_ready");

  // SRAM PROBES
  // Built only with BENCH_PROBES defined, because they reach inside the
  // design: the netlist runs cannot follow them, since synthesis flattens
  // the bank wrappers.
`ifdef BENCH_PROBES
  always @(posedge clk) begin : sram_probes
    if (capacity_measure) begin
      sram_busy[0][0] += (dut.u_match0.u_bank0.u_tag.ce === 1'b1);
      sram_busy[0][1] += (dut.u_match0.u_bank0.u_data.ce === 1'b1);
      sram_busy[1][0] += (dut.u_match0.u_bank1.u_tag.ce === 1'b1);
      sram_busy[1][1] += (dut.u_match0.u_bank1.u_data.ce === 1'b1);
    end
  end
`endif

  // RING SIDE
  // Every flit the node takes comes out one ring_clk later, changed only
  // for reads and writes addressed to this node.
  always @(posedge ring_clk) begin : ring_side
    bit taken;

    ring_cycle++;

    ring_first_edge = 0;
    if (ring_rst_n !== 1'b1) begin
      ring_low_edges++;
      ring_high_edges = 0;
    end else begin
      if (ring_low_edges > 0) begin
        ring_first_edge = 1;
      end
      ring_low_edges = 0;
      ring_high_edges++;
    end
    if (ring_low_edges >= 4) begin
      ring_checks_on = 1;
    end

    if (ring_checks_on) begin
      if ($isunknown({ring_out_valid, ts_alarm})) begin
        fail($sformatf("unknown ring output: ring_out_valid %b ts_alarm %b", ring_out_valid, ts_alarm));
      end
      if (ring_low_edges >= 4 || ring_first_edge) begin
        if (ring_out_valid !== 1'b0) begin
          fail("ring_out_valid in ring reset");
        end
        if (ts_alarm !== 1'b0) begin
          fail("ts_alarm in ring reset");
        end
      end else if (ring_low_edges == 0) begin
        if (ring_out_valid !== ring_expect_valid) begin
          fail($sformatf("ring_out_valid %b, expected %b", ring_out_valid, ring_expect_valid));
        end else if (ring_expect_valid) begin
          if ($isunknown(ring_out_data)) begin
            fail("ring_out_data unknown while valid");
          end else if (ring_expect_exact && ring_out_data !== ring_expect_data) begin
            fail($sformatf("ring flit %04h, expected %04h", ring_out_data, ring_expect_data));
          end
          ring_rx.push_back(ring_out_data);
        end
      end
    end

    if (ring_low_edges == 1) begin
      ring_tx.delete();
      ring_rx.delete();
    end
    if (ring_low_edges > 0) begin
      ring_expect_command = 1;
      ring_first_flit_edge = 0;
    end

    // flit taken at this edge
    taken = (ring_in_valid === 1'b1) && (ring_rst_n === 1'b1) && (ring_high_edges >= RING_FIRST_FLIT);
    ring_expect_valid = taken;
    if (taken) begin
      if (ring_first_flit_edge == 0) begin
        ring_first_flit_edge = ring_high_edges;
      end
      ring_flits_taken++;
      if (ring_expect_command) begin
        ring_ours = (ring_in_data[15:14] == OP_READ || ring_in_data[15:14] == OP_WRITE) &&
                    ring_in_data[13:8] == NODE_ID;
        ring_expect_data = ring_ours ? {OP_RESPONSE, ring_in_data[13:0]} : ring_in_data;
        ring_expect_exact = 1;
        ring_expect_command = 0;
      end else begin
        ring_expect_data = ring_in_data;
        ring_expect_exact = !ring_ours;
        ring_expect_command = 1;
      end
    end

    // Flits may go out during the reset, where they must be dropped, but
    // none meets the edges from the rise to the chosen first one.
    if (ring_tx.size() > 0 && !(ring_rst_n === 1'b1 && ring_high_edges < ring_first_send - 1)) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= ring_tx.pop_front();
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data <= 16'($urandom);
    end
  end

  // SENSOR
  task automatic set_sensor(int code, int period);
    thermal_sensor_env::code_value = code;
    thermal_sensor_env::period_cycles = period;
  endtask

  task automatic check_sensor_outputs(bit [7:0] cfg_expected, bit alarm_expected, string what);
    wait_ring_cycles(6);
    if (thermal_sensor_env::cfg_value !== cfg_expected) begin
      fail($sformatf("%s: sensor cfg %02h, expected %02h", what, thermal_sensor_env::cfg_value, cfg_expected));
    end
    if (ts_alarm !== alarm_expected) begin
      fail($sformatf("%s: ts_alarm %b, expected %b", what, ts_alarm, alarm_expected));
    end
  endtask

  // WAITING
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_ring_cycles(int count);
    repeat (count) @(posedge ring_clk);
    @(negedge clk);
  endtask

  task automatic wait_released(bit [63:0] key, int limit, string what);
    longint start;

    start = cycle;
    while (!released_keys.exists(key)) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s did not leave within %0d cycles", what, limit));
        return;
      end
    end
  endtask

  task automatic expect_held(bit [63:0] key, string what);
    if (released_keys.exists(key)) begin
      fail($sformatf("%s left too early", what));
    end
  endtask

  task automatic wait_quiet();
    longint start;

    start = cycle;
    while (hdr_queue.size() > 0 || desc_queue.size() > 0 || hdr_busy || desc_busy ||
           grant_queue.size() > 0 || grant_busy || net_grants.size() > 0 ||
           credit_queue.size() > 0 || model.outstanding > 0) begin
      @(negedge clk);
      if (cycle - start > 20000) begin
        fail($sformatf("unit did not go quiet: %0d posts outstanding, %0d due", model.outstanding, model.due_count()));
        model.report_outstanding(8);
        return;
      end
    end
    wait_cycles(8);
  endtask

  task automatic wait_quiet_headers();
    longint start;

    start = cycle;
    while (hdr_queue.size() > 0 || desc_queue.size() > 0 || hdr_busy || desc_busy) begin
      @(negedge clk);
      if (cycle - start > 5000) begin
        fail($sformatf("%0d headers and %0d descriptors still queued", hdr_queue.size() + hdr_busy,
                       desc_queue.size() + desc_busy));
        return;
      end
    end
  endtask

  task automatic wait_grants_sent();
    while (grant_queue.size() > 0 || grant_busy || net_grants.size() > 0) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_credits_sent();
    while (credit_queue.size() > 0) begin
      @(negedge clk);
    end
    wait_cycles(4);
  endtask

  task automatic wait_headers_taken(longint target);
    longint start;

    start = cycle;
    while (hdr_fires < target) begin
      @(negedge clk);
      if (cycle - start > 2000) begin
        fail($sformatf("%0d headers still waiting at hq_hdr", target - hdr_fires));
        return;
      end
    end
  endtask

  task automatic wait_grant_taken(longint target);
    longint start;

    start = cycle;
    while (grant_fires < target) begin
      @(negedge clk);
      if (cycle - start > 2000) begin
        fail("grant still waiting at wr_grant");
        return;
      end
    end
  endtask

  // Lets exactly count descriptors through and waits for their transfers.
  task automatic pass_descriptors(int count);
    longint target;
    longint start;

    target = desc_fires + count;
    start = cycle;
    desc_budget = count;
    while (desc_fires < target) begin
      @(negedge clk);
      if (cycle - start > 2000) begin
        fail($sformatf("%0d descriptors still waiting at hq_desc", target - desc_fires));
        break;
      end
    end
    desc_budget = 0;
  endtask

  // Two descriptor transfers gap edges apart (gap 1 is back to back).
  task automatic descriptor_pair(int gap);
    if (gap <= 1) begin
      pass_descriptors(2);
    end else begin
      pass_descriptors(1);
      wait_cycles(gap - 2);
      pass_descriptors(1);
    end
  endtask

  task automatic wait_probe(int limit);
    longint start;

    start = cycle;
    while (probe_end < 0) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        fail("latency probe saw no descriptor");
        return;
      end
    end
  endtask

  // RING ACCESS
  task automatic ring_message(input bit [1:0] op, input bit [5:0] node, input bit [7:0] addr,
                              input bit [15:0] data, output bit [15:0] out_command,
                              output bit [15:0] out_data);
    int waited;

    ring_tx.push_back({op, node, addr});
    ring_tx.push_back(data);
    waited = 0;
    out_command = 0;
    out_data = 0;
    while (ring_rx.size() < 2) begin
      @(negedge clk);
      waited++;
      if (waited > 400) begin
        fail($sformatf("ring message %0d to node %02h address %02h got no answer", op, node, addr));
        return;
      end
    end
    out_command = ring_rx.pop_front();
    out_data = ring_rx.pop_front();
  endtask

  task automatic ring_read(input bit [7:0] addr, output bit [15:0] value);
    bit [15:0] command;

    ring_message(OP_READ, NODE_ID, addr, 16'($urandom), command, value);
    if (command !== {OP_RESPONSE, NODE_ID, addr}) begin
      fail($sformatf("read of %02h answered with command %04h", addr, command));
    end
  endtask

  task automatic ring_write(input bit [7:0] addr, input bit [15:0] value);
    bit [15:0] command;
    bit [15:0] echo;

    ring_message(OP_WRITE, NODE_ID, addr, value, command, echo);
    if (command !== {OP_RESPONSE, NODE_ID, addr}) begin
      fail($sformatf("write of %02h answered with command %04h", addr, command));
    end
    if (echo !== value) begin
      fail($sformatf("write of %04h to %02h answered with %04h", value, addr, echo));
    end
    case (addr)
      REG_THRESHOLD: ring_threshold = value;
      REG_SENSOR_CONFIG: ring_sensor_config = {8'd0, value[7:0]};
      REG_ALARM: ring_alarm = {4'd0, value[11:0]};
      REG_CONTROL: begin
        ring_sensor_enable = value[1];
        ring_alarm_enable = value[2];
      end
      default: ;
    endcase
  endtask

  task automatic ring_expect(input bit [7:0] addr, input bit [15:0] mask, input bit [15:0] expected,
                             input string what);
    bit [15:0] value;

    ring_read(addr, value);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("%s: register %02h reads %04h, expected %04h (mask %04h)", what, addr, value, expected, mask));
    end
  endtask

  // Status and counters cross from the core, so they are polled until they
  // settle.
  task automatic ring_wait_for(input bit [7:0] addr, input bit [15:0] mask, input bit [15:0] expected,
                               input string what);
    bit [15:0] value;

    for (int attempt = 0; attempt < 40; attempt++) begin
      ring_read(addr, value);
      if ((value & mask) === (expected & mask)) begin
        return;
      end
      wait_cycles(16);
    end
    fail($sformatf("%s: register %02h reads %04h, expected %04h (mask %04h)", what, addr, value, expected, mask));
  endtask

  // Run is set only, so a write of 0 leaves it as it is. Grants and credit
  // returns are held back while run rises, because the bench could not tell
  // whether one of them was discarded.
  task automatic write_control(bit run, bit sensor_enable, bit alarm_enable);
    if (!run || core_run_state == RUN_ON) begin
      ring_write(REG_CONTROL, {13'd0, alarm_enable, sensor_enable, run});
      return;
    end
    wait_grants_sent();
    wait_credits_sent();
    core_run_state = RUN_UNKNOWN;
    ring_write(REG_CONTROL, {13'd0, alarm_enable, sensor_enable, run});
    ring_wait_for(REG_STATUS, STATUS_RUN, STATUS_RUN, "run reaches the core");
    core_run_state = RUN_ON;
  endtask

  // Core and ring must both be out of reset and the configuration resent
  // before the core is trusted to use it.
  task automatic wait_resend();
    ring_wait_for(REG_STATUS, STATUS_CORE_UP | STATUS_RESEND, STATUS_CORE_UP, "core up and configuration resent");
    model.set_threshold(ring_threshold);
  endtask

  task automatic set_threshold(bit [15:0] value);
    ring_write(REG_THRESHOLD, value);
    wait_cycles(200);
    model.set_threshold(value);
  endtask

  // CREDITS
  // The first return of a peer after a core reset carries its base, and
  // bases near the top of the range make the limits wrap.
  function automatic bit [31:0] draw_base();
    return draw(500) ? (32'hFFFF_F000 + $urandom_range(4095, 0)) : $urandom;
  endfunction

  task automatic give_base(bit [7:0] peer, bit [31:0] headroom);
    bit [31:0] base;

    base = draw_base();
    credit_queue.push_back('{peer, base});
    credit_queue.push_back('{peer, base + headroom});
    base_sent[peer] = 1;
  endtask

  task automatic give_base_to(bit [7:0] peer, bit [31:0] headroom);
    if (!base_sent[peer]) begin
      give_base(peer, headroom);
    end
    wait_credits_sent();
  endtask

  // every base first, then every limit
  task automatic give_bases(bit [7:0] peers[$], bit [31:0] headroom);
    bit [31:0] bases[$];
    bit [7:0]  fresh[$];

    foreach (peers[i]) begin
      if (!base_sent[peers[i]]) begin
        fresh.push_back(peers[i]);
        bases.push_back(draw_base());
        credit_queue.push_back('{peers[i], bases[$]});
        base_sent[peers[i]] = 1;
      end
    end
    foreach (fresh[i]) begin
      credit_queue.push_back('{fresh[i], bases[i] + headroom});
    end
    wait_credits_sent();
  endtask

  // The first return after run is set must be taken as the base, whatever
  // came while run was 0. An eager post then waits for the limit return.
  task automatic give_first_base(bit [7:0] peer, bit [31:0] base, string what);
    bit [63:0] key;

    if (model.based[peer]) begin
      fail($sformatf("%s: bench error, peer %0d already based", what, peer));
    end
    credit_queue.push_back('{peer, base});
    base_sent[peer] = 1;
    wait_credits_sent();
    key = add_post(peer, 24'($urandom), 32'd100, 1);
    wait_cycles(150);
    expect_held(key, {what, ": eager post against the base alone"});
    credit_queue.push_back('{peer, base + 32'd100});
    wait_released(key, 500, {what, ": eager post covered by the first limit return"});
    raise_limit(peer, base + 32'h1000_0000);
    wait_credits_sent();
  endtask

  // The remote side's limit only grows, so a return never lowers it.
  function automatic void raise_limit(bit [7:0] peer, bit [31:0] target);
    bit [31:0] step;

    step = target - model.limit[peer];
    if (step[31]) begin
      target = model.limit[peer];
    end
    credit_queue.push_back('{peer, target});
  endfunction

  // Spends the peer's credit to the last byte, so that a lost or doubled
  // charge before it shows as a post that leaves early or never.
  task automatic spend_exact(bit [7:0] peer, string what);
    bit [31:0] remaining;
    bit [63:0] key;

    remaining = model.limit[peer] - model.base[peer] - model.eager_bytes[peer];
    if (remaining[31] || remaining == 0) begin
      fail($sformatf("%s: bench error, peer %0d has %0d bytes of credit", what, peer, $signed(remaining)));
      return;
    end
    key = add_post(peer, 24'hE0, remaining, 1);
    wait_released(key, 400, {what, ": eager post of exactly the remaining credit"});
    key = add_post(peer, 24'hE1, 32'd1, 1);
    wait_cycles(100);
    expect_held(key, {what, ": eager post one byte over the limit"});
    raise_limit(peer, model.limit[peer] + 32'd1);
    wait_released(key, 400, {what, ": eager post after one more byte"});
    raise_limit(peer, model.limit[peer] + 32'h0100_0000);
    wait_credits_sent();
  endtask

  task automatic top_up_credits();
    for (int p = 0; p < 256; p++) begin
      if (model.based[p]) begin
        raise_limit(8'(p), model.base[p] + model.eager_bytes[p] + 32'h0100_0000);
      end
    end
    wait_credits_sent();
  endtask

  task automatic drain(int limit);
    longint start;

    gen_on = 0;
    hdr_enable = 1;
    desc_enable = 1;
    grant_enable = 1;
    desc_budget = -1;
    out_pattern.delete();
    out_ready_permille = 1000;
    hdr_idle_permille = 0;
    desc_idle_permille = 0;
    top_up_credits();
    start = cycle;
    while (hdr_queue.size() > 0 || desc_queue.size() > 0 || hdr_busy || desc_busy) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("drain: %0d headers and %0d descriptors still queued after %0d cycles",
                       hdr_queue.size() + hdr_busy, desc_queue.size() + desc_busy, limit));
        return;
      end
    end
    wait_cycles(20);
    top_up_credits();
    start = cycle;
    while (grant_queue.size() > 0 || grant_busy || net_grants.size() > 0 || model.outstanding > 0) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("drain: %0d posts outstanding after %0d cycles, %0d of them due",
                       model.outstanding, limit, model.due_count()));
        model.report_outstanding(8);
        return;
      end
    end
    wait_cycles(20);
    if (wr_desc_valid === 1'b1) begin
      fail("descriptor left over after every post was released");
    end
  endtask

  // PARTITION CAPACITY LOAD
  // A peer of limit K is sent a header while it holds fewer than K unmatched
  // and its oldest grant once K wait, so it moves between K-1 and K. The
  // limits of the peers are spread from one level in sixteenths, which
  // follows the measured average: a fast partition keeps a peer near K-1 and
  // a slow one near K.
  function automatic int capacity_limit(int index);
    return (capacity_level + index) / 16;
  endfunction

  function automatic int capacity_pending();
    int total;

    total = 0;
    foreach (capacity_unmatched[i]) begin
      total += capacity_unmatched[i] + capacity_offered[i];
    end
    return total;
  endfunction

  // A header counts from its hq_hdr transfer to the wr_grant transfer of its
  // grant, since the match itself is not seen at the ports.
  function automatic void capacity_step(bit hdr_fire, bit [127:0] header, bit grant_fire, bit [127:0] grant);
    int        index;
    int        total;
    int        posts;
    int        best;
    int        best_load;
    int        load;
    int        seen;
    int        pick;
    bit [23:0] tag;

    // transfers of this edge
    if (hdr_fire && capacity_index[header[7:0]] >= 0) begin
      index = capacity_index[header[7:0]];
      capacity_waiting[index].push_back(header[31:8]);
      capacity_unmatched[index]++;
      capacity_offered[index]--;
    end
    if (grant_fire && capacity_index[grant[7:0]] >= 0) begin
      capacity_unmatched[capacity_index[grant[7:0]]]--;
    end

    // list average and level
    total = 0;
    foreach (capacity_unmatched[i]) begin
      total += capacity_unmatched[i];
    end
    if (capacity_measure) begin
      foreach (capacity_peer[i]) begin
        posts = model.peer_posts[capacity_peer[i]].size();
        capacity_posts_sum += posts;
        if (posts > capacity_posts_peak) begin
          capacity_posts_peak = posts;
        end
      end
      capacity_list_sum += total;
      capacity_cycles++;
      capacity_hdr_valid += (hq_hdr_valid === 1'b1);
      capacity_grant_valid += (wr_grant_valid === 1'b1);
    end
    capacity_period_sum += total;
    capacity_period_cycles++;
    if (capacity_period_cycles == LEVEL_PERIOD) begin
      capacity_level += (LIST_TARGET - int'(capacity_period_sum * 16 / (CAPACITY_PEERS * LEVEL_PERIOD))) / 2;
      if (capacity_level < 16) begin
        capacity_level = 16;
      end
      if (capacity_level > 160) begin
        capacity_level = 160;
      end
      capacity_period_sum = 0;
      capacity_period_cycles = 0;
    end

    // descriptors
    while (desc_queue.size() < 4 &&
           capacity_descs_made < capacity_headers_made + (capacity_closing ? 0 : DESC_LEAD)) begin
      serial++;
      desc_queue.push_back({serial, $urandom, $urandom, $urandom});
      capacity_descs_made++;
    end

    // next header: the least loaded peer under its limit, banks in turn
    if (!hdr_busy && hdr_queue.size() == 0 &&
        !(capacity_closing && capacity_headers_made >= capacity_descs_made)) begin
      best = -1;
      best_load = 0;
      for (int pass = 0; pass < 2 && best < 0; pass++) begin
        seen = 0;
        for (int i = 0; i < CAPACITY_PEERS; i++) begin
          load = capacity_unmatched[i] + capacity_offered[i];
          if (i % 2 == (capacity_header_bank ^ pass) && load < capacity_limit(i)) begin
            if (best < 0 || load < best_load) begin
              best = i;
              best_load = load;
              seen = 1;
            end else if (load == best_load) begin
              seen++;
              if ($urandom_range(seen - 1, 0) == 0) begin
                best = i;
              end
            end
          end
        end
      end
      if (best >= 0) begin
        capacity_count[best]++;
        hdr_queue.push_back(make_header(capacity_peer[best], {8'(best), capacity_count[best]},
                                        $urandom_range(32'h0010_0000, 1), 0));
        capacity_offered[best]++;
        capacity_headers_made++;
        capacity_header_bank = 1 - best % 2;
      end
    end

    // next grant: the peer furthest over its limit, banks in turn
    if (!grant_busy && grant_queue.size() == 0) begin
      best = -1;
      best_load = 0;
      for (int pass = 0; pass < 2 && best < 0; pass++) begin
        seen = 0;
        for (int i = 0; i < CAPACITY_PEERS; i++) begin
          load = capacity_waiting[i].size() - capacity_limit(i);
          if (i % 2 == (capacity_grant_bank ^ pass) && capacity_waiting[i].size() > 0 &&
              (load >= 0 || capacity_closing)) begin
            if (best < 0 || load > best_load) begin
              best = i;
              best_load = load;
              seen = 1;
            end else if (load == best_load) begin
              seen++;
              if ($urandom_range(seen - 1, 0) == 0) begin
                best = i;
              end
            end
          end
        end
      end
      if (best >= 0) begin
        pick = capacity_shuffle ? $urandom_range(capacity_waiting[best].size() - 1, 0) : 0;
        tag = capacity_waiting[best][pick];
        capacity_waiting[best].delete(pick);
        grant_queue.push_back(make_grant(capacity_peer[best], tag, {$urandom, $urandom}));
        capacity_grant_bank = 1 - best % 2;
      end
    end
  endfunction

  function automatic void all_peers(ref bit [7:0] peers[$]);
    peers.delete();
    for (int p = 0; p < 256; p++) begin
      peers.push_back(8'(p));
    end
  endfunction

  function automatic void partition_peers(bit [1:0] part, int bank, ref bit [7:0] peers[$]);
    peers.delete();
    for (int index = 0; index < 64; index++) begin
      if (bank < 0 || index[0] == bank[0]) begin
        peers.push_back(peer_of(part, 6'(index)));
      end
    end
  endfunction

  function automatic void random_peers(int count, ref bit [7:0] peers[$]);
    bit used[256];

    peers.delete();
    while (peers.size() < count) begin
      int p;
      p = $urandom_range(255, 0);
      if (!used[p]) begin
        used[p] = 1;
        peers.push_back(8'(p));
      end
    end
  endfunction

  function automatic void random_fresh_peers(int count, ref bit [7:0] peers[$]);
    bit used[256];

    peers.delete();
    while (peers.size() < count) begin
      int p;
      p = $urandom_range(255, 0);
      if (!used[p] && !base_sent[p]) begin
        used[p] = 1;
        peers.push_back(8'(p));
      end
    end
  endfunction

  // RESETS
  function automatic string reset_name(bit core, bit ring);
    if (core && ring) begin
      return "both";
    end
    return core ? "core" : "ring";
  endfunction

  task automatic reset_assert(bit core, bit ring);
    @(negedge clk);
    reset_start_cycle = cycle;
    if (core) begin
      gen_on = 0;
      rst_n = 1'b0;
    end
    if (ring) begin
      ring_rst_n = 1'b0;
    end
  endtask

  task automatic reset_release(bit core, bit ring);
    while (cycle - reset_start_cycle < core_reset_cycles) begin
      @(negedge clk);
    end
    if (core) begin
      rst_n = 1'b1;
    end
    if (ring) begin
      ring_rst_n = 1'b1;
      ring_threshold = THRESHOLD_DEFAULT;
      ring_sensor_config = 0;
      ring_alarm = ALARM_DEFAULT;
      ring_sensor_enable = 0;
      ring_alarm_enable = 0;
    end
  endtask

  task automatic wait_core_reset_acted();
    while (reset_low_edges < CORE_CLEAR_FROM) begin
      @(negedge clk);
    end
  endtask

  // Flits queued from here on start at the first edge that the node takes.
  task automatic wait_ring_usable();
    while (ring_rst_n !== 1'b1 || ring_high_edges < 1) begin
      @(negedge clk);
    end
  endtask

  task automatic power_on();
    @(negedge clk);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    reset_start_cycle = cycle;
    reset_release(1, 1);
    wait_ring_usable();
  endtask

  task automatic bring_up(bit sensor_enable, bit alarm_enable);
    wait_resend();
    write_control(1, sensor_enable, alarm_enable);
  endtask

  task automatic standard_traffic(bit [7:0] peers[$]);
    gen_peers = peers;
    gen_eager_permille = 300;
    gen_tags = 0;
    gen_eager_max = 2048;
    auto_grants = 1;
    grant_delay_min = 0;
    grant_delay_max = 63;
  endtask

  // RING READ-BACK
  task automatic check_configuration(string what);
    ring_expect(REG_ID, 16'hFFFF, ID_VALUE, what);
    ring_expect(REG_THRESHOLD, 16'hFFFF, ring_threshold, what);
    ring_expect(REG_SENSOR_CONFIG, 16'hFFFF, ring_sensor_config, what);
    ring_expect(REG_ALARM, 16'hFFFF, ring_alarm, what);
    ring_expect(REG_CONTROL, 16'hFFFE, {13'd0, ring_alarm_enable, ring_sensor_enable, 1'b0}, what);
  endtask

  // The eager threshold is seen only through EAGER_OVER_THRESHOLD, so one post
  // is sent exactly at the threshold and one a byte over it.
  task automatic check_threshold_behaviour(bit [7:0] peer, string what);
    bit [15:0] count_before;
    bit [63:0] key_at;
    bit [63:0] key_over;

    ring_read(REG_OVER, count_before);
    key_at = add_post(peer, 24'($urandom), {16'd0, ring_threshold}, 1);
    key_over = add_post(peer, 24'($urandom), {16'd0, ring_threshold} + 1, 1);
    wait_released(key_at, 2000, {what, ": eager post at the threshold"});
    wait_released(key_over, 2000, {what, ": eager post over the threshold"});
    ring_wait_for(REG_OVER, 16'hFFFF, count_before + 16'd1, {what, ": EAGER_OVER_THRESHOLD"});
  endtask

  task automatic check_alarm_behaviour(string what);
    int period;

    period = 6;
    ring_write(REG_ALARM, 16'h0800);
    write_control(core_run_state == RUN_ON, ring_sensor_enable, 1);
    set_sensor(12'h900, period);
    wait_ring_cycles(4 * period);
    if (ts_alarm !== 1'b1) begin
      fail({what, ": ts_alarm not raised for a code over the threshold"});
    end
    ring_expect(REG_SENSOR_CODE, 16'h0FFF, 16'h0900, what);
    ring_expect(REG_STATUS, STATUS_ALARM, STATUS_ALARM, what);
    set_sensor(12'h7FF, period);
    wait_ring_cycles(4 * period);
    if (ts_alarm !== 1'b0) begin
      fail({what, ": ts_alarm not cleared for a code under the threshold"});
    end
    set_sensor(12'h800, period);
    wait_ring_cycles(4 * period);
    if (ts_alarm !== 1'b1) begin
      fail({what, ": ts_alarm not raised for a code equal to the threshold"});
    end
    write_control(core_run_state == RUN_ON, ring_sensor_enable, 0);
    wait_ring_cycles(4);
    if (ts_alarm !== 1'b0) begin
      fail({what, ": ts_alarm still raised with the alarm disabled"});
    end
    set_sensor(12'h100, period);
  endtask

  // SCENARIOS

  // WORKLOAD
  task automatic scenario_workload();
    bit [7:0] peers[$];
    longint   hdr_start;
    longint   grant_start;
    longint   out_start;
    longint   hdr_offered_start;
    longint   grant_offered_start;
    int       window;
    int       release_permille;
    int       hdr_permille;
    int       grant_permille;
    int       accept_permille;

    note("workload");
    bring_up(1, 0);
    all_peers(peers);
    give_bases(peers, 32'h4000_0000);
    standard_traffic(peers);
    gen_eager_permille = 0;
    grant_delay_max = 400;
    out_ready_permille = 1000;
    gen_on = 1;
    wait_cycles(2000);

    window = 20000;
    hdr_start = hdr_fires;
    grant_start = grant_fires;
    out_start = out_fires;
    hdr_offered_start = hdr_offered;
    grant_offered_start = grant_offered;
    wait_cycles(window);
    release_permille = int'((out_fires - out_start) * 1000 / window);
    hdr_permille = int'((hdr_fires - hdr_start) * 1000 / window);
    grant_permille = int'((grant_fires - grant_start) * 1000 / window);
    accept_permille = (hdr_permille < grant_permille) ? hdr_permille : grant_permille;
    $display("workload window %0d cycles: %0d headers in %0d offered cycles, %0d grants in %0d offered cycles, %0d released",
             window, hdr_fires - hdr_start, hdr_offered - hdr_offered_start,
             grant_fires - grant_start, grant_offered - grant_offered_start, out_fires - out_start);
    $display("FIGURE release_permille %0d", release_permille);
    $display("FIGURE accept_permille %0d", accept_permille);
    if (release_permille < RATE_GOAL) begin
      fail($sformatf("release_permille %0d under %0d", release_permille, RATE_GOAL));
    end
    if (accept_permille < RATE_GOAL) begin
      fail($sformatf("accept_permille %0d under %0d", accept_permille, RATE_GOAL));
    end
    drain(20000);
  endtask

  // LATENCY
  task automatic measure(int kind, bit [7:0] peer, output int edges);
    bit [23:0] tag;
    bit [63:0] key;

    tag = 24'($urandom);
    wait_quiet();
    probe_armed = 0;
    probe_start = -1;
    probe_end = -1;
    case (kind)
      0: begin
        hdr_enable = 0;
        key = add_post(peer, tag, 32'd64, 1);
        wait_cycles(30);
        probe_kind = 0;
        probe_armed = 1;
        hdr_enable = 1;
      end
      1: begin
        key = add_post(peer, tag, 32'd4096, 0);
        wait_cycles(40);
        probe_kind = 1;
        probe_armed = 1;
        grant_queue.push_back(make_grant(peer, tag, {$urandom, $urandom}));
      end
      default: begin
        grant_queue.push_back(make_grant(peer, tag, {$urandom, $urandom}));
        wait_cycles(40);
        hdr_enable = 0;
        key = add_post(peer, tag, 32'd4096, 0);
        wait_cycles(30);
        probe_kind = 0;
        probe_armed = 1;
        hdr_enable = 1;
      end
    endcase
    wait_probe(200);
    edges = (probe_end >= 0) ? int'(probe_end - probe_start - 1) : 999;
    probe_armed = 0;
    wait_released(key, 200, "latency post");
  endtask

  task automatic scenario_latency();
    bit [7:0] peers[$];
    string    names[3];
    int       worst[3];
    int       edges;
    int       expected;
    int       overall;

    note("latency");
    names[0] = "eager";
    names[1] = "grant_last";
    names[2] = "header_last";
    bring_up(0, 0);
    for (int part = 0; part < 4; part++) begin
      peers.push_back(peer_of(2'(part), 6'd0));
      peers.push_back(peer_of(2'(part), 6'd37));
    end
    give_bases(peers, 32'h0100_0000);
    auto_grants = 0;
    out_ready_permille = 1000;
    foreach (worst[k]) begin
      worst[k] = 0;
    end
    foreach (peers[i]) begin
      for (int kind = 0; kind < 3; kind++) begin
        measure(kind, peers[i], edges);
        $display("latency %s peer %0d partition %0d: %0d edges", names[kind], peers[i], part_of(peers[i]), edges);
        // figures of the specification's latency table, as built
        expected = (kind == 0) ? LATENCY_EAGER : (part_of(peers[i]) < 2) ? LATENCY_MATCH + 1 : LATENCY_MATCH;
        if (edges != expected) begin
          fail($sformatf("latency %s of a peer of partition %0d: %0d edges, expected %0d",
                         names[kind], part_of(peers[i]), edges, expected));
        end
        if (edges > worst[kind]) begin
          worst[kind] = edges;
        end
      end
    end
    overall = 0;
    for (int kind = 0; kind < 3; kind++) begin
      $display("latency %s worst %0d edges", names[kind], worst[kind]);
      if (worst[kind] > overall) begin
        overall = worst[kind];
      end
      if (worst[kind] > LATENCY_GOAL) begin
        fail($sformatf("%s latency %0d edges over the goal of %0d", names[kind], worst[kind], LATENCY_GOAL));
      end
    end
    $display("FIGURE latency_cycles %0d", overall);
  endtask

  // CAPACITY
  task automatic scenario_capacity();
    note("capacity");
    bring_up(0, 0);
    capacity_load(0);
    note("capacity_random");
    capacity_load(1);
    drain(20000);
  endtask

  task automatic scenario_capacity_random();
    note("capacity_random");
    bring_up(0, 0);
    capacity_load(1);
    drain(20000);
  endtask

  // Rendezvous posts to sixteen peers of partition 0, eight a bank, with
  // headers, descriptors and wr_desc_ready at full rate. The figures come
  // from a window that starts after 2000 cycles of load.
  task automatic capacity_load(bit shuffle);
    string    name;
    longint   out_start;
    longint   hdr_start;
    longint   grant_start;
    longint   start;
    int       window;
    int       permille;
    int       tenths;
    int       posts_tenths;
    int       occupancy[2];
    string    sram_name[2];

    name = shuffle ? "capacity_random" : "capacity";
    sram_name[0] = "tag";
    sram_name[1] = "data";

    // active peers
    foreach (capacity_index[p]) begin
      capacity_index[p] = -1;
    end
    for (int i = 0; i < CAPACITY_PEERS; i++) begin
      capacity_peer[i] = peer_of(2'd0, 6'(i));
      capacity_index[capacity_peer[i]] = i;
      capacity_count[i] = 0;
      capacity_waiting[i].delete();
      capacity_unmatched[i] = 0;
      capacity_offered[i] = 0;
    end
    capacity_shuffle = shuffle;
    capacity_closing = 0;
    capacity_measure = 0;
    capacity_level = 4 * 16;
    capacity_header_bank = 0;
    capacity_grant_bank = 0;
    capacity_period_sum = 0;
    capacity_period_cycles = 0;
    capacity_descs_made = 0;
    capacity_headers_made = 0;
    gen_on = 0;
    auto_grants = 0;
    hdr_idle_permille = 0;
    desc_idle_permille = 0;
    out_ready_permille = 1000;
    out_pattern.delete();
    capacity_on = 1;
    wait_cycles(2000);

    // measurement window
    window = 10000;
    capacity_list_sum = 0;
    capacity_posts_sum = 0;
    capacity_posts_peak = 0;
    capacity_cycles = 0;
    capacity_hdr_valid = 0;
    capacity_grant_valid = 0;
    foreach (sram_busy[b, k]) begin
      sram_busy[b][k] = 0;
    end
    out_start = out_fires;
    hdr_start = hdr_fires;
    grant_start = grant_fires;
    capacity_measure = 1;
    wait_cycles(window);
    capacity_measure = 0;

    permille = int'((out_fires - out_start) * 1000 / window);
    tenths = int'((capacity_list_sum * 10 + CAPACITY_PEERS * capacity_cycles / 2) /
                  (CAPACITY_PEERS * capacity_cycles));
    $display("%s window %0d cycles: %0d headers, %0d grants, %0d released; header offered in %0d cycles, grant in %0d",
             name, capacity_cycles, hdr_fires - hdr_start, grant_fires - grant_start, out_fires - out_start,
             capacity_hdr_valid, capacity_grant_valid);
    $display("%s unmatched headers a peer %0d.%0d on average, level %0d sixteenths at the end",
             name, tenths / 10, tenths % 10, capacity_level);
    posts_tenths = int'((capacity_posts_sum * 10 + CAPACITY_PEERS * capacity_cycles / 2) /
                        (CAPACITY_PEERS * capacity_cycles));
    $display("%s posts from hq_hdr to wr_desc a peer %0d.%0d on average, %0d at most",
             name, posts_tenths / 10, posts_tenths % 10, capacity_posts_peak);
`ifdef BENCH_PROBES
    foreach (occupancy[k]) begin
      occupancy[k] = 0;
      for (int b = 0; b < 2; b++) begin
        $display("%s bank %0d %s SRAM enabled in %0d of %0d cycles (%0d per thousand)", name, b, sram_name[k],
                 sram_busy[b][k], capacity_cycles, sram_busy[b][k] * 1000 / capacity_cycles);
        if (int'(sram_busy[b][k] * 1000 / capacity_cycles) > occupancy[k]) begin
          occupancy[k] = int'(sram_busy[b][k] * 1000 / capacity_cycles);
        end
      end
    end
`endif
    if (shuffle) begin
      $display("FIGURE partition_random_match_permille %0d", permille);
      $display("FIGURE partition_random_list_tenths %0d", tenths);
    end else begin
      $display("FIGURE partition_match_permille %0d", permille);
      $display("FIGURE partition_list_tenths %0d", tenths);
`ifdef BENCH_PROBES
      $display("FIGURE partition_tag_occupancy_permille %0d", occupancy[0]);
      $display("FIGURE partition_data_occupancy_permille %0d", occupancy[1]);
`endif
      if (tenths < LIST_MIN_TENTHS || tenths > LIST_MAX_TENTHS) begin
        fail($sformatf("lists held %0d tenths of a header on average, outside %0d to %0d",
                       tenths, LIST_MIN_TENTHS, LIST_MAX_TENTHS));
      end
    end

    // every header made and granted
    capacity_closing = 1;
    start = cycle;
    while (capacity_headers_made < capacity_descs_made || hdr_busy || hdr_queue.size() > 0 ||
           grant_busy || grant_queue.size() > 0 || capacity_pending() > 0) begin
      @(negedge clk);
      if (cycle - start > 5000) begin
        fail($sformatf("%s: %0d headers still unmatched after the load stopped", name, capacity_pending()));
        break;
      end
    end
    capacity_on = 0;
    foreach (capacity_index[p]) begin
      capacity_index[p] = -1;
    end
    wait_quiet();
  endtask

  // BACK-PRESSURE
  task automatic scenario_backpressure();
    bit [7:0] peers[$];
    int       pattern[$];

    note("backpressure");
    bring_up(0, 0);
    random_peers(24, peers);
    give_bases(peers, 32'h1000_0000);
    standard_traffic(peers);
    grant_delay_max = 100;
    gen_on = 1;
    pattern = '{0, 1500, 1000, 200, 0, 3000, 500, 400, 20, 800, 0, 700, 1000, 300};
    for (int i = 0; i < pattern.size(); i += 2) begin
      out_ready_permille = pattern[i];
      wait_cycles(pattern[i + 1]);
    end

    // With eligible posts backed up a read starts in nearly every cycle, so
    // each phase of these patterns drops wr_desc_ready in a read cycle.
    note("backpressure_ready_falls_at_read");
    gen_eager_permille = 600;
    grant_delay_max = 20;
    for (int high = 1; high <= 6; high++) begin
      for (int low = 1; low <= 3; low++) begin
        out_pattern.delete();
        repeat (high) out_pattern.push_back(1'b1);
        repeat (low) out_pattern.push_back(1'b0);
        wait_cycles(120 + $urandom_range(3, 0));
      end
    end
    out_pattern = '{1'b1, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0, 1'b0, 1'b1, 1'b1, 1'b1, 1'b0};
    wait_cycles(400);
    // one ready cycle after a long stop
    out_pattern.delete();
    out_pattern.push_back(1'b1);
    repeat (9) out_pattern.push_back(1'b0);
    wait_cycles(600);
    out_pattern.delete();
    drain(20000);
    backpressure_backlog_all_peers();
  endtask

  // BACKLOG OF EVERY PEER
  // With wr_desc stopped every peer gets a head that can leave, so the
  // arbiter, not the read of a fresh head, picks each of them once the
  // output runs again. Eager and rendezvous rounds alternate, and the slots
  // move on from round to round.
  task automatic backpressure_backlog_all_peers();
    bit [7:0]   peers[$];
    bit [127:0] grants[$];
    bit [63:0]  keys[$];

    note("backpressure_backlog_all_peers");
    all_peers(peers);
    give_bases(peers, 32'h1000_0000);
    auto_grants = 0;
    for (int round = 0; round < 4; round++) begin
      keys.delete();
      grants.delete();
      out_ready_permille = 0;
      foreach (peers[i]) begin
        if (round % 2 == 0) begin
          keys.push_back(add_post(peers[i], 24'hB0 + 24'(round), 32'd16, 1));
        end else begin
          keys.push_back(add_post(peers[i], 24'hB0 + 24'(round), 32'd4096, 0));
          grants.push_back(make_grant(peers[i], 24'hB0 + 24'(round), {$urandom, $urandom}));
        end
      end
      wait_quiet_headers();
      foreach (grants[i]) begin
        grant_queue.push_back(grants[i]);
      end
      wait_grants_sent();
      wait_cycles(100);
      out_ready_permille = (round < 2) ? 1000 : 500;
      foreach (keys[i]) begin
        wait_released(keys[i], 3000, "post of a backlog over every peer");
      end
      wait_quiet();
    end

    // Four groups of sixteen peers at a time with six posts each, so that
    // every pick of every group comes from the arbiter with changing slots.
    note("backpressure_backlog_deep_groups");
    for (int round = 0; round < 4; round++) begin
      keys.delete();
      out_ready_permille = 0;
      for (int k = 0; k < 6; k++) begin
        for (int group = round; group < 16; group += 4) begin
          for (int index = 0; index < 16; index++) begin
            keys.push_back(add_post(8'(16 * group + index), 24'hC0 + 24'(k), 32'd16, 1));
          end
        end
      end
      wait_quiet_headers();
      wait_cycles(50);
      out_ready_permille = (round % 2 == 0) ? 1000 : 700;
      foreach (keys[i]) begin
        wait_released(keys[i], 3000, "post of a deep backlog in one group");
      end
      wait_quiet();
    end
    out_ready_permille = 1000;
  endtask

  // CHANNEL SKEW
  task automatic scenario_skew();
    bit [7:0] peers[$];
    longint   last;

    bring_up(0, 0);
    random_peers(32, peers);
    give_bases(peers, 32'h1000_0000);
    standard_traffic(peers);
    out_ready_permille = 1000;

    note("skew_descriptors_lag");
    max_hdr_lead = 0;
    desc_enable = 0;
    gen_on = 1;
    wait_cycles(600);
    last = last_hdr_fire;
    wait_cycles(100);
    if (last_hdr_fire != last) begin
      fail("headers still taken with the descriptor channel stopped");
    end
    $display("skew headers ahead by %0d posts before hq_hdr_ready fell", max_hdr_lead);
    if (max_hdr_lead != ALLOC_DEPTH) begin
      fail($sformatf("headers stopped %0d posts ahead, expected %0d", max_hdr_lead, ALLOC_DEPTH));
    end
    desc_enable = 1;
    wait_cycles(500);

    note("skew_descriptors_lead");
    max_desc_lead = 0;
    hdr_enable = 0;
    wait_cycles(600);
    $display("skew descriptors ahead by %0d posts before hq_desc_ready fell", max_desc_lead);
    if (max_desc_lead != ALLOC_DEPTH) begin
      fail($sformatf("descriptors stopped %0d posts ahead, expected %0d", max_desc_lead, ALLOC_DEPTH));
    end
    hdr_enable = 1;
    wait_cycles(500);

    note("skew_within_limit");
    desc_enable = 0;
    while (model.header_count - model.desc_count < 40) begin
      @(negedge clk);
    end
    desc_enable = 1;
    wait_cycles(1500);
    hdr_enable = 0;
    while (model.desc_count - model.header_count < 40) begin
      @(negedge clk);
    end
    hdr_enable = 1;
    wait_cycles(1500);

    note("skew_random");
    for (int i = 0; i < 12; i++) begin
      hdr_enable = draw(700);
      desc_enable = draw(700);
      hdr_idle_permille = $urandom_range(300, 0);
      desc_idle_permille = $urandom_range(300, 0);
      wait_cycles($urandom_range(400, 50));
    end
    hdr_idle_permille = 0;
    desc_idle_permille = 0;
    drain(20000);
    skew_slot_reuse();
  endtask

  // SLOT REUSE BEHIND RELEASE READS
  // Posts alternate between banks with the allocation, so taking the eager
  // posts at one parity puts every eligible head in one bank. Their reads
  // then keep that bank busy while new eager posts of the same bank wait
  // in the write queue and become heads of empty lists. Every slot has
  // held an older descriptor, which must never leave again.
  task automatic skew_slot_reuse();
    bit [7:0]   peers[$];
    bit [7:0]   eager_peers[$];
    bit [7:0]   rendezvous_peers[$];
    bit [127:0] grants[$];
    longint     mark;
    int         parity;
    int         count;

    note("skew_slot_reuse_behind_reads");
    auto_grants = 0;
    random_peers(96, peers);
    eager_peers = peers[0:47];
    rendezvous_peers = peers[48:95];
    give_bases(eager_peers, 32'h4000_0000);
    out_ready_permille = 1000;
    for (int i = 0; i < 600; i++) begin
      void'(add_post(eager_peers[i % 48], 24'(i), 32'd16, 1));
    end
    wait_quiet();

    desc_held_cycles = 0;
    for (int variant = 0; variant < 6; variant++) begin
      parity = variant % 2;
      grants.delete();
      out_ready_permille = 0;
      mark = hdr_fires;
      for (int i = 0; i < 32; i++) begin
        if (i % 2 == parity) begin
          void'(add_post(eager_peers[i / 2], 24'h300 + 24'(i), 32'd16, 1));
        end else begin
          void'(add_post(rendezvous_peers[i / 2], 24'h300 + 24'(i), 32'd4096, 0));
          grants.push_back(make_grant(rendezvous_peers[i / 2], 24'h300 + 24'(i), {$urandom, $urandom}));
        end
      end
      wait_headers_taken(mark + 32);
      wait_cycles(50);

      out_ready_permille = 1000;
      wait_cycles(2 * (variant / 2));
      for (int i = 0; i < 64; i++) begin
        count = 16 + i / 2;
        if (i % 2 == parity) begin
          void'(add_post(eager_peers[count], 24'h400 + 24'(i), 32'd16, 1));
        end else begin
          void'(add_post(rendezvous_peers[count], 24'h400 + 24'(i), 32'd4096, 0));
          grants.push_back(make_grant(rendezvous_peers[count], 24'h400 + 24'(i), {$urandom, $urandom}));
        end
      end
      wait_cycles(300);
      foreach (grants[i]) begin
        grant_queue.push_back(grants[i]);
      end
      wait_quiet();
    end
    $display("slot reuse: descriptors behind their headers held at hq_desc for %0d cycles", desc_held_cycles);
  endtask

  // GRANT ORDER AND REPEATED TAGS
  task automatic scenario_order();
    bit [7:0]  peers[$];
    bit [7:0]  peer;
    bit [23:0] tags[$];
    bit [23:0] grant_tags[$];
    bit [63:0] key_first;
    bit [63:0] key_second;
    bit [127:0] grant_first;
    bit [127:0] grant_second;
    longint    mark;

    bring_up(0, 0);
    auto_grants = 0;
    out_ready_permille = 1000;

    note("order_repeated_tags");
    for (int part = 0; part < 4; part++) begin
      peer = peer_of(2'(part), 6'(5 + part));
      tags = '{24'h5, 24'h5, 24'h7, 24'h5, 24'h9, 24'h7};
      grant_tags = '{24'h9, 24'h5, 24'h7, 24'h5, 24'h7, 24'h5};
      foreach (tags[i]) begin
        void'(add_post(peer, tags[i], 32'd100000, 0));
      end
      wait_cycles(60);
      foreach (grant_tags[i]) begin
        grant_queue.push_back(make_grant(peer, grant_tags[i], {$urandom, $urandom}));
        wait_cycles($urandom_range(6, 0));
      end
      wait_quiet();
    end

    note("order_random_grants");
    random_peers(8, peers);
    standard_traffic(peers);
    gen_eager_permille = 0;
    gen_tags = 3;
    grant_delay_max = 300;
    hdr_idle_permille = 600;
    gen_on = 1;
    wait_cycles(4000);
    gen_on = 0;
    hdr_idle_permille = 0;
    wait_quiet();
    auto_grants = 0;

    // retire of a peer racing that peer's next header
    note("order_retire_races_append");
    for (int offset = 0; offset < 18; offset++) begin
      peer = peer_of(2'(offset % 4), 6'(20 + offset));
      key_first = add_post(peer, 24'h11, 32'd9000, 0);
      wait_cycles(40);
      hdr_enable = 0;
      key_second = add_post(peer, 24'h22, 32'd9000, 0);
      mark = grant_fires;
      grant_queue.push_back(make_grant(peer, 24'h11, {$urandom, $urandom}));
      while (grant_fires == mark) begin
        @(negedge clk);
      end
      wait_cycles(offset);
      hdr_enable = 1;
      mark = hdr_fires;
      while (hdr_fires == mark) begin
        @(negedge clk);
      end
      wait_cycles(offset % 3);
      grant_queue.push_back(make_grant(peer, 24'h22, {$urandom, $urandom}));
      wait_released(key_second, 400, "second post after a racing retire");
      wait_quiet();
    end

    // the later post matched first, so its record is fetched after the retire
    note("order_late_grant_fetch");
    for (int offset = 0; offset < 12; offset++) begin
      peer = peer_of(2'(offset % 4), 6'(40 + offset));
      key_first = add_post(peer, 24'h33, 32'd9000, 0);
      key_second = add_post(peer, 24'h44, 32'd9000, 0);
      wait_cycles(40);
      grant_first = make_grant(peer, 24'h33, {$urandom, $urandom});
      grant_second = make_grant(peer, 24'h44, {$urandom, $urandom});
      grant_queue.push_back(grant_second);
      wait_cycles(offset);
      grant_queue.push_back(grant_first);
      wait_released(key_second, 400, "post matched ahead of its elder");
      wait_quiet();
    end

    order_same_cycle_events();
    order_record_pressure();
    order_record_buffer_depth();
    order_fetch_round_robin();
    order_notified_head_waits();
    drain(5000);
  endtask

  // TWO EVENTS OF ONE PEER IN ONE CYCLE
  // Each sweep moves the second event across the cycle of the first, so
  // that one step lands both in the same cycle of the release.
  task automatic order_same_cycle_events();
    bit [7:0]  peer;
    bit [63:0] key_first;
    bit [63:0] key_second;
    bit [31:0] limit;
    longint    mark;

    auto_grants = 0;
    out_ready_permille = 1000;

    note("order_append_meets_release");
    peer = peer_of(2'd1, 6'd60);
    give_base_to(peer, 32'h1000_0000);
    for (int gap = 1; gap <= 14; gap++) begin
      desc_budget = 0;
      mark = hdr_fires;
      key_first = add_post(peer, 24'h51, 32'd64, 1);
      key_second = add_post(peer, 24'h52, 32'd64, 1);
      wait_headers_taken(mark + 2);
      wait_cycles(20);
      descriptor_pair(gap);
      wait_released(key_second, 300, $sformatf("eager post appended %0d edges after its elder", gap));
      wait_quiet();
    end
    // the elder leaves after a fetch, because its notification came before its append
    peer = peer_of(2'd2, 6'd61);
    give_base_to(peer, 32'h1000_0000);
    for (int gap = 1; gap <= 24; gap++) begin
      desc_budget = 0;
      mark = hdr_fires;
      key_first = add_post(peer, 24'h53, 32'd4096, 0);
      key_second = add_post(peer, 24'h54, 32'd64, 1);
      wait_headers_taken(mark + 2);
      mark = grant_fires;
      grant_queue.push_back(make_grant(peer, 24'h53, {$urandom, $urandom}));
      wait_grant_taken(mark + 1);
      wait_cycles(30);
      descriptor_pair(gap);
      wait_released(key_second, 300, $sformatf("eager post appended %0d edges after a fetched elder", gap));
      wait_quiet();
    end
    desc_budget = -1;

    note("order_cover_meets_release");
    peer = peer_of(2'd3, 6'd62);
    give_base_to(peer, 32'h0001_0000);
    for (int offset = -8; offset <= 12; offset++) begin
      limit = model.base[peer] + model.eager_bytes[peer] + 32'd100;
      raise_limit(peer, limit);
      wait_credits_sent();
      desc_budget = 0;
      mark = hdr_fires;
      key_first = add_post(peer, 24'h61, 32'd100, 1);
      key_second = add_post(peer, 24'h62, 32'd100, 1);
      wait_headers_taken(mark + 2);
      wait_cycles(20);
      if (offset < 0) begin
        raise_limit(peer, limit + 32'd100);
        wait_cycles(-offset);
        pass_descriptors(2);
      end else begin
        pass_descriptors(2);
        wait_cycles(offset);
        raise_limit(peer, limit + 32'd100);
      end
      wait_released(key_second, 300, $sformatf("parked eager post covered at offset %0d from its elder's append", offset));
      wait_quiet();
    end
    desc_budget = -1;

    note("order_notification_meets_own_append");
    peer = peer_of(2'd0, 6'd63);
    for (int offset = -4; offset <= 16; offset++) begin
      desc_budget = 0;
      mark = hdr_fires;
      key_first = add_post(peer, 24'h71, 32'd4096, 0);
      wait_headers_taken(mark + 1);
      wait_cycles(20);
      if (offset < 0) begin
        pass_descriptors(1);
        wait_cycles(-offset);
        grant_queue.push_back(make_grant(peer, 24'h71, {$urandom, $urandom}));
      end else begin
        mark = grant_fires;
        grant_queue.push_back(make_grant(peer, 24'h71, {$urandom, $urandom}));
        wait_grant_taken(mark + 1);
        wait_cycles(offset);
        pass_descriptors(1);
      end
      wait_released(key_first, 300, $sformatf("rendezvous post appended %0d cycles after its grant", offset));
      wait_quiet();
    end
    desc_budget = -1;
  endtask

  // NOTIFIED HEAD THAT CANNOT LEAVE
  // Peer P posts rendezvous R and then eager E. Eight peers without a base
  // first fill the park table. Where the eager header of a ninth then stays
  // at the decision stage, R's header waits in the skid register, R's grant
  // reaches the partition first and R matches as header last. The output is
  // stopped, so R heads its list but cannot leave when it is notified. In
  // the second round the record buffer is also full of other notified heads,
  // so R's record must be fetched.
  task automatic order_notified_head_waits();
    bit [7:0]   holder;
    bit [7:0]   peer;
    bit [7:0]   filler;
    bit [7:0]   others[$];
    bit [7:0]   parkers[$];
    bit [63:0]  keys[$];
    bit [63:0]  parked_keys[$];
    bit [63:0]  key_rendezvous;
    bit [63:0]  key_eager;
    bit [63:0]  key_holder;
    longint     mark;
    longint     start;

    note("order_notified_head_waits");
    auto_grants = 0;
    for (int round = 0; round < 2; round++) begin
      holder = peer_of(2'd1, 6'(10 + round));
      peer = peer_of(2'(2 + round), 6'(12 + round));
      filler = peer_of(2'd3, 6'(14 + round));
      give_base_to(peer, 32'h1000_0000);
      give_base_to(filler, 32'h1000_0000);
      parkers.delete();
      for (int i = 0; i < 8; i++) begin
        parkers.push_back(8'(200 + 8 * round + i));
      end
      if (base_sent[holder]) begin
        fail($sformatf("bench error, holder peer %0d already based", holder));
      end
      foreach (parkers[i]) begin
        if (base_sent[parkers[i]]) begin
          fail($sformatf("bench error, parking peer %0d already based", parkers[i]));
        end
      end

      // output register and queue full, then other heads notified
      out_ready_permille = 0;
      keys.delete();
      for (int i = 0; i < 3; i++) begin
        keys.push_back(add_post(filler, 24'hC0 + 24'(i), 32'd16, 1));
      end
      if (round == 1) begin
        others.delete();
        for (int i = 0; i < 20; i++) begin
          others.push_back(peer_of(2'(i % 4), 6'(24 + i)));
          keys.push_back(add_post(others[i], 24'hC8, 32'd4096, 0));
        end
      end
      wait_quiet_headers();
      start = cycle;
      while (wr_desc_valid !== 1'b1 && cycle - start < 200) begin
        @(negedge clk);
      end
      foreach (others[i]) begin
        grant_queue.push_back(make_grant(others[i], 24'hC8, {$urandom, $urandom}));
      end
      wait_grants_sent();
      wait_cycles(60);

      // park table full
      mark = hdr_fires;
      parked_keys.delete();
      foreach (parkers[i]) begin
        parked_keys.push_back(add_post(parkers[i], 24'hCF, 32'd32, 1));
      end
      wait_headers_taken(mark + parkers.size());
      wait_cycles(30);

      mark = hdr_fires;
      key_holder = add_post(holder, 24'hD0, 32'd64, 1);
      key_rendezvous = add_post(peer, 24'hD1, 32'd4096, 0);
      key_eager = add_post(peer, 24'hD2, 32'd64, 1);
      // Two are taken where the ninth peer's header is held (that header and
      // R in the skid register), and all three where it is parked.
      wait_headers_taken(mark + 2);
      wait_cycles(50);
      if (hdr_fires < mark + 2 || hdr_fires > mark + 3) begin
        fail($sformatf("%0d of 3 headers taken with the park table full, expected two or three",
                       hdr_fires - mark));
      end
      grant_queue.push_back(make_grant(peer, 24'hD1, {$urandom, $urandom}));
      wait_grants_sent();
      wait_cycles(40);

      // The first round covers the held header, which is then charged at its
      // next decision, and the second frees park entries so that it parks.
      if (round == 0) begin
        give_base(holder, 32'd64);
      end else begin
        foreach (parkers[i]) begin
          give_base(parkers[i], 32'd32);
        end
      end
      wait_headers_taken(mark + 3);
      wait_cycles(150);
      expect_held(key_rendezvous, "notified head with the output stopped");

      out_ready_permille = 1000;
      foreach (keys[i]) begin
        wait_released(keys[i], 1000, "post ahead of the notified head");
      end
      wait_released(key_rendezvous, 1000, "rendezvous head notified while it could not leave");
      wait_released(key_eager, 500, "eager post behind a notified head");
      if (round == 0) begin
        wait_released(key_holder, 500, "eager post of the peer held by the full park table");
        foreach (parkers[i]) begin
          give_base(parkers[i], 32'd32);
        end
      end else begin
        wait_cycles(100);
        expect_held(key_holder, "eager post parked without a base");
        give_base(holder, 32'd64);
      end
      foreach (parked_keys[i]) begin
        wait_released(parked_keys[i], 1000, "parked eager post once its peer has credit");
      end
      wait_released(key_holder, 500, "eager post of the peer held by the full park table");
      wait_quiet();
    end
  endtask

  // LOST ARBITRATION AND A FULL RECORD BUFFER
  task automatic order_record_pressure();
    bit [7:0]   peers[$];
    bit [127:0] grants[$];
    bit [63:0]  keys[$];

    auto_grants = 0;

    // Notifications of head slots arrive on both merged buses while the
    // output is stopped or busy, so they cannot all leave at once.
    note("order_head_notifications_lose_arbitration");
    peers.delete();
    for (int part = 0; part < 4; part++) begin
      for (int index = 0; index < 8; index++) begin
        peers.push_back(peer_of(2'(part), 6'(8 * index + part)));
      end
    end
    for (int round = 0; round < 3; round++) begin
      keys.delete();
      foreach (peers[i]) begin
        keys.push_back(add_post(peers[i], 24'h90 + 24'(round), 32'd4096, 0));
      end
      wait_cycles(120);
      out_ready_permille = (round == 0) ? 1000 : (round == 1) ? 0 : 300;
      // alternate partitions so that both merged buses carry one each cycle
      for (int i = 0; i < 8; i++) begin
        for (int part = 0; part < 4; part++) begin
          grant_queue.push_back(make_grant(peers[8 * part + i], 24'h90 + 24'(round), {$urandom, $urandom}));
        end
      end
      wait_grants_sent();
      wait_cycles(200);
      out_ready_permille = 1000;
      foreach (keys[i]) begin
        wait_released(keys[i], 600, "head post notified while others competed");
      end
      wait_quiet();
    end

    // Three posts a peer matched newest first, so that each release leaves
    // a matched head whose record must be fetched.
    note("order_record_buffer_full");
    for (int round = 0; round < 2; round++) begin
      keys.delete();
      grants.delete();
      foreach (peers[i]) begin
        for (int k = 0; k < 3; k++) begin
          keys.push_back(add_post(peers[i], 24'hA0 + 24'(k), 32'd4096, 0));
          grants.push_back(make_grant(peers[i], 24'hA0 + 24'(k), {$urandom, $urandom}));
        end
      end
      wait_cycles(200);
      out_ready_permille = 0;
      for (int k = 2; k >= 0; k--) begin
        foreach (peers[i]) begin
          grant_queue.push_back(grants[3 * i + k]);
        end
      end
      wait_grants_sent();
      wait_cycles(100);
      if (round == 0) begin
        // a short burst lets the heads go, then the fetched records pile up
        out_ready_permille = 1000;
        wait_cycles(40);
        out_ready_permille = 0;
        wait_cycles(300);
      end else begin
        out_ready_permille = 150;
        wait_cycles(600);
      end
      out_ready_permille = 1000;
      foreach (keys[i]) begin
        wait_released(keys[i], 2000, "post whose record was fetched");
      end
      wait_quiet();
    end
  endtask

  // RECORD BUFFER
  // Sixteen peers from first, those of partitions 2 and 3 ahead, since only
  // the bus of partitions 0 and 1 can store into the last free entry.
  function automatic void record_heads(int first, ref bit [7:0] heads[$]);
    heads.delete();
    for (int pass = 0; pass < 2; pass++) begin
      for (int p = first; p < first + 16; p++) begin
        if ((part_of(8'(p)) < 2'd2) == (pass == 1)) begin
          heads.push_back(8'(p));
        end
      end
    end
  endfunction

  // Stops the output, lets the fillers' posts fill the output register and
  // its queue, and then notifies the heads one at a time, so that each
  // record goes into the record buffer.
  task automatic fill_record_buffer(bit [7:0] fillers[$], bit [7:0] heads[$], bit [23:0] tag);
    out_ready_permille = 0;
    foreach (fillers[i]) begin
      grant_queue.push_back(make_grant(fillers[i], tag, {$urandom, $urandom}));
    end
    wait_grants_sent();
    wait_cycles(60);
    foreach (heads[i]) begin
      grant_queue.push_back(make_grant(heads[i], tag, {$urandom, $urandom}));
      wait_grants_sent();
      wait_cycles(4);
    end
  endtask

  // RECORD BUFFER DEPTH
  // Three posts fill the output and 16 heads the record buffer. The last
  // head's peer has 120 more headers listed, and the grant of the newest
  // one walks them as the output starts again, so a fetch of that peer's
  // record would wait about 120 cycles. Every record is at hand, so all 19
  // descriptors must leave on consecutive edges.
  task automatic order_record_buffer_depth();
    bit [7:0]  fillers[$];
    bit [7:0]  heads[$];
    bit [7:0]  walker;
    bit [63:0] keys[$];
    bit [63:0] walker_keys[$];
    longint    first;
    longint    last;
    longint    mark;

    note("order_record_buffer_depth");
    auto_grants = 0;
    fillers = '{8'd32, 8'd33, 8'd34};
    record_heads(16, heads);
    walker = heads[$];
    foreach (fillers[i]) begin
      keys.push_back(add_post(fillers[i], 24'hE0, 32'd4096, 0));
    end
    foreach (heads[i]) begin
      keys.push_back(add_post(heads[i], 24'hE0, 32'd4096, 0));
    end
    for (int k = 0; k < 120; k++) begin
      walker_keys.push_back(add_post(walker, 24'hE10000 + 24'(k), 32'd4096, 0));
    end
    wait_quiet_headers();
    wait_cycles(40);
    fill_record_buffer(fillers, heads, 24'hE0);
    wait_cycles(100);
    foreach (keys[i]) begin
      expect_held(keys[i], "post with the output stopped");
    end

    mark = grant_fires;
    grant_queue.push_back(make_grant(walker, 24'hE10000 + 24'(walker_keys.size() - 1), {$urandom, $urandom}));
    wait_grant_taken(mark + 1);
    wait_cycles(6);
    out_ready_permille = 1000;
    foreach (keys[i]) begin
      wait_released(keys[i], 500, "post with its record at hand");
    end
    first = released_keys[keys[0]];
    last = first;
    foreach (keys[i]) begin
      first = (released_keys[keys[i]] < first) ? released_keys[keys[i]] : first;
      last = max_long(released_keys[keys[i]], last);
    end
    $display("record buffer: %0d descriptors left in %0d cycles", keys.size(), last - first + 1);
    if (last - first + 1 != keys.size()) begin
      fail($sformatf("%0d descriptors with their records at hand took %0d cycles to leave", keys.size(),
                     last - first + 1));
    end

    for (int k = 0; k < walker_keys.size() - 1; k++) begin
      grant_queue.push_back(make_grant(walker, 24'hE10000 + 24'(k), {$urandom, $urandom}));
    end
    wait_quiet();
  endtask

  // FETCH ROUND ROBIN
  // The output and the record buffer are filled as above, and 33 more heads
  // are then notified, so each of them needs its record fetched: the 16
  // peers of group 9, the 16 of group 10 and one peer of group 12. The fetch
  // pick goes round robin over the groups of 16 peers, so the lone peer must
  // leave before half of the other two groups have.
  task automatic order_fetch_round_robin();
    bit [7:0]  fillers[$];
    bit [7:0]  heads[$];
    bit [7:0]  fetched[$];
    bit [63:0] keys[$];
    bit [63:0] fetched_keys[$];
    bit [63:0] key_lone;
    int        ahead;

    note("order_fetch_round_robin");
    auto_grants = 0;
    fillers = '{8'd35, 8'd36, 8'd37};
    record_heads(48, heads);
    for (int i = 0; i < 16; i++) begin
      fetched.push_back(8'(144 + i));
      fetched.push_back(8'(160 + i));
    end
    foreach (fillers[i]) begin
      keys.push_back(add_post(fillers[i], 24'hE2, 32'd4096, 0));
    end
    foreach (heads[i]) begin
      keys.push_back(add_post(heads[i], 24'hE2, 32'd4096, 0));
    end
    foreach (fetched[i]) begin
      fetched_keys.push_back(add_post(fetched[i], 24'hE2, 32'd4096, 0));
    end
    key_lone = add_post(8'd200, 24'hE2, 32'd4096, 0);
    wait_quiet_headers();
    wait_cycles(40);
    fill_record_buffer(fillers, heads, 24'hE2);
    foreach (fetched[i]) begin
      grant_queue.push_back(make_grant(fetched[i], 24'hE2, {$urandom, $urandom}));
    end
    grant_queue.push_back(make_grant(8'd200, 24'hE2, {$urandom, $urandom}));
    wait_grants_sent();
    wait_cycles(100);

    out_ready_permille = 1000;
    foreach (keys[i]) begin
      wait_released(keys[i], 500, "post with its record at hand");
    end
    foreach (fetched_keys[i]) begin
      wait_released(fetched_keys[i], 1000, "post whose record was fetched");
    end
    wait_released(key_lone, 1000, "post of the lone group whose record was fetched");
    ahead = 0;
    foreach (fetched_keys[i]) begin
      ahead += (released_keys[fetched_keys[i]] < released_keys[key_lone]);
    end
    $display("fetch round robin: lone group's post left after %0d of %0d", ahead, fetched_keys.size());
    if (ahead > fetched_keys.size() / 2) begin
      fail($sformatf("lone group's fetched post left behind %0d of the %0d posts of two other groups",
                     ahead, fetched_keys.size()));
    end
    wait_quiet();
  endtask

  // POST CAP
  task automatic scenario_cap();
    bit [7:0]  peers[$];
    longint    last;
    int        plateau;

    bring_up(0, 0);

    // Eager posts need no partition request, so their headers come back to
    // back up to the cap, and the count reaches exactly 256.
    note("cap_exact_with_back_to_back_headers");
    partition_peers(2'd1, -1, peers);
    give_bases(peers, 32'h4000_0000);
    out_ready_permille = 0;
    part_peak[1] = 0;
    for (int i = 0; i < 300; i++) begin
      void'(add_post(peers[i % peers.size()], 24'(i), 32'd16, 1));
    end
    last = -1;
    while (last != last_hdr_fire) begin
      last = last_hdr_fire;
      wait_cycles(100);
    end
    $display("cap plateau with back-to-back eager headers: %0d posts in partition 1, peak %0d", part_posts[1], part_peak[1]);
    if (part_posts[1] != POST_CAP) begin
      fail($sformatf("partition 1 stopped at %0d posts with back-to-back headers, expected %0d", part_posts[1], POST_CAP));
    end
    out_ready_permille = 1000;
    wait_quiet();

    partition_peers(2'd0, 0, peers);
    standard_traffic(peers);
    gen_eager_permille = 0;

    note("cap_racing_grants");
    grant_delay_min = 0;
    grant_delay_max = 0;
    out_ready_permille = 0;
    part_peak[0] = 0;
    gen_on = 1;
    last = -1;
    while (last != last_hdr_fire) begin
      last = last_hdr_fire;
      wait_cycles(300);
    end
    plateau = part_posts[0];
    $display("cap plateau with racing grants: %0d posts in partition 0", plateau);
    if (cycle - hdr_ready_high < 250) begin
      fail("hq_hdr_ready still rising at the cap");
    end
    if (plateau < POST_CAP / 2) begin
      fail($sformatf("partition filled only to %0d posts", plateau));
    end
    out_ready_permille = 1000;
    wait_cycles(1500);
    gen_on = 0;
    drain(20000);

    note("cap_bank_full_while_released");
    auto_grants = 0;
    keep_unanswered = 1;
    gen_on = 1;
    last = -1;
    while (last != last_hdr_fire) begin
      last = last_hdr_fire;
      wait_cycles(300);
    end
    $display("cap plateau with unmatched headers: %0d posts in partition 0", part_posts[0]);
    for (int round = 0; round < 6; round++) begin
      repeat (12) begin
        if (unanswered.size() > 0) begin
          grant_queue.push_back(unanswered.pop_front());
        end
      end
      wait_cycles($urandom_range(60, 1));
    end
    keep_unanswered = 0;
    auto_grants = 1;
    grant_delay_min = 0;
    grant_delay_max = 0;
    while (unanswered.size() > 0) begin
      grant_queue.push_back(unanswered.pop_front());
    end
    wait_cycles(2000);
    gen_on = 0;
    drain(20000);
    ring_wait_for(REG_DROPPED, 16'hFFFF, 16'h0000, "no grant dropped at the cap");
    $display("cap peak %0d posts in partition 0", part_peak[0]);

    note("cap_every_bank_deep_and_full");
    auto_grants = 0;
    keep_unanswered = 0;
    for (int part = 0; part < 4; part++) begin
      for (int bank = 0; bank < 2; bank++) begin
        cap_bank_reuse(2'(part), bank);
      end
    end
  endtask

  // BANK DEPTH AND REUSE
  // Held headers push the lists of one bank past entry 160, so that walks
  // end on tails in the upper half. After all is freed, exactly 256 grants
  // without a header must fit, which finds an entry that was not returned.
  task automatic cap_bank_reuse(bit [1:0] part, int bank);
    bit [7:0]   peers[$];
    bit [127:0] grants[$];
    bit [15:0]  dropped;
    longint     mark;
    string      what;

    what = $sformatf("partition %0d bank %0d", part, bank);
    partition_peers(part, bank, peers);
    ring_read(REG_DROPPED, dropped);

    // five held headers a peer
    mark = hdr_fires;
    grants.delete();
    for (int k = 0; k < 5; k++) begin
      foreach (peers[i]) begin
        void'(add_post(peers[i], 24'h10000 + 24'(k), 32'd4096, 0));
        grants.push_back(make_grant(peers[i], 24'h10000 + 24'(k), {$urandom, $urandom}));
      end
    end
    wait_headers_taken(mark + 5 * peers.size());
    wait_cycles(50);

    // a grant that walks each list to its tail and parks, then a header
    // that walks the one-entry grant list to its tail and is listed
    foreach (peers[i]) begin
      grant_queue.push_back(make_grant(peers[i], 24'h20000, {$urandom, $urandom}));
    end
    wait_grants_sent();
    wait_cycles(50);
    mark = hdr_fires;
    foreach (peers[i]) begin
      void'(add_post(peers[i], 24'h30000, 32'd4096, 0));
      grants.push_back(make_grant(peers[i], 24'h30000, {$urandom, $urandom}));
    end
    wait_headers_taken(mark + peers.size());
    wait_cycles(50);

    // A grant listed behind a tail that a header has just walked to, which
    // fills the bank to its last entry.
    foreach (peers[i]) begin
      grant_queue.push_back(make_grant(peers[i], 24'h50000, {$urandom, $urandom}));
    end
    wait_grants_sent();
    wait_cycles(50);
    ring_expect(REG_DROPPED, 16'hFFFF, dropped, {what, ": GRANT_DROPPED with the bank deep"});

    // answer every header, then match the parked grants
    foreach (grants[i]) begin
      grant_queue.push_back(grants[i]);
    end
    foreach (peers[i]) begin
      void'(add_post(peers[i], 24'h20000, 32'd4096, 0));
    end
    foreach (peers[i]) begin
      void'(add_post(peers[i], 24'h50000, 32'd4096, 0));
    end
    wait_quiet();

    // an empty bank holds exactly 256 entries
    grants.delete();
    for (int k = 0; k < 8; k++) begin
      foreach (peers[i]) begin
        grant_queue.push_back(make_grant(peers[i], 24'h40000 + 24'(k), {$urandom, $urandom}));
      end
    end
    wait_grants_sent();
    wait_cycles(200);
    ring_expect(REG_DROPPED, 16'hFFFF, dropped, {what, ": GRANT_DROPPED after 256 grants into an empty bank"});
    for (int k = 0; k < 8; k++) begin
      foreach (peers[i]) begin
        void'(add_post(peers[i], 24'h40000 + 24'(k), 32'd4096, 0));
      end
    end
    wait_quiet();
  endtask

  // CREDITS
  task automatic scenario_credit();
    bit [7:0]  peers[$];
    bit [7:0]  peer;
    bit [7:0]  other;
    bit [63:0] keys[$];
    bit [63:0] key;
    bit [63:0] key_behind;
    bit [63:0] key_own;
    bit [63:0] key_other;
    bit [31:0] base;
    longint    mark;
    int        stalls;

    bring_up(0, 0);
    auto_grants = 1;
    grant_delay_min = 0;
    grant_delay_max = 10;
    out_ready_permille = 1000;

    note("credit_short_then_covered");
    peer = 8'd17;
    base = 32'hFFFF_FE00;
    credit_queue.push_back('{peer, base});
    credit_queue.push_back('{peer, base + 1000});
    base_sent[peer] = 1;
    wait_credits_sent();
    keys.delete();
    keys.push_back(add_post(peer, 24'h1, 32'd600, 1));
    keys.push_back(add_post(peer, 24'h2, 32'd600, 1));
    keys.push_back(add_post(peer, 24'h3, 32'd8, 0));
    keys.push_back(add_post(peer, 24'h4, 32'd100, 1));
    wait_released(keys[0], 200, "covered eager post");
    wait_cycles(300);
    expect_held(keys[1], "eager post short of credit");
    expect_held(keys[2], "rendezvous post behind an uncovered eager post");
    credit_queue.push_back('{peer, base + 1200});
    wait_released(keys[2], 300, "posts behind a covered eager post");
    wait_cycles(200);
    expect_held(keys[3], "second eager post short of credit");
    credit_queue.push_back('{peer, base + 1300});
    wait_released(keys[3], 300, "eager post covered by a later return");

    note("credit_host_decides_eager");
    peer = 8'd90;
    base = $urandom;
    credit_queue.push_back('{peer, base});
    credit_queue.push_back('{peer, base + 32'd6000});
    base_sent[peer] = 1;
    wait_credits_sent();
    auto_grants = 0;
    key_behind = add_post(peer, 24'h77, 32'd8, 0);
    key = add_post(peer, 24'h78, 32'd6000, 1);
    wait_cycles(200);
    expect_held(key_behind, "short rendezvous post without a grant");
    grant_queue.push_back(make_grant(peer, 24'h77, {$urandom, $urandom}));
    wait_released(key, 300, "eager post over the threshold with exact credit");
    ring_wait_for(REG_OVER, 16'hFFFF, 16'h0001, "eager post over the threshold counted");
    auto_grants = 1;

    // An eager header of a peer without a base is parked and holds only the
    // later posts of its own peer.
    note("credit_unbased_peer_parked");
    peer = 8'd200;
    other = 8'd201;
    give_base_to(other, 32'h0001_0000);
    mark = hdr_fires;
    key = add_post(peer, 24'h5, 32'd300, 1);
    key_own = add_post(peer, 24'h8, 32'd64, 0);
    key_behind = add_post(other, 24'h6, 32'd50, 1);
    key_other = add_post(other, 24'h7, 32'd50, 0);
    wait_headers_taken(mark + 4);
    wait_released(key_behind, 300, "eager post of another peer behind a parked header");
    wait_released(key_other, 300, "rendezvous post of another peer behind a parked header");
    wait_cycles(200);
    expect_held(key, "eager post of a peer without a base");
    expect_held(key_own, "rendezvous post behind its peer's parked eager post");
    base = 32'h0000_1000;
    credit_queue.push_back('{peer, base});
    base_sent[peer] = 1;
    wait_cycles(200);
    expect_held(key, "eager post against a base alone");
    expect_held(key_own, "rendezvous post behind an eager post short of credit");
    credit_queue.push_back('{peer, base + 300});
    wait_released(key, 300, "eager post after the limit return");
    wait_released(key_own, 300, "rendezvous post behind a charged eager post");
    keys.delete();
    for (int i = 0; i < 8; i++) begin
      keys.push_back(add_post(peer, 24'(i), 32'd1, 1));
    end
    credit_queue.push_back('{peer, base + 308});
    foreach (keys[i]) begin
      wait_released(keys[i], 400, "eager traffic after base and limit");
    end

    credit_waiting_table_full();
    credit_park_table_full();

    // first return of one peer against the charge of another
    note("credit_first_return_meets_charge");
    stalls = 0;
    for (int offset = -3; offset <= 4; offset++) begin
      for (int same_word = 0; same_word < 2; same_word++) begin
        peer = 8'(210 + 4 * (offset + 3) + 2 * same_word);
        other = same_word ? (peer ^ 8'd1) : 8'(150 + 2 * (offset + 3));
        give_base_to(peer, 32'h0001_0000);
        if (offset < 0) begin
          credit_queue.push_back('{other, 32'h2000_0000});
          wait_cycles(-offset);
          key = add_post(peer, 24'h31, 32'd128, 1);
        end else begin
          key = add_post(peer, 24'h31, 32'd128, 1);
          wait_cycles(offset);
          credit_queue.push_back('{other, 32'h2000_0000});
        end
        base_sent[other] = 1;
        // parked while the base write waits, and the base alone does not cover it
        key_behind = add_post(other, 24'h30, 32'd8, 1);
        wait_released(key, 200, "eager post charged beside a first return");
        spend_exact(peer, "peer charged beside a first return");
        wait_cycles(60);
        expect_held(key_behind, "eager post against a base alone");
        credit_queue.push_back('{other, 32'h2000_0100});
        wait_released(key_behind, 300, "eager post decided once its base was written");
        key = add_post(other, 24'h32, 32'd200, 1);
        wait_released(key, 300, "eager post of a peer based beside a charge");
        key = add_post(other, 24'h33, 32'd48, 1);
        wait_released(key, 300, "eager post using the last of the credit");
        key = add_post(other, 24'h34, 32'd1, 1);
        wait_cycles(100);
        expect_held(key, "eager post one byte over the limit");
        credit_queue.push_back('{other, 32'h2000_0101});
        wait_released(key, 300, "eager post after one more byte of credit");
      end
    end

    // First returns in consecutive cycles beside a charge in every cycle,
    // so that the base queue fills and its writes take the port.
    note("credit_base_queue_full");
    peers.delete();
    for (int i = 0; i < 8; i++) begin
      peers.push_back(8'(60 + i));
    end
    give_bases(peers, 32'h1000_0000);
    for (int offset = 0; offset < 5; offset++) begin
      keys.delete();
      for (int i = 0; i < 12; i++) begin
        keys.push_back(add_post(peers[i % 8], 24'h50 + 24'(i), 32'd32, 1));
      end
      wait_cycles(offset);
      for (int i = 0; i < 6; i++) begin
        peer = 8'(100 + 6 * offset + i);
        credit_queue.push_back('{peer, 32'h3000_0000 + 32'(i)});
        base_sent[peer] = 1;
      end
      foreach (keys[i]) begin
        wait_released(keys[i], 400, "eager post charged while first returns queue");
      end
      for (int i = 0; i < 6; i++) begin
        peer = 8'(100 + 6 * offset + i);
        credit_queue.push_back('{peer, 32'h3000_0000 + 32'(i) + 32'd500});
      end
      wait_credits_sent();
      for (int i = 0; i < 6; i++) begin
        spend_exact(8'(100 + 6 * offset + i), "peer based through a full base queue");
      end
      spend_exact(peers[offset], "peer charged while the base queue filled");
    end

    // an eager header meets a return of its own peer
    note("credit_return_meets_own_header");
    for (int offset = -3; offset <= 4; offset++) begin
      peer = 8'(180 + offset + 3);
      credit_queue.push_back('{peer, 32'h5000});
      credit_queue.push_back('{peer, 32'h5000});
      base_sent[peer] = 1;
      wait_credits_sent();
      if (offset < 0) begin
        credit_queue.push_back('{peer, 32'h5000 + 100});
        wait_cycles(-offset);
        key = add_post(peer, 24'h41, 32'd100, 1);
      end else begin
        key = add_post(peer, 24'h41, 32'd100, 1);
        wait_cycles(offset);
        credit_queue.push_back('{peer, 32'h5000 + 100});
      end
      wait_released(key, 300, "eager post covered by a return in its decision cycle");
    end

    note("credit_mixed_traffic");
    random_peers(16, peers);
    standard_traffic(peers);
    gen_eager_permille = 700;
    gen_eager_max = 512;
    for (int i = 0; i < peers.size(); i++) begin
      if (!base_sent[peers[i]]) begin
        give_base(peers[i], 32'd2000);
      end
    end
    gen_on = 1;
    for (int i = 0; i < 160; i++) begin
      wait_cycles(12);
      peer = peers[i % peers.size()];
      if (model.based[peer]) begin
        raise_limit(peer, model.base[peer] + model.eager_bytes[peer] + $urandom_range(3000, 0));
      end
    end
    gen_on = 0;
    drain(20000);
  endtask

  // WAITING TABLE FULL
  // Seven parked heads that no return covers hold charge requests, and the
  // parked head of an eighth peer is charged as soon as a return covers it,
  // since every park entry has its own charge request. Covered posts of
  // other peers still leave, and a peer's own later posts wait behind its
  // head.
  task automatic credit_waiting_table_full();
    bit [7:0]  peers[$];
    bit [7:0]  funded;
    bit [63:0] keys[$];
    bit [63:0] key_own;
    bit [63:0] key_funded;
    longint    mark;

    note("credit_waiting_table_full");
    funded = 8'd99;
    for (int i = 0; i < 8; i++) begin
      peers.push_back(8'(40 + 2 * i));
    end
    foreach (peers[i]) begin
      credit_queue.push_back('{peers[i], 32'h100});
      credit_queue.push_back('{peers[i], 32'h100});
      base_sent[peers[i]] = 1;
    end
    give_base_to(funded, 32'h0001_0000);
    wait_credits_sent();
    for (int i = 0; i < 7; i++) begin
      keys.push_back(add_post(peers[i], 24'h9, 32'd64, 1));
    end
    wait_cycles(100);

    mark = hdr_fires;
    keys.push_back(add_post(peers[7], 24'h9, 32'd64, 1));
    key_own = add_post(peers[0], 24'hA, 32'd8, 0);
    key_funded = add_post(funded, 24'h10, 32'd64, 1);
    wait_headers_taken(mark + 3);
    wait_released(key_funded, 300, "covered post of another peer while seven peers wait for credit");
    wait_cycles(100);
    expect_held(keys[7], "parked head before its covering return");
    credit_queue.push_back('{peers[7], 32'h140});
    wait_released(keys[7], 300, "covered parked head while seven other heads wait for credit");

    credit_queue.push_back('{peers[2], 32'h140});
    wait_released(keys[2], 300, "parked post covered by its return");
    expect_held(keys[0], "parked post without a covering return");
    expect_held(key_own, "rendezvous post behind its peer's parked post");
    credit_queue.push_back('{peers[0], 32'h140});
    wait_released(keys[0], 300, "parked post after its return");
    wait_released(key_own, 300, "rendezvous post behind a charged eager post");
    for (int i = 1; i < 7; i++) begin
      if (i != 2) begin
        credit_queue.push_back('{peers[i], 32'h140});
      end
    end
    for (int i = 1; i < 7; i++) begin
      wait_released(keys[i], 300, "parked post after its return");
    end
  endtask

  // PARK TABLE FULL
  // Parked posts of eight peers, four short of credit and four without a
  // base, and then an eager header of a ninth peer without a base. That post
  // waits for credit and holds only the later posts of its own peer, so a
  // covered post and a rendezvous post of another peer behind it leave.
  // Before it a header of a peer with parked posts still parks.
  task automatic credit_park_table_full();
    bit [7:0]  peers[$];
    bit [7:0]  funded;
    bit [7:0]  holder;
    bit [63:0] keys[$];
    bit [63:0] key_joined;
    bit [63:0] key_funded;
    bit [63:0] key_holder;
    bit [63:0] key_behind;
    bit [63:0] key_queued;
    longint    mark;

    note("credit_park_table_full");
    funded = 8'd99;
    holder = 8'd78;
    for (int i = 0; i < 8; i++) begin
      peers.push_back(8'(70 + i));
    end
    foreach (peers[i]) begin
      if (base_sent[peers[i]]) begin
        fail($sformatf("bench error, parking peer %0d already based", peers[i]));
      end
    end
    if (base_sent[holder]) begin
      fail($sformatf("bench error, holder peer %0d already based", holder));
    end

    // four peers short of credit, four without a base
    for (int i = 0; i < 4; i++) begin
      credit_queue.push_back('{peers[i], 32'h7000});
      credit_queue.push_back('{peers[i], 32'h7000});
      base_sent[peers[i]] = 1;
    end
    wait_credits_sent();
    mark = hdr_fires;
    foreach (peers[i]) begin
      keys.push_back(add_post(peers[i], 24'h20, 32'd16, 1));
    end
    key_joined = add_post(peers[0], 24'h21, 32'd16, 1);
    key_funded = add_post(funded, 24'h22, 32'd16, 1);
    wait_headers_taken(mark + 10);
    wait_released(key_funded, 300, "covered eager post with every park entry in use");

    mark = hdr_fires;
    key_holder = add_post(holder, 24'h23, 32'd16, 1);
    key_behind = add_post(funded, 24'h24, 32'd16, 1);
    key_queued = add_post(funded, 24'h25, 32'd8, 0);
    wait_headers_taken(mark + 3);
    wait_released(key_behind, 400, "covered post of another peer behind the eager post of a ninth peer without credit");
    wait_released(key_queued, 400, "rendezvous post of another peer behind the eager post of a ninth peer without credit");
    expect_held(key_holder, "eager post of a ninth peer without a base");

    // the eight peers are charged, and the ninth once its base and limit come
    for (int i = 0; i < 4; i++) begin
      credit_queue.push_back('{peers[i], (i == 0) ? 32'h7020 : 32'h7010});
    end
    for (int i = 4; i < 8; i++) begin
      give_base(peers[i], 32'd16);
    end
    foreach (keys[i]) begin
      wait_released(keys[i], 400, "parked post after its return");
    end
    wait_released(key_joined, 400, "second parked post of one peer");
    wait_cycles(100);
    expect_held(key_holder, "parked eager post of a peer without a base");
    give_base(holder, 32'd16);
    wait_released(key_holder, 400, "parked eager post after its base and limit");
  endtask

  // RE-BASE
  // The remote adapter of one peer restarts its counts, and software
  // re-bases that peer while the others keep their traffic.
  task automatic scenario_rebase();
    bit [7:0]  peers[$];
    bit [7:0]  busy_peers[$];
    bit [7:0]  peer;
    bit [7:0]  neighbour;     // other half of the peer's regfile word
    bit [7:0]  other;         // keeps a parked post across the re-base
    bit [7:0]  fresh;         // never based
    bit [63:0] keys[$];
    bit [63:0] key;
    bit [63:0] key_other;
    bit [63:0] key_behind;
    bit [63:0] key_own;
    bit [63:0] key_rendezvous;
    bit [31:0] remote_count;
    bit [31:0] remaining;
    longint    mark;
    longint    hdr_start;

    bring_up(0, 0);
    peer = 8'd37;
    neighbour = peer ^ 8'd1;
    other = 8'd150;
    fresh = 8'd222;
    random_peers(12, peers);
    busy_peers.delete();
    foreach (peers[i]) begin
      if (peers[i] != peer && peers[i] != neighbour && peers[i] != other && peers[i] != fresh &&
          busy_peers.size() < 8) begin
        busy_peers.push_back(peers[i]);
      end
    end
    busy_peers.push_back(neighbour);
    peers = busy_peers;
    peers.push_back(peer);
    peers.push_back(other);
    give_bases(peers, 32'h1000_0000);

    note("rebase_traffic_before");
    standard_traffic(busy_peers);
    gen_peers.push_back(peer);
    gen_eager_permille = 500;
    gen_eager_max = 512;
    grant_delay_max = 20;
    out_ready_permille = 1000;
    gen_on = 1;
    wait_cycles(1500);
    gen_on = 0;
    wait_quiet();

    // two eager posts of the peer and one of another are parked short of
    // credit, and a rendezvous post of the peer waits behind them
    note("rebase_parked_posts");
    gen_peers = busy_peers;
    gen_on = 1;
    remaining = model.limit[peer] - model.base[peer] - model.eager_bytes[peer];
    key = add_post(peer, 24'hA0, remaining, 1);
    wait_released(key, 400, "eager post of the peer's last credit before its remote restarts");
    remaining = model.limit[other] - model.base[other] - model.eager_bytes[other];
    key = add_post(other, 24'hA1, remaining, 1);
    wait_released(key, 400, "eager post of another peer's last credit");
    keys.delete();
    keys.push_back(add_post(peer, 24'hA2, 32'd100, 1));
    keys.push_back(add_post(peer, 24'hA3, 32'd200, 1));
    keys.push_back(add_post(peer, 24'hA4, 32'd4096, 0));
    key_other = add_post(other, 24'hA5, 32'd64, 1);
    wait_cycles(300);
    foreach (keys[i]) begin
      expect_held(keys[i], "post of the peer behind its credit before the re-base");
    end
    expect_held(key_other, "eager post of another peer short of credit");

    // The remote restarts from a new count and nothing of the peer is
    // charged until the re-base is applied, so the model can split its posts
    // at the write. The re-base passes the parked posts without a charge.
    note("rebase_register");
    remote_count = draw_base();
    hdr_start = hdr_fires;
    model.rebase(peer);
    base_sent[peer] = 0;
    rebase_write(peer, "re-base of a peer with two parked posts");
    ring_expect(REG_REBASE, 16'hFFFF, 16'h0000, "REBASE reads 0 after a write");
    for (int i = 0; i < 2; i++) begin
      wait_released(keys[i], 400, "parked eager post passed by the re-base");
    end
    wait_released(keys[2], 400, "rendezvous post behind the passed posts");
    wait_cycles(200);
    expect_held(key_other, "another peer's parked post after the re-base");
    if (hdr_fires - hdr_start < 100) begin
      fail($sformatf("only %0d headers of other peers taken across the re-base", hdr_fires - hdr_start));
    end
    gen_on = 0;
    wait_quiet_headers();

    // An eager header of the peer without its new base is parked. It holds
    // the peer's own later posts, and the base alone does not cover it.
    note("rebase_parked_until_base");
    wait_cycles(100);
    mark = hdr_fires;
    key = add_post(peer, 24'hB0, 32'd300, 1);
    key_own = add_post(peer, 24'hB5, 32'd4096, 0);
    key_behind = add_post(busy_peers[0], 24'hB1, 32'd50, 1);
    key_rendezvous = add_post(busy_peers[1], 24'hB2, 32'd50, 0);
    wait_headers_taken(mark + 4);
    wait_released(key_behind, 300, "eager post of another peer beside a re-based peer's parked header");
    wait_released(key_rendezvous, 300, "rendezvous post of another peer beside a re-based peer's parked header");
    wait_cycles(200);
    expect_held(key, "eager post of a re-based peer without its base");
    expect_held(key_own, "rendezvous post behind the parked eager post of a re-based peer");
    credit_queue.push_back('{peer, remote_count});
    base_sent[peer] = 1;
    wait_cycles(200);
    expect_held(key, "eager post charged against the new base alone");
    credit_queue.push_back('{peer, remote_count + 32'd1000});
    wait_released(key, 300, "eager post covered by the first limit after the re-base");
    wait_released(key_own, 300, "rendezvous post behind an eager post charged after the re-base");

    note("rebase_new_window");
    key = add_post(peer, 24'hB3, 32'd700, 1);
    wait_released(key, 300, "eager post that fits the new window");
    key = add_post(peer, 24'hB4, 32'd1, 1);
    wait_cycles(200);
    expect_held(key, "eager post one byte over the new window");
    credit_queue.push_back('{peer, remote_count + 32'd1001});
    wait_released(key, 300, "eager post covered by a later return");
    raise_limit(peer, model.limit[peer] + 32'h0100_0000);
    wait_credits_sent();
    spend_exact(peer, "re-based peer");

    note("rebase_others_undisturbed");
    expect_held(key_other, "another peer's parked post before its return");
    raise_limit(other, model.limit[other] + 32'd1000);
    wait_released(key_other, 300, "another peer's parked post after its own return");
    spend_exact(other, "peer that kept its parked post across the re-base");
    spend_exact(neighbour, "peer sharing the re-based peer's regfile word");
    spend_exact(busy_peers[0], "peer with traffic across the re-base");

    // a re-base of a peer that was never based changes nothing
    note("rebase_unbased_peer");
    model.rebase(fresh);
    rebase_write(fresh, "re-base of a peer that was never based");
    give_first_base(fresh, draw_base(), "peer re-based before its first return");

    // a second restart in mixed traffic over every peer, the re-based one
    // with rendezvous posts only until its base is back
    note("rebase_in_traffic");
    standard_traffic(busy_peers);
    gen_eager_permille = 500;
    gen_eager_max = 512;
    grant_delay_max = 20;
    gen_on = 1;
    wait_cycles(500);
    keys.delete();
    for (int i = 0; i < 4; i++) begin
      keys.push_back(add_post(peer, 24'hC0 + 24'(i), 32'd256, 1));
    end
    for (int i = 0; i < 4; i++) begin
      keys.push_back(add_post(peer, 24'hC4 + 24'(i), 32'd4096, 0));
    end
    wait_released(keys[$], 1000, "posts of the peer before its second restart");
    remote_count = draw_base();
    model.rebase(peer);
    base_sent[peer] = 0;
    rebase_write(peer, "second re-base in traffic");
    for (int i = 0; i < 4; i++) begin
      keys.push_back(add_post(peer, 24'hC8 + 24'(i), 32'd4096, 0));
    end
    wait_cycles(200);
    credit_queue.push_back('{peer, remote_count});
    credit_queue.push_back('{peer, remote_count + 32'd5000});
    base_sent[peer] = 1;
    wait_credits_sent();
    gen_peers.push_back(peer);
    for (int i = 0; i < 100; i++) begin
      wait_cycles(15);
      foreach (gen_peers[k]) begin
        if (model.based[gen_peers[k]] && draw(200)) begin
          raise_limit(gen_peers[k], model.base[gen_peers[k]] + model.eager_bytes[gen_peers[k]] +
                      $urandom_range(3000, 0));
        end
      end
    end
    gen_on = 0;
    foreach (keys[i]) begin
      wait_released(keys[i], 2000, "post of the re-based peer in traffic");
    end
    drain(20000);
  endtask

  // Writes REBASE with two STATUS reads right behind it. Both must show
  // bit 4, because the re-base reaches the core through a two-flop
  // synchronizer and its completion returns through another, so the core
  // cannot have reported it within four ring_clk edges of the write.
  task automatic rebase_write(bit [7:0] peer, string what);
    bit [15:0] value;
    int        waited;

    ring_tx.push_back({OP_WRITE, NODE_ID, REG_REBASE});
    ring_tx.push_back({8'd0, peer});
    for (int i = 0; i < 2; i++) begin
      ring_tx.push_back({OP_READ, NODE_ID, REG_STATUS});
      ring_tx.push_back(16'($urandom));
    end
    waited = 0;
    while (ring_rx.size() < 6) begin
      @(negedge clk);
      waited++;
      if (waited > 400) begin
        fail({what, ": REBASE write and STATUS reads got no answer"});
        ring_rx.delete();
        return;
      end
    end
    if (ring_rx[0] !== {OP_RESPONSE, NODE_ID, REG_REBASE} || ring_rx[1] !== {8'd0, peer}) begin
      fail($sformatf("%s: REBASE write answered with %04h %04h", what, ring_rx[0], ring_rx[1]));
    end
    if (ring_rx[2] !== {OP_RESPONSE, NODE_ID, REG_STATUS}) begin
      fail($sformatf("%s: STATUS read answered with command %04h", what, ring_rx[2]));
    end
    value = ring_rx[3];
    if ((value & (STATUS_REBASE | STATUS_RUN | STATUS_CORE_UP)) !== (STATUS_REBASE | STATUS_RUN | STATUS_CORE_UP)) begin
      fail($sformatf("%s: STATUS reads %04h right after the REBASE write, expected bit 4 set", what, value));
    end
    if (ring_rx[4] !== {OP_RESPONSE, NODE_ID, REG_STATUS}) begin
      fail($sformatf("%s: second STATUS read answered with command %04h", what, ring_rx[4]));
    end
    value = ring_rx[5];
    if ((value & STATUS_REBASE) !== STATUS_REBASE) begin
      fail($sformatf("%s: STATUS reads %04h two messages after the REBASE write, before the core can have applied it",
                     what, value));
    end
    ring_rx.delete();
    ring_wait_for(REG_STATUS, STATUS_REBASE, 16'h0000, {what, ": STATUS[4] falls once applied"});
  endtask

  // CREDIT ISOLATION
  // One peer never sends a credit return, so each of its eager posts is
  // parked, while 24 other peers keep up a steady load of eager posts with
  // ample credit and rendezvous posts with prompt grants. The other peers'
  // descriptors must leave at the rate at which they are offered.
  function automatic longint released_by(bit [7:0] peers[$]);
    longint total;

    total = 0;
    foreach (peers[i]) begin
      total += peer_released[peers[i]];
    end
    return total;
  endfunction

  task automatic scenario_credit_isolation();
    bit [7:0]  peers[$];
    bit [7:0]  live[$];
    bit [7:0]  dead;
    bit [63:0] dead_keys[$];
    bit [31:0] dead_bytes;
    bit [31:0] length;
    bit [31:0] base;
    longint    offered;
    longint    released_start;
    longint    released;
    longint    hdr_start;
    longint    start;
    int        stall;
    int        stall_max;
    int        offered_permille;
    int        release_permille;

    note("isolation_dead_peer_under_load");
    if (core_run_state != RUN_ON) begin
      bring_up(0, 0);
    end
    random_fresh_peers(ISOLATION_PEERS + 1, peers);
    dead = peers[0];
    live = peers[1:ISOLATION_PEERS];
    give_bases(live, 32'h4000_0000);
    standard_traffic(live);
    gen_eager_permille = 500;
    gen_eager_max = 512;
    grant_delay_max = 10;
    out_ready_permille = 1000;
    hdr_idle_permille = 0;
    desc_idle_permille = 0;
    $display("isolation: peer %0d without credit, %0d other peers", dead, live.size());

    offered = 0;
    dead_bytes = 0;
    stall = 0;
    stall_max = 0;
    released_start = 0;
    hdr_start = 0;
    for (int t = 0; t < ISOLATION_WARMUP + ISOLATION_WINDOW; t++) begin
      if (t == ISOLATION_WARMUP) begin
        offered = 0;
        stall_max = 0;
        released_start = released_by(live);
        hdr_start = hdr_fires;
      end
      // The second post of the peer without credit is rendezvous, so that
      // it must wait behind the first.
      if (t % ISOLATION_DEAD_PERIOD == 0) begin
        if (dead_keys.size() == 1) begin
          dead_keys.push_back(add_post(dead, 24'hDEAD, 32'd4096, 0));
        end else begin
          length = $urandom_range(512, 1);
          dead_bytes += length;
          dead_keys.push_back(add_post(dead, 24'(t), length, 1));
        end
      end
      if (draw(ISOLATION_OFFER)) begin
        gen_post();
        offered++;
      end
      @(negedge clk);
      stall = (hq_hdr_valid === 1'b1 && hq_hdr_ready !== 1'b1) ? stall + 1 : 0;
      if (stall > stall_max) begin
        stall_max = stall;
      end
    end
    released = released_by(live) - released_start;
    offered_permille = int'(offered * 1000 / ISOLATION_WINDOW);
    release_permille = int'(released * 1000 / ISOLATION_WINDOW);
    $display("isolation window %0d cycles: %0d posts of other peers offered, %0d released, %0d headers taken, longest hq_hdr stall %0d cycles, %0d headers queued at the end",
             ISOLATION_WINDOW, offered, released, hdr_fires - hdr_start, stall_max, hdr_queue.size());
    $display("FIGURE isolation_release_permille %0d", release_permille);
    if (release_permille * 100 < offered_permille * ISOLATION_SHARE) begin
      fail($sformatf("other peers released %0d per thousand cycles, under %0d%% of the %0d offered",
                     release_permille, ISOLATION_SHARE, offered_permille));
    end
    if (stall_max > ISOLATION_STALL_MAX) begin
      fail($sformatf("hq_hdr held an offered header for %0d cycles, over %0d", stall_max, ISOLATION_STALL_MAX));
    end
    if (hdr_queue.size() > ISOLATION_BACKLOG_MAX) begin
      fail($sformatf("%0d headers queued at the host after the window, over %0d", hdr_queue.size(), ISOLATION_BACKLOG_MAX));
    end

    // every other post leaves, and nothing of the peer without credit
    note("isolation_dead_peer_posts_held");
    start = cycle;
    while (hdr_queue.size() > 0 || desc_queue.size() > 0 || hdr_busy || desc_busy || grant_queue.size() > 0 ||
           grant_busy || net_grants.size() > 0 || model.outstanding > dead_keys.size()) begin
      @(negedge clk);
      if (cycle - start > 5000) begin
        fail($sformatf("%0d posts of other peers still outstanding 5000 cycles after the load stopped",
                       model.outstanding - model.peer_posts[dead].size()));
        break;
      end
    end
    wait_cycles(200);
    if (peer_released[dead] != 0) begin
      fail($sformatf("%0d posts of peer %0d left without a credit return", peer_released[dead], dead));
    end
    if (model.peer_posts[dead].size() != dead_keys.size()) begin
      fail($sformatf("peer %0d holds %0d posts, %0d were offered", dead, model.peer_posts[dead].size(), dead_keys.size()));
    end

    // Credit at last, so that the parked posts are checked in posting order.
    note("isolation_dead_peer_credited");
    base = draw_base();
    credit_queue.push_back('{dead, base});
    base_sent[dead] = 1;
    wait_cycles(200);
    expect_held(dead_keys[0], "parked post against its peer's base alone");
    credit_queue.push_back('{dead, base + dead_bytes});
    foreach (dead_keys[i]) begin
      wait_released(dead_keys[i], 2000, "parked post once its peer has credit");
    end
    wait_quiet();
  endtask

  // CREDIT DEPENDENCY
  // The remote side of peer X sends X's credit only once the posts of peer
  // Y have left at wr_desc, and the host posts Y's messages after X's eager
  // posts. X's posts are parked, so Y's headers must be taken behind them.
  task automatic wait_all_released(bit [63:0] keys[$], int limit, string what);
    longint start;
    int     left;

    start = cycle;
    foreach (keys[i]) begin
      while (!released_keys.exists(keys[i])) begin
        @(negedge clk);
        if (cycle - start > limit) begin
          left = 0;
          foreach (keys[k]) begin
            left += !released_keys.exists(keys[k]);
          end
          fail($sformatf("%s: %0d of %0d posts still outstanding after %0d cycles", what, left, keys.size(), limit));
          return;
        end
      end
    end
  endtask

  // Exactly the credit that the posts taken so far need.
  task automatic send_needed_credit(bit [7:0] peer);
    bit [31:0] base;

    if (!base_sent[peer]) begin
      base = draw_base();
      credit_queue.push_back('{peer, base});
      credit_queue.push_back('{peer, base + model.eager_bytes[peer]});
      base_sent[peer] = 1;
    end else begin
      raise_limit(peer, model.base[peer] + model.eager_bytes[peer]);
    end
  endtask

  task automatic spend_all(bit [7:0] peer);
    bit [31:0] remaining;
    bit [63:0] key;

    remaining = model.limit[peer] - model.base[peer] - model.eager_bytes[peer];
    if (remaining != 0 && !remaining[31]) begin
      key = add_post(peer, 24'hFF, remaining, 1);
      wait_released(key, 400, "eager post of a peer's last credit");
    end
  endtask

  // Each peer of waiting[] posts eager_count parked eager posts, then each
  // peer of freeing[] posts freeing_count posts, eager and rendezvous. The
  // first group's credit is sent once every post of the second has left.
  task automatic dependency_step(bit [7:0] waiting[$], bit [7:0] freeing[$], int eager_count, int freeing_count,
                                 string what);
    bit [63:0] waiting_keys[$];
    bit [63:0] freeing_keys[$];

    for (int k = 0; k < eager_count; k++) begin
      foreach (waiting[i]) begin
        waiting_keys.push_back(add_post(waiting[i], 24'h100 + 24'(k), $urandom_range(512, 1), 1));
      end
    end
    for (int k = 0; k < freeing_count; k++) begin
      foreach (freeing[i]) begin
        freeing_keys.push_back(add_post(freeing[i], 24'h200 + 24'(k), $urandom_range(4096, 1), draw(500)));
      end
    end
    wait_all_released(freeing_keys, DEPENDENCY_TIMEOUT,
                      {what, ": posts taken behind parked eager posts, whose credit waits for them, did not leave (deadlock)"});
    foreach (waiting_keys[i]) begin
      expect_held(waiting_keys[i], {what, ": parked eager post before its credit"});
    end
    foreach (waiting[i]) begin
      send_needed_credit(waiting[i]);
    end
    wait_all_released(waiting_keys, DEPENDENCY_TIMEOUT, {what, ": parked eager posts after their credit"});
  endtask

  task automatic scenario_credit_dependency();
    bit [7:0]  peers[$];
    bit [7:0]  funded[$];
    bit [7:0]  freeing[$];
    bit [7:0]  first;
    bit [7:0]  second;
    bit [63:0] first_keys[$];
    bit [63:0] second_keys[$];
    bit [63:0] freeing_keys[$];

    // It follows other scenarios in one run, so it takes only peers that
    // have had no credit yet.
    if (core_run_state != RUN_ON) begin
      bring_up(0, 0);
    end
    random_fresh_peers(24, peers);
    funded = peers[0:7];
    give_bases(funded, 32'h1000_0000);
    auto_grants = 1;
    grant_delay_min = 0;
    grant_delay_max = 10;
    out_ready_permille = 1000;

    note("dependency_unbased_peer");
    dependency_step('{peers[8]}, '{funded[0]}, 3, 8, "peer without a base");

    // more parked posts of one peer than the waiting table holds
    note("dependency_spent_credit");
    give_base_to(peers[9], 32'd2000);
    spend_all(peers[9]);
    dependency_step('{peers[9]}, '{funded[1], funded[2]}, 6, 6, "peer with its credit spent");

    // the park table exactly full
    note("dependency_eight_parked_peers");
    for (int i = 10; i < 14; i++) begin
      give_base_to(peers[i], 32'd1000);
      spend_all(peers[i]);
    end
    dependency_step(peers[10:17], funded[3:5], 2, 4, "eight peers parked");

    // Y frees X1, whose posts free X2, and X2's headers came first.
    note("dependency_chain");
    first = peers[18];
    second = peers[19];
    freeing = funded[6:7];
    for (int k = 0; k < 3; k++) begin
      second_keys.push_back(add_post(second, 24'h300 + 24'(k), $urandom_range(512, 1), 1));
    end
    for (int k = 0; k < 3; k++) begin
      first_keys.push_back(add_post(first, 24'h310 + 24'(k), $urandom_range(512, 1), 1));
    end
    for (int k = 0; k < 4; k++) begin
      foreach (freeing[i]) begin
        freeing_keys.push_back(add_post(freeing[i], 24'h320 + 24'(k), $urandom_range(4096, 1), draw(500)));
      end
    end
    wait_all_released(freeing_keys, DEPENDENCY_TIMEOUT, "chain: posts that free the first peer's credit did not leave (deadlock)");
    send_needed_credit(first);
    wait_all_released(first_keys, DEPENDENCY_TIMEOUT, "chain: first peer's posts, which free the second peer's credit, did not leave (deadlock)");
    foreach (second_keys[i]) begin
      expect_held(second_keys[i], "chain: parked eager post before its credit");
    end
    send_needed_credit(second);
    wait_all_released(second_keys, DEPENDENCY_TIMEOUT, "chain: second peer's posts after its credit");

    // the same under traffic of the funded peers
    note("dependency_in_traffic");
    standard_traffic(funded);
    gen_eager_permille = 500;
    gen_eager_max = 512;
    grant_delay_max = 10;
    gen_on = 1;
    give_base_to(peers[22], 32'h1000_0000);
    wait_cycles(300);
    dependency_step(peers[20:21], '{peers[22]}, 4, 8, "dependency in traffic");
    gen_on = 0;
    drain(20000);
  endtask

  // HEADERS INTO A BANK FULL OF GRANTS
  // Bank 1 of partition 2 holds 256 grants without a header, parked under
  // tags 800000 + i for peer i mod 32 of the bank.
  task automatic ring_header_into_full_bank();
    bit [7:0]  peers[$];
    bit [63:0] keys[$];
    bit [63:0] key_miss;

    note("ring_header_into_bank_of_grants");
    auto_grants = 0;
    partition_peers(2'd2, 1, peers);

    // a header that finds its grant frees the grant's entry for itself
    keys.push_back(add_post(peers[3], 24'h800003, 32'd4096, 0));
    wait_released(keys[0], 500, "header matching a grant parked in a full bank");
    wait_cycles(50);

    // one grant takes the entry the retire freed, the next finds none
    grant_queue.push_back(make_grant(peers[20], 24'h7F0000, {$urandom, $urandom}));
    wait_grants_sent();
    wait_cycles(50);
    ring_wait_for(REG_DROPPED, 16'hFFFF, 16'd5, "GRANT_DROPPED with one entry free");
    grant_queue.push_back(make_grant(peers[21], 24'h7F0001, {$urandom, $urandom}));
    wait_grants_sent();
    ring_wait_for(REG_DROPPED, 16'hFFFF, 16'd6, "GRANT_DROPPED with the bank full again");

    // A header that finds the bank full waits for an entry, and only the
    // retire of its own peer's elder post can free one. The elder's
    // descriptor is held back until the header has arrived.
    desc_budget = 0;
    ring_header_after_matched_elder(peers[20], 24'h7F0000);

    // A header without a grant of its tag needs an entry that the bank does
    // not have. It is legal, so it must leave once its grant comes, after
    // headers of other peers have matched and freed entries.
    key_miss = add_post(peers[7], 24'h777777, 32'd4096, 0);
    wait_cycles(100);
    keys.delete();
    for (int index = 8; index < 12; index++) begin
      keys.push_back(add_post(peers[index], 24'(32'h800000 + index), 32'd4096, 0));
    end
    foreach (keys[i]) begin
      wait_released(keys[i], 1000, "header matching a parked grant behind a header without an entry");
    end
    grant_queue.push_back(make_grant(peers[7], 24'h777777, {$urandom, $urandom}));
    wait_released(key_miss, 1000, "header taken while its bank was full of grants");
    wait_quiet();
  endtask

  // The elder matches a parked grant and keeps its entry, so the bank stays full.
  task automatic ring_header_after_matched_elder(bit [7:0] peer, bit [23:0] parked_tag);
    bit [63:0] key_elder;
    bit [63:0] key_header;
    longint    mark;

    mark = hdr_fires;
    key_elder = add_post(peer, parked_tag, 32'd4096, 0);
    wait_headers_taken(mark + 1);
    wait_cycles(40);
    mark = hdr_fires;
    key_header = add_post(peer, 24'h7E0001, 32'd4096, 0);
    wait_headers_taken(mark + 1);
    wait_cycles(100);
    desc_budget = -1;
    wait_released(key_elder, 500, "elder post of a header that found its bank full");
    wait_cycles(40);
    grant_queue.push_back(make_grant(peer, 24'h7E0001, {$urandom, $urandom}));
    wait_released(key_header, 1000, "header that waited for its elder's entry");
  endtask

  // HEADER THAT MISSES IN A FULL BANK
  // A bank is filled with grants without a header, but for one entry that a
  // listed header of the peer takes. The peer's next header misses, gives
  // up its peer and parks until an entry frees. The grant of the listed
  // header comes at each offset from the second header, and one entry is
  // then freed by another peer's match, after which both headers must match
  // their grants and leave.
  task automatic ring_header_parks_in_full_bank(bit [1:0] part);
    bit [7:0]  peers[$];
    bit [7:0]  peer;
    bit [7:0]  filler;
    bit [15:0] dropped;
    bit [63:0] key_listed;
    bit [63:0] key_missed;
    bit [63:0] key;
    longint    mark;
    string     what;

    what = $sformatf("partition %0d", part);
    auto_grants = 0;
    partition_peers(part, 0, peers);
    peer = peers[5];
    filler = peers[6];

    // a long grant list for the peer, then the bank filled to its last entry
    ring_read(REG_DROPPED, dropped);
    for (int k = 0; k < 6; k++) begin
      grant_queue.push_back(make_grant(peer, 24'h900000 + 24'(k), {$urandom, $urandom}));
    end
    for (int k = 0; k < 250; k++) begin
      grant_queue.push_back(make_grant(filler, 24'h910000 + 24'(k), {$urandom, $urandom}));
    end
    wait_grants_sent();
    wait_cycles(100);
    ring_expect(REG_DROPPED, 16'hFFFF, dropped, {what, ": GRANT_DROPPED with the bank filled to its last entry"});
    grant_queue.push_back(make_grant(filler, 24'h91FFFF, {$urandom, $urandom}));
    wait_grants_sent();
    dropped++;
    ring_wait_for(REG_DROPPED, 16'hFFFF, dropped, {what, ": GRANT_DROPPED with the bank full"});

    // one entry freed by a match and its retire
    key = add_post(filler, 24'h910000, 32'd4096, 0);
    wait_released(key, 500, {what, ": header matching a grant in a full bank"});
    wait_cycles(40);

    for (int offset = 0; offset < 8; offset++) begin
      mark = hdr_fires;
      key_listed = add_post(peer, 24'h920000 + 24'(offset), 32'd4096, 0);
      wait_headers_taken(mark + 1);
      wait_cycles(40);
      mark = hdr_fires;
      key_missed = add_post(peer, 24'h930000 + 24'(offset), 32'd4096, 0);
      wait_headers_taken(mark + 1);
      wait_cycles(offset);
      grant_queue.push_back(make_grant(peer, 24'h920000 + 24'(offset), {$urandom, $urandom}));
      wait_cycles(150);
      key = add_post(filler, 24'h910001 + 24'(offset), 32'd4096, 0);
      wait_released(key, 500, {what, ": header of another peer matching a grant in a full bank"});
      wait_released(key_listed, 1000, $sformatf("%s: listed header, its grant sent %0d cycles after the next header",
                                                what, offset));
      wait_cycles(40);
      grant_queue.push_back(make_grant(peer, 24'h930000 + 24'(offset), {$urandom, $urandom}));
      wait_released(key_missed, 1000, $sformatf("%s: header that parked in a full bank, offset %0d", what, offset));

      // two entries are free now, and one goes back to a grant
      grant_queue.push_back(make_grant(filler, 24'h920100 + 24'(offset), {$urandom, $urandom}));
      wait_grants_sent();
      wait_cycles(20);
    end
    ring_expect(REG_DROPPED, 16'hFFFF, dropped, {what, ": GRANT_DROPPED after the headers in a full bank"});
  endtask

  // HEADERS WAITING IN BOTH BANKS
  // Bank 1 of partition 2 is filled with 120 headers of one peer and with
  // grants without a header, bank 0 with grants. A header of bank 1 starts
  // to wait for an entry in the first walk context. A grant of the listed
  // peer then walks to its newest header in the second context, so a
  // header of bank 0 that misses meanwhile waits in the third. An entry
  // freed in bank 0 must go to the bank 0 header at once, although the
  // older header still waits for the other bank.
  task automatic ring_headers_wait_in_both_banks();
    bit [7:0]  bank_peers[$];
    bit [7:0]  filler[2];
    bit [7:0]  waiter[2];
    bit [7:0]  lister;
    bit [15:0] dropped;
    bit [63:0] key_waiter[2];
    bit [63:0] lister_keys[$];
    bit [63:0] key;
    longint    mark;

    note("ring_headers_wait_in_both_banks");
    auto_grants = 0;
    for (int bank = 0; bank < 2; bank++) begin
      partition_peers(2'd2, bank, bank_peers);
      filler[bank] = bank_peers[10];
      waiter[bank] = bank_peers[11];
    end
    lister = bank_peers[12];

    // bank 0 still has one free entry, bank 1 has all of them
    ring_read(REG_DROPPED, dropped);
    for (int k = 0; k < 120; k++) begin
      lister_keys.push_back(add_post(lister, 24'hA30000 + 24'(k), 32'd4096, 0));
    end
    wait_quiet_headers();
    for (int k = 0; k < 2; k++) begin
      grant_queue.push_back(make_grant(filler[0], 24'hA00000 + 24'(k), {$urandom, $urandom}));
    end
    for (int k = 0; k < 137; k++) begin
      grant_queue.push_back(make_grant(filler[1], 24'hA10000 + 24'(k), {$urandom, $urandom}));
    end
    wait_grants_sent();
    dropped += 2;
    ring_wait_for(REG_DROPPED, 16'hFFFF, dropped, "GRANT_DROPPED with both banks of partition 2 full");

    mark = hdr_fires;
    key_waiter[1] = add_post(waiter[1], 24'hA20001, 32'd4096, 0);
    wait_headers_taken(mark + 1);
    wait_cycles(40);
    mark = grant_fires;
    grant_queue.push_back(make_grant(lister, 24'hA30000 + 24'(lister_keys.size() - 1), {$urandom, $urandom}));
    wait_grant_taken(mark + 1);
    wait_cycles(10);
    mark = hdr_fires;
    key_waiter[0] = add_post(waiter[0], 24'hA20000, 32'd4096, 0);
    wait_headers_taken(mark + 1);
    wait_cycles(20);

    key = add_post(filler[0], 24'hA00000, 32'd4096, 0);
    wait_released(key, 500, "header matching a grant in a full bank 0");
    wait_cycles(40);
    grant_queue.push_back(make_grant(waiter[0], 24'hA20000, {$urandom, $urandom}));
    wait_released(key_waiter[0], 500, "bank 0 header given a freed entry while an older bank 1 header waits");

    // the lister's posts leave and free bank 1
    for (int k = 0; k < lister_keys.size() - 1; k++) begin
      grant_queue.push_back(make_grant(lister, 24'hA30000 + 24'(k), {$urandom, $urandom}));
    end
    foreach (lister_keys[i]) begin
      wait_released(lister_keys[i], 1000, "listed header in a full bank 1");
    end
    grant_queue.push_back(make_grant(waiter[1], 24'hA20001, {$urandom, $urandom}));
    wait_released(key_waiter[1], 500, "bank 1 header given a freed entry");
    ring_expect(REG_DROPPED, 16'hFFFF, dropped, "GRANT_DROPPED after the headers waiting in both banks");
  endtask

  // GRANT LISTS OF ONE PEER
  // Grants without a header and headers without a grant of one peer,
  // interleaved, so that both lists of the peer grow and shrink together.
  task automatic ring_grant_lists_interleaved();
    bit [7:0]  peers[$];
    bit [23:0] base_tag;

    note("ring_grant_and_header_lists_interleaved");
    auto_grants = 0;
    for (int part = 0; part < 4; part++) begin
      for (int index = 0; index < 8; index++) begin
        peers.push_back(peer_of(2'(part), 6'(6 + index)));
      end
    end
    // each step for eight peers of a partition at once, so that every walk
    // context appends behind a list that it walked to the end
    foreach (peers[i]) begin
      grant_queue.push_back(make_grant(peers[i], 24'h600000 + 24'(16 * i + 1), {$urandom, $urandom}));
    end
    wait_cycles(60);
    foreach (peers[i]) begin
      void'(add_post(peers[i], 24'h600000 + 24'(16 * i + 2), 32'd4096, 0));
    end
    wait_cycles(60);
    foreach (peers[i]) begin
      grant_queue.push_back(make_grant(peers[i], 24'h600000 + 24'(16 * i + 3), {$urandom, $urandom}));
    end
    wait_cycles(60);
    foreach (peers[i]) begin
      void'(add_post(peers[i], 24'h600000 + 24'(16 * i + 3), 32'd4096, 0));
    end
    wait_cycles(60);
    foreach (peers[i]) begin
      grant_queue.push_back(make_grant(peers[i], 24'h600000 + 24'(16 * i + 1), {$urandom, $urandom}));
      grant_queue.push_back(make_grant(peers[i], 24'h600000 + 24'(16 * i + 4), {$urandom, $urandom}));
    end
    wait_cycles(60);
    foreach (peers[i]) begin
      void'(add_post(peers[i], 24'h600000 + 24'(16 * i + 4), 32'd4096, 0));
      void'(add_post(peers[i], 24'h600000 + 24'(16 * i + 1), 32'd4096, 0));
    end
    wait_cycles(60);
    foreach (peers[i]) begin
      grant_queue.push_back(make_grant(peers[i], 24'h600000 + 24'(16 * i + 2), {$urandom, $urandom}));
    end
    wait_cycles(60);
    foreach (peers[i]) begin
      void'(add_post(peers[i], 24'h600000 + 24'(16 * i + 1), 32'd4096, 0));
    end
    wait_quiet();

    // Headers take the middle, the tail and the head of grant lists, eight
    // peers of a partition at a time so that every walk context takes part.
    // A grant appended after a tail was taken must still be found.
    note("ring_headers_take_listed_grants_out_of_order");
    peers.delete();
    for (int part = 0; part < 4; part++) begin
      for (int index = 0; index < 8; index++) begin
        peers.push_back(peer_of(2'(part), 6'(40 + index)));
      end
    end
    foreach (peers[i]) begin
      for (int k = 1; k <= 4; k++) begin
        grant_queue.push_back(make_grant(peers[i], 24'h610000 + 24'(16 * i + k), {$urandom, $urandom}));
      end
    end
    wait_grants_sent();
    wait_cycles(40);
    foreach (peers[i]) begin
      void'(add_post(peers[i], 24'h610000 + 24'(16 * i + 2), 32'd4096, 0));
    end
    foreach (peers[i]) begin
      void'(add_post(peers[i], 24'h610000 + 24'(16 * i + 4), 32'd4096, 0));
    end
    wait_quiet();
    foreach (peers[i]) begin
      grant_queue.push_back(make_grant(peers[i], 24'h610000 + 24'(16 * i + 5), {$urandom, $urandom}));
    end
    wait_grants_sent();
    wait_cycles(40);
    foreach (peers[i]) begin
      void'(add_post(peers[i], 24'h610000 + 24'(16 * i + 5), 32'd4096, 0));
    end
    foreach (peers[i]) begin
      void'(add_post(peers[i], 24'h610000 + 24'(16 * i + 1), 32'd4096, 0));
    end
    foreach (peers[i]) begin
      void'(add_post(peers[i], 24'h610000 + 24'(16 * i + 3), 32'd4096, 0));
    end
    wait_quiet();
  endtask

  // PROTOCOL ERRORS, RING AND SENSOR
  task automatic scenario_ring();
    bit [7:0]   peers[$];
    bit [15:0]  value;
    bit [15:0]  command;
    bit [15:0]  data;
    bit [5:0]   node;
    bit [63:0]  key;
    bit [31:0]  base;
    int         discarded;

    note("ring_registers");
    wait_resend();
    ring_expect(REG_ID, 16'hFFFF, ID_VALUE, "ID");
    ring_expect(REG_CONTROL, 16'hFFFF, 16'h0000, "CONTROL after reset");
    ring_expect(REG_THRESHOLD, 16'hFFFF, THRESHOLD_DEFAULT, "EAGER_THRESHOLD after reset");
    ring_expect(REG_SENSOR_CONFIG, 16'hFFFF, 16'h0000, "SENSOR_CONFIG after reset");
    ring_expect(REG_ALARM, 16'hFFFF, ALARM_DEFAULT, "ALARM_THRESHOLD after reset");
    ring_expect(REG_STATUS, 16'hFFFF, STATUS_CORE_UP, "STATUS after reset");
    ring_expect(REG_DROPPED, 16'hFFFF, 16'h0000, "GRANT_DROPPED after reset");
    ring_expect(REG_DISCARDED, 16'hFFFF, 16'h0000, "GRANT_DISCARDED after reset");
    ring_expect(REG_OVER, 16'hFFFF, 16'h0000, "EAGER_OVER_THRESHOLD after reset");
    for (int addr = 16'h0B; addr < 16'h100; addr += 16'h1D) begin
      ring_expect(8'(addr), 16'hFFFF, 16'h0000, "unused address");
    end
    ring_expect(REG_REBASE, 16'hFFFF, 16'h0000, "REBASE reads 0");

    ring_write(REG_THRESHOLD, 16'h1234);
    ring_write(REG_SENSOR_CONFIG, 16'h00A5);
    ring_write(REG_ALARM, 16'h0ABC);
    ring_expect(REG_THRESHOLD, 16'hFFFF, 16'h1234, "EAGER_THRESHOLD written");
    ring_expect(REG_SENSOR_CONFIG, 16'hFFFF, 16'h00A5, "SENSOR_CONFIG written");
    ring_expect(REG_ALARM, 16'hFFFF, 16'h0ABC, "ALARM_THRESHOLD written");
    ring_write(REG_THRESHOLD, THRESHOLD_DEFAULT);
    ring_write(REG_SENSOR_CONFIG, 16'h0000);
    ring_write(REG_ALARM, ALARM_DEFAULT);

    // bits outside a field are not stored
    ring_message(OP_WRITE, NODE_ID, REG_SENSOR_CONFIG, 16'hFF5A, command, data);
    ring_message(OP_WRITE, NODE_ID, REG_ALARM, 16'hF123, command, data);
    ring_message(OP_WRITE, NODE_ID, REG_CONTROL, 16'hFFF8, command, data);
    ring_expect(REG_SENSOR_CONFIG, 16'hFFFF, 16'h005A, "SENSOR_CONFIG keeps bits 7:0");
    ring_expect(REG_ALARM, 16'hFFFF, 16'h0123, "ALARM_THRESHOLD keeps bits 11:0");
    ring_expect(REG_CONTROL, 16'hFFFF, 16'h0000, "CONTROL keeps bits 2:0");
    ring_write(REG_SENSOR_CONFIG, 16'h0000);
    ring_write(REG_ALARM, ALARM_DEFAULT);

    // read-only and unused registers ignore writes
    ring_message(OP_WRITE, NODE_ID, REG_ID, 16'h0000, command, data);
    ring_message(OP_WRITE, NODE_ID, REG_STATUS, 16'hFFFF, command, data);
    ring_message(OP_WRITE, NODE_ID, REG_SENSOR_CODE, 16'h0777, command, data);
    ring_message(OP_WRITE, NODE_ID, REG_DROPPED, 16'h1111, command, data);
    ring_message(OP_WRITE, NODE_ID, REG_DISCARDED, 16'h1212, command, data);
    ring_message(OP_WRITE, NODE_ID, REG_OVER, 16'h1313, command, data);
    ring_message(OP_WRITE, NODE_ID, 8'h0F, 16'h2222, command, data);
    ring_message(OP_WRITE, NODE_ID, 8'h40, 16'h3333, command, data);
    ring_expect(REG_ID, 16'hFFFF, ID_VALUE, "ID after a write");
    ring_expect(REG_STATUS, 16'hFFFF, STATUS_CORE_UP, "STATUS after a write");
    ring_expect(REG_SENSOR_CODE, 16'hFFFF, {4'd0, thermal_sensor_env::code_value}, "SENSOR_CODE after a write");
    ring_expect(REG_DROPPED, 16'hFFFF, 16'h0000, "GRANT_DROPPED after a write");
    ring_expect(REG_DISCARDED, 16'hFFFF, 16'h0000, "GRANT_DISCARDED after a write");
    ring_expect(REG_OVER, 16'hFFFF, 16'h0000, "EAGER_OVER_THRESHOLD after a write");
    ring_expect(8'h0F, 16'hFFFF, 16'h0000, "unused address after a write");
    ring_expect(8'h40, 16'hFFFF, 16'h0000, "unused address after a write");

    note("ring_pass_through");
    for (int i = 0; i < 40; i++) begin
      node = 6'($urandom);
      if (node == NODE_ID) begin
        ring_message(OP_RESPONSE, node, 8'($urandom), 16'($urandom), command, data);
      end else begin
        ring_message(2'($urandom_range(3, 1)), node, 8'($urandom), 16'($urandom), command, data);
      end
      if (draw(300)) begin
        ring_read(REG_ID, value);
        if (value !== ID_VALUE) begin
          fail($sformatf("ID read %04h between passing messages", value));
        end
      end
    end
    // back-to-back messages with no idle flit between them
    for (int i = 0; i < 6; i++) begin
      ring_tx.push_back({OP_READ, 6'h3F, 8'h01});
      ring_tx.push_back(16'($urandom));
      ring_tx.push_back({OP_READ, NODE_ID, REG_ID});
      ring_tx.push_back(16'($urandom));
    end
    wait_ring_cycles(30);
    for (int i = 0; i < 6; i++) begin
      if (ring_rx.size() < 4) begin
        fail("back-to-back ring messages lost");
        break;
      end
      void'(ring_rx.pop_front());
      void'(ring_rx.pop_front());
      void'(ring_rx.pop_front());
      value = ring_rx.pop_front();
      if (value !== ID_VALUE) begin
        fail($sformatf("back-to-back ID read %04h", value));
      end
    end
    ring_rx.delete();

    note("ring_grants_while_stopped");
    discarded = 0;
    for (int i = 0; i < 7; i++) begin
      grant_queue.push_back(make_grant(8'($urandom), 24'($urandom), {$urandom, $urandom}));
      discarded++;
    end
    wait_grants_sent();
    ring_wait_for(REG_DISCARDED, 16'hFFFF, 16'(discarded), "GRANT_DISCARDED counts grants while run is 0");
    ring_expect(REG_CONTROL, 16'h0001, 16'h0000, "CONTROL.run still 0");
    hdr_enable = 1;
    void'(add_post(8'd3, 24'h1, 32'd10, 0));
    wait_cycles(100);
    if (model.header_count != 0) begin
      fail("header taken while run is 0");
    end

    // returns while run is 0 leave the peer unbased
    note("ring_returns_while_stopped");
    base = $urandom;
    credit_queue.push_back('{8'd77, base - 32'h100});
    credit_queue.push_back('{8'd77, base + 32'h7000_0000});
    credit_queue.push_back('{8'd76, base});
    wait_credits_sent();
    ring_expect(REG_DISCARDED, 16'hFFFF, 16'(discarded), "GRANT_DISCARDED does not count returns");

    bring_up(0, 0);
    ring_expect(REG_CONTROL, 16'hFFFF, 16'h0001, "CONTROL.run after the write");
    grant_queue.push_back(make_grant(8'd3, 24'h1, {$urandom, $urandom}));
    wait_quiet();
    give_first_base(8'd77, base, "peer with returns discarded while run was 0");

    // a CONTROL write with bit 0 at 0 leaves run set
    note("ring_run_write_of_zero_ignored");
    ring_write(REG_CONTROL, 16'h0000);
    wait_ring_cycles(12);
    ring_expect(REG_STATUS, STATUS_RUN, STATUS_RUN, "STATUS.run after a CONTROL write of 0");
    ring_expect(REG_CONTROL, 16'h0001, 16'h0001, "CONTROL.run after a write of 0");
    key = add_post(8'd4, 24'h2, 32'd10, 0);
    grant_queue.push_back(make_grant(8'd4, 24'h2, {$urandom, $urandom}));
    wait_released(key, 500, "rendezvous post after a CONTROL write of 0");
    ring_expect(REG_DISCARDED, 16'hFFFF, 16'(discarded), "no grant discarded after a CONTROL write of 0");
    wait_quiet();

    ring_grant_lists_interleaved();

    note("ring_grants_dropped_bank_full");
    partition_peers(2'd2, 1, peers);
    for (int i = 0; i < 256 + 5; i++) begin
      grant_queue.push_back(make_grant(peers[i % peers.size()], 24'(32'h800000 + i), {$urandom, $urandom}));
    end
    wait_grants_sent();
    ring_wait_for(REG_DROPPED, 16'hFFFF, 16'd5, "GRANT_DROPPED after a bank filled with grants");
    ring_expect(REG_DISCARDED, 16'hFFFF, 16'(discarded), "GRANT_DISCARDED unchanged with run set");
    // other partitions and banks still work with one bank full of grants
    partition_peers(2'd2, 0, peers);
    standard_traffic(peers);
    gen_eager_permille = 0;
    gen_on = 1;
    wait_cycles(600);
    gen_on = 0;
    wait_quiet();
    ring_header_into_full_bank();

    // A write of run while the ring side sees the core in reset is dropped.
    note("ring_run_cleared_by_core_reset");
    reset_assert(1, 0);
    wait_core_reset_acted();
    wait_cycles(200);
    ring_expect(REG_STATUS, STATUS_CORE_UP | STATUS_RUN, 16'h0000, "STATUS during a long core reset");
    ring_write(REG_CONTROL, 16'h0001);
    wait_cycles(40);
    reset_start_cycle = cycle - core_reset_cycles;
    reset_release(1, 0);
    wait_resend();
    ring_expect(REG_DROPPED, 16'hFFFF, 16'h0000, "GRANT_DROPPED cleared by the core reset");
    ring_expect(REG_DISCARDED, 16'hFFFF, 16'h0000, "GRANT_DISCARDED cleared by the core reset");
    ring_expect(REG_CONTROL, 16'h0001, 16'h0000, "CONTROL.run cleared by the core reset");
    void'(add_post(8'd5, 24'h3, 32'd10, 0));
    wait_cycles(200);
    ring_expect(REG_STATUS, STATUS_RUN, 16'h0000, "run written during the core reset");
    if (model.header_count != 0) begin
      fail("header taken after a run write made during the core reset");
    end
    bring_up(0, 0);
    grant_queue.push_back(make_grant(8'd5, 24'h3, {$urandom, $urandom}));
    wait_quiet();

    note("ring_sensor_and_alarm");
    set_sensor(12'h345, 5);
    wait_ring_cycles(30);
    ring_expect(REG_SENSOR_CODE, 16'hFFFF, 16'h0345, "SENSOR_CODE");
    if (ts_alarm !== 1'b0) begin
      fail("ts_alarm raised with the alarm disabled");
    end
    ring_write(REG_SENSOR_CONFIG, 16'h005A);
    check_sensor_outputs(8'h00, 0, "sensor configured but disabled");
    write_control(1, 1, 0);
    check_sensor_outputs(8'h5A, 0, "sensor enabled");
    ring_expect(REG_CONTROL, 16'hFFFF, 16'h0003, "CONTROL with the sensor enabled");
    ring_write(REG_SENSOR_CONFIG, 16'h00C3);
    check_sensor_outputs(8'hC3, 0, "sensor configuration changed while enabled");
    check_alarm_behaviour("alarm");
    set_sensor(12'hFFF, 5);
    ring_write(REG_ALARM, 16'h0FFF);
    write_control(1, 1, 1);
    wait_ring_cycles(30);
    if (ts_alarm !== 1'b1) begin
      fail("ts_alarm not raised at the top code");
    end
    set_sensor(12'h000, 5);
    ring_write(REG_ALARM, 16'h0000);
    wait_ring_cycles(30);
    if (ts_alarm !== 1'b1) begin
      fail("ts_alarm not raised with a zero threshold");
    end
    write_control(1, 0, 0);
    check_sensor_outputs(8'h00, 0, "sensor and alarm disabled");
    ring_write(REG_ALARM, ALARM_DEFAULT);
    set_sensor(12'h100, 16);

    note("ring_threshold_controls_counter");
    random_peers(4, peers);
    give_bases(peers, 32'h0100_0000);
    set_threshold(16'h0040);
    check_threshold_behaviour(peers[0], "threshold 0x40");
    set_threshold(16'hFFFF);
    ring_read(REG_OVER, value);
    key = add_post(peers[1], 24'h5, 32'h0000_FFFF, 1);
    wait_released(key, 500, "eager post at the top threshold");
    wait_cycles(100);
    ring_expect(REG_OVER, 16'hFFFF, value, "EAGER_OVER_THRESHOLD with the top threshold");
    set_threshold(THRESHOLD_DEFAULT);
    check_threshold_behaviour(peers[2], "default threshold");

    // The banks stay full of grants until the reset below clears them.
    note("ring_header_parks_in_full_bank");
    for (int part = 0; part < 4; part++) begin
      ring_header_parks_in_full_bank(2'(part));
    end
    ring_headers_wait_in_both_banks();

    // In functional mode the readies of an idle unit stay 1 up to the 4th
    // edge after rst_n falls.
    note("ring_readies_through_reset_fall");
    wait_quiet();
    readies_through_fall = 1;
    reset_assert(1, 0);
    wait_core_reset_acted();
    readies_through_fall = 0;
    reset_release(1, 0);
    wait_resend();
    bring_up(0, 0);

    // With scan_mode at 1 the resets follow their pins, so the readies are
    // cleared at the first edge after rst_n falls rather than the fourth.
    note("ring_scan_mode_resets");
    wait_quiet();
    scan_mode = 1'b1;
    wait_cycles(4);
    if (hq_hdr_ready !== 1'b1 || hq_desc_ready !== 1'b1 || wr_grant_ready !== 1'b1) begin
      fail($sformatf("readies %b%b%b with an idle unit in scan mode", hq_hdr_ready, hq_desc_ready, wr_grant_ready));
    end
    reset_assert(1, 1);
    wait_cycles(2);
    if (hq_hdr_ready !== 1'b0 || hq_desc_ready !== 1'b0 || wr_grant_ready !== 1'b0) begin
      fail($sformatf("readies %b%b%b at the second edge after rst_n fell in scan mode",
                     hq_hdr_ready, hq_desc_ready, wr_grant_ready));
    end
    wait_cycles(6);
    scan_mode = 1'b0;
    reset_release(1, 1);
    wait_ring_usable();
    ring_rx.delete();
    wait_resend();
    ring_expect(REG_STATUS, STATUS_RUN, 16'h0000, "run after a reset in scan mode");
    bring_up(0, 0);
    key = add_post(peers[3], 24'h6, 32'd10, 0);
    grant_queue.push_back(make_grant(peers[3], 24'h6, {$urandom, $urandom}));
    wait_released(key, 500, "post after a reset in scan mode");
  endtask

  // RESETS
  // Each pass lands one reset a given number of core cycles after the ring
  // node has taken a write of EAGER_THRESHOLD, so the sweep covers every
  // cycle of that transfer to the core. The last two peers of the list are
  // kept out of the background traffic, so that their probe posts do not
  // queue behind long lists.
  task automatic reset_pass(bit core, bit ring, int offset, bit [7:0] peers[$]);
    bit [15:0]  value;
    bit [127:0] stale[$];
    bit [63:0]  keys[$];
    bit [7:0]   probe_peer;
    bit [31:0]  base;
    bit [31:0]  wrong_base;
    longint     target;
    string      what;
    string      names[3];
    int         discarded;

    what = $sformatf("%s reset at offset %0d", reset_name(core, ring), offset);
    probe_peer = peers[peers.size() - 2];
    standard_traffic(peers[0:peers.size() - 3]);
    gen_eager_max = 200;
    gen_on = 1;
    wait_cycles($urandom_range(120, 40));

    // In every other pass wr_desc stops before the reset, so that it meets
    // retires that wait for their descriptors' transfers.
    if (offset % 2 == 1) begin
      out_ready_permille = 0;
    end
    value = 16'($urandom_range(16'h1F00, 16'h0100));
    target = ring_flits_taken + 2;
    ring_tx.push_back({OP_WRITE, NODE_ID, REG_THRESHOLD});
    ring_tx.push_back(value);
    while (ring_flits_taken < target) begin
      @(negedge clk);
    end
    wait_cycles(offset);
    ring_threshold = value;

    // grants still in the network for headers taken before the reset
    stale.delete();
    if (core) begin
      foreach (net_grants[i]) begin
        if (stale.size() < 4) begin
          stale.push_back(net_grants[i].data);
        end
      end
      if (stale.size() == 0) begin
        stale.push_back(make_grant(peers[0], 24'h55, {$urandom, $urandom}));
      end
    end
    reset_assert(core, ring);

    if (core) begin
      wait_core_reset_acted();

      // Offers stand from inside the reset, so that each port meets its
      // first accepting edge. Every stale grant is discarded, and a header
      // with its peer and tag follows once run is set, which would take the
      // record of a stale grant that was kept.
      keys.delete();
      foreach (stale[i]) begin
        grant_queue.push_back(stale[i]);
        keys.push_back(add_post(stale[i][7:0], stale[i][31:8], 32'd5000, 0));
      end
      auto_grants = 1;
      grant_delay_min = 2;
      grant_delay_max = 20;

      // Returns at every edge up to the first transfer meet run at 0. Had
      // one been taken, the probe peer would be based on a wrong value,
      // above or below its true base.
      base = $urandom;
      wrong_base = draw(500) ? base + 32'h4000_0000 : base - 32'h4000_0000;
      reset_credit_peer = probe_peer;
      for (int index = 1; index <= CORE_FIRST_TRANSFER; index++) begin
        reset_credit_limit[index] = wrong_base + 32'(index);
      end
      reset_credit_on = 1;
    end
    if (ring) begin
      while (ring_low_edges < 1) begin
        @(negedge clk);
      end
      // a write sent while the node is in reset must not act
      ring_tx.push_back({OP_WRITE, NODE_ID, REG_ALARM});
      ring_tx.push_back(16'h0123);
    end
    // The master's first flit comes at the 4th edge after the rise, and in
    // every other pass at the 3rd, the first that the node takes.
    ring_first_send = (offset % 2 == 0) ? RING_FIRST_FLIT : RING_FIRST_SEND;
    reset_release(core, ring);
    out_ready_permille = 1000;

    wait_ring_usable();
    ring_rx.delete();
    if (ring) begin
      ring_write(REG_SENSOR_CONFIG, 16'h003C);
      if (ring_first_flit_edge != ring_first_send) begin
        fail($sformatf("%s: first flit taken at ring edge %0d after the rise, expected %0d",
                       what, ring_first_flit_edge, ring_first_send));
      end
    end
    ring_first_send = RING_FIRST_SEND;
    if (core) begin
      while (reset_credit_on) begin
        @(negedge clk);
      end
      wait_grants_sent();
    end

    wait_resend();
    if (core) begin
      discarded = stale.size();
      ring_wait_for(REG_DISCARDED, 16'hFFFF, 16'(discarded), {what, ": grants from before the reset discarded"});
      ring_expect(REG_STATUS, STATUS_RUN, 16'h0000, {what, ": run after the reset"});

      // a late grant and a late return, both still before run is set
      grant_queue.push_back(make_grant(stale[0][7:0], stale[0][31:8], {$urandom, $urandom}));
      credit_queue.push_back('{probe_peer, wrong_base});
      wait_grants_sent();
      wait_credits_sent();
      discarded++;
      ring_wait_for(REG_DISCARDED, 16'hFFFF, 16'(discarded), {what, ": late grant discarded while run is 0"});
      if (model.header_count != 0) begin
        fail($sformatf("%s: %0d headers taken before run was set", what, model.header_count));
      end

      // The remote sends bases and then limits only once run is set.
      write_control(1, ring_sensor_enable, ring_alarm_enable);
      give_bases({peers[0:peers.size() - 3], peers[peers.size() - 1]}, 32'h1000_0000);
      give_first_base(probe_peer, base, what);
      foreach (keys[i]) begin
        wait_released(keys[i], 2000, {what, ": header with the tag of a stale grant"});
      end

      // Every port met its first accepting edge with an offer.
      names = '{"hq_hdr", "hq_desc", "wr_grant"};
      $display("%s: first ready edges after the rise: hq_hdr %0d, hq_desc %0d, wr_grant %0d",
               what, first_ready_edge[0], first_ready_edge[1], first_ready_edge[2]);
      foreach (names[i]) begin
        if (first_ready_edge[i] < CORE_FIRST_TRANSFER) begin
          fail($sformatf("%s: %s ready at edge %0d after the rise", what, names[i], first_ready_edge[i]));
        end
        if (!first_ready_taken[i]) begin
          fail($sformatf("%s: no %s offer at the first edge with ready", what, names[i]));
        end
      end
      // run is 0 after the reset, so grants are taken from the first edge allowed
      if (first_ready_edge[2] != CORE_FIRST_TRANSFER) begin
        fail($sformatf("%s: wr_grant_ready first 1 at edge %0d after the rise, expected %0d",
                       what, first_ready_edge[2], CORE_FIRST_TRANSFER));
      end
    end
    check_configuration(what);
    ring_expect(REG_CONTROL, 16'h0001, 16'h0001, what);
    if (ring) begin
      check_sensor_outputs(8'h00, 0, {what, ": sensor outputs after the ring reset"});
      ring_write(REG_ALARM, 16'h0800);
      write_control(1, 1, 1);
    end
    check_sensor_outputs(8'h3C, 1, {what, ": sensor outputs"});
    if (offset % 8 == 0) begin
      set_sensor(12'h7FF, 4);
      check_sensor_outputs(8'h3C, 0, {what, ": code under the alarm threshold"});
      set_sensor(12'h900, 4);
      check_sensor_outputs(8'h3C, 1, {what, ": code over the alarm threshold"});
      ring_expect(REG_SENSOR_CODE, 16'hFFFF, 16'h0900, what);
    end
    check_threshold_behaviour(peers[peers.size() - 1], what);
    $display("%s: threshold %04h, %0d stale grants, %0d returns discarded, %0d posts lost so far",
             what, ring_threshold, stale.size(), credits_discarded, model.lost);
    gen_on = 1;
    wait_cycles($urandom_range(100, 20));
  endtask

  task automatic scenario_resets(bit core, bit ring, int first, int last, int step);
    bit [7:0] peers[$];

    note($sformatf("resets_%s_offsets_%0d_to_%0d", reset_name(core, ring), first, last));
    bring_up(0, 0);
    random_peers(13, peers);
    give_bases(peers, 32'h1000_0000);
    set_sensor(12'h900, 4);
    ring_write(REG_SENSOR_CONFIG, 16'h003C);
    ring_write(REG_ALARM, 16'h0800);
    write_control(1, 1, 1);
    for (int offset = first; offset <= last; offset += step) begin
      reset_pass(core, ring, offset, peers);
    end
    if (core) begin
      covered.push_back("stale_grant_after_core_reset");
      covered.push_back("base_then_limit_after_core_reset");
    end
    drain(20000);
  endtask

  // MAIN
  initial begin : main
    int first;
    int last;
    int step;

    // bench state
    errors = 0;
    cycle = 0;
    ring_cycle = 0;
    checks_on = 0;
    x_checks_on = 0;
    model_live = 0;
    ring_checks_on = 0;
    scenario = "power_on";
    serial = 0;
    hdr_fires = 0;
    desc_fires = 0;
    grant_fires = 0;
    out_fires = 0;
    foreach (peer_released[p]) begin
      peer_released[p] = 0;
    end
    hdr_offered = 0;
    grant_offered = 0;
    last_hdr_fire = 0;
    hdr_ready_high = 0;
    desc_held_cycles = 0;
    max_hdr_lead = 0;
    max_desc_lead = 0;
    reset_low_edges = 0;
    reset_high_edges = 0;
    reset_first_edge = 0;
    reset_judged = 0;
    readies_through_fall = 0;
    credits_discarded = 0;
    reset_credit_on = 0;
    foreach (first_ready_edge[i]) begin
      first_ready_edge[i] = 0;
      first_ready_taken[i] = 0;
    end
    reset_start_cycle = 0;
    ring_low_edges = 0;
    ring_high_edges = 0;
    ring_first_edge = 0;
    ring_first_flit_edge = 0;
    ring_first_send = RING_FIRST_SEND;
    ring_expect_valid = 0;
    ring_expect_data = 0;
    ring_expect_exact = 0;
    ring_expect_command = 1;
    ring_ours = 0;
    ring_flits_taken = 0;
    ring_threshold = THRESHOLD_DEFAULT;
    ring_sensor_config = 0;
    ring_alarm = ALARM_DEFAULT;
    ring_sensor_enable = 0;
    ring_alarm_enable = 0;
    probe_armed = 0;
    probe_kind = 0;
    probe_start = -1;
    probe_end = -1;
    hdr_busy = 0;
    desc_busy = 0;
    grant_busy = 0;
    hdr_current = 0;
    desc_current = 0;
    grant_current = 0;
    hdr_enable = 1;
    desc_enable = 1;
    grant_enable = 1;
    hdr_idle_permille = 0;
    desc_idle_permille = 0;
    out_ready_permille = 1000;
    desc_budget = -1;
    out_pattern_index = 0;
    auto_grants = 0;
    keep_unanswered = 0;
    grant_delay_min = 0;
    grant_delay_max = 0;
    core_run_state = RUN_OFF;
    gen_on = 0;
    gen_eager_permille = 0;
    gen_tags = 0;
    gen_eager_max = 2048;
    foreach (part_posts[p]) begin
      part_posts[p] = 0;
      part_peak[p] = 0;
    end
    foreach (base_sent[p]) begin
      base_sent[p] = 0;
    end
    capacity_on = 0;
    capacity_closing = 0;
    capacity_measure = 0;
    foreach (capacity_index[p]) begin
      capacity_index[p] = -1;
    end
    model = new();

    // ports at rest
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    hq_hdr_valid = 1'b0;
    hq_hdr_data = '0;
    hq_desc_valid = 1'b0;
    hq_desc_data = '0;
    wr_grant_valid = 1'b0;
    wr_grant_data = '0;
    wr_desc_ready = 1'b0;
    cr_valid = 1'b0;
    cr_peer = '0;
    cr_limit = '0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    set_sensor(12'h100, 16);

    // options
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    // about three times the longest run seen for each test
    case (test_name)
      "resets_ring": watchdog_cycles = 150000;
      "resets_core", "resets_both", "workload": watchdog_cycles = 80000;
      "cap": watchdog_cycles = 120000;
      default: watchdog_cycles = 50000;
    endcase
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    // One reset run lets the ring clock drift against the core clock, so
    // that its resets meet the crossings at every phase.
    ring_period_ns = (test_name == "resets_both") ? 5.0037 : 5.0;
    void'($value$plusargs("ring_period_ns=%f", ring_period_ns));
    core_reset_cycles = CORE_RESET_MIN;
    if (core_reset_cycles * period_ns < RING_RESET_MIN * ring_period_ns) begin
      core_reset_cycles = int'($ceil(RING_RESET_MIN * ring_period_ns / period_ns));
    end
    first = 0;
    last = 40;
    step = 1;
    void'($value$plusargs("first=%d", first));
    void'($value$plusargs("last=%d", last));
    void'($value$plusargs("step=%d", step));
    $display("test %s seed %0d clk period %0.3f ns, reset %0d cycles", test_name, seed, period_ns, core_reset_cycles);

    power_on();

    case (test_name)
      "workload": scenario_workload();
      "latency": scenario_latency();
      "capacity": scenario_capacity();
      "capacity_random": scenario_capacity_random();
      "backpressure": scenario_backpressure();
      "skew": scenario_skew();
      "order": scenario_order();
      "cap": scenario_cap();
      // The re-base, the isolation and the dependency cases ride in the
      // credit run, since the design check allows twelve registered runs.
      "credit": begin
        scenario_credit();
        scenario_rebase();
        scenario_credit_isolation();
        scenario_credit_dependency();
      end
      "credit_isolation": begin
        scenario_credit_isolation();
        scenario_credit_dependency();
      end
      "ring": scenario_ring();
      "rebase": scenario_rebase();
      "resets_core": scenario_resets(1, 0, first, last, step);
      "resets_ring": scenario_resets(0, 1, first, last, step);
      "resets_both": scenario_resets(1, 1, first, last, step);
      default: fail({"unknown test ", test_name});
    endcase

    // final accounting
    scenario = "end";
    wait_cycles(20);
    if (model.outstanding != 0) begin
      fail($sformatf("%0d posts never left", model.outstanding));
      model.report_outstanding(8);
    end
    $display("run %s covered:", test_name);
    foreach (covered[i]) begin
      $display("  %s", covered[i]);
    end
    $display("%0d posts released, %0d lost in core resets, %0d headers, %0d grants taken, %0d listed without a header",
             model.released, model.lost, hdr_fires, grant_fires, model.grants_listed);
    $display("FIGURE cycles %0d", cycle);
    if (errors > 0) begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
