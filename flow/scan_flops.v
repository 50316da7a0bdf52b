// ----------------------------------------------------------------------------
// scan_flops.v  Flop mapping onto scan flops
// ----------------------------------------------------------------------------

// Synthesis maps every flop straight onto the kit's scan flop with SCE and SCD
// tied low, so the netlist keeps its register names and the SDC its objects.
// The flow stitches the chains after global placement.
module $_DFF_PN0_ (
  input  D,
  input  C,
  input  R,
  output Q
);

  sg13g2_sdfrbpq_1 _TECHMAP_REPLACE_ (
    .CLK     (C),
    .D       (D),
    .RESET_B (R),
    .SCD     (1'b0),
    .SCE     (1'b0),
    .Q       (Q)
  );

endmodule
