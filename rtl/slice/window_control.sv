// Crossing windows of the slice.
// Every change of the crossing number at the slice port gives at most one
// token, three cycles later, in the same cycle as the hits that reached the
// port together with that crossing number. The token carries the last window
// that the change closes, so a step of several crossings gives one marker. The
// first value after reset gives a silent token that only sets the last closed
// window for the late check. A step of more than 64 crossings either way
// restarts the sequence, flips the epoch bit and gives a marker of the new
// sequence's last closed window.
module window_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [11:0] crossing_number,
  input  logic [4:0]  window_length,
  output logic        window_ready,
  output logic        token_valid,
  output logic        token_marker,
  output logic        token_epoch,
  output logic [11:0] token_window
);

  localparam logic [11:0] CROSSINGS = 12'd3564;
  localparam logic [11:0] MAX_STEP = 12'd64;

  function automatic logic [11:0] sub_mod(input logic [11:0] a, input logic [11:0] b);
    logic [12:0] difference;
    logic [11:0] wrapped;
    difference = {1'b0, a} - {1'b0, b};
    wrapped = a - b + CROSSINGS;
    return difference[12] ? wrapped : difference[11:0];
  endfunction

  // (a - b) mod 3564 lies in 1..1781, tested on the plain difference
  function automatic logic is_ahead(input logic [11:0] a, input logic [11:0] b);
    logic [12:0] difference;
    difference = {1'b0, a} - {1'b0, b};
    if (difference[12]) begin
      return difference <= 13'(-1783);
    end
    return difference != 13'd0 && difference <= 13'd1781;
  endfunction

  function automatic logic step_restarts(input logic [11:0] previous, input logic [11:0] bus);
    logic [11:0] step;
    step = sub_mod(bus, previous);
    return step > MAX_STEP && step < CROSSINGS - MAX_STEP;
  endfunction

  // slice input register, a second stage to match the hits, and the value before it
  logic [11:0] bus_in;
  logic [11:0] bus_now;
  logic [11:0] bus_before;
  logic        bus_in_known;
  logic        bus_known;

  always_ff @(posedge clk) begin
    bus_in <= crossing_number;
    bus_now <= bus_in;
    bus_before <= bus_now;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_in_known <= 1'b0;
      bus_known <= 1'b0;
    end else begin
      bus_in_known <= 1'b1;
      bus_known <= bus_in_known;
    end
  end

  // closing and tokens
  logic        started;
  logic        epoch;
  logic [11:0] closed_target;
  logic [11:0] step_target;
  logic        restart;
  logic        advance;

  assign step_target = sub_mod(bus_now, {7'd0, window_length});
  assign restart = started && step_restarts(bus_before, bus_now);
  assign advance = is_ahead(step_target, closed_target);

  assign window_ready = started;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      epoch <= 1'b0;
      closed_target <= '0;
      token_valid <= 1'b0;
      token_marker <= 1'b0;
      token_epoch <= 1'b0;
      token_window <= '0;
    end else begin
      token_valid <= 1'b0;
      token_marker <= 1'b0;
      if (bus_known) begin
        started <= 1'b1;
        if (!started || restart || advance) begin
          closed_target <= step_target;
          token_valid <= 1'b1;
          token_marker <= started;
          token_epoch <= epoch ^ restart;
          token_window <= step_target;
        end
        if (restart) begin
          epoch <= !epoch;
        end
      end
    end
  end

endmodule
