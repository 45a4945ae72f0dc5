// Clock root: divide-by-two AXI clock, its phase flag and the reset tree.
// The divider is cleared only while both resets are asserted, so a reset of
// one domain never stops or shifts the other domain's clock. The core reset
// is synchronized, then retimed by three flops with one copy of the last flop
// per consumer, so the slices and the top leave reset in the same cycle.
module clock_root (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       axi_rst_n,
  input  logic       test_mode,
  output logic       axi_clk,
  output logic       axi_phase,
  output logic       root_rst_n,
  output logic       core_rst_n,
  output logic [3:0] slice_rst_n,
  output logic       axi_domain_rst_n
);

  // Divider reset
  logic divider_reset_pin_n;
  logic divider_sync_n;

  assign divider_reset_pin_n = rst_n | axi_rst_n;

  reset_sync u_divider_sync (
    .clk         (clk),
    .reset_in_n  (divider_reset_pin_n),
    .reset_out_n (divider_sync_n)
  );

  reset_select u_divider_select (
    .reset_in_n  (divider_sync_n),
    .reset_pin_n (divider_reset_pin_n),
    .test_mode   (test_mode),
    .reset_out_n (root_rst_n)
  );

  // Divider and phase flag
  logic toggle;
  logic divider_out;
  logic divider_buffered;

  always_ff @(posedge clk or negedge root_rst_n) begin
    if (!root_rst_n) begin
      toggle      <= 1'b0;
      divider_out <= 1'b0;
      axi_phase   <= 1'b0;
    end else begin
      toggle      <= ~toggle;
      divider_out <= toggle;
      axi_phase   <= ~toggle;
    end
  end

  clock_buffer u_divider_buffer (
    .clk_in  (divider_out),
    .clk_out (divider_buffered)
  );

  clock_select u_axi_clock_select (
    .clk0    (divider_buffered),
    .clk1    (clk),
    .select  (test_mode),
    .clk_out (axi_clk)
  );

  // Core reset synchronizer and retiming
  logic       core_sync_n;
  logic       core_retime1_n;
  logic       core_retime2_n;
  logic [4:0] core_retime3_n;

  reset_sync u_core_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .reset_out_n (core_sync_n)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_retime1_n <= 1'b0;
      core_retime2_n <= 1'b0;
      core_retime3_n <= '0;
    end else begin
      core_retime1_n <= core_sync_n;
      core_retime2_n <= core_retime1_n;
      core_retime3_n <= {5{core_retime2_n}};
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_slice_reset
    reset_select u_select (
      .reset_in_n  (core_retime3_n[s]),
      .reset_pin_n (rst_n),
      .test_mode   (test_mode),
      .reset_out_n (slice_rst_n[s])
    );
  end

  reset_select u_core_select (
    .reset_in_n  (core_retime3_n[4]),
    .reset_pin_n (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_rst_n)
  );

  // AXI reset synchronizer and retiming
  logic axi_sync_n;
  logic axi_retime_n;

  reset_sync u_axi_sync (
    .clk         (axi_clk),
    .reset_in_n  (axi_rst_n),
    .reset_out_n (axi_sync_n)
  );

  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      axi_retime_n <= 1'b0;
    end else begin
      axi_retime_n <= axi_sync_n;
    end
  end

  reset_select u_axi_select (
    .reset_in_n  (axi_retime_n),
    .reset_pin_n (axi_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (axi_domain_rst_n)
  );

endmodule
