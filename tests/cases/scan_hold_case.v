// ----------------------------------------------------------------------------
// scan_hold_case.v  Three-flop scan chain for the timed shift's hold cases
// ----------------------------------------------------------------------------
// Named and ported as the lane, so that scan_shift_tb.v shifts it. The middle
// flop is clocked through the buffer skew, whose delay scan_hold_case.py sets
// in the SDF to put its hold just met or just missed.

module gomera_lane (clk, rst_n, scan_en, scan_in, scan_out);
  input  clk, rst_n, scan_en, scan_in;
  output scan_out;
  wire   q0, q1, clk1;

  sg13g2_sdfrbpq_1 f0 (.Q(q0), .CLK(clk), .RESET_B(rst_n), .SCD(scan_in), .D(1'b0), .SCE(scan_en));
  sg13g2_buf_1     skew (.A(clk), .X(clk1));
  sg13g2_sdfrbpq_1 f1 (.Q(q1), .CLK(clk1), .RESET_B(rst_n), .SCD(q0), .D(1'b0), .SCE(scan_en));
  sg13g2_sdfrbpq_1 f2 (.Q(scan_out), .CLK(clk), .RESET_B(rst_n), .SCD(q1), .D(1'b0), .SCE(scan_en));
endmodule
