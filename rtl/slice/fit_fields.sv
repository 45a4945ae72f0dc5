// Fit fields: segment time, position and slope from the scaled parameters
module fit_fields (
  input  logic               clk,
  input  logic [1:0]         slice_index,
  input  logic signed [23:0] p1,
  input  logic signed [23:0] p2,
  input  logic signed [23:0] p3,
  output logic [6:0]         fine_time,
  output logic [15:0]        position,
  output logic [9:0]         slope,
  output logic               time_ok
);

  // Slice origin in chamber coordinates, 16 * 1024 * (24s - 2)
  logic signed [25:0] origin;

  always_comb begin
    case (slice_index)
      2'd0:    origin = -26'sd32768;
      2'd1:    origin = 26'sd360448;
      2'd2:    origin = 26'sd753664;
      default: origin = 26'sd1146880;
    endcase
  end

  logic signed [25:0] chamber_x;
  logic signed [20:0] position_full;
  logic signed [19:0] slope_full;
  logic signed [19:0] time_full;

  assign chamber_x = 26'(p1) + origin;
  assign position_full = 21'(chamber_x >>> 5);
  assign slope_full = 20'(p2 >>> 4);
  assign time_full = 20'(p3 >>> 4);

  // The fields run free, because P holds its value from cycle 10 until the next pass
  // writes it, well past the decision in cycle 15
  always_ff @(posedge clk) begin
    fine_time <= time_full[6:0];
    time_ok <= (time_full >= -20'sd32) && (time_full <= 20'sd63);
    if (position_full < 0) begin
      position <= 16'd0;
    end else if (position_full > 21'sd65535) begin
      position <= 16'hffff;
    end else begin
      position <= position_full[15:0];
    end
    if (slope_full < -20'sd512) begin
      slope <= 10'h200;
    end else if (slope_full > 20'sd511) begin
      slope <= 10'h1ff;
    end else begin
      slope <= slope_full[9:0];
    end
  end

endmodule
