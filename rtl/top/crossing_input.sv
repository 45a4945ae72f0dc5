// Crossing number pipeline and the order of hits against it.
// The slices see a hit ahead of every crossing number presented after it, so
// while a hit waits at the pins the value passed on stays at the hit's place,
// and later changes wait in a log of up to three segments, cut where waiting
// hits stand. Each segment is replayed in steps that the slices read as the
// pins' own: a run of small steps stays small, and a restart stays one jump.
// A restart is passed on only while every slice path has room and no other
// restart is on its way, so a slice never holds more than one. Several
// restarts in one segment are folded into one jump followed by as many empty
// windows as they closed between them.
module crossing_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [11:0] crossing_number,
  input  logic [1:0]  hit_valid,
  input  logic [1:0]  hit_ready,
  input  logic [1:0]  hit_waiting,
  input  logic [7:0]  slice_room,
  output logic [1:0]  take_allow,
  output logic [47:0] slice_crossing
);

  localparam logic [11:0] CROSSINGS = 12'd3564;
  localparam logic [11:0] MAX_STEP = 12'd64;
  localparam logic [11:0] HALF_ORBIT = 12'd1782;
  localparam int SEGMENTS = 3;
  localparam int COUNT_BITS = 20;

  // A restart passed on keeps the next one back for this many cycles, which
  // covers the way to the slices' room flags and back.
  localparam logic [3:0] RESTART_GAP = 4'd12;

  function automatic logic [11:0] sub_mod(input logic [11:0] a, input logic [11:0] b);
    logic [12:0] difference;
    difference = {1'b0, a} - {1'b0, b};
    return difference[12] ? a - b + CROSSINGS : difference[11:0];
  endfunction

  function automatic logic [11:0] add_mod(input logic [11:0] a, input logic [11:0] b);
    logic [12:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return sum >= {1'b0, CROSSINGS} ? 12'(sum - {1'b0, CROSSINGS}) : sum[11:0];
  endfunction

  // (a - b) mod 3564 lies in 1..1781, as the slices judge an advance
  function automatic logic is_ahead(input logic [11:0] a, input logic [11:0] b);
    logic [11:0] step;
    step = sub_mod(a, b);
    return step != 12'd0 && step <= 12'd1781;
  endfunction

  // more than 64 crossings either way, as the slices judge a restart
  function automatic logic step_restarts(input logic [11:0] previous, input logic [11:0] bus);
    logic [11:0] step;
    step = sub_mod(bus, previous);
    return step > MAX_STEP && step < CROSSINGS - MAX_STEP;
  endfunction

  // pin register and the value before it
  logic [11:0] pin_crossing;
  logic [11:0] pin_before;

  always_ff @(posedge clk) begin
    pin_crossing <= crossing_number;
    pin_before <= pin_crossing;
  end

  logic [1:0] started;
  logic       rooms_high;
  logic       rooms_next;
  logic [3:0] gap;
  logic       gate;
  logic       gate_next;
  logic       change;
  logic       jump_in;

  assign rooms_next = &slice_room;
  assign gate = !rooms_high || gap != 4'd0;
  assign change = pin_crossing != pin_before;
  assign jump_in = change && step_restarts(pin_before, pin_crossing);

  // log segments
  // A segment holds the changes between two places where hits wait. Before
  // its first restart it counts the crossings that the old sequence advances
  // (advance). After one it counts every window that the restarts leave
  // behind plus the new sequence's advance (total), and keeps the value to
  // jump to (target), chosen so that this count ends on the last restart's
  // own windows. reach is the furthest value, last the latest.
  logic [COUNT_BITS-1:0] seg_advance [SEGMENTS];
  logic                  seg_jump    [SEGMENTS];
  logic [COUNT_BITS-1:0] seg_total   [SEGMENTS];
  logic [11:0]           seg_target  [SEGMENTS];
  logic [11:0]           seg_reach   [SEGMENTS];
  logic [11:0]           seg_last    [SEGMENTS];
  logic [1:0]            seg_count;
  logic [11:0]           pass_crossing;

  // waiting hits, each at the end of a segment
  logic [1:0] head_on;
  logic [1:0] head_at [2];

  logic log_empty;
  logic front_done;

  assign front_done = seg_advance[0] == '0 && !seg_jump[0] && pass_crossing == seg_last[0];
  assign log_empty = seg_count == 2'd1 && front_done;

  // this cycle's slot: heads, then the change, then one replay step
  logic [1:0] head_new;
  logic       head_ahead;
  logic       lockstep;

  assign head_new = hit_waiting & ~head_on;
  assign lockstep = started[1] ? log_empty && hit_waiting == 2'b00 && !(jump_in && gate) : 1'b1;

  // the next state, built in steps
  logic [COUNT_BITS-1:0] n_advance [SEGMENTS];
  logic                  n_jump    [SEGMENTS];
  logic [COUNT_BITS-1:0] n_total   [SEGMENTS];
  logic [11:0]           n_target  [SEGMENTS];
  logic [11:0]           n_reach   [SEGMENTS];
  logic [11:0]           n_last    [SEGMENTS];
  logic [1:0]            n_count;
  logic [11:0]           n_pass;
  logic [1:0]            n_head_on;
  logic [1:0]            n_head_at [2];
  logic                  jump_passed;

  always_comb begin
    logic [11:0] step;
    logic [11:0] distance;
    logic        shift;
    logic [1:0]  tail;
    logic        head_at_tail;
    logic [11:0] gain;

    for (int k = 0; k < SEGMENTS; k++) begin
      n_advance[k] = seg_advance[k];
      n_jump[k] = seg_jump[k];
      n_total[k] = seg_total[k];
      n_target[k] = seg_target[k];
      n_reach[k] = seg_reach[k];
      n_last[k] = seg_last[k];
    end
    n_count = seg_count;
    n_pass = pass_crossing;
    n_head_on = hit_waiting;
    n_head_at = head_at;
    jump_passed = 1'b0;
    shift = 1'b0;

    if (lockstep) begin
      n_pass = pin_crossing;
      n_reach[0] = pin_crossing;
      n_last[0] = pin_crossing;
      jump_passed = started[1] && jump_in;
    end else begin
      // one replay step on the front segment
      if (seg_advance[0] != '0) begin
        step = seg_advance[0] > COUNT_BITS'(MAX_STEP) ? MAX_STEP : seg_advance[0][11:0];
        n_pass = add_mod(pass_crossing, step);
        n_advance[0] = seg_advance[0] - COUNT_BITS'(step);
      end else if (seg_jump[0]) begin
        if (!gate) begin
          jump_passed = 1'b1;
          if (step_restarts(pass_crossing, seg_target[0])) begin
            n_pass = seg_target[0];
            n_jump[0] = 1'b0;
            n_advance[0] = seg_total[0];
            n_total[0] = '0;
          end else begin
            // too close to the target to be read as a restart: jump half an orbit first
            n_pass = add_mod(pass_crossing, HALF_ORBIT);
          end
        end
      end else if (pass_crossing != seg_last[0]) begin
        // back to the latest value, which later small steps can move either way
        if (is_ahead(seg_last[0], pass_crossing)) begin
          distance = sub_mod(seg_last[0], pass_crossing);
          step = distance > MAX_STEP ? MAX_STEP : distance;
          n_pass = add_mod(pass_crossing, step);
        end else begin
          distance = sub_mod(pass_crossing, seg_last[0]);
          step = distance > MAX_STEP ? MAX_STEP : distance;
          n_pass = sub_mod(pass_crossing, step);
        end
      end else if (seg_count != 2'd1 &&
                   !(head_on[0] && hit_waiting[0] && head_at[0] == 2'd0) &&
                   !(head_on[1] && hit_waiting[1] && head_at[1] == 2'd0)) begin
        shift = 1'b1;
      end

      if (shift) begin
        for (int k = 0; k < SEGMENTS - 1; k++) begin
          n_advance[k] = seg_advance[k + 1];
          n_jump[k] = seg_jump[k + 1];
          n_total[k] = seg_total[k + 1];
          n_target[k] = seg_target[k + 1];
          n_reach[k] = seg_reach[k + 1];
          n_last[k] = seg_last[k + 1];
        end
        n_count = seg_count - 2'd1;
        for (int q = 0; q < 2; q++) begin
          n_head_at[q] = head_at[q] - 2'(head_at[q] != 2'd0);
        end
      end

      // new waiting hits stand at the end of the last segment
      tail = n_count - 2'd1;
      for (int q = 0; q < 2; q++) begin
        if (head_new[q]) begin
          n_head_at[q] = tail;
        end
      end

      // the change goes into the last segment, or a new one behind a waiting hit
      head_ahead = 1'b0;
      for (int q = 0; q < 2; q++) begin
        head_at_tail = n_head_on[q] && n_head_at[q] == tail;
        head_ahead = head_ahead || head_at_tail;
      end
      if (change) begin
        if (head_ahead) begin
          tail = n_count;
          n_count = n_count + 2'd1;
          n_advance[tail] = '0;
          n_jump[tail] = 1'b0;
          n_total[tail] = '0;
          n_reach[tail] = n_last[tail - 2'd1];
          n_last[tail] = n_last[tail - 2'd1];
        end
        if (jump_in) begin
          if (!n_jump[tail]) begin
            n_jump[tail] = 1'b1;
            n_total[tail] = '0;
            n_target[tail] = pin_crossing;
          end else begin
            n_target[tail] = add_mod(sub_mod(pin_crossing, n_reach[tail]), n_target[tail]);
          end
          n_reach[tail] = pin_crossing;
        end else if (is_ahead(pin_crossing, n_reach[tail])) begin
          gain = sub_mod(pin_crossing, n_reach[tail]);
          if (n_jump[tail]) begin
            n_total[tail] = n_total[tail] + COUNT_BITS'(gain);
          end else begin
            n_advance[tail] = n_advance[tail] + COUNT_BITS'(gain);
          end
          n_reach[tail] = pin_crossing;
        end
        n_last[tail] = pin_crossing;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 2'b00;
      rooms_high <= 1'b1;
      gap <= '0;
      seg_count <= 2'd1;
      head_on <= 2'b00;
      for (int q = 0; q < 2; q++) begin
        head_at[q] <= 2'd0;
      end
      for (int k = 0; k < SEGMENTS; k++) begin
        seg_advance[k] <= '0;
        seg_jump[k] <= 1'b0;
        seg_total[k] <= '0;
        seg_target[k] <= '0;
        seg_reach[k] <= '0;
        seg_last[k] <= '0;
      end
    end else begin
      started <= {started[0], 1'b1};
      rooms_high <= rooms_next;
      gap <= jump_passed ? RESTART_GAP : gap - 4'(gap != 4'd0);
      seg_count <= n_count;
      head_on <= n_head_on;
      head_at <= n_head_at;
      for (int k = 0; k < SEGMENTS; k++) begin
        seg_advance[k] <= n_advance[k];
        seg_jump[k] <= n_jump[k];
        seg_total[k] <= n_total[k];
        seg_target[k] <= n_target[k];
        seg_reach[k] <= n_reach[k];
        seg_last[k] <= n_last[k];
      end
    end
  end

  // The value passed on and its copies, one per slice so that each is placed by its slice
  always_ff @(posedge clk) begin
    pass_crossing <= n_pass;
    slice_crossing <= {4{pass_crossing}};
  end

  // Which pins may take a hit in the next cycle
  // Decided from the registered log and this cycle's pins: a waiting hit goes
  // when the value passed on stands at its place, and a new one only while
  // the log is empty and stays so through the slots still to come.
  logic [1:0] waiting_now;
  logic       slot_before_kept;
  logic       slot_now_kept;
  logic       fresh_ok;
  logic [1:0] head_ok;

  assign gate_next = !rooms_next || gap > 4'd1;
  assign waiting_now = hit_valid & ~hit_ready;
  assign slot_before_kept = !(change && (hit_waiting != 2'b00 || (jump_in && gate)));
  assign slot_now_kept = !(crossing_number != pin_crossing && (waiting_now != 2'b00 || gate_next || jump_passed));
  assign fresh_ok = log_empty && slot_before_kept && slot_now_kept;

  for (genvar q = 0; q < 2; q++) begin : g_allow
    assign head_ok[q] = hit_waiting[q] ?
                        (head_on[q] ? head_at[q] == 2'd0 && front_done : log_empty) :
                        log_empty && slot_before_kept;
    assign take_allow[q] = waiting_now[q] ? head_ok[q] : fresh_ok;
  end

endmodule
