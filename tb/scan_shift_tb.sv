// Scan shift flush of a gate-level netlist (slice, or the top with SCAN_TOP)
`timescale 1ns/10ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 18;
`else
  localparam int CHAINS = 4;
`endif
  localparam int MAX_CYCLES = 1 << 16;
  localparam real PERIOD = 40.0;
  localparam real INPUT_DELAY = 1.0;
  localparam real SAMPLE_AHEAD = 5.0;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Shift mode
  // Resets stay released at their pins, which test mode passes straight
  // to every flop, and all functional inputs are held low.
`ifdef SCAN_TOP
  bxid dut (
    .clk(clk), .rst_n(1'b1), .axi_rst_n(1'b1),
    .hit0_valid(1'b0), .hit0_ready(), .hit0_data(32'd0),
    .hit1_valid(1'b0), .hit1_ready(), .hit1_data(32'd0),
    .crossing_number(12'd0),
    .seg_valid(), .seg_ready(1'b0), .seg_data(),
    .s_axi_awvalid(1'b0), .s_axi_awready(), .s_axi_awaddr(13'd0),
    .s_axi_wvalid(1'b0), .s_axi_wready(), .s_axi_wdata(32'd0), .s_axi_wstrb(4'd0),
    .s_axi_bvalid(), .s_axi_bready(1'b0), .s_axi_bresp(),
    .s_axi_arvalid(1'b0), .s_axi_arready(), .s_axi_araddr(13'd0),
    .s_axi_rvalid(), .s_axi_rready(1'b0), .s_axi_rdata(), .s_axi_rresp(),
    .irq(), .axi_phase(),
    .scan_en(1'b1), .test_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );
`else
  bxid_slice dut (
    .clk(clk), .rst_n(1'b1), .slice_index(2'd0),
    .hit0_valid(1'b0), .hit0_ready(), .hit0_data(26'd0),
    .hit1_valid(1'b0), .hit1_ready(), .hit1_data(26'd0),
    .row_in_valid(2'd0), .row_in_data(52'd0), .row_out_valid(), .row_out_data(),
    .col_in_valid(2'd0), .col_in_data(52'd0), .col_out_valid(), .col_out_data(),
    .crossing_number(12'd0),
    .seg_valid(), .seg_ready(1'b0), .seg_marker(), .seg_data(),
    .cfg_req_valid(1'b0), .cfg_req_ready(), .cfg_req_write(1'b0),
    .cfg_req_addr(9'd0), .cfg_req_wdata(32'd0),
    .cfg_rsp_valid(), .cfg_rsp_error(), .cfg_rsp_rdata(),
    .alert(),
    .scan_en(1'b1), .test_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );
`endif

  logic [CHAINS-1:0] stimulus [MAX_CYCLES];
  logic [CHAINS-1:0] expected [MAX_CYCLES];
  int compared [CHAINS];
  int errors [CHAINS];
  int first_error [CHAINS];
  int shown = 0;

  function automatic void require_file(string name);
    int handle = $fopen(name, "r");
    if (handle == 0) $fatal(1, "scan_shift_tb: cannot read %s", name);
    $fclose(handle);
  endfunction

  initial begin
    string stimulus_file, expected_file, results_file;
    int cycles, results;

    if (!$value$plusargs("stimulus=%s", stimulus_file) ||
        !$value$plusargs("expected=%s", expected_file) ||
        !$value$plusargs("results=%s", results_file) ||
        !$value$plusargs("cycles=%d", cycles))
      $fatal(1, "scan_shift_tb: needs +stimulus, +expected, +results and +cycles");
    if (cycles < 1 || cycles > MAX_CYCLES)
      $fatal(1, "scan_shift_tb: %0d cycles is out of range", cycles);
    require_file(stimulus_file);
    require_file(expected_file);
    $readmemb(stimulus_file, stimulus, 0, cycles - 1);
    $readmemb(expected_file, expected, 0, cycles - 1);
    foreach (errors[chain]) begin
      compared[chain] = 0;
      errors[chain] = 0;
      first_error[chain] = -1;
    end

    // Shift cycle n
    // scan_in changes just after the falling edge and scan_out is sampled
    // just before rising edge n, once the lockup latches at the chain ends
    // have opened on the low phase.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(INPUT_DELAY);
      scan_in = stimulus[cycle];
      #(PERIOD / 2.0 - INPUT_DELAY - SAMPLE_AHEAD);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (expected[cycle][chain] === 1'bx) continue;
        compared[chain]++;
        if (scan_out[chain] !== expected[cycle][chain]) begin
          errors[chain]++;
          if (first_error[chain] < 0) first_error[chain] = cycle;
          if (shown < 20) begin
            $display("scan_shift_tb: chain %0d cycle %0d: scan_out %b, expected %b",
                     chain, cycle, scan_out[chain], expected[cycle][chain]);
            shown++;
          end
        end
      end
      #(SAMPLE_AHEAD);
      clk = 1'b1;
      #(PERIOD / 2.0);
      clk = 1'b0;
    end

    // Results
    results = $fopen(results_file, "w");
    if (results == 0) $fatal(1, "scan_shift_tb: cannot write %s", results_file);
    foreach (errors[chain])
      $fdisplay(results, "chain %0d compared %0d errors %0d first %0d",
                chain, compared[chain], errors[chain], first_error[chain]);
    $fdisplay(results, "cycles %0d", cycles);
    $fclose(results);
    foreach (errors[chain])
      if (errors[chain] != 0)
        $error("scan_shift_tb: chain %0d lost or corrupted %0d of %0d bits",
               chain, errors[chain], compared[chain]);
    $display("scan_shift_tb: %0d chains shifted for %0d cycles", CHAINS, cycles);
    $finish;
  end

endmodule
