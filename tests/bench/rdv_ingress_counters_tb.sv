`timescale 1ns/1ps

module rdv_ingress_counters_tb;
  import rdv_pkg::*;

  localparam logic [15:0] COUNT_MAX = 16'hFFFF;
  localparam logic [15:0] THRESHOLD = 16'h0800;
  localparam int MAX_ERRORS = 20;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  initial forever #0.625 clk = ~clk;

  // DUT PORTS
  logic          run = 1'b0;
  logic          hq_hdr_valid = 1'b0;
  logic          hq_hdr_ready;
  logic [127:0]  hq_hdr_data = '0;
  logic          wr_grant_valid = 1'b0;
  logic          wr_grant_ready;
  logic [127:0]  wr_grant_data = '0;
  logic          credit_rd_en;
  logic [7:0]    credit_rd_peer;
  logic          dec_valid;
  logic          dec_eager;
  logic [7:0]    dec_peer;
  logic [31:0]   dec_length;
  logic          check_read_grant;
  logic          slot_valid = 1'b0;
  logic [8:0]    slot_id = '0;
  logic          slot_credit;
  logic [3:0]    hdr_valid;
  logic [5:0]    hdr_peer;
  logic [23:0]   hdr_tag;
  logic [8:0]    hdr_slot;
  logic          hdr_eager;
  logic [7:0]    hdr_length_high;
  logic [3:0]    hdr_credit = '0;
  logic [3:0]    grant_valid;
  logic [5:0]    grant_peer;
  logic [23:0]   grant_tag;
  logic [63:0]   grant_record;
  logic [3:0]    grant_credit = '0;
  logic          post_valid;
  logic [7:0]    post_peer;
  logic [1:0]    post_kind;
  logic          eager_done_valid = 1'b0;
  logic [1:0]    eager_done_part = '0;
  logic [3:0]    grant_dropped = '0;
  logic [15:0]   grant_dropped_count;
  logic [15:0]   grant_discarded_count;
  logic [15:0]   eager_over_count;

  rdv_ingress dut (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .live                  (1'b1),
    .ready_enable          (1'b1),
    .run                   (run),
    .eager_threshold       (THRESHOLD),
    .hq_hdr_valid          (hq_hdr_valid),
    .hq_hdr_ready          (hq_hdr_ready),
    .hq_hdr_data           (hq_hdr_data),
    .wr_grant_valid        (wr_grant_valid),
    .wr_grant_ready        (wr_grant_ready),
    .wr_grant_data         (wr_grant_data),
    .credit_rd_en          (credit_rd_en),
    .credit_rd_peer        (credit_rd_peer),
    .dec_valid             (dec_valid),
    .dec_eager             (dec_eager),
    .dec_peer              (dec_peer),
    .dec_length            (dec_length),
    .credit_hold           (1'b0),
    .credit_covered        (1'b1),
    .credit_busy           (1'b0),
    .check_read_req        (1'b0),
    .check_read_peer       (8'd0),
    .check_read_grant      (check_read_grant),
    .rebase_wait           (1'b0),
    .rebase_peer           (8'd0),
    .rebase_hold           (),
    .slot_valid            (slot_valid),
    .slot_id               (slot_id),
    .slot_credit           (slot_credit),
    .hdr_valid             (hdr_valid),
    .hdr_peer              (hdr_peer),
    .hdr_tag               (hdr_tag),
    .hdr_slot              (hdr_slot),
    .hdr_eager             (hdr_eager),
    .hdr_length_high       (hdr_length_high),
    .hdr_credit            (hdr_credit),
    .grant_valid           (grant_valid),
    .grant_peer            (grant_peer),
    .grant_tag             (grant_tag),
    .grant_record          (grant_record),
    .grant_credit          (grant_credit),
    .post_valid            (post_valid),
    .post_peer             (post_peer),
    .post_kind             (post_kind),
    .post_done             (4'd0),
    .eager_done_valid      (eager_done_valid),
    .eager_done_part       (eager_done_part),
    .grant_dropped         (grant_dropped),
    .grant_dropped_count   (grant_dropped_count),
    .grant_discarded_count (grant_discarded_count),
    .eager_over_count      (eager_over_count)
  );

  // REFERENCE
  function automatic logic [15:0] saturate(input logic [15:0] count, input int increment);
    int total;
    total = int'(count) + increment;
    return total > int'(COUNT_MAX) ? COUNT_MAX : total[15:0];
  endfunction

  logic [15:0] ref_dropped;
  logic [15:0] ref_discarded;
  logic [15:0] ref_eager_over;
  int          drop_seen;                 // drops sampled at the last edge
  bit          discard_seen;
  logic [31:0] lengths [$];               // headers taken and not yet decided
  logic [31:0] decided_length;
  logic [1:0]  done_parts [$];
  int          slots_out;
  int          headers_taken;
  int          over_taken;
  int          grants_taken;
  bit          armed = 1'b0;
  int          errors = 0;
  longint      cycle = 0;

  // The events at the ports are registered before they are counted, so the
  // reference takes drops and discards one edge late. The post record is
  // registered like the eager event and needs no delay.
  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      ref_dropped = '0;
      ref_discarded = '0;
      ref_eager_over = '0;
      drop_seen = 0;
      discard_seen = 1'b0;
      lengths.delete();
      done_parts.delete();
      slots_out = 0;
      armed = 1'b1;
    end else begin
      ref_dropped = saturate(ref_dropped, drop_seen);
      ref_discarded = saturate(ref_discarded, int'(discard_seen));
      if (post_valid) begin
        if (lengths.size() == 0) begin
          report_error($sformatf("post record with no header taken (peer %0d)", post_peer));
        end else begin
          decided_length = lengths.pop_front();
          if (decided_length > {16'd0, THRESHOLD}) begin
            ref_eager_over = saturate(ref_eager_over, 1);
          end
        end
        if (post_kind != KIND_EAGER) begin
          report_error($sformatf("post kind %0d where an eager post was due", post_kind));
        end
        done_parts.push_back(partition_of(post_peer));
      end
      drop_seen = $countones(grant_dropped);
      discard_seen = wr_grant_valid & wr_grant_ready & !run;
      if (wr_grant_valid & wr_grant_ready) begin
        grants_taken++;
      end
      if (hq_hdr_valid & hq_hdr_ready) begin
        lengths.push_back(hq_hdr_data[63:32]);
        headers_taken++;
        if (hq_hdr_data[63:32] > {16'd0, THRESHOLD}) begin
          over_taken++;
        end
      end
      if (slot_credit) begin
        slots_out--;
      end
    end
  end

  always @(negedge clk) begin
    if (armed) begin
      check_count("GRANT_DROPPED", grant_dropped_count, ref_dropped);
      check_count("GRANT_DISCARDED", grant_discarded_count, ref_discarded);
      check_count("EAGER_OVER_THRESHOLD", eager_over_count, ref_eager_over);
    end
  end

  // PARTNER UNITS
  // Slots are offered while the queue has room, every eager post is done
  // soon after its record, and request credits come back at once.
  always @(negedge clk) begin
    slot_valid = 1'b0;
    eager_done_valid = 1'b0;
    if (rst_n) begin
      if (slots_out < SLOT_CREDITS) begin
        slot_valid = 1'b1;
        slot_id = slot_id + 9'd1;
        slots_out++;
      end
      if (done_parts.size() > 0) begin
        eager_done_valid = 1'b1;
        eager_done_part = done_parts.pop_front();
      end
    end
  end

  always @(posedge clk) begin
    hdr_credit <= hdr_valid;
    grant_credit <= grant_valid;
  end

  // CHECKS
  task automatic report_error(input string message);
    errors++;
    if (errors <= MAX_ERRORS) begin
      $error("cycle %0d: %s", cycle, message);
    end
  endtask

  task automatic check_count(input string name, input logic [15:0] count, input logic [15:0] expected);
    if (count !== expected) begin
      report_error($sformatf("%s reads 0x%04h, expected 0x%04h", name, count, expected));
    end
  endtask

  task automatic expect_counts(input string step, input int dropped, input int discarded, input int eager_over);
    settle();
    $display("cycle %0d %s: GRANT_DROPPED 0x%04h, GRANT_DISCARDED 0x%04h, EAGER_OVER_THRESHOLD 0x%04h",
             cycle, step, grant_dropped_count, grant_discarded_count, eager_over_count);
    if (dropped >= 0) begin
      check_count({step, " GRANT_DROPPED"}, grant_dropped_count, 16'(dropped));
    end
    if (discarded >= 0) begin
      check_count({step, " GRANT_DISCARDED"}, grant_discarded_count, 16'(discarded));
    end
    if (eager_over >= 0) begin
      check_count({step, " EAGER_OVER_THRESHOLD"}, eager_over_count, 16'(eager_over));
    end
  endtask

  function automatic int expected_total(input int events);
    return events > int'(COUNT_MAX) ? int'(COUNT_MAX) : events;
  endfunction

  // STIMULUS
  task automatic core_reset(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    run = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
  endtask

  task automatic set_run();
    @(negedge clk);
    run = 1'b1;
    repeat (2) @(negedge clk);
  endtask

  function automatic logic [3:0] low_ones(input int number);
    return 4'((32'd1 << number) - 32'd1);
  endfunction

  // Drops of one cycle, with the dropping partitions taken in turn
  task automatic drop(input int number);
    static int turn = 0;
    logic [3:0] mask;
    mask = low_ones(number);
    turn = (turn + 1) % 4;
    @(negedge clk);
    grant_dropped = (mask << turn) | (mask >> (4 - turn));
    @(negedge clk);
    grant_dropped = 4'd0;
  endtask

  // Drops back to back, four a cycle and the rest in the last cycle
  task automatic drop_many(input int total);
    int left;
    left = total;
    while (left > 0) begin
      @(negedge clk);
      grant_dropped = low_ones(left >= 4 ? 4 : left);
      left -= 4;
    end
    @(negedge clk);
    grant_dropped = 4'd0;
  endtask

  task automatic discard(input int number);
    int target;
    target = grants_taken + number;
    forever begin
      @(negedge clk);
      if (grants_taken >= target) begin
        break;
      end
      wr_grant_valid = 1'b1;
      wr_grant_data = {64'(grants_taken), 32'd0, 24'(grants_taken), 8'(grants_taken * 5)};
    end
    wr_grant_valid = 1'b0;
  endtask

  // Eager headers, all covered, one in every eight at the threshold and so
  // not over it
  task automatic send_over(input int number);
    int target;
    logic [31:0] length;
    target = over_taken + number;
    forever begin
      @(negedge clk);
      if (over_taken >= target) begin
        break;
      end
      case (headers_taken % 8)
        7: length = {16'd0, THRESHOLD};
        3: length = 32'h0001_0000;
        default: length = {16'd0, THRESHOLD} + 32'(1 + headers_taken % 5);
      endcase
      hq_hdr_valid = 1'b1;
      hq_hdr_data = {63'd0, 1'b1, length, 24'(headers_taken), 8'(headers_taken * 3)};
    end
    hq_hdr_valid = 1'b0;
  endtask

  task automatic settle();
    repeat (4) @(negedge clk);
    while (lengths.size() > 0 || done_parts.size() > 0) begin
      @(negedge clk);
    end
    repeat (4) @(negedge clk);
  endtask

  // RUNS
  // Each counter up to 0xFFFE, onto 0xFFFF and past it
  task automatic run_dropped();
    drop_many(32'hFFFE);
    expect_counts("dropped to 0xFFFE", 32'hFFFE, 0, 0);
    drop(1);
    expect_counts("one more drop", 32'hFFFF, 0, 0);
    drop(1);
    expect_counts("a drop at 0xFFFF", 32'hFFFF, 0, 0);
    for (int number = 1; number <= 4; number++) begin
      drop(number);
    end
    drop_many(200);
    expect_counts("drops past 0xFFFF", 32'hFFFF, 0, 0);
  endtask

  task automatic run_discarded();
    discard(32'hFFFE);
    expect_counts("discarded to 0xFFFE", 0, 32'hFFFE, 0);
    discard(1);
    expect_counts("one more discard", 0, 32'hFFFF, 0);
    discard(1);
    expect_counts("a discard at 0xFFFF", 0, 32'hFFFF, 0);
    discard(100);
    expect_counts("discards past 0xFFFF", 0, 32'hFFFF, 0);
  endtask

  task automatic run_eager_over();
    set_run();
    send_over(32'hFFFE);
    expect_counts("over threshold to 0xFFFE", 0, 0, 32'hFFFE);
    send_over(1);
    expect_counts("one more over threshold", 0, 0, 32'hFFFF);
    send_over(1);
    expect_counts("one over threshold at 0xFFFF", 0, 0, 32'hFFFF);
    send_over(100);
    expect_counts("over threshold past 0xFFFF", 0, 0, 32'hFFFF);
  endtask

  // One cycle of one to four drops from counts near the top, each case
  // from a fresh reset
  task automatic run_drop_steps();
    int total;
    for (int number = 1; number <= 4; number++) begin
      for (int start = 32'hFFFA; start <= 32'hFFFF; start++) begin
        core_reset(3);
        drop_many(start);
        expect_counts($sformatf("start 0x%04h", start), start, 0, 0);
        drop(number);
        total = start + number;
        expect_counts($sformatf("start 0x%04h, then %0d in one cycle", start, number), expected_total(total), 0, 0);
      end
    end
  endtask

  // All three held at 0xFFFF, then a core reset with drops still arriving
  task automatic run_reset();
    discard(32'h10001);
    expect_counts("discarded past 0xFFFF", 0, 32'hFFFF, 0);
    set_run();
    fork
      send_over(32'h10001);
      drop_many(32'h10003);
    join
    expect_counts("all three past 0xFFFF", 32'hFFFF, 32'hFFFF, 32'hFFFF);
    fork
      core_reset(16);
      drop_many(40);
    join
    expect_counts("after the core reset", 0, 0, 0);
    discard(5);
    expect_counts("discards after the reset", 0, 5, 0);
    set_run();
    send_over(7);
    drop(3);
    drop(4);
    drop(1);
    expect_counts("all three after the reset", 8, 5, 7);
  endtask

  // MAIN
  string  test_name = "";
  longint watchdog_cycles = 600000;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    $display("test %s", test_name);
    core_reset(4);
    case (test_name)
      "dropped": run_dropped();
      "discarded": run_discarded();
      "eager_over": run_eager_over();
      "drop_steps": run_drop_steps();
      "reset": run_reset();
      default: report_error($sformatf("no run named '%s'", test_name));
    endcase
    repeat (4) @(negedge clk);
    finish_run();
  end

  always @(posedge clk) begin
    if (cycle > watchdog_cycles) begin
      report_error($sformatf("watchdog expired after %0d cycles", watchdog_cycles));
      finish_run();
    end
  end

  task automatic finish_run();
    $display("%0d cycles, %0d errors", cycle, errors);
    if (errors > 0) begin
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

endmodule
