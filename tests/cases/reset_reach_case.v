// ----------------------------------------------------------------------------
// reset_reach_case.v  Gated flops for the reset reach check
// ----------------------------------------------------------------------------

// Reset opens the gate through its test enable. One flop behind it has a
// clear pin, the other a reset term in D, and a third flop is ungated.
module reach_open (clk, rst_n, scan_en, enable, d, q);
  input clk;
  input rst_n;
  input scan_en;
  input enable;
  input d;
  output [2:0] q;
  wire reset;
  wire test_enable;
  wire gated_clk;
  wire d_reset;
  wire tie;

  sg13g2_inv_1 u_reset (.A(rst_n), .Y(reset));
  sg13g2_or2_1 u_test (.A(scan_en), .B(reset), .X(test_enable));
  sg13g2_slgcp_1 u_gate (.CLK(clk), .GATE(enable), .SCE(test_enable), .GCLK(gated_clk));
  sg13g2_and2_1 u_term (.A(d), .B(rst_n), .X(d_reset));
  sg13g2_tiehi u_tie (.L_HI(tie));

  sg13g2_sdfrbpq_1 \pin_reset$_DFF_PN0_ (.CLK(gated_clk), .D(d), .RESET_B(rst_n), .SCD(1'b0), .SCE(1'b0), .Q(q[0]));
  sg13g2_sdfrbpq_1 \data_reset$_DFF_PP_ (.CLK(gated_clk), .D(d_reset), .RESET_B(tie), .SCD(1'b0), .SCE(1'b0), .Q(q[1]));
  sg13g2_sdfrbpq_1 \free$_DFF_PN0_ (.CLK(clk), .D(d), .RESET_B(rst_n), .SCD(1'b0), .SCE(1'b0), .Q(q[2]));
endmodule

// The gate follows its enable alone, so both gated flops stay unknown
module reach_closed (clk, rst_n, scan_en, enable, d, q);
  input clk;
  input rst_n;
  input scan_en;
  input enable;
  input d;
  output [2:0] q;
  wire gated_clk;
  wire d_reset;
  wire tie;

  sg13g2_slgcp_1 u_gate (.CLK(clk), .GATE(enable), .SCE(scan_en), .GCLK(gated_clk));
  sg13g2_and2_1 u_term (.A(d), .B(rst_n), .X(d_reset));
  sg13g2_tiehi u_tie (.L_HI(tie));

  sg13g2_sdfrbpq_1 \pin_reset$_DFF_PN0_ (.CLK(gated_clk), .D(d), .RESET_B(rst_n), .SCD(1'b0), .SCE(1'b0), .Q(q[0]));
  sg13g2_sdfrbpq_1 \data_reset$_DFF_PP_ (.CLK(gated_clk), .D(d_reset), .RESET_B(tie), .SCD(1'b0), .SCE(1'b0), .Q(q[1]));
  sg13g2_sdfrbpq_1 \free$_DFF_PN0_ (.CLK(clk), .D(d), .RESET_B(rst_n), .SCD(1'b0), .SCE(1'b0), .Q(q[2]));
endmodule

// The gate is open in reset, but one gated flop has no reset at all
module reach_no_reset (clk, rst_n, scan_en, enable, d, q);
  input clk;
  input rst_n;
  input scan_en;
  input enable;
  input d;
  output [1:0] q;
  wire reset;
  wire test_enable;
  wire gated_clk;
  wire tie;

  sg13g2_inv_1 u_reset (.A(rst_n), .Y(reset));
  sg13g2_or2_1 u_test (.A(scan_en), .B(reset), .X(test_enable));
  sg13g2_slgcp_1 u_gate (.CLK(clk), .GATE(enable), .SCE(test_enable), .GCLK(gated_clk));
  sg13g2_tiehi u_tie (.L_HI(tie));

  sg13g2_sdfrbpq_1 \pin_reset$_DFF_PN0_ (.CLK(gated_clk), .D(d), .RESET_B(rst_n), .SCD(1'b0), .SCE(1'b0), .Q(q[0]));
  sg13g2_sdfrbpq_1 \no_reset$_DFF_P_ (.CLK(gated_clk), .D(d), .RESET_B(tie), .SCD(1'b0), .SCE(1'b0), .Q(q[1]));
endmodule
