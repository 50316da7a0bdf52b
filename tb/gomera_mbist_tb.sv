// ----------------------------------------------------------------------------
// gomera_mbist_tb.sv  Memory BIST over SPI, with planted faults
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module gomera_mbist_tb;

  // ==========================================================================
  // Pins
  // ==========================================================================

  localparam real PERIOD_NS = 7.5;

  reg clk   = 1'b0;
  reg rst_n = 1'b0;

  wire        spi_sck;
  wire        spi_cs_n;
  wire        spi_mosi;
  wire        spi_miso;
  wire        error_flag;
  wire        mem_clk;
  wire        mem_ce_n;
  wire        mem_oe_n;
  wire        mem_we_n;
  wire [18:0] mem_addr;
  tri1 [15:0] mem_data;
  tri1 [5:0]  mem_check;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  gomera dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .spi_sck    (spi_sck),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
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

  gomera_tb_spi_host u_spi (
    .spi_sck  (spi_sck),
    .spi_cs_n (spi_cs_n),
    .spi_mosi (spi_mosi),
    .spi_miso (spi_miso)
  );

  // ==========================================================================
  // Bus
  // ==========================================================================

  // The core runs from reset until CORE_HOLD is set. Every word reads as
  // "jal x0, 0" (0x0000_006F) with its check bits, so that it spins in
  // place and raises no bus error before the hold.
  function [5:0] check_bits(input [15:0] data);
    reg [5:0] columns [0:15];
    integer index;
    begin
      columns[0]  = 6'h07; columns[1]  = 6'h0B; columns[2]  = 6'h0D; columns[3]  = 6'h0E;
      columns[4]  = 6'h13; columns[5]  = 6'h15; columns[6]  = 6'h16; columns[7]  = 6'h19;
      columns[8]  = 6'h1A; columns[9]  = 6'h1C; columns[10] = 6'h23; columns[11] = 6'h25;
      columns[12] = 6'h26; columns[13] = 6'h29; columns[14] = 6'h2A; columns[15] = 6'h2C;
      check_bits = 6'h00;
      for (index = 0; index < 16; index = index + 1)
        if (data[index])
          check_bits = check_bits ^ columns[index];
    end
  endfunction

  wire        bus_read  = !mem_ce_n && !mem_oe_n && mem_we_n;
  wire [15:0] bus_word  = mem_addr[0] ? 16'h0000 : 16'h006F;

  assign mem_data  = bus_read ? bus_word : 16'hzzzz;
  assign mem_check = bus_read ? check_bits(bus_word) : 6'hzz;

  // ==========================================================================
  // Planted fault
  // ==========================================================================

  localparam integer MACROS = 8;

  integer fault_macro     = -1;
  reg [8*16-1:0] fault_kind = "none";
  integer fault_address   = 0;
  integer fault_bit       = 0;
  integer fault_value     = 0;
  integer aggressor       = 0;
  integer aggressor_bit   = 0;
  integer activations     = 0;

  integer site_cycles [0:MACROS-1];
  integer site_width [0:MACROS-1];

  initial begin
    site_width[0] = 48; site_width[1] = 48; site_width[2] = 48; site_width[3] = 48;
    site_width[4] = 64; site_width[5] = 48; site_width[6] = 48; site_width[7] = 32;
  end

  localparam [8*16-1:0] KIND_STUCK    = "stuck";
  localparam [8*16-1:0] KIND_COUPLING = "coupling";
  localparam [8*16-1:0] KIND_ADDRESS  = "address";

  // One site per macro, on the kit's behavioural array. Writes land on the
  // rising edge, so the fault is applied on the falling edge, before the
  // next access reads the array.
  //   stuck     cell (address, bit) holds value
  //   coupling  a rise of cell (aggressor, aggressor_bit) sets cell
  //             (address, bit) to value
  //   address   a write to row aggressor also writes row address
`define FAULT_SITE(INDEX, CORE) \
  reg site``INDEX``_written; \
  reg site``INDEX``_previous = 1'b0; \
  initial site_cycles[INDEX] = 0; \
  always @(posedge clk) \
    if (CORE.A_BIST_EN === 1'b1) \
      site_cycles[INDEX] = site_cycles[INDEX] + 1; \
  always @(posedge CORE.CLK_MUX) \
    site``INDEX``_written = CORE.MEN_MUX === 1'b1 && CORE.WEN_MUX === 1'b1 && CORE.ADDR_MUX == aggressor; \
  always @(negedge CORE.CLK_MUX) \
    if (fault_macro == INDEX) begin \
      if (fault_kind == KIND_STUCK) begin \
        if (CORE.memory[fault_address][fault_bit] !== fault_value[0]) \
          activations = activations + 1; \
        CORE.memory[fault_address][fault_bit] = fault_value[0]; \
      end else if (fault_kind == KIND_COUPLING) begin \
        if (site``INDEX``_previous === 1'b0 && CORE.memory[aggressor][aggressor_bit] === 1'b1) begin \
          if (CORE.memory[fault_address][fault_bit] !== fault_value[0]) \
            activations = activations + 1; \
          CORE.memory[fault_address][fault_bit] = fault_value[0]; \
        end \
        site``INDEX``_previous = CORE.memory[aggressor][aggressor_bit]; \
      end else if (fault_kind == KIND_ADDRESS && site``INDEX``_written) begin \
        if (CORE.memory[fault_address] !== CORE.memory[aggressor]) \
          activations = activations + 1; \
        CORE.memory[fault_address] = CORE.memory[aggressor]; \
      end \
    end

`ifdef NETLIST
  `FAULT_SITE(0, dut.\u_core.u_dcache_data_w0b0.u_macro .i_SRAM_1P_behavioral_bm_bist)
  `FAULT_SITE(1, dut.\u_core.u_dcache_data_w0b1.u_macro .i_SRAM_1P_behavioral_bm_bist)
  `FAULT_SITE(2, dut.\u_core.u_dcache_data_w1b0.u_macro .i_SRAM_1P_behavioral_bm_bist)
  `FAULT_SITE(3, dut.\u_core.u_dcache_data_w1b1.u_macro .i_SRAM_1P_behavioral_bm_bist)
  `FAULT_SITE(4, dut.\u_core.u_dcache_tag.u_macro .i_SRAM_1P_behavioral_bm_bist)
  `FAULT_SITE(5, dut.\u_core.u_icache_data_b0.u_macro .i_SRAM_1P_behavioral_bm_bist)
  `FAULT_SITE(6, dut.\u_core.u_icache_data_b1.u_macro .i_SRAM_1P_behavioral_bm_bist)
  `FAULT_SITE(7, dut.\u_core.u_icache_tag.u_macro .i_SRAM_1P_behavioral_bm_bist)
`else
  `FAULT_SITE(0, dut.u_core.u_dcache_data_w0b0.u_macro.i_SRAM_1P_behavioral_bm_bist)
  `FAULT_SITE(1, dut.u_core.u_dcache_data_w0b1.u_macro.i_SRAM_1P_behavioral_bm_bist)
  `FAULT_SITE(2, dut.u_core.u_dcache_data_w1b0.u_macro.i_SRAM_1P_behavioral_bm_bist)
  `FAULT_SITE(3, dut.u_core.u_dcache_data_w1b1.u_macro.i_SRAM_1P_behavioral_bm_bist)
  `FAULT_SITE(4, dut.u_core.u_dcache_tag.u_macro.i_SRAM_1P_behavioral_bm_bist)
  `FAULT_SITE(5, dut.u_core.u_icache_data_b0.u_macro.i_SRAM_1P_behavioral_bm_bist)
  `FAULT_SITE(6, dut.u_core.u_icache_data_b1.u_macro.i_SRAM_1P_behavioral_bm_bist)
  `FAULT_SITE(7, dut.u_core.u_icache_tag.u_macro.i_SRAM_1P_behavioral_bm_bist)
`endif

  // ==========================================================================
  // Checks
  // ==========================================================================

  localparam [6:0]  REG_ID           = 7'h00;
  localparam [6:0]  REG_CONTROL      = 7'h01;
  localparam [6:0]  REG_STATUS       = 7'h02;
  localparam [6:0]  REG_MBIST_RESULT = 7'h03;
  localparam [31:0] ID_VALUE         = 32'h474D_4C53;

  // Requirement for the whole run, and the interface bound on the BIST port
  localparam integer BUDGET_CYCLES = 50000;
  localparam integer PORT_CYCLES   = 6000;

  integer errors = 0;
  integer cycle  = 0;

  always @(posedge clk)
    cycle = cycle + 1;

  task fail(input string message);
    begin
      errors = errors + 1;
      $display("ERROR %0.1f ns: %0s", $realtime, message);
    end
  endtask

  task read_register(input [6:0] index, output [31:0] value);
    u_spi.read_register(index, value);
  endtask

  task write_register(input [6:0] index, input [31:0] value);
    u_spi.write_register(index, value);
  endtask

  // ==========================================================================
  // Case
  // ==========================================================================

  integer width;
  integer index;

  initial begin
    if ($value$plusargs("macro=%d", fault_macro)) begin
      if (!$value$plusargs("kind=%s", fault_kind))
        fail("a fault case needs +kind");
      void'($value$plusargs("address=%d", fault_address));
      void'($value$plusargs("bit=%d", fault_bit));
      void'($value$plusargs("value=%d", fault_value));
      void'($value$plusargs("aggressor=%d", aggressor));
      void'($value$plusargs("aggressor_bit=%d", aggressor_bit));
    end
    #1;
    if (fault_macro >= MACROS)
      fail("macro out of range");
    else if (fault_macro >= 0) begin
      width = site_width[fault_macro];
      if (fault_kind != KIND_STUCK && fault_kind != KIND_COUPLING && fault_kind != KIND_ADDRESS)
        fail("unknown fault kind");
      if (fault_address < 0 || fault_address > 255 || aggressor < 0 || aggressor > 255)
        fail("fault address out of range");
      if (fault_bit < 0 || fault_bit >= width || aggressor_bit < 0 || aggressor_bit >= width)
        fail("fault bit out of range");
      if (fault_kind != KIND_STUCK && aggressor == fault_address)
        fail("aggressor and victim rows must differ");
      $display("FAULT macro %0d (%0d bits) %0s address %0d bit %0d value %0d aggressor %0d bit %0d",
               fault_macro, width, fault_kind, fault_address, fault_bit, fault_value, aggressor,
               aggressor_bit);
    end else
      $display("FAULT none");
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  localparam integer WATCHDOG_US = 400;

  initial begin
    #(WATCHDOG_US * 1000.0);
    fail("watchdog");
    $display("MBIST FAIL watchdog");
    $finish;
  end

  reg [31:0] value;
  reg [31:0] ignored;
  reg [7:0]  expected;
  integer    start_cycle;
  integer    busy_cycle;
  integer    done_cycle;
  integer    polls;

  initial begin
    expected = 8'h00;
    #20.0;
    rst_n = 1'b1;
    repeat (20) @(posedge clk);

    read_register(REG_ID, value);
    if (value !== ID_VALUE)
      fail("ID does not read 0x474D_4C53");

    // Hold the core, then start
    write_register(REG_CONTROL, 32'h1);
    read_register(REG_STATUS, value);
    if (value[0] !== 1'b1)
      fail("STATUS does not show the core in reset");
    u_spi.frame_prepare({1'b1, REG_CONTROL}, 32'h3);
    @(negedge clk);
    start_cycle = cycle;
    u_spi.frame_complete_now(ignored);

    // Poll. A read takes its value between edges 8 and 16 of its frame.
    busy_cycle = start_cycle;
    done_cycle = -1;
    polls = 0;
    while (done_cycle < 0 && cycle - start_cycle < BUDGET_CYCLES + 1000) begin
      u_spi.frame_prepare({1'b0, REG_MBIST_RESULT}, 32'h0);
      u_spi.frame_complete(value);
      polls = polls + 1;
      if (value[8] === 1'b1 && value[9] === 1'b0)
        done_cycle = cycle;
      else if (value[9] === 1'b1)
        busy_cycle = cycle;
      else
        fail("MBIST_RESULT shows neither busy nor done");
    end

    if (done_cycle < 0)
      fail("MBIST not done within the budget");
    else begin
      if (fault_macro >= 0)
        expected = 8'h01 << fault_macro;
      void'($value$plusargs("mask=%h", expected));
      $display("FIGURE mbist_result %08x", value);
      $display("FIGURE fail_bits %08b expected %08b", value[7:0], expected);
      $display("FIGURE done_cycles %0d (last busy read ended %0d cycles after the start edge, %0d polls)",
               done_cycle - start_cycle, busy_cycle - start_cycle, polls);
      for (index = 0; index < MACROS; index = index + 1)
        $display("FIGURE bist_port_cycles macro %0d %0d", index, site_cycles[index]);
      if (value[7:0] !== expected)
        fail("fail bits differ from the planted fault");
      if (done_cycle - start_cycle > BUDGET_CYCLES)
        fail("MBIST done later than 50,000 cycles after the start");
      for (index = 0; index < MACROS; index = index + 1)
        if (site_cycles[index] == 0 || site_cycles[index] > PORT_CYCLES)
          fail("BIST port enabled for no cycle or for more than 6,000");
    end

    read_register(REG_STATUS, value);
    if (value[2:0] !== 3'b101)
      fail("STATUS does not show the core held and MBIST done");
    if (fault_macro >= 0) begin
      $display("FIGURE fault_activations %0d", activations);
      if (activations == 0)
        fail("the planted fault never changed a cell");
    end

    errors = errors + u_spi.errors;
    if (errors == 0)
      $display("MBIST PASS");
    else
      $display("MBIST FAIL %0d errors", errors);
    $finish;
  end

endmodule
