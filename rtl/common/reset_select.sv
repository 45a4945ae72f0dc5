// Test-mode reset select, the pin drives the reset while test_mode is high
module reset_select (
  input  logic reset_in_n,
  input  logic reset_pin_n,
  input  logic test_mode,
  output logic reset_out_n
);

  // One kit cell, so that synthesis never splits the select into gates ahead of the reset pins
  sg13g2_mux2_2 u_cell (
    .X  (reset_out_n),
    .A0 (reset_in_n),
    .A1 (reset_pin_n),
    .S  (test_mode)
  );

endmodule
