// Fit residuals: saturated residuals, chi-square and the worst hit
//
// Two residual units take one pair of layers a cycle from cycle 10 to 13, layer u and
// layer 7 - u, whose heights are opposite, so both share one product of height and
// slope. Each residual is squared and compared in the cycle after it is formed, so the
// sum of squares and the worst hit build up over cycles 11 to 14 and are complete for
// the decision in cycle 15. Every register here runs free, because each value is read
// only in the cycle after it is written.
module fit_residual (
  input  logic               clk,
  input  logic [13:11]       stage,
  input  logic [7:0]         hit_valid,
  input  logic [7:0]         hit_lat,
  input  logic [7:0][16:0]   hit_y,
  input  logic signed [23:0] p1,
  input  logic signed [23:0] p2,
  input  logic signed [23:0] p3,
  output logic [15:0]        chi2,
  output logic [2:0]         worst
);

  // Layer pair of this cycle
  logic [1:0] pair;

  always_comb begin
    pair = 2'd0;
    if (stage[11]) begin
      pair = 2'd1;
    end
    if (stage[12]) begin
      pair = 2'd2;
    end
    if (stage[13]) begin
      pair = 2'd3;
    end
  end

  // Residuals r = 16y - P1 - z P2 - s P3, saturated to 16 bits. The pair's heights are
  // -m and +m with m = 10, 9, 8, 7, and m P2 is taken as 8 P2 plus a small correction.
  logic signed [26:0] slope_term;
  logic signed [26:0] slope_correction;
  logic [1:0]         unit_valid;
  logic [1:0][15:0]   residual_next;

  always_comb begin
    case (pair)
      2'd0:    slope_correction = 27'(p2) <<< 1;
      2'd1:    slope_correction = 27'(p2);
      2'd2:    slope_correction = 27'd0;
      default: slope_correction = -27'(p2);
    endcase
  end

  assign slope_term = (27'(p2) <<< 3) + slope_correction;

  always_comb begin
    for (int u = 0; u < 2; u++) begin
      logic [2:0]         l;
      logic signed [26:0] position_term;
      logic signed [26:0] full;
      l = (u == 0) ? {1'b0, pair} : 3'd7 - {1'b0, pair};
      unit_valid[u] = hit_valid[l];
      position_term = (27'(signed'(hit_y[l])) <<< 4) - 27'(p1);
      if (hit_lat[l]) begin
        position_term = position_term + 27'(p3);
      end else begin
        position_term = position_term - 27'(p3);
      end
      if (u == 0) begin
        full = position_term + slope_term;
      end else begin
        full = position_term - slope_term;
      end
      if (full > 27'sd32767) begin
        residual_next[u] = 16'h7fff;
      end else if (full < -27'sd32768) begin
        residual_next[u] = 16'h8000;
      end else begin
        residual_next[u] = 16'(full);
      end
    end
  end

  logic [1:0][15:0] residual;
  logic [1:0]       residual_valid;
  logic [1:0]       residual_pair;

  always_ff @(posedge clk) begin
    residual <= residual_next;
    residual_valid <= unit_valid;
    residual_pair <= pair;
  end

  // Squares. A residual of 4096 or more alone takes the sum of squares past 2^24, so chi2
  // clamps, and only the low 13 bits of the residual need squaring.
  logic             first;
  logic [1:0][24:0] square;
  logic             oversize;
  logic             oversize_seen;
  logic [26:0]      total;
  logic [26:0]      partial;

  assign first = stage[11];

  always_comb begin
    oversize = 1'b0;
    for (int u = 0; u < 2; u++) begin
      logic signed [15:0] value;
      logic signed [12:0] low;
      value = signed'(residual[u]);
      low = value[12:0];
      square[u] = '0;
      if (residual_valid[u]) begin
        square[u] = 25'(low * low);
        if (value >= 16'sd4096 || value <= -16'sd4096) begin
          oversize = 1'b1;
        end
      end
    end
  end

  assign total = (first ? 27'd0 : partial) + 27'(square[0]) + 27'(square[1]);

  always_ff @(posedge clk) begin
    partial <= total;
    oversize_seen <= oversize | (oversize_seen & ~first);
    if (oversize || oversize_seen || total[26:24] != 3'd0) begin
      chi2 <= 16'hffff;
    end else begin
      chi2 <= total[23:8];
    end
  end

  // Worst hit: largest magnitude, lowest layer on a tie. The key carries the inverted
  // layer below the magnitude, so the plain maximum breaks ties toward the lower layer.
  logic [1:0][19:0] key;
  logic [19:0]      best;
  logic [19:0]      best_next;

  always_comb begin
    for (int u = 0; u < 2; u++) begin
      logic signed [15:0] value;
      logic [15:0]        magnitude;
      logic [2:0]         layer;
      value = signed'(residual[u]);
      if (value < 0) begin
        magnitude = 16'(-value);
      end else begin
        magnitude = 16'(value);
      end
      layer = (u == 0) ? {1'b0, residual_pair} : 3'd7 - {1'b0, residual_pair};
      key[u] = residual_valid[u] ? {1'b1, magnitude, ~layer} : 20'd0;
    end
    best_next = first ? 20'd0 : best;
    for (int u = 0; u < 2; u++) begin
      if (key[u] > best_next) begin
        best_next = key[u];
      end
    end
  end

  always_ff @(posedge clk) begin
    best <= best_next;
    worst <= ~best_next[2:0];
  end

endmodule
