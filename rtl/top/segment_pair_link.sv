// South pair link: serializes the segments of slices 0 and 1 onto one 34-bit
// stream to the north margin. For each window it forwards slice 0's segments,
// then slice 1's, each as a low and a high half, and sends one marker once both
// slices have reached their marker. Markers are paired in arrival order.
module segment_pair_link (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  seg_valid,
  output logic [1:0]  seg_ready,
  input  logic [1:0]  seg_marker,
  input  logic [127:0] seg_data,
  output logic        link_valid,
  input  logic        link_ready,
  output logic [33:0] link_data
);

  localparam logic [1:0] KindMarker = 2'd0;
  localparam logic [1:0] KindLow    = 2'd1;
  localparam logic [1:0] KindHigh   = 2'd2;

  // Arrival registers
  logic        head_valid  [2];
  logic        head_ready  [2];
  logic [64:0] head_word   [2];

  for (genvar s = 0; s < 2; s++) begin : g_arrival
    stream_skid #(.WIDTH(65)) u_arrival (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (seg_valid[s]),
      .in_ready  (seg_ready[s]),
      .in_data   ({seg_marker[s], seg_data[64*s +: 64]}),
      .out_valid (head_valid[s]),
      .out_ready (head_ready[s]),
      .out_data  (head_word[s])
    );
  end

  // Serializer
  // Slice 0's marker carries nothing onto the link, so while it heads slice
  // 0's arrival register the serializer already serves slice 1 in the same
  // cycle. Otherwise the marker would cost a link cycle of its own.
  logic        source;
  logic        skip_marker;
  logic        serve;
  logic        high_half;
  logic        send_valid;
  logic        send_ready;
  logic [33:0] send_data;
  logic        current_valid;
  logic        current_marker;
  logic [63:0] current_segment;
  logic        send_fire;

  assign skip_marker     = !source && head_valid[0] && head_word[0][64];
  assign serve           = source | skip_marker;
  assign current_valid   = head_valid[serve];
  assign current_marker  = head_word[serve][64];
  assign current_segment = head_word[serve][63:0];

  always_comb begin
    send_valid = 1'b0;
    send_data  = {KindMarker, 32'd0};
    if (current_valid && !current_marker) begin
      send_valid = 1'b1;
      send_data  = high_half ? {KindHigh, current_segment[63:32]} : {KindLow, current_segment[31:0]};
    end else if (current_valid && serve) begin
      send_valid = 1'b1;
      send_data  = {KindMarker, 20'd0, current_segment[11:0]};
    end
  end

  assign send_fire = send_valid & send_ready;

  // Slice 0's marker is taken at once and slice 1's marker sends the pair marker
  always_comb begin
    head_ready[0] = skip_marker | (!source & send_fire & high_half);
    head_ready[1] = serve & send_fire & (current_marker | high_half);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      source    <= 1'b0;
      high_half <= 1'b0;
    end else begin
      if (send_fire && !current_marker) begin
        high_half <= ~high_half;
      end
      if (skip_marker) begin
        source <= !(head_ready[1] && current_marker);
      end else if (source && head_ready[1] && current_marker) begin
        source <= 1'b0;
      end
    end
  end

  // Link register
  stream_skid #(.WIDTH(34)) u_link (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (send_valid),
    .in_ready  (send_ready),
    .in_data   (send_data),
    .out_valid (link_valid),
    .out_ready (link_ready),
    .out_data  (link_data)
  );

endmodule
