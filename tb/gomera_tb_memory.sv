// ----------------------------------------------------------------------------
// gomera_tb_memory.sv  Bus memory model and bus timing checks
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module gomera_tb_memory (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        mem_clk,
  input  wire        mem_ce_n,
  input  wire        mem_oe_n,
  input  wire        mem_we_n,
  input  wire [18:0] mem_addr,
  inout  wire [15:0] mem_data,
  inout  wire [5:0]  mem_check
);

  // ==========================================================================
  // Storage
  // ==========================================================================

  localparam int WORDS = 524288;

  // Read data becomes valid at READ_VALID_NS after the sampling edge and is
  // held until READ_HOLD_NS after the next one. Before it is valid the model
  // drives the inverted word, so that an early capture reads wrong data.
  localparam real READ_HOLD_NS  = 1.0;
  localparam real READ_VALID_NS = 12.0;

  localparam logic [5:0] COLUMNS [16] = '{
    6'h07, 6'h0B, 6'h0D, 6'h0E, 6'h13, 6'h15, 6'h16, 6'h19,
    6'h1A, 6'h1C, 6'h23, 6'h25, 6'h26, 6'h29, 6'h2A, 6'h2C
  };

  logic [21:0] cells [WORDS];
  logic [15:0] image [WORDS];

  int unsigned write_count [int];
  int unsigned read_count [int];

  function automatic logic [5:0] encode(input logic [15:0] data);
    logic [5:0] check;
    check = '0;
    for (int bit_index = 0; bit_index < 16; bit_index++)
      if (data[bit_index])
        check ^= COLUMNS[bit_index];
    return check;
  endfunction

  // ==========================================================================
  // Backdoor
  // ==========================================================================

  int errors = 0;
  bit armed = 1'b1;

  task automatic fail(input string message);
    if (!armed)
      return;
    errors++;
    $display("ERROR %0.1f ns memory: %s", $realtime, message);
  endtask

  task automatic load(input string path);
    for (int index = 0; index < WORDS; index++)
      image[index] = 16'h0000;
    $readmemh(path, image);
    for (int index = 0; index < WORDS; index++)
      cells[index] = {encode(image[index]), image[index]};
  endtask

  task automatic corrupt(input int index, input logic [15:0] data_mask, input logic [5:0] check_mask);
    cells[index] ^= {check_mask, data_mask};
  endtask

  function automatic logic [31:0] peek_word(input logic [31:0] byte_address);
    int index;
    index = int'(byte_address[19:1]) & ~1;
    return {cells[index + 1][15:0], cells[index][15:0]};
  endfunction

  function automatic bit word_check_ok(input logic [31:0] byte_address);
    int index;
    index = int'(byte_address[19:1]) & ~1;
    return cells[index][21:16] == encode(cells[index][15:0])
        && cells[index + 1][21:16] == encode(cells[index + 1][15:0]);
  endfunction

  function automatic int unsigned writes_of(input int index);
    return write_count.exists(index) ? write_count[index] : 0;
  endfunction

  function automatic int unsigned reads_of(input int index);
    return read_count.exists(index) ? read_count[index] : 0;
  endfunction

  task automatic clear_counts(input int index);
    write_count[index] = 0;
    read_count[index] = 0;
  endtask

  // ==========================================================================
  // CLK count and bus phase
  // ==========================================================================

  // cycle counts CLK rising edges. phase is the number of CLK edges since
  // mem_clk last rose, so outputs may change only where phase is 1.
  longint unsigned cycle = 0;
  int phase = 0;
  realtime clk_rise_time = 0;
  realtime mem_clk_rise_time = 0;
  bit phase_known = 0;

  // Set at a CLK rising edge with rst_n low, so that the reset checks start
  // no earlier than half a cycle after rst_n falls.
  bit reset_held = 0;

  always @(posedge clk) begin
    reset_held = !rst_n;
    cycle <= cycle + 1;
    clk_rise_time = $realtime;
    phase = phase + 1;
  end

  always @(posedge mem_clk) begin
    if (rst_n && phase_known && phase != 3)
      fail($sformatf("mem_clk rose %0d CLK cycles after the last rise", phase));
    if ($realtime != clk_rise_time)
      fail("mem_clk rose away from a CLK rising edge");
    phase = 0;
    phase_known = rst_n;
    mem_clk_rise_time = $realtime;
  end

  always @(negedge rst_n)
    phase_known = 0;

  always @(negedge mem_clk) begin
    if (rst_n && phase_known && phase != 1)
      fail($sformatf("mem_clk high for %0d CLK cycles", phase));
  end

  // ==========================================================================
  // Bus cycles
  // ==========================================================================

  typedef enum logic [1:0] {IDLE, READ, WRITE, BOTH} kind_t;

  kind_t       previous_kind = IDLE;
  logic        drive = 1'b0;
  logic [21:0] drive_value = '0;
  int          drive_token = 0;
  realtime     drive_change_time = -1;
  event        write_seen;
  event        read_seen;
  int          last_index;
  logic [15:0] last_data;
  longint unsigned last_cycle;

  assign mem_data  = drive ? drive_value[15:0] : 16'bz;
  assign mem_check = drive ? drive_value[21:16] : 6'bz;

  function automatic kind_t kind_of(input logic ce_n, input logic oe_n, input logic we_n);
    if (ce_n)
      return IDLE;
    if (!oe_n && we_n)
      return READ;
    if (oe_n && !we_n)
      return WRITE;
    return BOTH;
  endfunction

  task automatic drive_read(input int token, input logic [21:0] value);
    #(READ_HOLD_NS);
    if (token != drive_token)
      return;
    drive = 1'b1;
    drive_value = ~value;
    drive_change_time = $realtime;
    #(READ_VALID_NS - READ_HOLD_NS);
    if (token != drive_token)
      return;
    drive_value = value;
    drive_change_time = $realtime;
  endtask

  task automatic release_bus(input int token);
    #(READ_HOLD_NS);
    if (token != drive_token)
      return;
    drive = 1'b0;
    drive_change_time = $realtime;
  endtask

  always @(posedge mem_clk) begin
    kind_t kind;
    int index;
    kind = kind_of(mem_ce_n, mem_oe_n, mem_we_n);
    index = int'(mem_addr);
    drive_token++;
    if (!rst_n)
      kind = IDLE;
    case (kind)
      READ: begin
        read_count[index] = reads_of(index) + 1;
        last_index = index;
        last_cycle = cycle;
        fork
          drive_read(drive_token, cells[index]);
        join_none
        -> read_seen;
      end
      WRITE: begin
        if (previous_kind == READ)
          fail($sformatf("write to 0x%05x right after a read, with no idle cycle", index));
        if (mem_check !== encode(mem_data))
          fail($sformatf("write to 0x%05x: data %04x with check bits %02x, expected %02x",
                         index, mem_data, mem_check, encode(mem_data)));
        cells[index] = {mem_check, mem_data};
        write_count[index] = writes_of(index) + 1;
        last_index = index;
        last_data = mem_data;
        last_cycle = cycle;
        -> write_seen;
      end
      BOTH:
        fail($sformatf("mem_oe_n and mem_we_n both low at 0x%05x", index));
      default: ;
    endcase
    if (kind != READ)
      fork
        release_bus(drive_token);
      join_none
    previous_kind = kind;
  end

  // ==========================================================================
  // Output timing
  // ==========================================================================

  // Every bus output, and mem_data while the chip drives it, changes only at
  // the CLK edge one cycle after mem_clk rises.
  function automatic bit at_launch_edge();
    return phase == 1 && $realtime == clk_rise_time;
  endfunction

  always @(mem_ce_n or mem_oe_n or mem_we_n or mem_addr) begin
    if (rst_n && phase_known && !at_launch_edge())
      fail($sformatf("bus control or address changed at bus phase %0d", phase));
  end

  always @(mem_data or mem_check) begin
    if (rst_n && phase_known && !drive && $realtime != drive_change_time && !at_launch_edge())
      fail($sformatf("mem_data changed at bus phase %0d while the chip drives it", phase));
  end

  // Sampled mid-cycle. With no driver the bench's pull-up reads all ones.
  always @(negedge clk) begin
    if (rst_n && phase_known) begin
      if (drive && {mem_check, mem_data} !== drive_value)
        fail($sformatf("mem_data contention: memory drives %06x, bus reads %06x",
                       drive_value, {mem_check, mem_data}));
      if (!drive && kind_of(mem_ce_n, mem_oe_n, mem_we_n) != WRITE
          && {mem_check, mem_data} !== 22'h3FFFFF)
        fail($sformatf("chip drives mem_data (%06x) outside a write cycle", {mem_check, mem_data}));
    end
    if (!rst_n && reset_held) begin
      if (mem_ce_n !== 1'b1)
        fail("mem_ce_n low during the chip reset");
      if (mem_clk !== 1'b0)
        fail("mem_clk high during the chip reset");
    end
  end

endmodule
