// Sambre-BXID top level: four slices and the logic in the margins and channels
// Hit bits 31:26 are reserved and scan_in[17:16] feeds chains stitched by the flow
/* verilator lint_off UNUSEDSIGNAL */
module bxid (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axi_rst_n,
  input  logic        hit0_valid,
  output logic        hit0_ready,
  input  logic [31:0] hit0_data,
  input  logic        hit1_valid,
  output logic        hit1_ready,
  input  logic [31:0] hit1_data,
  input  logic [11:0] crossing_number,
  output logic        seg_valid,
  input  logic        seg_ready,
  output logic [63:0] seg_data,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [12:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [12:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        irq,
  output logic        axi_phase,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [17:0] scan_in,
  output logic [17:0] scan_out
);
/* verilator lint_on UNUSEDSIGNAL */

  // Clocks and resets
  logic       axi_clk;
  logic       root_rst_n;
  logic       core_rst_n;
  logic [3:0] slice_rst_n;
  logic       axi_domain_rst_n;

  clock_root u_clock_root (
    .clk              (clk),
    .rst_n            (rst_n),
    .axi_rst_n        (axi_rst_n),
    .test_mode        (test_mode),
    .axi_clk          (axi_clk),
    .axi_phase        (axi_phase),
    .root_rst_n       (root_rst_n),
    .core_rst_n       (core_rst_n),
    .slice_rst_n      (slice_rst_n),
    .axi_domain_rst_n (axi_domain_rst_n)
  );

  // Hit inputs
  logic [1:0]  input_valid;
  logic [51:0] input_data;
  logic [3:0]  slice_hit0_ready;
  logic [3:0]  slice_hit1_ready;
  logic [1:0]  input_waiting;
  logic [1:0]  input_leaving;
  logic [1:0]  take_allow;

  hit_input u_hit_input0 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .hit_valid   (hit0_valid),
    .hit_ready   (hit0_ready),
    .hit_data    (hit0_data[25:0]),
    .slice_room  (slice_hit0_ready),
    .take_allow  (take_allow[0]),
    .out_valid   (input_valid[0]),
    .out_data    (input_data[25:0]),
    .out_waiting (input_waiting[0])
  );

  hit_input u_hit_input1 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .hit_valid   (hit1_valid),
    .hit_ready   (hit1_ready),
    .hit_data    (hit1_data[25:0]),
    .slice_room  (slice_hit1_ready),
    .take_allow  (take_allow[1]),
    .out_valid   (input_valid[1]),
    .out_data    (input_data[51:26]),
    .out_waiting (input_waiting[1])
  );

  // Router
  logic [3:0]   slice_hit0_valid;
  logic [103:0] slice_hit0_data;
  logic [3:0]   slice_hit1_valid;
  logic [103:0] slice_hit1_data;
  logic [1:0]   bad_wire;

  hit_router u_hit_router (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .in_valid         (input_valid),
    .in_data          (input_data),
    .slice_hit0_valid (slice_hit0_valid),
    .slice_hit0_data  (slice_hit0_data),
    .slice_hit1_valid (slice_hit1_valid),
    .slice_hit1_data  (slice_hit1_data),
    .bad_wire         (bad_wire)
  );

  // Crossing number
  logic [47:0] slice_crossing;

  logic [11:0] pin_crossing;
  logic [11:0] near_low;
  logic [11:0] near_high;
  logic        sent_clear;
  logic        sent_restart_old;
  logic        sent_restart_new;
  logic [1:0]  sent_front;
  logic        sent_empty;
  logic        sent_change_old;
  logic        sent_change_new;
  logic        sent_gate;
  logic [1:0]  sent_cut;

  // a waiting hit taken in this cycle
  assign input_leaving = input_waiting & {hit1_ready, hit0_ready};

  crossing_pins u_crossing_pins (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .crossing_number  (crossing_number),
    .pin_crossing     (pin_crossing),
    .near_low         (near_low),
    .near_high        (near_high),
    .sent_change_new  (sent_change_new),
    .sent_restart_new (sent_restart_new)
  );

  crossing_input u_crossing_input (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .pin_crossing     (pin_crossing),
    .near_low         (near_low),
    .near_high        (near_high),
    .hit_waiting      (input_waiting),
    .hit_leaving      (input_leaving),
    .slice_room       ({slice_hit1_ready, slice_hit0_ready}),
    .sent_clear       (sent_clear),
    .sent_restart_old (sent_restart_old),
    .sent_front       (sent_front),
    .sent_cut         (sent_cut),
    .sent_empty       (sent_empty),
    .sent_change_old  (sent_change_old),
    .sent_gate        (sent_gate),
    .slice_crossing   (slice_crossing)
  );

  hit_gate u_hit_gate (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .hit_valid        ({hit1_valid, hit0_valid}),
    .hit_ready        ({hit1_ready, hit0_ready}),
    .hit_waiting      (input_waiting),
    .slice_room       ({slice_hit1_ready, slice_hit0_ready}),
    .sent_clear       (sent_clear),
    .sent_restart_old (sent_restart_old),
    .sent_restart_new (sent_restart_new),
    .sent_front       (sent_front),
    .sent_cut         (sent_cut),
    .sent_empty       (sent_empty),
    .sent_change_old  (sent_change_old),
    .sent_change_new  (sent_change_new),
    .sent_gate        (sent_gate),
    .take_allow       (take_allow)
  );

  // Slices
  logic [1:0]   row_out_valid [4];
  logic [51:0]  row_out_data  [4];
  logic [1:0]   col_out_valid [4];
  logic [51:0]  col_out_data  [4];
  logic [1:0]   row_in_valid  [4];
  logic [51:0]  row_in_data   [4];
  logic [1:0]   col_in_valid  [4];
  logic [51:0]  col_in_data   [4];
  logic [3:0]   slice_seg_valid;
  logic [3:0]   slice_seg_ready;
  logic [3:0]   slice_seg_marker;
  logic [255:0] slice_seg_data;
  logic [3:0]   cfg_req_valid;
  logic [3:0]   cfg_req_ready;
  logic         cfg_req_write;
  logic [8:0]   cfg_req_addr;
  logic [31:0]  cfg_req_wdata;
  logic [3:0]   cfg_rsp_valid;
  logic [3:0]   cfg_rsp_error;
  logic [127:0] cfg_rsp_rdata;
  logic [3:0]   slice_alert;

  // Links: rows join slices 0-1 and 2-3, columns join 1-2, outer columns are tied off
  assign row_in_valid[0] = row_out_valid[1];
  assign row_in_data[0]  = row_out_data[1];
  assign row_in_valid[1] = row_out_valid[0];
  assign row_in_data[1]  = row_out_data[0];
  assign row_in_valid[2] = row_out_valid[3];
  assign row_in_data[2]  = row_out_data[3];
  assign row_in_valid[3] = row_out_valid[2];
  assign row_in_data[3]  = row_out_data[2];
  assign col_in_valid[0] = 2'b00;
  assign col_in_data[0]  = '0;
  assign col_in_valid[1] = col_out_valid[2];
  assign col_in_data[1]  = col_out_data[2];
  assign col_in_valid[2] = col_out_valid[1];
  assign col_in_data[2]  = col_out_data[1];
  assign col_in_valid[3] = 2'b00;
  assign col_in_data[3]  = '0;

  bxid_slice u_slice0 (
    .clk             (clk),
    .rst_n           (slice_rst_n[0]),
    .slice_index     (2'd0),
    .hit0_valid      (slice_hit0_valid[0]),
    .hit0_ready      (slice_hit0_ready[0]),
    .hit0_data       (slice_hit0_data[25:0]),
    .hit1_valid      (slice_hit1_valid[0]),
    .hit1_ready      (slice_hit1_ready[0]),
    .hit1_data       (slice_hit1_data[25:0]),
    .row_in_valid    (row_in_valid[0]),
    .row_in_data     (row_in_data[0]),
    .row_out_valid   (row_out_valid[0]),
    .row_out_data    (row_out_data[0]),
    .col_in_valid    (col_in_valid[0]),
    .col_in_data     (col_in_data[0]),
    .col_out_valid   (col_out_valid[0]),
    .col_out_data    (col_out_data[0]),
    .crossing_number (slice_crossing[11:0]),
    .seg_valid       (slice_seg_valid[0]),
    .seg_ready       (slice_seg_ready[0]),
    .seg_marker      (slice_seg_marker[0]),
    .seg_data        (slice_seg_data[63:0]),
    .cfg_req_valid   (cfg_req_valid[0]),
    .cfg_req_ready   (cfg_req_ready[0]),
    .cfg_req_write   (cfg_req_write),
    .cfg_req_addr    (cfg_req_addr),
    .cfg_req_wdata   (cfg_req_wdata),
    .cfg_rsp_valid   (cfg_rsp_valid[0]),
    .cfg_rsp_error   (cfg_rsp_error[0]),
    .cfg_rsp_rdata   (cfg_rsp_rdata[31:0]),
    .alert           (slice_alert[0]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[3:0]),
    .scan_out        (scan_out[3:0])
  );

  bxid_slice u_slice1 (
    .clk             (clk),
    .rst_n           (slice_rst_n[1]),
    .slice_index     (2'd1),
    .hit0_valid      (slice_hit0_valid[1]),
    .hit0_ready      (slice_hit0_ready[1]),
    .hit0_data       (slice_hit0_data[51:26]),
    .hit1_valid      (slice_hit1_valid[1]),
    .hit1_ready      (slice_hit1_ready[1]),
    .hit1_data       (slice_hit1_data[51:26]),
    .row_in_valid    (row_in_valid[1]),
    .row_in_data     (row_in_data[1]),
    .row_out_valid   (row_out_valid[1]),
    .row_out_data    (row_out_data[1]),
    .col_in_valid    (col_in_valid[1]),
    .col_in_data     (col_in_data[1]),
    .col_out_valid   (col_out_valid[1]),
    .col_out_data    (col_out_data[1]),
    .crossing_number (slice_crossing[23:12]),
    .seg_valid       (slice_seg_valid[1]),
    .seg_ready       (slice_seg_ready[1]),
    .seg_marker      (slice_seg_marker[1]),
    .seg_data        (slice_seg_data[127:64]),
    .cfg_req_valid   (cfg_req_valid[1]),
    .cfg_req_ready   (cfg_req_ready[1]),
    .cfg_req_write   (cfg_req_write),
    .cfg_req_addr    (cfg_req_addr),
    .cfg_req_wdata   (cfg_req_wdata),
    .cfg_rsp_valid   (cfg_rsp_valid[1]),
    .cfg_rsp_error   (cfg_rsp_error[1]),
    .cfg_rsp_rdata   (cfg_rsp_rdata[63:32]),
    .alert           (slice_alert[1]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[7:4]),
    .scan_out        (scan_out[7:4])
  );

  bxid_slice u_slice2 (
    .clk             (clk),
    .rst_n           (slice_rst_n[2]),
    .slice_index     (2'd2),
    .hit0_valid      (slice_hit0_valid[2]),
    .hit0_ready      (slice_hit0_ready[2]),
    .hit0_data       (slice_hit0_data[77:52]),
    .hit1_valid      (slice_hit1_valid[2]),
    .hit1_ready      (slice_hit1_ready[2]),
    .hit1_data       (slice_hit1_data[77:52]),
    .row_in_valid    (row_in_valid[2]),
    .row_in_data     (row_in_data[2]),
    .row_out_valid   (row_out_valid[2]),
    .row_out_data    (row_out_data[2]),
    .col_in_valid    (col_in_valid[2]),
    .col_in_data     (col_in_data[2]),
    .col_out_valid   (col_out_valid[2]),
    .col_out_data    (col_out_data[2]),
    .crossing_number (slice_crossing[35:24]),
    .seg_valid       (slice_seg_valid[2]),
    .seg_ready       (slice_seg_ready[2]),
    .seg_marker      (slice_seg_marker[2]),
    .seg_data        (slice_seg_data[191:128]),
    .cfg_req_valid   (cfg_req_valid[2]),
    .cfg_req_ready   (cfg_req_ready[2]),
    .cfg_req_write   (cfg_req_write),
    .cfg_req_addr    (cfg_req_addr),
    .cfg_req_wdata   (cfg_req_wdata),
    .cfg_rsp_valid   (cfg_rsp_valid[2]),
    .cfg_rsp_error   (cfg_rsp_error[2]),
    .cfg_rsp_rdata   (cfg_rsp_rdata[95:64]),
    .alert           (slice_alert[2]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_out[11:8])
  );

  bxid_slice u_slice3 (
    .clk             (clk),
    .rst_n           (slice_rst_n[3]),
    .slice_index     (2'd3),
    .hit0_valid      (slice_hit0_valid[3]),
    .hit0_ready      (slice_hit0_ready[3]),
    .hit0_data       (slice_hit0_data[103:78]),
    .hit1_valid      (slice_hit1_valid[3]),
    .hit1_ready      (slice_hit1_ready[3]),
    .hit1_data       (slice_hit1_data[103:78]),
    .row_in_valid    (row_in_valid[3]),
    .row_in_data     (row_in_data[3]),
    .row_out_valid   (row_out_valid[3]),
    .row_out_data    (row_out_data[3]),
    .col_in_valid    (col_in_valid[3]),
    .col_in_data     (col_in_data[3]),
    .col_out_valid   (col_out_valid[3]),
    .col_out_data    (col_out_data[3]),
    .crossing_number (slice_crossing[47:36]),
    .seg_valid       (slice_seg_valid[3]),
    .seg_ready       (slice_seg_ready[3]),
    .seg_marker      (slice_seg_marker[3]),
    .seg_data        (slice_seg_data[255:192]),
    .cfg_req_valid   (cfg_req_valid[3]),
    .cfg_req_ready   (cfg_req_ready[3]),
    .cfg_req_write   (cfg_req_write),
    .cfg_req_addr    (cfg_req_addr),
    .cfg_req_wdata   (cfg_req_wdata),
    .cfg_rsp_valid   (cfg_rsp_valid[3]),
    .cfg_rsp_error   (cfg_rsp_error[3]),
    .cfg_rsp_rdata   (cfg_rsp_rdata[127:96]),
    .alert           (slice_alert[3]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[15:12]),
    .scan_out        (scan_out[15:12])
  );

  // Top scan chains
  assign scan_out[17:16] = 2'b00;

  // South pair link
  logic        link_valid;
  logic        link_ready;
  logic [33:0] link_data;

  segment_pair_link u_pair_link (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .seg_valid  (slice_seg_valid[1:0]),
    .seg_ready  (slice_seg_ready[1:0]),
    .seg_marker (slice_seg_marker[1:0]),
    .seg_data   (slice_seg_data[127:0]),
    .link_valid (link_valid),
    .link_ready (link_ready),
    .link_data  (link_data)
  );

  // Merge and output
  logic        merge_valid;
  logic        merge_ready;
  logic [63:0] merge_data;
  logic        segment_sent;
  logic        reg_req_valid;
  logic        reg_req_write;
  logic [1:0]  reg_req_addr;
  logic [15:0] reg_req_wdata;
  logic        reg_rsp_valid;
  logic [31:0] reg_rsp_rdata;

  segment_merge u_segment_merge (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .link_valid    (link_valid),
    .link_ready    (link_ready),
    .link_data     (link_data),
    .seg_valid     (slice_seg_valid[3:2]),
    .seg_ready     (slice_seg_ready[3:2]),
    .seg_marker    (slice_seg_marker[3:2]),
    .seg_data      (slice_seg_data[255:128]),
    .out_valid     (merge_valid),
    .out_ready     (merge_ready),
    .out_data      (merge_data),
    .bad_wire      (bad_wire),
    .segment_sent  (segment_sent),
    .reg_req_valid (reg_req_valid),
    .reg_req_write (reg_req_write),
    .reg_req_addr  (reg_req_addr),
    .reg_req_wdata (reg_req_wdata),
    .reg_rsp_valid (reg_rsp_valid),
    .reg_rsp_rdata (reg_rsp_rdata)
  );

  segment_output u_segment_output (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .in_valid     (merge_valid),
    .in_ready     (merge_ready),
    .in_data      (merge_data),
    .seg_valid    (seg_valid),
    .seg_ready    (seg_ready),
    .seg_data     (seg_data),
    .segment_sent (segment_sent)
  );

  // Registers
  logic        bridge_start;
  logic        bridge_write;
  logic [2:0]  bridge_target;
  logic [8:0]  bridge_addr;
  logic [31:0] bridge_wdata;
  logic        bridge_done;
  logic        bridge_error;
  logic [31:0] bridge_rdata;

  axi_regs u_axi_regs (
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_domain_rst_n),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .irq           (irq),
    .slice_alert   (slice_alert),
    .bridge_start  (bridge_start),
    .bridge_write  (bridge_write),
    .bridge_target (bridge_target),
    .bridge_addr   (bridge_addr),
    .bridge_wdata  (bridge_wdata),
    .bridge_done   (bridge_done),
    .bridge_error  (bridge_error),
    .bridge_rdata  (bridge_rdata)
  );

  config_bridge u_config_bridge (
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_domain_rst_n),
    .root_rst_n    (root_rst_n),
    .start         (bridge_start),
    .start_write   (bridge_write),
    .start_target  (bridge_target),
    .start_addr    (bridge_addr),
    .start_wdata   (bridge_wdata),
    .done          (bridge_done),
    .done_error    (bridge_error),
    .done_rdata    (bridge_rdata),
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .cfg_req_valid (cfg_req_valid),
    .cfg_req_ready (cfg_req_ready),
    .cfg_req_write (cfg_req_write),
    .cfg_req_addr  (cfg_req_addr),
    .cfg_req_wdata (cfg_req_wdata),
    .cfg_rsp_valid (cfg_rsp_valid),
    .cfg_rsp_error (cfg_rsp_error),
    .cfg_rsp_rdata (cfg_rsp_rdata),
    .reg_req_valid (reg_req_valid),
    .reg_req_write (reg_req_write),
    .reg_req_addr  (reg_req_addr),
    .reg_req_wdata (reg_req_wdata),
    .reg_rsp_valid (reg_rsp_valid),
    .reg_rsp_rdata (reg_rsp_rdata)
  );

endmodule
