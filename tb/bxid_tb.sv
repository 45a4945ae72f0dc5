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
  // Bit 16 of a group's first word holds the group back, with the crossing
  // number standing, until every hit played before it has been taken.

  logic [31:0] stim [STIM_WORDS];
  int stim_base = 0;
  int stim_groups = 0;
  int play_index = 0;
  bit playing = 1'b0;
  logic [31:0] queue0 [$];
  logic [31:0] queue1 [$];
  int hits_taken = 0;
  longint last_hit_edge = -1;
  longint hit_edges [$];
  longint queue0_edge [$];
  longint queue1_edge [$];
  longint queue0_shown [$];
  longint queue1_shown [$];
  int delayed_hits = 0;
  int delayed_groups [$];
  int delayed_shown [$];
  longint play_first_edge = 0;
  longint bus_first_edge [ORBIT];
  localparam int GATE_BIT = 16;
  int gate_waits [$];
  int gate_cycles = 0;

  initial begin : player
    int base;
    forever begin
      @(posedge clk);
      if (hit0_valid && snap_hit0_ready) begin
        void'(queue0.pop_front());
        if (queue0_edge[0] != edge_count) begin
          delayed_hits++;
          delayed_groups.push_back(int'(queue0_edge[0] - play_first_edge));
          delayed_shown.push_back(int'(queue0_shown[0] - play_first_edge));
        end
        void'(queue0_edge.pop_front());
        void'(queue0_shown.pop_front());
        if (queue0_shown.size() != 0 && queue0_shown[0] < edge_count)
          queue0_shown[0] = edge_count;
        hits_taken++;
        last_hit_edge = edge_count;
        hit_edges.push_back(edge_count);
      end
      if (hit1_valid && snap_hit1_ready) begin
        void'(queue1.pop_front());
        if (queue1_edge[0] != edge_count) begin
          delayed_hits++;
          delayed_groups.push_back(int'(queue1_edge[0] - play_first_edge));
          delayed_shown.push_back(int'(queue1_shown[0] - play_first_edge));
        end
        void'(queue1_edge.pop_front());
        void'(queue1_shown.pop_front());
        if (queue1_shown.size() != 0 && queue1_shown[0] < edge_count)
          queue1_shown[0] = edge_count;
        hits_taken++;
        last_hit_edge = edge_count;
        hit_edges.push_back(edge_count);
      end
      #(output_delay);
      if (playing && play_index < stim_groups) begin
        base = stim_base + 5 * play_index;
        if (stim[base][GATE_BIT] && (queue0.size() != 0 || queue1.size() != 0)) begin
          gate_cycles++;
        end else begin
          if (stim[base][GATE_BIT]) begin
            gate_waits.push_back(gate_cycles);
            gate_cycles = 0;
          end
          if (play_index == 0)
            play_first_edge = edge_count;
          crossing_number = stim[base][11:0];
          if (stim[base][11:0] < ORBIT && bus_first_edge[stim[base][11:0]] < 0)
            bus_first_edge[stim[base][11:0]] = edge_count;
          if (stim[base + 1][0]) begin
            queue0.push_back(stim[base + 2]);
            queue0_edge.push_back(edge_count);
            queue0_shown.push_back(edge_count);
          end
          if (stim[base + 3][0]) begin
            queue1.push_back(stim[base + 4]);
            queue1_edge.push_back(edge_count);
            queue1_shown.push_back(edge_count);
          end
          play_index++;
        end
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
    queue0_edge.delete();
    queue0_shown.delete();
    queue1.delete();
    queue1_edge.delete();
    queue1_shown.delete();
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

  // The workload's load phase, whose activity counts for power: one slice at
  // a time gets a six-layer track every 9 crossings, with the bus stepping
  // every three cycles and every fourth track spoilt on layer 6. The
  // mean-timer test is off, so every window with six layers of hits is fitted
  // and candidates keep waiting. The counters are read twice inside that
  // backlog. Its candidates need about 0.4 refits each, so the bound on the
  // fit interval is checked in the throughput run instead.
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
    $display("FIGURE workload_fit_interval_cycles %0.2f", worst);
  endtask

  task automatic run_workload();
    if (!$test$plusargs("throughput_only")) begin
      load_case(case_name);
      run_case();
    end
    measure_throughput();
  endtask

  // One track in each slice, each window closing long after the previous
  // segment left. A segment's latency counts from the later of the cycle that
  // first showed its closing crossing number and its last hit's handshake.
  localparam int LATENCY_BOUND = 88;

  task automatic run_latency();
    int window;
    int slice;
    int latency;
    int worst;
    int slice_latency [4] = '{-1, -1, -1, -1};
    longint close_edge;
    longint start_edge;
    load_case(case_name);
    hit_edges.delete();
    run_case();
    if (seg_edge.size() != 4) begin
      fail($sformatf("latency case gave %0d segments, expected one for each slice", seg_edge.size()));
      return;
    end
    worst = 0;
    foreach (seg_edge[i]) begin
      window = int'(seg_words[i][11:0]);
      slice = int'(seg_words[i][34:19]) / 12288;
      close_edge = bus_first_edge[(window + window_length) % ORBIT];
      start_edge = close_edge;
      foreach (hit_edges[j])
        if (hit_edges[j] > start_edge && hit_edges[j] < seg_edge[i])
          start_edge = hit_edges[j];
      if (close_edge < 0 || slice > 3) begin
        fail($sformatf("segment %s has no closing crossing number or no slice", segment_text(seg_words[i])));
        continue;
      end
      latency = int'(seg_edge[i] - start_edge);
      slice_latency[slice] = latency;
      $display("latency slice %0d: crossing %0d first shown in cycle %0d, last hit in cycle %0d, segment in cycle %0d, %0d cycles",
               slice, (window + window_length) % ORBIT, close_edge, start_edge, seg_edge[i], latency);
      if (latency > worst)
        worst = latency;
    end
    foreach (slice_latency[i])
      if (slice_latency[i] < 0)
        fail($sformatf("latency case gave no segment in slice %0d", i));
    $display("FIGURE latency_cycles %0d", worst);
    if (worst > LATENCY_BOUND)
      fail($sformatf("latency %0d cycles in the worst slice, bound %0d", worst, LATENCY_BOUND));
  endtask

  // Hits on one superlayer, one a cycle, alternate between a boundary wire of
  // the slice below the target and one of the slice above it, so both links
  // copy into the target's path together. The stream may be held by ready,
  // but every copy must be written.
  task automatic overlap_load(int superlayer, int target, int hits);
    int wires [2];
    logic [31:0] overlap;
    logic [31:0] dropped;
    logic [31:0] late;
    logic [31:0] status;
    wires[0] = 24 * target - 2 + (hits / 16) % 2;
    wires[1] = 24 * target + 24 + (hits / 16) % 2;
    current_bus = int'(crossing_number);
    for (int slice = 0; slice < 4; slice++) begin
      clear_counters(slice);
      slice_write(slice, ERR_STATUS, 32'h3F);
    end
    gen_begin();
    gen_advance(40);
    for (int i = 0; i < hits; i++)
      gen_hit(superlayer, i, hit_word(i % 4, wires[i % 2], (32 * (current_bus + 10) + i % 32) % (32 * ORBIT)));
    play_generated();
    step(50);
    slice_read(target, HITS_OVERLAP, overlap);
    slice_read(target, DROPPED_OTHER, dropped);
    slice_read(target, LATE_HITS, late);
    slice_read(target, ERR_STATUS, status);
    $display("overlap load in superlayer %0d on wires %0d and %0d: %0d of %0d copies written in slice %0d, %0d dropped, %0d late",
             superlayer, wires[0], wires[1], overlap, hits, target, dropped, late);
    if (overlap != hits || dropped != 0 || late != 0 || status[4] !== 1'b0)
      fail($sformatf("overlap load in superlayer %0d into slice %0d: %0d of %0d copies written, %0d dropped, %0d late, ERR_STATUS %h",
                     superlayer, target, overlap, hits, dropped, late, status));
    slice_expect(target - 1, HITS_DIRECT, 32'((hits + 1) / 2));
    slice_expect(target + 1, HITS_DIRECT, 32'(hits / 2));
  endtask

  // Bursts of hits on the two boundary wires of one slice at the very end of a
  // window: in superlayer 0 eight hits of crossing k, one a cycle from 7 cycles
  // before the first cycle that shows k + 17 to that cycle, and in superlayer 1
  // four in the last 4 of those cycles. The copies must reach the neighbour in
  // time. The bus takes 3 or 4 cycles a crossing at random and the bursts come
  // 5 to 8 crossings apart, so that each burst meets the table slots and the
  // markers in another phase. A hit presented in time must never be late, even
  // when ready holds it. One that waits in the testbench behind a held hit and
  // reaches the pins after its closing cycle may be, but most bursts must be
  // taken as presented.
  localparam int MAX_BURSTS = 64;

  int burst_closing [MAX_BURSTS];

  task automatic boundary_bursts(int wire_number, int receiver, int bursts);
    int sender;
    int window;
    int held;
    int excused;
    logic [31:0] direct;
    logic [31:0] overlap;
    logic [31:0] late;
    logic [31:0] sender_late;
    logic [31:0] dropped;
    sender = wire_number / 24;
    current_bus = int'(crossing_number);
    for (int slice = 0; slice < 4; slice++) begin
      clear_counters(slice);
      slice_write(slice, ERR_STATUS, 32'h3F);
    end
    gen_begin();
    gen_hold(4);
    for (int burst = 0; burst < bursts; burst++) begin
      gen_advance(int'($urandom_range(7, 4)), int'($urandom_range(4, 3)));
      window = (current_bus + 1 - window_length + ORBIT) % ORBIT;
      gen_group((current_bus + 1) % ORBIT);
      burst_closing[burst] = gen_groups - 1;
      for (int i = 0; i < 8; i++)
        gen_hit(0, burst_closing[burst] - 7 + i, hit_word(i % 4, wire_number + i / 4, 32 * window + 3 * i + burst % 8));
      for (int i = 0; i < 4; i++)
        gen_hit(1, burst_closing[burst] - 3 + i, hit_word(i, wire_number + i % 2, 32 * window + 5 * i + burst % 8));
    end
    gen_advance(30);
    delayed_groups.delete();
    delayed_shown.delete();
    play_generated();
    step(50);

    // Bursts with a hit that was not taken in its cycle, and the hits that
    // reached the pins only after their closing cycle, behind a held one. Only
    // those may be late.
    held = 0;
    excused = 0;
    for (int burst = 0; burst < bursts; burst++) begin
      bit held_burst;
      held_burst = 1'b0;
      foreach (delayed_groups[i])
        if (delayed_groups[i] >= burst_closing[burst] - 7 && delayed_groups[i] <= burst_closing[burst]) begin
          held_burst = 1'b1;
          if (delayed_shown[i] > burst_closing[burst])
            excused++;
        end
      if (held_burst)
        held++;
    end

    slice_read(sender, HITS_DIRECT, direct);
    slice_read(sender, LATE_HITS, sender_late);
    slice_read(receiver, HITS_OVERLAP, overlap);
    slice_read(receiver, LATE_HITS, late);
    slice_read(receiver, DROPPED_OTHER, dropped);
    $display("boundary bursts on wires %0d and %0d into slice %0d: %0d bursts, %0d held by ready with %0d hits presented after the closing cycle, %0d direct hits, %0d copies written, %0d late, %0d dropped",
             wire_number, wire_number + 1, receiver, bursts, held, excused, direct, overlap, late, dropped);
    if (2 * held > bursts)
      fail($sformatf("boundary bursts on wire %0d: %0d of %0d bursts held by ready", wire_number, held, bursts));
    if (direct + sender_late != 12 * bursts || dropped != 0 || overlap + late != 12 * bursts ||
        late > excused || sender_late > excused)
      fail($sformatf("boundary bursts on wires %0d and %0d into slice %0d: %0d direct and %0d late in slice %0d, %0d copies, %0d late and %0d dropped, %0d of %0d bursts held",
                     wire_number, wire_number + 1, receiver, direct, sender_late, sender, overlap, late, dropped,
                     held, bursts));
  endtask

  task automatic run_overlap();
    load_case(case_name);
    run_case();
    for (int slice = 0; slice < 4; slice++)
      slice_expect(slice, LATE_HITS, 32'd0);
    best_two();
    for (int boundary = 1; boundary < 4; boundary++) begin
      boundary_bursts(24 * boundary - 2, boundary, 40);
      boundary_bursts(24 * boundary, boundary - 1, 40);
    end
    for (int superlayer = 0; superlayer < 2; superlayer++)
      for (int target = 1; target < 3; target++)
        for (int hits = 48; hits <= 80; hits += 16)
          overlap_load(superlayer, target, hits);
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
  // and copies each to the neighbour, whose path for that superlayer loses
  // every fourth cycle to its table slot. The stream may be held by ready,
  // but every copy must be written.
  //
  // The bus steps every three cycles until well after the source has taken
  // the last hit (about 170 cycles), so window tokens take issue cycles as
  // well. Every hit carries the crossing the bus ends on, so none is late.
  task automatic overlap_with_slots(int superlayer, int source, int target, int wire_number);
    int hits;
    int crossings;
    int hit_crossing;
    logic [31:0] direct;
    logic [31:0] overlap;
    logic [31:0] dropped;
    logic [31:0] status;
    hits = 120;
    crossings = 64;
    current_bus = int'(crossing_number);
    hit_crossing = current_bus + crossings;
    slice_write(target, SLOT, 32'h0000_0004);
    slice_write(source, ERR_STATUS, 32'h3F);
    slice_write(target, ERR_STATUS, 32'h3F);
    clear_counters(source);
    clear_counters(target);
    write_ok(table_address(source, 4 * superlayer, wire_number - 24 * source + 2), 32'h0);
    write_ok(table_address(target, 4 * superlayer, wire_number - 24 * target + 2), 32'h0);
    gen_begin();
    gen_advance(crossings);
    for (int i = 0; i < hits; i++)
      gen_hit(superlayer, i, hit_word(0, wire_number, (32 * hit_crossing + i % 32) % (32 * ORBIT)));
    play_generated();
    step(50);
    slice_read(source, HITS_DIRECT, direct);
    slice_read(target, HITS_OVERLAP, overlap);
    slice_read(target, DROPPED_OTHER, dropped);
    slice_read(target, ERR_STATUS, status);
    $display("overlap with a slot every 4 cycles in superlayer %0d on wire %0d: %0d direct hits in slice %0d, %0d written and %0d dropped in slice %0d",
             superlayer, wire_number, direct, source, overlap, dropped, target);
    if (direct != hits || overlap != hits || dropped != 0 || status[4] !== 1'b0)
      fail($sformatf("overlap with a slot every 4 cycles in superlayer %0d on wire %0d: %0d direct, %0d overlap, %0d dropped, ERR_STATUS %h",
                     superlayer, wire_number, direct, overlap, dropped, status));
    slice_expect(target, LATE_HITS, 32'h0);
    slice_write(target, ERR_STATUS, 32'h3F);
    slice_expect(target, ERR_STATUS, 32'h0);
    slice_write(target, SLOT, 32'h0000_0110);
  endtask

  // A forward bus step of more than 64 crossings restarts every window control
  // and seeder as after reset. The first marker after it is evaluated alone, so
  // WINDOWS counts only the crossings that the bus advanced after the step.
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
      slice_expect(slice, WINDOWS, 32'(crossings));
  endtask

  // One hit of an eight-layer vertical track 256 x-units right of wire 24s+12,
  // so that every drift is 256 counts
  function automatic void gen_full_track_hit(int slice, int window, int layer, int group, int tau);
    gen_hit(layer / 4, group, hit_word(layer % 4, 24 * slice + 12, (32 * window + tau + 256) % (32 * ORBIT)));
  endfunction

  // The bus steps ahead by up to 64 crossings, which closes every window it
  // passes, then advances normally, and window k closes three crossings (10
  // cycles) after the step. Seven hits of a track of window k come before the
  // step and the eighth in the first cycle of k + 17. With MIN_LAYERS at 8 the
  // window forms its candidate only if the eighth hit is in it. The step of one
  // crossing is the normal advance and gives the reference segment.
  int step_sizes [10] = '{1, 2, 8, 12, 16, 24, 32, 40, 48, 64};

  task automatic crossing_step(int slice);
    int bus;
    int window;
    int step_group;
    int first;
    int found;
    logic [31:0] late;
    logic [51:0] reference;
    current_bus = int'(crossing_number);
    slice_write(slice, WINDOW, 32'h0000_1811);
    write_ok(table_address(slice, 3, 14), 32'h0);
    write_ok(table_address(slice, 7, 14), 32'h0);
    write_track_offsets(slice);
    reference = '0;
    foreach (step_sizes[i]) begin
      clear_counters(slice);
      first = seg_words.size();
      bus = current_bus;
      window = (bus + step_sizes[i] + 3 - window_length + ORBIT) % ORBIT;
      gen_begin();
      gen_hold(10);
      for (int layer = 0; layer < 7; layer++)
        gen_full_track_hit(slice, window, layer, 1, 5);
      step_group = gen_groups;
      gen_group((bus + step_sizes[i]) % ORBIT);
      gen_hold(2);
      gen_advance(1, 3);
      gen_advance(1, 4);
      gen_group((current_bus + 1) % ORBIT);
      gen_full_track_hit(slice, window, 7, step_group + 10, 5);
      gen_hold(3);
      gen_advance(30);
      play_generated();
      step(100);
      if (hit_edges.size() == 0 || hit_edges[$] != bus_first_edge[(window + window_length) % ORBIT])
        fail($sformatf("step of %0d crossings: the eighth hit was not taken in the first cycle of crossing %0d",
                       step_sizes[i], (window + window_length) % ORBIT));
      found = 0;
      for (int j = first; j < seg_words.size(); j++)
        if (seg_words[j][11:0] == 12'(window)) begin
          found++;
          if (i == 0)
            reference = seg_words[j][63:12];
          if (seg_words[j][55:52] != 4'd8 || seg_words[j][63:12] !== reference)
            fail($sformatf("step of %0d crossings in slice %0d: %s", step_sizes[i], slice,
                           segment_text(seg_words[j])));
        end
      slice_read(slice, LATE_HITS, late);
      $display("step of %0d crossings in slice %0d: %0d segments of window %0d, %0d late hits",
               step_sizes[i], slice, found, window, late);
      if (found != 1 || late != 0)
        fail($sformatf("step of %0d crossings in slice %0d: %0d segments of window %0d, %0d late hits",
                       step_sizes[i], slice, found, window, late));
    end
    slice_write(slice, WINDOW, 32'h0000_1611);
  endtask

  // Restarts behind long ingest queues, from the model's cases. Each case
  // steps the bus a few cycles after a load of late hits for one slice, and
  // its gate holds the step back until the last of them has been taken. A
  // gate that found the streams idle means the restart met a short queue, so
  // the case did not test what it is for.
  localparam int RESTART_LOAD_CASES = 3;

  task automatic restart_load();
    string name;
    for (int number = 1; number <= RESTART_LOAD_CASES; number++) begin
      name = $sformatf("restart_load_%0d", number);
      load_case(name);
      gate_waits.delete();
      run_case(1'b1, number == RESTART_LOAD_CASES);
      if (gate_waits.size() != 1) begin
        fail($sformatf("case %s passed %0d gates, expected 1", name, gate_waits.size()));
      end else begin
        $display("case %s: the step waited %0d cycles at its gate for the late hits", name, gate_waits[0]);
        if (gate_waits[0] == 0)
          fail($sformatf("case %s: every late hit was taken before the gate", name));
      end
    end
  endtask

  task automatic run_wrap();
    load_case(case_name);
    run_case(1'b1, 1'b0);
    load_case("restart");
    run_case();
    bus_restart(100, 20);
    for (int slice = 0; slice < 4; slice++)
      crossing_step(slice);
    restart_load();
  endtask

  // The output is held until every seeder has stopped behind its full segment
  // queue, and then superlayer 1 of slice 0 alone takes more hits than its hit
  // buffer holds, with the bus standing. The markers of the windows that close
  // next wait at the full buffer's write port and reach it late, in hit buffer 1
  // only, so the seeder meets a pair of unequal markers and must stop at the
  // earlier one, window by window. A track in slice 0 after the release needs
  // the hits of both superlayers behind those markers.
  //
  // How many hits are written depends on how deep the stall reached, so the run
  // checks the sum of written and dropped hits. A marker is never dropped, so
  // it is in neither count. Every written hit sits in layer 7 and stays there
  // until its window is evaluated, so all but four of them overflow the
  // seeder's layer registers. The segment of a track from
  // gen_track, bits 63:12, is the reference model's word for slice 0, and each
  // slice up adds 12288 to the position.
  localparam logic [51:0] TRACK_SEGMENT = 52'h7_7600_000C_3F84;
  localparam logic [51:0] TRACK_SEGMENT_STEP = 52'h18_0000;

  task automatic full_hit_buffer();
    int hits;
    int closings;
    int crossings;
    int window;
    int windows [3];
    logic [31:0] direct;
    logic [31:0] dropped;
    logic [31:0] overflow;
    logic [63:0] want;
    hits = 300;
    closings = 10;

    // The overlap runs leave hits of the last crossing in layers 0 and 4 of
    // slices 0 and 1. Their windows are closed first, so that the counts below
    // start from empty hit registers.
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
    gen_advance(closings);
    gen_hold(20);
    play();
    step(20);
    crossings += closings;
    if (seg_words.size() != 0)
      fail("a segment moved while seg_ready was low");
    slice_read(0, HITS_DIRECT, direct);
    slice_read(0, DROPPED_FULL, dropped);
    $display("full hit buffer: %0d hits written and %0d dropped in slice 0", direct, dropped);
    if (direct + dropped != 32'(18 + hits) || dropped == 0)
      fail($sformatf("full hit buffer: %0d written and %0d dropped, expected %0d in all with some dropped",
                     direct, dropped, 18 + hits));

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
    if (direct + dropped != 32'(24 + hits) || overflow != direct - 32'(24 + 4))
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

  // A lone hit in the last cycle of crossing k is issued from an otherwise
  // empty ingest queue in the cycle that brings the marker of k + 1, so the
  // marker cannot join it and takes an entry of its own. A hit of the window
  // that marker closes follows in the second cycle of k + 1 and must be late.
  // Each turn takes the next slice with both superlayers, every three
  // crossings, so that the turns meet the table slots in several phases.
  task automatic late_behind_leaving_hit(int turns);
    int slice;
    int length [4];
    int closed;
    logic [31:0] data;
    logic [31:0] direct;
    logic [31:0] late;
    for (slice = 0; slice < 4; slice++) begin
      slice_read(slice, WINDOW, data);
      length[slice] = int'(data[4:0]);
      write_track_offsets(slice);
      clear_counters(slice);
    end
    current_bus = int'(crossing_number);
    gen_begin();
    gen_advance(30);
    for (int turn = 0; turn < turns; turn++) begin
      slice = turn % 4;
      for (int stream = 0; stream < 2; stream++)
        gen_hit(stream, gen_groups - 1, hit_word(0, 24 * slice + 12, 32 * current_bus + 5));
      gen_advance(1);
      closed = (current_bus - length[slice] + ORBIT) % ORBIT;
      for (int stream = 0; stream < 2; stream++)
        gen_hit(stream, gen_groups - 2, hit_word(1, 24 * slice + 12, 32 * closed + 9));
      gen_advance(2);
    end
    gen_advance(30);
    play_generated();
    step(50);
    for (slice = 0; slice < 4; slice++) begin
      slice_read(slice, HITS_DIRECT, direct);
      slice_read(slice, LATE_HITS, late);
      $display("hits behind a leaving hit in slice %0d: %0d written, %0d late", slice, direct, late);
      if (direct != 32'(turns / 2) || late != 32'(turns / 2))
        fail($sformatf("hits behind a leaving hit in slice %0d: %0d written and %0d late, expected %0d of each",
                       slice, direct, late, turns / 2));
    end
  endtask

  // Every slice evaluates and marks the same windows, so the merge pairs
  // them. A count of -1 leaves the number itself unchecked.
  task automatic expect_equal_windows(string what, int count = -1);
    logic [31:0] windows [4];
    for (int slice = 0; slice < 4; slice++)
      slice_read(slice, WINDOWS, windows[slice]);
    if (windows[1] != windows[0] || windows[2] != windows[0] || windows[3] != windows[0] ||
        (count >= 0 && windows[0] != 32'(count)))
      fail($sformatf("%s: WINDOWS %0d, %0d, %0d and %0d in slices 0 to 3%s", what, windows[0], windows[1],
                     windows[2], windows[3], count >= 0 ? $sformatf(", expected %0d", count) : ""));
  endtask

  localparam int FULL_ROUNDS = 8;
  localparam int FLOOD_HITS = 320;

  int full_flooded [FULL_ROUNDS] = '{2, 0, 3, 1, 0, 2, 1, 3};
  int full_jump [FULL_ROUNDS] = '{300, -250, 1500, -120, 232, -150, 700, -400};
  int full_crossings [FULL_ROUNDS] = '{12, 20, 8, 30, 18, 30, 18, 40};
  int full_restarts [FULL_ROUNDS] = '{1, 1, 1, 1, 2, 2, 3, 3};

  // The output is held until every seeder stops behind its full segment
  // queue. Then one slice takes more hits than its hit buffers hold on both
  // streams, in layers 3 and 7 only, which never form a candidate, and the
  // crossing number steps by more than 64 and goes on while those buffers
  // are still full. Once the output runs again and the buffers have drained,
  // tracks follow in the flooded slice, on both of its boundaries and in
  // another slice, one every 20 crossings, and each must give one segment.
  // A boundary track is fitted by both slices, so a slice that lost windows
  // at the restart shows it as a second segment.
  //
  // In the later rounds the crossing number restarts two or three times
  // before the buffers drain, and hits for the flooded slice keep coming
  // meanwhile, one a cycle on each stream. After the first restart a full
  // buffer already holds three markers, so every further restart meets that
  // limit. Each step waits at a gate until the feed's hits have been taken,
  // because a hit taken with the step or waiting across it would meet the
  // other sequence's windows and could be late.
  task automatic restart_full_round(int round, int flooded, int jump, int crossings, int restarts);
    int errors;
    int closings;
    int feed_hits;
    int timer;
    int advances;
    int first;
    int direct_hits;
    int wires [4];
    int windows [4];
    int stalled [3];
    int found;
    string what;
    logic [31:0] dropped [2];
    logic [31:0] direct;
    logic [31:0] dropped_full;
    logic [31:0] value;
    errors = error_count;
    current_bus = int'(crossing_number);
    for (int slice = 0; slice < 4; slice++) begin
      clear_counters(slice);
      slice_write(slice, ERR_STATUS, 32'h3F);
    end
    first = seg_words.size();

    // stall every seeder behind three windows of tracks
    hold_output = 1'b1;
    gen_begin();
    gen_hold(2);
    for (int i = 0; i < 3; i++) begin
      stalled[i] = (current_bus - 8 + ORBIT) % ORBIT;
      for (int slice = 0; slice < 4; slice++)
        gen_track(slice, stalled[i], gen_groups, 5, 0);
      gen_advance(9);
    end
    gen_advance(40);
    play_generated();
    closings = 3 * 9 + 40;

    // fill both hit buffers of the flooded slice, one stream at a time
    for (int stream = 0; stream < 2; stream++) begin
      gen_begin();
      gen_hold(4);
      for (int i = 0; i < FLOOD_HITS; i++)
        gen_hit(stream, 4 + i, hit_word(3, 24 * flooded + 10, 32 * current_bus + i % 32));
      gen_hold(20);
      play_generated();
      slice_read(flooded, DROPPED_FULL, dropped[stream]);
      if (dropped[stream] <= (stream == 0 ? 32'd0 : dropped[0]))
        fail($sformatf("restart at full buffers, round %0d: hit buffer %0d of slice %0d did not fill", round, stream,
                       flooded));
    end

    // restart while they are full, then release the output
    feed_hits = 0;
    if (restarts == 1) begin
      gen_begin();
      gen_group((current_bus + jump + ORBIT) % ORBIT);
      closings += crossings;
      gen_hold(2);
      gen_advance(crossings);
      play_generated();
    end else begin
      // Both streams are offered a hit of the current crossing whenever they
      // are idle, and each waits at the pins until it is taken.
      timer = 0;
      advances = 0;
      for (int restart = 0; restart < restarts; restart++) begin
        live_cycle();
        current_bus = (current_bus + jump + ORBIT) % ORBIT;
        crossing_number = 12'(current_bus);
        closings += crossings;
        advances = 0;
        while (advances < crossings) begin
          live_cycle();
          timer++;
          if (timer == (advances % 3 == 2 ? 4 : 3)) begin
            current_bus = (current_bus + 1) % ORBIT;
            advances++;
            timer = 0;
          end
          crossing_number = 12'(current_bus);
          for (int stream = 0; stream < 2; stream++)
            if (stream_idle(stream)) begin
              offer_hit(stream, hit_word(0, 24 * flooded + 10 + stream, 32 * current_bus + feed_hits % 32));
              feed_hits++;
            end
        end
      end
    end
    step(20);
    hold_output = 1'b0;
    close_windows();
    closings += 30;
    step(1000);

    // tracks after the drain
    wires = '{24 * flooded + 12, 24 * flooded, 24 * flooded + 24, 24 * ((flooded + 2) % 4) + 12};
    gen_begin();
    gen_hold(2);
    for (int i = 0; i < 4; i++) begin
      windows[i] = -1;
      if (wires[i] == 0 || wires[i] == 96)
        continue;
      windows[i] = (current_bus - 8 + ORBIT) % ORBIT;
      gen_track_at(wires[i], windows[i], gen_groups, 5, 0);
      gen_advance(20);
      closings += 20;
    end
    play_generated();
    close_windows();
    closings += 30;

    // Counters: each restart's own window is not evaluated, so WINDOWS counts
    // the crossings advanced in every sequence. No hit is late or dropped
    // otherwise, and in the flooded slice every hit is either written or
    // dropped at the full buffer.
    what = $sformatf("restart at full buffers, round %0d", round);
    expect_equal_windows(what, closings);
    direct_hits = 2 * FLOOD_HITS + feed_hits + 6 * 3 + 6 * 2 - 6 * (windows[1] < 0);
    slice_read(flooded, HITS_DIRECT, direct);
    slice_read(flooded, DROPPED_FULL, dropped_full);
    if (direct + dropped_full != 32'(direct_hits))
      fail($sformatf("%s: %0d written and %0d dropped in slice %0d, %0d hits sent", what, direct, dropped_full,
                     flooded, direct_hits));
    slice_read(flooded, ERR_STATUS, value);
    if (value[3] !== 1'b1)
      fail($sformatf("%s: ERR_STATUS %h in slice %0d", what, value, flooded));
    for (int slice = 0; slice < 4; slice++) begin
      slice_expect(slice, LATE_HITS, 32'd0);
      slice_expect(slice, DROPPED_OTHER, 32'd0);
      if (slice != flooded)
        slice_expect(slice, DROPPED_FULL, 32'd0);
    end

    // segments: the stalled windows' best two, then one for each later track
    for (int i = 0; i < 3; i++) begin
      found = 0;
      for (int j = first; j < seg_words.size(); j++)
        if (seg_words[j][11:0] == 12'(stalled[i]))
          found++;
      if (found != 2)
        fail($sformatf("%s: %0d segments of stalled window %0d, expected 2", what, found, stalled[i]));
    end
    for (int i = 0; i < 4; i++) begin
      if (windows[i] < 0)
        continue;
      found = 0;
      for (int j = first; j < seg_words.size(); j++)
        if (seg_words[j][11:0] == 12'(windows[i])) begin
          found++;
          if (!near_wire(seg_words[j][34:19], wires[i]) || seg_words[j][55:52] != 4'd6)
            fail($sformatf("%s: %s for the track on wire %0d", what, segment_text(seg_words[j]), wires[i]));
        end
      if (found != 1)
        fail($sformatf("%s: %0d segments of window %0d for the track on wire %0d", what, found, windows[i],
                       wires[i]));
    end
    if (seg_words.size() - first != 6 + 4 - (windows[1] < 0) - (windows[2] < 0))
      fail($sformatf("%s: %0d segments", what, seg_words.size() - first));
    $display("%s: slice %0d, step of %0d (%0d times), %0d crossings after each, %0d hits written and %0d dropped, %s",
             what, flooded, jump, restarts, crossings, direct, dropped_full,
             error_count == errors ? "passed" : "FAILED");
  endtask

  task automatic restart_at_full_buffers();
    reset_all();
    seg_words.delete();
    seg_count = 0;
    current_bus = int'(crossing_number);
    for (int round = 0; round < FULL_ROUNDS; round++)
      restart_full_round(round, full_flooded[round], full_jump[round], full_crossings[round], full_restarts[round]);
  endtask

  // An output stall far longer than the hit buffers hold. Early in the
  // stall eight eight-layer tracks in slices 2, 3 and 0 fill the output
  // register and the merge with their segments, and for the first
  // STALL_LOAD_CYCLES cycles both streams carry a hit a cycle for slice 1 in
  // layers 0 and 4, which form no candidate. Every slice's hit buffers then
  // fill, with markers where no hit comes, and the markers of the rest of
  // the stall are held at the write port, more than half an orbit of
  // windows in all. Once the output runs again, every slice must evaluate
  // and mark every window in order, so WINDOWS counts each crossing
  // advanced since the reset. Every track before the stall and each of the
  // six after it must give its segment exactly once.
  //
  // The later tracks start soon after the release on purpose. The seeders
  // then work through the held windows at about one a cycle, and meanwhile
  // the new markers fill the buffers again, so hits that came more than
  // about 200 crossings after the release would meet full buffers and be
  // dropped.
  localparam int STALL_CYCLES = 7500;
  localparam int STALL_LEAD = 40;
  localparam int STALL_TRACKS = 8;
  localparam int STALL_TRACK_GAP = 6;
  localparam int STALL_LOAD_CYCLES = 600;
  localparam int STALL_DRAIN = 30;
  localparam int STALL_LATER_TRACKS = 6;
  localparam int STALL_LATER_GAP = 25;
  localparam int STALL_TAIL = 30;

  int stall_track_slice [STALL_TRACKS] = '{2, 3, 0, 2, 3, 0, 2, 3};
  int later_track_slice [STALL_LATER_TRACKS] = '{1, 2, 3, 0, 1, 2};

  // One output stall. Both kinds of round run through it: the long stall
  // round with both streams loaded for slice 1 and eight early tracks, and
  // the stride rounds with one stream loaded, three early tracks, an
  // optional restart and the ECC counters checked.
  task automatic stall_round(string what, int start_bus, int crossings, int restart_after, int jump,
                             logic [1:0] load_streams, int track_slices [$], int drain, int wait_limit,
                             bit check_ecc);
    int cycle;
    int timer;
    int steps;
    int closed;
    int errors;
    int stall_cycle;
    int release_step;
    int end_step;
    int track;
    int later;
    int loads;
    int waited;
    int stall_window [$];
    int later_window [STALL_LATER_TRACKS];
    int sent [4];
    logic [31:0] direct;
    logic [31:0] dropped;
    errors = error_count;
    current_bus = start_bus;
    reset_all();
    seg_words.delete();
    seg_count = 0;
    sent = '{0, 0, 0, 0};

    cycle = 0;
    timer = 0;
    steps = 0;
    closed = 0;
    track = 0;
    later = 0;
    loads = 0;
    stall_cycle = -1;
    release_step = -1;
    end_step = -1;
    while (end_step < 0 || steps < end_step) begin
      live_cycle();
      cycle++;

      // crossing number, with the restart in place of one advance
      timer++;
      if (timer == (steps % 3 == 2 ? 4 : 3)) begin
        steps++;
        timer = 0;
        if (restart_after >= 0 && steps == STALL_LEAD + restart_after) begin
          current_bus = (current_bus + jump) % ORBIT;
        end else begin
          current_bus = (current_bus + 1) % ORBIT;
          closed++;
        end
      end
      crossing_number = 12'(current_bus);

      // output
      if (stall_cycle < 0 && steps == STALL_LEAD) begin
        stall_cycle = cycle;
        hold_output = 1'b1;
      end else if (release_step < 0 && steps == STALL_LEAD + crossings) begin
        hold_output = 1'b0;
        release_step = steps;
        end_step = steps + drain + STALL_LATER_TRACKS * STALL_LATER_GAP + STALL_TAIL;
      end

      // tracks early in the stall, each in its own crossing k + 8
      if (track < track_slices.size() && timer == 0 && steps == STALL_LEAD + 1 + STALL_TRACK_GAP * track) begin
        stall_window.push_back((current_bus - 8 + ORBIT) % ORBIT);
        for (int layer = 0; layer < 8; layer++)
          offer_hit(layer / 4, full_track_word(track_slices[track], stall_window[track], layer));
        sent[track_slices[track]] += 8;
        track++;
      end

      // load for slice 1
      if (stall_cycle >= 0 && cycle < stall_cycle + STALL_LOAD_CYCLES)
        for (int stream = 0; stream < 2; stream++)
          if (load_streams[stream] && stream_idle(stream)) begin
            offer_hit(stream, hit_word(0, 28 + loads % 16, 32 * current_bus + loads % 32));
            sent[1]++;
            loads++;
          end

      // tracks after the release
      if (release_step >= 0 && later < STALL_LATER_TRACKS && timer == 0 &&
          steps == release_step + drain + STALL_LATER_GAP * later) begin
        later_window[later] = (current_bus - 8 + ORBIT) % ORBIT;
        for (int layer = 0; layer < 8; layer++)
          offer_hit(layer / 4, full_track_word(later_track_slice[later], later_window[later], layer));
        sent[later_track_slice[later]] += 8;
        later++;
      end
    end
    wait_hits_taken();

    // the seeders catch up with the held windows
    waited = 0;
    while (seg_count < track_slices.size() + STALL_LATER_TRACKS && waited < wait_limit) begin
      step();
      waited++;
    end
    step(500);

    // windows and segments
    expect_equal_windows(what, closed);
    for (int i = 0; i < track_slices.size(); i++)
      expect_track_segment(0, stall_window[i], track_slices[i], {what, ", track before the release"});
    for (int i = 0; i < STALL_LATER_TRACKS; i++)
      expect_track_segment(0, later_window[i], later_track_slice[i], {what, ", track after the release"});
    if (seg_words.size() != track_slices.size() + STALL_LATER_TRACKS)
      fail($sformatf("%s: %0d segments, expected %0d", what, seg_words.size(), track_slices.size() + STALL_LATER_TRACKS));

    // counters
    for (int slice = 0; slice < 4; slice++) begin
      slice_read(slice, HITS_DIRECT, direct);
      slice_read(slice, DROPPED_FULL, dropped);
      if (direct + dropped != 32'(sent[slice]))
        fail($sformatf("%s: %0d written and %0d dropped in slice %0d, %0d hits sent", what, direct, dropped, slice,
                       sent[slice]));
      slice_expect(slice, LATE_HITS, 32'd0);
      slice_expect(slice, DROPPED_OTHER, 32'd0);
      if (check_ecc) begin
        slice_expect(slice, BUF_SINGLE, 32'd0);
        slice_expect(slice, BUF_DOUBLE, 32'd0);
      end
    end
    $display("%s, %0d hits for slice 1, tracks after it in windows %0d to %0d, %0d windows closed, %0d segments, %0d cycles, %s",
             what, loads, later_window[0], later_window[STALL_LATER_TRACKS - 1], closed, seg_words.size(),
             cycle, error_count == errors ? "passed" : "FAILED");
  endtask

  task automatic long_stall_round();
    int slices [$];
    foreach (stall_track_slice[i]) slices.push_back(stall_track_slice[i]);
    stall_round($sformatf("long stall round, seg_ready low for %0d cycles (%0d crossings)", STALL_CYCLES, STALL_CYCLES * 3 / 10),
                1200, STALL_CYCLES * 3 / 10,
                -1, 0, 2'b11, slices, STALL_DRAIN, 12000, 1'b0);
  endtask

  // Output stalls of several thousand crossings, so that a held entry still
  // lies more than 1,781 windows past its first stride. In the first round
  // the sequence runs on through the whole stall, from near the end of the
  // orbit so that the strides cross it. In the second the crossing number
  // restarts when every hit buffer has been full for over 1,100 windows, so
  // the old sequence's held entry strides ahead of the restart marker, and
  // the new sequence runs for over 3,000 windows before the release.
  //
  // Three tracks come early in the stall, and slice 1 takes a hit a cycle
  // on one stream in the stall's first 600 cycles, so that its two buffers
  // fill at different windows. No hit is offered between the restart and
  // the release, because a hit waiting at the pins would keep the new
  // sequence's windows in the crossing-number log instead of at the write
  // port. The later tracks wait for the seeders to catch up, which takes
  // about 1.4 cycles a window, so they start half the stall's crossings
  // after the release. Every slice must evaluate every window closed at
  // the pins, the tracks before and after the stall must give their
  // segments once, and no stride marker may read back with an error.
  localparam int STRIDE_ROUNDS = 2;
  localparam int STRIDE_TRACKS = 3;

  int stride_start_bus [STRIDE_ROUNDS] = '{2100, 400};
  int stride_crossings [STRIDE_ROUNDS] = '{3300, 4700};
  int stride_restart [STRIDE_ROUNDS] = '{-1, 1500};
  int stride_jump [STRIDE_ROUNDS] = '{0, 1000};
  int stride_load_stream [STRIDE_ROUNDS] = '{1, 0};
  int stride_track_slice [STRIDE_TRACKS] = '{2, 0, 3};

  task automatic stride_stall_round(int round);
    string what;
    int slices [$];
    foreach (stride_track_slice[i]) slices.push_back(stride_track_slice[i]);
    what = $sformatf("stride round %0d, seg_ready low for %0d crossings", round, stride_crossings[round]);
    if (stride_restart[round] >= 0)
      what = {what, $sformatf(", step of %0d after %0d", stride_jump[round], stride_restart[round])};
    stall_round(what, stride_start_bus[round], stride_crossings[round], stride_restart[round], stride_jump[round],
                2'b01 << stride_load_stream[round], slices, stride_crossings[round] / 2, 20000, 1'b1);
  endtask

  task automatic run_drops();
    load_case(case_name);
    run_case();
    for (int superlayer = 0; superlayer < 2; superlayer++) begin
      overlap_with_slots(superlayer, 1, 0, 24);
      overlap_with_slots(superlayer, 0, 1, 22);
    end
    full_hit_buffer();
    late_behind_leaving_hit(16);
    restart_at_full_buffers();
    long_stall_round();
    for (int round = 0; round < STRIDE_ROUNDS; round++)
      stride_stall_round(round);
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

  // Stimulus that follows the ready flags. A run offers hits itself a moment
  // after each rising edge, before the player drives the queue heads, and
  // drives the crossing number while the player stands.
  task automatic live_cycle();
    @(posedge clk);
    #(output_delay / 2.0);
  endtask

  function automatic void offer_hit(int stream, logic [31:0] word);
    if (stream == 0) begin
      queue0.push_back(word);
      queue0_edge.push_back(edge_count);
      queue0_shown.push_back(edge_count);
    end else begin
      queue1.push_back(word);
      queue1_edge.push_back(edge_count);
      queue1_shown.push_back(edge_count);
    end
  endfunction

  function automatic bit stream_idle(int stream);
    return stream == 0 ? queue0.size() == 0 : queue1.size() == 0;
  endfunction

  function automatic logic ready_now(int stream);
    return stream == 0 ? hit0_ready : hit1_ready;
  endfunction

  // An eight-layer track from gen_full_track_hit, bits 63:12 from the
  // reference model for slice 0
  localparam logic [51:0] FULL_TRACK_SEGMENT = 52'hF_F800_000C_3F84;
  localparam int HELD_ROUNDS = 20;
  localparam int HELD_MIN_LOAD = 24;
  localparam int HELD_WRAP_ROUND = 9;
  localparam int HELD_WRAP_START = 3339 - 20;

  // cycles from the fall of ready to the eighth hit, and from that hit to the
  // closing crossing number, chosen so that most eighth hits wait past it
  int held_after_fall [HELD_ROUNDS] = '{0, 1, 2, 3, 4, 5, 6, 7, 6, 0, 2, 4, 6, 1, 3, 5, 7, 0, 3, 6};
  int held_lead [HELD_ROUNDS] = '{3, 2, 1, 0, 2, 1, 0, 0, 0, 1, 3, 0, 0, 3, 2, 1, 0, 2, 3, 0};

  int held_window [HELD_ROUNDS];
  int held_slice [HELD_ROUNDS];
  int held_load [4];

  function automatic logic [31:0] full_track_word(int slice, int window, int layer);
    return hit_word(layer % 4, 24 * slice + 12, (32 * window + 5 + 256) % (32 * ORBIT));
  endfunction

  // load hit in the current crossing, clear of the slice's boundary wires
  function automatic void offer_load(int stream, int slice, int count);
    offer_hit(stream, hit_word(count % 4, 24 * slice + 4 + count % 16, 32 * current_bus + 3 + count % 25));
  endfunction

  // the track's segment, exactly once among the segments from first on
  task automatic expect_track_segment(int first, int window, int slice, string what);
    logic [63:0] want;
    int found;
    want = {FULL_TRACK_SEGMENT + 52'(slice) * TRACK_SEGMENT_STEP, 12'(window)};
    found = 0;
    for (int i = first; i < seg_words.size(); i++)
      if (seg_words[i][11:0] == 12'(window)) begin
        found++;
        if (seg_words[i] !== want)
          fail($sformatf("%s: segment %h (%s), expected %h", what, seg_words[i], segment_text(seg_words[i]), want));
      end
    if (found != 1)
      fail($sformatf("%s: %0d segments of window %0d in slice %0d", what, found, window, slice));
  endtask

  // One round: seven hits of a track of window k in its own crossing k + 8,
  // then one hit a cycle for another slice on the stream of the eighth, each
  // held until taken, until the queue of that slice passes eight entries and
  // the stream stands idle with ready low. The eighth hit follows some cycles
  // into that wait and the crossing number shows k + 17 lead cycles after it.
  // Meanwhile the crossing number stands at k + 16, so that only the round
  // closes the window. A standing bus brings no markers, and the write port
  // then catches up and keeps ready high once it rises, so an eighth hit whose
  // wait outlasts ready's low spell is presented at once. A round counts only
  // when its eighth hit is taken after the closing.
  localparam int HELD_LOAD = 0;
  localparam int HELD_WAIT = 1;
  localparam int HELD_PRESENTED = 2;
  localparam int HELD_CLOSED = 3;
  localparam int HELD_DONE = 4;

  task automatic held_round(input int round, input int stream, input int load_slice, input int track_slice,
                            input int key_layer, input int pace, input int after_fall, input int lead,
                            output bit counted, output int held);
    int window;
    int timer;
    int loads;
    int wait_left;
    int phase;
    longint presented;
    longint closing;
    longint taken;
    bit key_waiting;
    window = (current_bus - 8 + ORBIT) % ORBIT;
    held_window[round] = window;
    held_slice[round] = track_slice;
    for (int layer = 0; layer < 8; layer++)
      if (layer != key_layer)
        offer_hit(layer / 4, full_track_word(track_slice, window, layer));
    timer = 0;
    loads = 0;
    wait_left = 0;
    phase = HELD_LOAD;
    key_waiting = 1'b0;
    presented = -1;
    closing = -1;
    taken = -1;
    while (phase != HELD_DONE) begin
      live_cycle();
      if (key_waiting && stream_idle(stream)) begin
        key_waiting = 1'b0;
        taken = edge_count - 1;
      end

      case (phase)
        HELD_LOAD: if (stream_idle(stream)) begin
          if (loads >= HELD_MIN_LOAD && current_bus == (window + 16) % ORBIT && !ready_now(stream)) begin
            phase = HELD_WAIT;
            wait_left = after_fall;
          end else begin
            offer_load(stream, load_slice, loads);
            loads++;
          end
        end
        HELD_WAIT: if (wait_left > 0 && !ready_now(stream)) begin
          wait_left--;
        end else begin
          offer_hit(stream, full_track_word(track_slice, window, key_layer));
          presented = edge_count;
          key_waiting = 1'b1;
          phase = HELD_PRESENTED;
        end
        HELD_CLOSED: if (!key_waiting && current_bus == (window + 32) % ORBIT)
          phase = HELD_DONE;
        default: ;
      endcase

      // crossing number
      timer++;
      if (phase == HELD_PRESENTED && edge_count == presented + lead) begin
        current_bus = (window + 17) % ORBIT;
        closing = edge_count;
        timer = 0;
        phase = HELD_CLOSED;
      end else if (phase < HELD_CLOSED && current_bus == (window + 16) % ORBIT) begin
        timer = 0;
      end else if (timer >= pace) begin
        current_bus = (current_bus + 1) % ORBIT;
        timer = 0;
      end
      crossing_number = 12'(current_bus);
    end
    held_load[load_slice] += loads;
    counted = taken > closing;
    held = int'(taken - presented);
    $display("held round %0d: stream %0d, %0d hits for slice %0d, track in slice %0d window %0d, eighth hit in layer %0d presented in cycle %0d, closing in cycle %0d, taken after %0d cycles%s",
             round, stream, loads, load_slice, track_slice, window, key_layer, presented, closing, held,
             counted ? "" : ", not past its closing");
  endtask

  // restart steps behind a track's own waiting hit
  int key_jump [4] = '{725, -150, 1600, -400};
  int key_lead [4] = '{4, 1, 2, 5};
  int key_delay [4] = '{3, 1, 3, 2};

  // steps of up to 64 while hits wait
  int small_jump [6] = '{64, 63, 62, 61, -30, -64};
  int small_lead [6] = '{56, 56, 56, 56, 56, 56};

  task automatic held_at_pins();
    int load_slice;
    int track_slice;
    int counted_rounds;
    int held;
    int shortest;
    int longest;
    int found;
    int tracks [4];
    bit counted;
    bit known;
    logic [63:0] want;

    // Round 9, whose eighth hit waits longest, closes its window with the
    // crossing number's wrap from 3563 to 0.
    current_bus = HELD_WRAP_START;
    reset_all();
    for (int slice = 0; slice < 4; slice++)
      slice_write(slice, WINDOW, 32'h0000_1811);
    seg_words.delete();
    seg_count = 0;
    tracks = '{0, 0, 0, 0};
    held_load = '{0, 0, 0, 0};
    current_bus = int'(crossing_number);
    gen_begin();
    gen_advance(20);
    play();

    counted_rounds = 0;
    shortest = 1000;
    longest = 0;
    for (int round = 0; round < HELD_ROUNDS; round++) begin
      load_slice = (round / 2) % 4;
      track_slice = (load_slice + 1 + (round / 8) % 3) % 4;
      held_round(round, round % 2, load_slice, track_slice, 4 * (round % 2) + (round / 2) % 4,
                 3 + (round % 3 == 1), held_after_fall[round], held_lead[round], counted, held);
      tracks[track_slice]++;
      if (counted) begin
        counted_rounds++;
        shortest = held < shortest ? held : shortest;
        longest = held > longest ? held : longest;
      end
    end
    close_windows();
    step(200);
    $display("held rounds: %0d of %0d with the eighth hit taken after its closing cycle, waits of %0d to %0d cycles",
             counted_rounds, HELD_ROUNDS, shortest, longest);
    if (2 * counted_rounds < HELD_ROUNDS)
      fail($sformatf("held rounds: only %0d of %0d held their eighth hit past the closing cycle", counted_rounds,
                     HELD_ROUNDS));

    // every track gives its segment once, whatever its eighth hit waited
    for (int round = 0; round < HELD_ROUNDS; round++) begin
      want = {FULL_TRACK_SEGMENT + 52'(held_slice[round]) * TRACK_SEGMENT_STEP, 12'(held_window[round])};
      found = 0;
      foreach (seg_words[i])
        if (seg_words[i][11:0] == 12'(held_window[round])) begin
          found++;
          if (seg_words[i] !== want)
            fail($sformatf("held round %0d: segment %h (%s), expected %h", round, seg_words[i],
                           segment_text(seg_words[i]), want));
        end
      if (found != 1)
        fail($sformatf("held round %0d: %0d segments of window %0d in slice %0d", round, found,
                       held_window[round], held_slice[round]));
    end
    foreach (seg_words[i]) begin
      known = 1'b0;
      for (int round = 0; round < HELD_ROUNDS; round++)
        if (seg_words[i][11:0] == 12'(held_window[round]))
          known = 1'b1;
      if (!known)
        fail($sformatf("held rounds: unexpected segment %s", segment_text(seg_words[i])));
    end

    for (int slice = 0; slice < 4; slice++) begin
      slice_expect(slice, LATE_HITS, 32'd0);
      slice_expect(slice, DROPPED_OTHER, 32'd0);
      slice_expect(slice, SEGMENTS, 32'(tracks[slice]));
      slice_expect(slice, HITS_DIRECT, 32'(8 * tracks[slice] + held_load[slice]));
    end
    expect_equal_windows("held rounds");
    if (held_window[HELD_WRAP_ROUND] != ORBIT - 17)
      fail($sformatf("held rounds: round %0d has window %0d, not the one that closes at the wrap",
                     HELD_WRAP_ROUND, held_window[HELD_WRAP_ROUND]));

    held_restart_round(0, 1, 3, 500, 1'b0, 0);
    held_restart_round(1, 2, 0, -300, 1'b0, 0);
    foreach (key_jump[i])
      held_restart_round(i % 2, (i + 2) % 4, (i + 3) % 4, key_jump[i], 1'b1, 4 * (i % 2) + i % 4, key_lead[i],
                         key_delay[i]);
    foreach (small_jump[i])
      small_step_round(i % 2, (i + 1) % 4, (i + 3) % 4, small_jump[i], small_lead[i]);

    // A step back by less than 64 is no restart, and while the track's own
    // eighth hit waits it must not close the window either. The window
    // closes at crossing 5, so the step goes back over the orbit's wrap.
    current_bus = ORBIT - 4;
    crossing_number = 12'(current_bus);
    step(40);
    held_restart_round(1, 3, 2, -30, 1'b1, 5);
    for (int slice = 0; slice < 4; slice++)
      slice_write(slice, WINDOW, 32'h0000_1611);
  endtask

  // A step of the crossing number while a hit waits at the pins. A hit
  // waits across the track's closing crossing number, shown lead cycles
  // after the hit, and a step follows delay cycles later. For a restart
  // step, either all eight hits of the track are taken first and a hit for
  // another slice waits, or the track's own eighth hit in key_layer waits
  // across both. The window closes in the old sequence either way: the top
  // passes the step on as it came, so the value before it still closes the
  // window, and that closing must wait for a hit presented no later than it.
  // Holding the step until the hit is taken would restart the windows from
  // the held value and skip that window. A track in the new sequence must
  // then give its segment too. For a smaller step the waiting hit is the
  // track's own, and the window must wait for it until the crossing number
  // passes its closing value again.
  task automatic held_restart_round(input int stream, input int load_slice, input int track_slice,
                                    input int jump, input bit key_waits, input int key_layer,
                                    input int lead = 1, input int delay = 2);
    int window;
    int timer;
    int loads;
    int phase;
    int first;
    int errors;
    int step_bus;
    int end_bus;
    int later_window;
    longint presented;
    longint stepped;
    longint taken;
    bit waiting;
    bit restart;
    string what;
    restart = jump > 64 || jump < -64;
    what = $sformatf("held step round, step of %0d%s", jump, key_waits ? " behind the track's own hit" : "");
    errors = error_count;
    first = seg_words.size();
    window = (current_bus - 8 + ORBIT) % ORBIT;
    for (int layer = 0; layer < 8; layer++)
      if (!key_waits || layer != key_layer)
        offer_hit(layer / 4, full_track_word(track_slice, window, layer));
    timer = 0;
    loads = 0;
    phase = HELD_LOAD;
    waiting = 1'b0;
    presented = -1;
    stepped = -1;
    taken = -1;
    step_bus = -1;
    end_bus = -1;
    while (phase != HELD_DONE) begin
      live_cycle();
      if (waiting && stream_idle(stream)) begin
        waiting = 1'b0;
        taken = edge_count - 1;
      end

      case (phase)
        HELD_LOAD: if (stream_idle(stream) && stream_idle(1 - stream)) begin
          if (loads >= HELD_MIN_LOAD && current_bus == (window + 16) % ORBIT && !ready_now(stream)) begin
            if (key_waits) begin
              offer_hit(stream, full_track_word(track_slice, window, key_layer));
            end else begin
              offer_load(stream, load_slice, loads);
              loads++;
            end
            presented = edge_count;
            waiting = 1'b1;
            phase = HELD_PRESENTED;
          end else begin
            offer_load(stream, load_slice, loads);
            loads++;
          end
        end
        HELD_CLOSED: if (!waiting && current_bus == end_bus)
          phase = HELD_DONE;
        default: ;
      endcase

      // crossing number: the closing value, the step, then a crossing every
      // three cycles
      timer++;
      if (phase == HELD_PRESENTED && edge_count == presented + lead) begin
        current_bus = (window + 17) % ORBIT;
      end else if (phase == HELD_PRESENTED && edge_count == presented + lead + delay) begin
        current_bus = (window + 17 + jump + ORBIT) % ORBIT;
        step_bus = current_bus;
        end_bus = restart ? (step_bus + 16) % ORBIT : (window + 32) % ORBIT;
        stepped = edge_count;
        timer = 0;
        phase = HELD_CLOSED;
      end else if (phase == HELD_LOAD && current_bus == (window + 16) % ORBIT) begin
        timer = 0;
      end else if (phase != HELD_PRESENTED && timer >= 3) begin
        current_bus = (current_bus + 1) % ORBIT;
        timer = 0;
      end
      crossing_number = 12'(current_bus);
    end
    close_windows();
    step(200);
    if (taken <= stepped)
      fail($sformatf("%s: the hit was taken in cycle %0d, before the step in cycle %0d", what, taken, stepped));
    expect_track_segment(first, window, track_slice, what);

    // a track in the new sequence
    if (restart) begin
      gen_begin();
      gen_hold(2);
      later_window = (current_bus - 8 + ORBIT) % ORBIT;
      for (int layer = 0; layer < 8; layer++)
        gen_full_track_hit(track_slice, later_window, layer, 0, 5);
      gen_hold(4);
      play_generated();
      close_windows();
      expect_track_segment(first, later_window, track_slice, {what, ", later track"});
    end
    expect_equal_windows(what);
    $display("%s: %0d hits for slice %0d on stream %0d, track in slice %0d window %0d, hit presented in cycle %0d, closing %0d and step %0d cycles later, taken after %0d cycles, %s",
             what, loads, load_slice, stream, track_slice, window, presented, lead, lead + delay,
             taken - presented, error_count == errors ? "passed" : "FAILED");
  endtask

  // A step of up to 64 crossings while hits wait at the pins, with the
  // crossing number advancing by 3, 3 and 4 cycles before and after. The
  // step replaces the advance after crossing X = start + 24. From load_lead
  // cycles before it, the stream takes one hit a cycle for load_slice, each
  // held until taken, so that ready falls shortly before the step and hits
  // wait across it. The eight hits of a track of window X - 16, the first
  // window the step closes, come in their own crossing, ahead of the wait.
  // The step plus the crossings passed during the wait is more than 64 for
  // steps from 62 up, and the slices must still take it as no restart:
  // every window is evaluated, the track gives its segment, and WINDOWS
  // grows by exactly the crossings advanced.
  localparam int SMALL_STEP_AFTER = 24;
  localparam int SMALL_STEP_TAIL = 20;

  task automatic small_step_round(input int stream, input int load_slice, input int track_slice, input int jump,
                                  input int load_lead);
    int start_bus;
    int window;
    int step_cycle;
    int cycle;
    int timer;
    int advances;
    int loads;
    int first;
    int errors;
    int end_bus;
    int held;
    int tail;
    bit waited;
    string what;
    what = $sformatf("small step round, step of %0d", jump);
    errors = error_count;
    first = seg_words.size();
    start_bus = current_bus;
    window = (start_bus + SMALL_STEP_AFTER - 16) % ORBIT;

    // A step back closes nothing, and the tail first climbs back over it.
    tail = jump < 0 ? SMALL_STEP_TAIL - jump : SMALL_STEP_TAIL;
    end_bus = (start_bus + SMALL_STEP_AFTER + jump + tail + ORBIT) % ORBIT;
    for (int slice = 0; slice < 4; slice++) begin
      slice_write(slice, WINDOWS, 32'h0);
      slice_write(slice, LATE_HITS, 32'h0);
    end

    // cycle of the step, counted from 1
    step_cycle = 0;
    for (int i = 0; i <= SMALL_STEP_AFTER; i++)
      step_cycle += i % 3 == 2 ? 4 : 3;

    cycle = 0;
    timer = 0;
    advances = 0;
    loads = 0;
    held = 0;
    waited = 1'b0;
    while (current_bus != end_bus || !stream_idle(0) || !stream_idle(1)) begin
      live_cycle();
      cycle++;

      // crossing number
      timer++;
      if (current_bus != end_bus && timer == (advances % 3 == 2 ? 4 : 3)) begin
        current_bus = (current_bus + (advances == SMALL_STEP_AFTER ? jump : 1)) % ORBIT;
        advances++;
        timer = 0;
      end
      crossing_number = 12'(current_bus);

      // hits
      if (advances == SMALL_STEP_AFTER - 8 && timer == 0)
        for (int layer = 0; layer < 8; layer++)
          offer_hit(layer / 4, full_track_word(track_slice, window, layer));
      if (cycle >= step_cycle - load_lead && cycle <= step_cycle && stream_idle(stream)) begin
        offer_load(stream, load_slice, loads);
        loads++;
      end
      if (!stream_idle(stream) && !ready_now(stream)) begin
        held++;
        waited |= cycle == step_cycle;
      end
    end
    step(200);

    if (!waited)
      fail($sformatf("%s: no hit waited at the pins in the cycle of the step", what));
    expect_track_segment(first, window, track_slice, what);
    expect_equal_windows(what, SMALL_STEP_AFTER + jump + tail);
    for (int slice = 0; slice < 4; slice++)
      slice_expect(slice, LATE_HITS, 32'd0);
    $display("%s: %0d hits for slice %0d on stream %0d from %0d cycles before the step, held %0d cycles, track in slice %0d window %0d, %s",
             what, loads, load_slice, stream, load_lead, held, track_slice, window,
             error_count == errors ? "passed" : "FAILED");
  endtask

  // Steps of up to 64 crossings with nothing waiting at the pins, QUIET_GAP
  // crossings apart. The second goes forward over the orbit's wrap from
  // crossing 3520 to 5, and the third back over it from 20 to 3520.
  localparam int QUIET_STEPS = 8;
  localparam int QUIET_LEAD = 40;
  localparam int QUIET_GAP = 16;
  localparam int QUIET_FIRST_FROM = 3441;
  localparam int QUIET_BEFORE = 10;
  localparam int QUIET_AFTER = 30;

  int quiet_jump [QUIET_STEPS] = '{64, 49, -64, -64, -63, -56, -49, 64};

  // Both readies must stay high from QUIET_BEFORE cycles ahead of each step
  // to QUIET_AFTER cycles behind it, because no slice is short of room and
  // no hit or restart waits. The crossing number advances every 3, 3 and 4
  // cycles. Every seventh cycle one stream gets a hit on layer 3 or 7, which
  // never forms a candidate. Its time lies in the furthest crossing reached
  // so far, so that a step back cannot make it late.
  task automatic quiet_step_round();
    int step_cycle [QUIET_STEPS];
    int step_from [QUIET_STEPS];
    int step_to [QUIET_STEPS];
    bit reported [2];
    int bus;
    int cycle;
    int timer;
    int advances;
    int next;
    int offset;
    int front;
    int stream;
    int hits;
    int delayed;
    int errors;
    string what;
    errors = error_count;

    // cycle and crossing numbers of every step, cycles counted from 1
    bus = QUIET_FIRST_FROM;
    for (int i = 0; i < QUIET_STEPS; i++) begin
      step_cycle[i] = 0;
      for (int j = 0; j <= QUIET_LEAD + i * QUIET_GAP; j++)
        step_cycle[i] += j % 3 == 2 ? 4 : 3;
      step_from[i] = bus;
      step_to[i] = (bus + quiet_jump[i] + ORBIT) % ORBIT;
      bus = (step_to[i] + QUIET_GAP - 1) % ORBIT;
    end

    // A reset leaves no restart behind in the top.
    current_bus = QUIET_FIRST_FROM - QUIET_LEAD;
    reset_all();
    front = current_bus;
    delayed = delayed_hits;

    cycle = 0;
    timer = 0;
    advances = 0;
    next = 0;
    hits = 0;
    reported = '{1'b0, 1'b0};
    while (advances < QUIET_LEAD + QUIET_STEPS * QUIET_GAP) begin
      live_cycle();
      cycle++;

      // crossing number
      timer++;
      if (timer == (advances % 3 == 2 ? 4 : 3)) begin
        if (next < QUIET_STEPS && cycle == step_cycle[next])
          current_bus = step_to[next];
        else
          current_bus = (current_bus + 1) % ORBIT;
        advances++;
        timer = 0;
      end
      crossing_number = 12'(current_bus);
      if ((current_bus - front + ORBIT) % ORBIT < ORBIT / 2)
        front = current_bus;

      // hits
      stream = (cycle / 7) % 2;
      if (cycle % 7 == 0 && stream_idle(stream)) begin
        offer_hit(stream, hit_word(3, 24 * (hits % 4) + 4 + hits % 16, 32 * front + 3 + hits % 25));
        hits++;
      end

      // readies around the step
      if (next < QUIET_STEPS && cycle >= step_cycle[next] - QUIET_BEFORE) begin
        offset = cycle - step_cycle[next];
        what = $sformatf("quiet step round, step of %0d from %0d to %0d", quiet_jump[next], step_from[next],
                         step_to[next]);
        for (int i = 0; i < 2; i++)
          if (!ready_now(i) && !reported[i]) begin
            reported[i] = 1'b1;
            fail($sformatf("%s: hit%0d_ready low %s", what, i,
                           offset == 0 ? "in the cycle of the step" :
                           $sformatf("%0d cycles %s the step", offset < 0 ? -offset : offset,
                                     offset < 0 ? "before" : "after")));
          end
        if (offset == QUIET_AFTER) begin
          next++;
          reported = '{1'b0, 1'b0};
        end
      end
    end
    wait_hits_taken();
    step(100);

    if (next != QUIET_STEPS)
      fail($sformatf("quiet step round: only %0d of %0d steps were checked", next, QUIET_STEPS));
    if (delayed_hits != delayed)
      fail($sformatf("quiet step round: %0d of %0d hits waited at the pins", delayed_hits - delayed, hits));
    for (int slice = 0; slice < 4; slice++)
      slice_expect(slice, LATE_HITS, 32'd0);
    $display("quiet step round: %0d steps of up to 64 crossings, %0d hits, %s", QUIET_STEPS, hits,
             error_count == errors ? "passed" : "FAILED");
  endtask

  // Hit streams after a wait at the pins, at the default registers, where
  // each path's write port takes about 0.6 hits a cycle. A burst of one hit
  // a cycle on hit0 for slice 1's wires 30 to 41 fills that path's queue, and
  // its room flag holds hit0 for a few cycles from just after the burst.
  // After the burst hit i of a stream goes to slice i mod 4, so every path
  // gets a quarter of a hit a cycle and no slice is short of room. Mode 0
  // offers a new hit on both streams in the cycle after each one is taken,
  // mode 1 on hit0 alone, and mode 2 one hit every RATE_PACE cycles on each
  // stream, whose backlog must not grow.
  //
  // Once the burst's wait has ended every room flag stays high, and a
  // stream can then be held only while a hit of the other stream waits. We
  // allow for a few such cycles and expect a busy stream to be taken in at
  // least 90% of the cycles of the measured window.
  localparam int RATE_LEAD = 60;
  localparam int RATE_BURST = 36;
  localparam int RATE_BURST_FALL = 20;
  localparam int RATE_SETTLE = 300;
  localparam int RATE_WINDOW = 600;
  localparam int RATE_PACE = 4;
  localparam int RATE_MIN_PERCENT = 90;
  localparam int RATE_MAX_BACKLOG = 2;

  int stream_takes [2] = '{0, 0};

  always @(posedge clk) begin : take_counter
    if (hit0_valid && snap_hit0_ready)
      stream_takes[0]++;
    if (hit1_valid && snap_hit1_ready)
      stream_takes[1]++;
  end

  task automatic stream_rate_round(int mode);
    int cycle;
    int timer;
    int advances;
    int errors;
    int slice;
    int window_start;
    int window_end;
    int sent [2];
    int pending [2];
    int offered [2];
    int first_takes [2];
    int taken [2];
    int backlog [2];
    int longest_backlog [2];
    int slice_hits [4];
    int burst_held;
    bit busy [2];
    string what;
    string rates;
    logic [31:0] direct;
    errors = error_count;
    case (mode)
      0: what = "stream rate round, both streams";
      1: what = "stream rate round, hit0 alone";
      default: what = $sformatf("stream rate round, a hit every %0d cycles on both streams", RATE_PACE);
    endcase
    busy[0] = 1'b1;
    busy[1] = mode != 1;
    current_bus = 600;
    reset_all();

    window_start = RATE_LEAD + RATE_BURST + RATE_SETTLE;
    window_end = window_start + RATE_WINDOW;
    sent = '{0, 0};
    pending = '{0, 0};
    offered = '{0, 0};
    first_takes = '{0, 0};
    backlog = '{0, 0};
    longest_backlog = '{0, 0};
    slice_hits = '{0, 0, 0, 0};
    burst_held = 0;
    cycle = 0;
    timer = 0;
    advances = 0;
    while (cycle < window_end) begin
      live_cycle();
      cycle++;

      // crossing number
      timer++;
      if (timer == (advances % 3 == 2 ? 4 : 3)) begin
        current_bus = (current_bus + 1) % ORBIT;
        advances++;
        timer = 0;
      end
      crossing_number = 12'(current_bus);

      // measured window
      if (cycle == window_start + 1) begin
        first_takes = stream_takes;
        offered = '{0, 0};
      end

      // hits
      if (cycle > RATE_LEAD && cycle <= RATE_LEAD + RATE_BURST) begin
        offer_hit(0, hit_word(0, 30 + sent[0] % 12, 32 * current_bus + sent[0] % 32));
        sent[0]++;
        slice_hits[1]++;
      end else if (cycle > RATE_LEAD + RATE_BURST) begin
        for (int stream = 0; stream < 2; stream++) begin
          if (!busy[stream])
            continue;
          if (mode != 2) begin
            pending[stream] = 1;
          end else if (cycle % RATE_PACE == 0) begin
            pending[stream]++;
            offered[stream]++;
          end
          if (stream_idle(stream) && pending[stream] > 0) begin
            slice = sent[stream] % 4;
            offer_hit(stream, hit_word(0, 24 * slice + 6 + (sent[stream] / 4) % 12, 32 * current_bus + sent[stream] % 32));
            sent[stream]++;
            slice_hits[slice]++;
            pending[stream]--;
          end
          backlog[stream] = pending[stream] + !stream_idle(stream);
          if (cycle > window_start && backlog[stream] > longest_backlog[stream])
            longest_backlog[stream] = backlog[stream];
        end
      end
      if (cycle > RATE_LEAD && cycle <= RATE_LEAD + RATE_BURST + RATE_BURST_FALL && !stream_idle(0) && !ready_now(0))
        burst_held++;
    end
    for (int stream = 0; stream < 2; stream++)
      taken[stream] = stream_takes[stream] - first_takes[stream];
    wait_hits_taken();
    close_windows();

    // rate over the window
    if (burst_held == 0)
      fail($sformatf("%s: the burst did not hold hit0 at the pins", what));
    rates = "";
    for (int stream = 0; stream < 2; stream++) begin
      if (!busy[stream])
        continue;
      rates = {rates, $sformatf(", hit%0d took %0d in %0d cycles", stream, taken[stream], RATE_WINDOW)};
      if (mode == 2) begin
        rates = {rates, $sformatf(" (%0d offered, backlog up to %0d)", offered[stream], longest_backlog[stream])};
        if (taken[stream] < offered[stream] - RATE_MAX_BACKLOG || backlog[stream] > RATE_MAX_BACKLOG)
          fail($sformatf("%s: hit%0d took %0d of %0d hits offered in cycles %0d to %0d after the burst and ended %0d behind, expected to keep up within %0d",
                         what, stream, taken[stream], offered[stream], window_start - RATE_LEAD - RATE_BURST,
                         window_end - RATE_LEAD - RATE_BURST, backlog[stream], RATE_MAX_BACKLOG));
      end else if (100 * taken[stream] < RATE_MIN_PERCENT * RATE_WINDOW) begin
        fail($sformatf("%s: hit%0d took %0d hits in the %0d cycles from cycle %0d after the burst, expected at least %0d",
                       what, stream, taken[stream], RATE_WINDOW, window_start - RATE_LEAD - RATE_BURST,
                       RATE_MIN_PERCENT * RATE_WINDOW / 100));
      end
    end

    // every hit taken is written, none late
    for (slice = 0; slice < 4; slice++) begin
      slice_read(slice, HITS_DIRECT, direct);
      if (direct != 32'(slice_hits[slice]))
        fail($sformatf("%s: HITS_DIRECT %0d in slice %0d, %0d hits sent", what, direct, slice, slice_hits[slice]));
      slice_expect(slice, LATE_HITS, 32'd0);
      slice_expect(slice, DROPPED_FULL, 32'd0);
      slice_expect(slice, DROPPED_OTHER, 32'd0);
    end
    $display("%s: hit0 held in %0d cycles by the burst for slice 1%s, %s", what, burst_held, rates,
             error_count == errors ? "passed" : "FAILED");
  endtask

  task automatic run_backpressure();
    load_case(case_name);
    ready_percent = 40;
    run_case();
    ready_percent = 100;
    held_at_pins();
    quiet_step_round();
    for (int mode = 0; mode < 3; mode++)
      stream_rate_round(mode);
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

  // Injects an error into the first write of a hit buffer, sends one six-layer
  // track and checks what became of it. A record that can't be corrected is
  // discarded, so the track keeps five layers and forms no candidate.
  task automatic buffer_error(int slice, int buffer, logic [29:0] mask, bit uncorrectable, bit alert_check);
    int segments_before;
    logic [31:0] data;
    clear_counters(slice);
    slice_write(slice, ERR_STATUS, 32'h3F);
    slice_write(slice, INJECT_MASK, 32'(mask));
    slice_write(slice, INJECT_ARM, 32'(1 << buffer));
    slice_expect(slice, INJECT_ARM, 32'(1 << buffer));
    segments_before = seg_count;
    static_track(slice);
    slice_expect(slice, INJECT_ARM, 32'h0);
    close_windows();
    slice_expect(slice, HITS_DIRECT, 32'd6);
    slice_expect(slice, BUF_SINGLE, uncorrectable ? 32'd0 : 32'd1);
    slice_expect(slice, BUF_DOUBLE, uncorrectable ? 32'd1 : 32'd0);
    slice_expect(slice, CANDIDATES, uncorrectable ? 32'd0 : 32'd1);
    slice_expect(slice, SEGMENTS, uncorrectable ? 32'd0 : 32'd1);
    if (seg_count - segments_before != (uncorrectable ? 0 : 1))
      fail($sformatf("buffer %0d mask %h: %0d segments out", buffer, mask, seg_count - segments_before));
    slice_read(slice, ERR_STATUS, data);
    if (data[0] !== uncorrectable)
      fail($sformatf("ERR_STATUS %h after buffer %0d mask %h", data, buffer, mask));
    if (uncorrectable && alert_check)
      check_alert(slice);
    slice_write(slice, ERR_STATUS, 32'h3F);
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

  // data bits 3, 7, 14; 0, 4, 14; 2, 9, 16; 1, 10, 15; bit 2 with check bits 3 and 4
  logic [29:0] outside_masks [5] = '{30'h0000_4088, 30'h0000_4011, 30'h0001_0204, 30'h0000_8402, 30'h1800_0004};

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

    // hit buffers: a single error, then a double one
    for (int buffer = 0; buffer < 2; buffer++) begin
      buffer_error(slice, buffer, 30'h0000_0010, 1'b0, 1'b0);
      buffer_error(slice, buffer, 30'h0000_0810, 1'b1, 1'b1);
    end

    // Three flips whose syndrome is 30 or 31, beyond the 29 positions of the
    // code, with odd parity. Such a read is uncorrectable.
    for (int buffer = 0; buffer < 2; buffer++)
      foreach (outside_masks[i])
        buffer_error(slice, buffer, outside_masks[i], 1'b1, 1'b0);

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
    int transfer_cycles;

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

    // Each reset in each cycle of a transfer to and from a slice register.
    // The sweep starts as the access is requested and runs at least two
    // cycles past its response, as timed here.
    transfer_cycles = 0;
    for (int kind = 0; kind < 2; kind++) begin
      longint start;
      start = edge_count;
      if (kind == 0)
        slice_write(0, CHI2_MAX, 32'd100);
      else
        slice_expect(0, CHI2_MAX, 32'd100);
      if (int'(edge_count - start) > transfer_cycles)
        transfer_cycles = int'(edge_count - start);
    end
    $display("slice register transfer: %0d clk cycles at most", transfer_cycles);
    for (int kind = 0; kind < 3; kind++)
      for (int offset = 0; offset < transfer_cycles + 2 || offset < 36; offset++) begin
        reset_during_transfer(kind == 0 || kind == 2, kind == 1 || kind == 2, offset);
        reset_during_read(kind == 0 || kind == 2, kind == 1 || kind == 2, offset);
      end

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

  // A read that a core reset cuts short answers SLVERR with data 0. After an
  // AXI reset its response is not waited for.
  task automatic reset_during_read(bit core, bit axi, int offset);
    logic [1:0] response;
    logic [31:0] data;

    // Another slice's data goes through the bridge first, so that a cut-short
    // read that passed on the last response would be seen.
    slice_expect(1, SLICE_INFO, 32'h0000_0421);
    fork
      axi_read(slice_address(0, CHI2_MAX), data, response);
      begin
        step(offset);
        pulse_reset(core, axi);
      end
    join
    axi_abort = 1'b0;
    step(2);
    if (!axi && !(response === OKAY && data === 32'd100) && !(core && response === SLVERR && data === 32'h0))
      fail($sformatf("read of CHI2_MAX answered %b with %h after a core reset at offset %0d", response, data, offset));
    if (core)
      slice_comes_back(0);
    slice_expect(0, CHI2_MAX, 32'd100);
    write_ok(ADDR_SCRATCH, 32'h600 + 32'(offset));
    read_expect(ADDR_SCRATCH, 32'h600 + 32'(offset), "SCRATCH after a reset during a read");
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
    queue0_edge.delete();
    queue0_shown.delete();
    queue1.delete();
    queue1_edge.delete();
    queue1_shown.delete();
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
  // Throughput under a backlog

  // A window's candidate reaches the lanes about 30 cycles after its closing
  // crossing number is shown at the pins (router, slice input, allowance,
  // ingest, buffer read and seeder rows of the latency budget).
  localparam int LANE_DELAY = 30;
  localparam int BACKLOG_LEAST = 6;
  localparam real FIT_INTERVAL_BOUND = 8.0;
  localparam int WINDOW_WORDS = 1 << 13;
  localparam int MAX_SAMPLES = 1024;

  logic [31:0] window_words [WINDOW_WORDS];
  int window_phases = 0;

  function automatic bit window_word_bad(int index);
    return index >= WINDOW_WORDS || $isunknown(window_words[index]) || window_words[index] == 32'hFFFF_FFFF;
  endfunction

  task automatic load_windows(string name);
    int file;
    int index;
    string window_file;
    window_file = {case_folder, "/", name, ".windows"};
    file = $fopen(window_file, "r");
    if (file == 0) begin
      fail($sformatf("windows file %s is missing", window_file));
      finish_run();
    end
    $fclose(file);
    foreach (window_words[i])
      window_words[i] = 32'hFFFF_FFFF;
    $readmemh(window_file, window_words);
    if (window_word_bad(0) || window_words[0] == 0 || window_words[0] > 4) begin
      fail($sformatf("windows file %s could not be read", window_file));
      finish_run();
    end
    window_phases = int'(window_words[0]);
    index = 1;
    for (int phase = 0; phase < window_phases; phase++) begin
      if (window_word_bad(index + 3) || window_word_bad(index + 4 + 2 * int'(window_words[index + 3]) - 1)) begin
        fail($sformatf("phase %0d of %s is cut short", phase + 1, window_file));
        finish_run();
      end
      index += 4 + 2 * int'(window_words[index + 3]);
    end
    if (!window_word_bad(index)) begin
      fail($sformatf("%s holds more than %0d phases", window_file, window_phases));
      finish_run();
    end
  endtask

  // index of a phase's record in the windows file
  function automatic int window_phase_index(int phase);
    int index;
    index = 1;
    for (int i = 0; i < phase; i++)
      index += 4 + 2 * int'(window_words[index + 3]);
    return index;
  endfunction

  longint sample_edge [MAX_SAMPLES];
  int sample_candidates [MAX_SAMPLES];
  int sample_passes [MAX_SAMPLES];

  // Reads CANDIDATES and PASSES of the phase's slice back to back from the
  // phase's first group until every candidate of the phase has finished.
  task automatic sample_phase(int phase, output int samples);
    int index;
    int slice;
    int total;
    logic [31:0] value;
    index = window_phase_index(phase);
    slice = int'(window_words[index]);
    total = int'(window_words[index + 3]);
    samples = 0;
    wait (play_index >= int'(window_words[index + 1]));
    do begin
      slice_read(slice, CANDIDATES, value);
      sample_edge[samples] = edge_count;
      sample_candidates[samples] = int'(value);
      slice_read(slice, PASSES, value);
      sample_passes[samples] = int'(value);
      samples++;
    end while (sample_candidates[samples - 1] < total && samples < MAX_SAMPLES &&
               edge_count < play_first_edge + longint'(window_words[index + 2]) + 4000);
  endtask

  task automatic run_throughput();
    int samples [4];
    real interval [4];
    real passes [4];
    int mix [4][3];
    int span_first [4];
    int span_last [4];
    int worst;
    load_case(case_name);
    load_windows(case_name);
    reset_all();
    apply_case_config();
    seg_count = 0;
    seg_edge.delete();
    expected_index = 0;
    compare_segments = 1'b1;
    worst = -1;
    fork
      play();
      for (int phase = 0; phase < window_phases; phase++) begin
        int index;
        int formed;
        int backlog;
        int run_first;
        int best_length;
        int candidates;
        index = window_phase_index(phase);
        sample_phase(phase, samples[phase]);

        // longest run of samples in which the slice has a backlog
        span_first[phase] = -1;
        span_last[phase] = -1;
        best_length = 0;
        run_first = -1;
        for (int i = 0; i < samples[phase]; i++) begin
          formed = 0;
          for (int j = 0; j < int'(window_words[index + 3]); j++)
            if (play_first_edge + longint'(window_words[index + 4 + 2 * j]) + LANE_DELAY <= sample_edge[i])
              formed++;
          backlog = formed - sample_candidates[i];
          if (backlog < BACKLOG_LEAST) begin
            run_first = -1;
            continue;
          end
          if (run_first < 0)
            run_first = i;
          if (i - run_first > best_length) begin
            best_length = i - run_first;
            span_first[phase] = run_first;
            span_last[phase] = i;
          end
        end
        if (span_first[phase] < 0) begin
          fail($sformatf("slice %0d never had a backlog of %0d candidates", window_words[index], BACKLOG_LEAST));
          continue;
        end

        candidates = sample_candidates[span_last[phase]] - sample_candidates[span_first[phase]];
        interval[phase] = real'(sample_edge[span_last[phase]] - sample_edge[span_first[phase]]) / real'(candidates);
        passes[phase] = real'(sample_passes[span_last[phase]] - sample_passes[span_first[phase]]) / real'(candidates);

        // pass counts of the model's candidates, taken in window order
        mix[phase] = '{0, 0, 0};
        for (int j = sample_candidates[span_first[phase]]; j < sample_candidates[span_last[phase]]; j++)
          if (window_words[index + 5 + 2 * j] >= 1 && window_words[index + 5 + 2 * j] <= 3)
            mix[phase][window_words[index + 5 + 2 * j] - 1]++;
        $display("throughput slice %0d: backlog from cycle %0d to %0d, %0d candidates in %0d cycles, %0.2f cycles and %0.2f passes per candidate, %0.2f refits per candidate, %0d one-pass, %0d two-pass and %0d three-pass",
                 window_words[index], sample_edge[span_first[phase]], sample_edge[span_last[phase]], candidates,
                 sample_edge[span_last[phase]] - sample_edge[span_first[phase]], interval[phase], passes[phase],
                 passes[phase] - 1.0, mix[phase][0], mix[phase][1], mix[phase][2]);
        if (worst < 0 || interval[phase] > interval[worst])
          worst = phase;
      end
    join
    step();
    wait_hits_taken();
    wait_segments(expected_count, 20000);
    step(200);
    compare_segments = 1'b0;
    if (expected_index != expected_count)
      fail($sformatf("%0d segments seen, %0d expected", expected_index, expected_count));
    check_case_counters();
    if (worst < 0)
      return;
    $display("FIGURE fit_interval_cycles %0.2f", interval[worst]);
    $display("FIGURE refits_per_candidate %0.2f", passes[worst] - 1.0);
    // The bound is judged by sign-off's goal on this figure, so that a miss
    // stands out there while the run still serves the mutants and coverage.
    if (interval[worst] > FIT_INTERVAL_BOUND)
      $display("throughput: slice %0d finished a candidate every %0.2f cycles under a backlog, over the bound of %0.1f",
               window_words[window_phase_index(worst)], interval[worst], FIT_INTERVAL_BOUND);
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
      "throughput": run_throughput();
      "latency": run_latency();
      "backpressure": run_backpressure();
      "overlap": run_overlap();
      "wrap": run_wrap();
      "drops": run_drops();
      "registers": run_registers();
      "ecc": run_ecc();
      "table_access": run_table_access();
      "resets": begin
        run_resets();
        run_modes();
      end
      "fitstress": run_fitstress();
      "modes": run_modes();
      "envelope": run_envelope();
      default: fail($sformatf("no run named %s", test_name));
    endcase
    step(20);
    finish_run();
  end

endmodule
