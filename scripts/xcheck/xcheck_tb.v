// ----------------------------------------------------------------------------
// xcheck_tb.v  Four-state check of the chip's control outputs
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module xcheck_tb;

  localparam real PERIOD = 7.5;
  localparam      WORDS  = 524288;

  reg clk = 1'b0;
  reg rst_n;
  reg spi_cs_n;

  always #(PERIOD / 2) clk = ~clk;

  // ==========================================================================
  // Chip
  // ==========================================================================

  wire        spi_miso;
  wire        error_flag;
  wire        mem_clk;
  wire        mem_ce_n;
  wire        mem_oe_n;
  wire        mem_we_n;
  wire [18:0] mem_addr;
  tri1 [15:0] mem_data;
  tri1 [5:0]  mem_check;

  gomera dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .spi_sck    (1'b0),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (1'b0),
    .spi_miso   (spi_miso),
    .error_flag (error_flag),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .mem_clk    (mem_clk),
    .mem_ce_n   (mem_ce_n),
    .mem_oe_n   (mem_oe_n),
    .mem_we_n   (mem_we_n),
    .mem_addr   (mem_addr),
    .mem_data   (mem_data),
    .mem_check  (mem_check)
  );

  // ==========================================================================
  // Memory
  // ==========================================================================

  reg [15:0] data  [0:WORDS-1];
  reg [5:0]  check [0:WORDS-1];

  // (22,16) Hsiao columns of data bits 0 to 15
  function [5:0] encode(input [15:0] value);
    reg [95:0] columns;
    integer    bit_index;
    begin
      columns = {6'h2C, 6'h2A, 6'h29, 6'h26, 6'h25, 6'h23, 6'h1C, 6'h1A,
                 6'h19, 6'h16, 6'h15, 6'h13, 6'h0E, 6'h0D, 6'h0B, 6'h07};
      encode = 6'h00;
      for (bit_index = 0; bit_index < 16; bit_index = bit_index + 1)
        if (value[bit_index])
          encode = encode ^ columns[6 * bit_index +: 6];
    end
  endfunction

  // Words the image leaves out read as zero
  function [21:0] stored(input [18:0] index);
    reg [15:0] value;
    begin
      value = (^data[index] === 1'bx) ? 16'h0000 : data[index];
      stored = (^check[index] === 1'bx) ? {encode(value), value} : {check[index], value};
    end
  endfunction

  reg        drive = 1'b0;
  reg [21:0] drive_value;
  integer    reads = 0;
  integer    writes = 0;

  assign mem_data  = drive ? drive_value[15:0] : 16'bz;
  assign mem_check = drive ? drive_value[21:16] : 6'bz;

  // Read data is driven 1 ns after the sampling edge and held for the whole
  // bus cycle, so the chip captures it at the next mem_clk edge.
  always @(posedge mem_clk) begin
    if (rst_n && mem_ce_n === 1'b0 && mem_we_n === 1'b0) begin
      data[mem_addr]  <= mem_data;
      check[mem_addr] <= mem_check;
      writes = writes + 1;
    end
    if (rst_n && mem_ce_n === 1'b0 && mem_oe_n === 1'b0 && mem_we_n === 1'b1) begin
      reads = reads + 1;
      #1;
      drive_value = stored(mem_addr);
      drive = 1'b1;
    end else begin
      #1;
      drive = 1'b0;
    end
  end

  // ==========================================================================
  // Watch
  // ==========================================================================

  wire [5:0]  controls = {mem_ce_n, mem_oe_n, mem_we_n, mem_clk, error_flag, spi_miso};
  wire [21:0] enables  = {dut.mem_check_oe, dut.mem_data_oe};

  reg armed = 1'b0;

  task report_x;
    integer index;
    begin
      $display("XCHECK FAIL at %0.2f ns: unknown output", $realtime);
      $display("  mem_ce_n %b mem_oe_n %b mem_we_n %b mem_clk %b error_flag %b spi_miso %b",
               mem_ce_n, mem_oe_n, mem_we_n, mem_clk, error_flag, spi_miso);
      $display("  mem_data enables %b mem_check enables %b", dut.mem_data_oe, dut.mem_check_oe);
      $finish;
    end
  endtask

  // The grid of 0.5 ns starts 0.1 ns in, so it never meets a CLK edge and
  // sees every output settled.
  initial begin
    #0.1;
    forever begin
      if (armed && ^{controls, enables} === 1'bx)
        report_x;
      #0.5;
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  integer cycles        = 5000;
  integer hold          = 10;
  integer gated_unknown = 0;
  reg [1023:0] program_path;

  `include "xcheck_gated.vh"

  initial begin
    if (!$value$plusargs("program=%s", program_path)) begin
      $display("XCHECK FAIL: no +program given");
      $finish;
    end
    if ($value$plusargs("cycles=%d", cycles))
      ;
    $readmemh(program_path, data);
    if (^data[0] === 1'bx) begin
      $display("XCHECK FAIL: no image read from %0s", program_path);
      $finish;
    end

    // rst_n and spi_cs_n start unknown and are driven 1 ns in, so that the
    // asynchronous clears see an edge, as a level would act in silicon. SCK
    // never runs, so the SPI shift register is cleared by spi_cs_n alone.
    #1;
    rst_n = 1'b0;
    spi_cs_n = 1'b1;

    // Outputs are watched once reset has had four cycles
    repeat (4) @(posedge clk);
    armed = 1'b1;

    // Registers behind clock gates are then made unknown while rst_n stays
    // low. With no new edge on rst_n, only a clock edge through the gate can
    // clear them, as in a gate-level run that starts in reset.
    scramble_gated;
    repeat (hold) @(posedge clk);
    check_gated;
    #1 rst_n = 1'b1;

    repeat (cycles) @(posedge clk);
    $display("XCHECK %0d cycles after reset, %0d bus reads, %0d bus writes, error_flag %b",
             cycles, reads, writes, error_flag);
    if (reads == 0)
      $display("XCHECK FAIL: the program made no bus read");
    else if (gated_unknown != 0)
      $display("XCHECK FAIL: %0d gated registers unknown as reset ended", gated_unknown);
    else
      $display("XCHECK PASS");
    $finish;
  end

endmodule
