// ----------------------------------------------------------------------------
// gomera.v  Chip top: pad ring and core
// ----------------------------------------------------------------------------

module gomera (
  input  wire clk,
  input  wire rst_n,
  input  wire spi_sck,
  input  wire spi_cs_n,
  input  wire spi_mosi,
  output wire spi_miso,
  output wire error_flag,
  input  wire test_mode,
  input  wire scan_en,
  output wire mem_clk,
  output wire mem_ce_n,
  output wire mem_oe_n,
  output wire mem_we_n,
  output wire [18:0] mem_addr,
  inout  wire [15:0] mem_data,
  inout  wire [5:0]  mem_check
);

  // Core side of the pads
  wire        clk_core;
  wire        rst_n_core;
  wire        spi_sck_core;
  wire        spi_cs_n_core;
  wire        spi_mosi_core;
  wire        spi_miso_core;
  wire        error_flag_core;
  wire        test_mode_core;
  wire        scan_en_core;
  wire        mem_clk_core;
  wire        mem_ce_n_core;
  wire        mem_oe_n_core;
  wire        mem_we_n_core;
  wire [18:0] mem_addr_core;
  wire [15:0] mem_data_out;
  wire [15:0] mem_data_oe;
  wire [15:0] mem_data_in;
  wire [5:0]  mem_check_out;
  wire [5:0]  mem_check_oe;
  wire [5:0]  mem_check_in;

  // North side, west to east
  gomera_pad_in u_pad_clk (
    .pad     (clk),
    .to_core (clk_core)
  );

  gomera_pad_vss u_pad_vss_n0 ();

  gomera_pad_vdd u_pad_vdd_n0 ();

  gomera_pad_iovss u_pad_iovss_n0 ();

  gomera_pad_iovdd u_pad_iovdd_n0 ();

  gomera_pad_in u_pad_rst_n (
    .pad     (rst_n),
    .to_core (rst_n_core)
  );

  gomera_pad_in u_pad_spi_sck (
    .pad     (spi_sck),
    .to_core (spi_sck_core)
  );

  gomera_pad_in u_pad_spi_cs_n (
    .pad     (spi_cs_n),
    .to_core (spi_cs_n_core)
  );

  gomera_pad_in u_pad_spi_mosi (
    .pad     (spi_mosi),
    .to_core (spi_mosi_core)
  );

  gomera_pad_out u_pad_spi_miso (
    .pad       (spi_miso),
    .from_core (spi_miso_core)
  );

  gomera_pad_out u_pad_error_flag (
    .pad       (error_flag),
    .from_core (error_flag_core)
  );

  gomera_pad_in u_pad_test_mode (
    .pad     (test_mode),
    .to_core (test_mode_core)
  );

  gomera_pad_in u_pad_scan_en (
    .pad     (scan_en),
    .to_core (scan_en_core)
  );

  gomera_pad_iovdd u_pad_iovdd_n1 ();

  gomera_pad_iovss u_pad_iovss_n1 ();

  gomera_pad_vdd u_pad_vdd_n1 ();

  gomera_pad_vss u_pad_vss_n1 ();

  // West side, north to south
  gomera_pad_out u_pad_mem_clk (
    .pad       (mem_clk),
    .from_core (mem_clk_core)
  );

  gomera_pad_iovdd u_pad_iovdd_w0 ();

  gomera_pad_iovss u_pad_iovss_w0 ();

  gomera_pad_out u_pad_mem_ce_n (
    .pad       (mem_ce_n),
    .from_core (mem_ce_n_core)
  );

  gomera_pad_out u_pad_mem_oe_n (
    .pad       (mem_oe_n),
    .from_core (mem_oe_n_core)
  );

  gomera_pad_out u_pad_mem_we_n (
    .pad       (mem_we_n),
    .from_core (mem_we_n_core)
  );

  gomera_pad_vdd u_pad_vdd_w0 ();

  gomera_pad_vss u_pad_vss_w0 ();

  gomera_pad_out u_pad_mem_addr_18 (
    .pad       (mem_addr[18]),
    .from_core (mem_addr_core[18])
  );

  gomera_pad_out u_pad_mem_addr_17 (
    .pad       (mem_addr[17]),
    .from_core (mem_addr_core[17])
  );

  gomera_pad_iovdd u_pad_iovdd_w1 ();

  gomera_pad_iovss u_pad_iovss_w1 ();

  gomera_pad_inout u_pad_mem_check_5 (
    .pad           (mem_check[5]),
    .from_core     (mem_check_out[5]),
    .output_enable (mem_check_oe[5]),
    .to_core       (mem_check_in[5])
  );

  gomera_pad_inout u_pad_mem_check_4 (
    .pad           (mem_check[4]),
    .from_core     (mem_check_out[4]),
    .output_enable (mem_check_oe[4]),
    .to_core       (mem_check_in[4])
  );

  gomera_pad_inout u_pad_mem_check_3 (
    .pad           (mem_check[3]),
    .from_core     (mem_check_out[3]),
    .output_enable (mem_check_oe[3]),
    .to_core       (mem_check_in[3])
  );

  gomera_pad_inout u_pad_mem_check_2 (
    .pad           (mem_check[2]),
    .from_core     (mem_check_out[2]),
    .output_enable (mem_check_oe[2]),
    .to_core       (mem_check_in[2])
  );

  gomera_pad_inout u_pad_mem_check_1 (
    .pad           (mem_check[1]),
    .from_core     (mem_check_out[1]),
    .output_enable (mem_check_oe[1]),
    .to_core       (mem_check_in[1])
  );

  // East side, north to south
  gomera_pad_out u_pad_mem_addr_16 (
    .pad       (mem_addr[16]),
    .from_core (mem_addr_core[16])
  );

  gomera_pad_out u_pad_mem_addr_15 (
    .pad       (mem_addr[15]),
    .from_core (mem_addr_core[15])
  );

  gomera_pad_out u_pad_mem_addr_14 (
    .pad       (mem_addr[14]),
    .from_core (mem_addr_core[14])
  );

  gomera_pad_out u_pad_mem_addr_13 (
    .pad       (mem_addr[13]),
    .from_core (mem_addr_core[13])
  );

  gomera_pad_out u_pad_mem_addr_12 (
    .pad       (mem_addr[12]),
    .from_core (mem_addr_core[12])
  );

  gomera_pad_out u_pad_mem_addr_11 (
    .pad       (mem_addr[11]),
    .from_core (mem_addr_core[11])
  );

  gomera_pad_out u_pad_mem_addr_10 (
    .pad       (mem_addr[10]),
    .from_core (mem_addr_core[10])
  );

  gomera_pad_out u_pad_mem_addr_9 (
    .pad       (mem_addr[9]),
    .from_core (mem_addr_core[9])
  );

  gomera_pad_out u_pad_mem_addr_8 (
    .pad       (mem_addr[8]),
    .from_core (mem_addr_core[8])
  );

  gomera_pad_out u_pad_mem_addr_7 (
    .pad       (mem_addr[7]),
    .from_core (mem_addr_core[7])
  );

  gomera_pad_out u_pad_mem_addr_6 (
    .pad       (mem_addr[6]),
    .from_core (mem_addr_core[6])
  );

  gomera_pad_out u_pad_mem_addr_5 (
    .pad       (mem_addr[5]),
    .from_core (mem_addr_core[5])
  );

  gomera_pad_out u_pad_mem_addr_4 (
    .pad       (mem_addr[4]),
    .from_core (mem_addr_core[4])
  );

  gomera_pad_out u_pad_mem_addr_3 (
    .pad       (mem_addr[3]),
    .from_core (mem_addr_core[3])
  );

  gomera_pad_out u_pad_mem_addr_2 (
    .pad       (mem_addr[2]),
    .from_core (mem_addr_core[2])
  );

  gomera_pad_out u_pad_mem_addr_1 (
    .pad       (mem_addr[1]),
    .from_core (mem_addr_core[1])
  );

  gomera_pad_out u_pad_mem_addr_0 (
    .pad       (mem_addr[0]),
    .from_core (mem_addr_core[0])
  );

  // South side, west to east
  gomera_pad_inout u_pad_mem_data_15 (
    .pad           (mem_data[15]),
    .from_core     (mem_data_out[15]),
    .output_enable (mem_data_oe[15]),
    .to_core       (mem_data_in[15])
  );

  gomera_pad_inout u_pad_mem_data_14 (
    .pad           (mem_data[14]),
    .from_core     (mem_data_out[14]),
    .output_enable (mem_data_oe[14]),
    .to_core       (mem_data_in[14])
  );

  gomera_pad_inout u_pad_mem_data_13 (
    .pad           (mem_data[13]),
    .from_core     (mem_data_out[13]),
    .output_enable (mem_data_oe[13]),
    .to_core       (mem_data_in[13])
  );

  gomera_pad_inout u_pad_mem_data_12 (
    .pad           (mem_data[12]),
    .from_core     (mem_data_out[12]),
    .output_enable (mem_data_oe[12]),
    .to_core       (mem_data_in[12])
  );

  gomera_pad_inout u_pad_mem_data_11 (
    .pad           (mem_data[11]),
    .from_core     (mem_data_out[11]),
    .output_enable (mem_data_oe[11]),
    .to_core       (mem_data_in[11])
  );

  gomera_pad_inout u_pad_mem_data_10 (
    .pad           (mem_data[10]),
    .from_core     (mem_data_out[10]),
    .output_enable (mem_data_oe[10]),
    .to_core       (mem_data_in[10])
  );

  gomera_pad_inout u_pad_mem_data_9 (
    .pad           (mem_data[9]),
    .from_core     (mem_data_out[9]),
    .output_enable (mem_data_oe[9]),
    .to_core       (mem_data_in[9])
  );

  gomera_pad_inout u_pad_mem_data_8 (
    .pad           (mem_data[8]),
    .from_core     (mem_data_out[8]),
    .output_enable (mem_data_oe[8]),
    .to_core       (mem_data_in[8])
  );

  gomera_pad_inout u_pad_mem_data_7 (
    .pad           (mem_data[7]),
    .from_core     (mem_data_out[7]),
    .output_enable (mem_data_oe[7]),
    .to_core       (mem_data_in[7])
  );

  gomera_pad_inout u_pad_mem_data_6 (
    .pad           (mem_data[6]),
    .from_core     (mem_data_out[6]),
    .output_enable (mem_data_oe[6]),
    .to_core       (mem_data_in[6])
  );

  gomera_pad_inout u_pad_mem_data_5 (
    .pad           (mem_data[5]),
    .from_core     (mem_data_out[5]),
    .output_enable (mem_data_oe[5]),
    .to_core       (mem_data_in[5])
  );

  gomera_pad_inout u_pad_mem_data_4 (
    .pad           (mem_data[4]),
    .from_core     (mem_data_out[4]),
    .output_enable (mem_data_oe[4]),
    .to_core       (mem_data_in[4])
  );

  gomera_pad_inout u_pad_mem_data_3 (
    .pad           (mem_data[3]),
    .from_core     (mem_data_out[3]),
    .output_enable (mem_data_oe[3]),
    .to_core       (mem_data_in[3])
  );

  gomera_pad_inout u_pad_mem_data_2 (
    .pad           (mem_data[2]),
    .from_core     (mem_data_out[2]),
    .output_enable (mem_data_oe[2]),
    .to_core       (mem_data_in[2])
  );

  gomera_pad_inout u_pad_mem_data_1 (
    .pad           (mem_data[1]),
    .from_core     (mem_data_out[1]),
    .output_enable (mem_data_oe[1]),
    .to_core       (mem_data_in[1])
  );

  gomera_pad_inout u_pad_mem_data_0 (
    .pad           (mem_data[0]),
    .from_core     (mem_data_out[0]),
    .output_enable (mem_data_oe[0]),
    .to_core       (mem_data_in[0])
  );

  gomera_pad_inout u_pad_mem_check_0 (
    .pad           (mem_check[0]),
    .from_core     (mem_check_out[0]),
    .output_enable (mem_check_oe[0]),
    .to_core       (mem_check_in[0])
  );

  // Core
  gomera_core u_core (
    .clk           (clk_core),
    .rst_n         (rst_n_core),
    .spi_sck       (spi_sck_core),
    .spi_cs_n      (spi_cs_n_core),
    .spi_mosi      (spi_mosi_core),
    .spi_miso      (spi_miso_core),
    .error_flag    (error_flag_core),
    .test_mode     (test_mode_core),
    .scan_en       (scan_en_core),
    .mem_clk       (mem_clk_core),
    .mem_ce_n      (mem_ce_n_core),
    .mem_oe_n      (mem_oe_n_core),
    .mem_we_n      (mem_we_n_core),
    .mem_addr      (mem_addr_core),
    .mem_data_out  (mem_data_out),
    .mem_data_oe   (mem_data_oe),
    .mem_data_in   (mem_data_in),
    .mem_check_out (mem_check_out),
    .mem_check_oe  (mem_check_oe),
    .mem_check_in  (mem_check_in)
  );

endmodule
