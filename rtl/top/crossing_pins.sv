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

  logic pin_change;
  logic near;
  logic near_wraps;

  assign pin_change = crossing_number != pin_crossing;

  // The pin register has no reset, as the rest of the crossing number's
  // pipeline. The ends of the window of 64 crossings either way around it,
  // which is no restart, are registered with it, and so is whether the
  // window wraps past the orbit's end (its low end above its high end).
  always_ff @(posedge clk) begin
    pin_crossing <= crossing_number;
    near_low <= crossing_number >= 12'd64 ? crossing_number - 12'd64 : 12'(13'(crossing_number) + CROSSINGS - 13'd64);
    near_high <= 13'(crossing_number) + 13'd64 >= CROSSINGS ? 12'(13'(crossing_number) + 13'd64 - CROSSINGS) :
                 crossing_number + 12'd64;
    near_wraps <= crossing_number < 12'd64 || 13'(crossing_number) + 13'd64 >= CROSSINGS;
  end

  // The pins meet the window's ends in three 4-bit groups side by side, so
  // that no 12-bit carry chain stands between the pins and the register.
  function automatic logic at_least(input logic [11:0] value, input logic [11:0] bound);
    logic [2:0] above;
    logic [2:0] equal;
    for (int g = 0; g < 3; g++) begin
      above[g] = value[4*g +: 4] > bound[4*g +: 4];
      equal[g] = value[4*g +: 4] == bound[4*g +: 4];
    end
    return above[2] || (equal[2] && (above[1] || (equal[1] && (above[0] || equal[0]))));
  endfunction

  logic from_low;
  logic to_high;

  assign from_low = at_least(crossing_number, near_low);
  assign to_high = at_least(near_high, crossing_number);
  assign near = near_wraps ? from_low || to_high : from_low && to_high;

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
