// Proof harness: the crossing pins' restart flag against the specification's
// rule (section Crossing windows), a step of more than 64 crossings either
// way, with crossing arithmetic modulo 3564. The proof holds ok high in
// every state reachable after two clock edges, for crossing numbers of the
// orbit (0 to 3563). The reset is held released; its values are constants.
module crossing_window_check (
  input  logic        clk,
  input  logic [11:0] crossing_number,
  output logic        ok
);

  logic [11:0] pin_crossing;
  logic [11:0] near_low;
  logic [11:0] near_high;
  logic        sent_change_new;
  logic        sent_restart_new;

  crossing_pins dut (
    .clk,
    .rst_n(1'b1),
    .crossing_number,
    .pin_crossing,
    .near_low,
    .near_high,
    .sent_change_new,
    .sent_restart_new
  );

  // the rule, on the difference taken in the range -1782 to 1781
  function automatic logic restarts(input logic [11:0] now, input logic [11:0] previous);
    logic signed [13:0] step;
    step = $signed({2'b00, now}) - $signed({2'b00, previous});
    if (step > 14'sd1781) begin
      step = step - 14'sd3564;
    end else if (step < -14'sd1782) begin
      step = step + 14'sd3564;
    end
    return step > 14'sd64 || step < -14'sd64;
  endfunction

  logic [11:0] previous;
  logic        expected;
  logic        in_orbit;

  always_ff @(posedge clk) begin
    previous <= crossing_number;
    expected <= restarts(crossing_number, previous);
    in_orbit <= crossing_number < 12'd3564 && previous < 12'd3564;
  end

  assign ok = !in_orbit || sent_restart_new == expected;

endmodule
