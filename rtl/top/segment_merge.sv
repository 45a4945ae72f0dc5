// Segment merge (north margin): one round per crossing window, in window order.
// A round collects the segments of the window from the south pair link and
// from slices 2 and 3 until all three have sent their marker, then moves them
// into a three-stage pipeline that orders them, cancels overlap duplicates in
// that order and hands on the best two, best first. The core-domain registers
// (duplicate limits and the top's counters) also live here.
module segment_merge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        link_valid,
  output logic        link_ready,
  input  logic [33:0] link_data,
  input  logic [1:0]  seg_valid,
  output logic [1:0]  seg_ready,
  input  logic [1:0]  seg_marker,
  input  logic [127:0] seg_data,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,
  input  logic [1:0]  bad_wire,
  input  logic        segment_sent,
  input  logic        reg_req_valid,
  input  logic        reg_req_write,
  input  logic [1:0]  reg_req_addr,
  input  logic [15:0] reg_req_wdata,
  output logic        reg_rsp_valid,
  output logic [31:0] reg_rsp_rdata
);

  // Arrival registers
  logic        pair_valid;
  logic        pair_ready;
  logic [33:0] pair_word;
  logic        north_valid [2];
  logic        north_ready [2];
  logic [64:0] north_word  [2];

  stream_skid #(.WIDTH(34)) u_pair_arrival (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (link_valid),
    .in_ready  (link_ready),
    .in_data   (link_data),
    .out_valid (pair_valid),
    .out_ready (pair_ready),
    .out_data  (pair_word)
  );

  for (genvar s = 0; s < 2; s++) begin : g_arrival
    stream_skid #(.WIDTH(65)) u_arrival (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (seg_valid[s]),
      .in_ready  (seg_ready[s]),
      .in_data   ({seg_marker[s], seg_data[64*s +: 64]}),
      .out_valid (north_valid[s]),
      .out_ready (north_ready[s]),
      .out_data  (north_word[s])
    );
  end

  // Gather
  logic        pair_marker;
  logic        pair_low;
  logic        pair_high;
  logic        north_marker  [2];
  logic        north_segment [2];
  logic        round_ready;
  logic        take_round;
  logic        stage1_free;
  logic [3:0]  slot_valid;
  logic [63:0] slot_data [4];
  logic [31:0] pair_low_data;
  logic [1:0]  pair_count;

  assign pair_marker = pair_valid & (pair_word[33:32] == 2'd0);
  assign pair_low    = pair_valid & (pair_word[33:32] == 2'd1);
  assign pair_high   = pair_valid & (pair_word[33:32] == 2'd2);

  for (genvar s = 0; s < 2; s++) begin : g_north_head
    assign north_marker[s]  = north_valid[s] & north_word[s][64];
    assign north_segment[s] = north_valid[s] & !north_word[s][64];
  end

  assign round_ready = pair_marker & north_marker[0] & north_marker[1];
  assign take_round  = round_ready & stage1_free;

  // Segments are always taken, markers wait for the round
  assign pair_ready     = (pair_valid & !pair_marker) | take_round;
  assign north_ready[0] = north_segment[0] | take_round;
  assign north_ready[1] = north_segment[1] | take_round;

  // Slots 0 and 1 take the pair's segments, slots 2 and 3 those of slices 2 and 3.
  // A source sends at most that many per window, and any extra is dropped.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= 4'b0000;
      pair_count <= 2'd0;
    end else if (take_round) begin
      slot_valid <= 4'b0000;
      pair_count <= 2'd0;
    end else begin
      if (pair_high && pair_count < 2'd2) begin
        slot_valid[{1'b0, pair_count[0]}] <= 1'b1;
        pair_count <= pair_count + 2'd1;
      end
      if (north_segment[0]) begin
        slot_valid[2] <= 1'b1;
      end
      if (north_segment[1]) begin
        slot_valid[3] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pair_low) begin
      pair_low_data <= pair_word[31:0];
    end
    if (pair_high && pair_count < 2'd2) begin
      slot_data[{1'b0, pair_count[0]}] <= {pair_word[31:0], pair_low_data};
    end
    if (north_segment[0] && !slot_valid[2]) begin
      slot_data[2] <= north_word[0][63:0];
    end
    if (north_segment[1] && !slot_valid[3]) begin
      slot_data[3] <= north_word[1][63:0];
    end
  end

  // Duplicate limits
  logic [7:0] dup_position;
  logic [7:0] dup_slope;

  // Stage 1: pairwise order and duplicate flags
  logic [26:0] order_key [4];
  logic [15:0] position  [4];
  logic [9:0]  slope     [4];
  logic [5:0]  pair_before;
  logic [5:0]  pair_duplicate;

  for (genvar i = 0; i < 4; i++) begin : g_key
    assign order_key[i] = {~slot_data[i][55:52], slot_data[i][51:45], slot_data[i][34:19]};
    assign position[i]  = slot_data[i][34:19];
    assign slope[i]     = slot_data[i][44:35];
  end

  // Pair p compares entry FirstIndex[p] with the later entry SecondIndex[p]
  localparam int FirstIndex  [6] = '{0, 0, 0, 1, 1, 2};
  localparam int SecondIndex [6] = '{1, 2, 3, 2, 3, 3};

  // |a - b| <= limit is taken as a + limit >= b and b + limit >= a, two
  // parallel compares instead of a difference followed by its magnitude
  for (genvar p = 0; p < 6; p++) begin : g_pair
    localparam int A = FirstIndex[p];
    localparam int B = SecondIndex[p];
    logic [16:0] position_reach_a;
    logic [16:0] position_reach_b;
    logic signed [11:0] slope_reach_a;
    logic signed [11:0] slope_reach_b;

    assign position_reach_a = {1'b0, position[A]} + {9'd0, dup_position};
    assign position_reach_b = {1'b0, position[B]} + {9'd0, dup_position};
    assign slope_reach_a    = {{2{slope[A][9]}}, slope[A]} + {4'd0, dup_slope};
    assign slope_reach_b    = {{2{slope[B][9]}}, slope[B]} + {4'd0, dup_slope};

    assign pair_before[p] = slot_valid[B] ? (slot_valid[A] && order_key[A] <= order_key[B]) : 1'b1;
    assign pair_duplicate[p] = slot_valid[A]
                             & slot_valid[B]
                             & (position_reach_a >= {1'b0, position[B]})
                             & (position_reach_b >= {1'b0, position[A]})
                             & (slope_reach_a >= $signed({{2{slope[B][9]}}, slope[B]}))
                             & (slope_reach_b >= $signed({{2{slope[A][9]}}, slope[A]}));
  end

  logic        stage1_valid;
  logic [63:0] stage1_data [4];
  logic [3:0]  stage1_present;
  logic [5:0]  stage1_before;
  logic [5:0]  stage1_duplicate;
  logic        stage2_free;

  assign stage1_free = !stage1_valid || stage2_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else if (stage1_free) begin
      stage1_valid <= take_round;
    end
  end

  always_ff @(posedge clk) begin
    if (take_round) begin
      stage1_data      <= slot_data;
      stage1_present   <= slot_valid;
      stage1_before    <= pair_before;
      stage1_duplicate <= pair_duplicate;
    end
  end

  // Stage 2: ranks, order and duplicate flags in rank order
  logic [3:0] before_matrix [4];
  logic [3:0] duplicate_matrix [4];
  logic [1:0] rank [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      before_matrix[i]    = 4'b0000;
      duplicate_matrix[i] = 4'b0000;
    end
    for (int p = 0; p < 6; p++) begin
      before_matrix[FirstIndex[p]][SecondIndex[p]]    = stage1_before[p];
      before_matrix[SecondIndex[p]][FirstIndex[p]]    = !stage1_before[p];
      duplicate_matrix[FirstIndex[p]][SecondIndex[p]] = stage1_duplicate[p];
      duplicate_matrix[SecondIndex[p]][FirstIndex[p]] = stage1_duplicate[p];
    end
    for (int i = 0; i < 4; i++) begin
      rank[i] = 2'd0;
      for (int j = 0; j < 4; j++) begin
        if (before_matrix[j][i]) begin
          rank[i] = rank[i] + 2'd1;
        end
      end
    end
  end

  logic [1:0] sorted_index [4];
  logic [3:0] sorted_present;
  logic [3:0] sorted_duplicate [4];

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      sorted_index[r]   = 2'd0;
      sorted_present[r] = 1'b0;
      for (int i = 0; i < 4; i++) begin
        if (rank[i] == r[1:0]) begin
          sorted_index[r]   = i[1:0];
          sorted_present[r] = stage1_present[i];
        end
      end
    end
    for (int q = 0; q < 4; q++) begin
      sorted_duplicate[q] = 4'b0000;
      for (int r = 0; r < 4; r++) begin
        sorted_duplicate[q][r] = duplicate_matrix[sorted_index[q]][sorted_index[r]];
      end
    end
  end

  logic        stage2_valid;
  logic [63:0] stage2_data [4];
  logic [1:0]  stage2_index [4];
  logic [3:0]  stage2_present;
  logic [3:0]  stage2_duplicate [4];
  logic        emit_free;

  assign stage2_free = !stage2_valid || emit_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else if (stage2_free) begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage2_free && stage1_valid) begin
      stage2_data      <= stage1_data;
      stage2_index     <= sorted_index;
      stage2_present   <= sorted_present;
      stage2_duplicate <= sorted_duplicate;
    end
  end

  // Stage 3: cancel duplicates best-first, keep the best two
  logic [3:0] kept;
  logic [3:0] dropped;
  logic [1:0] cancelled;
  logic [1:0] second_rank;
  logic       second_found;
  logic       advance_emit;

  always_comb begin
    kept    = 4'b0000;
    dropped = 4'b0000;
    for (int r = 0; r < 4; r++) begin
      for (int q = 0; q < r; q++) begin
        if (kept[q] && stage2_duplicate[q][r]) begin
          dropped[r] = stage2_present[r];
        end
      end
      kept[r] = stage2_present[r] & !dropped[r];
    end
    cancelled    = {1'b0, dropped[1]} + {1'b0, dropped[2]} + {1'b0, dropped[3]};
    second_found = |kept[3:1];
    second_rank  = kept[1] ? 2'd1 : (kept[2] ? 2'd2 : 2'd3);
  end

  logic [1:0]  emit_count;
  logic [63:0] emit_data [2];

  assign advance_emit = stage2_valid & emit_free;
  assign out_valid    = emit_count != 2'd0;
  assign out_data     = emit_data[0];
  assign emit_free    = emit_count == 2'd0 || (emit_count == 2'd1 && out_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      emit_count <= 2'd0;
    end else if (advance_emit) begin
      emit_count <= {1'b0, kept[0]} + {1'b0, second_found};
    end else if (out_valid && out_ready) begin
      emit_count <= emit_count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (advance_emit) begin
      emit_data[0] <= stage2_data[stage2_index[0]];
      emit_data[1] <= stage2_data[stage2_index[second_rank]];
    end else if (out_valid && out_ready) begin
      emit_data[0] <= emit_data[1];
    end
  end

  // Event registers
  logic [1:0] bad_wire_arrival;
  logic       segment_sent_arrival;
  logic [1:0] cancelled_event;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bad_wire_arrival     <= 2'b00;
      segment_sent_arrival <= 1'b0;
      cancelled_event      <= 2'd0;
    end else begin
      bad_wire_arrival     <= bad_wire;
      segment_sent_arrival <= segment_sent;
      cancelled_event      <= advance_emit ? cancelled : 2'd0;
    end
  end

  // Register requests
  logic        request_valid;
  logic        request_write;
  logic [1:0]  request_addr;
  logic [15:0] request_wdata;
  logic        request_write_fire;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= reg_req_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (reg_req_valid) begin
      request_write <= reg_req_write;
      request_addr  <= reg_req_addr;
      request_wdata <= reg_req_wdata;
    end
  end

  assign request_write_fire = request_valid & request_write;

  // Registers and counters
  logic [31:0] segment_count;
  logic [31:0] cancelled_count;
  logic [31:0] bad_wire_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dup_position <= 8'd8;
      dup_slope    <= 8'd4;
    end else if (request_write_fire && request_addr == 2'd0) begin
      dup_position <= request_wdata[7:0];
      dup_slope    <= request_wdata[15:8];
    end
  end

  event_counter u_segment_counter (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (request_write_fire && request_addr == 2'd1),
    .increment ({1'b0, segment_sent_arrival}),
    .count     (segment_count)
  );

  event_counter u_cancelled_counter (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (request_write_fire && request_addr == 2'd2),
    .increment (cancelled_event),
    .count     (cancelled_count)
  );

  event_counter u_bad_wire_counter (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (request_write_fire && request_addr == 2'd3),
    .increment ({1'b0, bad_wire_arrival[0]} + {1'b0, bad_wire_arrival[1]}),
    .count     (bad_wire_count)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rsp_valid <= 1'b0;
      reg_rsp_rdata <= '0;
    end else begin
      reg_rsp_valid <= request_valid;
      if (request_valid) begin
        case (request_addr)
          2'd0:    reg_rsp_rdata <= {16'd0, dup_slope, dup_position};
          2'd1:    reg_rsp_rdata <= segment_count;
          2'd2:    reg_rsp_rdata <= cancelled_count;
          default: reg_rsp_rdata <= bad_wire_count;
        endcase
      end
    end
  end

endmodule
