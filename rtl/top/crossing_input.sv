// Crossing number pin register and pipeline, same depth as the hit path
module crossing_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [11:0] crossing_number,
  input  logic [1:0]  hit_waiting,
  output logic [47:0] slice_crossing
);

  localparam logic [11:0] CROSSINGS = 12'd3564;
  localparam logic [11:0] MAX_STEP = 12'd64;

  function automatic logic [11:0] wrap_difference(input logic [11:0] a, input logic [11:0] b);
    logic [12:0] plain;
    plain = {1'b0, a} - {1'b0, b};
    return plain[12] ? a - b + CROSSINGS : plain[11:0];
  endfunction

  logic [11:0] pin_crossing;
  logic [11:0] stage_crossing;
  logic        stage_waiting;
  logic        jump_next;
  logic        jump_last;
  logic        slice_load;

  always_ff @(posedge clk) begin
    pin_crossing <= crossing_number;
    stage_crossing <= pin_crossing;
  end

  // a step of more than 64 crossings either way from this stage's value to the next
  assign jump_next = wrap_difference(pin_crossing, stage_crossing) > MAX_STEP &&
                     wrap_difference(stage_crossing, pin_crossing) > MAX_STEP;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_waiting <= 1'b0;
      jump_last <= 1'b0;
    end else begin
      stage_waiting <= |hit_waiting;
      jump_last <= jump_next;
    end
  end

  // While a hit waits at the pins, the last stage keeps the value that it
  // passed on before, so every change that the hit saw reaches the slices
  // behind it, and the next value after the hit is taken closes every window
  // passed meanwhile. A restart step is passed on as it came, the value
  // before it and then the value after it, so that the slices measure the
  // step itself and not the step plus the time held.
  assign slice_load = !stage_waiting || jump_next || jump_last;

  // The last stage has one copy per slice so that each copy is placed by its slice
  always_ff @(posedge clk) begin
    if (slice_load) begin
      slice_crossing <= {4{stage_crossing}};
    end
  end

endmodule
