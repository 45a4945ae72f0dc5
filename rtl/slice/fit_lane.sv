// Fit lane: least-squares segment fit with up to two refits.
//
// Every pass runs the same 16-cycle schedule. Cycle 0 captures the hits with their
// positions, cycle 1 forms the sums and the adjugate, cycle 2 the determinant, and the
// reciprocal (cycles 3 to 8) runs beside the adjugate products (2 to 4) and their
// scaling (5 to 9). The residuals follow two layers a cycle from cycle 10, and the
// decision in cycle 15 becomes the refit start in cycle 16. No unit is busy for more
// than 8 cycles of a pass, so a pass can start every 8 cycles with two in flight, and a
// new candidate takes any start that no pass in flight can still claim for its refit.
module fit_lane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   slice_index,
  input  logic [15:0]  chi2_max,
  input  logic         cand_valid,
  output logic         cand_ready,
  input  logic [152:0] cand_data,
  output logic         res_valid,
  output logic [4:0]   res_tag,
  output logic         res_accept,
  output logic [63:0]  res_segment,
  output logic         ev_pass,
  output logic         ev_refit,
  output logic         ev_done
);

  // stage[j] is set while a pass is j cycles past its start
  logic [15:1] stage;
  logic        start;
  logic        start_new;

  logic        refit_valid;
  logic [7:0]  refit_hit_valid;
  logic [7:0]  refit_lat;
  logic [7:0]  refit_flip;
  logic [16:0] refit_y;
  logic [1:0]  refit_pass;

  // A new candidate takes any start that no refit can need. A pass started 8 cycles ago
  // leaves its refit slot 8 cycles ahead free, while any other pass in flight could
  // claim a slot closer than 8 cycles.
  assign cand_ready = ~refit_valid & ~(|stage[7:1]) & ~(|stage[15:9]);

  assign start_new = cand_valid & cand_ready;
  assign start = start_new | refit_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
      ev_pass <= 1'b0;
      ev_refit <= 1'b0;
    end else begin
      stage <= {stage[14:1], start};
      ev_pass <= start;
      ev_refit <= refit_valid;
    end
  end

  // Hit sets of the front and back half
  logic [7:0]       front_valid;
  logic [7:0]       front_lat;
  logic [7:0][4:0]  front_lw;
  logic [7:0][16:0] front_y;
  logic [11:0]      front_window;
  logic [4:0]       front_tag;
  logic [1:0]       front_pass;

  logic [7:0]       back_valid;
  logic [7:0]       back_lat;
  logic [7:0][4:0]  back_lw;
  logic [7:0][16:0] back_y;
  logic [11:0]      back_window;
  logic [4:0]       back_tag;
  logic [1:0]       back_pass;

  // A new candidate's hit positions y = x + s d are formed on capture, so the drift
  // distance itself is never stored.
  logic [7:0][16:0] cand_y;

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      logic [16:0] wire_x;
      logic [16:0] drift;
      wire_x = {2'b00, cand_data[16 + 17 * l + 1 +: 5], (l % 2 == 1), 9'd0};
      drift = {7'd0, cand_data[16 + 17 * l + 6 +: 10]};
      if (cand_data[16 + 17 * l + 16]) begin
        cand_y[l] = wire_x - drift;
      end else begin
        cand_y[l] = wire_x + drift;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      for (int l = 0; l < 8; l++) begin
        if (refit_valid) begin
          front_valid[l] <= refit_hit_valid[l];
          front_lat[l] <= refit_lat[l];
          front_lw[l] <= back_lw[l];
          front_y[l] <= refit_flip[l] ? refit_y : back_y[l];
        end else begin
          front_valid[l] <= cand_data[16 + 17 * l];
          front_lat[l] <= cand_data[16 + 17 * l + 16];
          front_lw[l] <= cand_data[16 + 17 * l + 1 +: 5];
          front_y[l] <= cand_y[l];
        end
      end
      if (refit_valid) begin
        front_window <= back_window;
        front_tag <= back_tag;
        front_pass <= refit_pass;
      end else begin
        front_window <= cand_data[15:4];
        front_tag <= {cand_data[152], cand_data[3:0]};
        front_pass <= 2'd1;
      end
    end
  end

  // Moments, adjugate and determinant
  logic [3:0]              front_count;
  logic signed [19:0]      sum_b1;
  logic signed [22:0]      sum_b2;
  logic signed [19:0]      sum_b3;
  logic signed [7:0]       c12_half;
  logic signed [12:0]      c13;
  logic signed [9:0]       c23_half;
  logic signed [13:0]      c11_next;
  logic signed [6:0]       c22_half_next;
  logic signed [13:0]      c33_next;
  logic [15:0]             det;

  fit_moments u_moments (
    .clk        (clk),
    .hit_valid  (front_valid),
    .hit_lat    (front_lat),
    .hit_y      (front_y),
    .count      (front_count),
    .sum_b1     (sum_b1),
    .sum_b2     (sum_b2),
    .sum_b3     (sum_b3),
    .c12_half   (c12_half),
    .c13        (c13),
    .c23_half   (c23_half),
    .c11_next   (c11_next),
    .c22_half_next (c22_half_next),
    .c33_next   (c33_next),
    .det        (det)
  );

  // Reciprocal of the normalised determinant
  logic        singular;
  logic [3:0]  exponent;
  logic        power_of_two;
  logic [3:0]  digit;

  fit_reciprocal u_reciprocal (
    .clk          (clk),
    .stage        (stage[3]),
    .det          (det),
    .singular     (singular),
    .exponent     (exponent),
    .power_of_two (power_of_two),
    .digit        (digit)
  );

  // Scaled parameters
  logic signed [23:0] p1;
  logic signed [23:0] p2;
  logic signed [23:0] p3;

  fit_scale u_scale (
    .clk          (clk),
    .stage        (stage[5:1]),
    .finish       (stage[9]),
    .sum_b1       (sum_b1),
    .sum_b2       (sum_b2),
    .sum_b3       (sum_b3),
    .c12_half     (c12_half),
    .c13          (c13),
    .c23_half     (c23_half),
    .c11_next     (c11_next),
    .c22_half_next (c22_half_next),
    .c33_next     (c33_next),
    .exponent     (exponent),
    .power_of_two (power_of_two),
    .digit        (digit),
    .p1           (p1),
    .p2           (p2),
    .p3           (p3)
  );

  // Hand-over to the back half
  logic [3:0]              back_count;
  logic                    back_singular;

  always_ff @(posedge clk) begin
    if (stage[8]) begin
      back_valid <= front_valid;
      back_lat <= front_lat;
      back_lw <= front_lw;
      back_y <= front_y;
      back_count <= front_count;
      back_window <= front_window;
      back_tag <= front_tag;
      back_pass <= front_pass;
      back_singular <= singular;
    end
  end

  // Residuals, chi-square and worst hit
  logic [15:0] chi2;
  logic [2:0]  worst;

  fit_residual u_residual (
    .clk        (clk),
    .stage      (stage[13:11]),
    .hit_valid  (back_valid),
    .hit_lat    (back_lat),
    .hit_y      (back_y),
    .p1         (p1),
    .p2         (p2),
    .p3         (p3),
    .chi2       (chi2),
    .worst      (worst)
  );

  // Segment fields from the parameters
  logic [6:0]  fine_time;
  logic [15:0] position;
  logic [9:0]  slope;
  logic        time_ok;

  fit_fields u_fields (
    .clk         (clk),
    .slice_index (slice_index),
    .p1          (p1),
    .p2          (p2),
    .p3          (p3),
    .fine_time   (fine_time),
    .position    (position),
    .slope       (slope),
    .time_ok     (time_ok)
  );

  reselect u_reselect (
    .clk             (clk),
    .rst_n           (rst_n),
    .decide          (stage[15]),
    .chi2_max        (chi2_max),
    .pass            (back_pass),
    .singular        (back_singular),
    .hit_valid       (back_valid),
    .hit_lat         (back_lat),
    .hit_lw          (back_lw),
    .hit_y           (back_y),
    .count           (back_count),
    .window          (back_window),
    .tag             (back_tag),
    .chi2            (chi2),
    .worst           (worst),
    .fine_time       (fine_time),
    .position        (position),
    .slope           (slope),
    .time_ok         (time_ok),
    .refit_valid     (refit_valid),
    .refit_hit_valid (refit_hit_valid),
    .refit_lat       (refit_lat),
    .refit_flip      (refit_flip),
    .refit_y         (refit_y),
    .refit_pass      (refit_pass),
    .res_valid       (res_valid),
    .res_tag         (res_tag),
    .res_accept      (res_accept),
    .res_segment     (res_segment)
  );

  assign ev_done = res_valid;

endmodule
