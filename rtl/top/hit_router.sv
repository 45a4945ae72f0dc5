// Hit router: steers each superlayer stream to the slice that owns the wire.
// Step 1 (south margin) splits a stream into the two south slices and one
// north-bound path, and drops wires above 95. Step 2 (vertical channel) splits
// the north path between slices 2 and 3 and gives the south paths the same
// depth. A blocked slice path holds its stream, so each stream stays in order.
module hit_router (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   in_valid,
  output logic [1:0]   in_ready,
  input  logic [51:0]  in_data,
  output logic [3:0]   slice_hit0_valid,
  input  logic [3:0]   slice_hit0_ready,
  output logic [103:0] slice_hit0_data,
  output logic [3:0]   slice_hit1_valid,
  input  logic [3:0]   slice_hit1_ready,
  output logic [103:0] slice_hit1_data,
  output logic [1:0]   bad_wire
);

  logic [3:0]   slice_valid [2];
  logic [3:0]   slice_ready [2];
  logic [103:0] slice_data  [2];
  logic [1:0]   bad_wire_next;

  for (genvar sl = 0; sl < 2; sl++) begin : g_superlayer
    logic [25:0] hit;
    logic [6:0]  wire_index;
    logic        wire_bad;
    logic        to_slice0;
    logic        to_slice1;
    logic        to_north;

    assign hit        = in_data[26*sl +: 26];
    assign wire_index = hit[23:17];
    assign wire_bad   = wire_index > 7'd95;
    assign to_slice0  = wire_index < 7'd24;
    assign to_slice1  = !to_slice0 && wire_index < 7'd48;
    assign to_north   = !to_slice0 && !to_slice1 && !wire_bad;

    // Step 1
    logic        step1_ready [3];
    logic        south_valid [2];
    logic        south_ready [2];
    logic [25:0] south_data  [2];
    logic        north_valid;
    logic        north_ready;
    logic [26:0] north_data;

    assign in_ready[sl] = wire_bad
                        | (to_slice0 & step1_ready[0])
                        | (to_slice1 & step1_ready[1])
                        | (to_north & step1_ready[2]);
    assign bad_wire_next[sl] = in_valid[sl] & wire_bad;

    stream_skid #(.WIDTH(26)) u_step1_slice0 (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (in_valid[sl] & to_slice0),
      .in_ready  (step1_ready[0]),
      .in_data   (hit),
      .out_valid (south_valid[0]),
      .out_ready (south_ready[0]),
      .out_data  (south_data[0])
    );

    stream_skid #(.WIDTH(26)) u_step1_slice1 (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (in_valid[sl] & to_slice1),
      .in_ready  (step1_ready[1]),
      .in_data   (hit),
      .out_valid (south_valid[1]),
      .out_ready (south_ready[1]),
      .out_data  (south_data[1])
    );

    // The slice 3 flag rides with the north word, so step 2 needs no compare
    stream_skid #(.WIDTH(27)) u_step1_north (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (in_valid[sl] & to_north),
      .in_ready  (step1_ready[2]),
      .in_data   ({wire_index >= 7'd72, hit}),
      .out_valid (north_valid),
      .out_ready (north_ready),
      .out_data  (north_data)
    );

    // Step 2
    logic step2_ready [4];

    assign north_ready = north_data[26] ? step2_ready[3] : step2_ready[2];

    for (genvar s = 0; s < 2; s++) begin : g_south
      stream_skid #(.WIDTH(26)) u_step2 (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (south_valid[s]),
        .in_ready  (step2_ready[s]),
        .in_data   (south_data[s]),
        .out_valid (slice_valid[sl][s]),
        .out_ready (slice_ready[sl][s]),
        .out_data  (slice_data[sl][26*s +: 26])
      );
      assign south_ready[s] = step2_ready[s];
    end

    for (genvar s = 2; s < 4; s++) begin : g_north
      stream_skid #(.WIDTH(26)) u_step2 (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (north_valid & (north_data[26] == (s == 3))),
        .in_ready  (step2_ready[s]),
        .in_data   (north_data[25:0]),
        .out_valid (slice_valid[sl][s]),
        .out_ready (slice_ready[sl][s]),
        .out_data  (slice_data[sl][26*s +: 26])
      );
    end
  end

  assign slice_hit0_valid = slice_valid[0];
  assign slice_hit0_data  = slice_data[0];
  assign slice_hit1_valid = slice_valid[1];
  assign slice_hit1_data  = slice_data[1];
  assign slice_ready[0]   = slice_hit0_ready;
  assign slice_ready[1]   = slice_hit1_ready;

  // Dropped wire events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bad_wire <= 2'b00;
    end else begin
      bad_wire <= bad_wire_next;
    end
  end

endmodule
