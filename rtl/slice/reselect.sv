// Reselect: finishes a candidate or sets up its refit after every pass.
//
// After pass 1 the laterality of the worst hit is flipped. After pass 2 the worst hit
// is dropped when at least five hits remain, and flipped otherwise. A singular pass, a
// chi-square within the limit or the third pass finishes the candidate. The refit
// leaves here one cycle after the decision, as the lane's next start.
module reselect (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             decide,
  input  logic [15:0]      chi2_max,
  input  logic [1:0]       pass,
  input  logic             singular,
  input  logic [7:0]       hit_valid,
  input  logic [7:0]       hit_lat,
  input  logic [7:0][4:0]  hit_lw,
  input  logic [7:0][16:0] hit_y,
  input  logic [3:0]       count,
  input  logic [11:0]      window,
  input  logic [4:0]       tag,
  input  logic [15:0]      chi2,
  input  logic [2:0]       worst,
  input  logic [6:0]       fine_time,
  input  logic [15:0]      position,
  input  logic [9:0]       slope,
  input  logic             time_ok,
  output logic             refit_valid,
  output logic [7:0]       refit_hit_valid,
  output logic [7:0]       refit_lat,
  output logic [7:0]       refit_flip,
  output logic [16:0]      refit_y,
  output logic [1:0]       refit_pass,
  output logic             res_valid,
  output logic [4:0]       res_tag,
  output logic             res_accept,
  output logic [63:0]      res_segment
);

  logic chi2_good;
  logic finish;
  logic drop;

  assign chi2_good = (chi2 <= chi2_max);
  assign finish = singular | chi2_good | (pass == 2'd3);
  assign drop = (pass == 2'd2) && (count >= 4'd5);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refit_valid <= 1'b0;
      res_valid <= 1'b0;
    end else begin
      refit_valid <= decide & ~finish;
      res_valid <= decide & finish;
    end
  end

  // Refit hit set. A flipped hit moves to the mirror position about its wire,
  // y' = 2x - y, which is the only position that changes.
  logic [16:0] mirror_y;

  assign mirror_y = {hit_lw[worst], worst[0], 10'd0} - hit_y[worst];

  // The refit set runs free, because the lane reads it only in the cycle after the decision
  always_ff @(posedge clk) begin
    refit_hit_valid <= hit_valid;
    refit_lat <= hit_lat;
    refit_flip <= '0;
    refit_y <= mirror_y;
    if (drop) begin
      refit_hit_valid[worst] <= 1'b0;
    end else begin
      refit_lat[worst] <= ~hit_lat[worst];
      refit_flip[worst] <= 1'b1;
    end
    refit_pass <= pass + 2'd1;
  end

  // Result, with the fit fields cleared on a singular pass
  logic [6:0] chi2_field;

  assign chi2_field = (chi2[15:11] != 5'd0) ? 7'h7f : chi2[10:4];

  always_ff @(posedge clk) begin
    if (decide & finish) begin
      res_tag <= tag;
      res_accept <= ~singular & chi2_good & time_ok;
      res_segment[11:0] <= window;
      res_segment[55:52] <= count;
      res_segment[63:56] <= hit_valid;
      if (singular) begin
        res_segment[18:12] <= '0;
        res_segment[34:19] <= '0;
        res_segment[44:35] <= '0;
        res_segment[51:45] <= 7'h7f;
      end else begin
        res_segment[18:12] <= fine_time;
        res_segment[34:19] <= position;
        res_segment[44:35] <= slope;
        res_segment[51:45] <= chi2_field;
      end
    end
  end

endmodule
