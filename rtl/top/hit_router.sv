// Hit router: steers each superlayer stream to the slice that owns the wire.
// Step 1 (south margin) splits a stream into the two south slices and one
// north-bound path, and drops wires above 95. Step 2 (vertical channel) splits
// the north path between slices 2 and 3 and gives the south paths the same
// depth. Both steps are plain registers, so every hit reaches its slice a
// fixed two cycles after it leaves the pin register.
module hit_router (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   in_valid,
  input  logic [51:0]  in_data,
  output logic [3:0]   slice_hit0_valid,
  output logic [103:0] slice_hit0_data,
  output logic [3:0]   slice_hit1_valid,
  output logic [103:0] slice_hit1_data,
  output logic [1:0]   bad_wire
);

  logic [3:0]   slice_valid [2];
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
    assign bad_wire_next[sl] = in_valid[sl] & wire_bad;

    // Step 1
    logic [1:0]  south_valid;
    logic [25:0] south_data [2];
    logic        north_valid;
    logic [26:0] north_data;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        south_valid <= '0;
        north_valid <= 1'b0;
      end else begin
        south_valid <= {in_valid[sl] & to_slice1, in_valid[sl] & to_slice0};
        north_valid <= in_valid[sl] & to_north;
      end
    end

    // The data flops load in every cycle and only the valid flops decide, so
    // synthesis puts no clock gate on them. Gates here would hang gated clock
    // nets from the margin into the channel beside the slice pins.
    // The slice 3 flag rides with the north word, so step 2 needs no compare.
    always_ff @(posedge clk) begin
      south_data[0] <= hit;
      south_data[1] <= hit;
      north_data <= {wire_index >= 7'd72, hit};
    end

    // Step 2
    // The step's flops are named in the generate blocks, where the layout
    // finds them to place each one in the vertical channel beside its slice.
    for (genvar s = 0; s < 2; s++) begin : g_south
      logic        step2_valid;
      logic [25:0] step2_data;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          step2_valid <= 1'b0;
        end else begin
          step2_valid <= south_valid[s];
        end
      end

      always_ff @(posedge clk) begin
        step2_data <= south_data[s];
      end

      assign slice_valid[sl][s] = step2_valid;
      assign slice_data[sl][26*s +: 26] = step2_data;
    end

    for (genvar s = 2; s < 4; s++) begin : g_north
      logic        take;
      logic        step2_valid;
      logic [25:0] step2_data;

      assign take = north_valid & (north_data[26] == (s == 3));

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          step2_valid <= 1'b0;
        end else begin
          step2_valid <= take;
        end
      end

      always_ff @(posedge clk) begin
        step2_data <= north_data[25:0];
      end

      assign slice_valid[sl][s] = step2_valid;
      assign slice_data[sl][26*s +: 26] = step2_data;
    end
  end

  assign slice_hit0_valid = slice_valid[0];
  assign slice_hit0_data  = slice_data[0];
  assign slice_hit1_valid = slice_valid[1];
  assign slice_hit1_data  = slice_data[1];

  // Dropped wire events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bad_wire <= 2'b00;
    end else begin
      bad_wire <= bad_wire_next;
    end
  end

endmodule
