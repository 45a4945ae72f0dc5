// Fit scale: adjugate times right-hand side, then times the reciprocal, digit by digit
module fit_scale (
  input  logic               clk,
  input  logic [5:1]         stage,
  input  logic               finish,
  input  logic signed [19:0] sum_b1,
  input  logic signed [22:0] sum_b2,
  input  logic signed [19:0] sum_b3,
  input  logic signed [7:0]  c12_half,
  input  logic signed [12:0] c13,
  input  logic signed [9:0]  c23_half,
  input  logic signed [13:0] c11_next,
  input  logic signed [6:0]  c22_half_next,
  input  logic signed [13:0] c33_next,
  input  logic [3:0]         exponent,
  input  logic               power_of_two,
  input  logic [3:0]         digit,
  output logic signed [23:0] p1,
  output logic signed [23:0] p2,
  output logic signed [23:0] p3
);

  // Cycles 2 to 4: three multipliers, each with a fixed right-hand sum. The running
  // sums move one slot on every cycle (1 to 3, 3 to 2, 2 to 1) so that every Nj picks
  // up one product from each multiplier. After cycle 4, slot 2 holds N1, slot 3 N2
  // and slot 1 N3. The slots are only as wide as N1 needs, so a partial sum may wrap,
  // and the complete sums still come out exact.
  logic signed [13:0] factor1;
  logic signed [9:0]  factor2;
  logic signed [13:0] factor3;
  logic signed [31:0] slot1;
  logic signed [31:0] slot2;
  logic signed [31:0] slot3;

  // The factors are chosen a cycle ahead, and the slots cleared, to keep the
  // multipliers fed straight from registers. The factors run free, because each is read
  // only in the cycle after it is written.
  always_ff @(posedge clk) begin
    if (stage[1]) begin
      factor1 <= c11_next;
      factor2 <= 10'(c22_half_next);
      factor3 <= c33_next;
    end else if (stage[2]) begin
      factor1 <= 14'(c12_half) <<< 1;
      factor2 <= c23_half;
      factor3 <= 14'(c13);
    end else begin
      factor1 <= 14'(c13);
      factor2 <= 10'(c12_half);
      factor3 <= 14'(c23_half) <<< 1;
    end
  end

  always_ff @(posedge clk) begin
    if (stage[1]) begin
      slot1 <= '0;
      slot2 <= '0;
      slot3 <= '0;
    end
    if (|stage[4:2]) begin
      slot1 <= slot2 + 32'(sum_b1) * 32'(factor1);
      slot2 <= slot3 + ((32'(sum_b2) * 32'(factor2)) <<< 1);
      slot3 <= slot1 + 32'(sum_b3) * 32'(factor3);
    end
  end

  // Cycles 5 to 9: Nj * R, four reciprocal bits a cycle, most significant first. The
  // accumulators start from Nj * R[18:17], which is 2 Nj for dn = 2^16 and Nj otherwise.
  // They run free, because the sum of cycle 8 is read only in cycle 9. Over every hit
  // set with a non-zero determinant |N1| < 2^31, |N2| < 2^27 and |N3| < 2^30, and R is at
  // most 2^18, so each product is kept only as wide as its own bound.
  logic signed [31:0] n1;
  logic signed [27:0] n2;
  logic signed [30:0] n3;
  logic signed [4:0]  digit_value;
  logic signed [49:0] scaled1;
  logic signed [45:0] scaled2;
  logic signed [48:0] scaled3;
  logic signed [49:0] base1;
  logic signed [45:0] base2;
  logic signed [48:0] base3;

  assign n1 = 32'(slot2);
  assign n2 = 28'(slot3);
  assign n3 = 31'(slot1);
  assign digit_value = {1'b0, digit};

  always_comb begin
    base1 = scaled1;
    base2 = scaled2;
    base3 = scaled3;
    if (stage[5]) begin
      base1 = power_of_two ? 50'(n1) <<< 1 : 50'(n1);
      base2 = power_of_two ? 46'(n2) <<< 1 : 46'(n2);
      base3 = power_of_two ? 49'(n3) <<< 1 : 49'(n3);
    end
  end

  always_ff @(posedge clk) begin
    scaled1 <= (base1 <<< 4) + 50'(n1) * 50'(digit_value);
    scaled2 <= (base2 <<< 4) + 46'(n2) * 46'(digit_value);
    scaled3 <= (base3 <<< 4) + 49'(n3) * 49'(digit_value);
  end

  // Cycle 9: last reciprocal bit and the shift by e + 14, rounding toward minus infinity
  logic signed [49:0] final1;
  logic signed [45:0] final2;
  logic signed [48:0] final3;

  assign final1 = (scaled1 <<< 1) + (digit[3] ? 50'(n1) : 50'sd0);
  assign final2 = (scaled2 <<< 1) + (digit[3] ? 46'(n2) : 46'sd0);
  assign final3 = (scaled3 <<< 1) + (digit[3] ? 49'(n3) : 49'sd0);

  logic signed [35:0] coarse1;
  logic signed [31:0] coarse2;
  logic signed [34:0] coarse3;

  assign coarse1 = 36'(final1 >>> 14);
  assign coarse2 = 32'(final2 >>> 14);
  assign coarse3 = 35'(final3 >>> 14);

  always_ff @(posedge clk) begin
    if (finish) begin
      p1 <= 24'(coarse1 >>> exponent);
      p2 <= 24'(coarse2 >>> exponent);
      p3 <= 24'(coarse3 >>> exponent);
    end
  end

endmodule
