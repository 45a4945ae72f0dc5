`timescale 1ns/1ps

// Resets of the minimum length from a random start state. The simulator draws
// every flop and memory word of bxid at random, the resets are pulsed once at
// their minimum length, and a case from tests/cases must then give the
// reference model's segments and counters.
module bxid_reset_start_tb;

  localparam real PERIOD_NS = 7.518;
  localparam int MINIMUM_CYCLES = 8;
  localparam int CORE_RELEASE_FIRST = 7;
  localparam int CORE_RELEASE_LAST = 8;
  localparam int AXI_TIMEOUT = 400;
  localparam int STIM_WORDS = 1 << 16;
  localparam int EXPECT_WORDS = 1 << 12;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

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

  // run control
  string order = "together";
  string case_name = "overlap";
  string case_folder = "tests/cases";
  int reset_cycles = MINIMUM_CYCLES;
  int seed = 1;
  int error_count = 0;
  longint edge_count = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 20)
      $error("cycle %0d: %s", edge_count, message);
  endfunction

  always @(posedge clk)
    edge_count <= edge_count + 1;

  // Outputs as seen just before the next rising edge
  logic snap_phase = 1'b0;
  logic snap_hit0_ready = 1'b0;
  logic snap_hit1_ready = 1'b0;
  logic snap_seg_valid = 1'b0;
  logic [63:0] snap_seg_data = '0;
  logic snap_awready = 1'b0;
  logic snap_wready = 1'b0;
  logic snap_bvalid = 1'b0;
  logic [1:0] snap_bresp = '0;
  logic snap_arready = 1'b0;
  logic snap_rvalid = 1'b0;
  logic [31:0] snap_rdata = '0;
  logic [1:0] snap_rresp = '0;
  logic snap_irq = 1'b0;

  always @(negedge clk) begin
    snap_phase = axi_phase;
    snap_hit0_ready = hit0_ready;
    snap_hit1_ready = hit1_ready;
    snap_seg_valid = seg_valid;
    snap_seg_data = seg_data;
    snap_awready = s_axi_awready;
    snap_wready = s_axi_wready;
    snap_bvalid = s_axi_bvalid;
    snap_bresp = s_axi_bresp;
    snap_arready = s_axi_arready;
    snap_rvalid = s_axi_rvalid;
    snap_rdata = s_axi_rdata;
    snap_rresp = s_axi_rresp;
    snap_irq = irq;
  end

  task automatic step(int cycles = 1);
    repeat (cycles) @(posedge clk);
    #(PERIOD_NS / 5.0);
  endtask

  //--------------------------------------------------------------------------
  // Resets

  // Ports behind a reset must be closed by its last cycle
  // The RTL's protocol assertions mean nothing in a state drawn at random, so
  // they start with the first core reset.
  initial $assertoff(0, dut);

  task automatic pulse(bit core, bit axi, int cycles);
    if (core) begin
      rst_n = 1'b0;
      $asserton(0, dut);
    end
    if (axi)
      axi_rst_n = 1'b0;
    step(cycles - 1);
    @(posedge clk);
    if (core && (snap_hit0_ready !== 1'b0 || snap_hit1_ready !== 1'b0 || snap_seg_valid !== 1'b0))
      fail($sformatf("core ports open in the last cycle of a core reset (ready %b%b, seg_valid %b)",
                     snap_hit0_ready, snap_hit1_ready, snap_seg_valid));
    if (axi && {snap_awready, snap_wready, snap_arready, snap_bvalid, snap_rvalid, snap_irq} !== 6'b0)
      fail($sformatf("AXI outputs %b in the last cycle of an AXI reset",
                     {snap_awready, snap_wready, snap_arready, snap_bvalid, snap_rvalid, snap_irq}));
    #(PERIOD_NS / 5.0);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
  endtask

  // The core leaves reset at the fifth clk edge after rst_n rises. The hit
  // input's ready flop is set at the sixth or the seventh edge, whichever the
  // specification states, and outputs are sampled before an edge, so the
  // testbench sees it at the seventh or the eighth.
  task automatic core_release(string what);
    int edges;
    edges = 0;
    do begin
      @(posedge clk);
      edges++;
    end while (snap_hit0_ready !== 1'b1 && edges < 40);
    #(PERIOD_NS / 5.0);
    if (edges < CORE_RELEASE_FIRST || edges > CORE_RELEASE_LAST)
      fail($sformatf("hit0_ready rose %0d clk edges after the release of %s, not %0d to %0d",
                     edges, what, CORE_RELEASE_FIRST, CORE_RELEASE_LAST));
  endtask

  //--------------------------------------------------------------------------
  // AXI4-Lite master on the edges of axi_clk, one access at a time

  task automatic axi_edge();
    do @(posedge clk); while (snap_phase !== 1'b1);
  endtask

  task automatic axi_access(input bit write, input logic [12:0] address, input logic [31:0] value,
                            output logic [31:0] data, output logic [1:0] response);
    bit taken;
    bit answered;
    int waited;
    axi_edge();
    #(PERIOD_NS / 5.0);
    if (write) begin
      s_axi_awaddr = address;
      s_axi_wdata = value;
      s_axi_wstrb = 4'hF;
      s_axi_awvalid = 1'b1;
      s_axi_wvalid = 1'b1;
      s_axi_bready = 1'b1;
    end else begin
      s_axi_araddr = address;
      s_axi_arvalid = 1'b1;
      s_axi_rready = 1'b1;
    end
    taken = 1'b0;
    answered = 1'b0;
    response = 2'bxx;
    data = 'x;
    for (waited = 0; waited < AXI_TIMEOUT && !answered; waited++) begin
      axi_edge();
      if (write && snap_awready === 1'b1)
        taken = 1'b1;
      if (!write && snap_arready === 1'b1)
        taken = 1'b1;
      if (write && snap_bvalid === 1'b1) begin
        answered = 1'b1;
        response = snap_bresp;
      end
      if (!write && snap_rvalid === 1'b1) begin
        answered = 1'b1;
        response = snap_rresp;
        data = snap_rdata;
      end
      #(PERIOD_NS / 5.0);
      if (taken) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_arvalid = 1'b0;
      end
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    if (!answered)
      fail($sformatf("AXI %s of %h not answered", write ? "write" : "read", address));
  endtask

  task automatic write_ok(logic [12:0] address, logic [31:0] value);
    logic [31:0] data;
    logic [1:0] response;
    axi_access(1'b1, address, value, data, response);
    if (response !== OKAY)
      fail($sformatf("write of %h to %h answered %b", value, address, response));
  endtask

  task automatic read_expect(logic [12:0] address, logic [31:0] want);
    logic [31:0] data;
    logic [1:0] response;
    axi_access(1'b0, address, 32'h0, data, response);
    if (response !== OKAY || data !== want)
      fail($sformatf("read of %h gave %h (%b), expected %h", address, data, response, want));
  endtask

  function automatic logic [12:0] slice_address(int slice, int word);
    return 13'h0400 + 13'(slice * 'h80) + 13'(word * 4);
  endfunction

  function automatic logic [31:0] slice_reset_value(int slice, int word);
    case (word)
      'h00: return 32'h0000_0420 | 32'(slice);
      'h01: return 32'h0000_1611;
      'h02: return 32'd100;
      'h03: return 32'h0000_0110;
      'h05: return 32'h0000_0003;
      default: return 32'h0;
    endcase
  endfunction

  // A slice answers SLVERR until it has shown ready after the core reset
  task automatic wait_slice(int slice);
    logic [31:0] data;
    logic [1:0] response;
    int attempts;
    attempts = 0;
    do begin
      axi_access(1'b0, slice_address(slice, 0), 32'h0, data, response);
      attempts++;
    end while (response === SLVERR && attempts < 50);
    if (response !== OKAY)
      fail($sformatf("slice %0d answered %b %0d times after the core reset", slice, response, attempts));
  endtask

  // Every register that a reset sets must read its reset value
  task automatic check_reset_values();
    read_expect(13'h0000, 32'h4258_4944);
    read_expect(13'h0004, 32'h0000_0042);
    read_expect(13'h0008, 32'h0);
    read_expect(13'h000C, 32'h0);
    read_expect(13'h0010, 32'h0);
    read_expect(13'h0020, 32'h0000_0408);
    read_expect(13'h0024, 32'h0);
    read_expect(13'h0028, 32'h0);
    read_expect(13'h002C, 32'h0);
    for (int slice = 0; slice < 4; slice++) begin
      wait_slice(slice);
      for (int word = 0; word <= 'h1F; word++)
        if (word <= 'h08 || word >= 'h10)
          read_expect(slice_address(slice, word), slice_reset_value(slice, word));
    end
  endtask

  //--------------------------------------------------------------------------
  // Case replay, one group of five words per cycle

  logic [31:0] stim [STIM_WORDS];
  logic [31:0] expected [EXPECT_WORDS];
  int config_writes = 0;
  int stim_groups = 0;
  int stim_base = 0;
  int expected_count = 0;
  int play_index = 0;
  bit playing = 1'b0;
  logic [31:0] queue0 [$];
  logic [31:0] queue1 [$];
  logic [63:0] segments [$];
  bit collecting = 1'b0;

  task automatic load_case();
    string stim_file;
    string expect_file;
    int file;
    stim_file = {case_folder, "/", case_name, ".hex"};
    expect_file = {case_folder, "/", case_name, ".exp"};
    file = $fopen(stim_file, "r");
    if (file == 0) begin
      fail($sformatf("case file %s is missing", stim_file));
      return;
    end
    $fclose(file);
    file = $fopen(expect_file, "r");
    if (file == 0) begin
      fail($sformatf("case file %s is missing", expect_file));
      return;
    end
    $fclose(file);
    stim[0] = 32'hFFFF_FFFF;
    expected[0] = 32'hFFFF_FFFF;
    $readmemh(stim_file, stim);
    $readmemh(expect_file, expected);
    config_writes = int'(stim[0]);
    stim_groups = int'(stim[1 + 2 * config_writes]);
    stim_base = 2 + 2 * config_writes;
    expected_count = int'(expected[0]);
    if (stim[0] === 32'hFFFF_FFFF || stim_base + 5 * stim_groups > STIM_WORDS ||
        expected_count < 0 || 2 * expected_count + 2 > EXPECT_WORDS)
      fail($sformatf("case %s could not be read", case_name));
  endtask

  always @(posedge clk) begin
    if (hit0_valid && snap_hit0_ready)
      void'(queue0.pop_front());
    if (hit1_valid && snap_hit1_ready)
      void'(queue1.pop_front());
    if (collecting && snap_seg_valid && seg_ready)
      segments.push_back(snap_seg_data);
    #(PERIOD_NS / 5.0);
    if (playing && play_index < stim_groups) begin
      crossing_number = stim[stim_base + 5 * play_index][11:0];
      if (stim[stim_base + 5 * play_index + 1][0])
        queue0.push_back(stim[stim_base + 5 * play_index + 2]);
      if (stim[stim_base + 5 * play_index + 3][0])
        queue1.push_back(stim[stim_base + 5 * play_index + 4]);
      play_index++;
    end
    hit0_valid = queue0.size() != 0;
    hit0_data = queue0.size() != 0 ? queue0[0] : 32'h0;
    hit1_valid = queue1.size() != 0;
    hit1_data = queue1.size() != 0 ? queue1[0] : 32'h0;
  end

  // Table entries written with offset 0 are left out, so that the case also
  // shows the table's own clearing after the reset: the SRAM starts random.
  task automatic run_case();
    int count;
    int base;
    int waited;
    for (int i = 0; i < config_writes; i++)
      if (!(stim[1 + 2 * i] >= 32'h1000 && stim[2 + 2 * i] == 32'h0))
        write_ok(stim[1 + 2 * i][12:0], stim[2 + 2 * i]);
    segments.delete();
    collecting = 1'b1;
    play_index = 0;
    playing = 1'b1;
    wait (play_index == stim_groups);
    playing = 1'b0;
    waited = 0;
    while ((segments.size() < expected_count || queue0.size() != 0 || queue1.size() != 0) && waited < 20000) begin
      step();
      waited++;
    end
    step(200);
    collecting = 1'b0;
    if (segments.size() != expected_count)
      fail($sformatf("%0d segments, %0d expected", segments.size(), expected_count));
    for (int i = 0; i < expected_count && i < segments.size(); i++)
      if (segments[i] !== {expected[1 + 2 * i], expected[2 + 2 * i]})
        fail($sformatf("segment %0d is %h, expected %h", i, segments[i], {expected[1 + 2 * i], expected[2 + 2 * i]}));
    count = int'(expected[1 + 2 * expected_count]);
    base = 2 + 2 * expected_count;
    for (int i = 0; i < count; i++)
      read_expect(expected[base + 2 * i][12:0], expected[base + 2 * i + 1]);
  endtask

  //--------------------------------------------------------------------------

  initial begin
    int start_cycles;
    void'($value$plusargs("order=%s", order));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("cases=%s", case_folder));
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    load_case();
    #1 $display("drawn start state: SCRATCH %h, IRQ_ENABLE %h", dut.u_axi_regs.scratch, dut.u_axi_regs.irq_enable);

    // The design runs from its drawn state for a while, inputs idle
    start_cycles = $urandom_range(40, 1);
    step(start_cycles);
    $display("order %s, %0d cycles from the start state, resets of %0d cycles, case %s",
             order, start_cycles, reset_cycles, case_name);

    case (order)

      // Both resets together, as at power-up. A read of SCRATCH is presented
      // at the first axi_clk edge after the release.
      "together": begin
        pulse(1'b1, 1'b1, reset_cycles);
        fork
          core_release("both resets");
          read_expect(13'h0010, 32'h0);
        join
      end

      // The AXI reset alone, then the core reset alone, each with an access in
      // its first cycle
      "axi_first": begin
        pulse(1'b0, 1'b1, reset_cycles);
        read_expect(13'h0010, 32'h0);
        read_expect(13'h000C, 32'h0);
        pulse(1'b1, 1'b0, reset_cycles);
        fork
          core_release("rst_n alone");
          wait_slice(0);
        join
      end

      // The core reset alone first, with the AXI domain still as drawn, then
      // the AXI reset alone
      "core_first": begin
        pulse(1'b1, 1'b0, reset_cycles);
        core_release("rst_n alone");
        pulse(1'b0, 1'b1, reset_cycles);
        read_expect(13'h0010, 32'h0);
      end

      default: fail($sformatf("no order named %s", order));
    endcase

    check_reset_values();
    run_case();

    if (error_count == 0)
      $display("RESET START PASS");
    else
      $display("RESET START FAIL (%0d errors)", error_count);
    $finish;
  end

  // watchdog
  initial begin
    repeat (200000) @(posedge clk);
    fail("watchdog");
    $display("RESET START FAIL (%0d errors)", error_count);
    $finish;
  end

endmodule
