`timescale 1ns/1ps

// DROPPED_OTHER under a flood of bad-wire words on both overlap links of SL 0
module drop_count_tb;

  localparam real PERIOD_NS = 7.518;
  localparam int RESET_CYCLES = 8;
  localparam int CLEAR_CYCLES = 150;
  localparam int FLOOD_CYCLES = 400;
  localparam int SETTLE_CYCLES = 64;
  localparam int TIMEOUT_CYCLES = 5000;
  localparam logic [1:0] SLICE = 2'd1;

  // Slice 1 holds wires 22 to 49. The lower neighbour's link is row, because
  // slice_index[0] is 1.
  localparam int LOWER_WIRE = 22;
  localparam int HIGHER_WIRE = 49;
  localparam int DIRECT_WIRE = 30;
  localparam int PRELUDE_LINK_WORDS = 12;
  localparam int PRELUDE_DIRECT_HITS = 8;

  // register words
  localparam logic [8:0] ERR_STATUS = 9'h004;
  localparam logic [8:0] HITS_DIRECT = 9'h010;
  localparam logic [8:0] HITS_OVERLAP = 9'h011;
  localparam logic [8:0] LATE_HITS = 9'h012;
  localparam logic [8:0] DROPPED_FULL = 9'h013;
  localparam logic [8:0] DROPPED_OTHER = 9'h014;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic [1:0] slice_index = SLICE;
  logic hit0_valid = 1'b0;
  logic hit0_ready;
  logic [25:0] hit0_data = '0;
  logic hit1_valid = 1'b0;
  logic hit1_ready;
  logic [25:0] hit1_data = '0;
  logic [1:0] row_in_valid = '0;
  logic [51:0] row_in_data = '0;
  logic [1:0] row_out_valid;
  logic [51:0] row_out_data;
  logic [1:0] col_in_valid = '0;
  logic [51:0] col_in_data = '0;
  logic [1:0] col_out_valid;
  logic [51:0] col_out_data;
  logic [11:0] crossing_number = 12'd100;
  logic seg_valid;
  logic seg_ready = 1'b1;
  logic seg_marker;
  logic [63:0] seg_data;
  logic cfg_req_valid = 1'b0;
  logic cfg_req_ready;
  logic cfg_req_write = 1'b0;
  logic [8:0] cfg_req_addr = '0;
  logic [31:0] cfg_req_wdata = '0;
  logic cfg_rsp_valid;
  logic cfg_rsp_error;
  logic [31:0] cfg_rsp_rdata;
  logic alert;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [3:0] scan_in = '0;
  logic [3:0] scan_out;

  bxid_slice dut (.*);

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // Inputs change a fifth of a period after the rising edge
  task automatic step(int count = 1);
    repeat (count) @(posedge clk);
    #(PERIOD_NS / 5.0);
  endtask

  longint cycle = 0;
  always @(posedge clk) cycle++;

  // Crossing number, one crossing every 3, 3, 4 cycles (25 ns on average)
  task automatic next_crossing(int cycles);
    step(cycles);
    crossing_number = crossing_number == 12'd3563 ? 12'd0 : crossing_number + 12'd1;
  endtask

  initial begin
    forever begin
      next_crossing(3);
      next_crossing(3);
      next_crossing(4);
    end
  end

  initial begin
    repeat (TIMEOUT_CYCLES) @(posedge clk);
    $display("DROP COUNT FAIL time-out after %0d cycles", TIMEOUT_CYCLES);
    $fatal(1, "time-out");
  end

  // Hit word: layer 25:24, wire 23:17, time 16:0 in the current crossing
  function automatic logic [25:0] hit_word(int wire_number, int layer, int fine);
    return {2'(layer), 7'(wire_number), crossing_number, 5'(fine)};
  endfunction

  // Wires that slice 1 does not hold, 0 to 21 and 50 to 95
  function automatic int outside_wire(int index);
    int position;
    position = index % 68;
    return position < 22 ? position : position + 28;
  endfunction

  task automatic register_read(input logic [8:0] address, output logic [31:0] value);
    cfg_req_addr = address;
    cfg_req_write = 1'b0;
    cfg_req_valid = 1'b1;
    do @(posedge clk); while (cfg_req_ready !== 1'b1);
    #(PERIOD_NS / 5.0);
    cfg_req_valid = 1'b0;
    while (cfg_rsp_valid !== 1'b1) step();
    value = cfg_rsp_rdata;
    if (cfg_rsp_error !== 1'b0)
      $error("register word %h answered with an error", address);
    step();
  endtask

  int link_words = 0;
  int direct_taken = 0;
  bit direct_fired = 1'b0;

  // Direct hits of SL 0 taken at the port
  always @(posedge clk) begin
    direct_fired = hit0_valid === 1'b1 && hit0_ready === 1'b1;
    if (direct_fired)
      direct_taken++;
  end

  initial begin
    logic [31:0] status;
    logic [31:0] hits_direct;
    logic [31:0] hits_overlap;
    logic [31:0] late_hits;
    logic [31:0] dropped_full;
    logic [31:0] dropped_other;
    int expected;
    int errors;

    // Reset falls before the first edge, so that no flop is clocked unknown,
    // and rises just after an edge, as the top's retiming releases it
    #(PERIOD_NS / 8.0);
    rst_n = 1'b0;
    step(RESET_CYCLES);
    rst_n = 1'b1;
    while (cfg_req_ready !== 1'b1) step();

    // The table clears itself and then holds offset 0 everywhere
    step(CLEAR_CYCLES);

    // Prelude: a few words in range, apart, so that the HITS counters are
    // seen to move and the FIFOs never hold two words
    for (int i = 0; i < PRELUDE_LINK_WORDS; i++) begin
      row_in_valid[0] = 1'b1;
      row_in_data[25:0] = hit_word(LOWER_WIRE + i % 2, i % 4, i);
      step();
      row_in_valid[0] = 1'b0;
      step(2);
      col_in_valid[0] = 1'b1;
      col_in_data[25:0] = hit_word(HIGHER_WIRE - i % 2, i % 4, i);
      step();
      col_in_valid[0] = 1'b0;
      step(2);
    end
    for (int i = 0; i < PRELUDE_DIRECT_HITS; i++) begin
      hit0_valid = 1'b1;
      hit0_data = hit_word(DIRECT_WIRE, i % 4, i);
      do @(posedge clk); while (hit0_ready !== 1'b1);
      #(PERIOD_NS / 5.0);
      hit0_valid = 1'b0;
      step(5);
    end
    step(SETTLE_CYCLES);

    // Flood: both links of SL 0 valid in every cycle and the direct stream
    // offered all the time, every word on a wire outside the slice. Only one
    // word a cycle can leave the two FIFOs, so at least one link word a cycle
    // overflows, and every word that is taken is dropped at the lookup.
    direct_taken = 0;
    for (int i = 0; i < FLOOD_CYCLES; i++) begin
      row_in_valid[0] = 1'b1;
      row_in_data[25:0] = hit_word(outside_wire(2 * i), i % 4, i);
      col_in_valid[0] = 1'b1;
      col_in_data[25:0] = hit_word(outside_wire(2 * i + 1), (i + 1) % 4, i);
      link_words += 2;
      if (hit0_valid !== 1'b1 || direct_fired) begin
        hit0_valid = 1'b1;
        hit0_data = hit_word(outside_wire(3 * i), i % 4, i);
      end
      step();
    end
    row_in_valid[0] = 1'b0;
    col_in_valid[0] = 1'b0;
    while (!direct_fired) step();
    hit0_valid = 1'b0;
    step(SETTLE_CYCLES);

    register_read(ERR_STATUS, status);
    register_read(HITS_DIRECT, hits_direct);
    register_read(HITS_OVERLAP, hits_overlap);
    register_read(LATE_HITS, late_hits);
    register_read(DROPPED_FULL, dropped_full);
    register_read(DROPPED_OTHER, dropped_other);

    expected = link_words + direct_taken;
    $display("link words %0d, direct hits taken %0d", link_words, direct_taken);
    $display("HITS_DIRECT %0d (expected %0d), HITS_OVERLAP %0d (expected %0d), LATE_HITS %0d, DROPPED_FULL %0d, ERR_STATUS %h",
             hits_direct, PRELUDE_DIRECT_HITS, hits_overlap, 2 * PRELUDE_LINK_WORDS,
             late_hits, dropped_full, status);

    errors = 0;
    if (hits_direct !== PRELUDE_DIRECT_HITS) errors++;
    if (hits_overlap !== 2 * PRELUDE_LINK_WORDS) errors++;
    if (late_hits !== 0 || dropped_full !== 0) errors++;
    if (status[4] !== 1'b1 || status[1:0] !== 2'b00) errors++;
    if (dropped_other !== expected) errors++;

    if (errors == 0) begin
      $display("DROP COUNT PASS expected %0d read %0d", expected, dropped_other);
    end else begin
      $display("DROP COUNT FAIL expected %0d read %0d, %0d checks failed", expected, dropped_other, errors);
      $error("DROPPED_OTHER or the hit counters do not match");
    end
    $finish;
  end

endmodule
