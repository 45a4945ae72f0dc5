// Hit pin register followed by a two-entry buffer.
// The pin register loads every cycle with no enable, so the word accepted in
// one cycle must always find room in the buffer in the next. Ready is computed
// one cycle ahead from the buffer count and the pin register, and the buffer is
// passed by while it is empty, which keeps one hit per cycle when unblocked.
module hit_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hit_valid,
  output logic        hit_ready,
  input  logic [25:0] hit_data,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [25:0] out_data
);

  // Pin register
  logic        pin_valid;
  logic [25:0] pin_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= hit_valid & hit_ready;
    end
  end

  always_ff @(posedge clk) begin
    pin_data <= hit_data;
  end

  // Buffer
  logic [25:0] entry [2];
  logic [1:0]  count;
  logic        read_pointer;
  logic        write_pointer;
  logic        buffer_empty;
  logic        push;
  logic        pop;
  logic [1:0]  count_next;

  assign buffer_empty = count == 2'd0;
  assign out_valid    = pin_valid | ~buffer_empty;
  assign out_data     = buffer_empty ? pin_data : entry[read_pointer];
  assign push         = pin_valid & ~(buffer_empty & out_ready);
  assign pop          = ~buffer_empty & out_ready;

  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 2'd1;
    end else if (pop && !push) begin
      count_next = count - 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count         <= 2'd0;
      read_pointer  <= 1'b0;
      write_pointer <= 1'b0;
      hit_ready     <= 1'b0;
    end else begin
      count <= count_next;
      if (push) begin
        write_pointer <= ~write_pointer;
      end
      if (pop) begin
        read_pointer <= ~read_pointer;
      end
      hit_ready <= ({1'b0, count_next} + {2'b00, hit_valid & hit_ready}) <= 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer] <= pin_data;
    end
  end

  // A push into a full buffer would lose a hit
  overflow : assert property (@(posedge clk) disable iff (!rst_n) !(push && !pop && count == 2'd2))
    else $error("hit buffer overflow");

endmodule
