// ----------------------------------------------------------------------------
// memctl_tb.sv  Memory controller against a bus memory model
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module memctl_tb;

  // ==========================================================================
  // Clock and bus strobes
  // ==========================================================================

  // Phase 0 is the CLK cycle with mem_clk high, as gomera_clkrst makes it
  reg       clk = 1'b0;
  reg       rst_n = 1'b0;
  reg [1:0] phase = 2'd0;

  always #3.75 clk = ~clk;

  always @(posedge clk) begin
    phase <= (phase == 2'd2) ? 2'd0 : phase + 2'd1;
  end

  wire mem_clk     = phase == 2'd0;
  wire bus_launch  = phase == 2'd0;
  wire bus_capture = phase == 2'd2;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  reg         lsu_request_valid = 1'b0;
  wire        lsu_request_ready;
  reg  [1:0]  lsu_request_kind = 2'd0;
  reg  [31:0] lsu_request_addr = 32'd0;
  reg  [31:0] lsu_request_wdata = 32'd0;
  reg  [6:0]  lsu_request_wcheck = 7'd0;
  reg  [3:0]  lsu_request_strb = 4'd0;
  reg         lsu_request_parity = 1'b0;
  wire        lsu_response_valid;
  wire [63:0] lsu_response_data;
  wire [3:0]  lsu_response_error;
  wire        lsu_write_done;
  wire        lsu_write_error;
  reg         fill_valid = 1'b0;
  wire        fill_ready;
  reg  [31:0] fill_addr = 32'd0;
  wire        fill_response_valid;
  wire [63:0] fill_response_data;
  wire [3:0]  fill_response_error;
  wire        mem_ce_n;
  wire        mem_oe_n;
  wire        mem_we_n;
  wire [18:0] mem_addr;
  wire [15:0] mem_data_out;
  wire        mem_data_oe;
  wire [15:0] mem_data_in;
  wire [5:0]  mem_check_out;
  wire [5:0]  mem_check_in;
  wire        corrected;
  wire        uncorrectable;

  gomera_memctl dut (.*);

  // ==========================================================================
  // Results
  // ==========================================================================

  integer checks = 0;
  integer errors = 0;

  task fail(input string what);
    begin
      errors = errors + 1;
      if (errors <= 20) begin
        $display("%0t FAIL %s", $time, what);
      end
    end
  endtask

  task expect_equal(input [63:0] got, input [63:0] want, input string what);
    begin
      checks = checks + 1;
      if (got !== want) begin
        fail($sformatf("%s: got %h, expected %h", what, got, want));
      end
    end
  endtask

  task expect_covered(input integer count, input string what);
    begin
      checks = checks + 1;
      if (count == 0) begin
        fail($sformatf("%s: none", what));
      end
    end
  endtask

  // ==========================================================================
  // Reference codes
  // ==========================================================================

  // (22,16) columns as printed in the interface specification
  function [5:0] bus_check(input [15:0] data);
    reg [5:0] columns [0:15];
    integer index;
    begin
      columns[0]  = 6'h07;
      columns[1]  = 6'h0B;
      columns[2]  = 6'h0D;
      columns[3]  = 6'h0E;
      columns[4]  = 6'h13;
      columns[5]  = 6'h15;
      columns[6]  = 6'h16;
      columns[7]  = 6'h19;
      columns[8]  = 6'h1A;
      columns[9]  = 6'h1C;
      columns[10] = 6'h23;
      columns[11] = 6'h25;
      columns[12] = 6'h26;
      columns[13] = 6'h29;
      columns[14] = 6'h2A;
      columns[15] = 6'h2C;
      bus_check = 6'd0;
      for (index = 0; index < 16; index = index + 1) begin
        if (data[index]) begin
          bus_check = bus_check ^ columns[index];
        end
      end
    end
  endfunction

  // (39,32) check bits of store data, from the column rule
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

  // ==========================================================================
  // Bus memory model
  // ==========================================================================

  // The memory samples at the mem_clk rise, drives read data 8 ns later and
  // holds it until 1 ns after the next rise.
  reg [21:0] memory [0:524287];
  reg        model_drive = 1'b0;
  reg [21:0] model_word = 22'd0;
  string     trace = "";

  assign mem_data_in  = model_drive ? model_word[15:0]  : mem_data_oe ? mem_data_out  : 16'hxxxx;
  assign mem_check_in = model_drive ? model_word[21:16] : mem_data_oe ? mem_check_out : 6'bxxxxxx;

  always @(posedge mem_clk) begin
    if (!mem_ce_n && !mem_oe_n && !mem_we_n) begin
      fail("output and write enable both asserted");
    end
    if (!mem_ce_n && !mem_we_n) begin
      if (!mem_data_oe) begin
        fail("write cycle without data drive");
      end
      memory[mem_addr] <= {mem_check_out, mem_data_out};
      trace = {trace, "W"};
    end else if (!mem_ce_n && !mem_oe_n) begin
      trace = {trace, "R"};
    end else begin
      trace = {trace, "-"};
    end
    if (mem_data_oe && (mem_ce_n || mem_we_n)) begin
      fail("data driven outside a write cycle");
    end
    fork
      drive_read(!mem_ce_n && !mem_oe_n, mem_addr);
    join_none
  end

  task automatic drive_read(input read, input [18:0] addr);
    begin
      #1;
      if (read) begin
        model_drive = 1'b1;
        model_word  = 22'bx;
        #7;
        model_word  = memory[addr];
      end else begin
        model_drive = 1'b0;
      end
    end
  endtask

  function string bus_pattern;
    integer first;
    integer last;
    begin
      first = 0;
      while (first < trace.len() && trace[first] == "-") begin
        first = first + 1;
      end
      last = trace.len() - 1;
      while (last >= first && trace[last] == "-") begin
        last = last - 1;
      end
      if (last < first) begin
        bus_pattern = "";
      end else begin
        bus_pattern = trace.substr(first, last);
      end
    end
  endfunction

  // ==========================================================================
  // Bus protocol checks
  // ==========================================================================

  reg         launch_before = 1'b0;
  reg  [44:0] outputs_before = 45'd0;
  wire [44:0] outputs_now = {mem_ce_n, mem_oe_n, mem_we_n, mem_addr, mem_data_out, mem_check_out, mem_data_oe};

  always @(posedge clk) begin
    launch_before <= bus_launch;
  end

  always @(negedge clk) begin
    if (rst_n && outputs_now !== outputs_before && !launch_before) begin
      fail("bus output changed at an edge that ends no bus_launch cycle");
    end
    if (!rst_n && {mem_ce_n, mem_oe_n, mem_we_n, mem_data_oe} !== 4'b1110) begin
      fail("bus not idle in reset");
    end
    outputs_before <= outputs_now;
  end

  always @(*) begin
    if (rst_n && model_drive && mem_data_oe) begin
      fail("chip and memory drive mem_data together");
    end
  end

  integer corrected_count = 0;
  integer uncorrectable_count = 0;

  always @(posedge clk) begin
    if (corrected) begin
      corrected_count = corrected_count + 1;
    end
    if (uncorrectable) begin
      uncorrectable_count = uncorrectable_count + 1;
    end
  end

  // ==========================================================================
  // Port drivers
  // ==========================================================================

  reg [63:0] answer_data;
  reg [3:0]  answer_error;
  reg        answer_write_error;

  task lsu_send(input [1:0] kind, input [31:0] addr, input [31:0] wdata, input [6:0] wcheck,
                input [3:0] strb, input parity);
    begin
      @(negedge clk);
      lsu_request_kind   = kind;
      lsu_request_addr   = addr;
      lsu_request_wdata  = wdata;
      lsu_request_wcheck = wcheck;
      lsu_request_strb   = strb;
      lsu_request_parity = parity;
      lsu_request_valid  = 1'b1;
      while (!lsu_request_ready) begin
        @(negedge clk);
      end
      @(negedge clk);
      lsu_request_valid = 1'b0;
      lsu_request_wdata = 32'hxxxx_xxxx;
    end
  endtask

  // The last write reaches the memory at the mem_clk rise after its answer
  task lsu_answer;
    begin
      while (!(lsu_response_valid || lsu_write_done)) begin
        @(negedge clk);
      end
      if (lsu_response_valid && lsu_write_done) begin
        fail("read and write answer in one cycle");
      end
      answer_data        = lsu_response_data;
      answer_error       = lsu_response_error;
      answer_write_error = lsu_write_error;
      repeat (lsu_write_done ? 3 : 1) @(negedge clk);
    end
  endtask

  task lsu_access(input [1:0] kind, input [31:0] addr, input [31:0] wdata, input [3:0] strb);
    begin
      lsu_send(kind, addr, wdata, word_check(wdata), strb, ^{addr, strb});
      lsu_answer;
    end
  endtask

  reg [63:0] fill_answer_data;
  reg [3:0]  fill_answer_error;

  task icache_fill(input [31:0] addr);
    begin
      @(negedge clk);
      fill_addr  = addr;
      fill_valid = 1'b1;
      while (!fill_ready) begin
        @(negedge clk);
      end
      @(negedge clk);
      fill_valid = 1'b0;
      while (!fill_response_valid) begin
        @(negedge clk);
      end
      fill_answer_data  = fill_response_data;
      fill_answer_error = fill_response_error;
      @(negedge clk);
    end
  endtask

  task expect_pattern(input string want, input string what);
    begin
      checks = checks + 1;
      if (bus_pattern() != want) begin
        fail($sformatf("%s: bus cycles %s, expected %s", what, bus_pattern(), want));
      end
    end
  endtask

  // ==========================================================================
  // Memory views
  // ==========================================================================

  function [63:0] line_of(input [31:0] addr);
    integer beat;
    begin
      for (beat = 0; beat < 4; beat = beat + 1) begin
        line_of[16*beat +: 16] = memory[{addr[19:3], beat[1:0]}][15:0];
      end
    end
  endfunction

  function [31:0] word_of(input [31:0] addr);
    word_of = {memory[{addr[19:2], 1'b1}][15:0], memory[{addr[19:2], 1'b0}][15:0]};
  endfunction

  function [31:0] byte_mask(input [3:0] strb);
    byte_mask = {{8{strb[3]}}, {8{strb[2]}}, {8{strb[1]}}, {8{strb[0]}}};
  endfunction

  // Mostly the shapes a lane sends, and now and then any other mask
  function [3:0] random_strobes(input integer pick);
    case (pick % 4)
      0:       random_strobes = 4'b1111;
      1:       random_strobes = 4'b0011 << (2 * ($urandom % 2));
      2:       random_strobes = 4'b0001 << ($urandom % 4);
      default: random_strobes = 4'd1 + $urandom % 15;
    endcase
  endfunction

  task expect_stored_check(input [31:0] addr);
    reg [21:0] word;
    begin
      word = memory[addr[19:1]];
      expect_equal(word[21:16], bus_check(word[15:0]), "stored check bits");
    end
  endtask

  task flip_memory(input [18:0] index, input [21:0] bits);
    memory[index] = memory[index] ^ bits;
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  integer    index;
  integer    start_time;
  integer    count;
  reg [31:0] addr;
  reg [31:0] data;
  reg [31:0] old_word;
  reg [3:0]  strb;
  reg [15:0] half;
  reg [21:0] saved;

  integer seed;
  integer uncached_words [0:1];
  integer uncached_halves [0:3];

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      index = $urandom(seed);
    end
    for (index = 0; index < 4; index = index + 1) begin
      uncached_halves[index] = 0;
      if (index < 2) begin
        uncached_words[index] = 0;
      end
    end
    for (index = 0; index < 524288; index = index + 1) begin
      half = $urandom;
      memory[index] = {bus_check(half), half};
    end
    repeat (5) @(posedge clk);
    #1 rst_n = 1'b1;
    repeat (4) @(posedge clk);

    // Line fill and uncached reads
    addr = 32'h0000_1238;
    trace = "";
    lsu_access(2'd0, addr, 32'd0, 4'd0);
    expect_equal(answer_data, line_of(addr), "fill data");
    expect_equal(answer_error, 4'd0, "fill error bits");
    expect_pattern("RRRR", "fill");

    addr = 32'h8004_5670;
    trace = "";
    lsu_access(2'd1, addr, 32'd0, 4'b1111);
    expect_equal(answer_data, {32'd0, word_of(addr)}, "uncached word");
    expect_pattern("RR", "uncached word");
    for (index = 0; index < 6; index = index + 1) begin
      strb = (index < 2) ? (4'b0011 << (2 * index)) : (4'b0001 << (index - 2));
      trace = "";
      lsu_access(2'd1, addr + 4, 32'd0, strb);
      expect_equal(answer_data, {32'd0, word_of(addr + 4) & byte_mask(strb)}, "uncached half-word or byte");
      expect_pattern("R", "uncached half-word or byte");
    end

    // Uncached reads at each word and half-word of one line
    lsu_access(2'd2, 32'h0000_0000, 32'h2222_1111, 4'b1111);
    lsu_access(2'd2, 32'h0000_0004, 32'h4444_3333, 4'b1111);
    lsu_access(2'd0, 32'h0000_0000, 32'd0, 4'd0);
    expect_equal(answer_data, 64'h4444_3333_2222_1111, "line before uncached reads");
    for (index = 0; index < 14; index = index + 1) begin
      addr = 32'h8000_0000 + 4 * (index / 7);
      strb = (index % 7 == 0) ? 4'b1111 :
             (index % 7 < 3)  ? (4'b0011 << (2 * (index % 7 - 1))) :
                                (4'b0001 << (index % 7 - 3));
      trace = "";
      lsu_access(2'd1, addr, 32'd0, strb);
      data = addr[2] ? 32'h4444_3333 : 32'h2222_1111;
      expect_equal(answer_data, {32'd0, data & byte_mask(strb)},
                   $sformatf("uncached read at %h, strobes %b", addr, strb));
      expect_equal(answer_error, 4'd0, $sformatf("uncached read at %h, strobes %b, error bits", addr, strb));
      expect_pattern((strb == 4'b1111) ? "RR" : "R", "uncached read of one line");
    end

    // A double error in the lower half of the upper word
    flip_memory(19'd2, 22'h000006);
    lsu_access(2'd1, 32'h8000_0004, 32'd0, 4'b1111);
    expect_equal(answer_error, 4'b0001, "uncached word with a bad lower half, error bits");
    expect_equal(answer_data[31:16], 16'h4444, "uncached word with a bad lower half, good half");
    lsu_access(2'd1, 32'h8000_0004, 32'd0, 4'b1100);
    expect_equal(answer_error, 4'b0000, "uncached upper half beside a bad half, error bits");
    expect_equal(answer_data, {32'd0, 32'h4444_0000}, "uncached upper half beside a bad half");
    flip_memory(19'd2, 22'h000006);

    // Stores, with the bus cycles of each
    trace = "";
    lsu_access(2'd2, 32'h200, 32'hdead_beef, 4'b1111);
    expect_equal(word_of(32'h200), 32'hdead_beef, "word store");
    expect_pattern("WW", "word store");
    expect_stored_check(32'h200);
    expect_stored_check(32'h202);

    trace = "";
    old_word = word_of(32'h204);
    lsu_access(2'd2, 32'h206, 32'h1234_0000, 4'b1100);
    expect_equal(word_of(32'h204), {16'h1234, old_word[15:0]}, "half-word store");
    expect_pattern("W", "half-word store");

    trace = "";
    old_word = word_of(32'h300);
    lsu_access(2'd2, 32'h301, 32'h0000_5a00, 4'b0010);
    expect_equal(word_of(32'h300), {old_word[31:16], 8'h5a, old_word[7:0]}, "byte store merge");
    expect_equal(answer_write_error, 1'b0, "byte store error");
    expect_pattern("R-W", "byte store");
    expect_stored_check(32'h300);

    // Single-bit errors in data and check bits are corrected and counted
    addr = 32'h0000_4400;
    count = corrected_count;
    flip_memory(addr[19:1] + 2, 22'h000100);
    lsu_access(2'd0, addr, 32'd0, 4'd0);
    flip_memory(addr[19:1] + 2, 22'h000100);
    expect_equal(answer_data, line_of(addr), "fill with a data bit error");
    expect_equal(answer_error, 4'd0, "fill with a data bit error, error bits");
    expect_equal(corrected_count - count, 1, "data bit error counted");

    count = corrected_count;
    flip_memory(addr[19:1] + 1, 22'h200000);
    lsu_access(2'd0, addr, 32'd0, 4'd0);
    flip_memory(addr[19:1] + 1, 22'h200000);
    expect_equal(answer_data, line_of(addr), "fill with a check bit error");
    expect_equal(corrected_count - count, 1, "check bit error counted");

    // A double error is flagged per half-word, on both ports
    count = uncorrectable_count;
    flip_memory(addr[19:1] + 3, 22'h000003);
    lsu_access(2'd0, addr, 32'd0, 4'd0);
    expect_equal(answer_error, 4'b1000, "fill double error bits");
    expect_equal(answer_data[47:0], line_of(addr) & 64'h0000_ffff_ffff_ffff, "good half-words of a bad fill");
    expect_equal(uncorrectable_count - count, 1, "double error counted");
    icache_fill(addr);
    expect_equal(fill_answer_error, 4'b1000, "I-cache fill double error bits");
    lsu_access(2'd1, addr + 4, 32'd0, 4'b1100);
    expect_equal(answer_error, 4'b0010, "uncached read double error bits");

    // A merge read with a double error leaves the half-word unwritten
    saved = memory[addr[19:1] + 3];
    trace = "";
    lsu_access(2'd2, addr + 7, 32'h7700_0000, 4'b1000);
    expect_equal(answer_write_error, 1'b1, "merge double error reported");
    expect_equal(memory[addr[19:1] + 3], saved, "merge double error half-word");
    expect_pattern("R", "merge double error");
    flip_memory(addr[19:1] + 3, 22'h000003);

    // Store data and address protection
    lsu_send(2'd2, 32'h504, 32'h1111_2222, word_check(32'h1111_2222) ^ 7'h10, 4'b1111, ^{32'h504, 4'b1111});
    lsu_answer;
    expect_equal(word_of(32'h504), 32'h1111_2222, "store with a check bit error");
    expect_equal(answer_write_error, 1'b0, "store with a check bit error, error");

    lsu_send(2'd2, 32'h508, 32'h0bad_cafe ^ 32'h40, word_check(32'h0bad_cafe), 4'b1111, ^{32'h508, 4'b1111});
    lsu_answer;
    expect_equal(word_of(32'h508), 32'h0bad_cafe, "store with a data bit error");
    expect_equal(answer_write_error, 1'b0, "store with a data bit error, error");

    old_word = word_of(32'h50c);
    trace = "";
    lsu_send(2'd2, 32'h50c, 32'h0bad_cafe ^ 32'h140, word_check(32'h0bad_cafe), 4'b1111, ^{32'h50c, 4'b1111});
    lsu_answer;
    expect_equal(word_of(32'h50c), old_word, "store with a double error not written");
    expect_equal(answer_write_error, 1'b1, "store with a double error reported");
    expect_pattern("", "store with a double error");

    old_word = word_of(32'h510);
    lsu_send(2'd2, 32'h510, 32'h5555_aaaa, word_check(32'h5555_aaaa), 4'b1111, ~^{32'h510, 4'b1111});
    lsu_answer;
    expect_equal(word_of(32'h510), old_word, "store with a parity error not written");
    expect_equal(answer_write_error, 1'b1, "store with a parity error reported");

    // Both ports at once
    fork
      begin
        icache_fill(32'h0000_8000);
        expect_equal(fill_answer_data, line_of(32'h8000), "I-cache fill beside an LSU fill");
      end
      begin
        lsu_access(2'd0, 32'h0000_9000, 32'd0, 4'd0);
        expect_equal(answer_data, line_of(32'h9000), "LSU fill beside an I-cache fill");
      end
    join
    fork
      begin
        icache_fill(32'h0000_8008);
        expect_equal(fill_answer_data, line_of(32'h8008), "I-cache fill beside a byte store");
      end
      lsu_access(2'd2, 32'h0000_9001, 32'h0000_ab00, 4'b0010);
    join
    expect_equal(word_of(32'h9000) & 32'h0000_ff00, 32'h0000_ab00, "byte store beside an I-cache fill");

    // A write queued behind the other port's fill waits one idle bus cycle
    trace = "";
    fork
      icache_fill(32'h0000_8010);
      begin
        repeat (4) @(negedge clk);
        lsu_access(2'd2, 32'h0000_9010, 32'h2468_ace0, 4'b1111);
      end
    join
    repeat (6) @(negedge clk);
    expect_pattern("RRRR-WW", "write after the other port's fill");
    expect_equal(fill_answer_data, line_of(32'h8010), "fill before a queued write");
    expect_equal(word_of(32'h9010), 32'h2468_ace0, "write behind a fill");

    // Requests back to back: no idle bus cycle between writes, one after a read
    trace = "";
    index = 0;
    @(negedge clk);
    while (index < 8) begin
      lsu_request_kind   = (index == 2) ? 2'd0 : 2'd2;
      lsu_request_addr   = 32'h0000_b000 + 4 * index;
      lsu_request_strb   = 4'b1111;
      lsu_request_wdata  = 32'h0f0f_0000 + index;
      lsu_request_wcheck = word_check(32'h0f0f_0000 + index);
      lsu_request_parity = ^{lsu_request_addr, 4'b1111};
      lsu_request_valid  = 1'b1;
      @(posedge clk);
      if (lsu_request_ready) begin
        index = index + 1;
      end
      @(negedge clk);
    end
    lsu_request_valid = 1'b0;
    while (!lsu_write_done) begin
      @(negedge clk);
    end
    repeat (9) @(negedge clk);
    expect_pattern("WWWWRRRR--WWWWWWWWWW", "back-to-back requests");
    for (index = 0; index < 8; index = index + 1) begin
      if (index != 2) begin
        expect_equal(word_of(32'h0000_b000 + 4 * index), 32'h0f0f_0000 + index, "back-to-back store");
      end
    end

    // Random LSU traffic against the memory model
    for (index = 0; index < 600; index = index + 1) begin
      addr = $urandom & 32'h0000_fffc;
      case ($urandom % 4)
        0: begin
          lsu_access(2'd0, addr, 32'd0, 4'd0);
          expect_equal(answer_data, line_of(addr), "random fill");
        end
        1: begin
          addr = addr | 32'h8000_0000;
          strb = random_strobes($urandom);
          lsu_access(2'd1, addr, 32'd0, strb);
          expect_equal(answer_data, {32'd0, word_of(addr) & byte_mask(strb)}, "random uncached read");
          expect_equal(answer_error, 4'd0, "random uncached read, error bits");
          if (|strb[3:2] && |strb[1:0]) begin
            uncached_words[addr[2]] = uncached_words[addr[2]] + 1;
          end else begin
            uncached_halves[{addr[2], |strb[3:2]}] = uncached_halves[{addr[2], |strb[3:2]}] + 1;
          end
        end
        default: begin
          strb = random_strobes($urandom);
          data = $urandom;
          old_word = word_of(addr);
          lsu_access(2'd2, addr, data, strb);
          expect_equal(word_of(addr), (old_word & ~byte_mask(strb)) | (data & byte_mask(strb)), "random store");
          expect_stored_check(addr);
          expect_stored_check(addr + 2);
        end
      endcase
    end

    // Random uncached reads must have reached both words and all four halves
    for (index = 0; index < 2; index = index + 1) begin
      expect_covered(uncached_words[index], $sformatf("random uncached word reads at word %0d", index));
    end
    for (index = 0; index < 4; index = index + 1) begin
      expect_covered(uncached_halves[index], $sformatf("random uncached narrow reads at half-word %0d", index));
    end

    // Core reset during a word store, then a read in the first cycle after
    lsu_send(2'd2, 32'h700, 32'h7777_8888, word_check(32'h7777_8888), 4'b1111, ^{32'h700, 4'b1111});
    wait (!mem_we_n);
    #2 rst_n = 1'b0;
    repeat (7) @(negedge clk);
    rst_n = 1'b1;
    lsu_access(2'd1, 32'h8000_0700, 32'd0, 4'b1111);
    expect_equal(answer_data, {32'd0, word_of(32'h700)}, "read after a core reset");
    expect_stored_check(32'h700);
    expect_stored_check(32'h702);

    repeat (10) @(negedge clk);
    $display("memctl: %0d passed, %0d failed", checks - errors, errors);
    $finish;
  end

  initial begin
    #20ms;
    fail("time-out");
    $display("memctl: %0d passed, %0d failed", checks - errors, errors);
    $finish;
  end

endmodule
