// Crossing number pin register, and the pins' change and restart for the hit gate
module crossing_pins (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [11:0] crossing_number,
  output logic [11:0] pin_crossing,
  output logic        sent_change_new,
  output logic        sent_restart_new
);

  // more than 64 crossings either way, from the plain difference
  function automatic logic step_restarts(input logic [11:0] previous, input logic [11:0] bus);
    logic signed [12:0] step;
    step = $signed({1'b0, bus}) - $signed({1'b0, previous});
    return (step > 13'sd64 && step < 13'sd3500) || (step < -13'sd64 && step > -13'sd3500);
  endfunction

  logic pin_change;

  assign pin_change = crossing_number != pin_crossing;

  // The pin register has no reset, as the rest of the crossing number's pipeline.
  always_ff @(posedge clk) begin
    pin_crossing <= crossing_number;
  end

  // These two are worked out beside the pins, since they read them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sent_change_new <= 1'b0;
      sent_restart_new <= 1'b0;
    end else begin
      sent_change_new <= pin_change;
      sent_restart_new <= pin_change && step_restarts(pin_crossing, crossing_number);
    end
  end

endmodule
