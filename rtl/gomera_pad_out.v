// ----------------------------------------------------------------------------
// gomera_pad_out.v  Output pad, 30 mA drive
// ----------------------------------------------------------------------------

module gomera_pad_out (
  inout  wire pad,
  input  wire from_core
);

  sg13g2_IOPadOut30mA u_cell (
    .pad (pad),
    .c2p (from_core)
  );

endmodule
