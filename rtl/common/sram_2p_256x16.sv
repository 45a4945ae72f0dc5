// Two-port 256x16 SRAM macro with BIST and delay pins tied off
module sram_2p_256x16 (
  input  logic        clk,
  input  logic        a_en,
  input  logic        a_write,
  input  logic [7:0]  a_addr,
  input  logic [15:0] a_wdata,
  output logic [15:0] a_rdata,
  input  logic        b_en,
  input  logic        b_write,
  input  logic [7:0]  b_addr,
  input  logic [15:0] b_wdata,
  output logic [15:0] b_rdata
);

  RM_IHPSG13_2P_256x16_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_en),
    .A_WEN       (a_en & a_write),
    .A_REN       (a_en & ~a_write),
    .A_ADDR      (a_addr),
    .A_DIN       (a_wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (a_rdata),
    .A_BM        ({16{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  ({16{1'b0}}),
    .A_BIST_BM   ({16{1'b0}}),
    .B_CLK       (clk),
    .B_MEN       (b_en),
    .B_WEN       (b_en & b_write),
    .B_REN       (b_en & ~b_write),
    .B_ADDR      (b_addr),
    .B_DIN       (b_wdata),
    .B_DLY       (1'b1),
    .B_DOUT      (b_rdata),
    .B_BM        ({16{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'd0),
    .B_BIST_DIN  ({16{1'b0}}),
    .B_BIST_BM   ({16{1'b0}})
  );

  // The macro has no collision logic between its ports.
  port_collision : assert property (@(posedge clk)
    (a_en && b_en && (a_write || b_write) && a_addr == b_addr) !== 1'b1)
    else $error("sram_2p_256x16: both ports address entry %0d while one writes", a_addr);

endmodule
