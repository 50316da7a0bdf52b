// ----------------------------------------------------------------------------
// gomera_pad_inout.v  Bidirectional pad, 30 mA drive
// ----------------------------------------------------------------------------

module gomera_pad_inout (
  inout  wire pad,
  input  wire from_core,
  input  wire output_enable,
  output wire to_core
);

  sg13g2_IOPadInOut30mA u_cell (
    .pad    (pad),
    .c2p    (from_core),
    .c2p_en (output_enable),
    .p2c    (to_core)
  );

endmodule
