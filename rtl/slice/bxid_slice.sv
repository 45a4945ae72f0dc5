// Slice partition: front end, seeder, fit lanes, segment queue and registers.
module bxid_slice #(
  parameter int FIT_LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  slice_index,

  input  logic        hit0_valid,
  output logic        hit0_ready,
  input  logic [25:0] hit0_data,
  input  logic        hit1_valid,
  output logic        hit1_ready,
  input  logic [25:0] hit1_data,

  input  logic [1:0]  row_in_valid,
  input  logic [51:0] row_in_data,
  output logic [1:0]  row_out_valid,
  output logic [51:0] row_out_data,
  input  logic [1:0]  col_in_valid,
  input  logic [51:0] col_in_data,
  output logic [1:0]  col_out_valid,
  output logic [51:0] col_out_data,

  input  logic [11:0] crossing_number,

  output logic        seg_valid,
  input  logic        seg_ready,
  output logic        seg_marker,
  output logic [63:0] seg_data,

  input  logic        cfg_req_valid,
  output logic        cfg_req_ready,
  input  logic        cfg_req_write,
  input  logic [8:0]  cfg_req_addr,
  input  logic [31:0] cfg_req_wdata,
  output logic        cfg_rsp_valid,
  output logic        cfg_rsp_error,
  output logic [31:0] cfg_rsp_rdata,

  output logic        alert,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // Scan chains are stitched in the layout flow.
  logic unused_scan;
  assign unused_scan = ^{scan_en, test_mode, scan_in};
  assign scan_out = 4'd0;

  // Configuration
  logic [4:0]  window_length;
  logic [3:0]  min_layers;
  logic        meantimer_enable;
  logic [15:0] chi2_max;
  logic [7:0]  slot_interval;
  logic        scrub_enable;
  logic [2:0]  inject_arm;
  logic [29:0] inject_mask;
  logic [2:0]  inject_done;

  logic        table_req_valid;
  logic        table_req_ready;
  logic        table_req_write;
  logic [7:0]  table_req_addr;
  logic [10:0] table_req_wdata;
  logic        table_rsp_valid;
  logic        table_rsp_error;
  logic [10:0] table_rsp_rdata;
  logic [8:0]  table_bad;

  // Records and events
  logic [1:0]  record_valid;
  logic [1:0]  record_ready;
  logic [47:0] record_data;

  logic [1:0]  ev_hit_direct;
  logic [1:0]  ev_hit_overlap;
  logic [1:0]  ev_late;
  logic [1:0]  ev_dropped_full;
  logic [3:0]  ev_dropped_other;
  logic [1:0]  ev_overlap_overflow;
  logic [1:0]  ev_buffer_single;
  logic [1:0]  ev_buffer_double;
  logic [1:0]  ev_table_single;
  logic [1:0]  ev_table_double;
  logic [1:0]  ev_seeder_overflow;
  logic        ev_window;

  // Front end
  slice_front u_front (
    .clk                 (clk),
    .rst_n               (rst_n),
    .slice_index         (slice_index),
    .hit0_valid          (hit0_valid),
    .hit0_ready          (hit0_ready),
    .hit0_data           (hit0_data),
    .hit1_valid          (hit1_valid),
    .hit1_ready          (hit1_ready),
    .hit1_data           (hit1_data),
    .row_in_valid        (row_in_valid),
    .row_in_data         (row_in_data),
    .row_out_valid       (row_out_valid),
    .row_out_data        (row_out_data),
    .col_in_valid        (col_in_valid),
    .col_in_data         (col_in_data),
    .col_out_valid       (col_out_valid),
    .col_out_data        (col_out_data),
    .crossing_number     (crossing_number),
    .window_length       (window_length),
    .slot_interval       (slot_interval),
    .scrub_enable        (scrub_enable),
    .inject_arm          (inject_arm),
    .inject_mask         (inject_mask),
    .inject_done         (inject_done),
    .table_req_valid     (table_req_valid),
    .table_req_ready     (table_req_ready),
    .table_req_write     (table_req_write),
    .table_req_addr      (table_req_addr),
    .table_req_wdata     (table_req_wdata),
    .table_rsp_valid     (table_rsp_valid),
    .table_rsp_error     (table_rsp_error),
    .table_rsp_rdata     (table_rsp_rdata),
    .table_bad           (table_bad),
    .record_valid        (record_valid),
    .record_ready        (record_ready),
    .record_data         (record_data),
    .ev_hit_direct       (ev_hit_direct),
    .ev_hit_overlap      (ev_hit_overlap),
    .ev_late             (ev_late),
    .ev_dropped_full     (ev_dropped_full),
    .ev_dropped_other    (ev_dropped_other),
    .ev_overlap_overflow (ev_overlap_overflow),
    .ev_buffer_single    (ev_buffer_single),
    .ev_buffer_double    (ev_buffer_double),
    .ev_table_single     (ev_table_single),
    .ev_table_double     (ev_table_double)
  );

  // Seeder
  logic                 entry_valid;
  logic [11:0]          entry_window;
  logic                 entry_candidate;
  logic [4:0]           entry_tag;
  logic                 entry_ready;
  logic                 entry_release;
  logic [FIT_LANES-1:0] cand_valid;
  logic [FIT_LANES-1:0] cand_ready;
  logic [152:0]         cand_data;

  seeder #(
    .FIT_LANES (FIT_LANES)
  ) u_seeder (
    .clk             (clk),
    .rst_n           (rst_n),
    .window_length   (window_length),
    .min_layers      (min_layers),
    .meantimer_enable (meantimer_enable),
    .record_valid    (record_valid),
    .record_ready    (record_ready),
    .record_data     (record_data),
    .entry_valid     (entry_valid),
    .entry_window    (entry_window),
    .entry_candidate (entry_candidate),
    .entry_tag       (entry_tag),
    .entry_release   (entry_release),
    .cand_valid      (cand_valid),
    .cand_ready      (cand_ready),
    .cand_data       (cand_data),
    .ev_window       (ev_window),
    .ev_overflow     (ev_seeder_overflow)
  );

  // Fit lanes
  logic [FIT_LANES-1:0]    res_valid;
  logic [5*FIT_LANES-1:0]  res_tag;
  logic [FIT_LANES-1:0]    res_accept;
  logic [64*FIT_LANES-1:0] res_segment;
  logic [FIT_LANES-1:0]    ev_pass;
  logic [FIT_LANES-1:0]    ev_refit;
  logic [FIT_LANES-1:0]    ev_done;

  for (genvar j = 0; j < FIT_LANES; j++) begin : g_lane
    fit_lane u_lane (
      .clk         (clk),
      .rst_n       (rst_n),
      .slice_index (slice_index),
      .chi2_max    (chi2_max),
      .cand_valid  (cand_valid[j]),
      .cand_ready  (cand_ready[j]),
      .cand_data   (cand_data),
      .res_valid   (res_valid[j]),
      .res_tag     (res_tag[5*j +: 5]),
      .res_accept  (res_accept[j]),
      .res_segment (res_segment[64*j +: 64]),
      .ev_pass     (ev_pass[j]),
      .ev_refit    (ev_refit[j]),
      .ev_done     (ev_done[j])
    );
  end

  // Window ownership without the mean-timer
  // Every window that holds a track's hits fits the same set, with the time
  // shifted by one crossing per window, so only the window whose fitted time
  // lies inside its own crossing (fine time 0 to 31) keeps the segment.
  logic [FIT_LANES-1:0] in_crossing;
  logic [FIT_LANES-1:0] window_accept;

  for (genvar j = 0; j < FIT_LANES; j++) begin : g_ownership
    assign in_crossing[j] = res_segment[64*j + 18 -: 2] == 2'b00;
    assign window_accept[j] = res_accept[j] & (meantimer_enable | in_crossing[j]);
  end

  // Segment queue
  segment_queue #(
    .FIT_LANES (FIT_LANES)
  ) u_queue (
    .clk             (clk),
    .rst_n           (rst_n),
    .entry_valid     (entry_valid),
    .entry_window    (entry_window),
    .entry_candidate (entry_candidate),
    .entry_tag       (entry_tag),
    .entry_ready     (entry_ready),
    .entry_release   (entry_release),
    .res_valid       (res_valid),
    .res_tag         (res_tag),
    .res_accept      (window_accept),
    .res_segment     (res_segment),
    .seg_valid       (seg_valid),
    .seg_ready       (seg_ready),
    .seg_marker      (seg_marker),
    .seg_data        (seg_data)
  );

  // The seeder's queue credits keep the queue from filling, so entry_ready is only
  // checked by the queue's own assertion.
  logic unused_entry_ready;
  assign unused_entry_ready = entry_ready;

  // Registers
  slice_regs #(
    .FIT_LANES      (FIT_LANES),
    .HITS_PER_LAYER (4)
  ) u_regs (
    .clk                 (clk),
    .rst_n               (rst_n),
    .slice_index         (slice_index),
    .cfg_req_valid       (cfg_req_valid),
    .cfg_req_ready       (cfg_req_ready),
    .cfg_req_write       (cfg_req_write),
    .cfg_req_addr        (cfg_req_addr),
    .cfg_req_wdata       (cfg_req_wdata),
    .cfg_rsp_valid       (cfg_rsp_valid),
    .cfg_rsp_error       (cfg_rsp_error),
    .cfg_rsp_rdata       (cfg_rsp_rdata),
    .alert               (alert),
    .window_length       (window_length),
    .min_layers          (min_layers),
    .meantimer_enable    (meantimer_enable),
    .chi2_max            (chi2_max),
    .slot_interval       (slot_interval),
    .scrub_enable        (scrub_enable),
    .inject_arm          (inject_arm),
    .inject_mask         (inject_mask),
    .inject_done         (inject_done),
    .table_req_valid     (table_req_valid),
    .table_req_ready     (table_req_ready),
    .table_req_write     (table_req_write),
    .table_req_addr      (table_req_addr),
    .table_req_wdata     (table_req_wdata),
    .table_rsp_valid     (table_rsp_valid),
    .table_rsp_error     (table_rsp_error),
    .table_rsp_rdata     (table_rsp_rdata),
    .table_bad           (table_bad),
    .ev_hit_direct       (ev_hit_direct),
    .ev_hit_overlap      (ev_hit_overlap),
    .ev_late             (ev_late),
    .ev_dropped_full     (ev_dropped_full),
    .ev_dropped_other    (ev_dropped_other),
    .ev_overlap_overflow (ev_overlap_overflow),
    .ev_buffer_single    (ev_buffer_single),
    .ev_buffer_double    (ev_buffer_double),
    .ev_table_single     (ev_table_single),
    .ev_table_double     (ev_table_double),
    .ev_seeder_overflow  (ev_seeder_overflow),
    .ev_window           (ev_window),
    .ev_pass             (ev_pass),
    .ev_refit            (ev_refit),
    .ev_done             (ev_done),
    .ev_segment          (res_valid & window_accept),
    .ev_rejected         (res_valid & ~window_accept)
  );

endmodule
