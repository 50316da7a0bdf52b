// ----------------------------------------------------------------------------
// lsu_tb.sv  Load-store unit against a queued-order reference
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module lsu_tb;

  parameter SB_DEPTH = 8;

  // ==========================================================================
  // Clock and reset
  // ==========================================================================

  reg     clk = 1'b0;
  reg     rst_n = 1'b0;
  reg     scan_en = 1'b0;
  integer cycle = 0;

  always #3.75 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================

  reg          request_valid = 1'b0;
  reg          request_write = 1'b0;
  reg          request_signed = 1'b0;
  reg          request_fence = 1'b0;
  reg  [31:0]  request_addr = 32'd0;
  reg  [31:0]  request_wdata = 32'd0;
  wire [6:0]   request_check;
  reg  [3:0]   request_strb = 4'd0;
  reg  [1:0]   request_size = 2'd0;
  wire         request_parity;
  wire         hold;
  wire         load_return_valid;
  wire [31:0]  load_return_data;
  wire         load_return_error;
  wire [3:0]   data_enable;
  wire [3:0]   data_write;
  wire [31:0]  data_addr;
  wire [155:0] data_wdata;
  reg  [155:0] data_rdata = 156'd0;
  wire         tag_enable;
  wire         tag_write;
  wire [7:0]   tag_addr;
  wire [51:0]  tag_wdata;
  reg  [51:0]  tag_rdata = 52'd0;
  wire         mem_request_valid;
  wire         mem_request_ready;
  wire [1:0]   mem_request_kind;
  wire [31:0]  mem_request_addr;
  wire [31:0]  mem_request_wdata;
  wire [6:0]   mem_request_wcheck;
  wire [3:0]   mem_request_strb;
  wire         mem_request_parity;
  reg          mem_response_valid = 1'b0;
  reg  [63:0]  mem_response_data = 64'd0;
  reg  [3:0]   mem_response_error = 4'd0;
  reg          mem_write_done = 1'b0;
  reg          mem_write_error = 1'b0;
  wire         status_request_valid;
  wire         status_request_write;
  wire [9:0]   status_request_addr;
  wire [31:0]  status_request_wdata;
  reg  [31:0]  status_response_data = 32'd0;
  wire         icache_invalidate;
  reg          icache_invalidate_done = 1'b0;
  reg          check_mask_arm = 1'b0;
  reg  [1:0]   check_mask_target = 2'd0;
  reg  [6:0]   check_mask = 7'd0;
  wire         check_mask_used;
  reg  [15:0]  scrub_interval = 16'd3;
  wire         corrected;
  wire         uncorrectable;
  wire         load_error;
  wire [31:0]  load_error_addr;
  wire         store_error;
  wire [31:0]  store_error_addr;

  // The voter makes the check bits and parity of the voted request
  gomera_secded_encode #(
    .DATA_WIDTH  (32),
    .CHECK_WIDTH (7)
  ) u_request_encode (
    .data  (request_wdata),
    .check (request_check)
  );

  assign request_parity = ^{request_addr, request_strb, request_write, request_size};

  gomera_lsu #(
    .SB_DEPTH (SB_DEPTH)
  ) dut (.*);

  // ==========================================================================
  // Checks
  // ==========================================================================

  integer checks = 0;
  integer errors = 0;

  task automatic check(input bit condition, input string text);
    checks++;
    if (!condition) begin
      errors++;
      if (errors <= 20) begin
        $display("ERROR cycle %0d: %s", cycle, text);
      end
    end
  endtask

  // ==========================================================================
  // Cache arrays
  // ==========================================================================

  // Plain arrays stand in for the macros, so that upsets can be planted in
  // a stored word. A word takes at most one upset until it is written again,
  // so no word holds more than two flipped bits.
  reg [38:0] data_array [0:3][0:255];
  reg [51:0] tag_array  [0:255];
  reg        upset_held [0:4][0:255];

  integer macro;

  always @(posedge clk) begin
    for (macro = 0; macro < 4; macro = macro + 1) begin
      if (data_enable[macro] & data_write[macro]) begin
        data_array[macro][data_addr[8*macro +: 8]] <= data_wdata[39*macro +: 39];
        upset_held[macro][data_addr[8*macro +: 8]] = 1'b0;
      end else if (data_enable[macro]) begin
        data_rdata[39*macro +: 39] <= data_array[macro][data_addr[8*macro +: 8]];
      end
    end
    if (tag_enable & tag_write) begin
      tag_array[tag_addr] <= tag_wdata;
      upset_held[4][tag_addr] = 1'b0;
    end else if (tag_enable) begin
      tag_rdata <= tag_array[tag_addr];
    end
  end

  // ==========================================================================
  // Reference
  // ==========================================================================

  // Program-order memory over the first WINDOW bytes. A byte whose store
  // was dropped with a write error is unknown until the next store to it.
  localparam WINDOW = 8192;

  reg  [7:0]  memory      [0:WINDOW-1];
  reg  [7:0]  ref_byte    [0:WINDOW-1];
  reg         ref_unknown [0:WINDOW-1];
  integer     ref_writer  [0:WINDOW-1];
  reg  [31:0] status_regs [0:7];
  reg  [31:0] status_ref  [0:7];

  typedef enum { R_LOAD, R_STORE, R_ULOAD, R_USTORE, R_SLOAD, R_SSTORE, R_FENCE, R_IDLE } kind_t;

  typedef struct {
    kind_t      kind;
    bit [31:0]  addr;
    int         size;
    bit         sign;
    bit [31:0]  data;
  } request_t;

  typedef struct {
    kind_t      kind;
    bit [31:0]  addr;
    int         size;
    bit         sign;
    bit [7:0]   bytes [4];
    bit         unknown [4];
    int         writer [4];
    bit [31:0]  status;
  } expect_t;

  request_t  queued [$];
  expect_t   expected [$];
  int        store_ids [$];
  int        next_store_id = 1;
  int        fault_budget [int];
  int        fills [int];
  bit        force_write_error = 1'b0;

  // ==========================================================================
  // Lane side
  // ==========================================================================

  // A request is taken in every cycle in which hold was low, as the voter's
  // register does, and the reference is updated at that point.
  function automatic bit [3:0] strobes(input bit [31:0] addr, input int size);
    if (size == 0) begin
      return 4'b0001 << addr[1:0];
    end else if (size == 1) begin
      return 4'b0011 << addr[1:0];
    end
    return 4'b1111;
  endfunction

  task automatic accept(input request_t request);
    expect_t   entry;
    bit [31:0] word;
    bit [3:0]  strb;
    int        id;
    word = {request.addr[31:2], 2'b00};
    strb = strobes(request.addr, request.size);
    entry = '{kind: R_LOAD, default: 0};
    entry.kind = request.kind;
    entry.addr = request.addr;
    entry.size = request.size;
    entry.sign = request.sign;
    request_valid  <= 1'b1;
    request_write  <= 1'b0;
    request_fence  <= 1'b0;
    request_signed <= request.sign;
    request_size   <= request.size[1:0];
    request_strb   <= strb;
    request_wdata  <= request.data;
    case (request.kind)
      R_LOAD, R_ULOAD: begin
        request_addr <= (request.kind == R_ULOAD) ? (request.addr | 32'h8000_0000) : request.addr;
        for (int i = 0; i < 4; i++) begin
          entry.bytes[i]   = ref_byte[word + i];
          entry.unknown[i] = ref_unknown[word + i];
          entry.writer[i]  = ref_writer[word + i];
        end
        expected.push_back(entry);
      end
      R_STORE, R_USTORE: begin
        id = next_store_id++;
        request_write <= 1'b1;
        request_addr  <= (request.kind == R_USTORE) ? (request.addr | 32'h8000_0000) : request.addr;
        for (int i = 0; i < 4; i++) begin
          if (strb[i]) begin
            ref_byte[word + i]    = request.data[8*i +: 8];
            ref_unknown[word + i] = 1'b0;
            ref_writer[word + i]  = id;
          end
        end
        store_ids.push_back(id);
      end
      R_SLOAD: begin
        request_addr <= 32'hFFFF_F000 + 4 * request.addr[2:0];
        entry.status = status_ref[request.addr[2:0]];
        expected.push_back(entry);
      end
      R_SSTORE: begin
        request_write <= 1'b1;
        request_addr  <= 32'hFFFF_F000 + 4 * request.addr[2:0];
        status_ref[request.addr[2:0]] = request.data;
      end
      default: begin
        request_fence <= 1'b1;
        request_strb  <= 4'd0;
        request_addr  <= 32'd0;
        expected.push_back(entry);
      end
    endcase
  endtask

  always @(posedge clk) begin
    request_t request;
    if (!rst_n | hold | queued.size() == 0) begin
      request_valid <= 1'b0;
    end else if (queued[0].kind == R_IDLE) begin
      request_valid <= 1'b0;
      if (queued[0].size <= 1) begin
        void'(queued.pop_front());
      end else begin
        queued[0].size--;
      end
    end else begin
      request = queued.pop_front();
      accept(request);
    end
  end

  // ==========================================================================
  // Returns
  // ==========================================================================

  integer returns = 0;
  integer load_faults = 0;

  always @(posedge clk) begin
    expect_t   entry;
    bit [31:0] word;
    bit [31:0] want;
    bit [31:0] mask;
    bit [31:0] shifted;
    int        key;
    if (rst_n && load_return_valid) begin
      returns++;
      check(expected.size() != 0, "return with no load outstanding");
      if (expected.size() != 0) begin
        entry = expected.pop_front();
        key = {entry.addr[31:2], 2'b00};
        if (entry.kind == R_FENCE) begin
          check(!load_return_error, "FENCE.I returned an error");
        end else if (entry.kind == R_SLOAD) begin
          check(load_return_data == entry.status,
                $sformatf("status load %h, expected %h", load_return_data, entry.status));
        end else if (load_return_error) begin
          load_faults++;
          check(load_return_data == 32'd0, "faulted load returned data");
          check(fault_budget.exists(key) && fault_budget[key] > 0,
                $sformatf("load error at %h without a bus error on its word", entry.addr));
          if (fault_budget.exists(key)) begin
            fault_budget[key]--;
          end
        end else begin
          for (int i = 0; i < 4; i++) begin
            word[8*i +: 8] = entry.bytes[i];
            mask[8*i +: 8] = entry.unknown[i] ? 8'h00 : 8'hFF;
          end
          shifted = word >> (8 * entry.addr[1:0]);
          mask = mask >> (8 * entry.addr[1:0]);
          case (entry.size)
            0: begin
              want = {{24{entry.sign & shifted[7]}}, shifted[7:0]};
              mask = mask[7:0] == 8'hFF ? 32'hFFFF_FFFF : 32'd0;
            end
            1: begin
              want = {{16{entry.sign & shifted[15]}}, shifted[15:0]};
              mask = mask[15:0] == 16'hFFFF ? 32'hFFFF_FFFF : {16'd0, mask[15:0]};
            end
            default: begin
              want = word;
            end
          endcase
          check((load_return_data & mask) == (want & mask),
                $sformatf("load %h size %0d returned %h, expected %h", entry.addr, entry.size,
                          load_return_data, want));
        end
      end
    end
  end

  // ==========================================================================
  // Memory controller
  // ==========================================================================

  // One request at a time, answered after 3 to 18 cycles. Reads may carry an
  // uncorrectable half-word and writes may fail, each a few percent of the
  // time, as the bus would report them.
  integer     bus_writes = 0;
  integer     write_faults = 0;
  integer     countdown = 0;
  reg         busy = 1'b0;
  reg  [1:0]  active_kind;
  reg  [31:0] active_addr;
  reg  [31:0] active_wdata;
  reg  [3:0]  active_strb;
  bit         faults_on = 1'b1;

  assign mem_request_ready = ~busy;

  task automatic answer_write();
    bit bad;
    int id;
    int word;
    word = {active_addr[19:2], 2'b00};
    bad = force_write_error | (faults_on && $urandom_range(99) < 2);
    force_write_error = 1'b0;
    check(store_ids.size() != 0, "bus write with no store outstanding");
    id = store_ids.size() != 0 ? store_ids.pop_front() : 0;
    if (bad) begin
      write_faults++;
      for (int i = 0; i < 4; i++) begin
        if (active_strb[i]) begin
          if (ref_writer[word + i] == id) begin
            ref_unknown[word + i] = 1'b1;
          end
          foreach (expected[j]) begin
            if ({expected[j].addr[19:2], 2'b00} == word && expected[j].writer[i] == id) begin
              expected[j].unknown[i] = 1'b1;
            end
          end
        end
      end
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (active_strb[i]) begin
          memory[word + i] = active_wdata[8*i +: 8];
        end
      end
    end
    bus_writes++;
    mem_write_done  <= 1'b1;
    mem_write_error <= bad;
  endtask

  task automatic answer_read();
    bit [63:0] line_data;
    bit [31:0] word_data;
    bit [3:0]  bad;
    int        line;
    int        word;
    line = {active_addr[19:3], 3'b000};
    word = {active_addr[19:2], 2'b00};
    for (int i = 0; i < 8; i++) begin
      line_data[8*i +: 8] = memory[line + i];
    end
    bad = 4'd0;
    if (faults_on && $urandom_range(99) < 3) begin
      bad[$urandom_range(3)] = 1'b1;
    end
    if (active_kind == 2'd1) begin
      word_data = active_addr[2] ? line_data[63:32] : line_data[31:0];
      for (int i = 0; i < 4; i++) begin
        if (!active_strb[i]) begin
          word_data[8*i +: 8] = 8'd0;
        end
      end
      line_data = {32'd0, word_data};
      bad = {2'b00, bad[1:0]};
      if (|bad) begin
        fault_budget[word] = (fault_budget.exists(word) ? fault_budget[word] : 0) + 1;
      end
    end else begin
      fills[line] = (fills.exists(line) ? fills[line] : 0) + 1;
      if (active_addr[2] ? |bad[3:2] : |bad[1:0]) begin
        fault_budget[word] = (fault_budget.exists(word) ? fault_budget[word] : 0) + 1;
      end
    end
    mem_response_data  <= line_data;
    mem_response_error <= bad;
    mem_response_valid <= 1'b1;
  endtask

  always @(posedge clk) begin
    mem_response_valid <= 1'b0;
    mem_write_done     <= 1'b0;
    mem_write_error    <= 1'b0;
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (!busy) begin
      if (mem_request_valid) begin
        busy         <= 1'b1;
        countdown    = 3 + $urandom_range(15);
        active_kind  = mem_request_kind;
        active_addr  = mem_request_addr;
        active_wdata = mem_request_wdata;
        active_strb  = mem_request_strb;
        if (mem_request_kind == 2'd2) begin
          check(!(^{mem_request_addr, mem_request_strb, mem_request_parity}), "write parity");
        end
      end
    end else begin
      countdown--;
      if (countdown == 0) begin
        busy <= 1'b0;
        if (active_kind == 2'd2) begin
          answer_write();
        end else begin
          answer_read();
        end
      end
    end
  end

  // ==========================================================================
  // Status unit and I-cache
  // ==========================================================================

  always @(posedge clk) begin
    if (rst_n && status_request_valid) begin
      status_response_data <= status_regs[status_request_addr[2:0]];
      if (status_request_write) begin
        status_regs[status_request_addr[2:0]] <= status_request_wdata;
      end
    end
  end

  integer invalidate_count = -1;

  always @(posedge clk) begin
    icache_invalidate_done <= 1'b0;
    if (icache_invalidate) begin
      check(invalidate_count < 0, "invalidate while one is pending");
      invalidate_count = 2 + $urandom_range(20);
    end else if (invalidate_count > 0) begin
      invalidate_count--;
    end
    if (invalidate_count == 0) begin
      icache_invalidate_done <= 1'b1;
      invalidate_count = -1;
    end
  end

  // ==========================================================================
  // Upsets
  // ==========================================================================

  // Sets 8 to 11 hold the lines under test
  bit upsets_on = 1'b1;

  task automatic upset(input int target, input int set, input int first, input int second);
    if (!upset_held[target][set]) begin
      upset_held[target][set] = 1'b1;
      if (target < 4) begin
        data_array[target][set][first] = ~data_array[target][set][first];
        if (second >= 0 && second != first) begin
          data_array[target][set][second] = ~data_array[target][set][second];
        end
      end else begin
        tag_array[set][first] = ~tag_array[set][first];
        if (second >= 0 && second != first) begin
          tag_array[set][second] = ~tag_array[set][second];
        end
      end
    end
  endtask

  always @(posedge clk) begin
    if (rst_n && upsets_on && !dut.init_busy && $urandom_range(999) == 0) begin
      upset($urandom_range(4), 8 + $urandom_range(3), $urandom_range(38),
            $urandom_range(3) == 0 ? $urandom_range(38) : -1);
    end
  end

  // ==========================================================================
  // Coverage
  // ==========================================================================

  integer retries = 0;
  integer misses = 0;
  integer scrub_aborts = 0;
  integer scrub_writes = 0;
  integer queue_full = 0;
  integer forwarded = 0;
  integer corrections = 0;
  integer detections = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      retries      = retries + dut.c_retry;
      misses       = misses + dut.c_miss;
      scrub_aborts = scrub_aborts + dut.pw_abort;
      scrub_writes = scrub_writes + (dut.g_pending & dut.pw_scrub);
      queue_full   = queue_full + (dut.q_count == 3'd4);
      forwarded    = forwarded + (dut.c_hit_return & dut.c_fwd_match);
      corrections  = corrections + corrected;
      detections   = detections + uncorrectable;
      check(dut.q_count <= 3'd4, "replay queue overflow");
      check(dut.q_front_count == 2'd0 || !dut.q_pop, "replay queue popped while taking back a flush");
    end
  end

  // ==========================================================================
  // Programs
  // ==========================================================================

  function automatic request_t make(input kind_t kind, input bit [31:0] addr, input int size,
                                    input bit [31:0] data);
    request_t request;
    request.kind = kind;
    request.addr = addr;
    request.size = size;
    request.sign = 1'b0;
    request.data = data << (8 * addr[1:0]);
    return request;
  endfunction

  function automatic request_t idle(input int cycles);
    request_t request;
    request = '{kind: R_LOAD, default: 0};
    request.kind = R_IDLE;
    request.size = cycles;
    return request;
  endfunction

  // Waits until every request has returned and the buffer is empty. Five
  // thousand cycles with no request taken and no return is a hang.
  task automatic settle();
    int idle_cycles;
    idle_cycles = 0;
    while ((queued.size() != 0 || expected.size() != 0 || request_valid || busy ||
            dut.sb_count != 0 || dut.m_state != 4'd0 || dut.q_count != 3'd0) &&
           idle_cycles < 5000) begin
      @(posedge clk);
      if (request_valid || load_return_valid || mem_write_done) begin
        idle_cycles = 0;
      end else begin
        idle_cycles++;
      end
    end
    check(idle_cycles < 5000, "the unit did not drain");
    repeat (20) @(posedge clk);
  endtask

  // Address pool: three tags on four sets, so that ways and sets collide
  function automatic bit [31:0] pool_address(input int size);
    bit [31:0] addr;
    addr = 2048 * $urandom_range(2) + 8 * $urandom_range(3) + 64 + $urandom_range(7);
    return addr & ~((1 << size) - 1);
  endfunction

  task automatic random_traffic(input int count);
    request_t request;
    int       pick;
    for (int n = 0; n < count; n++) begin
      pick = $urandom_range(99);
      request = '{kind: R_LOAD, default: 0};
      request.size = $urandom_range(2);
      request.addr = pool_address(request.size);
      request.sign = $urandom_range(1);
      request.data = $urandom;
      if (pick < 41) begin
        request.kind = R_LOAD;
      end else if (pick < 45) begin
        request.kind = R_ULOAD;
      end else if (pick < 85) begin
        request.kind = R_STORE;
      end else if (pick < 90) begin
        request.kind = R_USTORE;
      end else if (pick < 94) begin
        request.kind = R_SLOAD;
        request.size = 2;
        request.addr = $urandom_range(7);
      end else if (pick < 98) begin
        request.kind = R_SSTORE;
        request.size = 2;
        request.addr = $urandom_range(7);
      end else begin
        request.kind = R_FENCE;
      end
      queued.push_back(request);
      if ($urandom_range(9) < 3) begin
        queued.push_back(idle(1 + $urandom_range(3)));
      end
    end
  endtask

  // Every word of the pool read back, so that a stale cache word is seen
  task automatic read_back();
    for (int tag = 0; tag < 3; tag++) begin
      for (int offset = 64; offset < 96; offset += 4) begin
        queued.push_back(make(R_LOAD, 2048 * tag + offset, 2, 0));
      end
    end
    settle();
  endtask

  // ==========================================================================
  // Directed cases
  // ==========================================================================

  // Two buffered byte stores into one word, then a word load on a line that
  // hits. The load must wait for both stores and return 0x2211 below.
  task automatic case_split_forward();
    int earlier;
    queued.push_back(make(R_LOAD, 32'h100, 2, 0));
    settle();
    earlier = retries;
    queued.push_back(make(R_STORE, 32'h100, 0, 32'h11));
    queued.push_back(make(R_STORE, 32'h101, 0, 32'h22));
    queued.push_back(make(R_LOAD, 32'h100, 2, 0));
    settle();
    check(retries > earlier, "split forwarding was not held");
  endtask

  // A load held for split forwarding with three loads behind it fills the
  // replay queue, which then drains from full in order.
  task automatic case_full_queue();
    int earlier;
    queued.push_back(make(R_LOAD, 32'h110, 2, 0));
    queued.push_back(make(R_LOAD, 32'h118, 2, 0));
    settle();
    earlier = queue_full;
    queued.push_back(make(R_STORE, 32'h110, 0, 32'h33));
    queued.push_back(make(R_STORE, 32'h111, 0, 32'h44));
    queued.push_back(make(R_LOAD, 32'h110, 2, 0));
    queued.push_back(make(R_LOAD, 32'h114, 2, 0));
    queued.push_back(make(R_LOAD, 32'h118, 1, 0));
    queued.push_back(make(R_LOAD, 32'h11C, 0, 0));
    queued.push_back(make(R_LOAD, 32'h110, 0, 0));
    settle();
    check(queue_full > earlier, "the replay queue never filled");
  endtask

  // A store that enters the buffer on the edge of an older miss must not be
  // seen by the replayed load between them.
  task automatic case_replay_younger(input int gap);
    queued.push_back(make(R_STORE, 32'h208, 0, 32'h01));
    queued.push_back(make(R_LOAD, 32'h208, 2, 0));
    queued.push_back(make(R_LOAD, 32'h208, 2, 0));
    if (gap > 0) begin
      queued.push_back(idle(gap));
    end
    queued.push_back(make(R_STORE, 32'h208, 0, 32'h00));
    queued.push_back(make(R_LOAD, 32'h208, 2, 0));
    settle();
  endtask

  // A store on the edge of an uncached load is written once
  task automatic case_store_once();
    int earlier;
    earlier = bus_writes;
    queued.push_back(make(R_USTORE, 32'h300, 2, 32'hA5A5_0001));
    queued.push_back(make(R_ULOAD, 32'h300, 2, 0));
    queued.push_back(make(R_USTORE, 32'h300, 2, 32'hA5A5_0002));
    settle();
    check(bus_writes - earlier == 2, "a store reached the bus twice");
  endtask

  // FENCE.I, an uncached load held behind it, and a younger store
  task automatic case_queued_uncached();
    queued.push_back(make(R_STORE, 32'h310, 2, 32'h1111_1111));
    queued.push_back(make(R_FENCE, 32'h0, 0, 0));
    queued.push_back(make(R_ULOAD, 32'h310, 2, 0));
    queued.push_back(make(R_STORE, 32'h310, 0, 32'h22));
    queued.push_back(make(R_LOAD, 32'h310, 2, 0));
    settle();
  endtask

  // An uncached load behind two stores, with a younger store on its edge
  task automatic case_uncached_tail();
    queued.push_back(make(R_STORE, 32'h320, 2, 32'h3333_3333));
    queued.push_back(make(R_STORE, 32'h324, 2, 32'h4444_4444));
    queued.push_back(make(R_ULOAD, 32'h320, 2, 0));
    queued.push_back(make(R_STORE, 32'h320, 2, 32'h5555_5555));
    settle();
  endtask

  // A word store to a cached line is dropped by the bus. The cache must keep
  // the old word, as memory does.
  task automatic case_store_error();
    bit [31:0] old;
    queued.push_back(make(R_LOAD, 32'h330, 2, 0));
    settle();
    old = {memory[32'h333], memory[32'h332], memory[32'h331], memory[32'h330]};
    force_write_error = 1'b1;
    queued.push_back(make(R_STORE, 32'h330, 2, ~old));
    settle();
    ref_byte[32'h330] = old[7:0];
    ref_byte[32'h331] = old[15:8];
    ref_byte[32'h332] = old[23:16];
    ref_byte[32'h333] = old[31:24];
    for (int i = 0; i < 4; i++) begin
      ref_unknown[32'h330 + i] = 1'b0;
    end
    queued.push_back(make(R_LOAD, 32'h330, 2, 0));
    settle();
  endtask

  // A correctable word, scrubbed while a store to it drains
  task automatic case_scrub_store();
    queued.push_back(make(R_LOAD, 32'h340, 2, 0));
    settle();
    upset(0, 32'h340 >> 3, 3, -1);
    upset(2, 32'h340 >> 3, 3, -1);
    scrub_interval = 16'd1;
    queued.push_back(make(R_STORE, 32'h340, 0, 32'h77));
    queued.push_back(idle(40));
    queued.push_back(make(R_STORE, 32'h341, 0, 32'h66));
    settle();
    scrub_interval = 16'd3;
    queued.push_back(make(R_LOAD, 32'h340, 2, 0));
    settle();
  endtask

  // A load that misses and a store to the same word 0, 1 and 2 requests
  // behind it
  task automatic case_load_then_store(input int gap);
    bit [31:0] addr;
    addr = 32'h400 + 8 * gap;
    queued.push_back(make(R_LOAD, addr, 2, 0));
    for (int n = 0; n < gap; n++) begin
      queued.push_back(make(R_LOAD, 32'h500 + 4 * n, 2, 0));
    end
    queued.push_back(make(R_STORE, addr, 2, 32'hC0DE_0000 + gap));
    queued.push_back(make(R_LOAD, addr, 2, 0));
    settle();
  endtask

  // Four loads to one cold line fill it once
  task automatic case_one_fill();
    queued.push_back(make(R_LOAD, 32'h600, 2, 0));
    queued.push_back(make(R_LOAD, 32'h604, 2, 0));
    queued.push_back(make(R_LOAD, 32'h600, 1, 0));
    queued.push_back(make(R_LOAD, 32'h606, 0, 0));
    settle();
    check(fills[32'h600] == 1, $sformatf("cold line filled %0d times", fills[32'h600]));
    queued.push_back(make(R_STORE, 32'h604, 2, 32'h600D_F111));
    queued.push_back(make(R_LOAD, 32'h604, 2, 0));
    settle();
  endtask

  // A tag word with one flipped bit is corrected for the access, so its line
  // is not filled again. A tag word with two flipped bits is refilled once.
  // The scrubber is stopped so that it cannot repair either word first.
  task automatic case_tag_upset();
    int earlier_corrections;
    int earlier_detections;
    queued.push_back(make(R_LOAD, 32'h700, 2, 0));
    queued.push_back(make(R_LOAD, 32'h708, 2, 0));
    settle();
    scrub_interval = 16'd0;
    earlier_corrections = corrections;
    earlier_detections = detections;
    upset(4, 32'h700 >> 3, 5, -1);
    upset(4, 32'h708 >> 3, 5, 30);
    queued.push_back(make(R_LOAD, 32'h704, 2, 0));
    queued.push_back(make(R_LOAD, 32'h70C, 2, 0));
    queued.push_back(make(R_LOAD, 32'h700, 1, 0));
    queued.push_back(make(R_LOAD, 32'h708, 0, 0));
    settle();
    check(fills[32'h700] == 1, $sformatf("line with a corrected tag filled %0d times", fills[32'h700]));
    check(fills[32'h708] == 2, $sformatf("line with a bad tag filled %0d times", fills[32'h708]));
    check(corrections - earlier_corrections == 2, "tag corrections not counted once per load");
    check(detections - earlier_detections == 1, "bad tag not counted once");
    scrub_interval = 16'd3;
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  integer requests = 20000;

  initial begin
    void'($value$plusargs("requests=%d", requests));
    for (int i = 0; i < WINDOW; i++) begin
      memory[i]      = $urandom;
      ref_byte[i]    = memory[i];
      ref_unknown[i] = 1'b0;
      ref_writer[i]  = 0;
    end
    for (int i = 0; i < 8; i++) begin
      status_regs[i] = 32'd0;
      status_ref[i]  = 32'd0;
    end
    for (int i = 0; i < 256; i++) begin
      tag_array[i] = {$urandom, $urandom};
      for (int j = 0; j < 4; j++) begin
        data_array[j][i] = {$urandom, $urandom};
      end
      for (int j = 0; j < 5; j++) begin
        upset_held[j][i] = 1'b0;
      end
    end
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    wait (!dut.init_busy);

    faults_on = 1'b0;
    upsets_on = 1'b0;
    case_split_forward();
    case_full_queue();
    for (int gap = 0; gap < 4; gap++) begin
      case_replay_younger(gap);
    end
    case_store_once();
    case_queued_uncached();
    case_uncached_tail();
    case_store_error();
    case_scrub_store();
    for (int gap = 0; gap < 3; gap++) begin
      case_load_then_store(gap);
    end
    case_one_fill();
    case_tag_upset();

    faults_on = 1'b1;
    upsets_on = 1'b1;
    random_traffic(requests);
    settle();
    upsets_on = 1'b0;
    faults_on = 1'b0;
    read_back();

    for (int i = 0; i < WINDOW; i++) begin
      if (!ref_unknown[i] && memory[i] !== ref_byte[i]) begin
        check(1'b0, $sformatf("memory %h holds %h, expected %h", i, memory[i], ref_byte[i]));
      end
    end
    $display("lsu: SB_DEPTH %0d, %0d returns, %0d bus writes, %0d load faults, %0d write faults",
             SB_DEPTH, returns, bus_writes, load_faults, write_faults);
    $display("lsu: %0d retries, %0d misses, %0d forwarded hits, %0d scrub writes, %0d scrub aborts, %0d cycles with a full queue",
             retries, misses, forwarded, scrub_writes, scrub_aborts, queue_full);
    $display("lsu: %0d passed, %0d failed", checks - errors, errors);
    $finish;
  end

  // No return for 5,000 cycles while loads are outstanding is a hang
  integer quiet = 0;

  always @(posedge clk) begin
    if (load_return_valid || expected.size() == 0) begin
      quiet = 0;
    end else begin
      quiet++;
    end
    if (quiet == 5000) begin
      check(1'b0, "no return for 5,000 cycles");
      $display("lsu: %0d passed, %0d failed", checks - errors, errors);
      $finish;
    end
  end

endmodule
