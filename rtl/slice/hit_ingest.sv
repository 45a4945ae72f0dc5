// Hit ingest for both superlayer paths of the slice.
// Each path keeps one queue in arrival order. Direct hits and the neighbours'
// copies reach it three cycles after their slice port, together with the window
// token of that cycle's crossing number, and a token goes behind the hit of
// its own cycle. The write port takes the head into a six-stage pipeline:
// issue with the table lookup, table data register, offset decode, time
// correction, late check and encoding, and the buffer write. A token sets the
// last closed window as it passes the late check. Markers that meet a full
// buffer wait at the write port and go first once it has room. Every marker
// written lies at most 512 windows past the one before it in its sequence,
// so that the seeder never reads a marker as behind its last window, however
// long the buffer stays full.
module hit_ingest #(
  parameter int DEPTH = 19,
  parameter int ROOM = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  slice_index,

  // direct streams, taken whenever valid
  input  logic [1:0]  hit_valid,
  output logic [1:0]  room,
  input  logic [51:0] hit_data,

  // overlap arrivals
  input  logic [1:0]  lower_valid,
  input  logic [51:0] lower_data,
  input  logic [1:0]  higher_valid,
  input  logic [51:0] higher_data,

  // copies for the overlap links
  output logic [1:0]  copy_lower,
  output logic [1:0]  copy_higher,
  output logic [51:0] copy_data,

  // windows
  input  logic        window_ready,
  input  logic        token_valid,
  input  logic        token_marker,
  input  logic        token_epoch,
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
  localparam logic [11:0] CROSSINGS = 12'd3564;

  // A queue entry takes at most seven tokens of up to 64 crossings each, and
  // a held marker is written in strides of 512 windows, so every marker
  // written lies at most 512 windows past the one before it.
  localparam logic [2:0]  ENTRY_TOKENS = 3'd7;
  localparam logic [11:0] MARKER_STRIDE = 12'd512;

  // (a - b) mod 3564, both sums side by side
  function automatic logic [11:0] window_distance(input logic [11:0] a, input logic [11:0] b);
    logic [12:0] difference;
    logic [11:0] wrapped;
    difference = {1'b0, a} - {1'b0, b};
    wrapped = a - b + CROSSINGS;
    return difference[12] ? wrapped : difference[11:0];
  endfunction

  // (a - b) mod 3564 lies past 512, read from the plain difference
  function automatic logic past_stride(input logic [11:0] a, input logic [11:0] b);
    logic signed [12:0] difference;
    difference = $signed({1'b0, a}) - $signed({1'b0, b});
    return difference > 13'sd512 || (difference < 13'sd0 && difference > -13'sd3052);
  endfunction

  // (a + 512) mod 3564
  function automatic logic [11:0] stride_after(input logic [11:0] window);
    logic [12:0] sum;
    sum = {1'b0, window} + {1'b0, MARKER_STRIDE};
    return sum >= {1'b0, CROSSINGS} ? 12'(sum - {1'b0, CROSSINGS}) : sum[11:0];
  endfunction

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
  // Each word gets {in range, local wire} before it reaches the queue.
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

  // {in range, layer, local wire, time}, the low 24 bits being the hit record
  function automatic logic [24:0] word_of(input logic [25:0] hit, input logic [8:0] base);
    logic [5:0] local_wire;
    local_wire = local_of(hit[23:17], base);
    return {local_wire[5], hit[25:24], local_wire[4:0], hit[16:0]};
  endfunction

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam logic [POINTER_BITS-1:0] LAST_ENTRY = POINTER_BITS'(DEPTH - 1);

  function automatic logic [POINTER_BITS-1:0] next_entry(input logic [POINTER_BITS-1:0] index);
    return index == LAST_ENTRY ? '0 : index + 1'b1;
  endfunction

  for (genvar p = 0; p < 2; p++) begin : g_path

    // slice input register
    // The port goes straight into a flop, because the hit arrives late from
    // the top and the boundary compare would not fit behind it.
    logic        port_valid;
    logic [25:0] port_data;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        port_valid <= 1'b0;
      end else begin
        port_valid <= hit_valid[p];
      end
    end

    always_ff @(posedge clk) begin
      if (hit_valid[p]) begin
        port_data <= hit_data[26*p +: 26];
      end
    end

    // direct hits, two more registers to meet the neighbours' copies
    logic [5:0]  in_local;
    logic [1:0]  in_boundary;
    logic [1:0]  direct_valid;
    logic [24:0] direct_word [2];

    // boundary flags: [0] wires to the lower neighbour, [1] to the higher
    assign in_local = local_of(port_data[23:17], wire_base);
    assign in_boundary = {in_local[5] && in_local[4:1] == 4'd12, in_local[5] && in_local[4:1] == 4'd1};
    assign copy_lower[p] = port_valid && in_boundary[0];
    assign copy_higher[p] = port_valid && in_boundary[1];
    assign copy_data[26*p +: 26] = port_data;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        direct_valid <= '0;
      end else begin
        direct_valid <= {direct_valid[0], port_valid};
      end
    end

    always_ff @(posedge clk) begin
      if (port_valid) begin
        direct_word[0] <= {in_local[5], port_data[25:24], in_local[4:0], port_data[16:0]};
      end
      if (direct_valid[0]) begin
        direct_word[1] <= direct_word[0];
      end
    end

    // arrivals, lower neighbour first
    // In operation at most one word a cycle reaches a path, because each input
    // stream carries one hit a cycle and every route from the pins has the same
    // delay. Further words of a cycle are dropped and counted as an overflow.
    logic [2:0]  arrival;
    logic [24:0] lower_word;
    logic [24:0] higher_word;
    logic [24:0] arrival_word;
    logic        arrival_overlap;
    logic        arrival_any;
    logic [1:0]  arrival_extra;

    assign arrival = {direct_valid[1], higher_valid[p], lower_valid[p]};
    assign lower_word = word_of(lower_data[26*p +: 26], wire_base);
    assign higher_word = word_of(higher_data[26*p +: 26], wire_base);
    assign arrival_any = |arrival;
    assign arrival_extra = {1'b0, arrival[0]} + {1'b0, arrival[1]} + {1'b0, arrival[2]} - {1'b0, arrival_any};
    assign arrival_overlap = arrival[0] || arrival[1];

    always_comb begin
      if (arrival[0]) begin
        arrival_word = lower_word;
      end else if (arrival[1]) begin
        arrival_word = higher_word;
      end else begin
        arrival_word = direct_word[1];
      end
    end

    // queue, each entry a hit, a hit and then a token, or a token alone
    logic                    entry_hit [DEPTH];
    logic                    entry_token [DEPTH];
    logic                    entry_overlap [DEPTH];
    logic [23:0]             entry_record [DEPTH];
    logic [12:0]             entry_mark [DEPTH];
    logic [POINTER_BITS-1:0] head;
    logic [POINTER_BITS-1:0] tail;
    logic [POINTER_BITS-1:0] last;
    logic [39:0]             head_word;
    logic [39:0]             last_word;
    logic [POINTER_BITS:0]   count;
    logic [POINTER_BITS:0]   count_next;

    logic issue_hit;
    logic issue_marker;
    logic pop_entry;
    logic clear_head_hit;
    logic has_room;
    logic want_hit;
    logic push_hit;
    logic token_in;
    logic last_stays;
    logic join_last;
    logic push_token;
    logic push_entry;
    logic drop_bad;
    logic drop_full;
    logic drop_token;
    logic token_restart;
    logic input_epoch;
    logic last_restart;
    logic [2:0] restarts_on_way;
    logic [2:0] restarts_next;
    logic       restart_written;
    logic [2:0] last_tokens;

    assign last = tail == '0 ? LAST_ENTRY : tail - 1'b1;

    // Reads compare the pointer with every entry, so that the pointer values
    // past the last entry, which never occur, read zero in RTL and netlist alike.
    always_comb begin
      head_word = '0;
      last_word = '0;
      for (int i = 0; i < DEPTH; i++) begin
        if (head == POINTER_BITS'(i)) begin
          head_word = {entry_hit[i], entry_token[i], entry_overlap[i], entry_record[i], entry_mark[i]};
        end
        if (last == POINTER_BITS'(i)) begin
          last_word = {entry_hit[i], entry_token[i], entry_overlap[i], entry_record[i], entry_mark[i]};
        end
      end
    end

    assign issue_hit = count != '0 && head_word[39] && window_ready && !slot_busy;
    assign issue_marker = count != '0 && !head_word[39];
    assign clear_head_hit = issue_hit && head_word[38];
    assign pop_entry = issue_marker || (issue_hit && !head_word[38]);
    assign has_room = count != (POINTER_BITS+1)'(DEPTH) || pop_entry;

    assign want_hit = arrival_any && arrival_word[24];
    assign drop_bad = arrival_any && !arrival_word[24];
    assign push_hit = want_hit && has_room;
    assign drop_full = want_hit && !has_room;

    // A token joins the last entry unless that entry leaves now, holds a
    // token of the other epoch, holds a restart token or has taken seven
    // tokens. A restart marker must follow the old sequence's last marker,
    // and its own window must reach the seeder, since the seeder goes on from
    // the window after it.
    assign token_in = token_valid && token_marker;
    assign token_restart = token_in && token_epoch != input_epoch;
    assign last_stays = count != '0 && !(pop_entry && count == (POINTER_BITS+1)'(1));
    assign join_last = token_in && !push_hit && last_stays && !last_restart &&
                       (!last_word[38] || last_word[12] == token_epoch) && last_tokens != ENTRY_TOKENS;
    assign push_token = token_in && !push_hit && !join_last && has_room;
    assign drop_token = token_in && !push_hit && !join_last && !has_room;
    assign push_entry = push_hit || push_token;

    assign count_next = count + (POINTER_BITS+1)'(push_entry) - (POINTER_BITS+1)'(pop_entry);

    // Restart tokens between the queue's input and the buffer. The room flag
    // stays low while one is on its way, and the top passes no further
    // restart until every flag is high again, so the markers held at a full
    // buffer never meet a second restart.
    assign restarts_next = restarts_on_way + 3'(token_restart && !drop_token) - 3'(restart_written);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        head <= '0;
        tail <= '0;
        count <= '0;
        input_epoch <= 1'b0;
        last_restart <= 1'b0;
        last_tokens <= '0;
        restarts_on_way <= '0;
        room[p] <= 1'b1;
        for (int i = 0; i < DEPTH; i++) begin
          entry_hit[i] <= 1'b0;
          entry_token[i] <= 1'b0;
        end
      end else begin
        if (pop_entry) begin
          head <= next_entry(head);
        end
        if (push_entry) begin
          tail <= next_entry(tail);
          entry_hit[tail] <= push_hit;
          entry_token[tail] <= token_in;
        end
        if (join_last) begin
          entry_token[last] <= 1'b1;
        end
        if (clear_head_hit) begin
          entry_hit[head] <= 1'b0;
        end
        if (token_in) begin
          input_epoch <= token_epoch;
        end
        if (push_entry || join_last) begin
          last_restart <= token_restart;
        end
        if (push_entry) begin
          last_tokens <= 3'(token_in);
        end else if (join_last) begin
          last_tokens <= last_tokens + 3'd1;
        end
        count <= count_next;
        restarts_on_way <= restarts_next;
        // Nine words can reach the queue after the last count that a high
        // flag saw, and a restart token and the token after it take an entry
        // each, so DEPTH must exceed ROOM by eleven.
        room[p] <= count_next <= (POINTER_BITS+1)'(ROOM) && restarts_next == '0;
      end
    end

    always_ff @(posedge clk) begin
      if (push_entry) begin
        entry_overlap[tail] <= arrival_overlap;
        entry_record[tail] <= arrival_word[23:0];
        entry_mark[tail] <= {token_epoch, token_window};
      end
      if (join_last) begin
        entry_mark[last] <= {token_epoch, token_window};
      end
    end

    // issue and table lookup
    logic [23:0] head_record;

    assign head_record = head_word[36:13];
    assign lookup_en[p] = issue_hit;
    assign lookup_addr[8*p +: 8] = {p[0], head_record[23:17]};

    // drops at the queue, counted with the pipeline's
    logic [1:0] queue_drops;
    logic       overflow_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        queue_drops <= '0;
        overflow_q <= 1'b0;
      end else begin
        queue_drops <= arrival_extra + {1'b0, drop_bad || drop_full};
        overflow_q <= arrival_extra != 2'd0 || drop_full || drop_token;
      end
    end

    // wait for the table word
    logic        s1_valid;
    logic        s1_token;
    logic        s1_overlap;
    logic [23:0] s1_record;
    logic [12:0] s1_mark;
    logic        s2_valid;
    logic        s2_token;
    logic        s2_overlap;
    logic [23:0] s2_record;
    logic [12:0] s2_mark;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        s1_valid <= 1'b0;
        s2_valid <= 1'b0;
      end else begin
        s1_valid <= issue_hit || issue_marker;
        s2_valid <= s1_valid;
      end
    end

    always_ff @(posedge clk) begin
      s1_token <= issue_marker;
      s1_overlap <= head_word[37];
      s1_record <= head_record;
      s1_mark <= head_word[12:0];
      s2_token <= s1_token;
      s2_overlap <= s1_overlap;
      s2_record <= s1_record;
      s2_mark <= s1_mark;
    end

    // offset decode, registered before the subtraction
    logic        s3_valid;
    logic        s3_token;
    logic        s3_overlap;
    logic        s3_table_bad;
    logic [10:0] s3_offset;
    logic [23:0] s3_record;
    logic [12:0] s3_mark;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        s3_valid <= 1'b0;
      end else begin
        s3_valid <= s2_valid;
      end
    end

    always_ff @(posedge clk) begin
      s3_token <= s2_token;
      s3_overlap <= s2_overlap;
      s3_table_bad <= lookup_double[p];
      s3_offset <= lookup_offset[11*p +: 11];
      s3_record <= s2_record;
      s3_mark <= s2_mark;
    end

    // time correction
    logic [16:0] s3_time;
    logic [17:0] time_difference;
    logic [16:0] time_wrapped;
    logic [16:0] time_corrected;

    assign s3_time = s3_record[16:0];
    assign time_difference = {1'b0, s3_time} - {7'd0, s3_offset};
    assign time_wrapped = s3_time - {6'd0, s3_offset} + 17'(TIME_MODULUS);
    assign time_corrected = time_difference[17] ? time_wrapped : time_difference[16:0];

    logic        s4_valid;
    logic        s4_token;
    logic        s4_overlap;
    logic        s4_table_bad;
    logic [23:0] s4_hit;
    logic [12:0] s4_mark;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        s4_valid <= 1'b0;
      end else begin
        s4_valid <= s3_valid;
      end
    end

    always_ff @(posedge clk) begin
      s4_token <= s3_token;
      s4_overlap <= s3_overlap;
      s4_table_bad <= s3_table_bad;
      s4_hit <= {s3_record[23:17], time_corrected};
      s4_mark <= s3_mark;
    end

    // late check and encoding
    // The first token after reset is silent and sets the last closed window
    // directly, before any hit can reach this stage.
    logic [11:0] closed_window;
    logic        late;
    logic [23:0] s4_record;
    logic [5:0]  s4_check;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        closed_window <= '0;
      end else if (token_valid && !token_marker) begin
        closed_window <= token_window;
      end else if (s4_valid && s4_token) begin
        closed_window <= s4_mark[11:0];
      end
    end

    assign late = !is_ahead(s4_hit[16:5], closed_window);
    assign s4_record = s4_token ? {2'b00, 5'd31, 4'd0, s4_mark} : s4_hit;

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
        s5_write <= s4_valid && (s4_token || (!s4_table_bad && !late));
        s5_late <= s4_valid && !s4_token && !s4_table_bad && late;
        s5_other <= s4_valid && !s4_token && s4_table_bad;
      end
    end

    always_ff @(posedge clk) begin
      s5_token <= s4_token;
      s5_overlap <= s4_overlap;
      s5_word <= {s4_check, s4_record};
    end

    // markers held at a full buffer
    // A marker that meets a full buffer waits here, and the held markers are
    // written in order before any later word. Hits are dropped meanwhile, as
    // at a full buffer. Held markers of one epoch join as in the queue, while
    // a restart marker keeps its own entry, so an old sequence's last marker,
    // a restart marker and the marker after it all reach the seeder.
    //
    // Each entry keeps its span, the windows from the marker before it to its
    // own. An entry more than 512 windows past the last marker written goes
    // out as markers 512 windows apart, one a write, and then as its own. The
    // last entry's span has a register of its own, so that a join adds to it
    // straight from flops.
    localparam int HELD = 3;
    localparam int SPAN_BITS = 20;

    logic [1:0]           held_count;
    logic [18:0]          held_word [HELD];
    logic                 held_restart [HELD];
    logic [SPAN_BITS-1:0] held_span [HELD-1];
    logic                 held_far [HELD-1];
    logic [SPAN_BITS-1:0] tail_span;
    logic                 tail_far;
    logic                 marker_epoch;
    logic                 lost_carry;
    logic [12:0]          written_mark;
    logic                 head_far;
    logic                 head_stride;
    logic                 held_ready;
    logic                 head_joined;
    logic                 stride_write;
    logic                 stride_tail;
    logic                 held_pop;
    logic                 held_write;
    logic                 s5_direct;
    logic                 s5_marker;
    logic                 s5_restart;
    logic                 s5_hold;
    logic [11:0]          s5_step;
    logic                 s5_far;
    logic [1:0]           held_left;
    logic                 tail_restart;
    logic                 hold_join;
    logic                 hold_push;
    logic                 hold_lost;
    logic [29:0]          held_record;

    // the last held entry, which is still the last one after a write
    always_comb begin
      tail_restart = 1'b0;
      for (int i = 0; i < HELD; i++) begin
        if (held_count == 2'(i + 1)) begin
          tail_restart = held_restart[i];
        end
      end
    end

    // A head entry of another epoch than the last marker written follows a
    // lost restart marker. It goes out whole, and the seeder restarts at it.
    // A stride waits in a cycle in which a marker joins the head entry, so
    // that no span is added to and cut in the same cycle.
    assign head_far = held_count == 2'd1 ? tail_far : held_far[0];
    assign head_stride = head_far && held_word[0][12] == written_mark[12];
    assign held_ready = held_count != 2'd0 && !buffer_full[p];
    assign s5_marker = s5_write && s5_token;
    assign s5_restart = s5_marker && s5_word[12] != marker_epoch;
    assign head_joined = s5_marker && held_count == 2'd1 && !s5_restart;
    assign stride_write = held_ready && head_stride && !head_joined;
    assign stride_tail = stride_write && held_count == 2'd1;
    assign held_pop = held_ready && !head_stride;
    assign held_write = stride_write || held_pop;
    assign s5_direct = s5_write && !buffer_full[p] && held_count == 2'd0 && !(s5_token && (s5_far || lost_carry));
    assign s5_hold = s5_marker && !s5_direct;
    assign held_left = held_count - 2'(held_pop);
    assign hold_join = s5_hold && held_left != 2'd0 && !tail_restart && !s5_restart;
    assign hold_push = s5_hold && !hold_join && held_left != 2'(HELD);
    assign hold_lost = s5_hold && !hold_join && held_left == 2'(HELD);
    assign held_record = {held_word[0][18:13], 2'b00, 5'd31, 4'd0, held_word[0][12:0]};

    assign restart_written = (held_pop && held_restart[0]) || ((s5_direct || hold_lost) && s5_restart);

    // next stride marker
    logic [12:0] stride_mark;
    logic [23:0] stride_record;
    logic [5:0]  stride_check;

    assign stride_mark = {written_mark[12], stride_after(written_mark[11:0])};
    assign stride_record = {2'b00, 5'd31, 4'd0, stride_mark};

    secded_encode #(
      .DATA_BITS    (24),
      .HAMMING_BITS (5)
    ) u_stride_encode (
      .data  (stride_record),
      .check (stride_check)
    );

    // spans
    // A span counts up to 1,048,575 windows. A join past that takes off one
    // orbit, so the marker still ends on its own window and only whole
    // orbits of empty windows are left out.
    logic [SPAN_BITS:0]   join_sum;
    logic [SPAN_BITS-1:0] join_less;
    logic [SPAN_BITS-1:0] join_span;
    logic                 join_far;
    logic [SPAN_BITS-1:0] tail_stride;
    logic                 tail_stride_far;

    assign join_sum = {1'b0, tail_span} + (SPAN_BITS+1)'(s5_step);
    assign join_less = tail_span + SPAN_BITS'(s5_step) - SPAN_BITS'(CROSSINGS);
    assign join_span = join_sum[SPAN_BITS] ? join_less : join_sum[SPAN_BITS-1:0];
    assign join_far = join_sum > (SPAN_BITS+1)'(MARKER_STRIDE);
    assign tail_stride = stride_tail ? tail_span - SPAN_BITS'(MARKER_STRIDE) : tail_span;
    assign tail_stride_far = stride_tail ? tail_span > SPAN_BITS'(2 * MARKER_STRIDE) : tail_far;

    // span of each marker from the marker before it, worked out in the stage
    // before
    logic s5_far_step;

    always_ff @(posedge clk) begin
      s5_step <= window_distance(s4_mark[11:0], closed_window);
      s5_far_step <= past_stride(s4_mark[11:0], closed_window);
    end

    assign s5_far = s5_far_step && !s5_restart;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        held_count <= '0;
        marker_epoch <= 1'b0;
        lost_carry <= 1'b0;
        written_mark <= '0;
        tail_far <= 1'b0;
        for (int i = 0; i < HELD; i++) begin
          held_restart[i] <= 1'b0;
        end
        for (int i = 0; i < HELD - 1; i++) begin
          held_far[i] <= 1'b0;
        end
      end else begin
        held_count <= held_left + 2'(hold_push);
        if (s5_marker) begin
          marker_epoch <= s5_word[12];
          lost_carry <= hold_lost && tail_restart && !s5_restart;
        end

        // The first token after reset sets the mark before any marker.
        if (token_valid && !token_marker) begin
          written_mark <= {token_epoch, token_window};
        end else if (s5_direct && s5_token) begin
          written_mark <= s5_word[12:0];
        end else if (held_pop) begin
          written_mark <= held_word[0][12:0];
        end else if (stride_write) begin
          written_mark <= stride_mark;
        end

        for (int i = 0; i < HELD; i++) begin
          if (hold_push && held_left == 2'(i)) begin
            held_restart[i] <= s5_restart;
          end else if (held_pop && i < HELD - 1) begin
            held_restart[i] <= held_restart[i + 1];
          end
        end

        if (hold_push) begin
          tail_far <= lost_carry ? join_far : s5_far;
        end else if (hold_join) begin
          tail_far <= join_far;
        end else if (stride_tail) begin
          tail_far <= tail_stride_far;
        end
        for (int i = 0; i < HELD - 1; i++) begin
          if (hold_push && held_left == 2'(i + 1)) begin
            held_far[i] <= tail_stride_far;
          end else if (held_pop && i < HELD - 2) begin
            held_far[i] <= held_far[i + 1];
          end else if (stride_write && !stride_tail && i == 0) begin
            held_far[i] <= held_span[i] > SPAN_BITS'(2 * MARKER_STRIDE);
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      for (int i = 0; i < HELD; i++) begin
        if ((hold_push && held_left == 2'(i)) || (hold_join && held_left == 2'(i + 1))) begin
          held_word[i] <= {s5_word[29:24], s5_word[12:0]};
        end else if (held_pop && i < HELD - 1) begin
          held_word[i] <= held_word[i + 1];
        end
      end

      // A marker lost behind a held restart leaves its span with that entry,
      // whose own span is never used, and the next marker held takes it on.
      if (hold_push) begin
        tail_span <= s5_restart ? '0 : lost_carry ? join_span : SPAN_BITS'(s5_step);
      end else if (hold_join || (hold_lost && tail_restart && !s5_restart)) begin
        tail_span <= join_span;
      end else if (stride_tail) begin
        tail_span <= tail_stride;
      end
      for (int i = 0; i < HELD - 1; i++) begin
        if (hold_push && held_left == 2'(i + 1)) begin
          held_span[i] <= tail_stride;
        end else if (held_pop && i < HELD - 2) begin
          held_span[i] <= held_span[i + 1];
        end else if (stride_write && !stride_tail && i == 0) begin
          held_span[i] <= held_span[i] - SPAN_BITS'(MARKER_STRIDE);
        end
      end
    end

    // buffer write, injection on the first hit record after arming
    logic inject_used;
    logic inject_now;

    assign buffer_write[p] = held_write || s5_direct;
    assign inject_now = s5_direct && !s5_token && inject_arm[p] && !inject_used;
    assign inject_done[p] = inject_now;
    assign buffer_word[30*p +: 30] = !held_write ? s5_word ^ (inject_now ? inject_mask : 30'd0) :
                                     head_stride ? {stride_check, stride_record} : held_record;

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
    // Three words can reach a path in one cycle only from a faulty sender, and
    // with a table double error behind them the other-drop count of that cycle
    // stops at three.
    logic [2:0] other_drops;

    assign other_drops = {1'b0, queue_drops} + {2'b00, s5_other};
    assign ev_hit_direct[p] = s5_direct && !s5_token && !s5_overlap;
    assign ev_hit_overlap[p] = s5_direct && !s5_token && s5_overlap;
    assign ev_late[p] = s5_late;
    assign ev_dropped_full[p] = (s5_write && !s5_token && !s5_direct) || hold_lost;
    assign ev_overlap_overflow[p] = overflow_q;
    assign ev_dropped_other[2*p +: 2] = other_drops[2] ? 2'd3 : other_drops[1:0];
  end

endmodule
