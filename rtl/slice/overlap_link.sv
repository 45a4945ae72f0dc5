// Overlap links to the neighbouring slices.
// A direct hit on the two boundary wires of a side is sent from flops two
// cycles after it reaches the slice port, and words from the neighbours are
// registered on arrival, so a copy reaches the neighbour's ingest three cycles
// after the sender's port. The receiving ingest recomputes the local wire.
module overlap_link (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        lower_link_row,

  // copies of direct hits, per superlayer
  input  logic [1:0]  copy_lower,
  input  logic [1:0]  copy_higher,
  input  logic [51:0] copy_data,

  // link pins
  input  logic [1:0]  row_in_valid,
  input  logic [51:0] row_in_data,
  output logic [1:0]  row_out_valid,
  output logic [51:0] row_out_data,
  input  logic [1:0]  col_in_valid,
  input  logic [51:0] col_in_data,
  output logic [1:0]  col_out_valid,
  output logic [51:0] col_out_data,

  // arrivals, per superlayer
  output logic [1:0]  lower_valid,
  output logic [51:0] lower_data,
  output logic [1:0]  higher_valid,
  output logic [51:0] higher_data
);

  // The strap is registered so that no path starts at the pin.
  logic lower_is_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lower_is_row <= 1'b0;
    end else begin
      lower_is_row <= lower_link_row;
    end
  end

  // outgoing copies
  logic [1:0] row_send;
  logic [1:0] col_send;

  assign row_send = lower_is_row ? copy_lower : copy_higher;
  assign col_send = lower_is_row ? copy_higher : copy_lower;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_out_valid <= '0;
      col_out_valid <= '0;
    end else begin
      row_out_valid <= row_send;
      col_out_valid <= col_send;
    end
  end

  always_ff @(posedge clk) begin
    for (int sl = 0; sl < 2; sl++) begin
      if (row_send[sl]) begin
        row_out_data[26*sl +: 26] <= copy_data[26*sl +: 26];
      end
      if (col_send[sl]) begin
        col_out_data[26*sl +: 26] <= copy_data[26*sl +: 26];
      end
    end
  end

  // arrivals
  logic [1:0]  row_in_valid_q;
  logic [51:0] row_in_data_q;
  logic [1:0]  col_in_valid_q;
  logic [51:0] col_in_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_in_valid_q <= '0;
      col_in_valid_q <= '0;
    end else begin
      row_in_valid_q <= row_in_valid;
      col_in_valid_q <= col_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int sl = 0; sl < 2; sl++) begin
      if (row_in_valid[sl]) begin
        row_in_data_q[26*sl +: 26] <= row_in_data[26*sl +: 26];
      end
      if (col_in_valid[sl]) begin
        col_in_data_q[26*sl +: 26] <= col_in_data[26*sl +: 26];
      end
    end
  end

  assign lower_valid = lower_is_row ? row_in_valid_q : col_in_valid_q;
  assign lower_data = lower_is_row ? row_in_data_q : col_in_data_q;
  assign higher_valid = lower_is_row ? col_in_valid_q : row_in_valid_q;
  assign higher_data = lower_is_row ? col_in_data_q : row_in_data_q;

endmodule
