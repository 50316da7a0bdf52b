// ----------------------------------------------------------------------------
// gomera_core.v  Core logic, lanes, caches and memories
// ----------------------------------------------------------------------------

module gomera_core #(
  parameter SB_DEPTH = 4
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        spi_sck,
  input  wire        spi_cs_n,
  input  wire        spi_mosi,
  output wire        spi_miso,
  output wire        error_flag,
  input  wire        test_mode,
  input  wire        scan_en,
  output wire        mem_clk,
  output wire        mem_ce_n,
  output wire        mem_oe_n,
  output wire        mem_we_n,
  output wire [18:0] mem_addr,
  output wire [15:0] mem_data_out,
  output wire [15:0] mem_data_oe,
  input  wire [15:0] mem_data_in,
  output wire [5:0]  mem_check_out,
  output wire [5:0]  mem_check_oe,
  input  wire [5:0]  mem_check_in
);

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  wire sck_clk;
  wire chip_rst_n;
  wire core_rst_n;
  wire sck_rst_n;
  wire bus_launch;
  wire bus_capture;
  wire core_hold;
  wire mbist_active;

  gomera_clkrst u_clkrst (
    .clk          (clk),
    .rst_n        (rst_n),
    .spi_sck      (spi_sck),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .core_hold    (core_hold),
    .mbist_active (mbist_active),
    .sck_clk      (sck_clk),
    .chip_rst_n   (chip_rst_n),
    .core_rst_n   (core_rst_n),
    .sck_rst_n    (sck_rst_n),
    .mem_clk      (mem_clk),
    .bus_launch   (bus_launch),
    .bus_capture  (bus_capture)
  );

  // ==========================================================================
  // Lanes
  // ==========================================================================

  // Lane k drives bits [k] and [32*k +: 32] of these buses
  wire [2:0]   lane_fetch_valid;
  wire [95:0]  lane_fetch_addr;
  wire [2:0]   lane_data_valid;
  wire [2:0]   lane_data_write;
  wire [2:0]   lane_data_signed;
  wire [2:0]   lane_data_fence;
  wire [95:0]  lane_data_addr;
  wire [95:0]  lane_data_wdata;
  wire [11:0]  lane_data_strb;
  wire [5:0]   lane_data_size;
  wire [2:0]   lane_fetch_fault;
  wire [191:0] lane_state_read_data;
  wire [2:0]   lane_scan_out;

  // Shared by all three lanes
  wire         lane_stall;
  wire         fetch_return_valid;
  wire [31:0]  fetch_return_instr;
  wire         fetch_return_error;
  wire         load_return_valid;
  wire [31:0]  load_return_data;
  wire         load_return_error;
  wire         resync_flush;
  wire         resync_hold;
  wire [3:0]   state_read_index;
  wire         state_write_enable;
  wire [3:0]   state_write_index;
  wire [1:0]   state_write_mask;
  wire [63:0]  state_write_data;
  wire         irq;
  wire [2:0]   inject_enable;
  wire [4:0]   inject_target;
  wire [4:0]   inject_bit;

  gomera_lane u_lane0 (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .scan_in            (mem_data_in[0]),
    .scan_out           (lane_scan_out[0]),
    .lane_stall         (lane_stall),
    .fetch_valid        (lane_fetch_valid[0]),
    .fetch_addr         (lane_fetch_addr[31:0]),
    .fetch_return_valid (fetch_return_valid),
    .fetch_return_instr (fetch_return_instr),
    .fetch_return_error (fetch_return_error),
    .fetch_fault        (lane_fetch_fault[0]),
    .data_valid         (lane_data_valid[0]),
    .data_write         (lane_data_write[0]),
    .data_signed        (lane_data_signed[0]),
    .data_fence         (lane_data_fence[0]),
    .data_addr          (lane_data_addr[31:0]),
    .data_wdata         (lane_data_wdata[31:0]),
    .data_strb          (lane_data_strb[3:0]),
    .data_size          (lane_data_size[1:0]),
    .load_return_valid  (load_return_valid),
    .load_return_data   (load_return_data),
    .load_return_error  (load_return_error),
    .irq                (irq),
    .resync_flush       (resync_flush),
    .resync_hold        (resync_hold),
    .state_read_index   (state_read_index),
    .state_read_data    (lane_state_read_data[63:0]),
    .state_write_enable (state_write_enable),
    .state_write_index  (state_write_index),
    .state_write_mask   (state_write_mask),
    .state_write_data   (state_write_data),
    .inject_enable      (inject_enable[0]),
    .inject_target      (inject_target),
    .inject_bit         (inject_bit)
  );

  gomera_lane u_lane1 (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .scan_in            (mem_data_in[1]),
    .scan_out           (lane_scan_out[1]),
    .lane_stall         (lane_stall),
    .fetch_valid        (lane_fetch_valid[1]),
    .fetch_addr         (lane_fetch_addr[63:32]),
    .fetch_return_valid (fetch_return_valid),
    .fetch_return_instr (fetch_return_instr),
    .fetch_return_error (fetch_return_error),
    .fetch_fault        (lane_fetch_fault[1]),
    .data_valid         (lane_data_valid[1]),
    .data_write         (lane_data_write[1]),
    .data_signed        (lane_data_signed[1]),
    .data_fence         (lane_data_fence[1]),
    .data_addr          (lane_data_addr[63:32]),
    .data_wdata         (lane_data_wdata[63:32]),
    .data_strb          (lane_data_strb[7:4]),
    .data_size          (lane_data_size[3:2]),
    .load_return_valid  (load_return_valid),
    .load_return_data   (load_return_data),
    .load_return_error  (load_return_error),
    .irq                (irq),
    .resync_flush       (resync_flush),
    .resync_hold        (resync_hold),
    .state_read_index   (state_read_index),
    .state_read_data    (lane_state_read_data[127:64]),
    .state_write_enable (state_write_enable),
    .state_write_index  (state_write_index),
    .state_write_mask   (state_write_mask),
    .state_write_data   (state_write_data),
    .inject_enable      (inject_enable[1]),
    .inject_target      (inject_target),
    .inject_bit         (inject_bit)
  );

  gomera_lane u_lane2 (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .scan_in            (mem_data_in[2]),
    .scan_out           (lane_scan_out[2]),
    .lane_stall         (lane_stall),
    .fetch_valid        (lane_fetch_valid[2]),
    .fetch_addr         (lane_fetch_addr[95:64]),
    .fetch_return_valid (fetch_return_valid),
    .fetch_return_instr (fetch_return_instr),
    .fetch_return_error (fetch_return_error),
    .fetch_fault        (lane_fetch_fault[2]),
    .data_valid         (lane_data_valid[2]),
    .data_write         (lane_data_write[2]),
    .data_signed        (lane_data_signed[2]),
    .data_fence         (lane_data_fence[2]),
    .data_addr          (lane_data_addr[95:64]),
    .data_wdata         (lane_data_wdata[95:64]),
    .data_strb          (lane_data_strb[11:8]),
    .data_size          (lane_data_size[5:4]),
    .load_return_valid  (load_return_valid),
    .load_return_data   (load_return_data),
    .load_return_error  (load_return_error),
    .irq                (irq),
    .resync_flush       (resync_flush),
    .resync_hold        (resync_hold),
    .state_read_index   (state_read_index),
    .state_read_data    (lane_state_read_data[191:128]),
    .state_write_enable (state_write_enable),
    .state_write_index  (state_write_index),
    .state_write_mask   (state_write_mask),
    .state_write_data   (state_write_data),
    .inject_enable      (inject_enable[2]),
    .inject_target      (inject_target),
    .inject_bit         (inject_bit)
  );

  // ==========================================================================
  // Voter and resync
  // ==========================================================================

  wire        voted_fetch_valid;
  wire [31:0] voted_fetch_addr;
  wire        voted_data_valid;
  wire        voted_data_write;
  wire        voted_data_signed;
  wire        voted_data_fence;
  wire [31:0] voted_data_addr;
  wire [31:0] voted_data_wdata;
  wire [6:0]  voted_data_check;
  wire [3:0]  voted_data_strb;
  wire [1:0]  voted_data_size;
  wire        voted_data_parity;
  wire        voted_fetch_fault;
  wire        lsu_hold;
  wire        icache_hold;
  wire [2:0]  lane_mismatch;
  wire        resync_done;
  wire        lockstep_fatal;

  gomera_voter u_voter (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .lane_fetch_valid     (lane_fetch_valid),
    .lane_fetch_addr      (lane_fetch_addr),
    .lane_data_valid      (lane_data_valid),
    .lane_data_write      (lane_data_write),
    .lane_data_signed     (lane_data_signed),
    .lane_data_fence      (lane_data_fence),
    .lane_data_addr       (lane_data_addr),
    .lane_data_wdata      (lane_data_wdata),
    .lane_data_strb       (lane_data_strb),
    .lane_data_size       (lane_data_size),
    .lane_fetch_fault     (lane_fetch_fault),
    .lsu_hold             (lsu_hold),
    .icache_hold          (icache_hold),
    .lane_stall           (lane_stall),
    .fetch_valid          (voted_fetch_valid),
    .fetch_addr           (voted_fetch_addr),
    .data_valid           (voted_data_valid),
    .data_write           (voted_data_write),
    .data_signed          (voted_data_signed),
    .data_fence           (voted_data_fence),
    .data_addr            (voted_data_addr),
    .data_wdata           (voted_data_wdata),
    .data_check           (voted_data_check),
    .data_strb            (voted_data_strb),
    .data_size            (voted_data_size),
    .data_parity          (voted_data_parity),
    .fetch_fault          (voted_fetch_fault),
    .resync_flush         (resync_flush),
    .resync_hold          (resync_hold),
    .state_read_index     (state_read_index),
    .lane_state_read_data (lane_state_read_data),
    .state_write_enable   (state_write_enable),
    .state_write_index    (state_write_index),
    .state_write_mask     (state_write_mask),
    .state_write_data     (state_write_data),
    .mismatch             (lane_mismatch),
    .resync_done          (resync_done),
    .lockstep_fatal       (lockstep_fatal)
  );

  // ==========================================================================
  // Memories
  // ==========================================================================

  // D-cache data macro k is way k/2, bank k%2
  wire [3:0]   dcache_data_enable;
  wire [3:0]   dcache_data_write;
  wire [31:0]  dcache_data_addr;
  wire [155:0] dcache_data_wdata;
  wire [155:0] dcache_data_rdata;
  wire         dcache_tag_enable;
  wire         dcache_tag_write;
  wire [7:0]   dcache_tag_addr;
  wire [51:0]  dcache_tag_wdata;
  wire [51:0]  dcache_tag_rdata;
  wire [1:0]   icache_data_enable;
  wire [1:0]   icache_data_write;
  wire [15:0]  icache_data_addr;
  wire [77:0]  icache_data_wdata;
  wire [77:0]  icache_data_rdata;
  wire         icache_tag_enable;
  wire         icache_tag_write;
  wire [7:0]   icache_tag_addr;
  wire [27:0]  icache_tag_wdata;
  wire [27:0]  icache_tag_rdata;

  // BIST port, common to all eight macros
  wire         bist_enable;
  wire         bist_men;
  wire         bist_wen;
  wire         bist_ren;
  wire [7:0]   bist_addr;
  wire [63:0]  bist_wdata;
  wire [47:0]  dcache_data_w0b0_dout;
  wire [47:0]  dcache_data_w0b1_dout;
  wire [47:0]  dcache_data_w1b0_dout;
  wire [47:0]  dcache_data_w1b1_dout;
  wire [63:0]  dcache_tag_dout;
  wire [47:0]  icache_data_b0_dout;
  wire [47:0]  icache_data_b1_dout;
  wire [31:0]  icache_tag_dout;

  gomera_sram_256x48 u_dcache_data_w0b0 (
    .clk         (clk),
    .enable      (dcache_data_enable[0]),
    .write       (dcache_data_write[0]),
    .addr        (dcache_data_addr[7:0]),
    .wdata       ({9'd0, dcache_data_wdata[38:0]}),
    .rdata       (dcache_data_w0b0_dout),
    .bist_enable (bist_enable),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata[47:0])
  );

  gomera_sram_256x48 u_dcache_data_w0b1 (
    .clk         (clk),
    .enable      (dcache_data_enable[1]),
    .write       (dcache_data_write[1]),
    .addr        (dcache_data_addr[15:8]),
    .wdata       ({9'd0, dcache_data_wdata[77:39]}),
    .rdata       (dcache_data_w0b1_dout),
    .bist_enable (bist_enable),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata[47:0])
  );

  gomera_sram_256x48 u_dcache_data_w1b0 (
    .clk         (clk),
    .enable      (dcache_data_enable[2]),
    .write       (dcache_data_write[2]),
    .addr        (dcache_data_addr[23:16]),
    .wdata       ({9'd0, dcache_data_wdata[116:78]}),
    .rdata       (dcache_data_w1b0_dout),
    .bist_enable (bist_enable),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata[47:0])
  );

  gomera_sram_256x48 u_dcache_data_w1b1 (
    .clk         (clk),
    .enable      (dcache_data_enable[3]),
    .write       (dcache_data_write[3]),
    .addr        (dcache_data_addr[31:24]),
    .wdata       ({9'd0, dcache_data_wdata[155:117]}),
    .rdata       (dcache_data_w1b1_dout),
    .bist_enable (bist_enable),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata[47:0])
  );

  gomera_sram_256x64 u_dcache_tag (
    .clk         (clk),
    .enable      (dcache_tag_enable),
    .write       (dcache_tag_write),
    .addr        (dcache_tag_addr),
    .wdata       ({12'd0, dcache_tag_wdata}),
    .rdata       (dcache_tag_dout),
    .bist_enable (bist_enable),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata)
  );

  gomera_sram_256x48 u_icache_data_b0 (
    .clk         (clk),
    .enable      (icache_data_enable[0]),
    .write       (icache_data_write[0]),
    .addr        (icache_data_addr[7:0]),
    .wdata       ({9'd0, icache_data_wdata[38:0]}),
    .rdata       (icache_data_b0_dout),
    .bist_enable (bist_enable),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata[47:0])
  );

  gomera_sram_256x48 u_icache_data_b1 (
    .clk         (clk),
    .enable      (icache_data_enable[1]),
    .write       (icache_data_write[1]),
    .addr        (icache_data_addr[15:8]),
    .wdata       ({9'd0, icache_data_wdata[77:39]}),
    .rdata       (icache_data_b1_dout),
    .bist_enable (bist_enable),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata[47:0])
  );

  gomera_sram_256x32 u_icache_tag (
    .clk         (clk),
    .enable      (icache_tag_enable),
    .write       (icache_tag_write),
    .addr        (icache_tag_addr),
    .wdata       ({4'd0, icache_tag_wdata}),
    .rdata       (icache_tag_dout),
    .bist_enable (bist_enable),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata[31:0])
  );

  assign dcache_data_rdata = {dcache_data_w1b1_dout[38:0],
                              dcache_data_w1b0_dout[38:0],
                              dcache_data_w0b1_dout[38:0],
                              dcache_data_w0b0_dout[38:0]};
  assign dcache_tag_rdata  = dcache_tag_dout[51:0];
  assign icache_data_rdata = {icache_data_b1_dout[38:0],
                              icache_data_b0_dout[38:0]};
  assign icache_tag_rdata  = icache_tag_dout[27:0];

  // ==========================================================================
  // Load-store unit
  // ==========================================================================

  wire        lsu_mem_request_valid;
  wire        lsu_mem_request_ready;
  wire [1:0]  lsu_mem_request_kind;
  wire [31:0] lsu_mem_request_addr;
  wire [31:0] lsu_mem_request_wdata;
  wire [6:0]  lsu_mem_request_wcheck;
  wire [3:0]  lsu_mem_request_strb;
  wire        lsu_mem_request_parity;
  wire        lsu_mem_response_valid;
  wire [63:0] lsu_mem_response_data;
  wire [3:0]  lsu_mem_response_error;
  wire        lsu_mem_write_done;
  wire        lsu_mem_write_error;
  wire        status_request_valid;
  wire        status_request_write;
  wire [9:0]  status_request_addr;
  wire [31:0] status_request_wdata;
  wire [31:0] status_response_data;
  wire        icache_invalidate;
  wire        icache_invalidate_done;
  wire        check_mask_arm;
  wire [1:0]  check_mask_target;
  wire [6:0]  check_mask;
  wire        dcache_mask_used;
  wire        icache_mask_used;
  wire [15:0] scrub_interval;
  wire        dcache_corrected;
  wire        dcache_uncorrectable;
  wire        load_error;
  wire [31:0] load_error_addr;
  wire        store_error;
  wire [31:0] store_error_addr;

  gomera_lsu #(
    .SB_DEPTH (SB_DEPTH)
  ) u_lsu (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .scan_en                (scan_en),
    .request_valid          (voted_data_valid),
    .request_write          (voted_data_write),
    .request_signed         (voted_data_signed),
    .request_fence          (voted_data_fence),
    .request_addr           (voted_data_addr),
    .request_wdata          (voted_data_wdata),
    .request_check          (voted_data_check),
    .request_strb           (voted_data_strb),
    .request_size           (voted_data_size),
    .request_parity         (voted_data_parity),
    .hold                   (lsu_hold),
    .load_return_valid      (load_return_valid),
    .load_return_data       (load_return_data),
    .load_return_error      (load_return_error),
    .data_enable            (dcache_data_enable),
    .data_write             (dcache_data_write),
    .data_addr              (dcache_data_addr),
    .data_wdata             (dcache_data_wdata),
    .data_rdata             (dcache_data_rdata),
    .tag_enable             (dcache_tag_enable),
    .tag_write              (dcache_tag_write),
    .tag_addr               (dcache_tag_addr),
    .tag_wdata              (dcache_tag_wdata),
    .tag_rdata              (dcache_tag_rdata),
    .mem_request_valid      (lsu_mem_request_valid),
    .mem_request_ready      (lsu_mem_request_ready),
    .mem_request_kind       (lsu_mem_request_kind),
    .mem_request_addr       (lsu_mem_request_addr),
    .mem_request_wdata      (lsu_mem_request_wdata),
    .mem_request_wcheck     (lsu_mem_request_wcheck),
    .mem_request_strb       (lsu_mem_request_strb),
    .mem_request_parity     (lsu_mem_request_parity),
    .mem_response_valid     (lsu_mem_response_valid),
    .mem_response_data      (lsu_mem_response_data),
    .mem_response_error     (lsu_mem_response_error),
    .mem_write_done         (lsu_mem_write_done),
    .mem_write_error        (lsu_mem_write_error),
    .status_request_valid   (status_request_valid),
    .status_request_write   (status_request_write),
    .status_request_addr    (status_request_addr),
    .status_request_wdata   (status_request_wdata),
    .status_response_data   (status_response_data),
    .icache_invalidate      (icache_invalidate),
    .icache_invalidate_done (icache_invalidate_done),
    .check_mask_arm         (check_mask_arm),
    .check_mask_target      (check_mask_target),
    .check_mask             (check_mask),
    .check_mask_used        (dcache_mask_used),
    .scrub_interval         (scrub_interval),
    .corrected              (dcache_corrected),
    .uncorrectable          (dcache_uncorrectable),
    .load_error             (load_error),
    .load_error_addr        (load_error_addr),
    .store_error            (store_error),
    .store_error_addr       (store_error_addr)
  );

  // ==========================================================================
  // Instruction cache
  // ==========================================================================

  wire        icache_fill_valid;
  wire        icache_fill_ready;
  wire [31:0] icache_fill_addr;
  wire        icache_fill_response_valid;
  wire [63:0] icache_fill_response_data;
  wire [3:0]  icache_fill_response_error;
  wire        icache_corrected;
  wire        icache_uncorrectable;

  gomera_icache u_icache (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .request_valid        (voted_fetch_valid),
    .request_addr         (voted_fetch_addr),
    .hold                 (icache_hold),
    .return_valid         (fetch_return_valid),
    .return_instr         (fetch_return_instr),
    .return_error         (fetch_return_error),
    .data_enable          (icache_data_enable),
    .data_write           (icache_data_write),
    .data_addr            (icache_data_addr),
    .data_wdata           (icache_data_wdata),
    .data_rdata           (icache_data_rdata),
    .tag_enable           (icache_tag_enable),
    .tag_write            (icache_tag_write),
    .tag_addr             (icache_tag_addr),
    .tag_wdata            (icache_tag_wdata),
    .tag_rdata            (icache_tag_rdata),
    .fill_valid           (icache_fill_valid),
    .fill_ready           (icache_fill_ready),
    .fill_addr            (icache_fill_addr),
    .fill_response_valid  (icache_fill_response_valid),
    .fill_response_data   (icache_fill_response_data),
    .fill_response_error  (icache_fill_response_error),
    .invalidate           (icache_invalidate),
    .invalidate_done      (icache_invalidate_done),
    .check_mask_arm       (check_mask_arm),
    .check_mask_target    (check_mask_target),
    .check_mask           (check_mask),
    .check_mask_used      (icache_mask_used),
    .scrub_interval       (scrub_interval),
    .corrected            (icache_corrected),
    .uncorrectable        (icache_uncorrectable)
  );

  // ==========================================================================
  // External memory controller
  // ==========================================================================

  wire [15:0] bus_data_out;
  wire        bus_data_oe;
  wire [5:0]  bus_check_out;
  wire        bus_corrected;
  wire        bus_uncorrectable;

  gomera_memctl u_memctl (
    .clk                        (clk),
    .rst_n                      (core_rst_n),
    .bus_launch                 (bus_launch),
    .bus_capture                (bus_capture),
    .lsu_request_valid          (lsu_mem_request_valid),
    .lsu_request_ready          (lsu_mem_request_ready),
    .lsu_request_kind           (lsu_mem_request_kind),
    .lsu_request_addr           (lsu_mem_request_addr),
    .lsu_request_wdata          (lsu_mem_request_wdata),
    .lsu_request_wcheck         (lsu_mem_request_wcheck),
    .lsu_request_strb           (lsu_mem_request_strb),
    .lsu_request_parity         (lsu_mem_request_parity),
    .lsu_response_valid         (lsu_mem_response_valid),
    .lsu_response_data          (lsu_mem_response_data),
    .lsu_response_error         (lsu_mem_response_error),
    .lsu_write_done             (lsu_mem_write_done),
    .lsu_write_error            (lsu_mem_write_error),
    .fill_valid                 (icache_fill_valid),
    .fill_ready                 (icache_fill_ready),
    .fill_addr                  (icache_fill_addr),
    .fill_response_valid        (icache_fill_response_valid),
    .fill_response_data         (icache_fill_response_data),
    .fill_response_error        (icache_fill_response_error),
    .mem_ce_n                   (mem_ce_n),
    .mem_oe_n                   (mem_oe_n),
    .mem_we_n                   (mem_we_n),
    .mem_addr                   (mem_addr),
    .mem_data_out               (bus_data_out),
    .mem_data_oe                (bus_data_oe),
    .mem_data_in                (mem_data_in),
    .mem_check_out              (bus_check_out),
    .mem_check_in               (mem_check_in),
    .corrected                  (bus_corrected),
    .uncorrectable              (bus_uncorrectable)
  );

  // ==========================================================================
  // SPI port, status registers and memory BIST
  // ==========================================================================

  wire        register_request_valid;
  wire        register_request_write;
  wire [6:0]  register_request_addr;
  wire [31:0] register_request_wdata;
  wire        register_response_valid;
  wire [31:0] register_response_data;
  wire        mbist_start;
  wire        mbist_busy;
  wire        mbist_done;
  wire [7:0]  mbist_fail;

  gomera_spi u_spi (
    .clk                     (clk),
    .chip_rst_n              (chip_rst_n),
    .sck_clk                 (sck_clk),
    .sck_rst_n               (sck_rst_n),
    .spi_cs_n                (spi_cs_n),
    .spi_mosi                (spi_mosi),
    .spi_miso                (spi_miso),
    .register_request_valid  (register_request_valid),
    .register_request_write  (register_request_write),
    .register_request_addr   (register_request_addr),
    .register_request_wdata  (register_request_wdata),
    .register_response_valid (register_response_valid),
    .register_response_data  (register_response_data)
  );

  gomera_status u_status (
    .clk                     (clk),
    .chip_rst_n              (chip_rst_n),
    .core_rst_n              (core_rst_n),
    .register_request_valid  (register_request_valid),
    .register_request_write  (register_request_write),
    .register_request_addr   (register_request_addr),
    .register_request_wdata  (register_request_wdata),
    .register_response_valid (register_response_valid),
    .register_response_data  (register_response_data),
    .cpu_request_valid       (status_request_valid),
    .cpu_request_write       (status_request_write),
    .cpu_request_addr        (status_request_addr),
    .cpu_request_wdata       (status_request_wdata),
    .cpu_response_data       (status_response_data),
    .dcache_corrected        (dcache_corrected),
    .dcache_uncorrectable    (dcache_uncorrectable),
    .icache_corrected        (icache_corrected),
    .icache_uncorrectable    (icache_uncorrectable),
    .bus_corrected           (bus_corrected),
    .bus_uncorrectable       (bus_uncorrectable),
    .fetch_error             (voted_fetch_fault),
    .load_error              (load_error),
    .load_error_addr         (load_error_addr),
    .store_error             (store_error),
    .store_error_addr        (store_error_addr),
    .lane_mismatch           (lane_mismatch),
    .resync_done             (resync_done),
    .lockstep_fatal          (lockstep_fatal),
    .mbist_busy              (mbist_busy),
    .mbist_done              (mbist_done),
    .mbist_fail              (mbist_fail),
    .dcache_mask_used        (dcache_mask_used),
    .icache_mask_used        (icache_mask_used),
    .irq                     (irq),
    .error_flag              (error_flag),
    .core_hold               (core_hold),
    .mbist_start             (mbist_start),
    .inject_enable           (inject_enable),
    .inject_target           (inject_target),
    .inject_bit              (inject_bit),
    .check_mask_arm          (check_mask_arm),
    .check_mask_target       (check_mask_target),
    .check_mask              (check_mask),
    .scrub_interval          (scrub_interval)
  );

  gomera_mbist u_mbist (
    .clk              (clk),
    .rst_n            (chip_rst_n),
    .start            (mbist_start),
    .busy             (mbist_busy),
    .done             (mbist_done),
    .fail             (mbist_fail),
    .active           (mbist_active),
    .bist_enable      (bist_enable),
    .bist_men         (bist_men),
    .bist_wen         (bist_wen),
    .bist_ren         (bist_ren),
    .bist_addr        (bist_addr),
    .bist_wdata       (bist_wdata),
    .dcache_w0b0_dout (dcache_data_w0b0_dout),
    .dcache_w0b1_dout (dcache_data_w0b1_dout),
    .dcache_w1b0_dout (dcache_data_w1b0_dout),
    .dcache_w1b1_dout (dcache_data_w1b1_dout),
    .dcache_tag_dout  (dcache_tag_dout),
    .icache_b0_dout   (icache_data_b0_dout),
    .icache_b1_dout   (icache_data_b1_dout),
    .icache_tag_dout  (icache_tag_dout)
  );

  // ==========================================================================
  // Bus pads and scan access
  // ==========================================================================

  // Test mode takes mem_data[3:0] as chain inputs and mem_data[7:4] as
  // chain outputs. The flow stitches the top-level flops between each
  // lane's chain and its output, and builds chain 3 from top flops alone.
  wire [3:0] scan_out;

  assign scan_out = {1'b0, lane_scan_out};

  assign mem_data_out[3:0]  = bus_data_out[3:0];
  assign mem_data_out[7:4]  = test_mode ? scan_out : bus_data_out[7:4];
  assign mem_data_out[15:8] = bus_data_out[15:8];
  assign mem_data_oe[3:0]   = {4{bus_data_oe & ~test_mode}};
  assign mem_data_oe[7:4]   = {4{bus_data_oe | test_mode}};
  assign mem_data_oe[15:8]  = {8{bus_data_oe}};
  assign mem_check_out      = bus_check_out;
  assign mem_check_oe       = {6{bus_data_oe}};

endmodule
