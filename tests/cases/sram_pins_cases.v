// ----------------------------------------------------------------------------
// sram_pins_cases.v  SRAM pin trace cases, clean and with BIST muxes
// ----------------------------------------------------------------------------

// Written by hand in the form of the flow's final netlists. The check must
// pass on sram_pins_clean and fail on the two modules with a planted mux.

module sram_pins_clean (clk, rst_n, data);
  input clk;
  input rst_n;
  output [31:0] data;

  wire [7:0] address;
  wire [7:0] bist_address;
  wire [7:0] macro_address;
  wire [31:0] read;
  wire [31:0] macro_out;
  wire bist_enable;
  wire one;
  wire zero;

  sg13g2_tiehi tie_one (.L_HI(one));
  sg13g2_tielo tie_zero (.L_LO(zero));

  // Functional address and BIST registers
  sg13g2_dfrbpq_1 \u_core.u_icache.address[0]$_DFF_  (.CLK(clk), .D(address[0]), .RESET_B(rst_n), .Q(address[0]));
  sg13g2_dfrbpq_1 \u_core.u_icache.address[1]$_DFF_  (.CLK(clk), .D(address[1]), .RESET_B(rst_n), .Q(address[1]));
  sg13g2_dfrbpq_1 \u_core.u_icache.address[2]$_DFF_  (.CLK(clk), .D(address[2]), .RESET_B(rst_n), .Q(address[2]));
  sg13g2_dfrbpq_1 \u_core.u_icache.address[3]$_DFF_  (.CLK(clk), .D(address[3]), .RESET_B(rst_n), .Q(address[3]));
  sg13g2_dfrbpq_1 \u_core.u_icache.address[4]$_DFF_  (.CLK(clk), .D(address[4]), .RESET_B(rst_n), .Q(address[4]));
  sg13g2_dfrbpq_1 \u_core.u_icache.address[5]$_DFF_  (.CLK(clk), .D(address[5]), .RESET_B(rst_n), .Q(address[5]));
  sg13g2_dfrbpq_1 \u_core.u_icache.address[6]$_DFF_  (.CLK(clk), .D(address[6]), .RESET_B(rst_n), .Q(address[6]));
  sg13g2_dfrbpq_1 \u_core.u_icache.address[7]$_DFF_  (.CLK(clk), .D(address[7]), .RESET_B(rst_n), .Q(address[7]));
  sg13g2_dfrbpq_1 \u_core.u_mbist.port_addr[0]$_DFF_  (.CLK(clk), .D(bist_address[0]), .RESET_B(rst_n), .Q(bist_address[0]));
  sg13g2_dfrbpq_1 \u_core.u_mbist.port_addr[1]$_DFF_  (.CLK(clk), .D(bist_address[1]), .RESET_B(rst_n), .Q(bist_address[1]));
  sg13g2_dfrbpq_1 \u_core.u_mbist.port_addr[2]$_DFF_  (.CLK(clk), .D(bist_address[2]), .RESET_B(rst_n), .Q(bist_address[2]));
  sg13g2_dfrbpq_1 \u_core.u_mbist.port_addr[3]$_DFF_  (.CLK(clk), .D(bist_address[3]), .RESET_B(rst_n), .Q(bist_address[3]));
  sg13g2_dfrbpq_1 \u_core.u_mbist.port_addr[4]$_DFF_  (.CLK(clk), .D(bist_address[4]), .RESET_B(rst_n), .Q(bist_address[4]));
  sg13g2_dfrbpq_1 \u_core.u_mbist.port_addr[5]$_DFF_  (.CLK(clk), .D(bist_address[5]), .RESET_B(rst_n), .Q(bist_address[5]));
  sg13g2_dfrbpq_1 \u_core.u_mbist.port_addr[6]$_DFF_  (.CLK(clk), .D(bist_address[6]), .RESET_B(rst_n), .Q(bist_address[6]));
  sg13g2_dfrbpq_1 \u_core.u_mbist.port_addr[7]$_DFF_  (.CLK(clk), .D(bist_address[7]), .RESET_B(rst_n), .Q(bist_address[7]));
  sg13g2_dfrbpq_1 \u_core.u_mbist.port_enable$_DFF_  (.CLK(clk), .D(bist_enable), .RESET_B(rst_n), .Q(bist_enable));

  // Address path
  sg13g2_buf_1 address_buffer_0 (.A(address[0]), .X(macro_address[0]));
  sg13g2_buf_1 address_buffer_1 (.A(address[1]), .X(macro_address[1]));
  sg13g2_buf_1 address_buffer_2 (.A(address[2]), .X(macro_address[2]));
  sg13g2_buf_1 address_buffer_3 (.A(address[3]), .X(macro_address[3]));
  sg13g2_buf_1 address_buffer_4 (.A(address[4]), .X(macro_address[4]));
  sg13g2_buf_1 address_buffer_5 (.A(address[5]), .X(macro_address[5]));
  sg13g2_buf_1 address_buffer_6 (.A(address[6]), .X(macro_address[6]));
  sg13g2_buf_1 address_buffer_7 (.A(address[7]), .X(macro_address[7]));

  // Read path
  sg13g2_buf_1 read_buffer_0 (.A(macro_out[0]), .X(read[0]));
  sg13g2_dfrbpq_1 \u_core.u_icache.read[0]$_DFF_  (.CLK(clk), .D(read[0]), .RESET_B(rst_n), .Q(data[0]));
  sg13g2_buf_1 read_buffer_1 (.A(macro_out[1]), .X(read[1]));
  sg13g2_dfrbpq_1 \u_core.u_icache.read[1]$_DFF_  (.CLK(clk), .D(read[1]), .RESET_B(rst_n), .Q(data[1]));
  sg13g2_buf_1 read_buffer_2 (.A(macro_out[2]), .X(read[2]));
  sg13g2_dfrbpq_1 \u_core.u_icache.read[2]$_DFF_  (.CLK(clk), .D(read[2]), .RESET_B(rst_n), .Q(data[2]));
  sg13g2_buf_1 read_buffer_3 (.A(macro_out[3]), .X(read[3]));
  sg13g2_dfrbpq_1 \u_core.u_icache.read[3]$_DFF_  (.CLK(clk), .D(read[3]), .RESET_B(rst_n), .Q(data[3]));
  sg13g2_buf_1 read_buffer_4 (.A(macro_out[4]), .X(read[4]));
  sg13g2_dfrbpq_1 \u_core.u_icache.read[4]$_DFF_  (.CLK(clk), .D(read[4]), .RESET_B(rst_n), .Q(data[4]));
  sg13g2_buf_1 read_buffer_5 (.A(macro_out[5]), .X(read[5]));
  sg13g2_dfrbpq_1 \u_core.u_icache.read[5]$_DFF_  (.CLK(clk), .D(read[5]), .RESET_B(rst_n), .Q(data[5]));
  sg13g2_buf_1 read_buffer_6 (.A(macro_out[6]), .X(read[6]));
  sg13g2_dfrbpq_1 \u_core.u_icache.read[6]$_DFF_  (.CLK(clk), .D(read[6]), .RESET_B(rst_n), .Q(data[6]));
  sg13g2_buf_1 read_buffer_7 (.A(macro_out[7]), .X(read[7]));
  sg13g2_dfrbpq_1 \u_core.u_icache.read[7]$_DFF_  (.CLK(clk), .D(read[7]), .RESET_B(rst_n), .Q(data[7]));
  sg13g2_buf_1 read_buffer_8 (.A(macro_out[8]), .X(read[8]));
  sg13g2_dfrbpq_1 \u_core.u_icache.read[8]$_DFF_  (.CLK(clk), .D(read[8]), .RESET_B(rst_n), .Q(data[8]));
  sg13g2_buf_1 read_buffer_9 (.A(macro_out[9]), .X(read[9]));
  sg13g2_dfrbpq_1 \u_core.u_icache.read[9]$_DFF_  (.CLK(clk), .D(read[9]), .RESET_B(rst_n), .Q(data[9]));
  sg13g2_buf_1 read_buffer_10 (.A(macro_out[10]), .X(read[10]));
  sg13g2_dfrbpq_1 \u_core.u_icache.read[10]$_DFF_  (.CLK(clk), .D(read[10]), .RESET_B(rst_n), .Q(data[10]));
  sg13g2_buf_1 read_buffer_11 (.A(macro_out[11]), .X(read[11]));
  sg13g2_dfrbpq_1 \u_core.u_icache.read[11]$_DFF_  (.CLK(clk), .D(read[11]), .RESET_B(rst_n), .Q(data[11]));
  sg13g2_buf_1 read_buffer_12 (.A(macro_out[12]), .X(read[12]));
  sg13g2_dfrbpq_1 \u_core.u_icache.read[12]$_DFF_  (.CLK(clk), .D(read[12]), .RESET_B(rst_n), .Q(data[12]));
  sg13g2_buf_1 read_buffer_13 (.A(macro_out[13]), .X(read[13]));
  sg13g2_dfrbpq_1 \u_core.u_icache.read[13]$_DFF_  (.CLK(clk), .D(read[13]), .RESET_B(rst_n), .Q(data[13]));
  sg13g2_buf_1 read_buffer_14 (.A(macro_out[14]), .X(read[14]));
  sg13g2_dfrbpq_1 \u_core.u_icache.read[14]$_DFF_  (.CLK(clk), .D(read[14]), .RESET_B(rst_n), .Q(data[14]));
  sg13g2_buf_1 read_buffer_15 (.A(macro_out[15]), .X(read[15]));
  sg13g2_dfrbpq_1 \u_core.u_icache.read[15]$_DFF_  (.CLK(clk), .D(read[15]), .RESET_B(rst_n), .Q(data[15]));
  sg13g2_buf_1 read_buffer_16 (.A(macro_out[16]), .X(read[16]));
  sg13g2_dfrbpq_1 \u_core.u_icache.read[16]$_DFF_  (.CLK(clk), .D(read[16]), .RESET_B(rst_n), .Q(data[16]));
  sg13g2_buf_1 read_buffer_17 (.A(macro_out[17]), .X(read[17]));
  sg13g2_dfrbpq_1 \u_core.u_icache.read[17]$_DFF_  (.CLK(clk), .D(read[17]), .RESET_B(rst_n), .Q(data[17]));
  sg13g2_buf_1 read_buffer_18 (.A(macro_out[18]), .X(read[18]));
  sg13g2_dfrbpq_1 \u_core.u_icache.read[18]$_DFF_  (.CLK(clk), .D(read[18]), .RESET_B(rst_n), .Q(data[18]));
  sg13g2_buf_1 read_buffer_19 (.A(macro_out[19]), .X(read[19]));
  sg13g2_dfrbpq_1 \u_core.u_icache.read[19]$_DFF_  (.CLK(clk), .D(read[19]), .RESET_B(rst_n), .Q(data[19]));
  sg13g2_buf_1 read_buffer_20 (.A(macro_out[20]), .X(read[20]));
  sg13g2_dfrbpq_1 \u_core.u_icache.read[20]$_DFF_  (.CLK(clk), .D(read[20]), .RESET_B(rst_n), .Q(data[20]));
  sg13g2_buf_1 read_buffer_21 (.A(macro_out[21]), .X(read[21]));
  sg13g2_dfrbpq_1 \u_core.u_icache.read[21]$_DFF_  (.CLK(clk), .D(read[21]), .RESET_B(rst_n), .Q(data[21]));
  sg13g2_buf_1 read_buffer_22 (.A(macro_out[22]), .X(read[22]));
  sg13g2_dfrbpq_1 \u_core.u_icache.read[22]$_DFF_  (.CLK(clk), .D(read[22]), .RESET_B(rst_n), .Q(data[22]));
  sg13g2_buf_1 read_buffer_23 (.A(macro_out[23]), .X(read[23]));
  sg13g2_dfrbpq_1 \u_core.u_icache.read[23]$_DFF_  (.CLK(clk), .D(read[23]), .RESET_B(rst_n), .Q(data[23]));
  sg13g2_buf_1 read_buffer_24 (.A(macro_out[24]), .X(read[24]));
  sg13g2_dfrbpq_1 \u_core.u_icache.read[24]$_DFF_  (.CLK(clk), .D(read[24]), .RESET_B(rst_n), .Q(data[24]));
  sg13g2_buf_1 read_buffer_25 (.A(macro_out[25]), .X(read[25]));
  sg13g2_dfrbpq_1 \u_core.u_icache.read[25]$_DFF_  (.CLK(clk), .D(read[25]), .RESET_B(rst_n), .Q(data[25]));
  sg13g2_buf_1 read_buffer_26 (.A(macro_out[26]), .X(read[26]));
  sg13g2_dfrbpq_1 \u_core.u_icache.read[26]$_DFF_  (.CLK(clk), .D(read[26]), .RESET_B(rst_n), .Q(data[26]));
  sg13g2_buf_1 read_buffer_27 (.A(macro_out[27]), .X(read[27]));
  sg13g2_dfrbpq_1 \u_core.u_icache.read[27]$_DFF_  (.CLK(clk), .D(read[27]), .RESET_B(rst_n), .Q(data[27]));
  sg13g2_buf_1 read_buffer_28 (.A(macro_out[28]), .X(read[28]));
  sg13g2_dfrbpq_1 \u_core.u_icache.read[28]$_DFF_  (.CLK(clk), .D(read[28]), .RESET_B(rst_n), .Q(data[28]));
  sg13g2_buf_1 read_buffer_29 (.A(macro_out[29]), .X(read[29]));
  sg13g2_dfrbpq_1 \u_core.u_icache.read[29]$_DFF_  (.CLK(clk), .D(read[29]), .RESET_B(rst_n), .Q(data[29]));
  sg13g2_buf_1 read_buffer_30 (.A(macro_out[30]), .X(read[30]));
  sg13g2_dfrbpq_1 \u_core.u_icache.read[30]$_DFF_  (.CLK(clk), .D(read[30]), .RESET_B(rst_n), .Q(data[30]));
  sg13g2_buf_1 read_buffer_31 (.A(macro_out[31]), .X(read[31]));
  sg13g2_dfrbpq_1 \u_core.u_icache.read[31]$_DFF_  (.CLK(clk), .D(read[31]), .RESET_B(rst_n), .Q(data[31]));

  RM_IHPSG13_1P_256x32_c2_bm_bist \u_core.u_icache_tag.u_macro  (
    .A_CLK(clk), .A_MEN(one), .A_WEN(zero), .A_REN(one), .A_DLY(one),
    .A_ADDR({macro_address[7], macro_address[6], macro_address[5], macro_address[4], macro_address[3], macro_address[2], macro_address[1], macro_address[0]}),
    .A_DIN({zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero}),
    .A_BM({one, one, one, one, one, one, one, one, one, one, one, one, one, one, one, one, one, one, one, one, one, one, one, one, one, one, one, one, one, one, one, one}),
    .A_DOUT(macro_out),
    .A_BIST_CLK(clk), .A_BIST_EN(bist_enable), .A_BIST_MEN(bist_enable), .A_BIST_WEN(zero),
    .A_BIST_REN(bist_enable),
    .A_BIST_ADDR({bist_address[7], bist_address[6], bist_address[5], bist_address[4], bist_address[3], bist_address[2], bist_address[1], bist_address[0]}),
    .A_BIST_DIN({zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero}),
    .A_BIST_BM({one, one, one, one, one, one, one, one, one, one, one, one, one, one, one, one, one, one, one, one, one, one, one, one, one, one, one, one, one, one, one, one}));
endmodule

module sram_pins_address_mux (clk, rst_n, data);
  input clk;
  input rst_n;
  output [31:0] data;

  wire [7:0] address;
  wire [7:0] bist_address;
  wire [7:0] macro_address;
  wire [31:0] read;
  wire [31:0] macro_out;
  wire bist_enable;
  wire one;
  wire zero;

  sg13g2_tiehi tie_one (.L_HI(one));
  sg13g2_tielo tie_zero (.L_LO(zero));

  // Functional address and BIST registers
  sg13g2_dfrbpq_1 \u_core.u_icache.address[0]$_DFF_  (.CLK(clk), .D(address[0]), .RESET_B(rst_n), .Q(address[0]));
  sg13g2_dfrbpq_1 \u_core.u_icache.address[1]$_DFF_  (.CLK(clk), .D(address[1]), .RESET_B(rst_n), .Q(address[1]));
  sg13g2_dfrbpq_1 \u_core.u_icache.address[2]$_DFF_  (.CLK(clk), .D(address[2]), .RESET_B(rst_n), .Q(address[2]));
  sg13g2_dfrbpq_1 \u_core.u_icache.address[3]$_DFF_  (.CLK(clk), .D(address[3]), .RESET_B(rst_n), .Q(address[3]));
  sg13g2_dfrbpq_1 \u_core.u_icache.address[4]$_DFF_  (.CLK(clk), .D(address[4]), .RESET_B(rst_n), .Q(address[4]));
  sg13g2_dfrbpq_1 \u_core.u_icache.address[5]$_DFF_  (.CLK(clk), .D(address[5]), .RESET_B(rst_n), .Q(address[5]));
  sg13g2_dfrbpq_1 \u_core.u_icache.address[6]$_DFF_  (.CLK(clk), .D(address[6]), .RESET_B(rst_n), .Q(address[6]));
  sg13g2_dfrbpq_1 \u_core.u_icache.address[7]$_DFF_  (.CLK(clk), .D(address[7]), .RESET_B(rst_n), .Q(address[7]));
  sg13g2_dfrbpq_1 \u_core.u_mbist.port_addr[0]$_DFF_  (.CLK(clk), .D(bist_address[0]), .RESET_B(rst_n), .Q(bist_address[0]));
  sg13g2_dfrbpq_1 \u_core.u_mbist.port_addr[1]$_DFF_  (.CLK(clk), .D(bist_address[1]), .RESET_B(rst_n), .Q(bist_address[1]));
  sg13g2_dfrbpq_1 \u_core.u_mbist.port_addr[2]$_DFF_  (.CLK(clk), .D(bist_address[2]), .RESET_B(rst_n), .Q(bist_address[2]));
  sg13g2_dfrbpq_1 \u_core.u_mbist.port_addr[3]$_DFF_  (.CLK(clk), .D(bist_address[3]), .RESET_B(rst_n), .Q(bist_address[3]));
  sg13g2_dfrbpq_1 \u_core.u_mbist.port_addr[4]$_DFF_  (.CLK(clk), .D(bist_address[4]), .RESET_B(rst_n), .Q(bist_address[4]));
  sg13g2_dfrbpq_1 \u_core.u_mbist.port_addr[5]$_DFF_  (.CLK(clk), .D(bist_address[5]), .RESET_B(rst_n), .Q(bist_address[5]));
  sg13g2_dfrbpq_1 \u_core.u_mbist.port_addr[6]$_DFF_  (.CLK(clk), .D(bist_address[6]), .RESET_B(rst_n), .Q(bist_address[6]));
  sg13g2_dfrbpq_1 \u_core.u_mbist.port_addr[7]$_DFF_  (.CLK(clk), .D(bist_address[7]), .RESET_B(rst_n), .Q(bist_address[7]));
  sg13g2_dfrbpq_1 \u_core.u_mbist.port_enable$_DFF_  (.CLK(clk), .D(bist_enable), .RESET_B(rst_n), .Q(bist_enable));

  // Address path, with a BIST mux on bit 3
  sg13g2_buf_1 address_buffer_0 (.A(address[0]), .X(macro_address[0]));
  sg13g2_buf_1 address_buffer_1 (.A(address[1]), .X(macro_address[1]));
  sg13g2_buf_1 address_buffer_2 (.A(address[2]), .X(macro_address[2]));
  sg13g2_mux2_1 planted_address_mux (.A0(address[3]), .A1(bist_address[3]), .S(bist_enable), .X(macro_address[3]));
  sg13g2_buf_1 address_buffer_4 (.A(address[4]), .X(macro_address[4]));
  sg13g2_buf_1 address_buffer_5 (.A(address[5]), .X(macro_address[5]));
  sg13g2_buf_1 address_buffer_6 (.A(address[6]), .X(macro_address[6]));
  sg13g2_buf_1 address_buffer_7 (.A(address[7]), .X(macro_address[7]));

  // Read path
  sg13g2_buf_1 read_buffer_0 (.A(macro_out[0]), .X(read[0]));
  sg13g2_dfrbpq_1 \u_core.u_icache.read[0]$_DFF_  (.CLK(clk), .D(read[0]), .RESET_B(rst_n), .Q(data[0]));
  sg13g2_buf_1 read_buffer_1 (.A(macro_out[1]), .X(read[1]));
  sg13g2_dfrbpq_1 \u_core.u_icache.read[1]$_DFF_  (.CLK(clk), .D(read[1]), .RESET_B(rst_n), .Q(data[1]));
  sg13g2_buf_1 read_buffer_2 (.A(macro_out[2]), .X(read[2]));
  sg13g2_dfrbpq_1 \u_core.u_icache.read[2]$_DFF_  (.CLK(clk), .D(read[2]), .RESET_B(rst_n), .Q(data[2]));
  sg13g2_buf_1 read_buffer_3 (.A(macro_out[3]), .X(read[3]));
  sg13g2_dfrbpq_1 \u_core.u_icache.read[3]$_DFF_  (.CLK(clk), .D(read[3]), .RESET_B(rst_n), .Q(data[3]));
  sg13g2_buf_1 read_buffer_4 (.A(macro_out[4]), .X(read[4]));
  sg13g2_dfrbpq_1 \u_core.u_icache.read[4]$_DFF_  (.CLK(clk), .D(read[4]), .RESET_B(rst_n), .Q(data[4]));
  sg13g2_buf_1 read_buffer_5 (.A(macro_out[5]), .X(read[5]));
  sg13g2_dfrbpq_1 \u_core.u_icache.read[5]$_DFF_  (.CLK(clk), .D(read[5]), .RESET_B(rst_n), .Q(data[5]));
  sg13g2_buf_1 read_buffer_6 (.A(macro_out[6]), .X(read[6]));
  sg13g2_dfrbpq_1 \u_core.u_icache.read[6]$_DFF_  (.CLK(clk), .D(read[6]), .RESET_B(rst_n), .Q(data[6]));
  sg13g2_buf_1 read_buffer_7 (.A(macro_out[7]), .X(read[7]));
  sg13g2_dfrbpq_1 \u_core.u_icache.read[7]$_DFF_  (.CLK(clk), .D(read[7]), .RESET_B(rst_n), .Q(data[7]));
  sg13g2_buf_1 read_buffer_8 (.A(macro_out[8]), .X(read[8]));
  sg13g2_dfrbpq_1 \u_core.u_icache.read[8]$_DFF_  (.CLK(clk), .D(read[8]), .RESET_B(rst_n), .Q(data[8]));
  sg13g2_buf_1 read_buffer_9 (.A(macro_out[9]), .X(read[9]));
  sg13g2_dfrbpq_1 \u_core.u_icache.read[9]$_DFF_  (.CLK(clk), .D(read[9]), .RESET_B(rst_n), .Q(data[9]));
  sg13g2_buf_1 read_buffer_10 (.A(macro_out[10]), .X(read[10]));
  sg13g2_dfrbpq_1 \u_core.u_icache.read[10]$_DFF_  (.CLK(clk), .D(read[10]), .RESET_B(rst_n), .Q(data[10]));
  sg13g2_buf_1 read_buffer_11 (.A(macro_out[11]), .X(read[11]));
  sg13g2_dfrbpq_1 \u_core.u_icache.read[11]$_DFF_  (.CLK(clk), .D(read[11]), .RESET_B(rst_n), .Q(data[11]));
  sg13g2_buf_1 read_buffer_12 (.A(macro_out[12]), .X(read[12]));
  sg13g2_dfrbpq_1 \u_core.u_icache.read[12]$_DFF_  (.CLK(clk), .D(read[12]), .RESET_B(rst_n), .Q(data[12]));
  sg13g2_buf_1 read_buffer_13 (.A(macro_out[13]), .X(read[13]));
  sg13g2_dfrbpq_1 \u_core.u_icache.read[13]$_DFF_  (.CLK(clk), .D(read[13]), .RESET_B(rst_n), .Q(data[13]));
  sg13g2_buf_1 read_buffer_14 (.A(macro_out[14]), .X(read[14]));
  sg13g2_dfrbpq_1 \u_core.u_icache.read[14]$_DFF_  (.CLK(clk), .D(read[14]), .RESET_B(rst_n), .Q(data[14]));
  sg13g2_buf_1 read_buffer_15 (.A(macro_out[15]), .X(read[15]));
  sg13g2_dfrbpq_1 \u_core.u_icache.read[15]$_DFF_  (.CLK(clk), .D(read[15]), .RESET_B(rst_n), .Q(data[15]));
  sg13g2_buf_1 read_buffer_16 (.A(macro_out[16]), .X(read[16]));
  sg13g2_dfrbpq_1 \u_core.u_icache.read[16]$_DFF_  (.CLK(clk), .D(read[16]), .RESET_B(rst_n), .Q(data[16]));
  sg13g2_buf_1 read_buffer_17 (.A(macro_out[17]), .X(read[17]));
  sg13g2_dfrbpq_1 \u_core.u_icache.read[17]$_DFF_  (.CLK(clk), .D(read[17]), .RESET_B(rst_n), .Q(data[17]));
  sg13g2_buf_1 read_buffer_18 (.A(macro_out[18]), .X(read[18]));
  sg13g2_dfrbpq_1 \u_core.u_icache.read[18]$_DFF_  (.CLK(clk), .D(read[18]), .RESET_B(rst_n), .Q(data[18]));
  sg13g2_buf_1 read_buffer_19 (.A(macro_out[19]), .X(read[19]));
  sg13g2_dfrbpq_1 \u_core.u_icache.read[19]$_DFF_  (.CLK(clk), .D(read[19]), .RESET_B(rst_n), .Q(data[19]));
  sg13g2_buf_1 read_buffer_20 (.A(macro_out[20]), .X(read[20]));
  sg13g2_dfrbpq_1 \u_core.u_icache.read[20]$_DFF_  (.CLK(clk), .D(read[20]), .RESET_B(rst_n), .Q(data[20]));
  sg13g2_buf_1 read_buffer_21 (.A(macro_out[21]), .X(read[21]));
  sg13g2_dfrbpq_1 \u_core.u_icache.read[21]$_DFF_  (.CLK(clk), .D(read[21]), .RESET_B(rst_n), .Q(data[21]));
  sg13g2_buf_1 read_buffer_22 (.A(macro_out[22]), .X(read[22]));
  sg13g2_dfrbpq_1 \u_core.u_icache.read[22]$_DFF_  (.CLK(clk), .D(read[22]), .RESET_B(rst_n), .Q(data[22]));
  sg13g2_buf_1 read_buffer_23 (.A(macro_out[23]), .X(read[23]));
  sg13g2_dfrbpq_1 \u_core.u_icache.read[23]$_DFF_  (.CLK(clk), .D(read[23]), .RESET_B(rst_n), .Q(data[23]));
  sg13g2_buf_1 read_buffer_24 (.A(macro_out[24]), .X(read[24]));
  sg13g2_dfrbpq_1 \u_core.u_icache.read[24]$_DFF_  (.CLK(clk), .D(read[24]), .RESET_B(rst_n), .Q(data[24]));
  sg13g2_buf_1 read_buffer_25 (.A(macro_out[25]), .X(read[25]));
  sg13g2_dfrbpq_1 \u_core.u_icache.read[25]$_DFF_  (.CLK(clk), .D(read[25]), .RESET_B(rst_n), .Q(data[25]));
  sg13g2_buf_1 read_buffer_26 (.A(macro_out[26]), .X(read[26]));
  sg13g2_dfrbpq_1 \u_core.u_icache.read[26]$_DFF_  (.CLK(clk), .D(read[26]), .RESET_B(rst_n), .Q(data[26]));
  sg13g2_buf_1 read_buffer_27 (.A(macro_out[27]), .X(read[27]));
  sg13g2_dfrbpq_1 \u_core.u_icache.read[27]$_DFF_  (.CLK(clk), .D(read[27]), .RESET_B(rst_n), .Q(data[27]));
  sg13g2_buf_1 read_buffer_28 (.A(macro_out[28]), .X(read[28]));
  sg13g2_dfrbpq_1 \u_core.u_icache.read[28]$_DFF_  (.CLK(clk), .D(read[28]), .RESET_B(rst_n), .Q(data[28]));
  sg13g2_buf_1 read_buffer_29 (.A(macro_out[29]), .X(read[29]));
  sg13g2_dfrbpq_1 \u_core.u_icache.read[29]$_DFF_  (.CLK(clk), .D(read[29]), .RESET_B(rst_n), .Q(data[29]));
  sg13g2_buf_1 read_buffer_30 (.A(macro_out[30]), .X(read[30]));
  sg13g2_dfrbpq_1 \u_core.u_icache.read[30]$_DFF_  (.CLK(clk), .D(read[30]), .RESET_B(rst_n), .Q(data[30]));
  sg13g2_buf_1 read_buffer_31 (.A(macro_out[31]), .X(read[31]));
  sg13g2_dfrbpq_1 \u_core.u_icache.read[31]$_DFF_  (.CLK(clk), .D(read[31]), .RESET_B(rst_n), .Q(data[31]));

  RM_IHPSG13_1P_256x32_c2_bm_bist \u_core.u_icache_tag.u_macro  (
    .A_CLK(clk), .A_MEN(one), .A_WEN(zero), .A_REN(one), .A_DLY(one),
    .A_ADDR({macro_address[7], macro_address[6], macro_address[5], macro_address[4], macro_address[3], macro_address[2], macro_address[1], macro_address[0]}),
    .A_DIN({zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero}),
    .A_BM({one, one, one, one, one, one, one, one, one, one, one, one, one, one, one, one, one, one, one, one, one, one, one, one, one, one, one, one, one, one, one, one}),
    .A_DOUT(macro_out),
    .A_BIST_CLK(clk), .A_BIST_EN(bist_enable), .A_BIST_MEN(bist_enable), .A_BIST_WEN(zero),
    .A_BIST_REN(bist_enable),
    .A_BIST_ADDR({bist_address[7], bist_address[6], bist_address[5], bist_address[4], bist_address[3], bist_address[2], bist_address[1], bist_address[0]}),
    .A_BIST_DIN({zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero}),
    .A_BIST_BM({one, one, one, one, one, one, one, one, one, one, one, one, one, one, one, one, one, one, one, one, one, one, one, one, one, one, one, one, one, one, one, one}));
endmodule

module sram_pins_read_mux (clk, rst_n, data);
  input clk;
  input rst_n;
  output [31:0] data;

  wire [7:0] address;
  wire [7:0] bist_address;
  wire [7:0] macro_address;
  wire [31:0] read;
  wire [31:0] macro_out;
  wire bist_enable;
  wire one;
  wire zero;

  sg13g2_tiehi tie_one (.L_HI(one));
  sg13g2_tielo tie_zero (.L_LO(zero));

  // Functional address and BIST registers
  sg13g2_dfrbpq_1 \u_core.u_icache.address[0]$_DFF_  (.CLK(clk), .D(address[0]), .RESET_B(rst_n), .Q(address[0]));
  sg13g2_dfrbpq_1 \u_core.u_icache.address[1]$_DFF_  (.CLK(clk), .D(address[1]), .RESET_B(rst_n), .Q(address[1]));
  sg13g2_dfrbpq_1 \u_core.u_icache.address[2]$_DFF_  (.CLK(clk), .D(address[2]), .RESET_B(rst_n), .Q(address[2]));
  sg13g2_dfrbpq_1 \u_core.u_icache.address[3]$_DFF_  (.CLK(clk), .D(address[3]), .RESET_B(rst_n), .Q(address[3]));
  sg13g2_dfrbpq_1 \u_core.u_icache.address[4]$_DFF_  (.CLK(clk), .D(address[4]), .RESET_B(rst_n), .Q(address[4]));
  sg13g2_dfrbpq_1 \u_core.u_icache.address[5]$_DFF_  (.CLK(clk), .D(address[5]), .RESET_B(rst_n), .Q(address[5]));
  sg13g2_dfrbpq_1 \u_core.u_icache.address[6]$_DFF_  (.CLK(clk), .D(address[6]), .RESET_B(rst_n), .Q(address[6]));
  sg13g2_dfrbpq_1 \u_core.u_icache.address[7]$_DFF_  (.CLK(clk), .D(address[7]), .RESET_B(rst_n), .Q(address[7]));
  sg13g2_dfrbpq_1 \u_core.u_mbist.port_addr[0]$_DFF_  (.CLK(clk), .D(bist_address[0]), .RESET_B(rst_n), .Q(bist_address[0]));
  sg13g2_dfrbpq_1 \u_core.u_mbist.port_addr[1]$_DFF_  (.CLK(clk), .D(bist_address[1]), .RESET_B(rst_n), .Q(bist_address[1]));
  sg13g2_dfrbpq_1 \u_core.u_mbist.port_addr[2]$_DFF_  (.CLK(clk), .D(bist_address[2]), .RESET_B(rst_n), .Q(bist_address[2]));
  sg13g2_dfrbpq_1 \u_core.u_mbist.port_addr[3]$_DFF_  (.CLK(clk), .D(bist_address[3]), .RESET_B(rst_n), .Q(bist_address[3]));
  sg13g2_dfrbpq_1 \u_core.u_mbist.port_addr[4]$_DFF_  (.CLK(clk), .D(bist_address[4]), .RESET_B(rst_n), .Q(bist_address[4]));
  sg13g2_dfrbpq_1 \u_core.u_mbist.port_addr[5]$_DFF_  (.CLK(clk), .D(bist_address[5]), .RESET_B(rst_n), .Q(bist_address[5]));
  sg13g2_dfrbpq_1 \u_core.u_mbist.port_addr[6]$_DFF_  (.CLK(clk), .D(bist_address[6]), .RESET_B(rst_n), .Q(bist_address[6]));
  sg13g2_dfrbpq_1 \u_core.u_mbist.port_addr[7]$_DFF_  (.CLK(clk), .D(bist_address[7]), .RESET_B(rst_n), .Q(bist_address[7]));
  sg13g2_dfrbpq_1 \u_core.u_mbist.port_enable$_DFF_  (.CLK(clk), .D(bist_enable), .RESET_B(rst_n), .Q(bist_enable));

  // Address path
  sg13g2_buf_1 address_buffer_0 (.A(address[0]), .X(macro_address[0]));
  sg13g2_buf_1 address_buffer_1 (.A(address[1]), .X(macro_address[1]));
  sg13g2_buf_1 address_buffer_2 (.A(address[2]), .X(macro_address[2]));
  sg13g2_buf_1 address_buffer_3 (.A(address[3]), .X(macro_address[3]));
  sg13g2_buf_1 address_buffer_4 (.A(address[4]), .X(macro_address[4]));
  sg13g2_buf_1 address_buffer_5 (.A(address[5]), .X(macro_address[5]));
  sg13g2_buf_1 address_buffer_6 (.A(address[6]), .X(macro_address[6]));
  sg13g2_buf_1 address_buffer_7 (.A(address[7]), .X(macro_address[7]));

  // Read path, with a BIST mux on bit 0
  sg13g2_mux2_1 planted_read_mux (.A0(macro_out[0]), .A1(bist_address[0]), .S(bist_enable), .X(read[0]));
  sg13g2_dfrbpq_1 \u_core.u_icache.read[0]$_DFF_  (.CLK(clk), .D(read[0]), .RESET_B(rst_n), .Q(data[0]));
  sg13g2_buf_1 read_buffer_1 (.A(macro_out[1]), .X(read[1]));
  sg13g2_dfrbpq_1 \u_core.u_icache.read[1]$_DFF_  (.CLK(clk), .D(read[1]), .RESET_B(rst_n), .Q(data[1]));
  sg13g2_buf_1 read_buffer_2 (.A(macro_out[2]), .X(read[2]));
  sg13g2_dfrbpq_1 \u_core.u_icache.read[2]$_DFF_  (.CLK(clk), .D(read[2]), .RESET_B(rst_n), .Q(data[2]));
  sg13g2_buf_1 read_buffer_3 (.A(macro_out[3]), .X(read[3]));
  sg13g2_dfrbpq_1 \u_core.u_icache.read[3]$_DFF_  (.CLK(clk), .D(read[3]), .RESET_B(rst_n), .Q(data[3]));
  sg13g2_buf_1 read_buffer_4 (.A(macro_out[4]), .X(read[4]));
  sg13g2_dfrbpq_1 \u_core.u_icache.read[4]$_DFF_  (.CLK(clk), .D(read[4]), .RESET_B(rst_n), .Q(data[4]));
  sg13g2_buf_1 read_buffer_5 (.A(macro_out[5]), .X(read[5]));
  sg13g2_dfrbpq_1 \u_core.u_icache.read[5]$_DFF_  (.CLK(clk), .D(read[5]), .RESET_B(rst_n), .Q(data[5]));
  sg13g2_buf_1 read_buffer_6 (.A(macro_out[6]), .X(read[6]));
  sg13g2_dfrbpq_1 \u_core.u_icache.read[6]$_DFF_  (.CLK(clk), .D(read[6]), .RESET_B(rst_n), .Q(data[6]));
  sg13g2_buf_1 read_buffer_7 (.A(macro_out[7]), .X(read[7]));
  sg13g2_dfrbpq_1 \u_core.u_icache.read[7]$_DFF_  (.CLK(clk), .D(read[7]), .RESET_B(rst_n), .Q(data[7]));
  sg13g2_buf_1 read_buffer_8 (.A(macro_out[8]), .X(read[8]));
  sg13g2_dfrbpq_1 \u_core.u_icache.read[8]$_DFF_  (.CLK(clk), .D(read[8]), .RESET_B(rst_n), .Q(data[8]));
  sg13g2_buf_1 read_buffer_9 (.A(macro_out[9]), .X(read[9]));
  sg13g2_dfrbpq_1 \u_core.u_icache.read[9]$_DFF_  (.CLK(clk), .D(read[9]), .RESET_B(rst_n), .Q(data[9]));
  sg13g2_buf_1 read_buffer_10 (.A(macro_out[10]), .X(read[10]));
  sg13g2_dfrbpq_1 \u_core.u_icache.read[10]$_DFF_  (.CLK(clk), .D(read[10]), .RESET_B(rst_n), .Q(data[10]));
  sg13g2_buf_1 read_buffer_11 (.A(macro_out[11]), .X(read[11]));
  sg13g2_dfrbpq_1 \u_core.u_icache.read[11]$_DFF_  (.CLK(clk), .D(read[11]), .RESET_B(rst_n), .Q(data[11]));
  sg13g2_buf_1 read_buffer_12 (.A(macro_out[12]), .X(read[12]));
  sg13g2_dfrbpq_1 \u_core.u_icache.read[12]$_DFF_  (.CLK(clk), .D(read[12]), .RESET_B(rst_n), .Q(data[12]));
  sg13g2_buf_1 read_buffer_13 (.A(macro_out[13]), .X(read[13]));
  sg13g2_dfrbpq_1 \u_core.u_icache.read[13]$_DFF_  (.CLK(clk), .D(read[13]), .RESET_B(rst_n), .Q(data[13]));
  sg13g2_buf_1 read_buffer_14 (.A(macro_out[14]), .X(read[14]));
  sg13g2_dfrbpq_1 \u_core.u_icache.read[14]$_DFF_  (.CLK(clk), .D(read[14]), .RESET_B(rst_n), .Q(data[14]));
  sg13g2_buf_1 read_buffer_15 (.A(macro_out[15]), .X(read[15]));
  sg13g2_dfrbpq_1 \u_core.u_icache.read[15]$_DFF_  (.CLK(clk), .D(read[15]), .RESET_B(rst_n), .Q(data[15]));
  sg13g2_buf_1 read_buffer_16 (.A(macro_out[16]), .X(read[16]));
  sg13g2_dfrbpq_1 \u_core.u_icache.read[16]$_DFF_  (.CLK(clk), .D(read[16]), .RESET_B(rst_n), .Q(data[16]));
  sg13g2_buf_1 read_buffer_17 (.A(macro_out[17]), .X(read[17]));
  sg13g2_dfrbpq_1 \u_core.u_icache.read[17]$_DFF_  (.CLK(clk), .D(read[17]), .RESET_B(rst_n), .Q(data[17]));
  sg13g2_buf_1 read_buffer_18 (.A(macro_out[18]), .X(read[18]));
  sg13g2_dfrbpq_1 \u_core.u_icache.read[18]$_DFF_  (.CLK(clk), .D(read[18]), .RESET_B(rst_n), .Q(data[18]));
  sg13g2_buf_1 read_buffer_19 (.A(macro_out[19]), .X(read[19]));
  sg13g2_dfrbpq_1 \u_core.u_icache.read[19]$_DFF_  (.CLK(clk), .D(read[19]), .RESET_B(rst_n), .Q(data[19]));
  sg13g2_buf_1 read_buffer_20 (.A(macro_out[20]), .X(read[20]));
  sg13g2_dfrbpq_1 \u_core.u_icache.read[20]$_DFF_  (.CLK(clk), .D(read[20]), .RESET_B(rst_n), .Q(data[20]));
  sg13g2_buf_1 read_buffer_21 (.A(macro_out[21]), .X(read[21]));
  sg13g2_dfrbpq_1 \u_core.u_icache.read[21]$_DFF_  (.CLK(clk), .D(read[21]), .RESET_B(rst_n), .Q(data[21]));
  sg13g2_buf_1 read_buffer_22 (.A(macro_out[22]), .X(read[22]));
  sg13g2_dfrbpq_1 \u_core.u_icache.read[22]$_DFF_  (.CLK(clk), .D(read[22]), .RESET_B(rst_n), .Q(data[22]));
  sg13g2_buf_1 read_buffer_23 (.A(macro_out[23]), .X(read[23]));
  sg13g2_dfrbpq_1 \u_core.u_icache.read[23]$_DFF_  (.CLK(clk), .D(read[23]), .RESET_B(rst_n), .Q(data[23]));
  sg13g2_buf_1 read_buffer_24 (.A(macro_out[24]), .X(read[24]));
  sg13g2_dfrbpq_1 \u_core.u_icache.read[24]$_DFF_  (.CLK(clk), .D(read[24]), .RESET_B(rst_n), .Q(data[24]));
  sg13g2_buf_1 read_buffer_25 (.A(macro_out[25]), .X(read[25]));
  sg13g2_dfrbpq_1 \u_core.u_icache.read[25]$_DFF_  (.CLK(clk), .D(read[25]), .RESET_B(rst_n), .Q(data[25]));
  sg13g2_buf_1 read_buffer_26 (.A(macro_out[26]), .X(read[26]));
  sg13g2_dfrbpq_1 \u_core.u_icache.read[26]$_DFF_  (.CLK(clk), .D(read[26]), .RESET_B(rst_n), .Q(data[26]));
  sg13g2_buf_1 read_buffer_27 (.A(macro_out[27]), .X(read[27]));
  sg13g2_dfrbpq_1 \u_core.u_icache.read[27]$_DFF_  (.CLK(clk), .D(read[27]), .RESET_B(rst_n), .Q(data[27]));
  sg13g2_buf_1 read_buffer_28 (.A(macro_out[28]), .X(read[28]));
  sg13g2_dfrbpq_1 \u_core.u_icache.read[28]$_DFF_  (.CLK(clk), .D(read[28]), .RESET_B(rst_n), .Q(data[28]));
  sg13g2_buf_1 read_buffer_29 (.A(macro_out[29]), .X(read[29]));
  sg13g2_dfrbpq_1 \u_core.u_icache.read[29]$_DFF_  (.CLK(clk), .D(read[29]), .RESET_B(rst_n), .Q(data[29]));
  sg13g2_buf_1 read_buffer_30 (.A(macro_out[30]), .X(read[30]));
  sg13g2_dfrbpq_1 \u_core.u_icache.read[30]$_DFF_  (.CLK(clk), .D(read[30]), .RESET_B(rst_n), .Q(data[30]));
  sg13g2_buf_1 read_buffer_31 (.A(macro_out[31]), .X(read[31]));
  sg13g2_dfrbpq_1 \u_core.u_icache.read[31]$_DFF_  (.CLK(clk), .D(read[31]), .RESET_B(rst_n), .Q(data[31]));

  RM_IHPSG13_1P_256x32_c2_bm_bist \u_core.u_icache_tag.u_macro  (
    .A_CLK(clk), .A_MEN(one), .A_WEN(zero), .A_REN(one), .A_DLY(one),
    .A_ADDR({macro_address[7], macro_address[6], macro_address[5], macro_address[4], macro_address[3], macro_address[2], macro_address[1], macro_address[0]}),
    .A_DIN({zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero}),
    .A_BM({one, one, one, one, one, one, one, one, one, one, one, one, one, one, one, one, one, one, one, one, one, one, one, one, one, one, one, one, one, one, one, one}),
    .A_DOUT(macro_out),
    .A_BIST_CLK(clk), .A_BIST_EN(bist_enable), .A_BIST_MEN(bist_enable), .A_BIST_WEN(zero),
    .A_BIST_REN(bist_enable),
    .A_BIST_ADDR({bist_address[7], bist_address[6], bist_address[5], bist_address[4], bist_address[3], bist_address[2], bist_address[1], bist_address[0]}),
    .A_BIST_DIN({zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero}),
    .A_BIST_BM({one, one, one, one, one, one, one, one, one, one, one, one, one, one, one, one, one, one, one, one, one, one, one, one, one, one, one, one, one, one, one, one}));
endmodule
