// Configuration crossing from the ring clock to the core clock, and status back.
module rdv_cfg_cdc
  import rdv_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [15:0] ring_threshold,
  input  logic        ring_threshold_write,
  input  logic        ring_run_write,
  input  logic        ring_run_value,
  input  logic        ring_rebase_write,
  input  logic [7:0]  ring_rebase_peer,
  output logic        ring_resend_pending,
  output logic        ring_rebase_busy,
  output logic        ring_core_live,
  output logic        ring_core_run,
  output logic [15:0] ring_grant_dropped,
  output logic [15:0] ring_grant_discarded,
  output logic [15:0] ring_eager_over,

  input  logic        clk,
  input  logic        rst_n,
  output logic        core_live,
  output logic [15:0] core_threshold,
  output logic        core_run,
  output logic        core_rebase_valid,
  output logic [7:0]  core_rebase_peer,
  input  logic        core_rebase_applied,
  input  logic [15:0] core_grant_dropped,
  input  logic [15:0] core_grant_discarded,
  input  logic [15:0] core_eager_over
);

  typedef enum logic [1:0] {
    LINK_SETTLE,
    LINK_IDLE,
    LINK_REQUEST,
    LINK_RELEASE
  } link_state_t;

  // CORE LIVE FLAG
  // Low during the core reset and the first cycle after it. The ring side
  // watches it to learn of a core reset.
  logic core_live_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_live_q <= 1'b0;
    end else begin
      core_live_q <= 1'b1;
    end
  end

  assign core_live = core_live_q;

  // SYNCHRONIZERS
  logic cfg_req_q;
  logic cfg_ack_q;
  logic stat_req_q;
  logic stat_ack_q;
  logic ring_live_sync;
  logic ring_cfg_ack_sync;
  logic ring_stat_req_sync;
  logic core_cfg_req_sync;
  logic core_stat_ack_sync;

  rdv_sync u_sync_live (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .async_in (core_live_q),
    .sync_out (ring_live_sync)
  );

  rdv_sync u_sync_cfg_ack (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .async_in (cfg_ack_q),
    .sync_out (ring_cfg_ack_sync)
  );

  rdv_sync u_sync_stat_req (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .async_in (stat_req_q),
    .sync_out (ring_stat_req_sync)
  );

  rdv_sync u_sync_cfg_req (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (cfg_req_q),
    .sync_out (core_cfg_req_sync)
  );

  rdv_sync u_sync_stat_ack (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (stat_ack_q),
    .sync_out (core_stat_ack_sync)
  );

  // RING SIDE: CONFIGURATION SENDER
  // A synchronizer reads 0 for two cycles after its own reset, so each sender
  // waits three cycles before it trusts the acknowledge.
  link_state_t cfg_state_q;
  logic [1:0]  ring_settle_q;
  logic        ring_live_seen_q;
  logic        cfg_pending_q;
  logic        run_pending_q;
  logic [15:0] cfg_threshold_q;
  logic        cfg_run_valid_q;
  logic        cfg_rebase_valid_q;
  logic [7:0]  cfg_rebase_peer_q;
  logic        cfg_launch;
  logic        core_restarted;
  logic        rebase_ready;

  assign core_restarted = ring_live_sync & !ring_live_seen_q;
  assign cfg_launch = (cfg_state_q == LINK_IDLE)
                    & !ring_cfg_ack_sync
                    & ring_live_sync
                    & (cfg_pending_q | run_pending_q | rebase_ready);

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      cfg_state_q <= LINK_SETTLE;
      ring_settle_q <= 2'd0;
      ring_live_seen_q <= 1'b0;
      cfg_pending_q <= 1'b1;
      run_pending_q <= 1'b0;
      cfg_req_q <= 1'b0;
    end else begin
      ring_live_seen_q <= ring_live_sync;

      if (ring_threshold_write || core_restarted) begin
        cfg_pending_q <= 1'b1;
      end else if (cfg_launch) begin
        cfg_pending_q <= 1'b0;
      end

      // Run is set only. A write of 0 is ignored, because clearing run with
      // posts in flight would discard their grants. A run write made while the
      // core is in reset is dropped, because the core reset clears run anyway.
      if (ring_run_write && ring_run_value) begin
        run_pending_q <= 1'b1;
      end else if (cfg_launch || !ring_live_sync) begin
        run_pending_q <= 1'b0;
      end

      case (cfg_state_q)
        LINK_SETTLE: begin
          ring_settle_q <= ring_settle_q + 2'd1;
          if (ring_settle_q == 2'd2) begin
            cfg_state_q <= LINK_RELEASE;
          end
        end
        LINK_IDLE: begin
          if (cfg_launch) begin
            cfg_req_q <= 1'b1;
            cfg_state_q <= LINK_REQUEST;
          end
        end
        LINK_REQUEST: begin
          if (ring_cfg_ack_sync || !ring_live_sync) begin
            cfg_req_q <= 1'b0;
            cfg_state_q <= LINK_RELEASE;
          end
        end
        default: begin
          if (!ring_cfg_ack_sync) begin
            cfg_state_q <= LINK_IDLE;
          end
        end
      endcase
    end
  end

  // RING SIDE: RE-BASE COMMAND
  // One re-base is sent at a time, and it is done when the core's done flag
  // differs from its value at the launch. A transfer taken just before a ring
  // reset can still be applied after it, so a new re-base waits for a second
  // status word since the reset, and for one that shows the core holding none.
  logic        rebase_pending_q;
  logic [7:0]  rebase_peer_q;
  logic        rebase_wait_q;
  logic        rebase_mark_q;
  logic [1:0]  stat_count_q;
  logic        ring_rebase_done_q;
  logic        ring_rebase_core_busy_q;
  logic        stat_take;
  logic        rebase_launch;

  assign rebase_ready = rebase_pending_q
                      & !rebase_wait_q
                      & (stat_count_q == 2'd2)
                      & !ring_rebase_core_busy_q;
  assign rebase_launch = cfg_launch & rebase_ready;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n || !ring_live_sync) begin
      rebase_pending_q <= 1'b0;
      rebase_peer_q <= 8'h00;
      rebase_wait_q <= 1'b0;
      rebase_mark_q <= 1'b0;
      stat_count_q <= 2'd0;
    end else begin
      if (ring_rebase_write && (!rebase_pending_q || rebase_launch)) begin
        rebase_pending_q <= 1'b1;
        rebase_peer_q <= ring_rebase_peer;
      end else if (rebase_launch) begin
        rebase_pending_q <= 1'b0;
      end

      if (rebase_launch) begin
        rebase_wait_q <= 1'b1;
        rebase_mark_q <= ring_rebase_done_q;
      end else if (ring_rebase_done_q != rebase_mark_q) begin
        rebase_wait_q <= 1'b0;
      end

      if (stat_take && (stat_count_q != 2'd2)) begin
        stat_count_q <= stat_count_q + 2'd1;
      end
    end
  end

  // The flops above are cleared one edge after the core is seen in reset, so
  // the flag is gated by the live level itself.
  assign ring_rebase_busy = ring_live_sync & (rebase_pending_q | rebase_wait_q);

  // Held data, stable from the request until the acknowledge is seen low
  always_ff @(posedge ring_clk) begin
    if (cfg_launch) begin
      cfg_threshold_q <= ring_threshold;
      cfg_run_valid_q <= run_pending_q;
      cfg_rebase_valid_q <= rebase_ready;
      cfg_rebase_peer_q <= rebase_peer_q;
    end
  end

  assign ring_resend_pending = cfg_pending_q;
  assign ring_core_live = ring_live_sync;

  // CORE SIDE: CONFIGURATION RECEIVER
  // A request still up from before a core reset is ignored until it has been
  // seen low once, so that a run write never lands after the reset.
  logic [1:0]  core_settle_q;
  logic        cfg_armed_q;
  logic [15:0] threshold_q;
  logic        run_q;
  logic        rebase_valid_q;
  logic [7:0]  rebase_core_peer_q;
  logic        rebase_busy_q;
  logic        rebase_done_q;
  logic        cfg_take;

  assign cfg_take = cfg_armed_q & core_cfg_req_sync & !cfg_ack_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_settle_q <= 2'd0;
      cfg_armed_q <= 1'b0;
      cfg_ack_q <= 1'b0;
      threshold_q <= THRESHOLD_DEFAULT;
      run_q <= 1'b0;
      rebase_valid_q <= 1'b0;
      rebase_busy_q <= 1'b0;
      rebase_done_q <= 1'b0;
    end else begin
      if (core_settle_q != 2'd3) begin
        core_settle_q <= core_settle_q + 2'd1;
      end
      if ((core_settle_q == 2'd3) && !core_cfg_req_sync) begin
        cfg_armed_q <= 1'b1;
      end
      if (cfg_take) begin
        cfg_ack_q <= 1'b1;
        threshold_q <= cfg_threshold_q;
        if (cfg_run_valid_q) begin
          run_q <= 1'b1;
        end
      end else if (!core_cfg_req_sync) begin
        cfg_ack_q <= 1'b0;
      end

      rebase_valid_q <= cfg_take & cfg_rebase_valid_q;
      if (cfg_take && cfg_rebase_valid_q) begin
        rebase_busy_q <= 1'b1;
      end else if (core_rebase_applied) begin
        rebase_busy_q <= 1'b0;
      end
      if (core_rebase_applied) begin
        rebase_done_q <= !rebase_done_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_take) begin
      rebase_core_peer_q <= cfg_rebase_peer_q;
    end
  end

  assign core_threshold = threshold_q;
  assign core_run = run_q;
  assign core_rebase_valid = rebase_valid_q;
  assign core_rebase_peer = rebase_core_peer_q;

  // CORE SIDE: STATUS SENDER
  link_state_t stat_state_q;
  logic [50:0] stat_data_q;
  logic        stat_launch;

  assign stat_launch = (stat_state_q == LINK_IDLE) & !core_stat_ack_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_state_q <= LINK_SETTLE;
      stat_req_q <= 1'b0;
    end else begin
      case (stat_state_q)
        LINK_SETTLE: begin
          if (core_settle_q == 2'd2) begin
            stat_state_q <= LINK_RELEASE;
          end
        end
        LINK_IDLE: begin
          if (stat_launch) begin
            stat_req_q <= 1'b1;
            stat_state_q <= LINK_REQUEST;
          end
        end
        LINK_REQUEST: begin
          if (core_stat_ack_sync) begin
            stat_req_q <= 1'b0;
            stat_state_q <= LINK_RELEASE;
          end
        end
        default: begin
          if (!core_stat_ack_sync) begin
            stat_state_q <= LINK_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (stat_launch) begin
      stat_data_q <= {rebase_busy_q, rebase_done_q, run_q, core_grant_dropped, core_grant_discarded, core_eager_over};
    end
  end

  // RING SIDE: STATUS RECEIVER
  // While the core is seen in reset its status reads as the reset values,
  // because the sender in reset sends nothing.
  logic        ring_run_q;
  logic [15:0] ring_dropped_q;
  logic [15:0] ring_discarded_q;
  logic [15:0] ring_eager_over_q;

  assign stat_take = ring_stat_req_sync & !stat_ack_q;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      stat_ack_q <= 1'b0;
    end else if (stat_take) begin
      stat_ack_q <= 1'b1;
    end else if (!ring_stat_req_sync) begin
      stat_ack_q <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n || !ring_live_sync) begin
      ring_run_q <= 1'b0;
      ring_dropped_q <= 16'd0;
      ring_discarded_q <= 16'd0;
      ring_eager_over_q <= 16'd0;
      ring_rebase_core_busy_q <= 1'b0;
      ring_rebase_done_q <= 1'b0;
    end else if (stat_take) begin
      ring_rebase_core_busy_q <= stat_data_q[50];
      ring_rebase_done_q <= stat_data_q[49];
      ring_run_q <= stat_data_q[48];
      ring_dropped_q <= stat_data_q[47:32];
      ring_discarded_q <= stat_data_q[31:16];
      ring_eager_over_q <= stat_data_q[15:0];
    end
  end

  // The copies are cleared one edge after the core is seen in reset, so a
  // read in that cycle would show them with STATUS[1] already at 0. The live
  // level gates them.
  assign ring_core_run = ring_live_sync & ring_run_q;
  assign ring_grant_dropped = {16{ring_live_sync}} & ring_dropped_q;
  assign ring_grant_discarded = {16{ring_live_sync}} & ring_discarded_q;
  assign ring_eager_over = {16{ring_live_sync}} & ring_eager_over_q;

endmodule
