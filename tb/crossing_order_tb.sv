// Order of hits and crossing numbers at the slice ports against the pins
`timescale 1ns/1ps

module crossing_order_tb;

  localparam int CROSSINGS = 3564;
  localparam int LENGTH = 17;
  localparam int HITS = 1 << 16;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [11:0] crossing_number = 12'd100;
  logic [1:0]  hit_valid = 2'b00;
  logic [1:0]  hit_ready;
  logic [25:0] hit_data [2];
  logic [7:0]  slice_room = 8'hff;
  logic [1:0]  out_valid;
  logic [25:0] out_data [2];
  logic [1:0]  out_waiting;
  logic [1:0]  take_allow;
  logic [47:0] slice_crossing;

  always #5 clk = !clk;

  for (genvar q = 0; q < 2; q++) begin : g_input
    hit_input u_hit_input (
      .clk         (clk),
      .rst_n       (rst_n),
      .hit_valid   (hit_valid[q]),
      .hit_ready   (hit_ready[q]),
      .hit_data    (hit_data[q]),
      .slice_room  (slice_room[4*q +: 4]),
      .take_allow  (take_allow[q]),
      .out_valid   (out_valid[q]),
      .out_data    (out_data[q]),
      .out_waiting (out_waiting[q])
    );
  end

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
  logic [1:0]  hit_leaving;

  assign hit_leaving = out_waiting & hit_ready;

  crossing_pins u_crossing_pins (
    .clk              (clk),
    .rst_n            (rst_n),
    .crossing_number  (crossing_number),
    .pin_crossing     (pin_crossing),
    .near_low         (near_low),
    .near_high        (near_high),
    .sent_change_new  (sent_change_new),
    .sent_restart_new (sent_restart_new)
  );

  crossing_input u_crossing_input (
    .clk              (clk),
    .rst_n            (rst_n),
    .pin_crossing     (pin_crossing),
    .near_low         (near_low),
    .near_high        (near_high),
    .hit_waiting      (out_waiting),
    .hit_leaving      (hit_leaving),
    .slice_room       (slice_room),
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
    .rst_n            (rst_n),
    .hit_valid        (hit_valid),
    .hit_ready        (hit_ready),
    .hit_waiting      (out_waiting),
    .slice_room       (slice_room),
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

  // window closing as a slice does it
  typedef struct {
    bit known;
    int bus;
    int closed;
    longint windows;
    int restarts;
  } view_t;

  function automatic int sub_mod(int a, int b);
    return ((a - b) % CROSSINGS + CROSSINGS) % CROSSINGS;
  endfunction

  function automatic void apply(ref view_t view, input int bus);
    int step;
    int target;
    if (!view.known) begin
      view.known = 1;
      view.bus = bus;
      view.closed = sub_mod(bus, LENGTH);
      return;
    end
    step = sub_mod(bus, view.bus);
    target = sub_mod(bus, LENGTH);
    if (step > 64 && step < CROSSINGS - 64) begin
      view.restarts++;
      view.closed = target;
    end else if (sub_mod(target, view.closed) inside {[1:1781]}) begin
      view.windows += sub_mod(target, view.closed);
      view.closed = target;
    end
    view.bus = bus;
  endfunction

  view_t pins;
  view_t ports;

  // each hit's view at the pins when presented, and at the ports when delivered
  int     pin_closed [HITS];
  longint pin_windows [HITS];
  int     pin_restarts [HITS];
  bit     pin_seen [HITS];
  int     pin_cycle [HITS];
  int     last_pin_restarts;
  int     last_port_restarts;
  int     errors = 0;
  int     checked = 0;
  int     next_id = 0;
  int     presented [2];
  bit     fresh [2];
  longint port_windows_at_last;
  longint port_base;
  longint pin_base;
  longint pins_before;
  bit     based = 1'b0;
  longint pin_windows_at_last;
  int     hits_taken = 0;
  int     restarts_passed = 0;
  int     last_pass_restart = -100;
  int     cycle = 0;
  int     seed = 1;
  int     mode = 0;
  int     trace_from = 0;
  logic [1:0]  taken;

  // Rate phases after the random part: a short wait of stream 0 at the
  // pins, then both streams offering a hit every cycle, stream 0 alone,
  // stream 0 one hit in four cycles, and a long wait of stream 0 with
  // stream 1 offering throughout.
  localparam int RANDOM_CYCLES = 60000;
  localparam int PHASE_CYCLES = 1500;
  localparam int PHASES = 4;
  localparam int SETTLE = 300;
  localparam int LONG_WAIT = 300;
  int phase = 0;
  int phase_cycle = 0;
  int rate_taken [PHASES + 1][2];
  int rate_offered [PHASES + 1][2];
  int during_wait = 0;

  function automatic bit offer(int q);
    case (phase)
      1: return 1'b1;
      2: return q == 0;
      3: return q == 1 || phase_cycle % 4 == 0;
      default: return 1'b1;
    endcase
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // delivery at the ports: hits of a cycle go ahead of that cycle's change
  task automatic port_cycle();
    for (int q = 0; q < 2; q++) begin
      if (out_valid[q]) begin
        int id;
        id = out_data[q][15:0];
        hits_taken++;
        if (!based || (pin_seen[id] && pin_cycle[id] < 30)) begin
          // presented before both views had a first value, so only a baseline
          last_port_restarts = ports.restarts;
          last_pin_restarts = pin_restarts[id];
          port_windows_at_last = ports.windows;
          pin_windows_at_last = pin_windows[id];
        end else if (!pin_seen[id]) begin
          fail($sformatf("hit %0d delivered but never presented", id));
        end else begin
          checked++;
          if (sub_mod(ports.closed, pin_closed[id]) inside {[1:1781]})
            fail($sformatf("hit %0d on stream %0d: last closed window %0d at the ports, ahead of %0d at the pins",
                           id, q, ports.closed, pin_closed[id]));
          if ((ports.restarts != last_port_restarts) != (pin_restarts[id] != last_pin_restarts))
            fail($sformatf("hit %0d: restart before it at the ports %0d, at the pins %0d",
                           id, ports.restarts != last_port_restarts, pin_restarts[id] != last_pin_restarts));
          if (ports.windows - port_base > pin_windows[id] - pin_base)
            fail($sformatf("hit %0d: %0d windows closed at the ports, more than %0d at the pins",
                           id, ports.windows - port_base, pin_windows[id] - pin_base));
          last_port_restarts = ports.restarts;
          last_pin_restarts = pin_restarts[id];
          port_windows_at_last = ports.windows;
          pin_windows_at_last = pin_windows[id];
        end
      end
    end
  endtask

  // stimulus
  int bus;
  int since_change;
  int period;

  function automatic int next_bus(int current);
    int roll;
    roll = $urandom_range(0, 99);
    if (mode == 1 && roll < 30) return (current + $urandom_range(65, CROSSINGS - 65)) % CROSSINGS;
    if (roll < 4) return (current + $urandom_range(65, CROSSINGS - 65)) % CROSSINGS;
    if (roll < 10) return (current + $urandom_range(2, 64)) % CROSSINGS;
    if (roll < 12) return (current + CROSSINGS - $urandom_range(1, 64)) % CROSSINGS;
    return (current + 1) % CROSSINGS;
  endfunction

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($urandom(seed));
    hit_data[0] = '0;
    hit_data[1] = '0;
    bus = 100;
    period = 3;
    since_change = 0;
    repeat (8) @(posedge clk);
    #1 rst_n = 1'b1;

    for (cycle = 0; cycle < RANDOM_CYCLES + PHASES * PHASE_CYCLES; cycle++) begin
      // pins of this cycle
      mode = (cycle / 5000) % 3;
      phase = cycle < RANDOM_CYCLES ? 0 : (cycle - RANDOM_CYCLES) / PHASE_CYCLES + 1;
      phase_cycle = (cycle - RANDOM_CYCLES) % PHASE_CYCLES;
      since_change++;
      if (since_change >= period) begin
        bus = phase > 0 ? (bus + 1) % CROSSINGS : next_bus(bus);
        since_change = 0;
        period = $urandom_range(3, 4);
      end
      crossing_number = 12'(bus);
      if (phase > 0) begin
        slice_room = phase_cycle < (phase == 4 ? LONG_WAIT : 12) ? 8'hfd : 8'hff;
      end else if (mode == 2) begin
        slice_room = ($urandom_range(0, 99) < 60) ? 8'hff : 8'($urandom());
      end else if ($urandom_range(0, 999) < 8) begin
        slice_room = 8'($urandom()) | 8'h0f;
      end else if ($urandom_range(0, 99) < 10) begin
        slice_room = 8'hff;
      end
      for (int q = 0; q < 2; q++) begin
        if (!hit_valid[q] && next_id < HITS && (phase > 0 ? offer(q) : $urandom_range(0, 99) < 45)) begin
          hit_valid[q] = 1'b1;
          hit_data[q] = 26'(next_id);
          presented[q] = next_id;
          next_id++;
          fresh[q] = 1'b1;
        end
      end

      // the pins' view: a hit presented now goes ahead of this cycle's change
      for (int q = 0; q < 2; q++) begin
        if (hit_valid[q] && fresh[q]) begin
          pin_closed[presented[q]] = pins.closed;
          pin_windows[presented[q]] = pins.windows;
          pin_restarts[presented[q]] = pins.restarts;
          pin_seen[presented[q]] = 1'b1;
          pin_cycle[presented[q]] = cycle;
          fresh[q] = 1'b0;
        end
      end
      if (cycle > 2) apply(pins, bus);

      #1;
      taken = hit_valid & hit_ready;
      if (phase > 0 && phase_cycle >= (phase == 4 ? LONG_WAIT : 0) + SETTLE) begin
        for (int q = 0; q < 2; q++) begin
          rate_taken[phase][q] += taken[q];
          rate_offered[phase][q] += hit_valid[q];
        end
      end
      if (phase == 4 && phase_cycle >= 50 && phase_cycle < LONG_WAIT - 50) during_wait += taken[1];
      @(posedge clk);
      #1;
      hit_valid = hit_valid & ~taken;
      if ($test$plusargs("trace") && cycle >= trace_from && cycle < trace_from + 120)
        $display("c%0d bus %0d valid %b ready %b allow %b outv %b wait %b empty %b lock %b pass %0d npass %0d cnt %0d front %0d adv %0d jump %b tot %0d target %0d last %0d heads %0d %0d",
                 cycle, bus, hit_valid, hit_ready, take_allow, out_valid, out_waiting, u_crossing_input.log_empty,
                 u_crossing_input.lockstep, u_crossing_input.pass_crossing, u_crossing_input.n_pass,
                 u_crossing_input.seg_count, u_crossing_input.front, u_crossing_input.front_advance,
                 u_crossing_input.front_jump, u_crossing_input.front_total, u_crossing_input.front_target,
                 u_crossing_input.front_last, u_crossing_input.head_segment[0],
                 u_crossing_input.head_segment[1]);
      // the ports' view, aligned to the pin register stage
      port_cycle();
      if (cycle > 3) begin
        if (ports.known && u_crossing_input.n_pass != 12'(ports.bus)) begin
          int step;
          step = sub_mod(u_crossing_input.n_pass, ports.bus);
          if (step > 64 && step < CROSSINGS - 64) begin
            restarts_passed++;
            if (cycle - last_pass_restart < 12)
              fail($sformatf("restarts passed on %0d cycles apart", cycle - last_pass_restart));
            last_pass_restart = cycle;
          end
        end
        apply(ports, u_crossing_input.n_pass);
      end
      // Both views have taken the same slots once the ports apply the one
      // the pins applied a cycle before, and their counts' offset then stands.
      if (!based && cycle >= 25 && u_crossing_input.lockstep) begin
        based = 1'b1;
        port_base = ports.windows;
        pin_base = pins_before;
      end
      pins_before = pins.windows;
    end

    // drain: steady bus, full room, no hits
    hit_valid = 2'b00;
    slice_room = 8'hff;
    for (int i = 0; i < 400; i++) begin
      since_change++;
      if (since_change >= 3) begin
        bus = (bus + 1) % CROSSINGS;
        since_change = 0;
      end
      crossing_number = 12'(bus);
      apply(pins, bus);
      @(posedge clk);
      #1;
      port_cycle();
      apply(ports, u_crossing_input.n_pass);
    end
    repeat (4) begin
      @(posedge clk);
      #1;
      apply(ports, u_crossing_input.n_pass);
    end
    if (ports.closed != pins.closed || ports.windows - port_base != pins.windows - pin_base)
      fail($sformatf("after draining: last closed %0d and %0d windows at the ports, %0d and %0d at the pins",
                     ports.closed, ports.windows - port_base, pins.closed, pins.windows - pin_base));
    $display("crossing order: %0d hits presented, %0d taken and checked, %0d restarts at the pins, %0d passed on, %0d windows",
             next_id, checked, pins.restarts, restarts_passed, pins.windows);
    // After a wait has passed, a stream takes a hit in every cycle in which
    // it offers one, so the count of offered cycles can only fall short by
    // a refusal now and then. While stream 0 waits, stream 1 is refused
    // only in the cycle after a crossing-number change that the gate has
    // not seen yet, about one cycle in three or four.
    for (int p = 1; p <= PHASES; p++) begin
      for (int q = 0; q < 2; q++) begin
        if (rate_offered[p][q] != 0) begin
          $display("crossing order: rate phase %0d stream %0d took %0d hits in %0d cycles with a hit offered",
                   p, q, rate_taken[p][q], rate_offered[p][q]);
          if (rate_taken[p][q] * 100 < rate_offered[p][q] * 98)
            fail($sformatf("rate phase %0d: stream %0d took %0d hits in %0d cycles with a hit offered",
                           p, q, rate_taken[p][q], rate_offered[p][q]));
        end
      end
    end
    $display("crossing order: stream 1 took %0d hits in %0d cycles while stream 0 waited", during_wait, LONG_WAIT - 100);
    if (during_wait * 100 < (LONG_WAIT - 100) * 60)
      fail($sformatf("stream 1 took %0d hits in %0d cycles while stream 0 waited", during_wait, LONG_WAIT - 100));
    if (checked < 1000) fail("too few hits checked");
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
