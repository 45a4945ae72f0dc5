// Crossing number pin register and pipeline, same depth as the hit path
module crossing_input (
  input  logic        clk,
  input  logic [11:0] crossing_number,
  output logic [47:0] slice_crossing
);

  logic [11:0] pin_crossing;
  logic [11:0] stage_crossing;

  // The last stage has one copy per slice so that each copy is placed by its slice
  always_ff @(posedge clk) begin
    pin_crossing   <= crossing_number;
    stage_crossing <= pin_crossing;
    slice_crossing <= {4{stage_crossing}};
  end

endmodule
