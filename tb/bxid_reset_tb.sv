`timescale 1ns/1ps

// Four-state reset check: no control output of bxid unknown after both resets
module bxid_reset_tb;

  localparam real PERIOD_NS = 7.518;
  localparam int RESET_CYCLES = 8;
  localparam int IDLE_CYCLES = 300;
  localparam logic [31:0] ID_VALUE = 32'h4258_4944;

  // design ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic axi_rst_n = 1'b1;
  logic hit0_valid = 1'b0;
  logic hit0_ready;
  logic [31:0] hit0_data = '0;
  logic hit1_valid = 1'b0;
  logic hit1_ready;
  logic [31:0] hit1_data = '0;
  logic [11:0] crossing_number = 12'd100;
  logic seg_valid;
  logic seg_ready = 1'b1;
  logic [63:0] seg_data;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [12:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [12:0] s_axi_araddr = '0;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic irq;
  logic axi_phase;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [17:0] scan_in = '0;
  logic [17:0] scan_out;

  bxid dut (.*);

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // Control outputs, with the slices' alert lines
  logic [3:0] slice_alert;
  assign slice_alert = {dut.u_slice3.alert, dut.u_slice2.alert, dut.u_slice1.alert, dut.u_slice0.alert};

  logic [9:0] control;
  assign control = {hit0_ready, hit1_ready, seg_valid, s_axi_awready, s_axi_wready,
                    s_axi_bvalid, s_axi_arready, s_axi_rvalid, irq, axi_phase};

  localparam string CONTROL_NAMES [10] = '{"hit0_ready", "hit1_ready", "seg_valid", "s_axi_awready",
                                           "s_axi_wready", "s_axi_bvalid", "s_axi_arready",
                                           "s_axi_rvalid", "irq", "axi_phase"};

  int error_count = 0;
  bit checking = 1'b0;
  longint cycle = 0;

  function automatic void report_unknown(string name, string value);
    error_count++;
    if (error_count <= 20)
      $error("cycle %0d: %s is %s", cycle, name, value);
  endfunction

  // Outputs are judged at the falling edge, half a period after they change
  always @(negedge clk) begin
    cycle++;
    if (checking) begin
      foreach (CONTROL_NAMES[i])
        if ($isunknown(control[9 - i]))
          report_unknown(CONTROL_NAMES[i], $sformatf("%b", control[9 - i]));
      foreach (slice_alert[s])
        if ($isunknown(slice_alert[s]))
          report_unknown($sformatf("u_slice%0d.alert", s), $sformatf("%b", slice_alert[s]));
      if ($isunknown(scan_out))
        report_unknown("scan_out", $sformatf("%b", scan_out));
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
    #(PERIOD_NS / 5.0);
  endtask

  // One AXI read of ID, so that the handshake outputs are seen to move and
  // not only to rest at a known level. The master acts on the clk edges that
  // follow a cycle with axi_phase high, which are the edges of axi_clk.
  logic snap_phase = 1'b0;
  logic snap_arready = 1'b0;
  logic snap_rvalid = 1'b0;
  logic [31:0] snap_rdata = '0;

  always @(negedge clk) begin
    snap_phase = axi_phase;
    snap_arready = s_axi_arready;
    snap_rvalid = s_axi_rvalid;
    snap_rdata = s_axi_rdata;
  end

  task automatic axi_edge();
    do @(posedge clk); while (snap_phase !== 1'b1);
  endtask

  task automatic read_id();
    int waited;
    bit answered;
    axi_edge();
    #(PERIOD_NS / 5.0);
    s_axi_araddr = 13'h0000;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    answered = 1'b0;
    for (waited = 0; waited < 50 && !answered; waited++) begin
      axi_edge();
      if (snap_rvalid === 1'b1) begin
        answered = 1'b1;
        if (snap_rdata !== ID_VALUE) begin
          error_count++;
          $error("ID read %h", snap_rdata);
        end
      end
      #(PERIOD_NS / 5.0);
      if (snap_arready === 1'b1)
        s_axi_arvalid = 1'b0;
      if (answered)
        s_axi_rready = 1'b0;
    end
    if (!answered) begin
      error_count++;
      $error("the read of ID was not answered");
    end
  endtask

  initial begin
    bit phase_seen_high;
    bit ready_seen_high;

    // Both resets fall after time zero, as a board's reset supervisor drives
    // them, so that the asynchronous clears act on the unknown flops.
    #(PERIOD_NS / 8.0);
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    wait_cycles(1);
    checking = 1'b1;
    wait_cycles(RESET_CYCLES - 1);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;

    phase_seen_high = 1'b0;
    ready_seen_high = 1'b0;
    for (int i = 0; i < IDLE_CYCLES; i++) begin
      wait_cycles(1);
      phase_seen_high |= axi_phase === 1'b1;
      ready_seen_high |= hit0_ready === 1'b1 && hit1_ready === 1'b1;
    end
    if (!phase_seen_high) begin
      error_count++;
      $error("axi_phase never rose after the release");
    end
    if (!ready_seen_high) begin
      error_count++;
      $error("the hit inputs never became ready after the release");
    end

    read_id();
    wait_cycles(20);
    if (error_count == 0)
      $display("RESET CHECK PASS");
    else
      $display("RESET CHECK FAIL (%0d errors)", error_count);
    $finish;
  end

endmodule
