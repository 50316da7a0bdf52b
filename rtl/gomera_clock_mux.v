// ----------------------------------------------------------------------------
// gomera_clock_mux.v  Static two-input clock multiplexer
// ----------------------------------------------------------------------------

module gomera_clock_mux (
  input  wire clk0,
  input  wire clk1,
  input  wire select,
  output wire clk_out
);

  // The select is a static mode pin (test_mode), so a plain mux is enough
  // and no glitch-free switch is needed
  sg13g2_mux2_2 u_cell (
    .A0 (clk0),
    .A1 (clk1),
    .S  (select),
    .X  (clk_out)
  );

endmodule
