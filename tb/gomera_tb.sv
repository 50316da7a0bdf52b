// ----------------------------------------------------------------------------
// gomera_tb.sv  Chip-level self-checking testbench
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module gomera_tb;

  // ==========================================================================
  // Pins
  // ==========================================================================

  real period_ns = 7.5;

  logic clk      = 1'b0;
  logic rst_n    = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en  = 1'b0;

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

  gomera dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .spi_sck    (spi_sck),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .error_flag (error_flag),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .mem_clk    (mem_clk),
    .mem_ce_n   (mem_ce_n),
    .mem_oe_n   (mem_oe_n),
    .mem_we_n   (mem_we_n),
    .mem_addr   (mem_addr),
    .mem_data   (mem_data),
    .mem_check  (mem_check)
  );

  gomera_tb_memory u_memory (
    .clk       (clk),
    .rst_n     (rst_n),
    .mem_clk   (mem_clk),
    .mem_ce_n  (mem_ce_n),
    .mem_oe_n  (mem_oe_n),
    .mem_we_n  (mem_we_n),
    .mem_addr  (mem_addr),
    .mem_data  (mem_data),
    .mem_check (mem_check)
  );

  gomera_tb_spi_host u_spi (
    .spi_sck  (spi_sck),
    .spi_cs_n (spi_cs_n),
    .spi_mosi (spi_mosi),
    .spi_miso (spi_miso)
  );

  // ==========================================================================
  // Constants
  // ==========================================================================

  // Marker port, as half-word addresses on the bus
  localparam int MARKER_END     = 20'hFFF00 >> 1;
  localparam int MARKER_COMMAND = 20'hFFF02 >> 1;
  localparam int MARKER_START   = 20'hFFF04 >> 1;
  localparam int MARKER_STOP    = 20'hFFF06 >> 1;
  localparam int MARKER_REPORT  = 20'hFFF08 >> 1;
  localparam int MARKER_RECORD  = 20'hFFF0C >> 1;
  localparam logic [15:0] END_PASS = 16'h600D;

  // Command kinds, as tests/build_programs writes them
  localparam int KIND_CORRUPT    = 1;
  localparam int KIND_INJECT     = 2;
  localparam int KIND_SCRUB      = 3;
  localparam int KIND_SPI_WRITE  = 4;
  localparam int KIND_BUS_WRITES = 5;
  localparam int KIND_BUS_READS  = 6;
  localparam int KIND_FLAG       = 7;
  localparam int KIND_COMPARE    = 8;

  // SPI register indices
  localparam logic [6:0] REG_ID               = 7'h00;
  localparam logic [6:0] REG_CONTROL          = 7'h01;
  localparam logic [6:0] REG_STATUS           = 7'h02;
  localparam logic [6:0] REG_MBIST_RESULT     = 7'h03;
  localparam logic [6:0] REG_ERROR_STATUS     = 7'h04;
  localparam logic [6:0] REG_IRQ_ENABLE       = 7'h05;
  localparam logic [6:0] REG_CORRECTED        = 7'h06;
  localparam logic [6:0] REG_UNCORRECTABLE    = 7'h07;
  localparam logic [6:0] REG_RESYNC_COUNT     = 7'h08;
  localparam logic [6:0] REG_LOAD_ERROR_ADDR  = 7'h09;
  localparam logic [6:0] REG_STORE_ERROR_ADDR = 7'h0A;
  localparam logic [6:0] REG_FAULT_INJECT     = 7'h0B;
  localparam logic [6:0] REG_CHECK_MASK       = 7'h0C;
  localparam logic [6:0] REG_SCRUB_INTERVAL   = 7'h0D;
  localparam logic [6:0] REG_SCRATCH          = 7'h0E;

  localparam logic [31:0] ID_VALUE = 32'h474D_4C53;

  // Program requests through SCRATCH (tests/cases/idle.s)
  localparam logic [31:0] REQUEST_STORE_X15 = 32'h5A5A_0001;
  localparam logic [31:0] REQUEST_FINISH    = 32'h5A5A_0002;

  // Resync bound of the specification, plus one bus period of marker
  // quantization
  localparam int RESYNC_LIMIT = 40 + 3;
  localparam int WINDOW_TOLERANCE = 2;
  localparam int WINDOW_OUTSIDE = 3;
  localparam real THROUGHPUT_GOAL = 995.0;

  // Window codes of tests/cases/workload.s
  localparam int WINDOW_TABLE   = 'h1000 + 464;
  localparam int WINDOW_ALIASED = 'h2000 + 464;
  localparam int WINDOW_MISS    = 'h0020;

  // ==========================================================================
  // Clock, failures and watchdog
  // ==========================================================================

  string test_name = "workload";
  int    seed = 1;
  int    errors = 0;
  real   watchdog_us = 2000.0;
  bit    flag_must_stay_low = 1'b0;
  bit    bus_must_stay_quiet = 1'b0;
  bit    clock_stopped = 1'b0;

  // A stopped clock finishes its high phase and then stays low
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      if (clk || !clock_stopped)
        clk = ~clk;
    end
  end

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0.1f ns: %s", $realtime, message);
  endtask

  task automatic expect_value(input string what, input logic [31:0] seen, input logic [31:0] wanted);
    if (seen !== wanted)
      fail($sformatf("%s: read %08x, expected %08x", what, seen, wanted));
  endtask

  function automatic longint unsigned cycle();
    return u_memory.cycle;
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  initial begin
    #1.0;
    #(watchdog_us * 1000.0 - 1.0);
    $display("ERROR %0.1f ns: watchdog, the run did not end in %0.0f us", $realtime, watchdog_us);
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // error_flag must stay low in every run that injects nothing
  always @(posedge clk)
    if (flag_must_stay_low && rst_n && error_flag === 1'b1) begin
      fail("error_flag is high in a run that injects no error");
      flag_must_stay_low = 1'b0;
    end

  // No bus cycle while the core is held
  always @(u_memory.read_seen or u_memory.write_seen)
    if (bus_must_stay_quiet)
      fail($sformatf("bus cycle at 0x%05x while the core is held", u_memory.last_index));

  // ==========================================================================
  // Program files
  // ==========================================================================

  localparam int SIGNATURE_WORDS = 4096;
  localparam int COMMAND_SLOTS   = 256;

  logic [31:0] signature_file [1 + 3 * SIGNATURE_WORDS];
  logic [31:0] command_file [1 + 5 * COMMAND_SLOTS];
  string       program_name;
  int          signature_words;
  int          command_count;

  task automatic load_program(input string name);
    string path;
    program_name = name;
    path = {"tests/cases/", name};
    u_memory.load({path, ".hex"});
    for (int index = 0; index <= 3 * SIGNATURE_WORDS; index++)
      signature_file[index] = '0;
    for (int index = 0; index <= 5 * COMMAND_SLOTS; index++)
      command_file[index] = '0;
    $readmemh({path, ".sig"}, signature_file);
    $readmemh({path, ".cmd"}, command_file);
    signature_words = int'(signature_file[0]);
    command_count = int'(command_file[0]);
    if (signature_words == 0 || signature_words > SIGNATURE_WORDS)
      fail($sformatf("%s.sig holds %0d words", path, signature_words));
    if (command_count > COMMAND_SLOTS)
      fail($sformatf("%s.cmd holds %0d commands", path, command_count));
  endtask

  function automatic logic [31:0] command_field(input int number, input int field);
    return command_file[1 + 5 * number + field];
  endfunction

  task automatic check_signature();
    int misses;
    misses = 0;
    for (int word = 0; word < signature_words; word++) begin
      logic [31:0] address;
      logic [31:0] wanted;
      logic [31:0] mask;
      logic [31:0] seen;
      address = signature_file[1 + 3 * word];
      wanted  = signature_file[2 + 3 * word];
      mask    = signature_file[3 + 3 * word];
      seen    = u_memory.peek_word(address);
      if (((seen ^ wanted) & mask) != 0) begin
        misses++;
        if (misses <= 16)
          fail($sformatf("%s signature at %08x: %08x, expected %08x (mask %08x)",
                         program_name, address, seen, wanted, mask));
      end
      if (!u_memory.word_check_ok(address))
        fail($sformatf("%s signature at %08x has wrong check bits in memory", program_name, address));
    end
    if (misses > 16)
      fail($sformatf("%s: %0d signature words wrong in all", program_name, misses));
    $display("%s: %0d signature words compared, %0d wrong", program_name, signature_words, misses);
  endtask

  // ==========================================================================
  // Marker port
  // ==========================================================================

  bit              end_seen;
  logic [15:0]     end_code;
  longint unsigned end_cycle;
  int              open_code;
  longint unsigned open_cycle;
  logic [15:0]     report_low;
  logic [15:0]     record_low;
  longint unsigned window_count [int];
  longint unsigned window_start [int];
  longint unsigned window_report [int];
  longint unsigned window_record [int];
  longint unsigned trigger_cycle [int];
  event            trigger_seen;
  int              last_window;

  task automatic clear_markers();
    end_seen = 0;
    end_code = 'x;
    open_code = -1;
    last_window = -1;
    window_count.delete();
    window_start.delete();
    window_report.delete();
    window_record.delete();
    trigger_cycle.delete();
  endtask

  task automatic run_commands(input int code);
    for (int number = 0; number < command_count; number++) begin
      if (int'(command_field(number, 0)) != code)
        continue;
      case (int'(command_field(number, 1)))
        KIND_CORRUPT:
          u_memory.corrupt(int'(command_field(number, 2) >> 1) & 20'h7FFFF,
                           command_field(number, 3), command_field(number, 4));
        KIND_FLAG:
          if (error_flag !== command_field(number, 2)[0])
            fail($sformatf("error_flag is %b at command %0h, expected %0d", error_flag, code,
                           command_field(number, 2)));
        KIND_BUS_WRITES, KIND_BUS_READS: begin
          int first;
          first = int'(command_field(number, 2) >> 1) & 20'h7FFFC;
          for (int index = first; index < first + 4; index++)
            u_memory.clear_counts(index);
        end
        default: ;
      endcase
    end
  endtask

  always @(u_memory.write_seen) begin
    int index;
    logic [15:0] data;
    longint unsigned at;
    index = u_memory.last_index;
    data  = u_memory.last_data;
    at    = u_memory.last_cycle;
    case (index)
      MARKER_END: begin
        end_seen = 1;
        end_code = data;
        end_cycle = at;
      end
      MARKER_COMMAND: begin
        trigger_cycle[int'(data)] = at;
        run_commands(int'(data));
        -> trigger_seen;
      end
      MARKER_START: begin
        open_code = int'(data);
        open_cycle = at;
        window_start[open_code] = at;
        trigger_cycle[int'(data)] = at;
        run_commands(int'(data));
        -> trigger_seen;
      end
      MARKER_STOP: begin
        if (open_code != int'(data))
          fail($sformatf("stop marker %0d without its start", data));
        else begin
          window_count[open_code] = at - open_cycle;
          last_window = open_code;
          $display("window %0h: %0d CLK cycles", open_code, at - open_cycle);
        end
        open_code = -1;
      end
      MARKER_REPORT:     report_low = data;
      MARKER_REPORT + 1: if (last_window >= 0) window_report[last_window] = {data, report_low};
      MARKER_RECORD:     record_low = data;
      MARKER_RECORD + 1: if (last_window >= 0) window_record[last_window] = {data, record_low};
      default: ;
    endcase
  end

  // Every reported window must match the CPU's mcycle difference, which
  // counts the three instructions outside the window as well. A window whose
  // length is not a whole number of bus cycles reads up to 2 cycles off.
  task automatic check_windows();
    foreach (window_report[code]) begin
      longint signed difference;
      difference = longint'(window_count[code]) - (longint'(window_report[code]) - WINDOW_OUTSIDE);
      if (difference > WINDOW_TOLERANCE || difference < -WINDOW_TOLERANCE)
        fail($sformatf("window %0h: bench counts %0d CLK cycles, mcycle gives %0d",
                       code, window_count[code], window_report[code] - WINDOW_OUTSIDE));
    end
  endtask

  // Throughput windows (codes 0x1000 to 0x2FFF) hold code[11:0] loads. The
  // bench count must equal the mcycle count exactly there, since the window
  // is a whole number of bus cycles.
  task automatic check_throughput(input int code, input string name, output real figure);
    int loads;
    figure = 0.0;
    if (!window_count.exists(code) || !window_report.exists(code)) begin
      fail($sformatf("throughput window %0h missing", code));
      return;
    end
    loads = code & 12'hFFF;
    if (loads < 400)
      fail($sformatf("window %0h holds %0d loads, at least 400 needed", code, loads));
    figure = 1000.0 * loads / real'(window_count[code]);
    $display("%s: %0d loads in %0d CLK cycles (mcycle %0d), %0.1f loads per kcycle",
             name, loads, window_count[code], window_report[code] - WINDOW_OUTSIDE, figure);
    if (window_count[code] != window_report[code] - WINDOW_OUTSIDE)
      fail($sformatf("%s: bench count %0d and mcycle count %0d differ", name,
                     window_count[code], window_report[code] - WINDOW_OUTSIDE));
    if (figure < THROUGHPUT_GOAL)
      fail($sformatf("%s: %0.1f loads per kcycle, below %0.0f", name, figure, THROUGHPUT_GOAL));
  endtask

  // ==========================================================================
  // Lane fault injection at a timed edge
  // ==========================================================================

  longint unsigned inject_cycle [int];

  // For each inject command in order, the host sends the first 47 bits of the
  // FAULT_INJECT write, waits for the trigger marker and places edge 48 a
  // quarter period after the given CLK edge.
  task automatic inject_process();
    for (int number = 0; number < command_count; number++) begin
      int code;
      logic [31:0] ignored;
      if (int'(command_field(number, 1)) != KIND_INJECT)
        continue;
      code = int'(command_field(number, 0));
      u_spi.frame_prepare({1'b1, REG_FAULT_INJECT}, command_field(number, 2));
      if (trigger_cycle.exists(code))
        fail($sformatf("injection %0d was not ready at its trigger", code));
      while (!trigger_cycle.exists(code) && !end_seen)
        @(trigger_seen or posedge clk);
      if (end_seen) begin
        fail($sformatf("program ended before injection %0d", code));
        u_spi.frame_complete_now(ignored);
        return;
      end
      wait_cycles(int'(command_field(number, 3)));
      #(period_ns / 4.0);
      inject_cycle[code] = cycle();
      u_spi.frame_complete_now(ignored);
    end
  endtask

  task automatic spi_write_process();
    for (int number = 0; number < command_count; number++) begin
      int code;
      if (int'(command_field(number, 1)) != KIND_SPI_WRITE)
        continue;
      code = int'(command_field(number, 0));
      while (!trigger_cycle.exists(code) && !end_seen)
        @(trigger_seen or posedge clk);
      if (!end_seen)
        u_spi.write_register(command_field(number, 2), command_field(number, 3));
    end
  endtask

  // Windows with a lane fault, from the host or from the CPU, against their
  // baselines
  task automatic check_injections();
    for (int number = 0; number < command_count; number++) begin
      int code;
      int kind;
      int baseline;
      kind = int'(command_field(number, 1));
      if (kind != KIND_INJECT && kind != KIND_COMPARE)
        continue;
      code = int'(command_field(number, 0));
      baseline = int'(command_field(number, kind == KIND_INJECT ? 4 : 2));
      if (!window_count.exists(code) || !window_count.exists(baseline)) begin
        fail($sformatf("injection %0d: window %0d or its baseline %0d missing", code, code, baseline));
        continue;
      end
      begin
        longint signed bus_delta;
        longint signed cpu_delta;
        longint unsigned cpu_count;
        longint unsigned cpu_base;
        bus_delta = longint'(window_count[code]) - longint'(window_count[baseline]);
        cpu_count = window_record.exists(code) ? window_record[code] : window_report[code];
        cpu_base = window_record.exists(baseline) ? window_record[baseline] : window_report[baseline];
        cpu_delta = longint'(cpu_count) - longint'(cpu_base);
        $display("injection %0h%s: window %0d against %0d, delta %0d bus and %0d mcycle", code,
                 inject_cycle.exists(code) ? $sformatf(" at +%0d cycles", inject_cycle[code] - trigger_cycle[code]) : "",
                 window_count[code], window_count[baseline], bus_delta, cpu_delta);
        if (bus_delta > RESYNC_LIMIT || cpu_delta > RESYNC_LIMIT)
          fail($sformatf("injection %0h: lockstep came back after %0d bus and %0d mcycle cycles",
                         code, bus_delta, cpu_delta));
      end
    end
  endtask

  task automatic check_bus_counts();
    for (int number = 0; number < command_count; number++) begin
      int kind;
      int first;
      int unsigned seen;
      kind = int'(command_field(number, 1));
      if (kind != KIND_BUS_WRITES && kind != KIND_BUS_READS)
        continue;
      first = int'(command_field(number, 2) >> 1) & 20'h7FFFC;
      seen = 0;
      for (int index = first; index < first + 4; index++)
        seen += kind == KIND_BUS_WRITES ? u_memory.writes_of(index) : u_memory.reads_of(index);
      if (seen != command_field(number, 3))
        fail($sformatf("line %05x: %0d bus %s, expected %0d", first << 1, seen,
                       kind == KIND_BUS_WRITES ? "writes" : "reads", command_field(number, 3)));
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic chip_reset(input real length_ns);
    rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
  endtask

  // Chip reset of the minimum length, started at a CLK falling edge
  task automatic start_program(input string name);
    load_program(name);
    clear_markers();
    @(negedge clk);
    chip_reset(40.0);
  endtask

  task automatic wait_end(input longint unsigned limit);
    longint unsigned stop;
    stop = cycle() + limit;
    while (!end_seen && cycle() < stop)
      @(posedge clk);
  endtask

  task automatic finish_program(input longint unsigned limit);
    wait_end(limit);
    if (!end_seen)
      fail($sformatf("%s: no end marker within %0d cycles", program_name, limit));
    else if (end_code !== END_PASS)
      fail($sformatf("%s: ended with code %04x", program_name, end_code));
    else
      $display("%s: end marker at cycle %0d", program_name, end_cycle);
    if (end_seen && error_flag !== 1'b0)
      fail($sformatf("%s: error_flag is %b at the end", program_name, error_flag));
    check_signature();
    check_windows();
    check_injections();
    check_bus_counts();
  endtask

  // A whole program, with its timed injections and host writes
  task automatic run_program(input string name, input longint unsigned limit);
    start_program(name);
    fork
      inject_process();
      spi_write_process();
    join_none
    finish_program(limit);
    wait (!u_spi.busy);
  endtask

  // ==========================================================================
  // SPI access
  // ==========================================================================

  task automatic spi_expect(input logic [6:0] index, input logic [31:0] wanted, input string what);
    logic [31:0] value;
    u_spi.read_register(index, value);
    expect_value($sformatf("%s (register 0x%02x)", what, index), value, wanted);
  endtask

  task automatic spi_read(input logic [6:0] index, output logic [31:0] value);
    u_spi.read_register(index, value);
  endtask

  task automatic spi_write(input logic [6:0] index, input logic [31:0] value);
    u_spi.write_register(index, value);
  endtask

  task automatic lane_fault(input int lane, input int target, input int bit_index);
    spi_write(REG_FAULT_INJECT, (bit_index << 7) | (target << 2) | lane);
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================

  task automatic test_workload();
    real figure;
    real aliased;
    realtime start;
    flag_must_stay_low = 1'b1;
    start = $realtime;
    run_program("workload", 40000);
    check_throughput(WINDOW_TABLE, "workload", figure);
    check_throughput(WINDOW_ALIASED, "aliased arrays", aliased);
    if (window_count.exists(WINDOW_MISS))
      $display("miss window: %0d CLK cycles", window_count[WINDOW_MISS]);
    else
      fail("the window with a miss is missing");
    if (figure > 0.0)
      $display("FIGURE hit_loads_per_kcycle %0.1f", figure);
    if (aliased > 0.0)
      $display("FIGURE aliased_loads_per_kcycle %0.1f", aliased);
    $display("FIGURE workload_start_ns %0.1f", start);
    $display("FIGURE workload_stop_ns %0.1f", $realtime);
  endtask

  // ==========================================================================
  // Runs with a program alone
  // ==========================================================================

  task automatic test_program(input string name, input bit quiet_flag, input longint unsigned limit);
    flag_must_stay_low = quiet_flag;
    run_program(name, limit);
  endtask

  // ==========================================================================
  // Run: SPI register port
  // ==========================================================================

  task automatic spi_reset_values();
    spi_expect(REG_ID,               ID_VALUE,   "ID");
    spi_expect(REG_CONTROL,          32'h0,      "CONTROL after reset");
    spi_expect(REG_STATUS,           32'h0,      "STATUS with the core running");
    spi_expect(REG_MBIST_RESULT,     32'h0,      "MBIST_RESULT after reset");
    spi_expect(REG_ERROR_STATUS,     32'h0,      "ERROR_STATUS after reset");
    spi_expect(REG_IRQ_ENABLE,       32'h0,      "IRQ_ENABLE after reset");
    spi_expect(REG_CORRECTED,        32'h0,      "CORRECTED after reset");
    spi_expect(REG_UNCORRECTABLE,    32'h0,      "UNCORRECTABLE after reset");
    spi_expect(REG_RESYNC_COUNT,     32'h0,      "RESYNC_COUNT after reset");
    spi_expect(REG_LOAD_ERROR_ADDR,  32'h0,      "LOAD_ERROR_ADDR after reset");
    spi_expect(REG_STORE_ERROR_ADDR, 32'h0,      "STORE_ERROR_ADDR after reset");
    spi_expect(REG_FAULT_INJECT,     32'h0,      "FAULT_INJECT after reset");
    spi_expect(REG_CHECK_MASK,       32'h0,      "CHECK_MASK after reset");
    spi_expect(REG_SCRUB_INTERVAL,   32'h100,    "SCRUB_INTERVAL after reset");
    spi_expect(REG_SCRATCH,          32'h0,      "SCRATCH after reset");
    spi_expect(7'h0F,                32'h0,      "unused index");
    spi_expect(7'h7F,                32'h0,      "unused index");
  endtask

  task automatic spi_access_rules();
    logic [31:0] value;

    // Read-only registers ignore writes
    spi_write(REG_ID, 32'hFFFF_FFFF);
    spi_expect(REG_ID, ID_VALUE, "ID after a write");
    spi_write(REG_STATUS, 32'hFFFF_FFFF);
    spi_expect(REG_STATUS, 32'h0, "STATUS after a write");
    spi_write(REG_MBIST_RESULT, 32'hFFFF_FFFF);
    spi_expect(REG_MBIST_RESULT, 32'h0, "MBIST_RESULT after a write");
    spi_write(REG_LOAD_ERROR_ADDR, 32'hFFFF_FFFF);
    spi_expect(REG_LOAD_ERROR_ADDR, 32'h0, "LOAD_ERROR_ADDR after a write");
    spi_write(REG_STORE_ERROR_ADDR, 32'hFFFF_FFFF);
    spi_expect(REG_STORE_ERROR_ADDR, 32'h0, "STORE_ERROR_ADDR after a write");
    spi_write(7'h0F, 32'hFFFF_FFFF);
    spi_expect(7'h0F, 32'h0, "unused index after a write");

    // Read-write fields
    spi_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    spi_expect(REG_IRQ_ENABLE, 32'h0000_070F, "IRQ_ENABLE, all ones written");
    spi_write(REG_IRQ_ENABLE, 32'h0);
    spi_expect(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE cleared");
    spi_write(REG_SCRUB_INTERVAL, 32'hFFFF_FFFF);
    spi_expect(REG_SCRUB_INTERVAL, 32'h0000_FFFF, "SCRUB_INTERVAL, all ones written");
    spi_write(REG_SCRUB_INTERVAL, 32'h100);
    spi_write(REG_SCRATCH, 32'hFFFF_FFFF);
    spi_expect(REG_SCRATCH, 32'hFFFF_FFFF, "SCRATCH, all ones");
    spi_write(REG_SCRATCH, 32'hA5C3_5A3C);
    spi_expect(REG_SCRATCH, 32'hA5C3_5A3C, "SCRATCH, pattern");

    // Lane 3 selects no lane, so nothing is flipped
    spi_write(REG_FAULT_INJECT, 32'hFFFF_FFFF);
    spi_expect(REG_FAULT_INJECT, 32'h0000_0FFF, "FAULT_INJECT, all ones written");
    spi_expect(REG_RESYNC_COUNT, 32'h0, "RESYNC_COUNT after an injection to lane 3");

    // A zero mask armed on the I-cache tag changes no check bit
    spi_write(REG_CHECK_MASK, 32'h7FFF_FC00 | 32'h300);
    spi_expect(REG_CHECK_MASK, 32'h8000_0300, "CHECK_MASK armed");

    // Counters clear on any write
    spi_write(REG_CORRECTED, 32'h1234_5678);
    spi_expect(REG_CORRECTED, 32'h0, "CORRECTED after a write");
    spi_write(REG_UNCORRECTABLE, 32'h1234_5678);
    spi_expect(REG_UNCORRECTABLE, 32'h0, "UNCORRECTABLE after a write");

    // A lane fault, its status bit and the counter
    lane_fault(1, 0, 2);
    wait_cycles(100);
    spi_expect(REG_RESYNC_COUNT, 32'h1, "RESYNC_COUNT after one lane fault");
    spi_expect(REG_ERROR_STATUS, 32'h0000_0200, "ERROR_STATUS after a lane 1 fault");
    if (error_flag !== 1'b0)
      fail("error_flag raised by a corrected lane fault");
    spi_write(REG_ERROR_STATUS, 32'h0000_0100);
    spi_expect(REG_ERROR_STATUS, 32'h0000_0200, "ERROR_STATUS after clearing another bit");
    spi_write(REG_ERROR_STATUS, 32'h0000_0200);
    spi_expect(REG_ERROR_STATUS, 32'h0, "ERROR_STATUS after write-one-to-clear");
    spi_write(REG_RESYNC_COUNT, 32'h0);
    spi_expect(REG_RESYNC_COUNT, 32'h0, "RESYNC_COUNT after a write");

    // A frame that ends before edge 48 has no effect
    u_spi.frame_abort({1'b1, REG_SCRATCH}, 32'h0BAD_0BAD, 47);
    spi_expect(REG_SCRATCH, 32'hA5C3_5A3C, "SCRATCH after a write frame cut at edge 47");
    u_spi.frame_abort({1'b1, REG_SCRATCH}, 32'h0BAD_0BAD, 8);
    spi_expect(REG_SCRATCH, 32'hA5C3_5A3C, "SCRATCH after a write frame cut at edge 8");
    u_spi.frame_abort({1'b0, REG_RESYNC_COUNT}, 32'h0, 20);
    spi_expect(REG_SCRATCH, 32'hA5C3_5A3C, "SCRATCH after a read frame cut at edge 20");
    value = 0;
  endtask

  // Back-to-back frames with CS rising soon after edge 48: every frame must
  // make exactly one access. Each frame writes FAULT_INJECT (one resync) and
  // then SCRATCH (a new value).
  task automatic spi_frame_ends();
    real delays [5] = '{0.5, 1.0, 2.0, 3.0, 5.0};
    int frames;
    frames = 0;
    spi_write(REG_RESYNC_COUNT, 32'h0);
    foreach (delays[number]) begin
      u_spi.cs_delay_ns = delays[number] * period_ns;
      lane_fault(number % 3, 0, 3);
      spi_write(REG_SCRATCH, 32'hC500_0000 | number);
      frames++;
      u_spi.cs_delay_ns = 60.0;
      wait_cycles(60);
      spi_expect(REG_SCRATCH, 32'hC500_0000 | number,
                 $sformatf("SCRATCH, CS %0.1f CLK after edge 48", delays[number]));
    end
    spi_expect(REG_RESYNC_COUNT, frames, "RESYNC_COUNT after one lane fault per frame");
    spi_expect(REG_ERROR_STATUS, 32'h0000_0700, "ERROR_STATUS after faults in all lanes");
    spi_write(REG_ERROR_STATUS, 32'hFFFF_FFFF);
    spi_expect(REG_ERROR_STATUS, 32'h0, "ERROR_STATUS cleared");
  endtask

  // The run must be done 6,000 cycles after the start takes effect, which
  // is at most 8 cycles after edge 48 of the start frame. A read takes its
  // value at edge 8 at the earliest, 750 ns after CS falls.
  task automatic spi_mbist();
    logic [31:0] value;
    logic [31:0] ignored;
    realtime start_edge;
    realtime deadline;

    // MBIST_START with the core running is ignored
    spi_write(REG_CONTROL, 32'h2);
    spi_expect(REG_CONTROL, 32'h0, "CONTROL after MBIST_START without hold");
    spi_expect(REG_MBIST_RESULT, 32'h0, "MBIST_RESULT after MBIST_START without hold");
    spi_expect(REG_STATUS, 32'h0, "STATUS after MBIST_START without hold");

    // Hold, start, and a second start while busy
    spi_write(REG_CONTROL, 32'h1);
    wait_cycles(8);
    bus_must_stay_quiet = 1'b1;
    spi_expect(REG_CONTROL, 32'h1, "CONTROL with the core held");
    spi_expect(REG_STATUS, 32'h1, "STATUS with the core held");
    u_spi.frame_prepare({1'b1, REG_CONTROL}, 32'h3);
    @(negedge clk);
    start_edge = $realtime;
    u_spi.frame_complete_now(ignored);
    spi_read(REG_MBIST_RESULT, value);
    expect_value("MBIST_RESULT busy bit while running", value & 32'h300, 32'h200);
    spi_read(REG_STATUS, value);
    expect_value("STATUS busy bit while running", value & 32'h7, 32'h3);
    spi_write(REG_CONTROL, 32'h3);
    deadline = start_edge + (8 + 6000) * period_ns - 750.0;
    if ($realtime > deadline)
      fail("MBIST check could not be placed before its deadline");
    else
      #(deadline - $realtime);
    spi_read(REG_MBIST_RESULT, value);
    expect_value("MBIST_RESULT 6,000 cycles after the start", value & 32'h3FF, 32'h100);
    spi_expect(REG_STATUS, 32'h5, "STATUS after MBIST, core held");

    // Release: tag initialization, then a fetch from address 0
    begin
      longint unsigned release_cycle;
      longint unsigned first_read;
      logic [31:0] ignored;
      u_spi.frame_prepare({1'b1, REG_CONTROL}, 32'h0);
      @(negedge clk);
      bus_must_stay_quiet = 1'b0;
      release_cycle = cycle();
      u_spi.frame_complete_now(ignored);
      first_read = 0;
      fork
        begin
          @(u_memory.read_seen);
          first_read = u_memory.last_cycle;
          if (u_memory.last_index != 0)
            fail($sformatf("first bus read after the hold is at 0x%05x", u_memory.last_index));
        end
      join_none
      wait_cycles(600);
      if (first_read == 0)
        fail("no fetch within 600 cycles of the hold release");
      else begin
        $display("spi: first fetch %0d cycles after the release edge", first_read - release_cycle);
        if (first_read - release_cycle < 256 || first_read - release_cycle > 320)
          fail($sformatf("first fetch %0d cycles after the release, expected 256 to 320",
                         first_read - release_cycle));
      end
    end
    spi_expect(REG_MBIST_RESULT, 32'h100, "MBIST_RESULT kept over the release");
  endtask

  // Two lanes flipped on x15 in different bits disagree in one vote
  task automatic spi_lockstep_lost();
    logic [31:0] value;
    lane_fault(0, 15, 0);
    lane_fault(1, 15, 1);
    spi_write(REG_SCRATCH, REQUEST_STORE_X15);
    wait_cycles(200);
    if (error_flag !== 1'b1)
      fail("error_flag low after two lanes disagreed");
    spi_read(REG_STATUS, value);
    expect_value("STATUS lockstep lost and error_flag bits", value & 32'h18, 32'h18);
    spi_read(REG_ERROR_STATUS, value);
    expect_value("ERROR_STATUS lockstep lost bit", value & 32'h8, 32'h8);
    spi_write(REG_ERROR_STATUS, 32'hFFFF_FFFF);
    spi_expect(REG_ERROR_STATUS, 32'h8, "ERROR_STATUS lockstep lost after write-one-to-clear");

    // A hold cycle restarts the core
    spi_write(REG_SCRATCH, 32'h0);
    spi_write(REG_CONTROL, 32'h1);
    spi_write(REG_CONTROL, 32'h0);
    wait_cycles(400);
    spi_read(REG_STATUS, value);
    expect_value("STATUS core in reset after the hold cycle", value & 32'h1, 32'h0);
  endtask

  task automatic test_spi();
    start_program("idle");

    // First access right after the chip reset ends
    spi_expect(REG_ID, ID_VALUE, "ID in the first frame after the chip reset");
    wait_cycles(400);
    spi_reset_values();
    spi_access_rules();
    spi_frame_ends();
    spi_mbist();
    spi_lockstep_lost();

    // Chip reset clears the lost lockstep
    @(negedge clk);
    chip_reset(40.0);
    if (error_flag !== 1'b0)
      fail("error_flag high after the chip reset");
    wait_cycles(400);
    spi_expect(REG_ERROR_STATUS, 32'h0, "ERROR_STATUS after the chip reset");
    spi_write(REG_SCRATCH, REQUEST_FINISH);
    finish_program(20000);
  endtask

  // ==========================================================================
  // Run: resets
  // ==========================================================================

  // Chip reset at a random point of the traffic program, then a full run
  task automatic reset_mid_traffic(input int after_cycles);
    clear_markers();
    @(negedge clk);
    chip_reset(40.0);
    wait_cycles(after_cycles);
    if (end_seen)
      fail("traffic ended before its reset point");
    #(period_ns * 0.3);
    chip_reset(40.0);
    clear_markers();
    finish_program(60000);
  endtask

  // A FAULT_INJECT write whose crossing is cut by a reset offset cycles after
  // edge 48. After a chip reset nothing may remain of it, and the next frame
  // must make exactly one access.
  task automatic reset_during_transfer(input int offset, input bit chip);
    logic [31:0] ignored;
    spi_write(REG_RESYNC_COUNT, 32'h0);
    u_spi.frame_prepare({1'b1, REG_FAULT_INJECT}, 32'h0000_0101);
    @(negedge clk);
    if (chip) begin
      fork
        u_spi.frame_complete_hold(offset * period_ns + 41.0, ignored);
        begin
          #(offset * period_ns);
          chip_reset(40.0);
        end
      join
      wait_cycles(400);
      spi_expect(REG_RESYNC_COUNT, 32'h0,
                 $sformatf("RESYNC_COUNT, chip reset %0d cycles after edge 48", offset));
      spi_expect(REG_FAULT_INJECT, 32'h0,
                 $sformatf("FAULT_INJECT, chip reset %0d cycles after edge 48", offset));
    end
    else begin
      u_spi.cs_delay_ns = offset * period_ns + 0.5;
      u_spi.frame_complete_now(ignored);
      u_spi.cs_delay_ns = 60.0;
      wait_cycles(60);
      spi_expect(REG_RESYNC_COUNT, 32'h1,
                 $sformatf("RESYNC_COUNT, CS high %0d cycles after edge 48", offset));
    end
    lane_fault(2, 0, 2);
    wait_cycles(60);
    spi_expect(REG_RESYNC_COUNT, chip ? 32'h1 : 32'h2, "RESYNC_COUNT after the next frame");
  endtask

  // Frames sent after rst_n rises but before clk starts meet the CLK domain
  // in its chip reset, so reads return zero and no frame acts once clk runs.
  // The string holds one letter per frame, w to write and r to read SCRATCH.
  task automatic frames_before_clock(input string frames, input int number);
    longint unsigned stopped_cycle;
    longint unsigned start_cycle;
    logic [31:0]     value;

    // Clock stopped low, then the shortest chip reset
    @(negedge clk);
    clock_stopped = 1'b1;
    stopped_cycle = cycle();
    chip_reset(40.0);
    #200.0;

    foreach (frames[index]) begin
      if (frames[index] == "w")
        spi_write(REG_SCRATCH, 32'h0000_5555 + index);
      else begin
        spi_read(REG_SCRATCH, value);
        expect_value($sformatf("SCRATCH read in frame %0d of %s with clk stopped", index + 1, frames),
                     value, 32'h0);
      end
    end
    if (cycle() != stopped_cycle)
      fail($sformatf("clk ran %0d cycles while it was stopped", cycle() - stopped_cycle));

    // Clock start and boot
    start_cycle = cycle();
    clock_stopped = 1'b0;
    while (u_memory.last_cycle <= start_cycle && cycle() < start_cycle + 600)
      @(posedge clk);
    if (u_memory.last_cycle <= start_cycle)
      fail($sformatf("no fetch within 600 cycles of the clock start after frames %s", frames));
    else
      $display("resets: frames %s with clk stopped, first fetch %0d cycles after the clock start",
               frames, u_memory.last_cycle - start_cycle);

    spi_expect(REG_SCRATCH, 32'h0,
               $sformatf("SCRATCH after frames %s sent with clk stopped", frames));
    spi_write(REG_SCRATCH, 32'h3C3C_0000 | number);
    spi_expect(REG_SCRATCH, 32'h3C3C_0000 | number,
               $sformatf("SCRATCH written after frames %s sent with clk stopped", frames));
  endtask

  task automatic test_resets();
    int unsigned random_state;
    random_state = $urandom(seed);

    // Random start: the chip runs from its random initial state, unjudged,
    // until the first chip reset
    u_memory.armed = 1'b0;
    rst_n = 1'b1;
    wait_cycles(50 + $urandom_range(200));
    @(negedge clk);
    rst_n = 1'b0;
    load_program("traffic");
    clear_markers();
    #40.0;
    rst_n = 1'b1;
    u_memory.armed = 1'b1;
    flag_must_stay_low = 1'b1;
    finish_program(60000);

    // Chip reset in mid-traffic at random points
    for (int trial = 0; trial < 2; trial++)
      reset_mid_traffic(300 + $urandom_range(3000));

    // Core reset in mid-traffic, released after the shortest hold
    clear_markers();
    @(negedge clk);
    chip_reset(40.0);
    wait_cycles(300 + $urandom_range(2000));
    spi_write(REG_CONTROL, 32'h1);
    wait_cycles(8);
    bus_must_stay_quiet = 1'b1;
    spi_expect(REG_STATUS, 32'h1, "STATUS with the core held in mid-traffic");
    bus_must_stay_quiet = 1'b0;
    clear_markers();
    spi_write(REG_CONTROL, 32'h0);
    spi_expect(REG_SCRATCH, 32'h0, "SCRATCH in the first frame after the hold");
    finish_program(60000);

    // Frame reset and chip reset in each cycle of an SCK-to-CLK transfer
    load_program("idle");
    clear_markers();
    @(negedge clk);
    chip_reset(40.0);
    wait_cycles(300);
    for (int offset = 0; offset <= 9; offset++)
      reset_during_transfer(offset, 0);
    for (int offset = 0; offset <= 9; offset++)
      reset_during_transfer(offset, 1);

    // SPI frames during a chip reset held by a stopped clock
    begin
      string sequences [6] = '{"w", "wrw", "rw", "wr", "ww", "rwr"};
      foreach (sequences[number])
        frames_before_clock(sequences[number], number);
    end

    // All three together: a frame cut by the chip reset while the core is held
    spi_write(REG_CONTROL, 32'h1);
    u_spi.frame_prepare({1'b1, REG_SCRATCH}, 32'h0BAD_0BAD);
    @(negedge clk);
    chip_reset(40.0);
    u_spi.frame_drop();
    spi_expect(REG_CONTROL, 32'h0, "CONTROL after the chip reset during a hold");
    spi_expect(REG_SCRATCH, 32'h0, "SCRATCH after a frame cut by the chip reset");
    spi_write(REG_SCRATCH, REQUEST_FINISH);
    finish_program(20000);
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    watchdog_us = test_name == "spi" || test_name == "resets" || test_name == "resync"
                  || test_name == "lane_faults" ? 4000.0 : 1500.0;
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    $display("run %s, CLK %0.3f ns, seed %0d", test_name, period_ns, seed);
    case (test_name)
      "workload":   test_workload();
      "isa":        test_program("isa", 1'b1, 60000);
      "traps":      test_program("traps", 1'b1, 60000);
      "ordering":   test_program("ordering", 1'b1, 150000);
      "resync":     test_program("resync", 1'b1, 450000);
      "lane_faults": test_program("lane_faults", 1'b1, 400000);
      "edac_cache": test_program("edac_cache", 1'b1, 100000);
      "edac_bus":   test_program("edac_bus", 1'b0, 100000);
      "spi":        test_spi();
      "resets":     test_resets();
      default:      fail({"unknown test ", test_name});
    endcase
    errors += u_memory.errors + u_spi.errors;
    $display("FIGURE cycles %0d", cycle());
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  end

endmodule
