// ----------------------------------------------------------------------------
// gomera_clock_mux.v  Static two-input clock multiplexer
// ----------------------------------------------------------------------------

module gomera_clock_mux (
  input  wire clk0,
  input  wire clk1,
  input  wire select,
  output wire clk_out
);

  // The select is a mode pin and only changes with both clocks stopped,
  // so the plain mux needs no glitch protection.
  sg13g2_mux2_2 u_cell (
    .A0 (clk0),
    .A1 (clk1),
    .S  (select),
    .X  (clk_out)
  );

endmodule
