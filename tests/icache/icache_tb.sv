// ----------------------------------------------------------------------------
// icache_tb.sv  Instruction cache with the kit's SRAM models
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module icache_tb;

  // ==========================================================================
  // Clock and reset
  // ==========================================================================

  reg     clk = 1'b0;
  reg     rst_n = 1'b0;
  integer cycle = 0;

  always #3.75 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Device under test and memories
  // ==========================================================================

  reg         scan_en = 1'b0;
  reg         request_valid = 1'b0;
  reg  [31:0] request_addr = 32'd0;
  wire        hold;
  wire        return_valid;
  wire [31:0] return_instr;
  wire        return_error;
  wire [1:0]  data_enable;
  wire [1:0]  data_write;
  wire [15:0] data_addr;
  wire [77:0] data_wdata;
  wire [77:0] data_rdata;
  wire        tag_enable;
  wire        tag_write;
  wire [7:0]  tag_addr;
  wire [27:0] tag_wdata;
  wire [27:0] tag_rdata;
  wire        fill_valid;
  reg         fill_ready = 1'b1;
  wire [31:0] fill_addr;
  reg         fill_response_valid = 1'b0;
  reg  [63:0] fill_response_data = 64'd0;
  reg  [3:0]  fill_response_error = 4'd0;
  reg         invalidate = 1'b0;
  wire        invalidate_done;
  reg         check_mask_arm = 1'b0;
  reg  [1:0]  check_mask_target = 2'd0;
  reg  [6:0]  check_mask = 7'd0;
  wire        check_mask_used;
  reg  [15:0] scrub_interval = 16'd0;
  wire        corrected;
  wire        uncorrectable;

  gomera_icache dut (.*);

  wire [47:0] bank0_rdata;
  wire [47:0] bank1_rdata;
  wire [31:0] tag_macro_rdata;

  gomera_sram_256x48 u_icache_data_b0 (
    .clk         (clk),
    .enable      (data_enable[0]),
    .write       (data_write[0]),
    .addr        (data_addr[7:0]),
    .wdata       ({9'd0, data_wdata[38:0]}),
    .rdata       (bank0_rdata),
    .bist_enable (1'b0),
    .bist_men    (1'b0),
    .bist_wen    (1'b0),
    .bist_ren    (1'b0),
    .bist_addr   (8'd0),
    .bist_wdata  (48'd0)
  );

  gomera_sram_256x48 u_icache_data_b1 (
    .clk         (clk),
    .enable      (data_enable[1]),
    .write       (data_write[1]),
    .addr        (data_addr[15:8]),
    .wdata       ({9'd0, data_wdata[77:39]}),
    .rdata       (bank1_rdata),
    .bist_enable (1'b0),
    .bist_men    (1'b0),
    .bist_wen    (1'b0),
    .bist_ren    (1'b0),
    .bist_addr   (8'd0),
    .bist_wdata  (48'd0)
  );

  gomera_sram_256x32 u_icache_tag (
    .clk         (clk),
    .enable      (tag_enable),
    .write       (tag_write),
    .addr        (tag_addr),
    .wdata       ({4'd0, tag_wdata}),
    .rdata       (tag_macro_rdata),
    .bist_enable (1'b0),
    .bist_men    (1'b0),
    .bist_wen    (1'b0),
    .bist_ren    (1'b0),
    .bist_addr   (8'd0),
    .bist_wdata  (32'd0)
  );

  assign data_rdata = {bank1_rdata[38:0], bank0_rdata[38:0]};
  assign tag_rdata  = tag_macro_rdata[27:0];

  // ==========================================================================
  // Results
  // ==========================================================================

  integer checks = 0;
  integer errors = 0;

  task fail(input string what);
    begin
      errors = errors + 1;
      if (errors <= 20) begin
        $display("cycle %0d FAIL %s", cycle, what);
      end
    end
  endtask

  task expect_equal(input [63:0] got, input [63:0] want, input string what);
    begin
      checks = checks + 1;
      if (got !== want) begin
        fail($sformatf("%s: got %0h, expected %0h", what, got, want));
      end
    end
  endtask

  // ==========================================================================
  // Program memory and fill port
  // ==========================================================================

  // A store followed by FENCE.I is modelled by a new version of all code
  reg [7:0] version = 8'd0;

  function [31:0] instruction(input [29:0] word);
    instruction = {word[15:0] ^ {version, 8'h5a}, word[29:14] ^ 16'h1357} * 32'h9e37_79b1 + word;
  endfunction

  integer    fills = 0;
  integer    fill_latency = 15;
  reg        fill_busy = 1'b0;
  reg [31:0] bad_line = 32'hffff_ffff;
  reg [3:0]  bad_halves = 4'd0;

  always @(*) begin
    fill_ready = ~fill_busy;
  end

  always @(posedge clk) begin
    if (fill_valid && fill_ready) begin
      fill_busy = 1'b1;
      fills = fills + 1;
      if (fill_addr[2:0] !== 3'd0) begin
        fail("fill address not aligned to the line");
      end
      fork
        answer_fill(fill_addr);
      join_none
    end
  end

  task automatic answer_fill(input [31:0] addr);
    begin
      repeat (fill_latency) @(posedge clk);
      #0.1;
      fill_response_valid = 1'b1;
      fill_response_data  = {instruction(addr[31:2] + 30'd1), instruction(addr[31:2])};
      fill_response_error = (addr == bad_line) ? bad_halves : 4'd0;
      @(posedge clk);
      #0.1;
      fill_response_valid = 1'b0;
      fill_response_data  = 64'hx;
      fill_busy = 1'b0;
    end
  endtask

  // ==========================================================================
  // Lane model
  // ==========================================================================

  // A fetch is accepted at the end of a cycle with hold low and sits in the
  // voted register, stage A, in the next cycle.
  integer    waiting_word [$];
  integer    waiting_cycle [$];
  reg [31:0] next_fetch = 32'd0;
  reg        running = 1'b0;
  integer    budget = -1;
  integer    fetch_percent = 100;
  integer    jump_percent = 0;
  integer    region_words = 256;
  integer    accepted = 0;

  always @(posedge clk) begin
    if (running && budget != 0 && !hold && ($urandom % 100) < fetch_percent) begin
      if (budget > 0) begin
        budget = budget - 1;
      end
      request_valid <= 1'b1;
      request_addr  <= next_fetch;
      waiting_word.push_back(next_fetch[31:2]);
      waiting_cycle.push_back(cycle + 1);
      accepted = accepted + 1;
      if (($urandom % 100) < jump_percent) begin
        next_fetch = ($urandom % region_words) * 4;
      end else begin
        next_fetch = (next_fetch + 4) % (region_words * 4);
      end
    end else begin
      request_valid <= 1'b0;
      request_addr  <= 32'hx;
    end
  end

  // Returns come in order, and a hit returns three cycles after stage A
  reg [31:0] bad_word = 32'hffff_ffff;
  reg        check_latency = 1'b0;
  integer    late = 0;
  integer    word;
  integer    stage_a_cycle;

  always @(posedge clk) begin
    if (rst_n && return_valid) begin
      if (waiting_word.size() == 0) begin
        fail("return without a waiting fetch");
      end else begin
        word = waiting_word.pop_front();
        stage_a_cycle = waiting_cycle.pop_front();
        checks = checks + 1;
        if ({word[29:0], 2'b00} == bad_word) begin
          if (!return_error) begin
            fail("bad word returned without an error");
          end
        end else if (return_error) begin
          fail($sformatf("unexpected error on word %h", word));
        end else if (return_instr !== instruction(word)) begin
          fail($sformatf("word %h: got %h, expected %h", word, return_instr, instruction(word)));
        end
        if (check_latency && cycle - stage_a_cycle != 3) begin
          late = late + 1;
        end
      end
    end
  end

  // ==========================================================================
  // Invariants and event counts
  // ==========================================================================

  integer corrected_count = 0;
  integer uncorrectable_count = 0;
  integer mask_used_count = 0;
  integer done_count = 0;
  integer scrub_hold_count = 0;
  integer scrub_steps = 0;

  always @(posedge clk) begin
    if (corrected) begin
      corrected_count = corrected_count + 1;
    end
    if (uncorrectable) begin
      uncorrectable_count = uncorrectable_count + 1;
    end
    if (check_mask_used) begin
      mask_used_count = mask_used_count + 1;
    end
    if (invalidate_done) begin
      done_count = done_count + 1;
    end
    if (hold && dut.mode == dut.MODE_NORMAL) begin
      scrub_hold_count = scrub_hold_count + 1;
    end
    if (dut.scrub_read) begin
      scrub_steps = scrub_steps + 1;
    end
    if (rst_n && dut.queue_count > 4) begin
      fail("replay queue overflow");
    end
    if (rst_n && request_valid && dut.write_now && dut.mode == dut.MODE_NORMAL) begin
      fail("lane request met an SRAM write");
    end
  end

  // ==========================================================================
  // Sequences
  // ==========================================================================

  task run_cycles(input integer count);
    repeat (count) @(posedge clk);
  endtask

  task drain;
    begin
      running = 1'b0;
      while (waiting_word.size() != 0 || hold) begin
        @(posedge clk);
      end
      run_cycles(4);
    end
  endtask

  task fetch(input [31:0] addr, input integer count);
    begin
      next_fetch   = addr;
      region_words = 1 << 18;
      budget       = count;
      running      = 1'b1;
      while (budget != 0) begin
        @(posedge clk);
      end
      drain;
      budget = -1;
    end
  endtask

  task arm_mask(input [1:0] target, input [6:0] mask);
    begin
      @(negedge clk);
      check_mask_arm    = 1'b1;
      check_mask_target = target;
      check_mask        = mask;
      @(negedge clk);
      check_mask_arm    = 1'b0;
    end
  endtask

  // The new code is visible to every return after the pulse cycle
  task pulse_invalidate;
    begin
      @(negedge clk);
      invalidate = 1'b1;
      @(posedge clk);
      #0.1 version = version + 8'd1;
      @(negedge clk);
      invalidate = 1'b0;
    end
  endtask

  // (39,32) check bits from the column rule
  function [6:0] word_check(input [31:0] data);
    integer value;
    integer count;
    begin
      word_check = 7'd0;
      count = 0;
      for (value = 0; value < 128; value = value + 1) begin
        if ($countones(value[6:0]) == 3) begin
          if (count < 32 && data[count]) begin
            word_check = word_check ^ value[6:0];
          end
          count = count + 1;
        end
      end
    end
  endfunction

  function [38:0] stored_word(input [7:0] set);
    stored_word = u_icache_data_b0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[set][38:0];
  endfunction

  // ==========================================================================
  // Tests
  // ==========================================================================

  integer index;
  integer start;
  integer fills_before;
  integer corrected_before;
  integer uncorrectable_before;
  integer count;

  integer seed;

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      index = $urandom(seed);
    end
    for (index = 0; index < 256; index = index + 1) begin
      u_icache_data_b0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[index] = {$urandom, $urandom};
      u_icache_data_b1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[index] = {$urandom, $urandom};
      u_icache_tag.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[index] = $urandom;
    end
    run_cycles(3);
    #1 rst_n = 1'b1;

    // Tag initialization
    start = cycle;
    while (hold) begin
      @(posedge clk);
    end
    expect_equal(cycle - start, 256, "hold cycles after reset");
    expect_equal(corrected_count + uncorrectable_count, 0, "events during tag initialization");

    // Cold pass, then a warm pass of hits at one per cycle
    fills_before = fills;
    next_fetch = 32'd0;
    region_words = 256;
    running = 1'b1;
    while (accepted < 256) begin
      @(posedge clk);
    end
    drain;
    expect_equal(fills - fills_before, 128, "one fill per cold line");

    fills_before = fills;
    start = cycle;
    accepted = 0;
    check_latency = 1'b1;
    next_fetch = 32'd0;
    running = 1'b1;
    while (accepted < 512) begin
      @(posedge clk);
    end
    expect_equal(cycle - start, 512, "cycles for 512 warm fetches");
    drain;
    check_latency = 1'b0;
    expect_equal(fills - fills_before, 0, "fills in the warm pass");
    expect_equal(late, 0, "warm fetches not returned in 5 cycles");

    // Random stream over 8 KiB with gaps, jumps and varying fill latency
    region_words = 2048;
    jump_percent = 20;
    fetch_percent = 70;
    next_fetch = 32'd0;
    accepted = 0;
    running = 1'b1;
    while (accepted < 4000) begin
      @(posedge clk);
      if (cycle % 97 == 0) begin
        fill_latency = 12 + $urandom % 30;
      end
    end
    drain;
    fetch_percent = 100;
    jump_percent = 0;

    // A bad fill beat faults only its own word and leaves the line out
    bad_line = 32'h0000_3000;
    bad_halves = 4'b0100;
    bad_word = 32'h0000_3004;
    fills_before = fills;
    fetch(32'h0000_3000, 2);
    expect_equal(fills - fills_before, 1, "fills for a line with a bad beat");
    fetch(32'h0000_3000, 1);
    expect_equal(fills - fills_before, 2, "line with a bad beat not installed");
    bad_line = 32'hffff_ffff;
    bad_word = 32'hffff_ffff;

    // Data check-bit mask, one bit
    arm_mask(2'd2, 7'h08);
    fills_before = fills;
    corrected_before = corrected_count;
    fetch(32'h0000_4000, 1);
    expect_equal(mask_used_count, 1, "data mask used by the fill");
    expect_equal(corrected_count - corrected_before, 0, "correction on the missing fetch");
    fetch(32'h0000_4000, 2);
    expect_equal(corrected_count - corrected_before, 1, "masked word corrected on its hit");
    expect_equal(fills - fills_before, 1, "corrected word hits");

    // Data check-bit mask, two bits
    arm_mask(2'd2, 7'h03);
    fetch(32'h0000_4100, 1);
    fills_before = fills;
    uncorrectable_before = uncorrectable_count;
    fetch(32'h0000_4100, 1);
    expect_equal(uncorrectable_count - uncorrectable_before, 1, "uncorrectable word counted");
    expect_equal(fills - fills_before, 1, "uncorrectable word refilled");
    fetch(32'h0000_4100, 1);
    expect_equal(fills - fills_before, 1, "refilled word hits");
    expect_equal(uncorrectable_count - uncorrectable_before, 1, "refilled word clean");

    // Tag check-bit mask, one bit and two bits
    arm_mask(2'd3, 7'h04);
    fetch(32'h0000_4200, 1);
    fills_before = fills;
    corrected_before = corrected_count;
    fetch(32'h0000_4200, 1);
    expect_equal(fills - fills_before, 0, "corrected tag hits");
    expect_equal(corrected_count - corrected_before, 1, "corrected tag counted");
    arm_mask(2'd3, 7'h11);
    fetch(32'h0000_4300, 1);
    fills_before = fills;
    fetch(32'h0000_4300, 1);
    expect_equal(fills - fills_before, 1, "uncorrectable tag refilled");

    // An arm for another target cancels the waiting one
    arm_mask(2'd2, 7'h01);
    arm_mask(2'd0, 7'h01);
    count = mask_used_count;
    fetch(32'h0000_4400, 1);
    expect_equal(mask_used_count - count, 0, "mask replaced by an arm for the D-cache");

    // Scrubber rewrites a corrected word while the lane fetches every cycle
    arm_mask(2'd2, 7'h40);
    fetch(32'h0000_4500, 1);
    corrected_before = corrected_count;
    scrub_interval = 16'd3;
    next_fetch = 32'd0;
    region_words = 256;
    running = 1'b1;
    start = cycle;
    count = scrub_hold_count;
    index = scrub_steps;
    while (scrub_steps - index < 257 && cycle - start < 20000) begin
      @(posedge clk);
    end
    $display("scrub under a full fetch stream: %0d steps, %0d hold cycles in %0d cycles",
             scrub_steps - index, scrub_hold_count - count, cycle - start);
    drain;
    scrub_interval = 16'd0;
    expect_equal(corrected_count - corrected_before >= 1, 1, "scrubber found the masked word");
    expect_equal(stored_word(8'ha0) >> 32, word_check(stored_word(8'ha0)), "check bits of the scrubbed word");
    corrected_before = corrected_count;
    fetch(32'h0000_4500, 1);
    expect_equal(corrected_count - corrected_before, 0, "scrubbed word clean");

    // Scrubber invalidates a line with a double error
    arm_mask(2'd2, 7'h60);
    fetch(32'h0000_4600, 1);
    uncorrectable_before = uncorrectable_count;
    scrub_interval = 16'd1;
    fetch_percent = 50;
    next_fetch = 32'd0;
    region_words = 256;
    running = 1'b1;
    index = scrub_steps;
    start = cycle;
    while (scrub_steps - index < 257 && cycle - start < 20000) begin
      @(posedge clk);
    end
    drain;
    scrub_interval = 16'd0;
    fetch_percent = 100;
    expect_equal(uncorrectable_count - uncorrectable_before >= 1, 1, "scrubber found the double error");
    fills_before = fills;
    uncorrectable_before = uncorrectable_count;
    fetch(32'h0000_4600, 1);
    expect_equal(fills - fills_before, 1, "line invalidated by the scrubber refilled");
    expect_equal(uncorrectable_count - uncorrectable_before, 0, "line invalidated by the scrubber not seen again");

    // Invalidation in a stream of hits, in mid-traffic and during a fill
    next_fetch = 32'd0;
    region_words = 64;
    running = 1'b1;
    run_cycles(200);
    count = done_count;
    pulse_invalidate;
    run_cycles(400);
    expect_equal(done_count - count, 1, "invalidate done in a stream of hits");
    drain;

    next_fetch = 32'd0;
    region_words = 512;
    fetch_percent = 90;
    jump_percent = 10;
    running = 1'b1;
    run_cycles(300);
    count = done_count;
    pulse_invalidate;
    run_cycles(600);
    expect_equal(done_count - count, 1, "invalidate done");
    drain;

    fill_latency = 40;
    next_fetch = 32'h0000_6000;
    region_words = 4096;
    jump_percent = 0;
    running = 1'b1;
    wait (fill_busy);
    run_cycles(5);
    count = done_count;
    pulse_invalidate;
    run_cycles(700);
    expect_equal(done_count - count, 1, "invalidate done during a fill");
    drain;
    fill_latency = 15;

    // Double-bit upset in a cached word
    fetch(32'h0000_0800, 2);
    u_icache_data_b0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[0] =
      u_icache_data_b0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[0] ^ 48'h0000_0001_0010;
    fills_before = fills;
    uncorrectable_before = uncorrectable_count;
    fetch(32'h0000_0800, 2);
    expect_equal(fills - fills_before, 1, "upset word refilled");
    expect_equal(uncorrectable_count - uncorrectable_before, 1, "upset word counted");

    // Soak with random fill latency, scrub interval, masks and invalidations
    region_words = 1024;
    jump_percent = 15;
    fetch_percent = 80;
    next_fetch = 32'd0;
    running = 1'b1;
    count = 0;
    start = done_count;
    for (index = 0; index < 40000; index = index + 1) begin
      @(negedge clk);
      if ($urandom % 200 == 0) begin
        fill_latency = 12 + $urandom % 30;
      end
      if ($urandom % 500 == 0) begin
        scrub_interval = $urandom % 24;
      end
      if ($urandom % 300 == 0) begin
        fetch_percent = 40 + $urandom % 61;
      end
      if ($urandom % 700 == 0) begin
        arm_mask($urandom % 4, 7'h01 << ($urandom % 7));
      end
      if ($urandom % 1500 == 0) begin
        pulse_invalidate;
        count = count + 1;
      end
    end
    drain;
    scrub_interval = 16'd0;
    expect_equal(done_count - start, count, "one done per invalidation");

    // Core reset during a fill, then fetches from the first cycle allowed
    next_fetch = 32'h0000_7000;
    region_words = 4096;
    fetch_percent = 100;
    jump_percent = 0;
    running = 1'b1;
    wait (fill_busy);
    run_cycles(3);
    running = 1'b0;
    #1 rst_n = 1'b0;
    run_cycles(2);
    waiting_word.delete();
    waiting_cycle.delete();
    wait (!fill_busy);
    run_cycles(2);
    #1 rst_n = 1'b1;
    @(posedge clk);
    #0.1;
    expect_equal(hold, 1'b1, "hold in the first cycle after reset");
    fetch(32'h0000_7000, 50);

    $display("icache: %0d passed, %0d failed", checks - errors, errors);
    $finish;
  end

  initial begin
    #10ms;
    fail("time-out");
    $display("icache: %0d passed, %0d failed", checks - errors, errors);
    $finish;
  end

endmodule
