// ----------------------------------------------------------------------------
// gomera_status.v  Status, control and error registers
// ----------------------------------------------------------------------------

module gomera_status (
  input  wire        clk,
  input  wire        chip_rst_n,
  input  wire        core_rst_n,
  input  wire        register_request_valid,
  input  wire        register_request_write,
  input  wire [6:0]  register_request_addr,
  input  wire [31:0] register_request_wdata,
  output wire        register_response_valid,
  output wire [31:0] register_response_data,
  input  wire        cpu_request_valid,
  input  wire        cpu_request_write,
  input  wire [9:0]  cpu_request_addr,
  input  wire [31:0] cpu_request_wdata,
  output wire [31:0] cpu_response_data,
  input  wire        dcache_corrected,
  input  wire        dcache_uncorrectable,
  input  wire        icache_corrected,
  input  wire        icache_uncorrectable,
  input  wire        bus_corrected,
  input  wire        bus_uncorrectable,
  input  wire        fetch_error,
  input  wire        load_error,
  input  wire [31:0] load_error_addr,
  input  wire        store_error,
  input  wire [31:0] store_error_addr,
  input  wire [2:0]  lane_mismatch,
  input  wire        resync_done,
  input  wire        lockstep_fatal,
  input  wire        mbist_busy,
  input  wire        mbist_done,
  input  wire [7:0]  mbist_fail,
  input  wire        dcache_mask_used,
  input  wire        icache_mask_used,
  output wire        irq,
  output wire        error_flag,
  output wire        core_hold,
  output wire        mbist_start,
  output wire [2:0]  inject_enable,
  output wire [4:0]  inject_target,
  output wire [4:0]  inject_bit,
  output wire        check_mask_arm,
  output wire [1:0]  check_mask_target,
  output wire [6:0]  check_mask,
  output wire [15:0] scrub_interval
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam [3:0] INDEX_ID               = 4'h0;
  localparam [3:0] INDEX_CONTROL          = 4'h1;
  localparam [3:0] INDEX_STATUS           = 4'h2;
  localparam [3:0] INDEX_MBIST_RESULT     = 4'h3;
  localparam [3:0] INDEX_ERROR_STATUS     = 4'h4;
  localparam [3:0] INDEX_IRQ_ENABLE       = 4'h5;
  localparam [3:0] INDEX_CORRECTED        = 4'h6;
  localparam [3:0] INDEX_UNCORRECTABLE    = 4'h7;
  localparam [3:0] INDEX_RESYNC_COUNT     = 4'h8;
  localparam [3:0] INDEX_LOAD_ERROR_ADDR  = 4'h9;
  localparam [3:0] INDEX_STORE_ERROR_ADDR = 4'hA;
  localparam [3:0] INDEX_FAULT_INJECT     = 4'hB;
  localparam [3:0] INDEX_CHECK_MASK       = 4'hC;
  localparam [3:0] INDEX_SCRUB_INTERVAL   = 4'hD;
  localparam [3:0] INDEX_SCRATCH          = 4'hE;

  localparam [31:0] ID_VALUE        = 32'h474D_4C53;
  localparam [15:0] SCRUB_RESET     = 16'h0100;
  localparam [10:0] ERROR_BITS      = 11'b111_0000_1111;
  localparam [10:0] ERROR_CLEARABLE = 11'b111_0000_0111;

  // ==========================================================================
  // Write decode
  // ==========================================================================

  // An SPI write and a CPU write to the same register in one cycle: the SPI
  // write is taken and the CPU write is dropped
  wire        spi_write;
  wire        cpu_write;
  wire        spi_in_map;
  wire        cpu_in_map;
  wire [15:0] spi_select;
  wire [15:0] cpu_select;
  wire [15:0] write_select;
  wire [31:0] write_value [0:15];

  assign spi_write  = register_request_valid & register_request_write;
  assign cpu_write  = cpu_request_valid & cpu_request_write;
  assign spi_in_map = (register_request_addr[6:4] == 3'd0);
  assign cpu_in_map = (cpu_request_addr[9:4] == 6'd0);

  genvar index;

  generate
    for (index = 0; index < 16; index = index + 1) begin : g_select
      localparam [3:0] SELECT = index;
      assign spi_select[index]  = spi_write & spi_in_map & (register_request_addr[3:0] == SELECT);
      assign cpu_select[index]  = cpu_write & cpu_in_map & (cpu_request_addr[3:0] == SELECT) & ~spi_select[index];
      assign write_value[index] = spi_select[index] ? register_request_wdata : cpu_request_wdata;
    end
  endgenerate

  assign write_select = spi_select | cpu_select;

  wire write_control;
  wire write_error_status;
  wire write_irq_enable;
  wire write_corrected;
  wire write_uncorrectable;
  wire write_resync_count;
  wire write_fault_inject;
  wire write_check_mask;
  wire write_scrub_interval;
  wire write_scratch;

  // CONTROL is read-only to the CPU
  assign write_control        = spi_select[INDEX_CONTROL];
  assign write_error_status   = write_select[INDEX_ERROR_STATUS];
  assign write_irq_enable     = write_select[INDEX_IRQ_ENABLE];
  assign write_corrected      = write_select[INDEX_CORRECTED];
  assign write_uncorrectable  = write_select[INDEX_UNCORRECTABLE];
  assign write_resync_count   = write_select[INDEX_RESYNC_COUNT];
  assign write_fault_inject   = write_select[INDEX_FAULT_INJECT];
  assign write_check_mask     = write_select[INDEX_CHECK_MASK];
  assign write_scrub_interval = write_select[INDEX_SCRUB_INTERVAL];
  assign write_scratch        = write_select[INDEX_SCRATCH];

  // ==========================================================================
  // Event counters
  // ==========================================================================

  reg  [15:0] cache_corrected_count;
  reg  [15:0] bus_corrected_count;
  reg  [15:0] cache_uncorrectable_count;
  reg  [15:0] bus_uncorrectable_count;
  reg  [15:0] resync_count;
  wire [16:0] cache_corrected_sum;
  wire [16:0] bus_corrected_sum;
  wire [16:0] cache_uncorrectable_sum;
  wire [16:0] bus_uncorrectable_sum;
  wire [16:0] resync_sum;

  // A write clears the count, and events of the same cycle are still counted
  assign cache_corrected_sum     = {1'b0, write_corrected ? 16'd0 : cache_corrected_count} + {15'd0, dcache_corrected} + {15'd0, icache_corrected};
  assign bus_corrected_sum       = {1'b0, write_corrected ? 16'd0 : bus_corrected_count} + {15'd0, bus_corrected};
  assign cache_uncorrectable_sum = {1'b0, write_uncorrectable ? 16'd0 : cache_uncorrectable_count} + {15'd0, dcache_uncorrectable} + {15'd0, icache_uncorrectable};
  assign bus_uncorrectable_sum   = {1'b0, write_uncorrectable ? 16'd0 : bus_uncorrectable_count} + {15'd0, bus_uncorrectable};
  assign resync_sum              = {1'b0, write_resync_count ? 16'd0 : resync_count} + {15'd0, resync_done};

  always @(posedge clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      cache_corrected_count     <= 16'd0;
      bus_corrected_count       <= 16'd0;
      cache_uncorrectable_count <= 16'd0;
      bus_uncorrectable_count   <= 16'd0;
      resync_count              <= 16'd0;
    end else begin
      cache_corrected_count     <= cache_corrected_sum[16] ? 16'hFFFF : cache_corrected_sum[15:0];
      bus_corrected_count       <= bus_corrected_sum[16] ? 16'hFFFF : bus_corrected_sum[15:0];
      cache_uncorrectable_count <= cache_uncorrectable_sum[16] ? 16'hFFFF : cache_uncorrectable_sum[15:0];
      bus_uncorrectable_count   <= bus_uncorrectable_sum[16] ? 16'hFFFF : bus_uncorrectable_sum[15:0];
      resync_count              <= resync_sum[16] ? 16'hFFFF : resync_sum[15:0];
    end
  end

  // ==========================================================================
  // Error status, interrupt and error flag
  // ==========================================================================

  reg  [10:0] error_status;
  reg  [10:0] irq_enable;
  reg         irq_level;
  reg         error_level;
  reg  [31:0] load_error_address;
  reg  [31:0] store_error_address;
  wire [10:0] error_set;
  wire [10:0] error_clear;
  wire [10:0] error_status_next;
  wire [10:0] irq_enable_next;

  assign error_set         = {lane_mismatch, 4'd0, lockstep_fatal, fetch_error, store_error, load_error};
  assign error_clear       = write_error_status ? (write_value[INDEX_ERROR_STATUS][10:0] & ERROR_CLEARABLE) : 11'd0;
  assign error_status_next = (error_status & ~error_clear) | error_set;
  assign irq_enable_next   = write_irq_enable ? (write_value[INDEX_IRQ_ENABLE][10:0] & ERROR_BITS) : irq_enable;

  // Both levels are taken from the next state, so that they change in the
  // same cycle as the ERROR_STATUS bits that they follow
  always @(posedge clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      error_status        <= 11'd0;
      irq_enable          <= 11'd0;
      irq_level           <= 1'b0;
      error_level         <= 1'b0;
      load_error_address  <= 32'd0;
      store_error_address <= 32'd0;
    end else begin
      error_status <= error_status_next;
      irq_enable   <= irq_enable_next;
      irq_level    <= |(error_status_next & irq_enable_next);
      error_level  <= |error_status_next[3:0];
      if (load_error) begin
        load_error_address <= load_error_addr;
      end
      if (store_error) begin
        store_error_address <= store_error_addr;
      end
    end
  end

  assign irq        = irq_level;
  assign error_flag = error_level;

  // ==========================================================================
  // Control and memory BIST start
  // ==========================================================================

  reg hold;
  reg start;

  // MBIST_START counts only while CORE_HOLD was already set before this
  // write, so the core is in its reset before the BIST takes the macros
  always @(posedge clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      hold  <= 1'b0;
      start <= 1'b0;
    end else begin
      start <= write_control & register_request_wdata[1] & hold & ~mbist_busy;
      if (write_control) begin
        hold <= register_request_wdata[0];
      end
    end
  end

  assign core_hold   = hold;
  assign mbist_start = start;

  // ==========================================================================
  // Fault injection and check-bit mask
  // ==========================================================================

  reg  [11:0] fault_inject;
  reg  [2:0]  inject_pulse;
  reg  [6:0]  mask_value;
  reg  [1:0]  mask_target;
  reg         mask_arm_pulse;
  reg         mask_armed;
  reg  [15:0] scrub_cycles;
  reg  [31:0] scratch;
  wire [1:0]  inject_lane;
  wire        mask_used;

  assign inject_lane = write_value[INDEX_FAULT_INJECT][1:0];
  assign mask_used   = dcache_mask_used | icache_mask_used;

  // A used pulse in the cycle of a new arm pulse belongs to the previous
  // arm, so it must not clear the bit. The caches lose their arm in the core
  // reset, and so does the bit.
  always @(posedge clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      fault_inject   <= 12'd0;
      inject_pulse   <= 3'd0;
      mask_value     <= 7'd0;
      mask_target    <= 2'd0;
      mask_arm_pulse <= 1'b0;
      mask_armed     <= 1'b0;
      scrub_cycles   <= SCRUB_RESET;
      scratch        <= 32'd0;
    end else begin
      inject_pulse   <= 3'd0;
      mask_arm_pulse <= write_check_mask;
      if (write_fault_inject) begin
        fault_inject <= write_value[INDEX_FAULT_INJECT][11:0];
        inject_pulse <= {inject_lane == 2'd2, inject_lane == 2'd1, inject_lane == 2'd0};
      end
      if (write_check_mask) begin
        mask_value   <= write_value[INDEX_CHECK_MASK][6:0];
        mask_target  <= write_value[INDEX_CHECK_MASK][9:8];
        mask_armed   <= 1'b1;
      end else if (!core_rst_n) begin
        mask_armed   <= 1'b0;
      end else if (mask_used & ~mask_arm_pulse) begin
        mask_armed   <= 1'b0;
      end
      if (write_scrub_interval) begin
        scrub_cycles <= write_value[INDEX_SCRUB_INTERVAL][15:0];
      end
      if (write_scratch) begin
        scratch <= write_value[INDEX_SCRATCH];
      end
    end
  end

  assign inject_enable     = inject_pulse;
  assign inject_target     = fault_inject[6:2];
  assign inject_bit        = fault_inject[11:7];
  assign check_mask_arm    = mask_arm_pulse;
  assign check_mask_target = mask_target;
  assign check_mask        = mask_value;
  assign scrub_interval    = scrub_cycles;

  // ==========================================================================
  // Read ports
  // ==========================================================================

  wire [31:0] read_word [0:15];

  assign read_word[INDEX_ID]               = ID_VALUE;
  assign read_word[INDEX_CONTROL]          = {31'd0, hold};
  assign read_word[INDEX_STATUS]           = {27'd0, error_level, error_status[3], mbist_done, mbist_busy, ~core_rst_n};
  assign read_word[INDEX_MBIST_RESULT]     = {22'd0, mbist_busy, mbist_done, mbist_fail};
  assign read_word[INDEX_ERROR_STATUS]     = {21'd0, error_status};
  assign read_word[INDEX_IRQ_ENABLE]       = {21'd0, irq_enable};
  assign read_word[INDEX_CORRECTED]        = {bus_corrected_count, cache_corrected_count};
  assign read_word[INDEX_UNCORRECTABLE]    = {bus_uncorrectable_count, cache_uncorrectable_count};
  assign read_word[INDEX_RESYNC_COUNT]     = {16'd0, resync_count};
  assign read_word[INDEX_LOAD_ERROR_ADDR]  = load_error_address;
  assign read_word[INDEX_STORE_ERROR_ADDR] = store_error_address;
  assign read_word[INDEX_FAULT_INJECT]     = {20'd0, fault_inject};
  assign read_word[INDEX_CHECK_MASK]       = {mask_armed, 21'd0, mask_target, 1'b0, mask_value};
  assign read_word[INDEX_SCRUB_INTERVAL]   = {16'd0, scrub_cycles};
  assign read_word[INDEX_SCRATCH]          = scratch;
  assign read_word[15]                     = 32'd0;

  // Reads see the registers before any write of the same cycle
  reg        spi_response_valid;
  reg [31:0] spi_response_data;
  reg [31:0] cpu_response;

  always @(posedge clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      spi_response_valid <= 1'b0;
      spi_response_data  <= 32'd0;
      cpu_response       <= 32'd0;
    end else begin
      spi_response_valid <= register_request_valid;
      if (register_request_valid) begin
        spi_response_data <= spi_in_map ? read_word[register_request_addr[3:0]] : 32'd0;
      end
      if (cpu_request_valid) begin
        cpu_response <= cpu_in_map ? read_word[cpu_request_addr[3:0]] : 32'd0;
      end
    end
  end

  assign register_response_valid = spi_response_valid;
  assign register_response_data  = spi_response_data;
  assign cpu_response_data       = cpu_response;

endmodule
