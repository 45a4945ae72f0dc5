// Fit reciprocal: R = floor(2^34 / dn) by radix-4 restoring division, four bits a cycle
module fit_reciprocal (
  input  logic        clk,
  input  logic        stage,
  input  logic [15:0] det,
  output logic        singular,
  output logic [3:0]  exponent,
  output logic        power_of_two,
  output logic [3:0]  digit
);

  logic [16:1] divisor;
  logic [17:2] remainder;

  // Cycle 3: normalise
  logic [3:0]  lead;
  logic [16:0] normalised;

  always_comb begin
    lead = '0;
    for (int b = 1; b < 16; b++) begin
      if (det[b]) begin
        lead = 4'(b);
      end
    end
  end

  // 3dn is shifted from 3 det, so that the adder runs beside the leading-one search
  logic [17:0] det_triple;
  logic [18:0] normalised_triple;

  assign normalised = {1'b0, det} << (5'd16 - {1'b0, lead});
  assign det_triple = {2'b00, det} + {1'b0, det, 1'b0};
  assign normalised_triple = {1'b0, det_triple} << (5'd16 - {1'b0, lead});

  // Cycles 4 to 7 give quotient bits 16 to 1, two radix-4 steps a cycle, and cycle 8 gives
  // bit 0 as the top bit of its first step. Each step compares twice the remainder with
  // dn, 2dn and 3dn at once, so only two subtractions are chained.
  logic [18:1] divisor_triple;

  function automatic logic [19:0] radix4_step(input logic [17:0] partial,
                                              input logic [16:0] single,
                                              input logic [18:0] triple);
    logic [19:0] doubled;
    logic [19:0] minus_one;
    logic [19:0] minus_two;
    logic [19:0] minus_three;
    logic [1:0]  bits;
    logic [17:0] rest;
    doubled = {1'b0, partial, 1'b0};
    minus_one = doubled - {3'b000, single};
    minus_two = doubled - {2'b00, single, 1'b0};
    minus_three = doubled - {1'b0, triple};
    if (!minus_three[19]) begin
      bits = 2'd3;
      rest = minus_three[17:0];
    end else if (!minus_two[19]) begin
      bits = 2'd2;
      rest = minus_two[17:0];
    end else if (!minus_one[19]) begin
      bits = 2'd1;
      rest = minus_one[17:0];
    end else begin
      bits = 2'd0;
      rest = doubled[17:0];
    end
    return {bits, rest[16:0], 1'b0};
  endfunction

  logic [19:0] upper_step;
  logic [19:0] lower_step;
  logic [3:0]  quotient;
  logic [17:2] remainder_next;

  assign upper_step = radix4_step({remainder, 2'b00}, {divisor, 1'b0}, {divisor_triple, 1'b0});
  assign lower_step = radix4_step(upper_step[17:0], {divisor, 1'b0}, {divisor_triple, 1'b0});
  assign quotient = {upper_step[19:18], lower_step[19:18]};
  assign remainder_next = lower_step[17:2];

  // Quotient bits 18 and 17 follow from the normalisation alone. Bit 18 is set only for
  // dn = 2^16, and then the remainder is zero. Otherwise bit 17 is set and the remainder
  // left for bit 16 is 2 * (2^17 - dn). The shift is at least one place, so dn is even,
  // bit 0 of dn and 3dn and the two low bits of the remainder are always zero and are not
  // stored.
  always_ff @(posedge clk) begin
    if (stage) begin
      singular <= (det == 16'd0);
      exponent <= lead;
      power_of_two <= (normalised == 17'h10000);
      divisor <= normalised[16:1];
      divisor_triple <= normalised_triple[18:1];
    end
  end

  // The remainder and the digit run free. Each value is read only in the cycle after it is
  // written, and a pass owns the divider from cycle 3 to cycle 8.
  always_ff @(posedge clk) begin
    if (stage) begin
      if (normalised == 17'h10000) begin
        remainder <= '0;
      end else begin
        remainder <= 16'(17'h10000 - {1'b0, normalised[15:0]} >> 1);
      end
    end else begin
      remainder <= remainder_next;
    end
    digit <= quotient;
  end

endmodule
