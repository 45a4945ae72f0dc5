`timescale 1ns/1ps

// Self-checking testbench for bxid. We replay a case from tests/cases/ or a
// stimulus built here, one group per core cycle, and check every segment, the
// counters and the register behaviour over AXI.
// Inputs change a fifth of a period after the rising edge of clk and outputs are
// sampled at the falling edge before it, because the divided AXI clock rises a
// delta cycle after clk and would otherwise see the new inputs.
module bxid_tb;

  localparam int ORBIT = 3564;
  localparam int STIM_WORDS = 1 << 20;
  localparam int EXPECT_WORDS = 1 << 16;
  localparam int AXI_TIMEOUT = 3000;
  localparam int MAX_ERRORS = 20;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // top registers
  localparam logic [12:0] ADDR_ID = 13'h0000;
  localparam logic [12:0] ADDR_INFO = 13'h0004;
  localparam logic [12:0] ADDR_IRQ_STATUS = 13'h0008;
  localparam logic [12:0] ADDR_IRQ_ENABLE = 13'h000C;
  localparam logic [12:0] ADDR_SCRATCH = 13'h0010;
  localparam logic [12:0] ADDR_MERGE_CTRL = 13'h0020;
  localparam logic [12:0] ADDR_SEG_OUT = 13'h0024;
  localparam logic [12:0] ADDR_DUP_CANCELLED = 13'h0028;
  localparam logic [12:0] ADDR_BAD_WIRE = 13'h002C;

  // slice register words
  localparam int SLICE_INFO = 'h00;
  localparam int WINDOW = 'h01;
  localparam int CHI2_MAX = 'h02;
  localparam int SLOT = 'h03;
  localparam int ERR_STATUS = 'h04;
  localparam int ERR_ENABLE = 'h05;
  localparam int INJECT_ARM = 'h06;
  localparam int INJECT_MASK = 'h07;
  localparam int TABLE_BAD = 'h08;
  localparam int HITS_DIRECT = 'h10;
  localparam int HITS_OVERLAP = 'h11;
  localparam int LATE_HITS = 'h12;
  localparam int DROPPED_FULL = 'h13;
  localparam int DROPPED_OTHER = 'h14;
  localparam int CANDIDATES = 'h15;
  localparam int PASSES = 'h16;
  localparam int REFITS = 'h17;
  localparam int SEGMENTS = 'h18;
  localparam int BUF_SINGLE = 'h1A;
  localparam int BUF_DOUBLE = 'h1B;
  localparam int TABLE_SINGLE = 'h1C;
  localparam int TABLE_DOUBLE = 'h1D;
  localparam int SEEDER_OVERFLOW = 'h1E;
  localparam int WINDOWS = 'h1F;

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
  logic [11:0] crossing_number = '0;
  logic seg_valid;
  logic seg_ready = 1'b0;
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

  // run control
  real period_ns = 7.518;
  real output_delay = 1.5;
  string test_name = "workload";
  string case_name = "";
  string case_folder = "tests/cases";
  int error_count = 0;
  longint edge_count = 0;
  int seed = 1;
  int gen_groups = 0;
  int gen_next [2] = '{0, 0};
  int current_bus = 100;
  int track_layers [6] = '{0, 1, 2, 4, 5, 6};
  int track_layer_count = 6;

  function automatic void finish_run();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", error_count);
    $finish(0);
  endfunction

  function automatic void fail(string message);
    error_count++;
    $display("ERROR cycle %0d: %s", edge_count, message);
    if (error_count >= MAX_ERRORS)
      finish_run();
  endfunction

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_folder));
    if (!$value$plusargs("case=%s", case_name))
      case_name = test_name;
    void'($urandom(seed));
    output_delay = period_ns / 5.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Both resets fall after time zero, before the first clock edge. Held low
  // from time zero they would clear no flop that waits for a falling edge,
  // and the AXI domain would keep its start state until axi_clk ran.
  initial begin
    #(period_ns / 8.0);
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
  end

  always @(posedge clk)
    edge_count <= edge_count + 1;

  // watchdog
  initial begin
    int limit_cycles;
    limit_cycles = 400000;
    void'($value$plusargs("watchdog=%d", limit_cycles));
    repeat (limit_cycles) @(posedge clk);
    fail($sformatf("watchdog: run %s still busy after %0d cycles", test_name, limit_cycles));
    finish_run();
  end

  // Outputs as seen just before the next rising edge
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
  logic snap_axi_phase = 1'b0;

  always @(negedge clk) begin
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
    snap_axi_phase = axi_phase;
  end

  task automatic step(int cycles = 1);
    repeat (cycles) @(posedge clk);
    #(output_delay);
  endtask

  //--------------------------------------------------------------------------
  // Port monitors

  int core_reset_cycles = 0;
  int axi_reset_cycles = 0;
  int since_both_reset = 0;
  int since_axi_reset = 0;
  logic previous_phase = 1'b0;
  logic [41:0] previous_axi_outputs = '0;
  logic previous_seg_held = 1'b0;
  logic [63:0] previous_seg_data = '0;

  always @(posedge clk) begin : port_monitor
    logic [41:0] axi_outputs;
    axi_outputs = {snap_awready, snap_wready, snap_bvalid, snap_bresp, snap_arready,
                   snap_rvalid, snap_rdata, snap_rresp, snap_irq};

    // reset pins as they were over the cycle that ends here
    core_reset_cycles = rst_n ? 0 : core_reset_cycles + 1;
    axi_reset_cycles = axi_rst_n ? 0 : axi_reset_cycles + 1;
    since_both_reset = (!rst_n && !axi_rst_n) ? 0 : since_both_reset + 1;
    since_axi_reset = !axi_rst_n ? 0 : since_axi_reset + 1;

    // nothing accepted while the logic behind a port is in reset
    if (core_reset_cycles >= 4) begin
      if (snap_hit0_ready || snap_hit1_ready)
        fail("hit ready high during core reset");
      if (snap_seg_valid)
        fail("seg_valid high during core reset");
    end
    if (axi_reset_cycles >= 6) begin
      if (snap_awready || snap_wready || snap_arready || snap_bvalid || snap_rvalid)
        fail("AXI handshake output high during AXI reset");
      if (snap_irq)
        fail("irq high during AXI reset");
    end

    // axi_phase toggles every core cycle once the divider runs
    if (since_both_reset >= 8 && snap_axi_phase == previous_phase)
      fail("axi_phase did not toggle");

    // AXI outputs may change only after a rising edge of axi_clk, which is every
    // clk edge in test mode
    if (since_axi_reset >= 2 && axi_outputs != previous_axi_outputs && !previous_phase && !test_mode)
      fail($sformatf("AXI outputs changed after a core edge that was not an axi_clk edge (%h -> %h)",
                     previous_axi_outputs, axi_outputs));

    // a stalled segment stays on the port unchanged
    if (previous_seg_held && core_reset_cycles == 0 && rst_n) begin
      if (!snap_seg_valid)
        fail("seg_valid fell before seg_ready");
      else if (snap_seg_data != previous_seg_data)
        fail("seg_data changed while stalled");
    end

    previous_seg_held = snap_seg_valid && !seg_ready;
    previous_seg_data = snap_seg_data;
    previous_phase = snap_axi_phase;
    previous_axi_outputs = axi_outputs;
  end

  //--------------------------------------------------------------------------
  // Stimulus player: one group of five words per cycle

  logic [31:0] stim [STIM_WORDS];
  int stim_base = 0;
  int stim_groups = 0;
  int play_index = 0;
  bit playing = 1'b0;
  logic [31:0] queue0 [$];
  logic [31:0] queue1 [$];
  int hits_taken = 0;
  longint last_hit_edge = -1;
  longint bus_first_edge [ORBIT];

  initial begin : player
    int base;
    forever begin
      @(posedge clk);
      if (hit0_valid && snap_hit0_ready) begin
        void'(queue0.pop_front());
        hits_taken++;
        last_hit_edge = edge_count;
      end
      if (hit1_valid && snap_hit1_ready) begin
        void'(queue1.pop_front());
        hits_taken++;
        last_hit_edge = edge_count;
      end
      #(output_delay);
      if (playing && play_index < stim_groups) begin
        base = stim_base + 5 * play_index;
        crossing_number = stim[base][11:0];
        if (stim[base][11:0] < ORBIT && bus_first_edge[stim[base][11:0]] < 0)
          bus_first_edge[stim[base][11:0]] = edge_count;
        if (stim[base + 1][0])
          queue0.push_back(stim[base + 2]);
        if (stim[base + 3][0])
          queue1.push_back(stim[base + 4]);
        play_index++;
      end
      hit0_valid = queue0.size() != 0;
      hit0_data = queue0.size() != 0 ? queue0[0] : 32'h0;
      hit1_valid = queue1.size() != 0;
      hit1_data = queue1.size() != 0 ? queue1[0] : 32'h0;
    end
  end

  task automatic play();
    foreach (bus_first_edge[i])
      bus_first_edge[i] = -1;
    play_index = 0;
    playing = 1'b1;
    wait (play_index == stim_groups);
    playing = 1'b0;
    step();
  endtask

  task automatic wait_hits_taken(int limit = 5000);
    int waited;
    waited = 0;
    while ((queue0.size() != 0 || queue1.size() != 0) && waited < limit) begin
      step();
      waited++;
    end
    if (waited >= limit)
      fail("hits were not taken by the design");
  endtask

  //--------------------------------------------------------------------------
  // Segment monitor

  logic [31:0] expected [EXPECT_WORDS];
  int expected_count = 0;
  int expected_index = 0;
  bit compare_segments = 1'b0;
  int seg_count = 0;
  int ready_percent = 100;
  bit hold_output = 1'b0;
  longint seg_edge [$];
  logic [63:0] seg_words [$];

  function automatic string segment_text(logic [63:0] segment);
    return $sformatf("k=%0d fine=%0d pos=%0d slope=%0d chi2=%0d n=%0d mask=%02h",
                     segment[11:0], $signed(segment[18:12]), segment[34:19],
                     $signed(segment[44:35]), segment[51:45], segment[55:52], segment[63:56]);
  endfunction

  initial begin : segment_monitor
    logic [63:0] want;
    forever begin
      @(posedge clk);
      if (snap_seg_valid && seg_ready) begin
        seg_count++;
        seg_edge.push_back(edge_count);
        seg_words.push_back(snap_seg_data);
        if (compare_segments) begin
          if (expected_index >= expected_count) begin
            fail($sformatf("unexpected segment %0d: %s", expected_index, segment_text(snap_seg_data)));
          end else begin
            want = {expected[1 + 2 * expected_index], expected[2 + 2 * expected_index]};
            if (snap_seg_data !== want)
              fail($sformatf("segment %0d: got %h (%s), expected %h (%s)", expected_index,
                             snap_seg_data, segment_text(snap_seg_data), want, segment_text(want)));
          end
          expected_index++;
        end
      end
      #(output_delay);
      seg_ready = ready_percent >= 100 ? 1'b1 : ($urandom_range(99) < ready_percent);
      if (hold_output)
        seg_ready = 1'b0;
    end
  end

  //--------------------------------------------------------------------------
  // AXI4-Lite master on the rising edges of axi_clk

  bit axi_abort = 1'b0;

  // AXI edges for which the master leaves a response waiting before it
  // raises bready or rready
  int response_delay = 0;

  task automatic axi_edge();
    do @(posedge clk); while (!snap_axi_phase && !test_mode);
  endtask

  // One process runs the bus, so that the protocol code exists once. Kind 1 is
  // a write, 2 a read and 3 a write and a read presented in the same cycle.
  int axi_request = 0;
  logic [12:0] axi_request_address = '0;
  logic [31:0] axi_request_data = '0;
  logic [3:0] axi_request_strobe = '0;
  logic [1:0] axi_write_response;
  logic [1:0] axi_read_response;
  logic [31:0] axi_read_data;

  initial begin : axi_master
    bit write_active;
    bit read_active;
    bit address_done;
    bit data_done;
    bit response_done;
    bit read_address_done;
    bit read_done;
    bit write_response_held;
    bit read_response_held;
    int response_wait;
    logic [1:0] held_bresp;
    logic [1:0] held_rresp;
    logic [31:0] held_rdata;
    int waited;
    forever begin
      wait (axi_request != 0);
      write_active = axi_request[0];
      read_active = axi_request[1];
      address_done = !write_active;
      data_done = !write_active;
      response_done = !write_active;
      read_address_done = !read_active;
      read_done = !read_active;
      axi_write_response = 2'bxx;
      axi_read_response = 2'bxx;
      axi_read_data = 'x;
      waited = 0;
      write_response_held = 1'b0;
      read_response_held = 1'b0;
      response_wait = 0;
      axi_edge();
      #(output_delay);
      if (write_active) begin
        s_axi_awvalid = 1'b1;
        s_axi_awaddr = axi_request_address;
        s_axi_wvalid = 1'b1;
        s_axi_wdata = axi_request_data;
        s_axi_wstrb = axi_request_strobe;
        s_axi_bready = response_delay == 0;
      end
      if (read_active) begin
        s_axi_arvalid = 1'b1;
        s_axi_araddr = axi_request_address;
        s_axi_rready = response_delay == 0;
      end
      while (!(response_done && read_done)) begin
        axi_edge();
        waited++;

        // a response that the master has not taken stays on the bus unchanged
        if (write_response_held && (snap_bvalid !== 1'b1 || snap_bresp !== held_bresp))
          fail($sformatf("write response for %h changed before bready", axi_request_address));
        if (read_response_held && (snap_rvalid !== 1'b1 || snap_rresp !== held_rresp || snap_rdata !== held_rdata))
          fail($sformatf("read response for %h changed before rready", axi_request_address));
        write_response_held = snap_bvalid && !s_axi_bready && !response_done;
        read_response_held = snap_rvalid && !s_axi_rready && !read_done;
        if (write_response_held || read_response_held)
          response_wait++;
        held_bresp = snap_bresp;
        held_rresp = snap_rresp;
        held_rdata = snap_rdata;

        // responses only after their requests were taken at an earlier edge
        if (s_axi_bready && snap_bvalid) begin
          response_done = 1'b1;
          axi_write_response = snap_bresp;
          if (!address_done || !data_done)
            fail($sformatf("write response for %h before its address and data were taken", axi_request_address));
        end
        if (s_axi_rready && snap_rvalid) begin
          read_done = 1'b1;
          axi_read_response = snap_rresp;
          axi_read_data = snap_rdata;
          if (!read_address_done)
            fail($sformatf("read data for %h before its address was taken", axi_request_address));
        end
        if (s_axi_awvalid && snap_awready)
          address_done = 1'b1;
        if (s_axi_wvalid && snap_wready)
          data_done = 1'b1;
        if (s_axi_arvalid && snap_arready)
          read_address_done = 1'b1;

        #(output_delay);
        if (address_done)
          s_axi_awvalid = 1'b0;
        if (data_done)
          s_axi_wvalid = 1'b0;
        if (read_address_done)
          s_axi_arvalid = 1'b0;
        s_axi_bready = write_active && !response_done && response_wait >= response_delay;
        s_axi_rready = read_active && !read_done && response_wait >= response_delay;
        if (axi_abort)
          break;
        if (waited > AXI_TIMEOUT) begin
          fail($sformatf("AXI access to %h timed out", axi_request_address));
          break;
        end
      end
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_arvalid = 1'b0;
      s_axi_bready = 1'b0;
      s_axi_rready = 1'b0;
      axi_request = 0;
    end
  end

  task automatic axi_access(int kind, logic [12:0] address, logic [31:0] data, logic [3:0] strobe);
    wait (axi_request == 0);
    axi_request_address = address;
    axi_request_data = data;
    axi_request_strobe = strobe;
    axi_request = kind;
    wait (axi_request == 0);
  endtask

  task automatic axi_write(input logic [12:0] address, input logic [31:0] data,
                           input logic [3:0] strobe, output logic [1:0] response);
    axi_access(1, address, data, strobe);
    response = axi_write_response;
  endtask

  task automatic axi_read(input logic [12:0] address, output logic [31:0] data,
                          output logic [1:0] response);
    axi_access(2, address, 32'h0, 4'h0);
    data = axi_read_data;
    response = axi_read_response;
  endtask

  task automatic write_ok(logic [12:0] address, logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, 4'hF, response);
    if (response !== OKAY)
      fail($sformatf("write %h to %h answered %b", data, address, response));
  endtask

  task automatic read_value(input logic [12:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== OKAY)
      fail($sformatf("read of %h answered %b", address, response));
  endtask

  task automatic read_expect(logic [12:0] address, logic [31:0] want, string what = "");
    logic [31:0] data;
    read_value(address, data);
    if (data !== want)
      fail($sformatf("read %s at %h: got %h, expected %h", what, address, data, want));
  endtask

  function automatic logic [12:0] slice_address(int slice, int word);
    return 13'h0400 + 13'(slice * 'h80) + 13'(word * 4);
  endfunction

  function automatic logic [12:0] table_address(int slice, int layer, int local_wire);
    return 13'h1000 + 13'(slice * 'h400) + 13'((layer * 32 + local_wire) * 4);
  endfunction

  task automatic slice_write(int slice, int word, logic [31:0] data);
    write_ok(slice_address(slice, word), data);
  endtask

  task automatic slice_read(input int slice, input int word, output logic [31:0] data);
    read_value(slice_address(slice, word), data);
  endtask

  task automatic slice_expect(int slice, int word, logic [31:0] want);
    read_expect(slice_address(slice, word), want, $sformatf("slice %0d word %02h", slice, word));
  endtask

  task automatic clear_counters(int slice);
    for (int word = 'h10; word <= 'h1F; word++)
      slice_write(slice, word, 32'h0);
  endtask

  function automatic bit scrub_word(int word);
    return word == ERR_STATUS || word == TABLE_BAD || word == TABLE_SINGLE || word == TABLE_DOUBLE;
  endfunction

  function automatic logic [31:0] slice_reset_value(int slice, int word);
    case (word)
      SLICE_INFO: return 32'h0000_0420 | 32'(slice);
      WINDOW: return 32'h0000_1611;
      CHI2_MAX: return 32'd100;
      SLOT: return 32'h0000_0110;
      ERR_ENABLE: return 32'h0000_0003;
      default: return 32'h0;
    endcase
  endfunction

  //--------------------------------------------------------------------------
  // Reset and configuration

  task automatic wait_slices_ready();
    logic [31:0] data;
    logic [1:0] response;
    bit seen_okay;
    for (int slice = 0; slice < 4; slice++) begin
      seen_okay = 1'b0;
      for (int attempt = 0; attempt < 200 && !seen_okay; attempt++) begin
        axi_read(slice_address(slice, SLICE_INFO), data, response);
        if (response === OKAY)
          seen_okay = 1'b1;
        else if (response !== SLVERR)
          fail($sformatf("slice %0d answered %b while leaving reset", slice, response));
      end
      if (!seen_okay)
        fail($sformatf("slice %0d never became ready", slice));
    end
  endtask

  task automatic reset_all(int cycles = 10);
    step();
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    queue0.delete();
    queue1.delete();
    crossing_number = 12'(current_bus);
    step(cycles);

    // The AXI reset is released last, so that the AXI clock runs for a few
    // cycles of it. Releasing both together is left to the reset run.
    rst_n = 1'b1;
    step(8);
    axi_rst_n = 1'b1;
    step(8);
    wait_slices_ready();
  endtask

  //--------------------------------------------------------------------------
  // Case files

  int config_writes = 0;
  int config_base = 1;
  int window_length = 17;

  task automatic load_case(string name);
    int file;
    string stim_file;
    string expect_file;
    stim_file = {case_folder, "/", name, ".hex"};
    expect_file = {case_folder, "/", name, ".exp"};
    file = $fopen(stim_file, "r");
    if (file == 0) begin
      fail($sformatf("case file %s is missing", stim_file));
      finish_run();
    end
    $fclose(file);
    file = $fopen(expect_file, "r");
    if (file == 0) begin
      fail($sformatf("case file %s is missing", expect_file));
      finish_run();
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
      fail($sformatf("case %s could not be read", name));
    window_length = 17;
    for (int i = 0; i < config_writes; i++)
      if (stim[1 + 2 * i] >= 32'h400 && stim[1 + 2 * i] < 32'h600 && stim[1 + 2 * i][6:2] == WINDOW)
        window_length = stim[2 + 2 * i][4:0] > 24 ? 24 : stim[2 + 2 * i][4:0] < 4 ? 4 : int'(stim[2 + 2 * i][4:0]);
    $display("case %s: %0d writes, %0d cycles, %0d segments", name, config_writes, stim_groups, expected_count);
  endtask

  task automatic apply_case_config();
    for (int i = 0; i < config_writes; i++)
      write_ok(stim[1 + 2 * i][12:0], stim[2 + 2 * i]);
  endtask

  task automatic wait_segments(int count, int limit);
    int waited;
    waited = 0;
    while (seg_count < count && waited < limit) begin
      step();
      waited++;
    end
    if (seg_count < count)
      fail($sformatf("only %0d of %0d segments arrived", seg_count, count));
  endtask

  task automatic check_case_counters();
    int count;
    int base;
    count = int'(expected[1 + 2 * expected_count]);
    base = 2 + 2 * expected_count;
    for (int i = 0; i < count; i++)
      read_expect(expected[base + 2 * i][12:0], expected[base + 2 * i + 1], "counter");
  endtask

  // Every counter that the case left above zero must read 0 after a write to it.
  // When another case follows, WINDOWS and SEG_OUT are left standing, so that the
  // next case's counts show whether the reset between the two cleared them.
  task automatic check_counter_clearing(bit keep_some);
    int count;
    int base;
    logic [12:0] address;
    count = int'(expected[1 + 2 * expected_count]);
    base = 2 + 2 * expected_count;
    for (int i = 0; i < count; i++) begin
      address = expected[base + 2 * i][12:0];
      if (expected[base + 2 * i + 1] == 0)
        continue;
      if (keep_some && (address == ADDR_SEG_OUT || (address[12:10] == 3'b001 && address[6:2] == 5'h1F)))
        continue;
      if ((address >= 13'h0400 && address < 13'h0600 && address[6:2] >= 5'h10) ||
          address == ADDR_SEG_OUT || address == ADDR_DUP_CANCELLED || address == ADDR_BAD_WIRE) begin
        write_ok(address, 32'(i) * 32'h0101_0101);
        read_expect(address, 32'h0, "counter after a clearing write");
      end
    end
  endtask

  // Replays a loaded case and compares every segment and the final counters
  task automatic run_case(bit with_reset = 1'b1, bit last = 1'b1);
    if (with_reset)
      reset_all();
    apply_case_config();
    seg_count = 0;
    seg_edge.delete();
    expected_index = 0;
    compare_segments = 1'b1;
    last_hit_edge = -1;
    play();
    wait_hits_taken();
    wait_segments(expected_count, 20000);
    step(200);
    compare_segments = 1'b0;
    if (expected_index != expected_count)
      fail($sformatf("%0d segments seen, %0d expected", expected_index, expected_count));
    check_case_counters();
    check_counter_clearing(!last);
  endtask

  //--------------------------------------------------------------------------
  // Stimulus built in the testbench


  function automatic logic [31:0] hit_word(int layer_in_sl, int wire_index, int time_counts);
    return {6'b0, 2'(layer_in_sl), 7'(wire_index), 17'(time_counts)};
  endfunction

  function automatic void gen_begin();
    stim_base = 0;
    gen_groups = 0;
    gen_next[0] = 0;
    gen_next[1] = 0;
  endfunction

  function automatic void gen_group(int bus);
    stim[5 * gen_groups] = 32'(bus);
    stim[5 * gen_groups + 1] = 0;
    stim[5 * gen_groups + 3] = 0;
    gen_groups++;
    stim_groups = gen_groups;
    current_bus = bus;
  endfunction

  // The loop counts live in the module so that the compiler keeps the loops
  // rolled: unrolled copies made the generated simulator many times larger.
  int gen_remaining = 0;

  function automatic void gen_hold(int cycles);
    gen_remaining = cycles;
    while (gen_remaining > 0) begin
      gen_group(current_bus);
      gen_remaining--;
    end
  endfunction

  // bus advances by one crossing every three cycles unless told otherwise
  function automatic void gen_advance(int crossings, int cycles_per_crossing = 3);
    gen_remaining = cycles_per_crossing * crossings;
    while (gen_remaining > 0) begin
      gen_group(gen_remaining % cycles_per_crossing == 0 ? (current_bus + 1) % ORBIT : current_bus);
      gen_remaining--;
    end
  endfunction

  // puts a hit into the first free cycle of its stream at or after group
  function automatic void gen_hit(int stream, int group, logic [31:0] word);
    int index;
    index = group > gen_next[stream] ? group : gen_next[stream];
    while (index >= gen_groups) begin
      stim[5 * gen_groups] = 32'(current_bus);
      stim[5 * gen_groups + 1] = 0;
      stim[5 * gen_groups + 3] = 0;
      gen_groups++;
    end
    stim_groups = gen_groups;
    stim[5 * index + 1 + 2 * stream] = 1;
    stim[5 * index + 2 + 2 * stream] = word;
    gen_next[stream] = index + 1;
  endfunction

  // A straight vertical track 256 x-units right of wire 24s+12 in layers 0,1,2
  // and 4,5,6, with crossing time tau counts after window k. Every drift is 256
  // counts, so the mean-timer gives 4*tau. A time offset on layer 6 spoils the
  // chi-square without touching the mean-timer triple, which forces refits.
  function automatic void gen_track(int slice, int window, int group, int tau, int extra);
    gen_track_at(24 * slice + 12, window, group, tau, extra);
  endfunction

  function automatic void gen_track_at(int wire_number, int window, int group, int tau, int extra);
    int layer;
    int hit_time;
    for (int i = 0; i < track_layer_count; i++) begin
      layer = track_layers[i];
      hit_time = (32 * window + tau + 256 + (layer == 6 ? extra : 0)) % (32 * ORBIT);
      gen_hit(layer / 4, group, hit_word(layer % 4, wire_number, hit_time));
    end
  endfunction

  task automatic write_track_offsets(int slice, logic [10:0] offset = 11'h0);
    foreach (track_layers[i])
      write_ok(table_address(slice, track_layers[i], 14), {21'h0, offset});
  endtask

  task automatic play_generated();
    play();
    wait_hits_taken();
  endtask

  //--------------------------------------------------------------------------
  // Runs

  // Throughput: one slice at a time gets a six-layer track every 9 crossings,
  // with the bus stepping every three cycles and every fourth track spoilt on
  // layer 6 so that it needs refits. The mean-timer test is off, so every
  // window with six layers of hits is fitted and candidates keep waiting. The
  // counters are read twice inside that backlog.
  task automatic measure_throughput();
    real worst;
    real interval;
    real pass_interval;
    real refit_fraction;
    logic [31:0] candidates_start;
    logic [31:0] candidates_end;
    logic [31:0] passes_start;
    logic [31:0] passes_end;
    logic [31:0] refits_start;
    logic [31:0] refits_end;
    logic [31:0] total;
    longint edge_start;
    longint edge_end;
    longint pass_edge_start;
    longint pass_edge_end;
    int first_window;
    int start_bus;
    int tracks;
    worst = 0.0;
    tracks = 40;
    reset_all();
    for (int slice = 0; slice < 4; slice++)
      write_track_offsets(slice);
    for (int slice = 0; slice < 4; slice++) begin
      clear_counters(slice);

      // With the mean-timer test on, an older track's hits win the per-layer
      // selection for about 16 crossings, so the pins cannot load the lanes.
      // The test is switched off here and every window with six layers is
      // fitted, which keeps candidates waiting.
      slice_write(slice, WINDOW, 32'h0000_0611);

      // bus first, then each track's hits from the first cycle that shows k+15
      gen_begin();
      gen_hold(4);
      start_bus = current_bus;
      first_window = start_bus + 4;
      gen_advance(9 * tracks + 60, 3);
      for (int i = 0; i < tracks; i++) begin
        int window;
        window = first_window + 9 * i;
        gen_track(slice, window, 4 + 3 * (window + 17 - 2 - start_bus - 1), 5, (i % 4 == 1) ? -96 : 0);
      end
      fork
        play_generated();
        begin
          step(250);
          slice_read(slice, CANDIDATES, candidates_start);
          edge_start = edge_count;
          slice_read(slice, PASSES, passes_start);
          pass_edge_start = edge_count;
          slice_read(slice, REFITS, refits_start);
          step(400);
          slice_read(slice, CANDIDATES, candidates_end);
          edge_end = edge_count;
          slice_read(slice, PASSES, passes_end);
          pass_edge_end = edge_count;
          slice_read(slice, REFITS, refits_end);
        end
      join
      total = 0;
      for (int waited = 0; waited < 40; waited++) begin
        logic [31:0] previous;
        previous = total;
        step(100);
        slice_read(slice, CANDIDATES, total);
        if (total == previous)
          break;
      end
      slice_write(slice, WINDOW, 32'h0000_1611);
      if ($test$plusargs("show_counters"))
        for (int word = 'h10; word < 'h20; word++) begin
          logic [31:0] value;
          slice_read(slice, word, value);
          $display("slice %0d counter %02h = %0d", slice, word, value);
        end
      $display("slice %0d: candidates %0d then %0d, passes %0d then %0d, refits %0d then %0d, %0d in all",
               slice, candidates_start, candidates_end, passes_start, passes_end, refits_start, refits_end, total);
      if (candidates_end == candidates_start || passes_end == passes_start) begin
        fail($sformatf("slice %0d finished no candidate while loaded", slice));
        continue;
      end
      interval = real'(edge_end - edge_start) / real'(candidates_end - candidates_start);
      pass_interval = real'(pass_edge_end - pass_edge_start) / real'(passes_end - passes_start);
      refit_fraction = real'(refits_end - refits_start) / real'(passes_end - passes_start);
      $display("slice %0d: %0.2f cycles per candidate, %0.2f cycles per pass, refit fraction %0.3f, %0d of %0d candidates",
               slice, interval, pass_interval, refit_fraction, total, tracks);
      if (total < tracks)
        fail($sformatf("slice %0d finished %0d candidates for %0d tracks", slice, total, tracks));
      if (interval > worst)
        worst = interval;
      if (slice == 0) begin
        $display("FIGURE pass_interval_cycles %0.2f", pass_interval);
        $display("FIGURE refit_fraction %0.3f", refit_fraction);
      end
    end
    $display("FIGURE fit_interval_cycles %0.2f", worst);
  endtask

  task automatic run_workload();
    if (!$test$plusargs("throughput_only")) begin
      load_case(case_name);
      run_case();
    end
    measure_throughput();
  endtask

  task automatic run_latency();
    int window;
    longint start_edge;
    longint close_edge;
    load_case(case_name);
    run_case();
    if (expected_count < 1 || seg_edge.size() < 1) begin
      fail("latency case produced no segment");
      return;
    end
    window = int'(seg_words[0][11:0]);
    close_edge = bus_first_edge[(window + window_length) % ORBIT];
    start_edge = last_hit_edge > close_edge ? last_hit_edge : close_edge;
    $display("latency: last hit in cycle %0d, crossing %0d first shown in cycle %0d, segment in cycle %0d",
             last_hit_edge, (window + window_length) % ORBIT, close_edge, seg_edge[0]);
    if (close_edge < 0 || last_hit_edge < 0)
      fail("latency case has no closing crossing number or no hit");
    else
      $display("FIGURE latency_cycles %0d", seg_edge[0] - start_edge);
  endtask

  task automatic run_overlap();
    load_case(case_name);
    run_case();
    for (int slice = 0; slice < 4; slice++)
      slice_expect(slice, LATE_HITS, 32'd0);
    best_two();
  endtask

  // The fit's reciprocal truncates, so a position may read a unit low
  function automatic bit near_wire(logic [15:0] position, int wire_number);
    int ideal;
    ideal = (1024 * wire_number + 256) / 2;
    return int'(position) >= ideal - 2 && int'(position) <= ideal + 2;
  endfunction

  function automatic bit near_track(logic [15:0] position, int slice);
    return near_wire(position, 24 * slice + 12);
  endfunction

  task automatic expect_pair(int first, int window, int first_slice, int second_slice, string what);
    if (seg_words.size() < first + 2) begin
      fail($sformatf("%s: %0d segments, expected 2", what, seg_words.size() - first));
      return;
    end
    if (seg_words[first][11:0] != 12'(window) || seg_words[first + 1][11:0] != 12'(window))
      fail($sformatf("%s: segments of windows %0d and %0d, expected %0d", what,
                     seg_words[first][11:0], seg_words[first + 1][11:0], window));
    if (!near_track(seg_words[first][34:19], first_slice) || !near_track(seg_words[first + 1][34:19], second_slice))
      fail($sformatf("%s: %s then %s, expected the tracks of slices %0d and %0d", what,
                     segment_text(seg_words[first]), segment_text(seg_words[first + 1]),
                     first_slice, second_slice));
  endtask

  // Tracks in several slices in one window. The merger sends the best two,
  // ordered by hit count, then chi-square, then position.
  task automatic best_two();
    int window;
    int first;
    int windows [3];
    current_bus = int'(crossing_number);
    for (int slice = 0; slice < 4; slice++) begin
      write_track_offsets(slice);
      slice_write(slice, SEGMENTS, 32'h0);
    end
    write_ok(ADDR_SEG_OUT, 32'h0);
    write_ok(ADDR_DUP_CANCELLED, 32'h0);
    seg_words.delete();

    // equal tracks: the lowest positions win
    gen_begin();
    gen_hold(2);
    window = (current_bus - 8 + ORBIT) % ORBIT;
    for (int slice = 0; slice < 4; slice++)
      gen_track(slice, window, 0, 5, 0);
    gen_hold(4);
    play_generated();
    close_windows();
    expect_pair(0, window, 0, 1, "four equal tracks");

    // tracks in slices 0 and 1 lose a hit or fit worse, so 2 and 3 win
    first = seg_words.size();
    gen_begin();
    gen_hold(2);
    window = (current_bus - 8 + ORBIT) % ORBIT;
    for (int slice = 0; slice < 4; slice++)
      gen_track(slice, window, 0, 5, slice < 2 ? 80 : 0);
    gen_hold(4);
    play_generated();
    close_windows();
    expect_pair(first, window, 2, 3, "two spoilt tracks");
    for (int slice = 0; slice < 4; slice++)
      slice_expect(slice, SEGMENTS, 32'd2);

    // three such windows while seg_ready is held low, then released
    first = seg_words.size();
    hold_output = 1'b1;
    gen_begin();
    gen_hold(2);
    for (int i = 0; i < 3; i++) begin
      windows[i] = (current_bus - 8 + ORBIT) % ORBIT;
      for (int slice = 0; slice < 4; slice++)
        gen_track(slice, windows[i], gen_groups, 5, 0);
      gen_advance(9);
    end
    play_generated();
    step(300);
    if (seg_words.size() != first)
      fail("a segment moved while seg_ready was low");
    hold_output = 1'b0;
    close_windows();
    for (int i = 0; i < 3; i++)
      expect_pair(first + 2 * i, windows[i], 0, 1, $sformatf("stalled window %0d", i));
    if (seg_words.size() != first + 6)
      fail($sformatf("%0d segments after the stall, expected 6", seg_words.size() - first));
    read_expect(ADDR_SEG_OUT, 32'd10, "SEG_OUT after the merge runs");
    read_expect(ADDR_DUP_CANCELLED, 32'd0, "DUP_CANCELLED after the merge runs");

    // a track on wire 24, which slices 0 and 1 both fit, and one in slice 3:
    // the second-ranked segment is cancelled and the third is sent
    foreach (track_layers[i]) begin
      write_ok(table_address(0, track_layers[i], 26), 32'h0);
      write_ok(table_address(1, track_layers[i], 2), 32'h0);
    end
    first = seg_words.size();
    gen_begin();
    gen_hold(2);
    window = (current_bus - 8 + ORBIT) % ORBIT;
    gen_track_at(24, window, 0, 5, 0);
    gen_track(3, window, 0, 5, 0);
    gen_hold(4);
    play_generated();
    close_windows();
    if (seg_words.size() != first + 2) begin
      fail($sformatf("duplicate and third track: %0d segments, expected 2", seg_words.size() - first));
    end else if (seg_words[first][11:0] != 12'(window) || seg_words[first + 1][11:0] != 12'(window) ||
                 !near_wire(seg_words[first][34:19], 24) || !near_track(seg_words[first + 1][34:19], 3)) begin
      fail($sformatf("duplicate and third track: %s then %s", segment_text(seg_words[first]),
                     segment_text(seg_words[first + 1])));
    end
    read_expect(ADDR_SEG_OUT, 32'd12, "SEG_OUT after a duplicate");
    read_expect(ADDR_DUP_CANCELLED, 32'd1, "DUP_CANCELLED after a duplicate");
  endtask

  // A track that falls about seven wires per layer through superlayer 1 of
  // slice 3 meets z = 0 far beyond the last wire, so the segment's position and
  // slope fields are clamped. Its drift times do not satisfy the mean-timer,
  // so the test is switched off and only window k keeps a fine time in 0..31.
  int steep_wires [4] = '{24, 17, 10, 3};
  int steep_drifts [4] = '{300, 412, 500, 388};

  task automatic steep_track();
    int slice;
    int window;
    int segments_before;
    logic [31:0] segments;
    logic [63:0] segment;
    slice = 3;
    current_bus = int'(crossing_number);
    slice_write(slice, WINDOW, 32'h0000_0411);
    clear_counters(slice);
    for (int layer = 0; layer < 4; layer++)
      write_ok(table_address(slice, 4 + layer, steep_wires[layer]), 32'h0);
    segments_before = seg_count;
    gen_begin();
    gen_hold(2);
    window = (current_bus - 8 + ORBIT) % ORBIT;
    for (int layer = 0; layer < 4; layer++)
      gen_hit(1, 0, hit_word(layer, 24 * slice - 2 + steep_wires[layer], (32 * window + 5 + steep_drifts[layer]) % (32 * ORBIT)));
    gen_hold(4);
    play_generated();
    close_windows();
    slice_read(slice, SEGMENTS, segments);
    if (segments != 1 || seg_count != segments_before + 1) begin
      fail($sformatf("steep track: %0d segments accepted, %0d sent", segments, seg_count - segments_before));
    end else begin
      segment = seg_words[seg_words.size() - 1];
      if (segment[11:0] != 12'(window) || segment[18:12] != 7'd5 || segment[34:19] != 16'hFFFF ||
          segment[44:35] != 10'h200 || segment[55:52] != 4'd4 || segment[63:56] != 8'hF0)
        fail($sformatf("steep track: %s", segment_text(segment)));
    end
    slice_write(slice, WINDOW, 32'h0000_1611);
  endtask

  // A slice takes a hit on one of its boundary wires in nearly every cycle
  // and copies each to the neighbour, whose superlayer 1 path loses every
  // fourth cycle to its table slot. The neighbour's overlap queue overflows,
  // and every copy is either written or dropped and counted.
  task automatic overlap_overflow(int source, int target, int wire_number);
    int hits;
    logic [31:0] direct;
    logic [31:0] overlap;
    logic [31:0] dropped;
    logic [31:0] status;
    hits = 120;
    current_bus = int'(crossing_number);
    slice_write(target, SLOT, 32'h0000_0004);
    slice_write(source, ERR_STATUS, 32'h3F);
    slice_write(target, ERR_STATUS, 32'h3F);
    clear_counters(source);
    clear_counters(target);
    write_ok(table_address(source, 4, wire_number - 24 * source + 2), 32'h0);
    write_ok(table_address(target, 4, wire_number - 24 * target + 2), 32'h0);
    gen_begin();
    for (int i = 0; i < hits; i++)
      gen_hit(1, i, hit_word(0, wire_number, (32 * (current_bus + 40) + i % 32) % (32 * ORBIT)));
    play_generated();
    step(50);
    slice_read(source, HITS_DIRECT, direct);
    slice_read(target, HITS_OVERLAP, overlap);
    slice_read(target, DROPPED_OTHER, dropped);
    slice_read(target, ERR_STATUS, status);
    $display("overlap overflow on wire %0d: %0d direct hits in slice %0d, %0d written and %0d dropped in slice %0d",
             wire_number, direct, source, overlap, dropped, target);
    if (direct != hits || overlap + dropped != hits || dropped == 0 || status[4] !== 1'b1)
      fail($sformatf("overlap overflow on wire %0d: %0d direct, %0d overlap, %0d dropped, ERR_STATUS %h",
                     wire_number, direct, overlap, dropped, status));
    slice_expect(target, LATE_HITS, 32'h0);
    slice_write(target, ERR_STATUS, 32'h3F);
    slice_expect(target, ERR_STATUS, 32'h0);
    slice_write(target, SLOT, 32'h0000_0110);
  endtask

  // A forward bus step of more than 64 crossings restarts every window control
  // without markers. The first marker after it makes each seeder evaluate every
  // window from where it stood, in one run, so WINDOWS counts every crossing
  // that the bus went through.
  task automatic bus_restart(int jump, int crossings);
    current_bus = int'(crossing_number);
    for (int slice = 0; slice < 4; slice++)
      slice_write(slice, WINDOWS, 32'h0);
    gen_begin();
    gen_group((current_bus + jump) % ORBIT);
    gen_hold(2);
    gen_advance(crossings);
    play();
    step(300);
    for (int slice = 0; slice < 4; slice++)
      slice_expect(slice, WINDOWS, 32'(jump + crossings));
  endtask

  task automatic run_wrap();
    load_case(case_name);
    run_case();
    bus_restart(100, 20);
  endtask

  // The output is held until every seeder has stopped behind its full segment
  // queue, and then superlayer 1 of slice 0 alone takes more hits than its hit
  // buffer holds, with the bus standing. The windows that close next lose their
  // markers in hit buffer 1 only, so the seeder meets a pair of unequal markers
  // and must stop at the earlier one, window by window. A track in slice 0 after
  // the release needs the hits of both superlayers behind those markers.
  //
  // How many hits are written depends on how deep the stall reached, so the run
  // checks the sum of written and dropped words. Every written hit sits in layer
  // 7 and stays there until its window is evaluated, so all but four of them
  // overflow the seeder's layer registers. The segment of a track from
  // gen_track, bits 63:12, is the reference model's word for slice 0, and each
  // slice up adds 12288 to the position.
  localparam logic [51:0] TRACK_SEGMENT = 52'h7_7600_000C_3F84;
  localparam logic [51:0] TRACK_SEGMENT_STEP = 52'h18_0000;

  task automatic full_hit_buffer();
    int hits;
    int lost_markers;
    int crossings;
    int window;
    int windows [3];
    logic [31:0] direct;
    logic [31:0] dropped;
    logic [31:0] overflow;
    logic [63:0] want;
    hits = 300;
    lost_markers = 10;

    // The overlap runs leave hits 40 crossings ahead in layer 4 of slices 0
    // and 1. Their windows are closed first, so that the counts below start
    // from empty hit registers.
    current_bus = int'(crossing_number);
    gen_begin();
    gen_advance(60);
    play();
    step(50);
    for (int slice = 0; slice < 4; slice++) begin
      write_track_offsets(slice);
      clear_counters(slice);
      slice_write(slice, ERR_STATUS, 32'h3F);
    end
    write_ok(table_address(0, 7, 12), 32'h0);
    write_ok(ADDR_SEG_OUT, 32'h0);
    seg_words.delete();

    // stall every seeder behind three windows of segments
    hold_output = 1'b1;
    gen_begin();
    gen_hold(2);
    for (int i = 0; i < 3; i++) begin
      windows[i] = (current_bus - 8 + ORBIT) % ORBIT;
      for (int slice = 0; slice < 4; slice++)
        gen_track(slice, windows[i], gen_groups, 5, 0);
      gen_advance(9);
    end
    gen_advance(40);
    play_generated();
    crossings = 3 * 9 + 40;

    // fill hit buffer 1 of slice 0, then close windows into it
    gen_begin();
    gen_hold(20);
    for (int i = 0; i < hits; i++)
      gen_hit(1, 20 + i, hit_word(3, 10, 32 * current_bus + i % 32));
    play_generated();
    gen_begin();
    gen_hold(20);
    gen_advance(lost_markers);
    gen_hold(20);
    play();
    step(20);
    crossings += lost_markers;
    if (seg_words.size() != 0)
      fail("a segment moved while seg_ready was low");
    slice_read(0, HITS_DIRECT, direct);
    slice_read(0, DROPPED_FULL, dropped);
    $display("full hit buffer: %0d hits written and %0d words dropped in slice 0", direct, dropped);
    if (direct + dropped != 32'(18 + hits + lost_markers) || dropped <= 32'(lost_markers))
      fail($sformatf("full hit buffer: %0d written and %0d dropped, expected %0d in all with more than %0d dropped",
                     direct, dropped, 18 + hits + lost_markers, lost_markers));

    // The seeder takes the written hits at one a cycle after the release, so
    // the track waits until hit buffer 1 has room again.
    hold_output = 1'b0;
    step(1000);
    gen_begin();
    gen_hold(2);
    window = (current_bus - 8 + ORBIT) % ORBIT;
    gen_track(0, window, 0, 5, 0);
    gen_hold(4);
    play_generated();
    close_windows();
    crossings += 30;

    if (seg_words.size() != 7) begin
      fail($sformatf("full hit buffer: %0d segments, expected 7", seg_words.size()));
    end else begin
      for (int i = 0; i < 7; i++) begin
        want = {TRACK_SEGMENT + 52'(i % 2) * TRACK_SEGMENT_STEP, 12'(i < 6 ? windows[i / 2] : window)};
        if (seg_words[i] !== want)
          fail($sformatf("full hit buffer: segment %0d is %h (%s), expected %h (%s)", i, seg_words[i],
                         segment_text(seg_words[i]), want, segment_text(want)));
      end
    end
    read_expect(ADDR_SEG_OUT, 32'd7, "SEG_OUT after a full hit buffer");
    slice_read(0, HITS_DIRECT, direct);
    slice_read(0, DROPPED_FULL, dropped);
    slice_read(0, SEEDER_OVERFLOW, overflow);
    if (direct + dropped != 32'(24 + hits + lost_markers) || overflow != direct - 32'(24 + 4))
      fail($sformatf("full hit buffer: %0d written, %0d dropped and %0d overflowed in slice 0", direct, dropped,
                     overflow));
    slice_expect(0, ERR_STATUS, 32'h28);
    slice_expect(0, CANDIDATES, 32'd4);
    slice_expect(0, SEGMENTS, 32'd4);
    for (int slice = 0; slice < 4; slice++) begin
      slice_expect(slice, WINDOWS, 32'(crossings));
      slice_expect(slice, LATE_HITS, 32'd0);
      slice_expect(slice, DROPPED_OTHER, 32'd0);
      if (slice != 0) begin
        slice_expect(slice, DROPPED_FULL, 32'd0);
        slice_expect(slice, SEGMENTS, 32'd3);
      end
    end
    slice_write(0, ERR_STATUS, 32'h3F);
  endtask

  task automatic run_drops();
    load_case(case_name);
    run_case();
    overlap_overflow(1, 0, 24);
    overlap_overflow(0, 1, 22);
    full_hit_buffer();
  endtask

  // An inclined track through all eight layers of slice 0, 5 counts after the
  // start of its window. Layers 1 and 3 lie on different wires and layer 7 on a
  // wire above 15, and every initial laterality is right, so the first pass fits
  // and gives this segment exactly (bits 63:12, from the reference model).
  // Three later hits out of the window in layers 1, 3 and 7 push the track's
  // hits there into the oldest hit register.
  int inclined_wires [8] = '{11, 11, 12, 12, 16, 16, 17, 17};
  int inclined_drifts [8] = '{290, 78, 144, 356, 270, 58, 164, 376};
  int filler_layers [3] = '{1, 3, 7};
  localparam logic [51:0] INCLINED_SEGMENT = 52'hF_F800_958C_3504;

  task automatic inclined_track();
    int window;
    int segments_before;
    logic [31:0] segments;
    logic [63:0] segment;
    current_bus = int'(crossing_number);
    slice_write(0, WINDOW, 32'h0000_0411);
    clear_counters(0);
    for (int layer = 0; layer < 8; layer++)
      write_ok(table_address(0, layer, inclined_wires[layer]), 32'h0);
    foreach (filler_layers[i])
      write_ok(table_address(0, filler_layers[i], 20), 32'h0);
    segments_before = seg_count;
    gen_begin();
    gen_hold(2);
    window = (current_bus - 8 + ORBIT) % ORBIT;
    for (int layer = 0; layer < 8; layer++)
      gen_hit(layer / 4, 0, hit_word(layer % 4, inclined_wires[layer] - 2,
                                     (32 * window + inclined_drifts[layer]) % (32 * ORBIT)));
    for (int i = 0; i < 3; i++)
      foreach (filler_layers[j])
        gen_hit(filler_layers[j] / 4, 0, hit_word(filler_layers[j] % 4, 18,
                                                  (32 * (window + 20) + 100 + i) % (32 * ORBIT)));
    gen_hold(4);
    play_generated();
    close_windows();
    slice_read(0, SEGMENTS, segments);
    if (segments != 1 || seg_count != segments_before + 1) begin
      fail($sformatf("inclined track: %0d segments accepted, %0d sent", segments, seg_count - segments_before));
    end else begin
      segment = seg_words[seg_words.size() - 1];
      if (segment !== {INCLINED_SEGMENT, 12'(window)})
        fail($sformatf("inclined track: got %h (%s), expected %h", segment, segment_text(segment),
                       {INCLINED_SEGMENT, 12'(window)}));
    end
    slice_write(0, WINDOW, 32'h0000_1611);
  endtask

  task automatic run_fitstress();
    load_case(case_name);
    run_case();
    steep_track();
    inclined_track();
  endtask

  task automatic run_backpressure();
    load_case(case_name);
    ready_percent = 40;
    run_case();
    ready_percent = 100;
  endtask

  // Register map, reset values, access rules and error responses
  task automatic run_registers();
    logic [31:0] data;
    logic [1:0] response;
    logic [3:0] strobes [6] = '{4'h1, 4'h7, 4'h0, 4'hE, 4'h8, 4'hB};
    logic [12:0] unmapped [10] = '{13'h0014, 13'h0018, 13'h001C, 13'h0030, 13'h0100,
                                   13'h03FC, 13'h0600, 13'h0800, 13'h0FFC, 13'h0040};
    reset_all();

    // reset values
    read_expect(ADDR_ID, 32'h4258_4944, "ID");
    read_expect(ADDR_INFO, 32'h0000_0042, "INFO");
    read_expect(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE");
    read_expect(ADDR_SCRATCH, 32'h0, "SCRATCH");
    read_expect(ADDR_MERGE_CTRL, 32'h0000_0408, "MERGE_CTRL");
    read_expect(ADDR_SEG_OUT, 32'h0, "SEG_OUT");
    read_expect(ADDR_DUP_CANCELLED, 32'h0, "DUP_CANCELLED");
    read_expect(ADDR_BAD_WIRE, 32'h0, "BAD_WIRE");
    // The scrubber runs from reset over table entries that nothing has written
    // yet, so the table error words and the alerts are left to the error run.
    for (int slice = 0; slice < 4; slice++)
      for (int word = 0; word < 32; word++)
        if (!scrub_word(word))
          slice_expect(slice, word, slice_reset_value(slice, word));
    for (int slice = 0; slice < 4; slice++) begin
      slice_read(slice, ERR_STATUS, data);
      if ((data & 32'hFFFF_FFFD) != 32'h0)
        fail($sformatf("ERR_STATUS of slice %0d is %h after reset", slice, data));
    end

    // read and write
    write_ok(ADDR_IRQ_ENABLE, 32'h0000_000F);
    read_expect(ADDR_IRQ_ENABLE, 32'h0000_000F, "IRQ_ENABLE");
    write_ok(ADDR_IRQ_ENABLE, 32'h0);
    write_ok(ADDR_SCRATCH, 32'hA5C3_5A3C);
    read_expect(ADDR_SCRATCH, 32'hA5C3_5A3C, "SCRATCH");
    write_ok(ADDR_MERGE_CTRL, 32'h0000_0A0C);
    read_expect(ADDR_MERGE_CTRL, 32'h0000_0A0C, "MERGE_CTRL");
    write_ok(ADDR_MERGE_CTRL, 32'h0000_0408);
    for (int slice = 0; slice < 4; slice++) begin
      slice_write(slice, WINDOW, 32'h0000_0714);
      slice_expect(slice, WINDOW, 32'h0000_0714);
      slice_write(slice, CHI2_MAX, 32'h0000_BEEF);
      slice_expect(slice, CHI2_MAX, 32'h0000_BEEF);
      slice_write(slice, SLOT, 32'h0000_0020);
      slice_expect(slice, SLOT, 32'h0000_0020);
      slice_write(slice, ERR_ENABLE, 32'h0000_003F);
      slice_expect(slice, ERR_ENABLE, 32'h0000_003F);
      slice_write(slice, INJECT_MASK, 32'h2AAA_AAAA);
      slice_expect(slice, INJECT_MASK, 32'h2AAA_AAAA);
      for (int word = 0; word < 32; word++)
        if (word != SLICE_INFO && word != ERR_STATUS && word != INJECT_ARM && word != TABLE_BAD)
          slice_write(slice, word, slice_reset_value(slice, word));
      for (int word = 0; word < 32; word++)
        if (!scrub_word(word))
          slice_expect(slice, word, slice_reset_value(slice, word));
    end

    // read-only registers keep their value
    axi_write(ADDR_ID, 32'h0, 4'hF, response);
    read_expect(ADDR_ID, 32'h4258_4944, "ID after a write");
    axi_write(slice_address(2, SLICE_INFO), 32'hFFFF_FFFF, 4'hF, response);
    slice_expect(2, SLICE_INFO, slice_reset_value(2, SLICE_INFO));

    // unmapped addresses
    foreach (unmapped[i]) begin
      axi_read(unmapped[i], data, response);
      if (response !== SLVERR || data !== 32'h0)
        fail($sformatf("read of unmapped %h answered %b with %h", unmapped[i], response, data));
      axi_write(unmapped[i], 32'h1234_5678, 4'hF, response);
      if (response !== SLVERR)
        fail($sformatf("write to unmapped %h answered %b", unmapped[i], response));
    end

    // partial strobes are refused and write nothing
    foreach (strobes[i]) begin
      axi_write(ADDR_SCRATCH, 32'h0F0F_0F0F, strobes[i], response);
      if (response !== SLVERR)
        fail($sformatf("SCRATCH write with strobe %h answered %b", strobes[i], response));
      axi_write(slice_address(i % 4, CHI2_MAX), 32'h0000_0033, strobes[i], response);
      if (response !== SLVERR)
        fail($sformatf("CHI2_MAX write with strobe %h answered %b", strobes[i], response));
      axi_write(ADDR_MERGE_CTRL, 32'h0000_0101, strobes[i], response);
      if (response !== SLVERR)
        fail($sformatf("MERGE_CTRL write with strobe %h answered %b", strobes[i], response));
    end
    read_expect(ADDR_SCRATCH, 32'hA5C3_5A3C, "SCRATCH after refused writes");
    read_expect(ADDR_MERGE_CTRL, 32'h0000_0408, "MERGE_CTRL after refused writes");
    for (int slice = 0; slice < 4; slice++)
      slice_expect(slice, CHI2_MAX, 32'd100);

    // offset table entries
    for (int slice = 0; slice < 4; slice++) begin
      int local_wires [3] = '{0, 13, 27};
      foreach (local_wires[i]) begin
        write_ok(table_address(slice, 0, local_wires[i]), 32'(11'h400 + 64 * slice + local_wires[i]));
        write_ok(table_address(slice, 7, local_wires[i]), 32'(11'h3FF - 64 * slice - local_wires[i]));
      end
      axi_write(table_address(slice, 0, 13), 32'h0000_0123, 4'h3, response);
      if (response !== SLVERR)
        fail($sformatf("table write with strobe 3 answered %b", response));
      foreach (local_wires[i]) begin
        read_expect(table_address(slice, 0, local_wires[i]), 32'(11'h400 + 64 * slice + local_wires[i]), "table entry");
        read_expect(table_address(slice, 7, local_wires[i]), 32'(11'h3FF - 64 * slice - local_wires[i]), "table entry");
      end
      for (int local_wire = 28; local_wire < 32; local_wire++) begin
        axi_read(table_address(slice, local_wire % 8, local_wire), data, response);
        if (response !== SLVERR)
          fail($sformatf("read of table entry lw %0d answered %b", local_wire, response));
        axi_write(table_address(slice, local_wire % 8, local_wire), 32'h5, 4'hF, response);
        if (response !== SLVERR)
          fail($sformatf("write of table entry lw %0d answered %b", local_wire, response));
      end
    end

    // a write and a read presented together: the write goes first
    write_read_together(ADDR_SCRATCH, 32'h1357_9BDF);
    write_read_together(slice_address(1, CHI2_MAX), 32'h0000_0777);
    write_read_together(table_address(3, 5, 9), 32'h0000_0321);
    write_read_together(ADDR_MERGE_CTRL, 32'h0000_0204);
    write_ok(ADDR_MERGE_CTRL, 32'h0000_0408);

    // clear-on-write counters: BAD_WIRE and a slice hit counter
    write_ok(table_address(2, 0, 10), 32'h0);
    write_ok(table_address(2, 4, 10), 32'h0);
    slice_write(2, INJECT_MASK, 32'h0);
    slice_write(2, INJECT_ARM, 32'h1);
    slice_expect(2, INJECT_ARM, 32'h1);
    gen_begin();
    gen_hold(2);
    for (int i = 0; i < 5; i++)
      gen_hit(0, 0, hit_word(i % 4, 96 + 7 * i, 32 * current_bus - 40));
    for (int i = 0; i < 3; i++)
      gen_hit(1, 0, hit_word(i, 127 - i, 32 * current_bus - 40));
    gen_hit(0, 0, hit_word(0, 56, 32 * current_bus - 40));
    gen_hit(1, 0, hit_word(0, 56, 32 * current_bus - 40));
    gen_hit(1, 0, hit_word(0, 56, 32 * current_bus - 30));
    gen_hold(30);
    play_generated();
    step(30);
    read_expect(ADDR_BAD_WIRE, 32'd8, "BAD_WIRE");
    slice_expect(2, HITS_DIRECT, 32'd3);
    slice_expect(2, INJECT_ARM, 32'h0);
    write_ok(ADDR_BAD_WIRE, 32'h1234);
    read_expect(ADDR_BAD_WIRE, 32'h0, "BAD_WIRE after clear");
    slice_write(2, HITS_DIRECT, 32'hFFFF_FFFF);
    slice_expect(2, HITS_DIRECT, 32'h0);
    slice_expect(2, LATE_HITS, 32'h0);
    slice_expect(2, DROPPED_OTHER, 32'h0);

    // a master that takes its responses late
    response_delay = 3;
    write_ok(ADDR_SCRATCH, 32'h6996_0FF0);
    read_expect(ADDR_SCRATCH, 32'h6996_0FF0, "SCRATCH with late response ready");
    slice_write(3, CHI2_MAX, 32'h0000_0123);
    slice_expect(3, CHI2_MAX, 32'h0000_0123);
    read_expect(table_address(1, 7, 13), 32'(11'h3FF - 64 - 13), "table entry with late response ready");
    axi_read(unmapped[0], data, response);
    if (response !== SLVERR)
      fail($sformatf("read of unmapped %h with late response ready answered %b", unmapped[0], response));
    write_read_together(ADDR_SCRATCH, 32'h0F1E_2D3C);
    response_delay = 0;
    slice_write(3, CHI2_MAX, 32'd100);

    // BAD_WIRE past the second carry out of its lower 16 bits, which is the
    // first that the upper half takes from its precomputed next value
    bad_wire_flood(66000);
  endtask

  int flood_index = 0;

  task automatic bad_wire_flood(int cycles);
    gen_begin();
    gen_advance(cycles / 3);
    flood_index = 0;
    while (flood_index < cycles) begin
      gen_hit(0, flood_index, hit_word(flood_index % 4, 96 + flood_index % 32, 32 * current_bus));
      gen_hit(1, flood_index, hit_word(flood_index % 4, 127 - flood_index % 32, 32 * current_bus));
      flood_index++;
    end
    play_generated();
    step(20);
    read_expect(ADDR_BAD_WIRE, 32'(2 * cycles), "BAD_WIRE after a flood of bad wires");
    write_ok(ADDR_BAD_WIRE, 32'h0);
    read_expect(ADDR_BAD_WIRE, 32'h0, "BAD_WIRE cleared after the flood");
  endtask

  task automatic write_read_together(logic [12:0] address, logic [31:0] data);
    axi_access(3, address, data, 4'hF);
    if (axi_write_response !== OKAY)
      fail($sformatf("write of %h beside a read answered %b", address, axi_write_response));
    if (axi_read_response !== OKAY || axi_read_data !== data)
      fail($sformatf("read of %h beside a write of %h answered %b with %h", address, data,
                     axi_read_response, axi_read_data));
  endtask


  //--------------------------------------------------------------------------
  // Error correction and error injection

  task automatic static_track(int slice);
    gen_begin();
    gen_hold(2);
    gen_track(slice, current_bus - 8, 0, 5, 0);
    gen_hold(4);
    play_generated();
    step(20);
  endtask

  task automatic close_windows();
    gen_begin();
    gen_advance(30);
    play();
    step(150);
  endtask

  task automatic expect_irq(logic level, string what);
    step(8);
    if (irq !== level)
      fail($sformatf("irq is %b %s", irq, what));
  endtask

  // Injects an error into the first write of a hit buffer or of the table,
  // sends one six-layer track and checks what became of it.
  task automatic buffer_error(int slice, int buffer, bit double_error);
    int segments_before;
    logic [31:0] data;
    clear_counters(slice);
    slice_write(slice, INJECT_MASK, double_error ? 32'h0000_0810 : 32'h0000_0010);
    slice_write(slice, INJECT_ARM, 32'(1 << buffer));
    slice_expect(slice, INJECT_ARM, 32'(1 << buffer));
    segments_before = seg_count;
    static_track(slice);
    slice_expect(slice, INJECT_ARM, 32'h0);
    close_windows();
    slice_expect(slice, HITS_DIRECT, 32'd6);
    slice_expect(slice, BUF_SINGLE, double_error ? 32'd0 : 32'd1);
    slice_expect(slice, BUF_DOUBLE, double_error ? 32'd1 : 32'd0);
    slice_expect(slice, CANDIDATES, double_error ? 32'd0 : 32'd1);
    slice_expect(slice, SEGMENTS, double_error ? 32'd0 : 32'd1);
    if (seg_count - segments_before != (double_error ? 0 : 1))
      fail($sformatf("buffer %0d error: %0d segments out", buffer, seg_count - segments_before));
    if (double_error) begin
      slice_read(slice, ERR_STATUS, data);
      if (data[0] !== 1'b1)
        fail($sformatf("ERR_STATUS %h after a buffer double error", data));
      check_alert(slice);
    end
  endtask

  // alert reaches IRQ_STATUS and irq only when enabled, and clears with ERR_STATUS
  task automatic check_alert(int slice);
    logic [31:0] data;
    read_expect(ADDR_IRQ_STATUS, 32'(1 << slice), "IRQ_STATUS with an alert");
    expect_irq(1'b0, "with IRQ_ENABLE clear");
    write_ok(ADDR_IRQ_ENABLE, 32'(1 << slice));
    expect_irq(1'b1, "with the alert enabled");
    write_ok(ADDR_IRQ_ENABLE, 32'(~(1 << slice) & 4'hF));
    expect_irq(1'b0, "with only other alerts enabled");
    write_ok(ADDR_IRQ_ENABLE, 32'(1 << slice));
    slice_write(slice, ERR_STATUS, 32'h3F);
    slice_expect(slice, ERR_STATUS, 32'h0);
    step(8);
    read_expect(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after clearing");
    expect_irq(1'b0, "after clearing ERR_STATUS");
    write_ok(ADDR_IRQ_ENABLE, 32'h0);
  endtask

  // After the scrub case every single error has been written back with fresh check
  // bits, so register reads of the case's table entries find none.
  task automatic scrubbed_clean();
    int count;
    int base;
    logic [31:0] data;
    count = int'(expected[1 + 2 * expected_count]);
    base = 2 + 2 * expected_count;
    for (int slice = 0; slice < 4; slice++)
      slice_write(slice, TABLE_SINGLE, 32'h0);
    for (int i = 0; i < count; i++)
      if (expected[base + 2 * i] >= 32'h1000 && expected[base + 2 * i] < 32'h2000)
        read_value(expected[base + 2 * i][12:0], data);
    for (int slice = 0; slice < 4; slice++)
      slice_expect(slice, TABLE_SINGLE, 32'h0);
  endtask

  task automatic run_ecc();
    int slice;
    int segments_before;
    logic [31:0] data;
    logic [1:0] response;
    string cases [3] = '{"ecc_buffer", "ecc_table", "ecc_scrub"};
    foreach (cases[i]) begin
      load_case(cases[i]);
      run_case(1'b1, i == 2);
    end
    scrubbed_clean();
    slice = 1;
    reset_all();
    for (int other = 0; other < 4; other++) begin
      slice_write(other, SLOT, 32'h0000_0010);
      slice_write(other, ERR_STATUS, 32'h3F);
    end
    write_track_offsets(slice);

    // hit buffers
    buffer_error(slice, 0, 1'b0);
    buffer_error(slice, 0, 1'b1);
    buffer_error(slice, 1, 1'b0);
    buffer_error(slice, 1, 1'b1);

    // single error in a table entry: corrected on lookup and on a register read
    clear_counters(slice);
    slice_write(slice, INJECT_MASK, 32'h0000_0004);
    slice_write(slice, INJECT_ARM, 32'h4);
    write_ok(table_address(slice, 0, 14), 32'h0);
    slice_expect(slice, INJECT_ARM, 32'h0);
    static_track(slice);
    close_windows();
    slice_expect(slice, TABLE_SINGLE, 32'd1);
    slice_expect(slice, CANDIDATES, 32'd1);
    read_expect(table_address(slice, 0, 14), 32'h0, "table entry with a single error");
    slice_expect(slice, TABLE_SINGLE, 32'd2);
    write_ok(table_address(slice, 0, 14), 32'h0);

    // double error in a table entry: the hit is dropped, the read answers SLVERR
    clear_counters(slice);
    slice_write(slice, INJECT_MASK, 32'h0000_0084);
    slice_write(slice, INJECT_ARM, 32'h4);
    write_ok(table_address(slice, 1, 14), 32'h0);
    segments_before = seg_count;
    static_track(slice);
    close_windows();
    slice_expect(slice, TABLE_DOUBLE, 32'd1);
    slice_expect(slice, DROPPED_OTHER, 32'd1);
    slice_expect(slice, CANDIDATES, 32'd0);
    if (seg_count != segments_before)
      fail("a segment came out of a track with a dropped hit");
    axi_read(table_address(slice, 1, 14), data, response);
    if (response !== SLVERR)
      fail($sformatf("read of a table entry with a double error answered %b", response));
    slice_expect(slice, TABLE_DOUBLE, 32'd2);
    write_ok(table_address(slice, 1, 14), 32'h0);
    slice_write(slice, ERR_STATUS, 32'h3F);

    // scrubber: every entry of the slice written cleanly first
    slice_write(slice, SLOT, 32'h0000_0004);
    for (int layer = 0; layer < 8; layer++)
      for (int local_wire = 0; local_wire < 28; local_wire++)
        write_ok(table_address(slice, layer, local_wire), 32'(local_wire));
    clear_counters(slice);
    slice_write(slice, INJECT_MASK, 32'h0000_0210);
    slice_write(slice, INJECT_ARM, 32'h4);
    write_ok(table_address(slice, 2, 5), 32'h0AB);
    slice_write(slice, SLOT, 32'h0000_0104);
    step(2000);
    slice_write(slice, SLOT, 32'h0000_0004);
    slice_expect(slice, TABLE_BAD, 32'h0000_0100 | (2 * 32 + 5));
    slice_read(slice, TABLE_DOUBLE, data);
    if (data == 0)
      fail("scrubber counted no double error");
    slice_read(slice, ERR_STATUS, data);
    if (data[1] !== 1'b1)
      fail($sformatf("ERR_STATUS %h after a scrub double error", data));
    write_ok(table_address(slice, 2, 5), 32'h0AB);
    check_alert(slice);

    // scrubber corrects a single error and writes it back once
    clear_counters(slice);
    slice_write(slice, INJECT_MASK, 32'h0000_0200);
    slice_write(slice, INJECT_ARM, 32'h4);
    write_ok(table_address(slice, 3, 20), 32'h155);
    slice_write(slice, SLOT, 32'h0000_0104);
    step(2000);
    slice_write(slice, SLOT, 32'h0000_0004);
    slice_expect(slice, TABLE_SINGLE, 32'd1);
    read_expect(table_address(slice, 3, 20), 32'h155, "entry after scrub");
    slice_expect(slice, TABLE_SINGLE, 32'd1);

    // a register write between a scrub read and its write-back wins
    scrub_pair_write(slice);

    // offset writes to a wire that gets a hit every cycle
    hit_every_cycle(slice);
  endtask

  // The slot interval is long, so the write issued as soon as the scrub read
  // shows in TABLE_SINGLE reaches the table before the write-back slot.
  task automatic scrub_pair_write(int slice);
    logic [31:0] data;
    longint limit_edge;
    clear_counters(slice);
    slice_write(slice, INJECT_MASK, 32'h0000_0001);
    slice_write(slice, INJECT_ARM, 32'h4);
    write_ok(table_address(slice, 0, 9), 32'h155);
    slice_write(slice, SLOT, 32'h0000_0180);
    limit_edge = edge_count + 70000;
    do
      slice_read(slice, TABLE_SINGLE, data);
    while (data == 0 && edge_count < limit_edge);
    if (data == 0) begin
      fail("scrubber never read the entry with a single error");
      return;
    end
    write_ok(table_address(slice, 0, 9), 32'h2AA);
    step(600);
    slice_write(slice, SLOT, 32'h0000_0010);
    read_expect(table_address(slice, 0, 9), 32'h2AA, "entry written during a scrub pair");
    slice_expect(slice, TABLE_SINGLE, 32'd1);
  endtask

  task automatic hit_every_cycle(int slice);
    int hits;
    logic [31:0] direct;
    logic [31:0] late;
    hits = 400;
    slice_write(slice, SLOT, 32'h0000_0010);
    write_ok(table_address(slice, 0, 14), 32'h0);
    clear_counters(slice);
    gen_begin();
    for (int i = 0; i < hits; i++)
      gen_hit(0, i, hit_word(0, 24 * slice + 12, 32 * current_bus - 64 + i % 32));
    fork
      play_generated();
      begin
        step(20);
        for (int i = 0; i < 8; i++) begin
          write_ok(table_address(slice, 0, 14), i % 2 == 0 ? 32'h7FF : 32'h0);
          step(15);
        end
      end
    join
    step(50);
    read_expect(table_address(slice, 0, 14), 32'h0, "entry after writes under traffic");
    slice_expect(slice, TABLE_SINGLE, 32'd0);
    slice_expect(slice, TABLE_DOUBLE, 32'd0);
    slice_expect(slice, DROPPED_OTHER, 32'd0);
    slice_read(slice, HITS_DIRECT, direct);
    slice_read(slice, LATE_HITS, late);
    $display("hits during offset writes: %0d accepted, %0d late", direct, late);
    if (direct + late != hits || direct == 0 || late == 0)
      fail($sformatf("hits during offset writes: %0d accepted and %0d late of %0d", direct, late, hits));
  endtask

  //--------------------------------------------------------------------------
  // Register access to the table under full hit traffic

  task automatic timed_table_access(input int slice, input int layer, input int local_wire,
                                    input bit write, input logic [31:0] value, output int cycles);
    longint start;
    logic [31:0] data;
    logic [1:0] response;
    start = edge_count;
    if (write) begin
      axi_write(table_address(slice, layer, local_wire), value, 4'hF, response);
    end else begin
      axi_read(table_address(slice, layer, local_wire), data, response);
      if (data !== value)
        fail($sformatf("table entry %0d/%0d read %h, expected %h", layer, local_wire, data, value));
    end
    if (response !== OKAY)
      fail($sformatf("table access answered %b", response));
    cycles = int'(edge_count - start);
  endtask

  // Back-to-back hits into every slice on both streams, while the bus advances and
  // a table slot is reserved every fourth cycle, so that markers and slots take the
  // write ports and ingest and the router stages must hold words back. Hits far
  // behind the bus (late) and far ahead of it (never late while this runs) are
  // mixed at random, so a lost or repeated word changes the counts.
  task automatic stream_into_slices();
    int hits;
    int late_count;
    int timely_count;
    int start_bus;
    bit late;
    hits = 160;
    for (int slice = 0; slice < 4; slice++) begin
      slice_write(slice, SLOT, 32'h0000_0004);
      write_ok(table_address(slice, 0, 14), 32'h0);
      write_ok(table_address(slice, 4, 14), 32'h0);
      slice_write(slice, HITS_DIRECT, 32'h0);
      slice_write(slice, LATE_HITS, 32'h0);
      late_count = 0;
      timely_count = 0;
      start_bus = current_bus;
      gen_begin();
      gen_advance(120);
      for (int i = 0; i < hits; i++)
        for (int stream = 0; stream < 2; stream++) begin
          late = $urandom_range(1);
          gen_hit(stream, i, hit_word(0, 24 * slice + 12, late ? 32 * (start_bus - 40) + i % 32
                                                                 : 32 * (start_bus + 300) + i % 32));
          if (late)
            late_count++;
          else
            timely_count++;
        end
      play_generated();
      step(30);
      slice_expect(slice, HITS_DIRECT, 32'(timely_count));
      slice_expect(slice, LATE_HITS, 32'(late_count));
      slice_write(slice, SLOT, 32'h0000_0110);
    end
  endtask

  task automatic run_table_access();
    int slice;
    int cycles;
    int idle_worst;
    int loaded_worst;
    int intervals [2] = '{16, 6};
    int hits;
    logic [31:0] direct;
    slice = 2;
    hits = 600;
    reset_all();
    write_ok(table_address(slice, 0, 14), 32'h0);
    write_ok(table_address(slice, 4, 14), 32'h0);
    foreach (intervals[phase]) begin
      slice_write(slice, SLOT, 32'h0000_0100 | intervals[phase]);
      clear_counters(slice);
      idle_worst = 0;
      for (int i = 0; i < 8; i++) begin
        timed_table_access(slice, i % 2 ? 5 : 1, i, 1'b1, 32'(i * 3), cycles);
        idle_worst = cycles > idle_worst ? cycles : idle_worst;
        timed_table_access(slice, i % 2 ? 5 : 1, i, 1'b0, 32'(i * 3), cycles);
        idle_worst = cycles > idle_worst ? cycles : idle_worst;
      end
      gen_begin();
      for (int i = 0; i < hits; i++) begin
        gen_hit(0, i, hit_word(0, 24 * slice + 12, 32 * current_bus - 64 + i % 32));
        gen_hit(1, i, hit_word(0, 24 * slice + 12, 32 * current_bus - 64 + i % 32));
      end
      loaded_worst = 0;
      fork
        play_generated();
        begin
          step(10);
          for (int i = 0; i < 10; i++) begin
            timed_table_access(slice, i % 2 ? 6 : 2, 27 - i, 1'b1, 32'(11'h7FF - i), cycles);
            loaded_worst = cycles > loaded_worst ? cycles : loaded_worst;
            timed_table_access(slice, i % 2 ? 6 : 2, 27 - i, 1'b0, 32'(11'h7FF - i), cycles);
            loaded_worst = cycles > loaded_worst ? cycles : loaded_worst;
          end
        end
      join
      step(50);
      $display("slot interval %0d: table access took at most %0d cycles idle and %0d under traffic",
               intervals[phase], idle_worst, loaded_worst);
      // two cycles of AXI clock phase on top of the stated wait
      if (loaded_worst > idle_worst + intervals[phase] + 4 + 2)
        fail($sformatf("table access under traffic took %0d cycles against %0d idle and slot interval %0d",
                       loaded_worst, idle_worst, intervals[phase]));
      slice_read(slice, HITS_DIRECT, direct);
      if (direct != 2 * hits)
        fail($sformatf("%0d of %0d hits accepted during table accesses", direct, 2 * hits));
      slice_expect(slice, LATE_HITS, 32'd0);
      slice_expect(slice, DROPPED_OTHER, 32'd0);
    end
    stream_into_slices();
  endtask

  //--------------------------------------------------------------------------
  // Resets

  int reset_start_bus = 100;

  // several tracks in every slice, the same from every start
  task automatic build_reset_traffic();
    current_bus = reset_start_bus;
    gen_begin();
    gen_hold(4);
    for (int i = 0; i < 16; i++) begin
      int window;
      window = reset_start_bus + 6 + 3 * i;
      while (current_bus < window + 17 - 2)
        gen_advance(1);
      gen_track(i % 4, window, gen_groups, 3 + i, (i % 3 == 2) ? 80 : 0);
    end
    gen_advance(40);
  endtask

  task automatic fresh_start();
    current_bus = reset_start_bus;
    reset_all();
    for (int slice = 0; slice < 4; slice++)
      write_track_offsets(slice);
    seg_words.delete();
    seg_edge.delete();
    seg_count = 0;
    build_reset_traffic();
  endtask

  task automatic pulse_reset(bit core, bit axi, int cycles = 8);
    if (axi)
      axi_abort = 1'b1;
    if (core)
      rst_n = 1'b0;
    if (axi)
      axi_rst_n = 1'b0;
    step(cycles);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
  endtask

  // After a core reset a slice answers SLVERR until ready, then OKAY for good
  task automatic slice_comes_back(int slice);
    logic [31:0] data;
    logic [1:0] response;
    int okay_count;
    int attempts;
    okay_count = 0;
    attempts = 0;
    while (okay_count < 4 && attempts < 200) begin
      axi_read(slice_address(slice, SLICE_INFO), data, response);
      attempts++;
      if (response === OKAY) begin
        okay_count++;
        if (data !== slice_reset_value(slice, SLICE_INFO))
          fail($sformatf("SLICE_INFO of slice %0d read %h after reset", slice, data));
      end else if (response !== SLVERR || okay_count != 0) begin
        fail($sformatf("slice %0d answered %b after %0d OKAY responses following reset", slice, response, okay_count));
      end
    end
    if (okay_count < 4)
      fail($sformatf("slice %0d did not come back from reset", slice));
  endtask

  task automatic compare_reference(ref logic [63:0] reference [$], input string what);
    if (seg_words.size() != reference.size())
      fail($sformatf("%s: %0d segments, %0d in the reference run", what, seg_words.size(), reference.size()));
    foreach (reference[i])
      if (i < seg_words.size() && seg_words[i] !== reference[i])
        fail($sformatf("%s: segment %0d is %h, reference %h", what, i, seg_words[i], reference[i]));
  endtask

  task automatic run_resets();
    logic [63:0] reference [$];
    logic [31:0] data;
    logic [1:0] response;
    int delay;

    // reference run
    fresh_start();
    play_generated();
    step(400);
    reference = seg_words;
    $display("reference run: %0d segments", reference.size());
    if (reference.size() == 0)
      fail("reference run gave no segment");

    // AXI reset alone in mid-traffic, then an access in its first cycle
    fresh_start();
    write_ok(ADDR_SCRATCH, 32'h0BAD_F00D);
    write_ok(ADDR_IRQ_ENABLE, 32'h5);
    slice_write(1, ERR_ENABLE, 32'h7);
    delay = $urandom_range(300, 60);
    fork
      play_generated();
      begin
        step(delay);
        pulse_reset(1'b0, 1'b1);
        axi_abort = 1'b0;
        write_ok(ADDR_SCRATCH, 32'h0000_5A5A);
        read_expect(ADDR_SCRATCH, 32'h0000_5A5A, "SCRATCH after AXI reset");
        read_expect(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after AXI reset");
        slice_expect(1, ERR_ENABLE, 32'h7);
      end
    join
    step(400);
    compare_reference(reference, "AXI reset in mid-traffic");

    // core reset alone in mid-traffic, then an access in its first cycle
    fresh_start();
    write_ok(ADDR_SCRATCH, 32'h0BAD_F00D);
    slice_write(1, ERR_ENABLE, 32'h7);
    write_ok(ADDR_MERGE_CTRL, 32'h0000_0303);
    delay = $urandom_range(300, 60);
    fork
      play_generated();
      begin
        step(delay);
        pulse_reset(1'b1, 1'b0);
        slice_comes_back(0);
        for (int slice = 1; slice < 4; slice++)
          slice_comes_back(slice);
        read_expect(ADDR_SCRATCH, 32'h0BAD_F00D, "SCRATCH after core reset");
        slice_expect(1, ERR_ENABLE, 32'h3);
        read_expect(ADDR_MERGE_CTRL, 32'h0000_0408, "MERGE_CTRL after core reset");
      end
    join
    step(400);

    // a long core reset: slice and core-domain registers answer SLVERR
    rst_n = 1'b0;
    step(20);
    axi_read(slice_address(2, WINDOW), data, response);
    if (response !== SLVERR)
      fail($sformatf("slice register read during core reset answered %b", response));
    axi_write(slice_address(2, WINDOW), 32'h0612, 4'hF, response);
    if (response !== SLVERR)
      fail($sformatf("slice register write during core reset answered %b", response));
    axi_read(ADDR_MERGE_CTRL, data, response);
    if (response !== SLVERR)
      fail($sformatf("MERGE_CTRL read during core reset answered %b", response));
    read_expect(ADDR_SCRATCH, 32'h0BAD_F00D, "SCRATCH during core reset");
    rst_n = 1'b1;
    slice_comes_back(2);

    // both resets together at the minimum length from a random point
    fresh_start();
    write_ok(ADDR_SCRATCH, 32'h0BAD_F00D);
    slice_write(3, CHI2_MAX, 32'h55);
    delay = $urandom_range(300, 60);
    fork
      play_generated();
      begin
        step(delay);
        pulse_reset(1'b1, 1'b1);
        axi_abort = 1'b0;
        for (int slice = 0; slice < 4; slice++)
          slice_comes_back(slice);
        read_expect(ADDR_SCRATCH, 32'h0, "SCRATCH after both resets");
        slice_expect(3, CHI2_MAX, 32'd100);
      end
    join
    step(400);

    // each reset in each cycle of a transfer to a slice register
    for (int kind = 0; kind < 3; kind++)
      for (int offset = 0; offset < 36; offset++)
        reset_during_transfer(kind == 0 || kind == 2, kind == 1 || kind == 2, offset);

    // the same traffic after all of that gives the reference output
    fresh_start();
    play_generated();
    step(400);
    compare_reference(reference, "after the reset sequence");
  endtask

  task automatic reset_during_transfer(bit core, bit axi, int offset);
    logic [1:0] response;
    logic [31:0] data;
    logic [31:0] value;
    value = 32'h40 + 32'(offset);
    fork
      axi_write(slice_address(0, CHI2_MAX), value, 4'hF, response);
      begin
        step(offset);
        pulse_reset(core, axi);
      end
    join
    axi_abort = 1'b0;
    step(2);
    if (core)
      slice_comes_back(0);
    slice_read(0, CHI2_MAX, data);
    if (core && response === SLVERR && data !== 32'd100)
      fail($sformatf("CHI2_MAX %h after a refused write and a core reset at offset %0d", data, offset));
    if (data !== 32'd100 && data !== value)
      fail($sformatf("CHI2_MAX %h after a reset at offset %0d of a write of %h", data, offset, value));
    if (!core && !axi)
      fail("no reset chosen");
    slice_write(0, CHI2_MAX, 32'd100);
    write_ok(ADDR_SCRATCH, value);
    read_expect(ADDR_SCRATCH, value, "SCRATCH after a reset during a transfer");
  endtask

  //--------------------------------------------------------------------------
  // Divider phase and test mode

  // Both resets from a random phase. The divider is cleared while both are low
  // and axi_phase is first high in the cycle that ends with the fourth clk edge
  // after the joint release (two synchroniser edges, then the second edge after
  // them), or the second edge in test mode, where the reset comes from the pins.
  task automatic divider_restart(int length);
    int first_high;
    first_high = 0;
    step($urandom_range(8, 1));
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    queue0.delete();
    queue1.delete();
    for (int i = 0; i < length; i++) begin
      @(posedge clk);
      if (i > 0 && snap_axi_phase !== 1'b0)
        fail($sformatf("axi_phase is %b in cycle %0d of a joint reset", snap_axi_phase, i));
      #(output_delay);
    end
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    for (int edge_index = 1; edge_index <= 8 && first_high == 0; edge_index++) begin
      @(posedge clk);
      if (snap_axi_phase === 1'b1)
        first_high = edge_index;
    end
    #(output_delay);
    if (first_high != (test_mode ? 2 : 4))
      fail($sformatf("axi_phase first high at clk edge %0d after a joint release of length %0d",
                     first_high, length));
  endtask

  // clk edges from the release of rst_n alone to hit0_ready high
  task automatic core_release(output int edges);
    rst_n = 1'b0;
    step(10);
    rst_n = 1'b1;
    edges = 0;
    do begin
      @(posedge clk);
      edges++;
    end while (!snap_hit0_ready && edges < 40);
    #(output_delay);
  endtask

  task automatic timed_scratch_read(input logic [31:0] want, output int cycles);
    longint start;
    start = edge_count;
    read_expect(ADDR_SCRATCH, want, "SCRATCH");
    cycles = int'(edge_count - start);
  endtask

  task automatic run_modes();
    int func_release;
    int capture_release;
    int func_read;
    int capture_read;
    reset_all();

    for (int trial = 0; trial < 4; trial++) begin
      divider_restart(8 + trial);
      step(10);
    end
    wait_slices_ready();
    core_release(func_release);
    write_ok(ADDR_SCRATCH, 32'h3C3C_A5A5);
    timed_scratch_read(32'h3C3C_A5A5, func_read);

    // Capture: axi_clk is clk and every reset follows its pin
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    step(2);
    test_mode = 1'b1;
    step(8);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    step(40);
    for (int trial = 0; trial < 2; trial++) begin
      divider_restart(8 + trial);
      step(10);
    end
    read_expect(ADDR_ID, 32'h4258_4944, "ID in test mode");
    write_ok(ADDR_SCRATCH, 32'h5A5A_C3C3);
    timed_scratch_read(32'h5A5A_C3C3, capture_read);
    axi_rst_n = 1'b0;
    step(8);
    axi_rst_n = 1'b1;
    step(2);
    read_expect(ADDR_SCRATCH, 32'h0, "SCRATCH after an AXI reset in test mode");
    core_release(capture_release);
    $display("func: read %0d cycles, core release %0d; test mode: read %0d cycles, core release %0d",
             func_read, func_release, capture_read, capture_release);

    // axi_clk runs at the clk rate, so an access takes half the clk cycles, and the
    // two synchroniser and three retiming edges of the core reset drop out
    if (2 * capture_read > func_read + 2)
      fail($sformatf("an AXI read took %0d clk cycles in test mode and %0d in func", capture_read, func_read));
    if (capture_release != func_release - 5)
      fail($sformatf("hit0_ready rose %0d edges after rst_n in test mode and %0d in func",
                     capture_release, func_release));

    // back to func
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    step(2);
    test_mode = 1'b0;
    step(8);
    reset_all();
    read_expect(ADDR_ID, 32'h4258_4944, "ID after test mode");
  endtask


  //--------------------------------------------------------------------------
  // Operating envelope: drops and lost tracks in each phase of track spacing

  localparam int PHASE_WORDS = 1 << 12;
  localparam int MAX_PHASES = 32;
  localparam int MAX_TRACKS = 64;
  localparam int DROP_COUNTERS = 5;

  // Rise in the fastest latency from the first to the last quarter of a
  // phase's tracks above which its backlog is taken to grow. The fastest
  // track of a quarter waits for no other candidate in a steady phase, so the
  // two stay within a few cycles, while a slice that falls behind rises by
  // hundreds and would fill its hit buffers over a longer phase.
  localparam int BACKLOG_GROWTH = 32;

  logic [31:0] phase_words [PHASE_WORDS];
  int phase_count = 0;
  int envelope_slice = 0;
  int phase_spacing [MAX_PHASES];
  int phase_tracks [MAX_PHASES];
  int phase_first [MAX_PHASES];
  int phase_read [MAX_PHASES];
  int phase_end [MAX_PHASES];
  logic [11:0] track_window [MAX_PHASES][MAX_TRACKS];
  int track_closing [MAX_PHASES][MAX_TRACKS];
  logic [63:0] track_segment [MAX_PHASES][MAX_TRACKS];
  bit phase_done [MAX_PHASES];
  longint phase_drops [MAX_PHASES][DROP_COUNTERS];
  longint phase_other_full [MAX_PHASES];
  longint phase_candidates [MAX_PHASES];
  int drop_words [DROP_COUNTERS] = '{DROPPED_FULL, DROPPED_OTHER, LATE_HITS, SEEDER_OVERFLOW, BUF_DOUBLE};
  string drop_names [DROP_COUNTERS] = '{"DROPPED_FULL", "DROPPED_OTHER", "LATE_HITS", "SEEDER_OVERFLOW", "BUF_DOUBLE"};

  // No word of a phase file is all ones, so that value marks a word that the
  // file did not fill, also in two-state simulators.
  function automatic bit phase_word_bad(int index);
    return index >= PHASE_WORDS || $isunknown(phase_words[index]) || phase_words[index] == 32'hFFFF_FFFF;
  endfunction

  task automatic load_phases(string name);
    int file;
    int index;
    string phase_file;
    phase_file = {case_folder, "/", name, ".phases"};
    file = $fopen(phase_file, "r");
    if (file == 0) begin
      fail($sformatf("phase file %s is missing", phase_file));
      $fatal(1, "envelope run has no phases");
    end
    $fclose(file);
    foreach (phase_words[i])
      phase_words[i] = 32'hFFFF_FFFF;
    $readmemh(phase_file, phase_words);
    if (phase_word_bad(0) || phase_word_bad(1) || phase_words[0] == 0 || phase_words[0] > MAX_PHASES ||
        phase_words[1] > 3) begin
      fail($sformatf("phase file %s could not be read", phase_file));
      $fatal(1, "envelope run has no phases");
    end
    phase_count = int'(phase_words[0]);
    envelope_slice = int'(phase_words[1]);
    index = 2;
    for (int phase = 0; phase < phase_count; phase++) begin
      for (int i = 0; i < 5; i++)
        if (phase_word_bad(index + i)) begin
          fail($sformatf("phase %0d of %0d missing from %s", phase + 1, phase_count, phase_file));
          $fatal(1, "envelope run has a phase without a record");
        end
      phase_spacing[phase] = int'(phase_words[index]);
      phase_tracks[phase] = int'(phase_words[index + 1]);
      phase_first[phase] = int'(phase_words[index + 2]);
      phase_read[phase] = int'(phase_words[index + 3]);
      phase_end[phase] = int'(phase_words[index + 4]);
      index += 5;
      if (phase_tracks[phase] < 1 || phase_tracks[phase] > MAX_TRACKS ||
          phase_first[phase] >= phase_read[phase] || phase_read[phase] >= phase_end[phase] ||
          phase_end[phase] > stim_groups || (phase > 0 && phase_first[phase] != phase_end[phase - 1])) begin
        fail($sformatf("phase %0d in %s has bad groups", phase + 1, phase_file));
        $fatal(1, "envelope run has a bad phase record");
      end
      for (int track = 0; track < phase_tracks[phase]; track++) begin
        if (phase_word_bad(index) || phase_word_bad(index + 1) || phase_word_bad(index + 2) ||
            phase_word_bad(index + 3)) begin
          fail($sformatf("track %0d of phase %0d missing from %s", track + 1, phase + 1, phase_file));
          $fatal(1, "envelope run has a phase without its tracks");
        end
        track_window[phase][track] = phase_words[index][11:0];
        track_closing[phase][track] = int'(phase_words[index + 1]);
        track_segment[phase][track] = {phase_words[index + 2], phase_words[index + 3]};
        index += 4;
      end
    end
    if (!phase_word_bad(index)) begin
      fail($sformatf("%s holds more than %0d phases", phase_file, phase_count));
      $fatal(1, "envelope run has a bad phase file");
    end
  endtask

  // Drop counters and candidates of the track slice, full-buffer drops of the others
  task automatic read_drop_counters(output longint drops [DROP_COUNTERS], output longint other_full,
                                    output longint candidates);
    logic [31:0] value;
    for (int i = 0; i < DROP_COUNTERS; i++) begin
      slice_read(envelope_slice, drop_words[i], value);
      if ($isunknown(value))
        fail($sformatf("slice %0d %s read as %h", envelope_slice, drop_names[i], value));
      drops[i] = value;
    end
    other_full = 0;
    for (int slice = 0; slice < 4; slice++)
      if (slice != envelope_slice) begin
        slice_read(slice, DROPPED_FULL, value);
        if ($isunknown(value))
          fail($sformatf("slice %0d DROPPED_FULL read as %h", slice, value));
        other_full += value;
      end
    slice_read(envelope_slice, CANDIDATES, value);
    if ($isunknown(value))
      fail($sformatf("slice %0d CANDIDATES read as %h", envelope_slice, value));
    candidates = value;
  endtask

  task automatic run_envelope();
    logic [31:0] window_value;
    longint play_edge;
    int seg_base;
    int edge_base;
    int clean_spacing;
    bit envelope_open;
    longint previous_drops [DROP_COUNTERS];
    longint previous_other;
    longint previous_candidates;
    int matched [MAX_PHASES][MAX_TRACKS];
    int changed [MAX_PHASES][MAX_TRACKS];
    int latency [MAX_PHASES][MAX_TRACKS];
    int extra [MAX_PHASES];
    int spill [MAX_PHASES];

    load_case(case_name);
    load_phases(case_name);
    reset_all();
    apply_case_config();
    slice_read(envelope_slice, WINDOW, window_value);
    $display("envelope: %0d phases in slice %0d, WINDOW %h, MEANTIMER %0d",
             phase_count, envelope_slice, window_value, window_value[12]);
    read_drop_counters(previous_drops, previous_other, previous_candidates);
    foreach (phase_done[i])
      phase_done[i] = 1'b0;

    // The output is compared per phase below, since drops change the order.
    compare_segments = 1'b0;
    seg_base = seg_words.size();
    edge_base = seg_edge.size();
    play_edge = edge_count;
    fork
      play();
      for (int phase = 0; phase < phase_count; phase++) begin
        longint now [DROP_COUNTERS];
        longint other_full;
        longint candidates;
        wait (play_index >= phase_read[phase]);
        read_drop_counters(now, other_full, candidates);
        for (int i = 0; i < DROP_COUNTERS; i++) begin
          phase_drops[phase][i] = now[i] - previous_drops[i];
          previous_drops[i] = now[i];
        end
        phase_other_full[phase] = other_full - previous_other;
        previous_other = other_full;
        phase_candidates[phase] = candidates - previous_candidates;
        previous_candidates = candidates;
        if (play_index >= phase_end[phase])
          fail($sformatf("counter reads of phase %0d ran into the next phase", phase + 1));
        else
          phase_done[phase] = 1'b1;
      end
    join
    wait_hits_taken();
    step(3000);

    // The other slices carry only markers, so any other drop there is one
    // that no phase would show.
    for (int slice = 0; slice < 4; slice++)
      for (int i = 1; i < DROP_COUNTERS && slice != envelope_slice; i++) begin
        logic [31:0] value;
        slice_read(slice, drop_words[i], value);
        if (value !== 0)
          fail($sformatf("slice %0d %s reads %h at the end", slice, drop_names[i], value));
      end

    // Segments belong to the phase whose groups were playing when they left.
    foreach (matched[p, t]) begin
      matched[p][t] = 0;
      changed[p][t] = 0;
      latency[p][t] = -1;
    end
    foreach (extra[p]) begin
      extra[p] = 0;
      spill[p] = 0;
    end
    for (int i = seg_base; i < seg_words.size(); i++) begin
      longint group;
      int phase;
      bit found;
      group = seg_edge[edge_base + i - seg_base] - play_edge - 1;
      phase = 0;
      while (phase + 1 < phase_count && group >= phase_end[phase])
        phase++;
      found = 1'b0;
      for (int track = 0; track < phase_tracks[phase] && !found; track++)
        if (seg_words[i][11:0] == track_window[phase][track]) begin
          found = 1'b1;
          latency[phase][track] = int'(group) - track_closing[phase][track];
          if (seg_words[i] === track_segment[phase][track])
            matched[phase][track]++;
          else
            changed[phase][track]++;
        end

      // a window of the previous phase, whose backlog outlasted the gap
      for (int track = 0; phase > 0 && track < phase_tracks[phase - 1] && !found; track++)
        if (seg_words[i][11:0] == track_window[phase - 1][track]) begin
          found = 1'b1;
          spill[phase]++;
          latency[phase - 1][track] = int'(group) - track_closing[phase - 1][track];
          if (seg_words[i] === track_segment[phase - 1][track])
            matched[phase - 1][track]++;
          else
            changed[phase - 1][track]++;
        end

      if (!found)
        extra[phase]++;
    end

    clean_spacing = 0;
    envelope_open = 1'b1;
    for (int phase = 0; phase < phase_count; phase++) begin
      int exact;
      int lost;
      int altered;
      int slowest;
      int early_sum;
      int late_sum;
      int early_fastest;
      int late_fastest;
      int quarter;
      longint dropped;
      bit growing;
      bit clean;
      string verdict;
      if (!phase_done[phase]) begin
        fail($sformatf("phase %0d (spacing %0d) has no result", phase + 1, phase_spacing[phase]));
        continue;
      end
      exact = 0;
      lost = 0;
      altered = 0;
      slowest = 0;
      for (int track = 0; track < phase_tracks[phase]; track++) begin
        if (matched[phase][track] == 1) begin
          exact++;
        end else begin
          lost++;
          if (changed[phase][track] != 0)
            altered++;
        end
        if (latency[phase][track] > slowest)
          slowest = latency[phase][track];
      end

      // latency of the first and last quarter of the tracks, which tells a
      // backlog that grows through the phase from a steady one
      quarter = (phase_tracks[phase] + 3) / 4;
      early_sum = 0;
      late_sum = 0;
      early_fastest = -1;
      late_fastest = -1;
      for (int track = 0; track < quarter; track++) begin
        early_sum += latency[phase][track];
        late_sum += latency[phase][phase_tracks[phase] - 1 - track];
        if (latency[phase][track] >= 0 && (early_fastest < 0 || latency[phase][track] < early_fastest))
          early_fastest = latency[phase][track];
        if (latency[phase][phase_tracks[phase] - 1 - track] >= 0 &&
            (late_fastest < 0 || latency[phase][phase_tracks[phase] - 1 - track] < late_fastest))
          late_fastest = latency[phase][phase_tracks[phase] - 1 - track];
      end
      dropped = phase_other_full[phase];
      for (int i = 0; i < DROP_COUNTERS; i++)
        dropped += phase_drops[phase][i];
      growing = late_fastest - early_fastest > BACKLOG_GROWTH;
      clean = dropped == 0 && lost == 0 && extra[phase] == 0 && spill[phase] == 0 && !growing;
      verdict = "not clean";
      if (clean)
        verdict = "clean";
      else if (growing && dropped == 0 && lost == 0)
        verdict = "backlog grows";
      $display("PHASE spacing %0d: tracks %0d, out %0d, lost %0d (changed %0d), extra %0d, spill %0d, DROPPED_FULL %0d, DROPPED_OTHER %0d, LATE_HITS %0d, SEEDER_OVERFLOW %0d, BUF_DOUBLE %0d, other slices DROPPED_FULL %0d, candidates %0d, latency first quarter fastest %0d mean %0d, last quarter fastest %0d mean %0d, max %0d, %s",
               phase_spacing[phase], phase_tracks[phase], exact, lost, altered, extra[phase], spill[phase],
               phase_drops[phase][0], phase_drops[phase][1], phase_drops[phase][2], phase_drops[phase][3],
               phase_drops[phase][4], phase_other_full[phase], phase_candidates[phase], early_fastest,
               early_sum / quarter, late_fastest, late_sum / quarter, slowest, verdict);
      if (clean && envelope_open)
        clean_spacing = phase_spacing[phase];
      else
        envelope_open = 1'b0;
    end

    if (error_count != 0)
      $fatal(1, "envelope run failed with %0d errors", error_count);
    if (clean_spacing == 0)
      $display("ENVELOPE MEANTIMER %0d: no clean spacing down from %0d crossings", window_value[12], phase_spacing[0]);
    else
      $display("ENVELOPE MEANTIMER %0d: shortest clean spacing %0d crossings", window_value[12], clean_spacing);
  endtask
  //--------------------------------------------------------------------------

  initial begin
    step(2);
    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "backpressure": run_backpressure();
      "overlap": run_overlap();
      "wrap": run_wrap();
      "drops": run_drops();
      "registers": run_registers();
      "ecc": run_ecc();
      "table_access": run_table_access();
      "resets": run_resets();
      "fitstress": run_fitstress();
      "modes": run_modes();
      "envelope": run_envelope();
      default: fail($sformatf("no run named %s", test_name));
    endcase
    step(20);
    finish_run();
  end

endmodule
