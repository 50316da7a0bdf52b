// ----------------------------------------------------------------------------
// gomera_clkrst.v  Reset synchronizers, SCK mux and bus clock
// ----------------------------------------------------------------------------

module gomera_clkrst (
  input  wire clk,
  input  wire rst_n,
  input  wire spi_sck,
  input  wire test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  // Scan shift needs no clock or reset change here, test_mode covers it
  input  wire scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire core_hold,
  input  wire mbist_active,
  output wire sck_clk,
  output wire chip_rst_n,
  output wire core_rst_n,
  output wire sck_rst_n,
  output wire mem_clk,
  output wire bus_launch,
  output wire bus_capture
);

  // ==========================================================================
  // Chip reset
  // ==========================================================================

  gomera_reset_sync u_chip_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (chip_rst_n)
  );

  // ==========================================================================
  // Core reset
  // ==========================================================================

  // The core reset moves only at the edge where bus outputs change, so a
  // bus cycle that the memory has sampled is never cut short.
  reg core_run;
  reg launch;

  always @(posedge clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      core_run <= 1'b0;
    end else if (launch) begin
      core_run <= ~(core_hold | mbist_active);
    end
  end

  assign core_rst_n = test_mode ? rst_n : core_run;

  // ==========================================================================
  // SCK domain
  // ==========================================================================

  // Scan shifts the SPI flops on clk
  gomera_clock_mux u_sck_mux (
    .clk0    (spi_sck),
    .clk1    (clk),
    .select  (test_mode),
    .clk_out (sck_clk)
  );

  // The SCK side follows the chip reset, not the pin, so that a frame sent
  // during the chip reset moves no request toggle that the CLK side would
  // later take as new. SCK only runs inside a frame, so this reset is
  // released by the second SCK edge after the chip reset ends. The request
  // toggle moves no earlier than edge 8, and the bit counter is cleared by
  // spi_cs_n instead.
  gomera_reset_sync u_sck_reset (
    .clk       (sck_clk),
    .rst_n_in  (chip_rst_n),
    .test_mode (test_mode),
    .rst_n_out (sck_rst_n)
  );

  // ==========================================================================
  // Bus clock
  // ==========================================================================

  // Phase 0 is the CLK cycle in which mem_clk is high. Bus outputs change at
  // the end of phase 0 (bus_launch high in phase 0), and read data is taken
  // at the end of phase 2, which is the next mem_clk rising edge (bus_capture
  // high in phase 2). Phase 3 is never entered and leads back to phase 0.
  reg [1:0] phase;
  reg       mem_clk_high;
  reg       capture;

  always @(posedge clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      phase        <= 2'd0;
      mem_clk_high <= 1'b0;
      launch       <= 1'b0;
      capture      <= 1'b0;
    end else begin
      phase        <= phase[1] ? 2'd0 : phase + 2'd1;
      mem_clk_high <= phase[1];
      launch       <= phase[1];
      capture      <= (phase == 2'd1);
    end
  end

  // Scan shift must not toggle the bus clock pad
  assign mem_clk     = mem_clk_high & ~test_mode;
  assign bus_launch  = launch;
  assign bus_capture = capture;

endmodule
