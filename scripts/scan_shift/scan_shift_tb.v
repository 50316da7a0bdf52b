// ----------------------------------------------------------------------------
// scan_shift_tb.v  Scan chain flush of a placed netlist
// ----------------------------------------------------------------------------

`timescale 1ns/10ps

module scan_shift_tb;

`ifdef CHIP
  localparam CHAINS = 4;
`else
  localparam CHAINS = 1;
`endif

  localparam PERIOD  = 40.0;
  localparam MAXIMUM = 8192;

  // With timing, the tester strobes the outputs at the 40% output bound of
  // the shift constraints and drives the inputs half a period after the
  // rising edge.
  localparam STROBE  = 0.4 * PERIOD;

  reg               clk = 1'b0;
  reg  [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
  wire [CHAINS-1:0] scan_out;

  always #(PERIOD / 2) clk = ~clk;

  // ==========================================================================
  // Design
  // ==========================================================================

`ifdef CHIP
  wire [15:0] mem_data;
  wire [5:0]  mem_check;
  wire [18:0] mem_addr;

  assign mem_data[3:0] = scan_in;
  assign scan_out      = mem_data[7:4];

  // The SPI bit counter and shift register are cleared by spi_cs_n high in
  // every mode, so spi_cs_n is held low to let them shift.

  gomera dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .spi_sck    (1'b0),
    .spi_cs_n   (1'b0),
    .spi_mosi   (1'b0),
    .spi_miso   (),
    .error_flag (),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .mem_clk    (),
    .mem_ce_n   (),
    .mem_oe_n   (),
    .mem_we_n   (),
    .mem_addr   (mem_addr),
    .mem_data   (mem_data),
    .mem_check  (mem_check)
  );
`else
  gomera_lane dut (
    .clk      (clk),
    .rst_n    (1'b1),
    .scan_en  (1'b1),
    .scan_in  (scan_in[0]),
    .scan_out (scan_out[0])
  );
`endif

  // The timed netlists carry plain names, u_core.u_lane0 as u_core_2eu_lane0
`ifdef TIMED
  initial begin
`ifdef CHIP
    $sdf_annotate(`GOMERA_SDF, dut);
    $sdf_annotate(`LANE_SDF, dut.u_core_2eu_lane0);
    $sdf_annotate(`LANE_SDF, dut.u_core_2eu_lane1);
    $sdf_annotate(`LANE_SDF, dut.u_core_2eu_lane2);
`else
    $sdf_annotate(`LANE_SDF, dut);
`endif
  end
`endif

  // Output delay after each rising clk edge, to show that the SDF holds
  realtime last_rise  = 0.0;
  realtime delay_min  = 1.0e9;
  realtime delay_max  = 0.0;

  always @(posedge clk)
    last_rise = $realtime;

  always @(scan_out)
    if (last_rise > 0.0) begin
      if ($realtime - last_rise < delay_min)
        delay_min = $realtime - last_rise;
      if ($realtime - last_rise > delay_max)
        delay_max = $realtime - last_rise;
    end

  // ==========================================================================
  // Expected lengths
  // ==========================================================================

  integer expected [0:CHAINS-1];
  integer measured [0:CHAINS-1];
  integer limit;
  integer shifts;
  integer compare = 0;
  integer chain;
  integer value;

  initial begin
    limit = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $display("SCAN FAIL: no +length%0d given", chain);
        $finish;
      end
      expected[chain] = value;
      if (expected[chain] > limit)
        limit = expected[chain];
    end
    limit = limit + 64;

    // +compare=N shortens the pattern to N bits past the longest chain
    void'($value$plusargs("compare=%d", compare));
    shifts = compare > 0 ? limit + compare : 2 * limit;
    if (limit > MAXIMUM) begin
      $display("SCAN FAIL: chains longer than %0d flops", MAXIMUM);
      $finish;
    end
  end

  // ==========================================================================
  // Shift
  // ==========================================================================

  // At zero delay, inputs change and outputs are sampled on the falling edge,
  // half a period away from every flop's capture.
  reg     [CHAINS-1:0] pattern [0:2 * MAXIMUM];
  integer              seed = 1;
  integer              cycle;
  integer              errors = 0;
  integer              found;
  reg     [CHAINS-1:0] sample;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    #1;

    // Flush zeros through the longest chain
    for (cycle = 0; cycle < limit; cycle = cycle + 1) begin
      @(negedge clk);
      scan_in = {CHAINS{1'b0}};
    end
    @(negedge clk);
    if (scan_out !== {CHAINS{1'b0}}) begin
      $display("SCAN FAIL: outputs %b after %0d zeros", scan_out, limit);
      $finish;
    end

    // A one marks the head of the pattern, random bits follow it
    pattern[0] = {CHAINS{1'b1}};
    for (cycle = 1; cycle < shifts; cycle = cycle + 1)
      pattern[cycle] = $random(seed);
    for (chain = 0; chain < CHAINS; chain = chain + 1)
      measured[chain] = -1;

    for (cycle = 0; cycle < shifts; cycle = cycle + 1) begin
      scan_in = pattern[cycle];
`ifdef TIMED
      @(posedge clk);
      #(STROBE);
      sample = scan_out;
      @(negedge clk);
`else
      @(negedge clk);
      sample = scan_out;
`endif
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (sample[chain] !== 1'b0 && sample[chain] !== 1'b1) begin
          if (errors < 10)
            $display("SCAN FAIL: chain %0d output %b at shift %0d", chain, sample[chain], cycle + 1);
          errors = errors + 1;
        end else if (measured[chain] < 0) begin
          if (sample[chain] === 1'b1)
            measured[chain] = cycle + 1;
        end else if (sample[chain] !== pattern[cycle + 1 - measured[chain]][chain]) begin
          if (errors < 10)
            $display("SCAN FAIL: chain %0d bit %0d of the pattern came out as %b",
                     chain, cycle + 1 - measured[chain], sample[chain]);
          errors = errors + 1;
        end
      end
    end

    // Lengths
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (measured[chain] < 0) begin
        $display("SCAN FAIL: chain %0d marker not seen within %0d shifts", chain, shifts);
        errors = errors + 1;
      end else begin
        $display("SCAN chain %0d length %0d expected %0d, %0d pattern bits compared",
                 chain, measured[chain], expected[chain], shifts - measured[chain]);
        if (measured[chain] != expected[chain])
          errors = errors + 1;
      end
    end

    $display("SCAN output delay after clk %0.3f to %0.3f ns", delay_min, delay_max);
`ifdef TIMED
    if (delay_min <= 0.0 || delay_max > STROBE) begin
      $display("SCAN FAIL: output delay outside 0 to %0.1f ns", STROBE);
      errors = errors + 1;
    end
`endif

    if (errors == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL: %0d errors", errors);
    $finish;
  end

endmodule
