// ----------------------------------------------------------------------------
// gomera_lane_execute.v  Lane execute, memory and writeback registers
// ----------------------------------------------------------------------------

module gomera_lane_execute (
  input  wire        pipe_clk,
  input  wire        rst_n,
  input  wire        advance,
  input  wire        resync_flush,
  input  wire        irq,
  input  wire        interrupt_enable,
  input  wire        execute_valid,
  input  wire [31:2] execute_next_pc,
  input  wire        execute_next_in_range,
  input  wire [31:0] execute_operand_a,
  input  wire [31:0] execute_operand_b,
  input  wire [31:0] execute_auxiliary,
  input  wire [5:0]  execute_forward,
  input  wire [3:0]  execute_operation,
  input  wire [3:0]  execute_rd,
  input  wire        execute_rd_write,
  input  wire        execute_branch,
  input  wire [2:0]  execute_condition,
  input  wire        execute_jal,
  input  wire        execute_jalr,
  input  wire        execute_load,
  input  wire        execute_store,
  input  wire [1:0]  execute_size,
  input  wire        execute_unsigned,
  input  wire        execute_fence,
  input  wire        execute_csr,
  input  wire [1:0]  execute_csr_op,
  input  wire [3:0]  execute_csr_index,
  input  wire        execute_csr_write,
  input  wire        execute_mret,
  input  wire        execute_trap,
  input  wire [3:0]  execute_cause,
  input  wire        execute_fetch_error,
  output wire        redirect_execute,
  output wire [31:2] redirect_execute_target,
  output wire        redirect_in_range,
  output wire        fence_issue,
  output reg         data_valid,
  output reg         data_write,
  output reg         data_signed,
  output reg         data_fence,
  output reg  [31:0] data_addr,
  output reg  [31:0] data_wdata,
  output reg  [3:0]  data_strb,
  output reg  [1:0]  data_size,
  output reg         memory_valid,
  output reg  [3:0]  memory_rd,
  output reg         memory_rd_write,
  output reg         memory_load,
  output reg         memory_fence,
  output reg         memory_csr,
  output reg  [1:0]  memory_csr_op,
  output reg  [3:0]  memory_csr_index,
  output reg         memory_csr_write,
  output reg         memory_mret,
  output reg         memory_trap,
  output reg         memory_interrupt,
  output reg  [3:0]  memory_cause,
  output reg         memory_fetch_error,
  output reg  [31:2] memory_next_pc,
  input  wire [31:0] csr_read_data,
  output reg         writeback_write,
  output reg  [3:0]  writeback_rd,
  output reg  [31:0] writeback_result
);

  // ==========================================================================
  // Bypass
  // ==========================================================================

  // The memory stage result is the data address register
  wire [31:0] operand_a;
  wire [31:0] operand_b;
  wire [31:0] store_source;

  assign operand_a = execute_forward[0] ? data_addr :
                     execute_forward[1] ? writeback_result :
                                          execute_operand_a;

  assign operand_b = execute_forward[2] ? data_addr :
                     execute_forward[3] ? writeback_result :
                                          execute_operand_b;

  assign store_source = execute_forward[4] ? data_addr :
                        execute_forward[5] ? writeback_result :
                                             execute_auxiliary;

  // ==========================================================================
  // ALU and branch
  // ==========================================================================

  // Branches keep the signedness in funct3 bit 1, SLT and SLTU in bit 0
  wire [31:0] sum;
  wire [31:0] alu_result;
  wire        compare_unsigned;
  wire        equal;
  wire        less;

  assign compare_unsigned = execute_branch ? execute_condition[1] : execute_condition[0];

  gomera_lane_alu u_alu (
    .operand_a        (operand_a),
    .operand_b        (operand_b),
    .operation        (execute_operation),
    .compare_unsigned (compare_unsigned),
    .sum              (sum),
    .result           (alu_result),
    .equal            (equal),
    .less             (less)
  );

  // The execute PC register holds the address of the next instruction,
  // which decode forms from its own PC
  wire        condition_met;
  wire        taken;
  wire [31:0] target;
  wire [31:2] sequential;
  wire [31:0] link;

  assign condition_met = (execute_condition[2] ? less : equal) ^ execute_condition[0];

  assign taken      = execute_jal | execute_jalr | (execute_branch & condition_met);
  assign target     = execute_jalr ? {sum[31:1], 1'b0} : execute_auxiliary;
  assign sequential = execute_next_pc;
  assign link       = {sequential, 2'b00};

  // ==========================================================================
  // Address regions
  // ==========================================================================

  // Loads, stores and jalr add a sign-extended 12-bit immediate, so the
  // upper 20 bits of the sum are those of the base plus -1, 0 or +1. The
  // region checks are made on the base for all three and selected by the
  // carry out of the low 12 bits, which keeps the full carry chain out of
  // the trap and fetch decisions.
  wire [19:0] base;
  wire        low_carry;
  wire        step_up;
  wire        step_down;
  wire        low_ones;
  wire        low_zero;
  wire        low_fe;
  wire        top_000;
  wire        top_001;
  wire        top_7ff;
  wire        top_800;
  wire        top_801;
  wire        top_fff;

  assign base = operand_a[31:12];

  gomera_lane_carry #(
    .WIDTH (12)
  ) u_low_carry (
    .addend_a (operand_a[11:0]),
    .addend_b (operand_b[11:0]),
    .carry    (low_carry)
  );

  assign step_up   = low_carry & ~operand_b[11];
  assign step_down = ~low_carry & operand_b[11];

  assign low_ones = base[7:0] == 8'hFF;
  assign low_zero = base[7:0] == 8'h00;
  assign low_fe   = base[7:0] == 8'hFE;
  assign top_000  = base[19:8] == 12'h000;
  assign top_001  = base[19:8] == 12'h001;
  assign top_7ff  = base[19:8] == 12'h7FF;
  assign top_800  = base[19:8] == 12'h800;
  assign top_801  = base[19:8] == 12'h801;
  assign top_fff  = base[19:8] == 12'hFFF;

  // Cached range (sum[31:20] == 0x000), uncached range (0x800) and status
  // page (sum[31:12] == 0xFFFFF)
  wire cached;
  wire uncached;
  wire status_page;

  assign cached = step_up   ? (top_000 & ~low_ones) | (top_fff & low_ones) :
                  step_down ? (top_000 & ~low_zero) | (top_001 & low_zero) :
                              top_000;

  assign uncached = step_up   ? (top_800 & ~low_ones) | (top_7ff & low_ones) :
                    step_down ? (top_800 & ~low_zero) | (top_801 & low_zero) :
                                top_800;

  assign status_page = step_up   ? top_fff & low_fe :
                       step_down ? top_000 & low_zero :
                                   top_fff & low_ones;

  // ==========================================================================
  // Traps
  // ==========================================================================

  // An interrupt is taken on the instruction in execute, but not behind a
  // CSR access or mret that may still change the enables.
  wire       access;
  wire       misaligned;
  wire       in_map;
  wire       target_misaligned;
  wire       interrupt;
  wire       trap;
  wire [3:0] cause;

  assign access     = execute_load | execute_store;
  assign misaligned = ((execute_size == 2'd1) & sum[0]) | ((execute_size == 2'd2) & (sum[1:0] != 2'd0));
  assign in_map     = cached | uncached | status_page;

  assign target_misaligned = taken & target[1];

  assign interrupt = irq & interrupt_enable & execute_valid & ~(memory_valid & (memory_csr | memory_mret));

  assign trap = interrupt | execute_trap | target_misaligned | (access & (misaligned | ~in_map));

  assign cause = interrupt         ? 4'd11 :
                 execute_trap      ? execute_cause :
                 target_misaligned ? 4'd0 :
                 misaligned        ? (execute_load ? 4'd4 : 4'd6) :
                                     (execute_load ? 4'd5 : 4'd7);

  // ==========================================================================
  // Redirect
  // ==========================================================================

  // A trap or mret in the memory stage redirects whenever the pipeline
  // advances, so the stall enters this decision once, at the end.
  wire memory_redirect;

  assign memory_redirect = memory_valid & (memory_trap | memory_mret);

  // FENCE.I restarts fetch at the next instruction, which fetch holds back
  // until the fence returns
  assign redirect_execute = advance & ~memory_redirect & execute_valid & ~interrupt & ~execute_trap
                          & ((taken & ~target[1]) | execute_fence);

  assign redirect_execute_target = execute_fence ? sequential : target[31:2];
  assign fence_issue             = redirect_execute & execute_fence;

  assign redirect_in_range = execute_fence ? execute_next_in_range :
                             execute_jalr  ? cached :
                                             execute_auxiliary[31:20] == 12'd0;

  // ==========================================================================
  // Data request
  // ==========================================================================

  reg [3:0]  strobes;
  reg [31:0] store_data;

  always @* begin
    case (execute_size)
      2'd0:    strobes = 4'b0001 << sum[1:0];
      2'd1:    strobes = sum[1] ? 4'b1100 : 4'b0011;
      default: strobes = 4'b1111;
    endcase
  end

  always @* begin
    case (execute_size)
      2'd0:    store_data = {4{store_source[7:0]}};
      2'd1:    store_data = {2{store_source[15:0]}};
      default: store_data = store_source;
    endcase
  end

  // The address register also holds the result of other instructions and
  // the mtval of a trap. A branch always leaves its target there, so that
  // the late compare does not select it.
  wire [31:0] value;
  wire [31:2] next_pc;
  wire        send;

  assign value = (execute_jal | execute_jalr) ? (target[1] ? target : link) :
                 execute_branch               ? target :
                                                alu_result;

  // A trap leaves the sequential PC, and the trap commit takes one word off
  // it for mepc. That keeps the late address checks out of this select.
  assign next_pc = (taken & ~target[1] & ~interrupt & ~execute_trap) ? target[31:2] : sequential;

  assign send = execute_valid & ~trap & (access | execute_fence);

  // ==========================================================================
  // Memory stage register
  // ==========================================================================

  always @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      data_valid         <= 1'b0;
      data_write         <= 1'b0;
      data_signed        <= 1'b0;
      data_fence         <= 1'b0;
      data_addr          <= 32'd0;
      data_wdata         <= 32'd0;
      data_strb          <= 4'd0;
      data_size          <= 2'd0;
      memory_valid       <= 1'b0;
      memory_rd          <= 4'd0;
      memory_rd_write    <= 1'b0;
      memory_load        <= 1'b0;
      memory_fence       <= 1'b0;
      memory_csr         <= 1'b0;
      memory_csr_op      <= 2'd0;
      memory_csr_index   <= 4'd0;
      memory_csr_write   <= 1'b0;
      memory_mret        <= 1'b0;
      memory_trap        <= 1'b0;
      memory_interrupt   <= 1'b0;
      memory_cause       <= 4'd0;
      memory_fetch_error <= 1'b0;
      memory_next_pc     <= 30'd0;
    end else begin
      data_valid         <= ~resync_flush & ~memory_redirect & send;
      data_write         <= execute_store;
      data_signed        <= execute_load & ~execute_unsigned;
      data_fence         <= execute_fence;
      data_addr          <= value;
      data_wdata         <= execute_store ? store_data : 32'd0;
      data_strb          <= access ? strobes : 4'd0;
      data_size          <= execute_size;
      memory_valid       <= ~resync_flush & ~memory_redirect & execute_valid;
      memory_rd          <= execute_rd;
      memory_rd_write    <= execute_rd_write & ~trap;
      memory_load        <= execute_load & ~trap;
      memory_fence       <= execute_fence & ~trap;
      memory_csr         <= execute_csr & ~trap;
      memory_csr_op      <= execute_csr_op;
      memory_csr_index   <= execute_csr_index;
      memory_csr_write   <= execute_csr_write;
      memory_mret        <= execute_mret & ~trap;
      memory_trap        <= trap;
      memory_interrupt   <= interrupt;
      memory_cause       <= cause;
      memory_fetch_error <= execute_fetch_error & ~interrupt;
      memory_next_pc     <= next_pc;
    end
  end

  // ==========================================================================
  // Writeback register
  // ==========================================================================

  always @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      writeback_write  <= 1'b0;
      writeback_rd     <= 4'd0;
      writeback_result <= 32'd0;
    end else begin
      writeback_write  <= ~resync_flush & memory_valid & memory_rd_write;
      writeback_rd     <= memory_rd;
      writeback_result <= memory_csr ? csr_read_data : data_addr;
    end
  end

endmodule
