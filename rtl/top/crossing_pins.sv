// Crossing number pin register, and the pins' change and restart for the hit gate
module crossing_pins (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [11:0] crossing_number,
  output logic [11:0] pin_crossing,
  output logic [11:0] near_low,
  output logic [11:0] near_high,
  output logic        sent_change_new,
  output logic        sent_restart_new
);

  localparam logic [12:0] CROSSINGS = 13'd3564;

  logic        pin_change;
  logic        near;

  assign pin_change = crossing_number != pin_crossing;

  // The pin register has no reset, as the rest of the crossing number's
  // pipeline. The ends of the window of 64 crossings either way around it,
  // which is no restart, are registered with it, so that the pins meet only
  // two comparisons.
  always_ff @(posedge clk) begin
    pin_crossing <= crossing_number;
    near_low <= crossing_number >= 12'd64 ? crossing_number - 12'd64 : 12'(13'(crossing_number) + CROSSINGS - 13'd64);
    near_high <= 13'(crossing_number) + 13'd64 >= CROSSINGS ? 12'(13'(crossing_number) + 13'd64 - CROSSINGS) :
                 crossing_number + 12'd64;
  end

  assign near = near_low <= near_high ? crossing_number >= near_low && crossing_number <= near_high :
                crossing_number >= near_low || crossing_number <= near_high;

  // These two are worked out beside the pins, since they read them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sent_change_new <= 1'b0;
      sent_restart_new <= 1'b0;
    end else begin
      sent_change_new <= pin_change;
      sent_restart_new <= !near;
    end
  end

endmodule
