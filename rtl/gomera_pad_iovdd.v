// ----------------------------------------------------------------------------
// gomera_pad_iovdd.v  I/O supply pad
// ----------------------------------------------------------------------------

module gomera_pad_iovdd;

  (* keep *)
  sg13g2_IOPadIOVdd u_cell ();

endmodule
