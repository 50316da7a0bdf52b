// ----------------------------------------------------------------------------
// gomera_lane.v  RV32E lockstep lane
// ----------------------------------------------------------------------------

module gomera_lane (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire        scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire        scan_out,
  input  wire        lane_stall,
  output wire        fetch_valid,
  output wire [31:0] fetch_addr,
  input  wire        fetch_return_valid,
  input  wire [31:0] fetch_return_instr,
  input  wire        fetch_return_error,
  output reg         fetch_fault,
  output wire        data_valid,
  output wire        data_write,
  output wire        data_signed,
  output wire        data_fence,
  output wire [31:0] data_addr,
  output wire [31:0] data_wdata,
  output wire [3:0]  data_strb,
  output wire [1:0]  data_size,
  input  wire        load_return_valid,
  input  wire [31:0] load_return_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire        load_return_error,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire        irq,
  input  wire        resync_flush,
  input  wire        resync_hold,
  input  wire [3:0]  state_read_index,
  output reg  [63:0] state_read_data,
  input  wire        state_write_enable,
  input  wire [3:0]  state_write_index,
  input  wire [1:0]  state_write_mask,
  input  wire [63:0] state_write_data,
  input  wire        inject_enable,
  input  wire [4:0]  inject_target,
  input  wire [4:0]  inject_bit
);

  // The flow stitches the scan chain
  assign scan_out = 1'b0;

  // ==========================================================================
  // Stall clock gate
  // ==========================================================================

  // The gated pipeline holds while lane_stall is high. The flush cycle
  // still clocks it, because resync_hold (and so lane_stall) rises together
  // with resync_flush, and the flush must empty the stages while writeback
  // completes.
  //
  // Reset opens the gate through its test enable, so that the stages are
  // clocked while rst_n is low, with lane_stall high too. In simulation a
  // clear that is asserted from power-up acts only on a clock edge. The
  // functional enable keeps its timing.
  wire pipe_clk;
  wire advance;

  gomera_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (~lane_stall | resync_flush),
    .test_enable (scan_en | ~rst_n),
    .gated_clk   (pipe_clk)
  );

  assign advance = ~lane_stall & ~resync_flush;

  // ==========================================================================
  // Stage signals
  // ==========================================================================

  wire        supply_valid;
  wire [31:0] supply_instr;
  wire        supply_fault;
  wire        supply_error;
  wire [31:2] supply_pc;
  wire        take;

  wire [3:0]  read_a_index;
  wire [31:0] read_a_data;
  wire [3:0]  read_b_index;
  wire [31:0] read_b_data;

  wire        execute_valid;
  wire [31:2] execute_next_pc;
  wire        execute_next_in_range;
  wire [31:0] execute_operand_a;
  wire [31:0] execute_operand_b;
  wire [31:0] execute_auxiliary;
  wire [5:0]  execute_forward;
  wire [3:0]  execute_operation;
  wire [3:0]  execute_rd;
  wire        execute_rd_write;
  wire        execute_branch;
  wire [2:0]  execute_condition;
  wire        execute_jal;
  wire        execute_jalr;
  wire        execute_load;
  wire        execute_store;
  wire [1:0]  execute_size;
  wire        execute_unsigned;
  wire        execute_fence;
  wire        execute_csr;
  wire [1:0]  execute_csr_op;
  wire [3:0]  execute_csr_index;
  wire        execute_csr_write;
  wire        execute_mret;
  wire        execute_trap;
  wire [3:0]  execute_cause;
  wire        execute_fetch_error;

  wire        redirect_execute;
  wire [31:2] redirect_execute_target;
  wire        redirect_execute_in_range;
  wire        fence_issue;

  wire        memory_valid;
  wire [3:0]  memory_rd;
  wire        memory_rd_write;
  wire        memory_load;
  wire        memory_fence;
  wire        memory_csr;
  wire [1:0]  memory_csr_op;
  wire [3:0]  memory_csr_index;
  wire        memory_csr_write;
  wire        memory_mret;
  wire        memory_trap;
  wire        memory_interrupt;
  wire [3:0]  memory_cause;
  wire        memory_fetch_error;
  wire [31:2] memory_next_pc;

  wire        writeback_write;
  wire [3:0]  writeback_rd;
  wire [31:0] writeback_result;

  wire        return_write;
  wire [3:0]  return_index;
  wire [31:0] return_data;
  wire [15:1] scoreboard;
  wire [3:0]  outstanding;
  wire        fence_sent;
  wire        fence_wait;

  wire [31:0] csr_read_data;
  wire        interrupt_enable;
  wire [31:2] trap_vector;
  wire [31:2] return_pc;
  wire [31:2] resume_pc;

  wire [63:0] register_pair;
  wire [63:0] csr_pair;

  // ==========================================================================
  // Memory stage commit
  // ==========================================================================

  // An instruction leaving the memory stage commits: its request was
  // accepted in the same cycle, and a trap or mret redirects fetch here.
  wire        commit;
  wire        redirect_memory;
  wire [31:2] redirect_memory_target;
  wire        redirect;
  wire        kill;
  wire        data_accept;

  assign commit                 = advance & memory_valid;
  assign redirect_memory        = commit & (memory_trap | memory_mret);
  assign redirect_memory_target = memory_trap ? trap_vector : return_pc;

  assign redirect = redirect_memory | redirect_execute;
  assign kill     = resync_flush | redirect;

  assign data_accept = data_valid & ~lane_stall & ~resync_flush & ~resync_hold;

  // A fault on a bad instruction word is reported once, the cycle after it
  // commits. A flushed fault is refetched and reported when it commits.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_fault <= 1'b0;
    end else begin
      fetch_fault <= commit & memory_fetch_error;
    end
  end

  // ==========================================================================
  // State port decode
  // ==========================================================================

  wire        snapshot_enable;
  wire        word_zero_write;
  wire [3:0]  in_flight;
  wire        inject_pc;
  wire        inject_register;

  assign snapshot_enable = state_read_index == 4'd0;
  assign word_zero_write = state_write_enable & (state_write_index == 4'd0) & state_write_mask[0];

  assign inject_pc       = inject_enable & (inject_target == 5'd0);
  assign inject_register = inject_enable & ~inject_target[4] & (inject_target[3:0] != 4'd0);

  // ==========================================================================
  // Fetch
  // ==========================================================================

  gomera_lane_fetch u_fetch (
    .clk                (clk),
    .rst_n              (rst_n),
    .lane_stall         (lane_stall),
    .resync_flush       (resync_flush),
    .resync_hold        (resync_hold),
    .state_write_enable (state_write_enable),
    .fetch_valid        (fetch_valid),
    .fetch_addr         (fetch_addr),
    .fetch_return_valid (fetch_return_valid),
    .fetch_return_instr (fetch_return_instr),
    .fetch_return_error (fetch_return_error),
    .redirect_memory    (redirect_memory),
    .memory_target      (redirect_memory_target),
    .redirect_execute   (redirect_execute),
    .execute_target     (redirect_execute_target),
    .execute_in_range   (redirect_execute_in_range),
    .redirect_hold      (fence_issue),
    .resume_pc          (resume_pc),
    .fence_wait         (fence_wait),
    .supply_valid       (supply_valid),
    .supply_instr       (supply_instr),
    .supply_fault       (supply_fault),
    .supply_error       (supply_error),
    .supply_pc          (supply_pc),
    .take               (take),
    .snapshot_enable    (snapshot_enable),
    .in_flight          (in_flight),
    .in_flight_write    (word_zero_write),
    .in_flight_written  (state_write_data[19:16]),
    .inject_enable      (inject_pc),
    .inject_bit         (inject_bit)
  );

  // ==========================================================================
  // Decode
  // ==========================================================================

  gomera_lane_decode u_decode (
    .pipe_clk              (pipe_clk),
    .rst_n                 (rst_n),
    .advance               (advance),
    .kill                  (kill),
    .supply_valid          (supply_valid),
    .supply_instr          (supply_instr),
    .supply_fault          (supply_fault),
    .supply_error          (supply_error),
    .supply_pc             (supply_pc),
    .take                  (take),
    .read_a_index          (read_a_index),
    .read_a_data           (read_a_data),
    .read_b_index          (read_b_index),
    .read_b_data           (read_b_data),
    .writeback_write       (writeback_write),
    .writeback_rd          (writeback_rd),
    .writeback_result      (writeback_result),
    .return_write          (return_write),
    .return_index          (return_index),
    .return_data           (return_data),
    .scoreboard            (scoreboard),
    .outstanding           (outstanding),
    .memory_valid          (memory_valid),
    .memory_rd             (memory_rd),
    .memory_rd_write       (memory_rd_write),
    .memory_load           (memory_load),
    .memory_fence          (memory_fence),
    .execute_valid         (execute_valid),
    .execute_next_pc       (execute_next_pc),
    .execute_next_in_range (execute_next_in_range),
    .execute_operand_a     (execute_operand_a),
    .execute_operand_b     (execute_operand_b),
    .execute_auxiliary     (execute_auxiliary),
    .execute_forward       (execute_forward),
    .execute_operation     (execute_operation),
    .execute_rd            (execute_rd),
    .execute_rd_write      (execute_rd_write),
    .execute_branch        (execute_branch),
    .execute_condition     (execute_condition),
    .execute_jal           (execute_jal),
    .execute_jalr          (execute_jalr),
    .execute_load          (execute_load),
    .execute_store         (execute_store),
    .execute_size          (execute_size),
    .execute_unsigned      (execute_unsigned),
    .execute_fence         (execute_fence),
    .execute_csr           (execute_csr),
    .execute_csr_op        (execute_csr_op),
    .execute_csr_index     (execute_csr_index),
    .execute_csr_write     (execute_csr_write),
    .execute_mret          (execute_mret),
    .execute_trap          (execute_trap),
    .execute_cause         (execute_cause),
    .execute_fetch_error   (execute_fetch_error)
  );

  // ==========================================================================
  // Execute, memory and writeback
  // ==========================================================================

  gomera_lane_execute u_execute (
    .pipe_clk                (pipe_clk),
    .rst_n                   (rst_n),
    .advance                 (advance),
    .resync_flush            (resync_flush),
    .irq                     (irq),
    .interrupt_enable        (interrupt_enable),
    .execute_valid           (execute_valid),
    .execute_next_pc         (execute_next_pc),
    .execute_next_in_range    (execute_next_in_range),
    .execute_operand_a       (execute_operand_a),
    .execute_operand_b       (execute_operand_b),
    .execute_auxiliary       (execute_auxiliary),
    .execute_forward         (execute_forward),
    .execute_operation       (execute_operation),
    .execute_rd              (execute_rd),
    .execute_rd_write        (execute_rd_write),
    .execute_branch          (execute_branch),
    .execute_condition       (execute_condition),
    .execute_jal             (execute_jal),
    .execute_jalr            (execute_jalr),
    .execute_load            (execute_load),
    .execute_store           (execute_store),
    .execute_size            (execute_size),
    .execute_unsigned        (execute_unsigned),
    .execute_fence           (execute_fence),
    .execute_csr             (execute_csr),
    .execute_csr_op          (execute_csr_op),
    .execute_csr_index       (execute_csr_index),
    .execute_csr_write       (execute_csr_write),
    .execute_mret            (execute_mret),
    .execute_trap            (execute_trap),
    .execute_cause           (execute_cause),
    .execute_fetch_error     (execute_fetch_error),
    .redirect_execute        (redirect_execute),
    .redirect_execute_target (redirect_execute_target),
    .redirect_in_range       (redirect_execute_in_range),
    .fence_issue             (fence_issue),
    .data_valid              (data_valid),
    .data_write              (data_write),
    .data_signed             (data_signed),
    .data_fence              (data_fence),
    .data_addr               (data_addr),
    .data_wdata              (data_wdata),
    .data_strb               (data_strb),
    .data_size               (data_size),
    .memory_valid            (memory_valid),
    .memory_rd               (memory_rd),
    .memory_rd_write         (memory_rd_write),
    .memory_load             (memory_load),
    .memory_fence            (memory_fence),
    .memory_csr              (memory_csr),
    .memory_csr_op           (memory_csr_op),
    .memory_csr_index        (memory_csr_index),
    .memory_csr_write        (memory_csr_write),
    .memory_mret             (memory_mret),
    .memory_trap             (memory_trap),
    .memory_interrupt        (memory_interrupt),
    .memory_cause            (memory_cause),
    .memory_fetch_error      (memory_fetch_error),
    .memory_next_pc          (memory_next_pc),
    .csr_read_data           (csr_read_data),
    .writeback_write         (writeback_write),
    .writeback_rd            (writeback_rd),
    .writeback_result        (writeback_result)
  );

  // ==========================================================================
  // Loads
  // ==========================================================================

  gomera_lane_loads u_loads (
    .clk                (clk),
    .rst_n              (rst_n),
    .load_return_valid  (load_return_valid),
    .load_return_data   (load_return_data),
    .push               (data_accept & (memory_load | memory_fence)),
    .push_index         (memory_fence ? 4'd0 : memory_rd),
    .push_fence         (memory_fence),
    .fence_issue        (fence_issue),
    .resync_flush       (resync_flush),
    .snapshot_enable    (snapshot_enable),
    .scoreboard_write   (word_zero_write),
    .scoreboard_written (state_write_data[15:1]),
    .fence_written      (state_write_data[20]),
    .count_written      (state_write_data[24:21]),
    .return_write       (return_write),
    .return_index       (return_index),
    .return_data        (return_data),
    .scoreboard         (scoreboard),
    .outstanding        (outstanding),
    .fence_sent         (fence_sent),
    .fence_wait         (fence_wait)
  );

  // ==========================================================================
  // CSRs
  // ==========================================================================

  gomera_lane_csr u_csr (
    .clk                (clk),
    .rst_n              (rst_n),
    .irq                (irq),
    .commit             (commit),
    .trap               (memory_trap),
    .interrupt          (memory_interrupt),
    .cause              (memory_cause),
    .next_pc            (memory_next_pc),
    .value              (data_addr),
    .mret               (memory_mret),
    .csr                (memory_csr),
    .csr_write          (memory_csr_write),
    .csr_op             (memory_csr_op),
    .csr_index          (memory_csr_index),
    .csr_read_data      (csr_read_data),
    .interrupt_enable   (interrupt_enable),
    .trap_vector        (trap_vector),
    .return_pc          (return_pc),
    .resume_pc          (resume_pc),
    .state_write_enable (state_write_enable),
    .state_write_index  (state_write_index),
    .state_write_mask   (state_write_mask),
    .state_write_data   (state_write_data),
    .state_read_pair    (state_read_index[2:0]),
    .state_read_data    (csr_pair)
  );

  // ==========================================================================
  // Register file
  // ==========================================================================

  gomera_lane_regfile u_regfile (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .read_a_index  (read_a_index),
    .read_a_data   (read_a_data),
    .read_b_index  (read_b_index),
    .read_b_data   (read_b_data),
    .pair_index    (state_read_index[2:0]),
    .pair_data     (register_pair),
    .write_enable  (writeback_write),
    .write_index   (writeback_rd),
    .write_data    (writeback_result),
    .return_enable (return_write),
    .return_index  (return_index),
    .return_data   (return_data),
    .state_enable  (state_write_enable & ~state_write_index[3]),
    .state_index   (state_write_index[2:0]),
    .state_mask    (state_write_mask),
    .state_data    (state_write_data),
    .inject_enable (inject_register),
    .inject_index  (inject_target[3:0]),
    .inject_bit    (inject_bit)
  );

  // ==========================================================================
  // State read register
  // ==========================================================================

  // Word 0 holds the scoreboard in bits 15:1, the count of fetches in
  // flight in bits 19:16 and the accepted FENCE.I in bit 20, so that a lane
  // whose fetch request or fence alone went missing or alone went out takes
  // the voted state.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_read_data <= 64'd0;
    end else if (state_read_index[3]) begin
      state_read_data <= csr_pair;
    end else if (state_read_index == 4'd0) begin
      state_read_data <= {register_pair[63:32], 7'd0, outstanding, fence_sent, in_flight, scoreboard, 1'b0};
    end else begin
      state_read_data <= register_pair;
    end
  end

endmodule
