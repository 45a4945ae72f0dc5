// Fit moments: normal-matrix sums, adjugate, right-hand sums and determinant
//
// The hit positions arrive ready-made from the capture registers, so cycle 1 forms the
// right-hand sums and, beside them, the geometry sums and the whole adjugate, which
// depend on the valid and laterality bits alone. Cycle 2 forms the determinant. The
// height sums are kept apart for the hits with s = +1 (zp, count pos) and s = -1 (zm),
// which turns the adjugate into a few small products.
module fit_moments (
  input  logic                    clk,
  input  logic [7:0]              hit_valid,
  input  logic [7:0]              hit_lat,
  input  logic [7:0][16:0]        hit_y,
  output logic [3:0]              count,
  output logic signed [19:0]      sum_b1,
  output logic signed [22:0]      sum_b2,
  output logic signed [19:0]      sum_b3,
  output logic signed [7:0]       c12_half,
  output logic signed [12:0]      c13,
  output logic signed [9:0]       c23_half,
  output logic signed [13:0]      c11_next,
  output logic signed [6:0]       c22_half_next,
  output logic signed [13:0]      c33_next,
  output logic [15:0]             det
);

  localparam logic signed [4:0] LAYER_Z [8] = '{-5'sd10, -5'sd9, -5'sd8, -5'sd7, 5'sd7, 5'sd8, 5'sd9, 5'sd10};
  localparam logic [9:0] LAYER_Z_SQUARED [8] = '{10'd100, 10'd81, 10'd64, 10'd49, 10'd49, 10'd64, 10'd81, 10'd100};

  // Geometry sums
  logic [3:0]         count_next;
  logic [3:0]         pos;
  logic [3:0]         neg;
  logic signed [7:0]  z1_next;
  logic signed [4:0]  s1_next;
  logic [9:0]         z2;
  logic signed [6:0]  zp;
  logic signed [6:0]  zm;

  logic [7:0][3:0]    count_term;
  logic [7:0][3:0]    pos_term;
  logic [7:0][9:0]    z2_term;
  logic [7:0][6:0]    zp_term;
  logic [7:0][6:0]    zm_term;

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      count_term[l] = {3'd0, hit_valid[l]};
      pos_term[l] = {3'd0, hit_valid[l] & ~hit_lat[l]};
      z2_term[l] = hit_valid[l] ? LAYER_Z_SQUARED[l] : 10'd0;
      zp_term[l] = (hit_valid[l] & ~hit_lat[l]) ? 7'(LAYER_Z[l]) : 7'd0;
      zm_term[l] = (hit_valid[l] & hit_lat[l]) ? 7'(LAYER_Z[l]) : 7'd0;
    end
  end

  assign count_next = count_term[0] + count_term[1] + count_term[2] + count_term[3] + count_term[4] + count_term[5] + count_term[6] + count_term[7];
  assign pos = pos_term[0] + pos_term[1] + pos_term[2] + pos_term[3] + pos_term[4] + pos_term[5] + pos_term[6] + pos_term[7];
  assign z2 = z2_term[0] + z2_term[1] + z2_term[2] + z2_term[3] + z2_term[4] + z2_term[5] + z2_term[6] + z2_term[7];
  assign zp = zp_term[0] + zp_term[1] + zp_term[2] + zp_term[3] + zp_term[4] + zp_term[5] + zp_term[6] + zp_term[7];
  assign zm = zm_term[0] + zm_term[1] + zm_term[2] + zm_term[3] + zm_term[4] + zm_term[5] + zm_term[6] + zm_term[7];
  assign z1_next = 8'(zp) + 8'(zm);
  assign s1_next = 5'(pos) - 5'(neg);
  assign neg = count_next - pos;

  // Adjugate, with n = pos + neg:
  //   c11 = Z2 n - (zp - zm)^2    c12 = -2 (zp neg + zm pos)    c13 = zp^2 - zm^2 - Z2 S1
  //   c22 = 4 pos neg             c23 = 2 (zm pos - zp neg)     c33 = Z2 n - (zp + zm)^2
  // c12, c22 and c23 are even and leave here halved, so that no register holds a bit
  // that is always zero.
  logic signed [15:0] z2_n;
  logic signed [15:0] z2_s1;
  logic signed [15:0] zp_square;
  logic signed [15:0] zm_square;
  logic signed [15:0] zp_zm;
  logic signed [15:0] pos_neg;
  logic signed [15:0] zp_neg;
  logic signed [15:0] zm_pos;
  logic signed [15:0] z_square_sum;

  assign z2_n = 16'(z2) * 16'(count_next);
  assign z2_s1 = 16'(z2) * 16'(s1_next);
  assign zp_square = 16'(zp) * 16'(zp);
  assign zm_square = 16'(zm) * 16'(zm);
  assign zp_zm = 16'(zp) * 16'(zm);
  assign pos_neg = 16'(pos) * 16'(neg);
  assign zp_neg = 16'(zp) * 16'(neg);
  assign zm_pos = 16'(zm) * 16'(pos);
  assign z_square_sum = zp_square + zm_square;

  logic signed [13:0] c11_full;
  logic signed [7:0]  c12_half_full;
  logic signed [12:0] c13_full;
  logic signed [9:0]  c23_half_full;

  assign c11_full = 14'(z2_n - z_square_sum + (zp_zm <<< 1));
  assign c12_half_full = 8'(-(zp_neg + zm_pos));
  assign c13_full = 13'(zp_square - zm_square - z2_s1);
  assign c22_half_next = 7'(pos_neg <<< 1);
  assign c23_half_full = 10'(zm_pos - zp_neg);
  assign c33_next = 14'(z2_n - z_square_sum - (zp_zm <<< 1));
  assign c11_next = c11_full;

  // Right-hand sums
  logic [7:0][19:0] b1_term;
  logic [7:0][22:0] b2_term;
  logic [7:0][19:0] b3_term;

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      logic signed [22:0] y_wide;
      y_wide = 23'(signed'(hit_y[l]));
      b1_term[l] = '0;
      b2_term[l] = '0;
      b3_term[l] = '0;
      if (hit_valid[l]) begin
        b1_term[l] = 20'(y_wide);
        b2_term[l] = y_wide * 23'(LAYER_Z[l]);
        if (hit_lat[l]) begin
          b3_term[l] = -20'(y_wide);
        end else begin
          b3_term[l] = 20'(y_wide);
        end
      end
    end
  end

  logic signed [19:0] b1_next;
  logic signed [22:0] b2_next;
  logic signed [19:0] b3_next;

  assign b1_next = b1_term[0] + b1_term[1] + b1_term[2] + b1_term[3] + b1_term[4] + b1_term[5] + b1_term[6] + b1_term[7];
  assign b2_next = b2_term[0] + b2_term[1] + b2_term[2] + b2_term[3] + b2_term[4] + b2_term[5] + b2_term[6] + b2_term[7];
  assign b3_next = b3_term[0] + b3_term[1] + b3_term[2] + b3_term[3] + b3_term[4] + b3_term[5] + b3_term[6] + b3_term[7];

  logic signed [13:0] c11;
  logic signed [7:0]  z1;
  logic signed [4:0]  s1;

  // These registers run free. The capture registers hold a pass's hits from cycle 1 to
  // cycle 8 at least, so each value here stays put for as long as it is read.
  always_ff @(posedge clk) begin
    count <= count_next;
    z1 <= z1_next;
    s1 <= s1_next;
    c11 <= c11_full;
    c12_half <= c12_half_full;
    c13 <= c13_full;
    c23_half <= c23_half_full;
    sum_b1 <= b1_next;
    sum_b2 <= b2_next;
    sum_b3 <= b3_next;
  end

  // Cycle 2: determinant, which is never negative and stays below 2^16
  logic [15:0] det_full;

  assign det_full = 16'(count) * 16'(c11) + ((16'(z1) * 16'(c12_half)) <<< 1) + 16'(s1) * 16'(c13);

  always_ff @(posedge clk) begin
    det <= det_full;
  end

endmodule
