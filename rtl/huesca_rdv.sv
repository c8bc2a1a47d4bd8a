// Huesca-RDV top level: ingress, credit, match partitions, release and register ring.
module huesca_rdv (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         hq_hdr_valid,
  output logic         hq_hdr_ready,
  input  logic [127:0] hq_hdr_data,

  input  logic         hq_desc_valid,
  output logic         hq_desc_ready,
  input  logic [127:0] hq_desc_data,

  input  logic         wr_grant_valid,
  output logic         wr_grant_ready,
  input  logic [127:0] wr_grant_data,

  output logic         wr_desc_valid,
  input  logic         wr_desc_ready,
  output logic [127:0] wr_desc_data,

  input  logic         cr_valid,
  input  logic [7:0]   cr_peer,
  input  logic [31:0]  cr_limit,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data,
  output logic         ts_alarm,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // RESETS
  // The core logic takes its reset one edge after the synchronizer and the
  // readies fall with the synchronizer, so no ready is 1 at an edge that
  // clears the logic behind it.
  logic core_rst_sync_n;
  logic core_rst_n;
  logic ring_rst_sync_n;

  rdv_reset_sync u_core_reset (
    .clk        (clk),
    .rst_pin_n  (rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (core_rst_sync_n)
  );

  rdv_reset_delay u_core_reset_delay (
    .clk         (clk),
    .rst_pin_n   (rst_n),
    .rst_sync_n  (core_rst_sync_n),
    .scan_mode   (scan_mode),
    .rst_delay_n (core_rst_n)
  );

  rdv_reset_sync u_ring_reset (
    .clk        (ring_clk),
    .rst_pin_n  (ring_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (ring_rst_sync_n)
  );

  // CORE CONFIGURATION
  logic        core_live;
  logic        core_run;
  logic [15:0] core_threshold;
  logic [15:0] grant_dropped_count;
  logic [15:0] grant_discarded_count;
  logic [15:0] eager_over_count;
  logic        core_rebase_valid;
  logic [7:0]  core_rebase_peer;
  logic        core_rebase_applied;

  // INGRESS AND CREDIT
  logic        credit_rd_en;
  logic [7:0]  credit_rd_peer;
  logic        dec_valid;
  logic        dec_eager;
  logic [7:0]  dec_peer;
  logic [31:0] dec_length;
  logic        check_read_req;
  logic [7:0]  check_read_peer;
  logic        check_read_grant;
  logic        credit_hold;
  logic        credit_covered;
  logic        credit_busy;

  logic        slot_valid;
  logic [8:0]  slot_id;
  logic        slot_credit;
  logic        eager_done_valid;
  logic [1:0]  eager_done_part;

  logic [3:0]  hdr_valid;
  logic [5:0]  hdr_peer;
  logic [23:0] hdr_tag;
  logic [8:0]  hdr_slot;
  logic        hdr_eager;
  logic [7:0]  hdr_length_high;
  logic [3:0]  hdr_credit;
  logic [3:0]  grant_valid;
  logic [5:0]  grant_peer;
  logic [23:0] grant_tag;
  logic [63:0] grant_record;
  logic [3:0]  grant_credit;
  logic [3:0]  post_done;
  logic [3:0]  grant_dropped;

  logic        post_valid;
  logic [7:0]  post_peer;
  logic [1:0]  post_kind;
  logic        cover_valid;
  logic        cover_refused;
  logic [8:0]  cover_slot;
  logic [7:0]  cover_peer;
  logic        retry_valid;
  logic [7:0]  retry_peer;
  logic        check_valid;
  logic [8:0]  check_slot;
  logic [7:0]  check_peer;
  logic [31:0] check_length;
  logic        rebase_wait;
  logic [7:0]  rebase_wait_peer;
  logic        rebase_hold;

  rdv_ingress u_ingress (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .live                  (core_live),
    .ready_enable          (core_rst_sync_n),
    .run                   (core_run),
    .eager_threshold       (core_threshold),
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
    .credit_hold           (credit_hold),
    .credit_covered        (credit_covered),
    .credit_busy           (credit_busy),
    .check_read_req        (check_read_req),
    .check_read_peer       (check_read_peer),
    .check_read_grant      (check_read_grant),
    .rebase_wait           (rebase_wait),
    .rebase_peer           (rebase_wait_peer),
    .rebase_hold           (rebase_hold),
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
    .post_done             (post_done),
    .eager_done_valid      (eager_done_valid),
    .eager_done_part       (eager_done_part),
    .grant_dropped         (grant_dropped),
    .grant_dropped_count   (grant_dropped_count),
    .grant_discarded_count (grant_discarded_count),
    .eager_over_count      (eager_over_count)
  );

  // Credit returns are discarded while run is 0, so that a return still in
  // the network from before a core reset is never taken as a peer's base.
  rdv_credit u_credit (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .rd_en          (credit_rd_en),
    .rd_peer        (credit_rd_peer),
    .dec_valid      (dec_valid),
    .dec_eager      (dec_eager),
    .dec_peer       (dec_peer),
    .dec_length     (dec_length),
    .hold           (credit_hold),
    .covered        (credit_covered),
    .base_busy      (credit_busy),
    .cr_valid       (cr_valid & core_run),
    .cr_peer        (cr_peer),
    .cr_limit       (cr_limit),
    .rebase_valid   (core_rebase_valid),
    .rebase_peer    (core_rebase_peer),
    .rebase_applied (core_rebase_applied),
    .rebase_wait    (rebase_wait),
    .rebase_wait_peer (rebase_wait_peer),
    .rebase_hold    (rebase_hold),
    .check_valid      (check_valid),
    .check_slot       (check_slot),
    .check_peer       (check_peer),
    .check_length     (check_length),
    .check_read_req   (check_read_req),
    .check_read_peer  (check_read_peer),
    .check_read_grant (check_read_grant),
    .cover_valid    (cover_valid),
    .cover_refused  (cover_refused),
    .cover_slot     (cover_slot),
    .cover_peer     (cover_peer),
    .retry_valid    (retry_valid),
    .retry_peer     (retry_peer)
  );

  // MATCH PARTITIONS
  logic [3:0]        note_valid;
  logic [3:0]        note_fetch;
  logic [3:0][5:0]   note_peer;
  logic [3:0][8:0]   note_slot;
  logic [3:0][63:0]  note_record;
  logic [3:0]        note_credit;
  logic [3:0]        match_op_valid;
  logic [3:0]        match_op_retire;
  logic [3:0]        match_op_fetch;
  logic [3:0][5:0]   match_op_peer;
  logic [3:0]        match_op_credit;

  rdv_match u_match0 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[0]),
    .scan_out      (scan_out[0]),
    .hdr_valid     (hdr_valid[0]),
    .hdr_peer      (hdr_peer),
    .hdr_tag       (hdr_tag),
    .hdr_slot      (hdr_slot),
    .hdr_eager     (hdr_eager),
    .hdr_length_high (hdr_length_high),
    .hdr_credit    (hdr_credit[0]),
    .grant_valid   (grant_valid[0]),
    .grant_peer    (grant_peer),
    .grant_tag     (grant_tag),
    .grant_record  (grant_record),
    .grant_credit  (grant_credit[0]),
    .post_done     (post_done[0]),
    .grant_dropped (grant_dropped[0]),
    .note_valid    (note_valid[0]),
    .note_fetch    (note_fetch[0]),
    .note_peer     (note_peer[0]),
    .note_slot     (note_slot[0]),
    .note_record   (note_record[0]),
    .note_credit   (note_credit[0]),
    .op_valid      (match_op_valid[0]),
    .op_retire     (match_op_retire[0]),
    .op_fetch      (match_op_fetch[0]),
    .op_peer       (match_op_peer[0]),
    .op_credit     (match_op_credit[0])
  );

  rdv_match u_match1 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[1]),
    .scan_out      (scan_out[1]),
    .hdr_valid     (hdr_valid[1]),
    .hdr_peer      (hdr_peer),
    .hdr_tag       (hdr_tag),
    .hdr_slot      (hdr_slot),
    .hdr_eager     (hdr_eager),
    .hdr_length_high (hdr_length_high),
    .hdr_credit    (hdr_credit[1]),
    .grant_valid   (grant_valid[1]),
    .grant_peer    (grant_peer),
    .grant_tag     (grant_tag),
    .grant_record  (grant_record),
    .grant_credit  (grant_credit[1]),
    .post_done     (post_done[1]),
    .grant_dropped (grant_dropped[1]),
    .note_valid    (note_valid[1]),
    .note_fetch    (note_fetch[1]),
    .note_peer     (note_peer[1]),
    .note_slot     (note_slot[1]),
    .note_record   (note_record[1]),
    .note_credit   (note_credit[1]),
    .op_valid      (match_op_valid[1]),
    .op_retire     (match_op_retire[1]),
    .op_fetch      (match_op_fetch[1]),
    .op_peer       (match_op_peer[1]),
    .op_credit     (match_op_credit[1])
  );

  rdv_match u_match2 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[2]),
    .scan_out      (scan_out[2]),
    .hdr_valid     (hdr_valid[2]),
    .hdr_peer      (hdr_peer),
    .hdr_tag       (hdr_tag),
    .hdr_slot      (hdr_slot),
    .hdr_eager     (hdr_eager),
    .hdr_length_high (hdr_length_high),
    .hdr_credit    (hdr_credit[2]),
    .grant_valid   (grant_valid[2]),
    .grant_peer    (grant_peer),
    .grant_tag     (grant_tag),
    .grant_record  (grant_record),
    .grant_credit  (grant_credit[2]),
    .post_done     (post_done[2]),
    .grant_dropped (grant_dropped[2]),
    .note_valid    (note_valid[2]),
    .note_fetch    (note_fetch[2]),
    .note_peer     (note_peer[2]),
    .note_slot     (note_slot[2]),
    .note_record   (note_record[2]),
    .note_credit   (note_credit[2]),
    .op_valid      (match_op_valid[2]),
    .op_retire     (match_op_retire[2]),
    .op_fetch      (match_op_fetch[2]),
    .op_peer       (match_op_peer[2]),
    .op_credit     (match_op_credit[2])
  );

  rdv_match u_match3 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3]),
    .scan_out      (scan_out[3]),
    .hdr_valid     (hdr_valid[3]),
    .hdr_peer      (hdr_peer),
    .hdr_tag       (hdr_tag),
    .hdr_slot      (hdr_slot),
    .hdr_eager     (hdr_eager),
    .hdr_length_high (hdr_length_high),
    .hdr_credit    (hdr_credit[3]),
    .grant_valid   (grant_valid[3]),
    .grant_peer    (grant_peer),
    .grant_tag     (grant_tag),
    .grant_record  (grant_record),
    .grant_credit  (grant_credit[3]),
    .post_done     (post_done[3]),
    .grant_dropped (grant_dropped[3]),
    .note_valid    (note_valid[3]),
    .note_fetch    (note_fetch[3]),
    .note_peer     (note_peer[3]),
    .note_slot     (note_slot[3]),
    .note_record   (note_record[3]),
    .note_credit   (note_credit[3]),
    .op_valid      (match_op_valid[3]),
    .op_retire     (match_op_retire[3]),
    .op_fetch      (match_op_fetch[3]),
    .op_peer       (match_op_peer[3]),
    .op_credit     (match_op_credit[3])
  );

  // NOTIFICATION MERGES
  logic        merge01_valid;
  logic        merge01_fetch;
  logic [7:0]  merge01_peer;
  logic [8:0]  merge01_slot;
  logic [63:0] merge01_record;
  logic        n0_valid;
  logic        n0_fetch;
  logic [7:0]  n0_peer;
  logic [8:0]  n0_slot;
  logic [63:0] n0_record;
  logic        n1_valid;
  logic        n1_fetch;
  logic [7:0]  n1_peer;
  logic [8:0]  n1_slot;
  logic [63:0] n1_record;

  rdv_note_merge #(
    .FIRST_PARTITION (2'd0)
  ) u_merge01 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .a_valid    (note_valid[0]),
    .a_fetch    (note_fetch[0]),
    .a_peer     (note_peer[0]),
    .a_slot     (note_slot[0]),
    .a_record   (note_record[0]),
    .a_credit   (note_credit[0]),
    .b_valid    (note_valid[1]),
    .b_fetch    (note_fetch[1]),
    .b_peer     (note_peer[1]),
    .b_slot     (note_slot[1]),
    .b_record   (note_record[1]),
    .b_credit   (note_credit[1]),
    .out_valid  (merge01_valid),
    .out_fetch  (merge01_fetch),
    .out_peer   (merge01_peer),
    .out_slot   (merge01_slot),
    .out_record (merge01_record)
  );

  rdv_note_merge #(
    .FIRST_PARTITION (2'd2)
  ) u_merge23 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .a_valid    (note_valid[2]),
    .a_fetch    (note_fetch[2]),
    .a_peer     (note_peer[2]),
    .a_slot     (note_slot[2]),
    .a_record   (note_record[2]),
    .a_credit   (note_credit[2]),
    .b_valid    (note_valid[3]),
    .b_fetch    (note_fetch[3]),
    .b_peer     (note_peer[3]),
    .b_slot     (note_slot[3]),
    .b_record   (note_record[3]),
    .b_credit   (note_credit[3]),
    .out_valid  (n1_valid),
    .out_fetch  (n1_fetch),
    .out_peer   (n1_peer),
    .out_slot   (n1_slot),
    .out_record (n1_record)
  );

  // BAND STAGES
  // One stage on each wire between the central column and the release, and
  // between the release and M0 or M1. No latency path passes more than one.
  logic        release_post_valid;
  logic [7:0]  release_post_peer;
  logic [1:0]  release_post_kind;
  logic        release_cover_valid;
  logic        release_cover_refused;
  logic [8:0]  release_cover_slot;
  logic [7:0]  release_cover_peer;
  logic        release_retry_valid;
  logic [7:0]  release_retry_peer;
  logic        release_check_valid;
  logic [8:0]  release_check_slot;
  logic [7:0]  release_check_peer;
  logic [31:0] release_check_length;
  logic        release_slot_valid;
  logic [8:0]  release_slot_id;
  logic        release_slot_credit;
  logic        release_eager_done_valid;
  logic [1:0]  release_eager_done_part;
  logic [3:0]  release_op_valid;
  logic [3:0]  release_op_retire;
  logic [3:0]  release_op_fetch;
  logic [3:0][5:0] release_op_peer;
  logic [3:0]  release_op_credit;

  rdv_band_stage #(
    .WIDTH (82)
  ) u_band_n0 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (merge01_valid),
    .in_data   ({merge01_fetch, merge01_peer, merge01_slot, merge01_record}),
    .out_valid (n0_valid),
    .out_data  ({n0_fetch, n0_peer, n0_slot, n0_record})
  );

  rdv_band_stage #(
    .WIDTH (10)
  ) u_band_post (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (post_valid),
    .in_data   ({post_peer, post_kind}),
    .out_valid (release_post_valid),
    .out_data  ({release_post_peer, release_post_kind})
  );

  rdv_band_stage #(
    .WIDTH (18)
  ) u_band_cover (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (cover_valid),
    .in_data   ({cover_refused, cover_slot, cover_peer}),
    .out_valid (release_cover_valid),
    .out_data  ({release_cover_refused, release_cover_slot, release_cover_peer})
  );

  rdv_band_stage #(
    .WIDTH (8)
  ) u_band_retry (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (retry_valid),
    .in_data   (retry_peer),
    .out_valid (release_retry_valid),
    .out_data  (release_retry_peer)
  );

  rdv_band_stage #(
    .WIDTH (49)
  ) u_band_check (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (release_check_valid),
    .in_data   ({release_check_slot, release_check_peer, release_check_length}),
    .out_valid (check_valid),
    .out_data  ({check_slot, check_peer, check_length})
  );

  rdv_band_stage #(
    .WIDTH (9)
  ) u_band_slot (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (release_slot_valid),
    .in_data   (release_slot_id),
    .out_valid (slot_valid),
    .out_data  (slot_id)
  );

  rdv_band_stage #(
    .WIDTH (2)
  ) u_band_eager_done (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (release_eager_done_valid),
    .in_data   (release_eager_done_part),
    .out_valid (eager_done_valid),
    .out_data  (eager_done_part)
  );

  rdv_band_pulse #(
    .WIDTH (1)
  ) u_band_slot_credit (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_pulse  (slot_credit),
    .out_pulse (release_slot_credit)
  );

  rdv_band_stage #(
    .WIDTH (8)
  ) u_band_op0 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (release_op_valid[0]),
    .in_data   ({release_op_retire[0], release_op_fetch[0], release_op_peer[0]}),
    .out_valid (match_op_valid[0]),
    .out_data  ({match_op_retire[0], match_op_fetch[0], match_op_peer[0]})
  );

  rdv_band_stage #(
    .WIDTH (8)
  ) u_band_op1 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (release_op_valid[1]),
    .in_data   ({release_op_retire[1], release_op_fetch[1], release_op_peer[1]}),
    .out_valid (match_op_valid[1]),
    .out_data  ({match_op_retire[1], match_op_fetch[1], match_op_peer[1]})
  );

  rdv_band_pulse #(
    .WIDTH (2)
  ) u_band_op_credit01 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_pulse  (match_op_credit[1:0]),
    .out_pulse (release_op_credit[1:0])
  );

  assign match_op_valid[3:2] = release_op_valid[3:2];
  assign match_op_retire[3:2] = release_op_retire[3:2];
  assign match_op_fetch[3:2] = release_op_fetch[3:2];
  assign match_op_peer[3:2] = release_op_peer[3:2];
  assign release_op_credit[3:2] = match_op_credit[3:2];

  // RELEASE PARTITION
  logic desc_in_enable;

  assign desc_in_enable = core_run & core_rst_sync_n;

  rdv_release u_release (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[5:4]),
    .scan_out         (scan_out[5:4]),
    .desc_in_valid    (hq_desc_valid),
    .desc_in_ready    (hq_desc_ready),
    .desc_in_data     (hq_desc_data),
    .desc_out_valid   (wr_desc_valid),
    .desc_out_ready   (wr_desc_ready),
    .desc_out_data    (wr_desc_data),
    .slot_valid       (release_slot_valid),
    .slot_id          (release_slot_id),
    .slot_credit      (release_slot_credit),
    .post_valid       (release_post_valid),
    .post_peer        (release_post_peer),
    .post_kind        (release_post_kind),
    .cover_valid      (release_cover_valid),
    .cover_refused    (release_cover_refused),
    .cover_slot       (release_cover_slot),
    .cover_peer       (release_cover_peer),
    .retry_valid      (release_retry_valid),
    .retry_peer       (release_retry_peer),
    .check_valid      (release_check_valid),
    .check_slot       (release_check_slot),
    .check_peer       (release_check_peer),
    .check_length     (release_check_length),
    .n0_valid         (n0_valid),
    .n0_fetch         (n0_fetch),
    .n0_peer          (n0_peer),
    .n0_slot          (n0_slot),
    .n0_record        (n0_record),
    .n1_valid         (n1_valid),
    .n1_fetch         (n1_fetch),
    .n1_peer          (n1_peer),
    .n1_slot          (n1_slot),
    .n1_record        (n1_record),
    .op0_valid        (release_op_valid[0]),
    .op0_retire       (release_op_retire[0]),
    .op0_fetch        (release_op_fetch[0]),
    .op0_peer         (release_op_peer[0]),
    .op0_credit       (release_op_credit[0]),
    .op1_valid        (release_op_valid[1]),
    .op1_retire       (release_op_retire[1]),
    .op1_fetch        (release_op_fetch[1]),
    .op1_peer         (release_op_peer[1]),
    .op1_credit       (release_op_credit[1]),
    .op2_valid        (release_op_valid[2]),
    .op2_retire       (release_op_retire[2]),
    .op2_fetch        (release_op_fetch[2]),
    .op2_peer         (release_op_peer[2]),
    .op2_credit       (release_op_credit[2]),
    .op3_valid        (release_op_valid[3]),
    .op3_retire       (release_op_retire[3]),
    .op3_fetch        (release_op_fetch[3]),
    .op3_peer         (release_op_peer[3]),
    .op3_credit       (release_op_credit[3]),
    .eager_done_valid (release_eager_done_valid),
    .eager_done_part  (release_eager_done_part),
    .desc_in_enable   (desc_in_enable)
  );

  // RING DOMAIN
  logic        sensor_enable;
  logic        alarm_enable;
  logic [15:0] ring_threshold;
  logic        ring_threshold_write;
  logic        ring_run_write;
  logic        ring_run_value;
  logic        ring_rebase_write;
  logic [7:0]  ring_rebase_peer;
  logic        ring_rebase_busy;
  logic [7:0]  sensor_config;
  logic [11:0] alarm_threshold;
  logic        ring_resend_pending;
  logic        ring_core_live;
  logic        ring_core_run;
  logic [15:0] ring_grant_dropped;
  logic [15:0] ring_grant_discarded;
  logic [15:0] ring_eager_over;
  logic [11:0] sensor_code;
  logic [7:0]  sensor_cfg;
  logic [11:0] sensor_code_raw;
  logic        sensor_code_valid;

  rdv_ring_node u_ring_node (
    .clk             (ring_clk),
    .rst_n           (ring_rst_sync_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .sensor_enable   (sensor_enable),
    .alarm_enable    (alarm_enable),
    .eager_threshold (ring_threshold),
    .threshold_write (ring_threshold_write),
    .run_write       (ring_run_write),
    .run_value       (ring_run_value),
    .rebase_write    (ring_rebase_write),
    .rebase_peer     (ring_rebase_peer),
    .sensor_config   (sensor_config),
    .alarm_threshold (alarm_threshold),
    .core_run        (ring_core_run),
    .core_live       (ring_core_live),
    .alarm           (ts_alarm),
    .resend_pending  (ring_resend_pending),
    .rebase_busy     (ring_rebase_busy),
    .sensor_code     (sensor_code),
    .grant_dropped   (ring_grant_dropped),
    .grant_discarded (ring_grant_discarded),
    .eager_over      (ring_eager_over)
  );

  rdv_cfg_cdc u_cfg_cdc (
    .ring_clk             (ring_clk),
    .ring_rst_n           (ring_rst_sync_n),
    .ring_threshold       (ring_threshold),
    .ring_threshold_write (ring_threshold_write),
    .ring_run_write       (ring_run_write),
    .ring_run_value       (ring_run_value),
    .ring_rebase_write    (ring_rebase_write),
    .ring_rebase_peer     (ring_rebase_peer),
    .ring_resend_pending  (ring_resend_pending),
    .ring_rebase_busy     (ring_rebase_busy),
    .ring_core_live       (ring_core_live),
    .ring_core_run        (ring_core_run),
    .ring_grant_dropped   (ring_grant_dropped),
    .ring_grant_discarded (ring_grant_discarded),
    .ring_eager_over      (ring_eager_over),
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .core_live            (core_live),
    .core_threshold       (core_threshold),
    .core_run             (core_run),
    .core_rebase_valid    (core_rebase_valid),
    .core_rebase_peer     (core_rebase_peer),
    .core_rebase_applied  (core_rebase_applied),
    .core_grant_dropped   (grant_dropped_count),
    .core_grant_discarded (grant_discarded_count),
    .core_eager_over      (eager_over_count)
  );

  rdv_sensor_if u_sensor_if (
    .clk             (ring_clk),
    .rst_n           (ring_rst_sync_n),
    .sensor_enable   (sensor_enable),
    .alarm_enable    (alarm_enable),
    .sensor_config   (sensor_config),
    .alarm_threshold (alarm_threshold),
    .cfg             (sensor_cfg),
    .code            (sensor_code_raw),
    .code_valid      (sensor_code_valid),
    .sensor_code     (sensor_code),
    .ts_alarm        (ts_alarm)
  );

  thermal_sensor u_sensor (
    .clk        (ring_clk),
    .cfg        (sensor_cfg),
    .code       (sensor_code_raw),
    .code_valid (sensor_code_valid)
  );

  // SCAN
  // The top's own chains 6 and 7 are stitched after placement.
  logic [1:0] unused_scan_in;

  assign unused_scan_in = scan_in[7:6];
  assign scan_out[7:6] = 2'b00;

endmodule
