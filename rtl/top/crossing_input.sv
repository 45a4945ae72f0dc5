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
  input  logic [11:0] pin_crossing,
  input  logic [11:0] near_low,
  input  logic [11:0] near_high,
  input  logic [1:0]  hit_waiting,
  input  logic [1:0]  hit_leaving,
  input  logic [7:0]  slice_room,
  output logic        sent_clear,
  output logic        sent_restart_old,
  output logic [1:0]  sent_front,
  output logic [1:0]  sent_cut,
  output logic        sent_empty,
  output logic        sent_change_old,
  output logic        sent_gate,
  output logic [47:0] slice_crossing
);

  localparam logic [11:0] CROSSINGS = 12'd3564;
  localparam logic [11:0] MAX_STEP = 12'd64;
  localparam logic [11:0] HALF_ORBIT = 12'd1782;
  localparam int SEGMENTS = 3;
  localparam int COUNT_BITS = 13;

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

  // more than 64 crossings either way, as the slices judge a restart,
  // read from the plain difference so that no wrap is added first
  function automatic logic step_restarts(input logic [11:0] previous, input logic [11:0] bus);
    logic signed [12:0] step;
    step = $signed({1'b0, bus}) - $signed({1'b0, previous});
    return (step > 13'sd64 && step < 13'sd3500) || (step < -13'sd64 && step > -13'sd3500);
  endfunction

  function automatic logic [1:0] next_segment(input logic [1:0] index);
    return index == 2'd2 ? 2'd0 : index + 2'd1;
  endfunction

  // Two stages behind the pin register (crossing_pins). The log works on the
  // second, one cycle after the pin register, so that the waiting flags of
  // the same cycle have come over from the hit pins in a register of their
  // own.
  logic [11:0] slot_crossing;
  logic [11:0] slot_before;
  logic [1:0]  slot_waiting;
  logic [1:0]  slot_leaving;
  logic        rooms_now;
  logic        rooms_last;
  logic        rooms_slot;

  assign rooms_now = &slice_room;

  always_ff @(posedge clk) begin
    slot_crossing <= pin_crossing;
    slot_before <= slot_crossing;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_waiting <= 2'b00;
      slot_leaving <= 2'b00;
      rooms_last <= 1'b1;
      rooms_slot <= 1'b1;
    end else begin
      slot_waiting <= hit_waiting;
      slot_leaving <= hit_leaving;
      rooms_last <= rooms_now;
      rooms_slot <= rooms_last;
    end
  end

  logic [1:0] started;
  logic [3:0] gap;
  logic       gate;
  logic       change;
  logic       jump_in;

  assign gate = !rooms_slot || gap != 4'd0;

  // The pin register's value restarts the sequence when it lies outside the
  // window of 64 crossings either way around the value before it, whose
  // ends come registered from crossing_pins, so that no subtraction stands
  // behind the long way from the pins.
  logic [11:0] slot_near_low;
  logic [11:0] slot_near_high;
  logic        slot_near;
  logic        slot_restart;

  always_ff @(posedge clk) begin
    slot_near_low <= near_low;
    slot_near_high <= near_high;
  end

  assign slot_near = slot_near_low <= slot_near_high ?
                     pin_crossing >= slot_near_low && pin_crossing <= slot_near_high :
                     pin_crossing >= slot_near_low || pin_crossing <= slot_near_high;
  assign slot_restart = !slot_near;

  // the slot's change and whether it restarts, worked out a cycle ahead
  always_ff @(posedge clk) begin
    change <= pin_crossing != slot_crossing;
    jump_in <= slot_restart;
  end

  // log segments, kept in a ring
  // A segment holds the changes between two places where hits wait. Before
  // its first restart it counts the crossings that the old sequence advances
  // (advance). After one it counts every window that the restarts leave
  // behind plus the new sequence's advance (total), keeps that count modulo
  // the orbit (offset) and the value to jump to (target), which is the last
  // restart's value less the offset, so that the count ends on the last
  // restart's own windows. last is the latest value.
  logic [COUNT_BITS-1:0] seg_advance [SEGMENTS];
  logic                  seg_jump    [SEGMENTS];
  logic [COUNT_BITS-1:0] seg_total   [SEGMENTS];
  logic [11:0]           seg_offset  [SEGMENTS];
  logic [11:0]           seg_target  [SEGMENTS];
  logic [11:0]           seg_last    [SEGMENTS];
  logic [1:0]            front;
  logic [1:0]            seg_count;
  logic [11:0]           pass_crossing;

  // waiting hits, each at the end of a segment
  logic [1:0] head_on;
  logic [1:0] head_segment [2];

  // front and tail segments
  logic [1:0]            tail;
  logic [COUNT_BITS-1:0] front_advance;
  logic                  front_jump;
  logic [COUNT_BITS-1:0] front_total;
  logic [11:0]           front_target;
  logic [11:0]           front_last;
  logic                  front_done;
  logic                  log_empty;

  assign tail = seg_count == 2'd1 ? front : seg_count == 2'd2 ? next_segment(front) : next_segment(next_segment(front));

  always_comb begin
    front_advance = seg_advance[0];
    front_jump = seg_jump[0];
    front_total = seg_total[0];
    front_target = seg_target[0];
    front_last = seg_last[0];
    for (int k = 1; k < SEGMENTS; k++) begin
      if (front == 2'(k)) begin
        front_advance = seg_advance[k];
        front_jump = seg_jump[k];
        front_total = seg_total[k];
        front_target = seg_target[k];
        front_last = seg_last[k];
      end
    end
  end

  assign front_done = front_advance == '0 && !front_jump && pass_crossing == front_last;

  // this cycle's slot: heads, one replay step, then the change
  logic [1:0] head_new;
  logic [1:0] staying;
  logic       head_at_front;
  logic       head_at_tail;
  logic       lockstep;

  // A hit that waits in this slot and is taken in the next needs no cut,
  // since a change logged now is replayed no earlier than the next slot,
  // which reaches the slices with the hit and behind it.
  assign staying = slot_waiting & ~slot_leaving;
  assign head_new = slot_waiting & ~head_on;
  assign head_at_front = (slot_waiting[0] && head_on[0] && head_segment[0] == front) ||
                         (slot_waiting[1] && head_on[1] && head_segment[1] == front);
  assign head_at_tail = (staying[0] && (head_new[0] || head_segment[0] == tail)) ||
                        (staying[1] && (head_new[1] || head_segment[1] == tail));
  assign lockstep = started[1] ? log_empty && slot_waiting == 2'b00 && !(jump_in && gate) : 1'b1;

  // replay step on the front segment
  // A jump takes two cycles: the first works out where it goes into
  // registers, the second makes it, so that neither cycle holds both the
  // target's arithmetic and the log's update behind it.
  logic [11:0]           replay_pass;
  logic [COUNT_BITS-1:0] replay_advance;
  logic                  replay_jump;
  logic                  replay_shift;
  logic                  replay_jumped;
  logic                  replay_ends_jump;
  logic                  jump_ready;
  logic                  settling;
  logic                  jump_direct;
  logic [11:0]           jump_value;
  logic                  jump_plan;
  logic                  target_known;
  logic [11:0]           target_value;
  logic [11:0]           step;


  // the steps' values, worked out side by side
  logic [11:0] pass_ahead;
  logic [11:0] pass_plus;
  logic [11:0] pass_back;
  logic [11:0] pass_ahead_half;
  logic        last_near;

  assign pass_ahead = add_mod(pass_crossing, MAX_STEP);
  assign pass_plus = add_mod(pass_crossing, {5'd0, front_advance[6:0]});
  assign pass_back = sub_mod(pass_crossing, MAX_STEP);
  assign pass_ahead_half = add_mod(pass_crossing, HALF_ORBIT);
  assign last_near = sub_mod(front_last, pass_crossing) <= MAX_STEP || sub_mod(pass_crossing, front_last) <= MAX_STEP;
  assign jump_plan = front_advance == '0 && front_jump && !jump_ready && target_known;

  always_comb begin
    replay_pass = pass_crossing;
    replay_advance = front_advance;
    replay_jump = front_jump;
    replay_shift = 1'b0;
    replay_jumped = 1'b0;
    replay_ends_jump = 1'b0;
    step = '0;
    if (front_advance != '0) begin
      step = front_advance > COUNT_BITS'(MAX_STEP) ? MAX_STEP : front_advance[11:0];
      replay_pass = front_advance > COUNT_BITS'(MAX_STEP) ? pass_ahead : pass_plus;
      replay_advance = front_advance - COUNT_BITS'(step);
    end else if (front_jump) begin
      if (jump_ready && !gate) begin
        replay_jumped = 1'b1;
        replay_pass = jump_value;
        if (jump_direct) begin
          replay_jump = 1'b0;
          replay_advance = front_total;
          replay_ends_jump = 1'b1;
        end
      end
    end else if (pass_crossing != front_last) begin
      // back to the latest value, which later small steps can move either way
      replay_pass = last_near ? front_last : pass_back;
    end else begin
      replay_shift = seg_count != 2'd1 && !head_at_front;
    end
  end

  // the change, into the tail or into a new segment behind a waiting hit
  // Every change is either followed or logged, so the latest value logged
  // is the previous slot's and needs no register of its own. The furthest
  // value of the latest sequence (log_reach) is kept apart from the ring, so
  // the change's arithmetic starts from registers. A new segment starts at
  // the latest value and first climbs back to the furthest, which closes
  // nothing. Each segment works out its own next values in parallel, and
  // the target is chosen last.
  logic [11:0] log_reach;
  logic [1:0]  target;
  logic [11:0] gain;
  logic [11:0] climb;
  logic        ahead;
  logic [13:0] offset_sum [SEGMENTS];
  logic [11:0] offset_gain [SEGMENTS];

  assign target = head_at_tail ? next_segment(tail) : tail;
  // The gain is added as its plain difference, with the orbit added back
  // when it wraps. The difference is registered a cycle ahead, from the pin
  // register's value against each of the two values that the furthest one
  // can take, so that the log's counts and offsets start from a register.
  // While the pipeline is starting, the log follows the pins and no count
  // reads the gain; from the second cycle after reset on, gain_raw equals
  // slot_crossing - log_reach.
  logic signed [12:0] gain_raw;
  logic               gain_wraps;
  logic [11:0]        reach_next;
  logic               reach_follows;
  logic signed [12:0] gain_from_slot;
  logic signed [12:0] gain_from_reach;

  assign gain_from_slot = $signed({1'b0, pin_crossing}) - $signed({1'b0, slot_crossing});
  assign gain_from_reach = $signed({1'b0, pin_crossing}) - $signed({1'b0, log_reach});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_raw <= '0;
    end else begin
      gain_raw <= reach_follows ? gain_from_slot : gain_from_reach;
    end
  end

  // three segments: two cuts, one for each stream's waiting hit
  ring_room : assert property (@(posedge clk) disable iff (!rst_n)
    !(!lockstep && change && head_at_tail && seg_count == 2'd3))
    else $error("a change found no free log segment");

  // A hit leaves either with no change logged behind it or from the front,
  // so the log never keeps a cut whose hit has gone.
  for (genvar q = 0; q < 2; q++) begin : g_leave
    leave_cut : assert property (@(posedge clk) disable iff (!rst_n)
      slot_waiting[q] && slot_leaving[q] && head_on[q] |-> head_segment[q] == tail || head_segment[q] == front)
      else $error("hit %0d left with a cut behind the log's front", q);
  end

  // the registered gain against the difference that it stands for
  gain_register : assert property (@(posedge clk) disable iff (!rst_n)
    started[1] |-> gain_raw == $signed({1'b0, slot_crossing}) - $signed({1'b0, log_reach}))
    else $error("registered gain differs from the log's difference");

  assign gain_wraps = gain_raw < 0;
  assign gain = gain_wraps ? 12'(gain_raw + 13'sd3564) : 12'(gain_raw);
  assign ahead = gain_wraps ? gain_raw <= -13'sd1783 : gain_raw != 13'sd0 && gain_raw <= 13'sd1781;
  assign reach_follows = lockstep || (change && (jump_in || ahead));
  assign reach_next = reach_follows ? slot_crossing : log_reach;
  assign climb = sub_mod(log_reach, slot_before);

  // A folded restart jumps to its own value less the windows carried, which
  // the offset counts, so each segment keeps its jump's value ready.
  logic [11:0] folded_target [SEGMENTS];

  // A new segment's offset starts at the gain alone; both are worked out
  // and the choice comes last.
  for (genvar k = 0; k < SEGMENTS; k++) begin : g_offset
    assign folded_target[k] = sub_mod(slot_crossing, seg_offset[k]);
    assign offset_sum[k] = $signed({2'b00, seg_offset[k]}) + 14'(gain_raw);
    assign offset_gain[k] = head_at_tail ? gain :
                            offset_sum[k][13] ? 12'(offset_sum[k] + 14'(CROSSINGS)) :
                            offset_sum[k] >= 14'(CROSSINGS) ? 12'(offset_sum[k] - 14'(CROSSINGS)) :
                            offset_sum[k][11:0];
  end

  // next state
  logic [COUNT_BITS-1:0] n_advance [SEGMENTS];
  logic                  n_jump    [SEGMENTS];
  logic [COUNT_BITS-1:0] n_total   [SEGMENTS];
  logic [11:0]           n_offset  [SEGMENTS];
  logic [11:0]           n_target  [SEGMENTS];
  logic [11:0]           n_last    [SEGMENTS];
  logic [1:0]            n_front;
  logic [1:0]            n_count;
  logic [11:0]           n_pass;
  logic [1:0]            n_head_segment [2];
  logic                  jump_passed;

  always_comb begin
    logic [COUNT_BITS-1:0] advance;
    logic                  jumping;
    logic [COUNT_BITS-1:0] total;

    n_front = front;
    n_count = seg_count;
    n_pass = pass_crossing;
    n_head_segment = head_segment;
    jump_passed = 1'b0;

    if (lockstep) begin
      n_pass = slot_crossing;
      jump_passed = started[1] && jump_in;
    end else begin
      n_pass = replay_pass;
      jump_passed = replay_jumped;
      if (replay_shift) begin
        n_front = next_segment(front);
        n_count = seg_count - 2'd1;
      end
      if (change && head_at_tail) begin
        n_count = n_count + 2'd1;
      end
      for (int q = 0; q < 2; q++) begin
        if (head_new[q]) begin
          n_head_segment[q] = tail;
        end
      end
    end

    for (int k = 0; k < SEGMENTS; k++) begin
      // after the replay step
      advance = seg_advance[k];
      jumping = seg_jump[k];
      total = seg_total[k];
      if (!lockstep && front == 2'(k)) begin
        advance = replay_advance;
        jumping = replay_jump;
        if (replay_ends_jump) begin
          total = '0;
        end
      end

      n_advance[k] = advance;
      n_jump[k] = jumping;
      n_total[k] = total;
      n_offset[k] = seg_offset[k];
      n_target[k] = seg_target[k];
      n_last[k] = seg_last[k];

      if (lockstep) begin
        if (front == 2'(k)) begin
          n_last[k] = slot_crossing;
        end
      end else if (change && target == 2'(k)) begin
        if (head_at_tail) begin
          advance = COUNT_BITS'(climb);
          jumping = 1'b0;
          total = '0;
        end
        n_advance[k] = advance;
        n_jump[k] = jumping;
        n_total[k] = total;
        if (head_at_tail) begin
          n_offset[k] = '0;
        end
        if (jump_in) begin
          n_target[k] = jumping && !head_at_tail ? folded_target[k] : slot_crossing;
          if (!jumping) begin
            n_jump[k] = 1'b1;
            n_total[k] = '0;
            n_offset[k] = '0;
          end
        end else if (ahead) begin
          if (jumping) begin
            n_total[k] = total + COUNT_BITS'(gain_raw) + (gain_wraps ? COUNT_BITS'(CROSSINGS) : '0);
            n_offset[k] = offset_gain[k];
          end else begin
            n_advance[k] = advance + COUNT_BITS'(gain_raw) + (gain_wraps ? COUNT_BITS'(CROSSINGS) : '0);
          end
        end
        n_last[k] = slot_crossing;
      end
    end
  end

  // whether the log is empty, kept in a register because every choice of
  // the next slot hangs on it. It is worked out from the registered log and
  // this slot's change, so a log that the replay empties is seen empty a
  // slot late. A new hit held for that waits at the pins with no cut and
  // is taken in the cycle after, unless a restart comes.

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      log_empty <= 1'b1;
    end else begin
      log_empty <= seg_count == 2'd1 && front_done && (lockstep || !change);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      log_reach <= '0;
    end else begin
      log_reach <= reach_next;
    end
  end

  // After a jump the value passed on climbs through the windows that it
  // carries (settling), and until it is through, a hit presented after the
  // restart is kept back, since the windows' numbers are not yet its own.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settling <= 1'b0;
    end else if (replay_ends_jump) begin
      settling <= front_total != '0;
    end else if (lockstep || replay_shift || front_advance == '0) begin
      settling <= 1'b0;
    end
  end

  // the planned jump, in two steps (its target, then its value), dropped
  // when it is made, when the front moves on and when a restart joins the
  // front segment, which moves its target
  logic drop_plan;

  assign drop_plan = lockstep || replay_jumped || replay_shift || (change && jump_in && target == front);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      target_known <= 1'b0;
      target_value <= '0;
      jump_ready <= 1'b0;
      jump_direct <= 1'b0;
      jump_value <= '0;
    end else if (drop_plan) begin
      target_known <= 1'b0;
      jump_ready <= 1'b0;
    end else begin
      if (front_advance == '0 && front_jump && !target_known) begin
        target_known <= 1'b1;
        target_value <= front_target;
      end
      if (jump_plan) begin
        // too close to the target to be read as a restart: jump half an orbit first
        jump_ready <= 1'b1;
        jump_direct <= step_restarts(pass_crossing, target_value);
        jump_value <= step_restarts(pass_crossing, target_value) ? target_value : pass_ahead_half;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 2'b00;
      gap <= '0;
      front <= '0;
      seg_count <= 2'd1;
      head_on <= 2'b00;
      for (int q = 0; q < 2; q++) begin
        head_segment[q] <= '0;
      end
      for (int k = 0; k < SEGMENTS; k++) begin
        seg_advance[k] <= '0;
        seg_jump[k] <= 1'b0;
        seg_total[k] <= '0;
        seg_offset[k] <= '0;
        seg_target[k] <= '0;
        seg_last[k] <= '0;
      end
    end else begin
      started <= {started[0], 1'b1};
      gap <= jump_passed ? RESTART_GAP : gap - 4'(gap != 4'd0);
      front <= n_front;
      seg_count <= n_count;
      head_on <= slot_waiting;
      head_segment <= n_head_segment;
      for (int k = 0; k < SEGMENTS; k++) begin
        seg_advance[k] <= n_advance[k];
        seg_jump[k] <= n_jump[k];
        seg_total[k] <= n_total[k];
        seg_offset[k] <= n_offset[k];
        seg_target[k] <= n_target[k];
        seg_last[k] <= n_last[k];
      end
    end
  end

  // The value passed on and its copies, one per slice so that each is placed by its slice
  always_ff @(posedge clk) begin
    pass_crossing <= n_pass;
    slice_crossing <= {4{pass_crossing}};
  end

  // What the pins' side needs to know (hit_gate)
  // A hit must reach the slices after every restart presented before it and
  // before every one presented after it. The log sends, for the pin cycle
  // after next, whether a restart waits in it, the change and restart of the
  // slot that it has seen and not yet logged, whether it is empty, whether
  // a restart could be held back, which waiting hit stands at its front and
  // which has changes logged behind it (a cut).
  logic       slot_change;
  logic [SEGMENTS-1:0] active;
  logic       log_restart;
  logic       gate_soon;

  assign slot_change = pin_crossing != slot_crossing;
  assign gate_soon = gate || !rooms_last || !rooms_now || jump_passed;

  always_comb begin
    for (int k = 0; k < SEGMENTS; k++) begin
      active[k] = 2'(k) == front || (seg_count != 2'd1 && 2'(k) == next_segment(front)) ||
                  (seg_count == 2'd3);
    end
  end

  assign log_restart = jump_ready || settling || (active[0] && seg_jump[0]) || (active[1] && seg_jump[1]) ||
                       (active[2] && seg_jump[2]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sent_clear <= 1'b0;
      sent_restart_old <= 1'b0;
      sent_front <= 2'b00;
      sent_cut <= 2'b00;
      sent_empty <= 1'b0;
      sent_change_old <= 1'b0;
      sent_gate <= 1'b1;
    end else begin
      sent_clear <= !log_restart && !(change && jump_in && !lockstep);
      sent_restart_old <= slot_restart;
      for (int q = 0; q < 2; q++) begin
        sent_front[q] <= slot_waiting[q] && (head_on[q] ? head_segment[q] == front && front_done : log_empty);
        sent_cut[q] <= slot_waiting[q] && ((head_on[q] && head_segment[q] != tail) ||
                                           (!lockstep && change && head_at_tail && staying[q]));
      end
      sent_empty <= log_empty && (lockstep || !change);
      sent_change_old <= slot_change;
      sent_gate <= gate_soon;
    end
  end

endmodule
