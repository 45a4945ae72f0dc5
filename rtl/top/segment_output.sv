// Segment output register with its skid entry, and the sent-segment event
module segment_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_data,
  output logic        seg_valid,
  input  logic        seg_ready,
  output logic [63:0] seg_data,
  output logic        segment_sent
);

  stream_skid #(.WIDTH(64)) u_output (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (in_data),
    .out_valid (seg_valid),
    .out_ready (seg_ready),
    .out_data  (seg_data)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      segment_sent <= 1'b0;
    end else begin
      segment_sent <= seg_valid & seg_ready;
    end
  end

endmodule
