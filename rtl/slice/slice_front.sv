// Slice front end: ingest, overlap links, offset table, hit buffers, windows
module slice_front (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  slice_index,
  input  logic        hit0_valid,  output logic hit0_ready,  input logic [25:0] hit0_data,
  input  logic        hit1_valid,  output logic hit1_ready,  input logic [25:0] hit1_data,
  input  logic [1:0]  row_in_valid,  input  logic [51:0] row_in_data,
  output logic [1:0]  row_out_valid, output logic [51:0] row_out_data,
  input  logic [1:0]  col_in_valid,  input  logic [51:0] col_in_data,
  output logic [1:0]  col_out_valid, output logic [51:0] col_out_data,
  input  logic [11:0] crossing_number,

  // configuration from slice_regs, already clamped
  input  logic [4:0]  window_length,
  input  logic [7:0]  slot_interval,
  input  logic        scrub_enable,
  input  logic [2:0]  inject_arm,
  input  logic [29:0] inject_mask,
  output logic [2:0]  inject_done,

  // register access to the offset table
  input  logic        table_req_valid,
  output logic        table_req_ready,
  input  logic        table_req_write,
  input  logic [7:0]  table_req_addr,
  input  logic [10:0] table_req_wdata,
  output logic        table_rsp_valid,
  output logic        table_rsp_error,
  output logic [10:0] table_rsp_rdata,
  output logic [8:0]  table_bad,

  // records to the seeder, [23:0] superlayer 0, [47:24] superlayer 1
  output logic [1:0]  record_valid,
  input  logic [1:0]  record_ready,
  output logic [47:0] record_data,

  output logic [1:0]  ev_hit_direct,
  output logic [1:0]  ev_hit_overlap,
  output logic [1:0]  ev_late,
  output logic [1:0]  ev_dropped_full,
  output logic [3:0]  ev_dropped_other,
  output logic [1:0]  ev_overlap_overflow,
  output logic [1:0]  ev_buffer_single,
  output logic [1:0]  ev_buffer_double,
  output logic [1:0]  ev_table_single,
  output logic [1:0]  ev_table_double
);

  // windows
  logic        window_ready;
  logic        token_valid;
  logic        token_marker;
  logic        token_epoch;
  logic [11:0] token_window;

  window_control u_window_control (
    .clk             (clk),
    .rst_n           (rst_n),
    .crossing_number (crossing_number),
    .window_length   (window_length),
    .window_ready    (window_ready),
    .token_valid     (token_valid),
    .token_marker    (token_marker),
    .token_epoch     (token_epoch),
    .token_window    (token_window)
  );

  // overlap links
  logic [1:0]  copy_lower;
  logic [1:0]  copy_higher;
  logic [51:0] copy_data;
  logic [1:0]  lower_valid;
  logic [51:0] lower_data;
  logic [1:0]  higher_valid;
  logic [51:0] higher_data;

  overlap_link u_overlap_link (
    .clk             (clk),
    .rst_n           (rst_n),
    .lower_link_row  (slice_index[0]),
    .copy_lower      (copy_lower),
    .copy_higher     (copy_higher),
    .copy_data       (copy_data),
    .row_in_valid    (row_in_valid),
    .row_in_data     (row_in_data),
    .row_out_valid   (row_out_valid),
    .row_out_data    (row_out_data),
    .col_in_valid    (col_in_valid),
    .col_in_data     (col_in_data),
    .col_out_valid   (col_out_valid),
    .col_out_data    (col_out_data),
    .lower_valid     (lower_valid),
    .lower_data      (lower_data),
    .higher_valid    (higher_valid),
    .higher_data     (higher_data)
  );

  // ingest
  logic        slot_busy;
  logic [1:0]  lookup_en;
  logic [15:0] lookup_addr;
  logic [21:0] lookup_offset;
  logic [1:0]  lookup_double;
  logic [1:0]  buffer_write;
  logic [59:0] buffer_word;
  logic [1:0]  buffer_full;
  logic [1:0]  room;

  assign hit0_ready = room[0];
  assign hit1_ready = room[1];

  hit_ingest u_hit_ingest (
    .clk                 (clk),
    .rst_n               (rst_n),
    .slice_index         (slice_index),
    .hit_valid           ({hit1_valid, hit0_valid}),
    .room                (room),
    .hit_data            ({hit1_data, hit0_data}),
    .lower_valid         (lower_valid),
    .lower_data          (lower_data),
    .higher_valid        (higher_valid),
    .higher_data         (higher_data),
    .copy_lower          (copy_lower),
    .copy_higher         (copy_higher),
    .copy_data           (copy_data),
    .window_ready        (window_ready),
    .token_valid         (token_valid),
    .token_marker        (token_marker),
    .token_epoch         (token_epoch),
    .token_window        (token_window),
    .slot_busy           (slot_busy),
    .lookup_en           (lookup_en),
    .lookup_addr         (lookup_addr),
    .lookup_offset       (lookup_offset),
    .lookup_double       (lookup_double),
    .buffer_write        (buffer_write),
    .buffer_word         (buffer_word),
    .buffer_full         (buffer_full),
    .inject_arm          (inject_arm[1:0]),
    .inject_mask         (inject_mask),
    .inject_done         (inject_done[1:0]),
    .ev_hit_direct       (ev_hit_direct),
    .ev_hit_overlap      (ev_hit_overlap),
    .ev_late             (ev_late),
    .ev_dropped_full     (ev_dropped_full),
    .ev_dropped_other    (ev_dropped_other),
    .ev_overlap_overflow (ev_overlap_overflow)
  );

  // offset table
  offset_table u_offset_table (
    .clk             (clk),
    .rst_n           (rst_n),
    .slot_interval   (slot_interval),
    .scrub_enable    (scrub_enable),
    .inject_arm      (inject_arm[2]),
    .inject_mask     (inject_mask[15:0]),
    .inject_done     (inject_done[2]),
    .slot_busy       (slot_busy),
    .lookup_en       (lookup_en),
    .lookup_addr     (lookup_addr),
    .lookup_offset   (lookup_offset),
    .lookup_double   (lookup_double),
    .table_req_valid (table_req_valid),
    .table_req_ready (table_req_ready),
    .table_req_write (table_req_write),
    .table_req_addr  (table_req_addr),
    .table_req_wdata (table_req_wdata),
    .table_rsp_valid (table_rsp_valid),
    .table_rsp_error (table_rsp_error),
    .table_rsp_rdata (table_rsp_rdata),
    .table_bad       (table_bad),
    .ev_table_single (ev_table_single),
    .ev_table_double (ev_table_double)
  );

  // hit buffers
  for (genvar sl = 0; sl < 2; sl++) begin : g_buffer
    hit_buffer u_hit_buffer (
      .clk          (clk),
      .rst_n        (rst_n),
      .write_en     (buffer_write[sl]),
      .write_word   (buffer_word[30*sl +: 30]),
      .full         (buffer_full[sl]),
      .record_valid (record_valid[sl]),
      .record_ready (record_ready[sl]),
      .record       (record_data[24*sl +: 24]),
      .ev_single    (ev_buffer_single[sl]),
      .ev_double    (ev_buffer_double[sl])
    );
  end

endmodule
