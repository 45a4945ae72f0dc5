// Hit ingest for both superlayer paths of the slice.
// Each path takes one word per cycle into a six-stage pipeline: issue with the
// table lookup, table data register, offset decode, time correction, late
// check and encoding, and the buffer write. Window tokens go first at issue,
// then overlap words from the lower and the higher neighbour, then the direct
// stream, so the pipeline order is the buffer order and no stage ever stalls.
// A token sets the last closed window as it passes the late check, so every
// hit ahead of a marker is judged before that window closed.
module hit_ingest (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  slice_index,

  // direct streams
  input  logic [1:0]  hit_valid,
  output logic [1:0]  hit_ready,
  input  logic [51:0] hit_data,

  // overlap arrivals
  input  logic [1:0]  lower_valid,
  input  logic [51:0] lower_data,
  input  logic [1:0]  higher_valid,
  input  logic [51:0] higher_data,

  // copies for the overlap links
  output logic [1:0]  copy_lower,
  output logic [1:0]  copy_higher,
  output logic [1:0]  boundary_lower,
  output logic [1:0]  boundary_higher,
  output logic [51:0] copy_data,

  // windows
  input  logic        window_ready,
  input  logic        token_valid,
  input  logic        token_marker,
  input  logic [11:0] token_window,

  // offset table, port p serves superlayer p
  input  logic        slot_busy,
  output logic [1:0]  lookup_en,
  output logic [15:0] lookup_addr,
  input  logic [21:0] lookup_offset,
  input  logic [1:0]  lookup_double,

  // hit buffers
  output logic [1:0]  buffer_write,
  output logic [59:0] buffer_word,
  input  logic [1:0]  buffer_full,

  input  logic [1:0]  inject_arm,
  input  logic [29:0] inject_mask,
  output logic [1:0]  inject_done,

  output logic [1:0]  ev_hit_direct,
  output logic [1:0]  ev_hit_overlap,
  output logic [1:0]  ev_late,
  output logic [1:0]  ev_dropped_full,
  output logic [3:0]  ev_dropped_other,
  output logic [1:0]  ev_overlap_overflow
);

  localparam logic [17:0] TIME_MODULUS = 18'd114048;
  localparam int FIFO_DEPTH = 4;

  // (a - b) mod 3564 lies in 1..1781, tested on the plain difference
  function automatic logic is_ahead(input logic [11:0] a, input logic [11:0] b);
    logic [12:0] difference;
    difference = {1'b0, a} - {1'b0, b};
    if (difference[12]) begin
      return difference <= 13'(-1783);
    end
    return difference != 13'd0 && difference <= 13'd1781;
  endfunction

  // local wire = wire - wire_base, with wire_base = 24s - 2 taken from the strap.
  // Each word gets {in range, local wire} as it enters the skid or a FIFO.
  logic [8:0] wire_base;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wire_base <= '0;
    end else begin
      wire_base <= 9'({slice_index, 4'b0000}) + 9'({slice_index, 3'b000}) - 9'd2;
    end
  end

  function automatic logic [5:0] local_of(input logic [6:0] wire_number, input logic [8:0] base);
    logic [8:0] local_wire;
    local_wire = {2'b00, wire_number} - base;
    return {local_wire <= 9'd27, local_wire[4:0]};
  endfunction

  for (genvar p = 0; p < 2; p++) begin : g_path

    // direct input register with a skid entry, so ready comes from a flop
    logic        head_valid;
    logic [25:0] head_data;
    logic        spare_valid;
    logic [25:0] spare_data;
    logic [1:0]  head_boundary;
    logic [1:0]  spare_boundary;
    logic [1:0]  in_boundary;
    logic [5:0]  head_local;
    logic [5:0]  spare_local;
    logic [5:0]  in_local;
    logic        direct_fire;
    logic        direct_take;
    logic        spare_next;

    // boundary flags of an arriving hit: [0] wires to the lower neighbour, [1] to the higher
    assign in_local = local_of(hit_data[26*p+17 +: 7], wire_base);
    assign in_boundary = {in_local[5] && in_local[4:1] == 4'd12, in_local[5] && in_local[4:1] == 4'd1};

    assign direct_fire = hit_valid[p] && hit_ready[p];
    assign spare_next = direct_take ? 1'b0 : (direct_fire && head_valid) || spare_valid;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        head_valid <= 1'b0;
        spare_valid <= 1'b0;
        hit_ready[p] <= 1'b0;
      end else begin
        spare_valid <= spare_next;
        hit_ready[p] <= !spare_next;
        if (direct_take) begin
          head_valid <= spare_valid || direct_fire;
        end else if (direct_fire) begin
          head_valid <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (direct_take && spare_valid) begin
        head_data <= spare_data;
        head_boundary <= spare_boundary;
        head_local <= spare_local;
      end else if (direct_fire && (direct_take || !head_valid)) begin
        head_data <= hit_data[26*p +: 26];
        head_boundary <= in_boundary;
        head_local <= in_local;
      end
      if (direct_fire && head_valid && !direct_take) begin
        spare_data <= hit_data[26*p +: 26];
        spare_boundary <= in_boundary;
        spare_local <= in_local;
      end
    end

    // overlap FIFOs, [0] from the lower neighbour, [1] from the higher one
    logic [1:0]  link_valid;
    logic [25:0] link_word [2];
    logic [24:0] fifo_entry [2][FIFO_DEPTH];
    logic [1:0]  fifo_head [2];
    logic [1:0]  fifo_tail [2];
    logic [2:0]  fifo_count [2];
    logic [1:0]  fifo_take;
    logic [1:0]  fifo_push;
    logic [1:0]  fifo_overflow;
    logic [1:0]  overflow_q;

    assign link_valid = {higher_valid[p], lower_valid[p]};
    assign link_word[0] = lower_data[26*p +: 26];
    assign link_word[1] = higher_data[26*p +: 26];

    for (genvar l = 0; l < 2; l++) begin : g_fifo
      logic room;

      assign room = fifo_count[l] != 3'(FIFO_DEPTH) || fifo_take[l];
      assign fifo_push[l] = link_valid[l] && room;
      assign fifo_overflow[l] = link_valid[l] && !room;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          fifo_head[l] <= '0;
          fifo_tail[l] <= '0;
          fifo_count[l] <= '0;
        end else begin
          if (fifo_push[l]) begin
            fifo_tail[l] <= fifo_tail[l] + 2'd1;
          end
          if (fifo_take[l]) begin
            fifo_head[l] <= fifo_head[l] + 2'd1;
          end
          fifo_count[l] <= fifo_count[l] + {2'd0, fifo_push[l]} - {2'd0, fifo_take[l]};
        end
      end

      always_ff @(posedge clk) begin
        if (fifo_push[l]) begin
          fifo_entry[l][fifo_tail[l]] <= {local_of(link_word[l][23:17], wire_base), link_word[l][25:24], link_word[l][16:0]};
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        overflow_q <= '0;
      end else begin
        overflow_q <= fifo_overflow;
      end
    end

    // issue and table lookup
    logic        hit_open;
    logic        hit_pick;
    logic [5:0]  pick_local;
    logic [1:0]  pick_layer;
    logic [16:0] pick_time;
    logic [4:0]  local_wire;
    logic        wire_ok;
    logic [24:0] lower_head;
    logic [24:0] higher_head;

    assign lower_head = fifo_entry[0][fifo_head[0]];
    assign higher_head = fifo_entry[1][fifo_head[1]];

    assign hit_open = window_ready && !slot_busy && !token_valid;
    assign fifo_take[0] = hit_open && fifo_count[0] != 3'd0;
    assign fifo_take[1] = hit_open && fifo_count[0] == 3'd0 && fifo_count[1] != 3'd0;
    assign direct_take = hit_open && fifo_count[0] == 3'd0 && fifo_count[1] == 3'd0 && head_valid;
    assign hit_pick = |fifo_take || direct_take;

    always_comb begin
      if (fifo_take[0]) begin
        {pick_local, pick_layer, pick_time} = lower_head;
      end else if (fifo_take[1]) begin
        {pick_local, pick_layer, pick_time} = higher_head;
      end else begin
        {pick_local, pick_layer, pick_time} = {head_local, head_data[25:24], head_data[16:0]};
      end
    end

    assign local_wire = pick_local[4:0];
    assign wire_ok = pick_local[5];

    assign lookup_en[p] = hit_pick && wire_ok;
    assign lookup_addr[8*p +: 8] = {p[0], pick_layer, local_wire};

    assign copy_lower[p] = direct_take && head_boundary[0];
    assign copy_higher[p] = direct_take && head_boundary[1];
    assign boundary_lower[p] = head_valid && head_boundary[0];
    assign boundary_higher[p] = head_valid && head_boundary[1];
    assign copy_data[26*p +: 26] = head_data;

    // wait for the table word
    logic        s1_valid;
    logic        s1_token;
    logic        s1_marker;
    logic        s1_overlap;
    logic        s1_wire_ok;
    logic [16:0] s1_time;
    logic [4:0]  s1_lw;
    logic [1:0]  s1_layer;
    logic [11:0] s1_window;
    logic        s2_valid;
    logic        s2_token;
    logic        s2_marker;
    logic        s2_overlap;
    logic        s2_wire_ok;
    logic [16:0] s2_time;
    logic [4:0]  s2_lw;
    logic [1:0]  s2_layer;
    logic [11:0] s2_window;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        s1_valid <= 1'b0;
        s2_valid <= 1'b0;
      end else begin
        s1_valid <= token_valid || hit_pick;
        s2_valid <= s1_valid;
      end
    end

    always_ff @(posedge clk) begin
      s1_token <= token_valid;
      s1_marker <= token_marker;
      s1_overlap <= |fifo_take;
      s1_wire_ok <= wire_ok;
      s1_time <= pick_time;
      s1_lw <= local_wire;
      s1_layer <= pick_layer;
      s1_window <= token_window;
      s2_token <= s1_token;
      s2_marker <= s1_marker;
      s2_overlap <= s1_overlap;
      s2_wire_ok <= s1_wire_ok;
      s2_time <= s1_time;
      s2_lw <= s1_lw;
      s2_layer <= s1_layer;
      s2_window <= s1_window;
    end

    // offset decode, registered before the subtraction
    logic        s3_valid;
    logic        s3_token;
    logic        s3_marker;
    logic        s3_overlap;
    logic        s3_wire_ok;
    logic        s3_table_bad;
    logic [10:0] s3_offset;
    logic [16:0] s3_time;
    logic [4:0]  s3_lw;
    logic [1:0]  s3_layer;
    logic [11:0] s3_window;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        s3_valid <= 1'b0;
      end else begin
        s3_valid <= s2_valid;
      end
    end

    always_ff @(posedge clk) begin
      s3_token <= s2_token;
      s3_marker <= s2_marker;
      s3_overlap <= s2_overlap;
      s3_wire_ok <= s2_wire_ok;
      s3_table_bad <= lookup_double[p];
      s3_offset <= lookup_offset[11*p +: 11];
      s3_time <= s2_time;
      s3_lw <= s2_lw;
      s3_layer <= s2_layer;
      s3_window <= s2_window;
    end

    // time correction
    logic [17:0] time_difference;
    logic [16:0] time_wrapped;
    logic [16:0] time_corrected;

    assign time_difference = {1'b0, s3_time} - {7'd0, s3_offset};
    assign time_wrapped = s3_time - {6'd0, s3_offset} + 17'(TIME_MODULUS);
    assign time_corrected = time_difference[17] ? time_wrapped : time_difference[16:0];

    logic        s4_valid;
    logic        s4_token;
    logic        s4_marker;
    logic        s4_overlap;
    logic        s4_wire_ok;
    logic        s4_table_bad;
    logic [16:0] s4_time;
    logic [4:0]  s4_lw;
    logic [1:0]  s4_layer;
    logic [11:0] s4_window;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        s4_valid <= 1'b0;
      end else begin
        s4_valid <= s3_valid;
      end
    end

    always_ff @(posedge clk) begin
      s4_token <= s3_token;
      s4_marker <= s3_marker;
      s4_overlap <= s3_overlap;
      s4_wire_ok <= s3_wire_ok;
      s4_table_bad <= s3_table_bad;
      s4_time <= time_corrected;
      s4_lw <= s3_lw;
      s4_layer <= s3_layer;
      s4_window <= s3_window;
    end

    // late check and encoding
    logic [11:0] closed_window;
    logic        late;
    logic [23:0] s4_record;
    logic [5:0]  s4_check;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        closed_window <= '0;
      end else if (s4_valid && s4_token) begin
        closed_window <= s4_window;
      end
    end

    assign late = !is_ahead(s4_time[16:5], closed_window);
    assign s4_record = s4_token ? {2'b00, 5'd31, 5'd0, s4_window} : {s4_layer, s4_lw, s4_time};

    secded_encode #(
      .DATA_BITS    (24),
      .HAMMING_BITS (5)
    ) u_encode (
      .data  (s4_record),
      .check (s4_check)
    );

    logic        s5_write;
    logic        s5_token;
    logic        s5_overlap;
    logic        s5_late;
    logic        s5_other;
    logic [29:0] s5_word;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        s5_write <= 1'b0;
        s5_late <= 1'b0;
        s5_other <= 1'b0;
      end else begin
        s5_write <= s4_valid && (s4_token ? s4_marker : s4_wire_ok && !s4_table_bad && !late);
        s5_late <= s4_valid && !s4_token && s4_wire_ok && !s4_table_bad && late;
        s5_other <= s4_valid && !s4_token && (!s4_wire_ok || s4_table_bad);
      end
    end

    always_ff @(posedge clk) begin
      s5_token <= s4_token;
      s5_overlap <= s4_overlap;
      s5_word <= {s4_check, s4_record};
    end

    // buffer write, injection on the first hit record after arming
    logic inject_used;
    logic inject_now;

    assign buffer_write[p] = s5_write && !buffer_full[p];
    assign inject_now = buffer_write[p] && !s5_token && inject_arm[p] && !inject_used;
    assign inject_done[p] = inject_now;
    assign buffer_word[30*p +: 30] = s5_word ^ (inject_now ? inject_mask : 30'd0);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        inject_used <= 1'b0;
      end else if (inject_now) begin
        inject_used <= 1'b1;
      end else if (!inject_arm[p]) begin
        inject_used <= 1'b0;
      end
    end

    // events
    // Both overlap FIFOs and the late stage can drop a word in one cycle, so
    // the other-drop event is a count of up to three.
    assign ev_hit_direct[p] = buffer_write[p] && !s5_token && !s5_overlap;
    assign ev_hit_overlap[p] = buffer_write[p] && !s5_token && s5_overlap;
    assign ev_late[p] = s5_late;
    assign ev_dropped_full[p] = s5_write && buffer_full[p];
    assign ev_overlap_overflow[p] = |overflow_q;
    assign ev_dropped_other[2*p +: 2] = {1'b0, overflow_q[0]} + {1'b0, overflow_q[1]} + {1'b0, s5_other};
  end

endmodule
