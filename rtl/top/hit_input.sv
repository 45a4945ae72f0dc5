// Hit pin register and a second stage, taking a hit only while every slice has room for its stream
module hit_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hit_valid,
  output logic        hit_ready,
  input  logic [25:0] hit_data,
  input  logic [3:0]  slice_room,
  input  logic        take_allow,
  output logic        out_valid,
  output logic [25:0] out_data,
  output logic        out_waiting
);

  // A hit that waits at the pins holds the crossing number passed to the
  // slices at its place, and crossing_input says when it may go. The second
  // stage matches the crossing number's, which waits a cycle for the
  // waiting flags to reach it.
  logic        pin_valid;
  logic [25:0] pin_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_ready <= 1'b0;
      pin_valid <= 1'b0;
      out_valid <= 1'b0;
      out_waiting <= 1'b0;
    end else begin
      hit_ready <= &slice_room && take_allow;
      pin_valid <= hit_valid & hit_ready;
      out_valid <= pin_valid;
      out_waiting <= hit_valid & !hit_ready;
    end
  end

  // The pin register and the stage load in every cycle, with no enable.
  always_ff @(posedge clk) begin
    pin_data <= hit_data;
    out_data <= pin_data;
  end

endmodule
