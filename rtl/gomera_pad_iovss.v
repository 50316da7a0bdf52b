// ----------------------------------------------------------------------------
// gomera_pad_iovss.v  I/O ground pad
// ----------------------------------------------------------------------------

module gomera_pad_iovss;

  (* keep *)
  sg13g2_IOPadIOVss u_cell ();

endmodule
