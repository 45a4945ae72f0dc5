// 32-bit event counter that adds up to three events a cycle
module event_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic [1:0]  increment,
  output logic [31:0] count
);

  // The carry out of the low half is registered and the upper half keeps
  // its next value ready, so no carry ripples through all 32 bits and the
  // count is still exact in every cycle.
  logic [15:0] low;
  logic [15:0] high;
  logic [15:0] high_next;
  logic        carry;
  logic [16:0] low_sum;

  assign low_sum = {1'b0, low} + {15'd0, increment};
  assign count   = {carry ? high_next : high, low};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low       <= '0;
      high      <= '0;
      high_next <= 16'd1;
      carry     <= 1'b0;
    end else if (clear) begin
      low       <= {14'd0, increment};
      high      <= '0;
      high_next <= 16'd1;
      carry     <= 1'b0;
    end else begin
      low   <= low_sum[15:0];
      carry <= low_sum[16];
      if (carry) begin
        high      <= high_next;
        high_next <= high_next + 16'd1;
      end
    end
  end

endmodule
