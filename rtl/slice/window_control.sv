// Crossing windows of the slice.
// The crossing number is delayed by the allowance A = 10 cycles, counted from
// the slice port to the token entering ingest, and every step of the delayed
// number closes the windows k with k + L up to it. Each closed window becomes
// a marker token for ingest. The first value after reset and a restart after a
// large step give one silent token that only sets the last closed window,
// which ingest uses for its late check.
module window_control #(
  parameter int ALLOWANCE = 10
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [11:0] crossing_number,
  input  logic [4:0]  window_length,
  output logic        window_ready,
  output logic        token_valid,
  output logic        token_marker,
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

  function automatic logic [11:0] inc_mod(input logic [11:0] a);
    return (a == CROSSINGS - 12'd1) ? 12'd0 : a + 12'd1;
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

  // A step of more than MAX_STEP crossings either way restarts the windows.
  function automatic logic step_restarts(input logic [11:0] previous, input logic [11:0] bus);
    logic [11:0] step;
    step = sub_mod(bus, previous);
    return step > MAX_STEP && step < CROSSINGS - MAX_STEP;
  endfunction

  // crossing number delay line, the token register being its last stage
  localparam int DEPTH = ALLOWANCE - 1;

  logic [11:0] bus_delay [DEPTH];
  logic [DEPTH-1:0] bus_known;

  always_ff @(posedge clk) begin
    bus_delay[0] <= crossing_number;
    for (int i = 1; i < DEPTH; i++) begin
      bus_delay[i] <= bus_delay[i-1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_known <= '0;
    end else begin
      bus_known <= {bus_known[DEPTH-2:0], 1'b1};
    end
  end

  // The target window and the restart test of each delayed value are formed
  // one stage before the end of the delay line, to keep the closing step short.
  logic [11:0] step_target;
  logic        step_restart;

  always_ff @(posedge clk) begin
    step_target <= sub_mod(bus_delay[DEPTH-2], {7'd0, window_length});
    step_restart <= step_restarts(bus_delay[DEPTH-1], bus_delay[DEPTH-2]);
  end

  // closing and tokens
  logic        started;
  logic [11:0] closed_target;
  logic [11:0] closed_issued;
  logic [11:0] closed_next;
  logic        restart;
  logic        marker_pending;

  assign restart = step_restart;
  assign closed_next = !started || restart || is_ahead(step_target, closed_target) ? step_target : closed_target;
  assign marker_pending = started && closed_issued != closed_target;

  assign window_ready = started;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      closed_target <= '0;
      closed_issued <= '0;
      token_valid <= 1'b0;
      token_marker <= 1'b0;
      token_window <= '0;
    end else begin
      token_valid <= 1'b0;
      token_marker <= 1'b0;
      if (marker_pending) begin
        token_valid <= 1'b1;
        token_marker <= 1'b1;
        token_window <= inc_mod(closed_issued);
        closed_issued <= inc_mod(closed_issued);
      end

      // a restart drops the windows still waiting for their markers
      if (bus_known[DEPTH-1]) begin
        started <= 1'b1;
        closed_target <= closed_next;
        if (!started || restart) begin
          closed_issued <= closed_next;
          token_valid <= 1'b1;
          token_marker <= 1'b0;
          token_window <= closed_next;
        end
      end
    end
  end

endmodule
