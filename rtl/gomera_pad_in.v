// ----------------------------------------------------------------------------
// gomera_pad_in.v  Input pad
// ----------------------------------------------------------------------------

module gomera_pad_in (
  input  wire pad,
  output wire to_core
);

  sg13g2_IOPadIn u_cell (
    .pad (pad),
    .p2c (to_core)
  );

endmodule
