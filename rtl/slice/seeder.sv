// The seeder shifts the hit records of both superlayers into four registers per
// layer, and a record stream stops when its head is a window marker. Once both
// heads are markers, we plan the run of windows up to the earlier marker and
// evaluate one window per cycle in four stages (in-window test, per-layer
// minimum, mean-timer and laterality sums, decision). Every window becomes one
// segment queue entry, and a window that passes the layer count and the
// mean-timer test also leaves a candidate in a small queue for the
// lowest-numbered ready fit lane.
module seeder #(
  parameter int FIT_LANES = 2
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [4:0]           window_length,
  input  logic [3:0]           min_layers,
  input  logic                 meantimer_enable,

  input  logic [1:0]           record_valid,
  output logic [1:0]           record_ready,
  input  logic [47:0]          record_data,

  output logic                 entry_valid,
  output logic [11:0]          entry_window,
  output logic                 entry_candidate,
  input  logic [4:0]           entry_tag,
  input  logic                 entry_release,

  output logic [FIT_LANES-1:0] cand_valid,
  input  logic [FIT_LANES-1:0] cand_ready,
  output logic [152:0]         cand_data,

  output logic                 ev_window,
  output logic [1:0]           ev_overflow
);

  localparam int LAYERS = 8;
  localparam int DEPTH = 4;
  localparam int CROSSINGS = 3564;
  localparam int HALF_ORBIT = 1782;
  localparam int QUEUE_SLOTS = 32;
  localparam int CAND_SLOTS = 4;

  // Modular crossing arithmetic
  function automatic logic [11:0] crossing_next(input logic [11:0] crossing);
    if (crossing == 12'(CROSSINGS - 1)) begin
      return 12'd0;
    end
    return crossing + 12'd1;
  endfunction

  function automatic logic [11:0] crossing_offset(input logic [11:0] crossing, input logic [11:0] base);
    logic signed [13:0] raw;
    raw = signed'({2'b00, crossing}) - signed'({2'b00, base});
    if (raw < 0) begin
      raw = raw + 14'(CROSSINGS);
    end
    return raw[11:0];
  endfunction

  function automatic logic signed [12:0] crossing_distance(input logic [11:0] crossing, input logic [11:0] base);
    logic signed [13:0] raw;
    raw = signed'({2'b00, crossing}) - signed'({2'b00, base});
    if (raw >= 14'(HALF_ORBIT)) begin
      raw = raw - 14'(CROSSINGS);
    end
    else if (raw < -14'(HALF_ORBIT)) begin
      raw = raw + 14'(CROSSINGS);
    end
    return raw[12:0];
  endfunction

  // Record input buffers
  logic [1:0]  head_valid;
  logic [23:0] head_record [2];
  logic [1:0]  head_pop;

  for (genvar s = 0; s < 2; s++) begin : g_input
    logic [23:0] slot_record [2];
    logic        write_slot;
    logic        read_slot;
    logic [1:0]  count;
    logic        push;

    assign record_ready[s] = count != 2'd2;
    assign push = record_valid[s] & record_ready[s];

    always_ff @(posedge clk) begin
      if (push) begin
        slot_record[write_slot] <= record_data[24*s +: 24];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_slot <= 1'b0;
        read_slot <= 1'b0;
        count <= 2'd0;
      end
      else begin
        if (push) begin
          write_slot <= ~write_slot;
        end
        if (head_pop[s]) begin
          read_slot <= ~read_slot;
        end
        count <= count + 2'(push) - 2'(head_pop[s]);
      end
    end

    assign head_valid[s] = count != 2'd0;
    assign head_record[s] = slot_record[read_slot];
  end

  // Head decode
  logic [1:0]  head_marker;
  logic [1:0]  head_hit;
  logic [1:0]  marker_epoch;
  logic [11:0] marker_index [2];

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      head_marker[s] = head_valid[s] & (head_record[s][21:17] == 5'd31);
      head_hit[s] = head_valid[s] & (head_record[s][21:17] != 5'd31);
      marker_epoch[s] = head_record[s][12];
      marker_index[s] = head_record[s][11:0];
    end
  end

  // Run planning
  // A run is the list of windows from the expected window up to the earlier
  // head marker. The first marker after reset starts the count with its own
  // window only. A marker of our own epoch behind the expected window, which
  // only a corrupted record can give, is popped without a run. Markers are
  // popped when the run is planned, and hits behind them wait until the run's
  // last window has been issued.
  //
  // Every marker carries the epoch bit of its crossing sequence, which flips
  // at each restart. A head marker of our own epoch goes first. Once both
  // heads carry the other epoch, the earlier one restarts the seeder: the hit
  // registers are cleared, its window counts as evaluated and we take its
  // epoch. A marker of the new epoch still restarts where the restart marker
  // itself was lost.
  logic               plan_valid;
  logic [11:0]        plan_window;
  logic [11:0]        plan_last;
  logic               plan_on_last;
  logic               started;
  logic               epoch;
  logic [11:0]        expected_window;
  logic               issue;
  logic               plan_done;
  logic               plan_take;
  logic               stream1_earlier;
  logic [1:0]         own_epoch;
  logic               stream1_first;
  logic               run_epoch;
  logic               restart;
  logic [11:0]        run_end;
  logic signed [12:0] stream0_distance;
  logic signed [12:0] stream1_distance;
  logic signed [12:0] run_distance;
  logic               run_stale;
  logic               run_continues;
  logic [1:0]         marker_pop;

  always_comb begin
    stream1_earlier = crossing_distance(marker_index[0], marker_index[1]) > 0;
    own_epoch[0] = marker_epoch[0] == epoch;
    own_epoch[1] = marker_epoch[1] == epoch;
    stream1_first = own_epoch[0] ? own_epoch[1] & stream1_earlier : own_epoch[1] | stream1_earlier;
    stream0_distance = crossing_distance(marker_index[0], expected_window);
    stream1_distance = crossing_distance(marker_index[1], expected_window);
    run_end = stream1_first ? marker_index[1] : marker_index[0];
    run_epoch = stream1_first ? marker_epoch[1] : marker_epoch[0];
    run_distance = stream1_first ? stream1_distance : stream0_distance;
    restart = ~own_epoch[0] & ~own_epoch[1];
    run_stale = started & (run_distance < 0);
    run_continues = started & (run_distance >= 0);
    plan_take = head_marker[0] & head_marker[1] & (~plan_valid | plan_done);
    marker_pop[0] = plan_take & (marker_epoch[0] == run_epoch) & (marker_index[0] == run_end);
    marker_pop[1] = plan_take & (marker_epoch[1] == run_epoch) & (marker_index[1] == run_end);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      plan_valid <= 1'b0;
      plan_window <= 12'd0;
      plan_last <= 12'd0;
      plan_on_last <= 1'b0;
      started <= 1'b0;
      epoch <= 1'b0;
      expected_window <= 12'd0;
    end
    else begin
      if (issue) begin
        plan_window <= crossing_next(plan_window);
        plan_on_last <= crossing_next(plan_window) == plan_last;
      end
      if (plan_done) begin
        plan_valid <= 1'b0;
      end
      if (plan_take && restart) begin
        started <= 1'b1;
        epoch <= run_epoch;
        expected_window <= crossing_next(run_end);
      end
      else if (plan_take && !run_stale) begin
        plan_valid <= 1'b1;
        plan_window <= run_continues ? expected_window : run_end;
        plan_last <= run_end;
        plan_on_last <= !run_continues || (run_distance == 13'sd0);
        started <= 1'b1;
        expected_window <= crossing_next(run_end);
      end
    end
  end

  // Issue
  // Every issued window holds one segment queue credit until its entry leaves
  // the queue. The four stages advance together unless the last holds a
  // candidate that finds the candidate queue full; they then hold, and so
  // does issue. Windows without a candidate thus pass the stages while the
  // lanes are busy, and the next candidate waits in the last stage.
  logic [5:0] queue_credit;
  logic       stage3_valid;
  logic       stage3_candidate;
  logic       stage3_leave;
  logic       advance;
  logic       cand_full;

  assign advance = ~(stage3_valid & stage3_candidate & cand_full);
  assign stage3_leave = stage3_valid & advance;
  assign issue = plan_valid & (queue_credit != 6'd0) & advance;
  assign plan_done = issue & plan_on_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_credit <= 6'(QUEUE_SLOTS);
    end
    else begin
      queue_credit <= queue_credit - 6'(issue) + 6'(entry_release);
    end
  end

  // Hit registers
  logic        hit_valid [LAYERS][DEPTH];
  logic [4:0]  hit_wire  [LAYERS][DEPTH];
  logic [16:0] hit_time  [LAYERS][DEPTH];
  logic        expire    [LAYERS][DEPTH];
  logic        kept      [LAYERS][DEPTH];
  logic        insert    [LAYERS];
  logic [LAYERS-1:0] overflow;
  logic        insert_enable;
  logic        clear_hits;

  assign insert_enable = ~plan_valid | plan_done;
  assign clear_hits = plan_take & restart;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      head_pop[s] = (head_hit[s] & insert_enable) | marker_pop[s];
    end
    for (int l = 0; l < LAYERS; l++) begin
      insert[l] = head_hit[l / 4] & insert_enable & (head_record[l / 4][23:22] == 2'(l % 4));
      for (int e = 0; e < DEPTH; e++) begin
        kept[l][e] = hit_valid[l][e] & ~(issue & expire[l][e]);
      end
      overflow[l] = insert[l] & kept[l][DEPTH-1];
    end
  end

  // The overflow test sits behind the expiry of the issued window, so its
  // event leaves from a flop to keep the counter adder off that path.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_overflow <= 2'b00;
    end
    else begin
      ev_overflow[0] <= |overflow[3:0];
      ev_overflow[1] <= |overflow[7:4];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int l = 0; l < LAYERS; l++) begin
        for (int e = 0; e < DEPTH; e++) begin
          hit_valid[l][e] <= 1'b0;
        end
      end
    end
    else if (clear_hits) begin
      for (int l = 0; l < LAYERS; l++) begin
        for (int e = 0; e < DEPTH; e++) begin
          hit_valid[l][e] <= 1'b0;
        end
      end
    end
    else begin
      for (int l = 0; l < LAYERS; l++) begin
        if (insert[l]) begin
          hit_valid[l][0] <= 1'b1;
          for (int e = 1; e < DEPTH; e++) begin
            hit_valid[l][e] <= kept[l][e-1];
          end
        end
        else begin
          for (int e = 0; e < DEPTH; e++) begin
            hit_valid[l][e] <= kept[l][e];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LAYERS; l++) begin
      if (insert[l]) begin
        hit_wire[l][0] <= head_record[l / 4][21:17];
        hit_time[l][0] <= head_record[l / 4][16:0];
        for (int e = 1; e < DEPTH; e++) begin
          hit_wire[l][e] <= hit_wire[l][e-1];
          hit_time[l][e] <= hit_time[l][e-1];
        end
      end
    end
  end

  // Stage 1: in-window test
  // We take the crossing offset from the window once per entry. The same
  // offset gives the in-window test (offset below L), the delay inside the
  // window and the expiry after evaluation (offset 0 or behind the window).
  logic        stage1_valid;
  logic [11:0] stage1_window;
  logic        stage1_inside [LAYERS][DEPTH];
  logic [9:0]  stage1_delay  [LAYERS][DEPTH];
  logic [4:0]  stage1_wire   [LAYERS][DEPTH];
  logic [11:0] offset        [LAYERS][DEPTH];
  logic        in_window     [LAYERS][DEPTH];

  always_comb begin
    for (int l = 0; l < LAYERS; l++) begin
      for (int e = 0; e < DEPTH; e++) begin
        offset[l][e] = crossing_offset(hit_time[l][e][16:5], plan_window);
        in_window[l][e] = hit_valid[l][e] & (offset[l][e][11:5] == 7'd0) & (offset[l][e][4:0] < window_length);
        expire[l][e] = (offset[l][e] == 12'd0) | (offset[l][e] >= 12'(HALF_ORBIT));
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end
    else if (advance) begin
      stage1_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      stage1_window <= plan_window;
      for (int l = 0; l < LAYERS; l++) begin
        for (int e = 0; e < DEPTH; e++) begin
          stage1_inside[l][e] <= in_window[l][e];
          stage1_delay[l][e] <= {offset[l][e][4:0], hit_time[l][e][4:0]};
          stage1_wire[l][e] <= hit_wire[l][e];
        end
      end
    end
  end

  // Stage 2: earliest hit per layer
  // Entry e wins against a later entry on an equal delay, so ties go to the
  // lowest entry index.
  logic        stage2_valid;
  logic [11:0] stage2_window;
  logic [LAYERS-1:0] stage2_used;
  logic [9:0]  stage2_delay [LAYERS];
  logic [4:0]  stage2_wire  [LAYERS];
  logic        winner       [LAYERS][DEPTH];
  logic [LAYERS-1:0] used;
  logic [9:0]  chosen_delay [LAYERS];
  logic [4:0]  chosen_wire  [LAYERS];

  always_comb begin
    for (int l = 0; l < LAYERS; l++) begin
      used[l] = 1'b0;
      chosen_delay[l] = 10'd0;
      chosen_wire[l] = 5'd0;
      for (int e = 0; e < DEPTH; e++) begin
        winner[l][e] = stage1_inside[l][e];
        for (int other = 0; other < DEPTH; other++) begin
          if (other < e) begin
            winner[l][e] = winner[l][e] & (~stage1_inside[l][other] | (stage1_delay[l][e] < stage1_delay[l][other]));
          end
          else if (other > e) begin
            winner[l][e] = winner[l][e] & (~stage1_inside[l][other] | (stage1_delay[l][e] <= stage1_delay[l][other]));
          end
        end
        used[l] = used[l] | winner[l][e];
        chosen_delay[l] = chosen_delay[l] | (winner[l][e] ? stage1_delay[l][e] : 10'd0);
        chosen_wire[l] = chosen_wire[l] | (winner[l][e] ? stage1_wire[l][e] : 5'd0);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
      stage2_used <= '0;
    end
    else if (advance) begin
      stage2_valid <= stage1_valid;
      stage2_used <= used;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      stage2_window <= stage1_window;
      for (int l = 0; l < LAYERS; l++) begin
        stage2_delay[l] <= chosen_delay[l];
        stage2_wire[l] <= chosen_wire[l];
      end
    end
  end

  // Stage 3: layer count, mean-timer sums, laterality sums
  // The mean-timer passes when d_a + 2*d_b + d_c lies in 1024..1151, which is
  // exactly bits 11:7 of the sum equal to 8.
  localparam int TRIPLES = 4;
  localparam int TRIPLE_FIRST [TRIPLES] = '{0, 1, 4, 5};

  logic        stage3_enough;
  logic [11:0] stage3_window;
  logic [LAYERS-1:0] stage3_used;
  logic [9:0]  stage3_delay [LAYERS];
  logic [4:0]  stage3_wire  [LAYERS];
  logic [TRIPLES-1:0] stage3_triple_full;
  logic [TRIPLES-1:0] stage3_triple_pass;
  logic [7:0]  stage3_position_sum [2];
  logic [2:0]  stage3_layer_count  [2];
  logic [3:0]  layer_count;
  logic [11:0] timer_sum    [TRIPLES];
  logic [TRIPLES-1:0] triple_full;
  logic [TRIPLES-1:0] triple_pass;
  logic [7:0]  position_sum [2];
  logic [2:0]  sl_count     [2];

  // Half-pitch position of a layer's chosen wire, 2*lw + (l mod 2)
  function automatic logic [5:0] half_pitch(input logic [4:0] wire_index, input int layer);
    return {wire_index, 1'(layer % 2)};
  endfunction

  always_comb begin
    layer_count = 4'd0;
    for (int l = 0; l < LAYERS; l++) begin
      layer_count = layer_count + 4'(stage2_used[l]);
    end
    for (int m = 0; m < TRIPLES; m++) begin
      triple_full[m] = &stage2_used[TRIPLE_FIRST[m] +: 3];
      timer_sum[m] = 12'(stage2_delay[TRIPLE_FIRST[m]]) + {1'b0, stage2_delay[TRIPLE_FIRST[m] + 1], 1'b0} + 12'(stage2_delay[TRIPLE_FIRST[m] + 2]);
      triple_pass[m] = timer_sum[m][11:7] == 5'd8;
    end
    for (int s = 0; s < 2; s++) begin
      position_sum[s] = 8'd0;
      sl_count[s] = 3'd0;
      for (int l = 4 * s; l < 4 * s + 4; l++) begin
        position_sum[s] = position_sum[s] + (stage2_used[l] ? 8'(half_pitch(stage2_wire[l], l)) : 8'd0);
        sl_count[s] = sl_count[s] + 3'(stage2_used[l]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
    end
    else if (advance) begin
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      stage3_window <= stage2_window;
      stage3_used <= stage2_used;
      stage3_enough <= layer_count >= min_layers;
      stage3_triple_full <= triple_full;
      stage3_triple_pass <= triple_pass;
      for (int l = 0; l < LAYERS; l++) begin
        stage3_delay[l] <= stage2_delay[l];
        stage3_wire[l] <= stage2_wire[l];
      end
      for (int s = 0; s < 2; s++) begin
        stage3_position_sum[s] <= position_sum[s];
        stage3_layer_count[s] <= sl_count[s];
      end
    end
  end

  // Stage 4: decision and initial lateralities
  logic [LAYERS-1:0] laterality;
  logic              timer_found;
  logic              timer_pass;
  logic [152:0]      candidate;
  logic [7:0]        weighted_position [LAYERS];

  always_comb begin
    timer_found = 1'b0;
    timer_pass = 1'b0;
    for (int m = 0; m < TRIPLES; m++) begin
      if (!timer_found && stage3_triple_full[m]) begin
        timer_found = 1'b1;
        timer_pass = stage3_triple_pass[m];
      end
    end
    // With the mean-timer off every window with enough layers is fitted, and
    // the fit's own time decides which window keeps the segment.
    stage3_candidate = stage3_enough & (~meantimer_enable | (timer_found & timer_pass));

    for (int l = 0; l < LAYERS; l++) begin
      weighted_position[l] = (stage3_layer_count[l / 4][0] ? 8'(half_pitch(stage3_wire[l], l)) : 8'd0)
                           + (stage3_layer_count[l / 4][1] ? {1'b0, half_pitch(stage3_wire[l], l), 1'b0} : 8'd0)
                           + (stage3_layer_count[l / 4][2] ? {half_pitch(stage3_wire[l], l), 2'b00} : 8'd0);
      laterality[l] = stage3_used[l] & (weighted_position[l] > stage3_position_sum[l / 4]);
    end

    candidate = '0;
    candidate[3:0] = entry_tag[3:0];
    candidate[15:4] = stage3_window;
    for (int l = 0; l < LAYERS; l++) begin
      if (stage3_used[l]) begin
        candidate[16 + 17 * l +: 17] = {laterality[l], stage3_delay[l], stage3_wire[l], 1'b1};
      end
    end
    // Tag bit 4 sits above the hit fields, so those keep their places.
    candidate[152] = entry_tag[4];
  end

  assign entry_valid = stage3_leave;
  assign entry_window = stage3_window;
  assign entry_candidate = stage3_candidate;
  assign ev_window = stage3_leave;

  // Candidate queue
  logic [152:0] cand_slot [CAND_SLOTS];
  logic [1:0]   cand_write;
  logic [1:0]   cand_read;
  logic [2:0]   cand_count;
  logic         cand_push;
  logic         cand_pop;
  logic         lower_ready;

  assign cand_full = cand_count == 3'(CAND_SLOTS);
  assign cand_push = stage3_leave & stage3_candidate;
  assign cand_pop = (cand_count != 3'd0) & (|cand_ready);

  always_ff @(posedge clk) begin
    if (cand_push) begin
      cand_slot[cand_write] <= candidate;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_write <= 2'd0;
      cand_read <= 2'd0;
      cand_count <= 3'd0;
    end
    else begin
      if (cand_push) begin
        cand_write <= cand_write + 2'd1;
      end
      if (cand_pop) begin
        cand_read <= cand_read + 2'd1;
      end
      cand_count <= cand_count + 3'(cand_push) - 3'(cand_pop);
    end
  end

  // Lane hand-off, lowest-numbered ready lane first
  always_comb begin
    lower_ready = 1'b0;
    for (int j = 0; j < FIT_LANES; j++) begin
      cand_valid[j] = (cand_count != 3'd0) & cand_ready[j] & ~lower_ready;
      lower_ready = lower_ready | cand_ready[j];
    end
  end

  assign cand_data = cand_slot[cand_read];

endmodule
