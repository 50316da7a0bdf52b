// ----------------------------------------------------------------------------
// gomera_lane_decode.v  Lane decode stage and operand read
// ----------------------------------------------------------------------------

module gomera_lane_decode (
  input  wire        pipe_clk,
  input  wire        rst_n,
  input  wire        advance,
  input  wire        kill,
  input  wire        supply_valid,
  input  wire [31:0] supply_instr,
  input  wire        supply_fault,
  input  wire        supply_error,
  input  wire [31:2] supply_pc,
  output wire        take,
  output wire [3:0]  read_a_index,
  input  wire [31:0] read_a_data,
  output wire [3:0]  read_b_index,
  input  wire [31:0] read_b_data,
  input  wire        writeback_write,
  input  wire [3:0]  writeback_rd,
  input  wire [31:0] writeback_result,
  input  wire        return_write,
  input  wire [3:0]  return_index,
  input  wire [31:0] return_data,
  input  wire [15:1] scoreboard,
  input  wire [3:0]  outstanding,
  input  wire        memory_valid,
  input  wire [3:0]  memory_rd,
  input  wire        memory_rd_write,
  input  wire        memory_load,
  input  wire        memory_fence,
  output reg         execute_valid,
  output reg  [31:2] execute_next_pc,
  output reg         execute_next_in_range,
  output reg  [31:0] execute_operand_a,
  output reg  [31:0] execute_operand_b,
  output reg  [31:0] execute_auxiliary,
  output reg  [5:0]  execute_forward,
  output reg  [3:0]  execute_operation,
  output reg  [3:0]  execute_rd,
  output reg         execute_rd_write,
  output reg         execute_branch,
  output reg  [2:0]  execute_condition,
  output reg         execute_jal,
  output reg         execute_jalr,
  output reg         execute_load,
  output reg         execute_store,
  output reg  [1:0]  execute_size,
  output reg         execute_unsigned,
  output reg         execute_fence,
  output reg         execute_csr,
  output reg  [1:0]  execute_csr_op,
  output reg  [3:0]  execute_csr_index,
  output reg         execute_csr_write,
  output reg         execute_mret,
  output reg         execute_trap,
  output reg  [3:0]  execute_cause,
  output reg         execute_fetch_error
);

  // ==========================================================================
  // Decode register
  // ==========================================================================

  reg         decode_valid;
  reg  [31:0] decode_instr;
  reg         decode_fault;
  reg         decode_error;
  wire [31:2] decode_pc;
  wire [31:2] decode_next_pc;
  wire        stall;
  wire        free;

  assign free = ~decode_valid | ~stall;
  // The fetch unit drops a take in a cycle that kills its path
  assign take = advance & free & supply_valid;

  always @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      decode_valid <= 1'b0;
      decode_instr <= 32'd0;
      decode_fault <= 1'b0;
      decode_error <= 1'b0;
    end else begin
      decode_valid <= ~kill & (free ? supply_valid : decode_valid);
      if (free) begin
        decode_instr <= supply_instr;
        decode_fault <= supply_fault;
        decode_error <= supply_error;
      end
    end
  end

  // The sequential PC is formed here and registered for execute, which
  // has no time left for an increment ahead of its redirect and link
  // selects.
  gomera_lane_increment #(
    .WIDTH (30)
  ) u_pc_increment (
    .clk    (pipe_clk),
    .rst_n  (rst_n),
    .enable (free),
    .load   (supply_pc),
    .value  (decode_pc),
    .step   (1'b1),
    .result (decode_next_pc)
  );

  // ==========================================================================
  // Fields
  // ==========================================================================

  wire [4:0]  opcode;
  wire [2:0]  funct3;
  wire [6:0]  funct7;
  wire [4:0]  rd;
  wire [4:0]  rs1;
  wire [4:0]  rs2;
  wire [11:0] csr_address;

  assign opcode      = decode_instr[6:2];
  assign funct3      = decode_instr[14:12];
  assign funct7      = decode_instr[31:25];
  assign rd          = decode_instr[11:7];
  assign rs1         = decode_instr[19:15];
  assign rs2         = decode_instr[24:20];
  assign csr_address = decode_instr[31:20];

  // ==========================================================================
  // Instruction classes
  // ==========================================================================

  wire full_width;
  wire is_lui;
  wire is_auipc;
  wire is_jal;
  wire is_jalr;
  wire is_branch;
  wire is_load;
  wire is_store;
  wire is_op_imm;
  wire is_op;
  wire is_fence;
  wire is_fence_i;
  wire is_system;
  wire is_ecall;
  wire is_ebreak;
  wire is_mret;
  wire is_wfi;
  wire is_csr;

  assign full_width = decode_instr[1:0] == 2'b11;
  assign is_lui     = full_width & (opcode == 5'b01101);
  assign is_auipc   = full_width & (opcode == 5'b00101);
  assign is_jal     = full_width & (opcode == 5'b11011);
  assign is_jalr    = full_width & (opcode == 5'b11001) & (funct3 == 3'b000);
  assign is_branch  = full_width & (opcode == 5'b11000) & (funct3[2:1] != 2'b01);
  assign is_load    = full_width & (opcode == 5'b00000) & (funct3 != 3'b011) & (funct3[2:1] != 2'b11);
  assign is_store   = full_width & (opcode == 5'b01000) & ~funct3[2] & (funct3[1:0] != 2'b11);
  assign is_fence   = full_width & (opcode == 5'b00011) & (funct3 == 3'b000);
  assign is_fence_i = full_width & (opcode == 5'b00011) & (funct3 == 3'b001);
  assign is_system  = full_width & (opcode == 5'b11100);

  assign is_op_imm = full_width & (opcode == 5'b00100)
                   & ((funct3 == 3'b001) ? (funct7 == 7'b0000000) :
                      (funct3 == 3'b101) ? (funct7 == 7'b0000000) | (funct7 == 7'b0100000) :
                                           1'b1);

  assign is_op = full_width & (opcode == 5'b01100)
               & ((funct7 == 7'b0000000) | ((funct7 == 7'b0100000) & ((funct3 == 3'b000) | (funct3 == 3'b101))));

  // Privileged encodings are matched whole, as instr[31:7]
  assign is_ecall  = is_system & (decode_instr[31:7] == 25'h0000000);
  assign is_ebreak = is_system & (decode_instr[31:7] == 25'h0002000);
  assign is_mret   = is_system & (decode_instr[31:7] == 25'h0604000);
  assign is_wfi    = is_system & (decode_instr[31:7] == 25'h020A000);

  // ==========================================================================
  // CSR address
  // ==========================================================================

  // Index 13 reads as zero (mvendorid, marchid, mimpid, mhartid). The user
  // counters alias the machine ones and are read-only by address.
  reg  [3:0] csr_index;
  reg        csr_known;
  wire       csr_immediate;
  wire       csr_writes;
  wire       csr_legal;

  always @* begin
    csr_known = 1'b1;
    case (csr_address)
      12'h300: csr_index = 4'd0;
      12'h301: csr_index = 4'd1;
      12'h304: csr_index = 4'd2;
      12'h305: csr_index = 4'd3;
      12'h340: csr_index = 4'd4;
      12'h341: csr_index = 4'd5;
      12'h342: csr_index = 4'd6;
      12'h343: csr_index = 4'd7;
      12'h344: csr_index = 4'd8;
      12'hB00: csr_index = 4'd9;
      12'hC00: csr_index = 4'd9;
      12'hB80: csr_index = 4'd10;
      12'hC80: csr_index = 4'd10;
      12'hB02: csr_index = 4'd11;
      12'hC02: csr_index = 4'd11;
      12'hB82: csr_index = 4'd12;
      12'hC82: csr_index = 4'd12;
      12'hF11: csr_index = 4'd13;
      12'hF12: csr_index = 4'd13;
      12'hF13: csr_index = 4'd13;
      12'hF14: csr_index = 4'd13;
      default: begin
        csr_index = 4'd0;
        csr_known = 1'b0;
      end
    endcase
  end

  assign csr_immediate = funct3[2];
  assign csr_writes    = (funct3[1:0] == 2'b01) | (rs1 != 5'd0);
  assign csr_legal     = csr_known & ~((csr_address[11:10] == 2'b11) & csr_writes);
  assign is_csr        = is_system & (funct3[1:0] != 2'b00) & csr_legal;

  // ==========================================================================
  // Legality and traps
  // ==========================================================================

  // RV32E has x0 to x15, so a register field with bit 4 set is illegal
  wire uses_rs1;
  wire uses_rs2;
  wire writes_rd;
  wire known;
  wire illegal;
  wire trap;

  assign uses_rs1  = is_jalr | is_branch | is_load | is_store | is_op_imm | is_op | (is_csr & ~csr_immediate);
  assign uses_rs2  = is_branch | is_store | is_op;
  assign writes_rd = is_lui | is_auipc | is_jal | is_jalr | is_load | is_op_imm | is_op | is_csr;

  assign known = is_lui | is_auipc | is_jal | is_jalr | is_branch | is_load | is_store | is_op_imm | is_op
               | is_fence | is_fence_i | is_ecall | is_ebreak | is_mret | is_wfi | is_csr;

  assign illegal = ~known | (uses_rs1 & rs1[4]) | (uses_rs2 & rs2[4]) | (writes_rd & rd[4]);
  assign trap    = decode_fault | illegal | is_ecall | is_ebreak;

  wire [3:0]  cause;
  wire [31:0] trap_value;

  assign cause = decode_fault ? 4'd1 :
                 illegal      ? 4'd2 :
                 is_ecall     ? 4'd11 :
                                4'd3;

  assign trap_value = decode_fault ? {decode_pc, 2'b00} :
                      illegal      ? decode_instr :
                                     32'd0;

  // ==========================================================================
  // Hazards
  // ==========================================================================

  // A register is pending from the load's issue until its return register
  // is written, and in that cycle the return bypass serves it.
  wire [15:0] returning_mask;
  wire [15:0] execute_load_mask;
  wire [15:0] memory_load_mask;
  wire [15:0] pending_mask;
  wire        hazard_load;
  wire        hazard_csr;
  wire        hazard_queue;
  wire [4:0]  loads_ahead;

  assign returning_mask    = return_write ? (16'd1 << return_index) : 16'd0;
  assign execute_load_mask = (execute_valid & execute_load) ? (16'd1 << execute_rd) : 16'd0;
  assign memory_load_mask  = (memory_valid & memory_load) ? (16'd1 << memory_rd) : 16'd0;
  assign pending_mask      = (({scoreboard, 1'b0} & ~returning_mask) | execute_load_mask | memory_load_mask) & 16'hFFFE;

  assign hazard_load = (uses_rs1 & pending_mask[rs1[3:0]])
                     | (uses_rs2 & pending_mask[rs2[3:0]])
                     | (writes_rd & pending_mask[rd[3:0]]);

  // A CSR result is known only in the memory stage
  assign hazard_csr = execute_valid & execute_csr & execute_rd_write
                    & ((uses_rs1 & (rs1[3:0] == execute_rd)) | (uses_rs2 & (rs2[3:0] == execute_rd)));

  assign loads_ahead  = {1'b0, outstanding}
                      + {4'd0, execute_valid & (execute_load | execute_fence)}
                      + {4'd0, memory_valid & (memory_load | memory_fence)};
  assign hazard_queue = (is_load | is_fence_i) & (loads_ahead >= 5'd8);

  assign stall = decode_valid & ~trap & (hazard_load | hazard_csr | hazard_queue);

  // ==========================================================================
  // Operands
  // ==========================================================================

  // Both register-file writes of this cycle are bypassed here, the
  // writeback result and the load return register.
  wire [31:0] rs1_value;
  wire [31:0] rs2_value;

  assign read_a_index = rs1[3:0];
  assign read_b_index = rs2[3:0];

  assign rs1_value = (writeback_write & (writeback_rd == rs1[3:0])) ? writeback_result :
                     (return_write & (return_index == rs1[3:0]))    ? return_data      :
                                                                      read_a_data;

  assign rs2_value = (writeback_write & (writeback_rd == rs2[3:0])) ? writeback_result :
                     (return_write & (return_index == rs2[3:0]))    ? return_data      :
                                                                      read_b_data;

  wire [31:0] immediate_i;
  wire [31:0] immediate_s;
  wire [20:0] immediate_b;
  wire [31:0] immediate_u;
  wire [20:0] immediate_j;

  assign immediate_i = {{20{decode_instr[31]}}, decode_instr[31:20]};
  assign immediate_s = {{20{decode_instr[31]}}, decode_instr[31:25], decode_instr[11:7]};
  assign immediate_b = {{8{decode_instr[31]}}, decode_instr[31], decode_instr[7], decode_instr[30:25], decode_instr[11:8], 1'b0};
  assign immediate_u = {decode_instr[31:12], 12'd0};
  assign immediate_j = {decode_instr[31], decode_instr[19:12], decode_instr[20], decode_instr[30:21], 1'b0};

  // A trap carries its mtval through the ALU as operand a plus zero
  wire [31:0] operand_a;
  wire [31:0] operand_b;
  wire [31:0] auxiliary;

  assign operand_a = trap                    ? trap_value :
                     (is_lui | is_fence_i)   ? 32'd0 :
                     is_auipc                ? {decode_pc, 2'b00} :
                     (is_csr & csr_immediate) ? {27'd0, rs1} :
                                               rs1_value;

  assign operand_b = trap                             ? 32'd0 :
                     (is_op | is_branch)              ? rs2_value :
                     is_store                         ? immediate_s :
                     (is_lui | is_auipc)              ? immediate_u :
                     (is_op_imm | is_load | is_jalr)  ? immediate_i :
                                                        32'd0;

  assign auxiliary = is_store ? rs2_value : branch_target;

  // Branch and jump target. The offset is chosen by opcode bit 3 alone
  // (set for jal, clear for branches), since only those two read it. The
  // sum is cut at bits 11 and 21, and the carry into each upper part comes
  // from its own carry tree. Both offsets fit in 21 bits, so the PC bits
  // above take -1, 0 or +1.
  wire [20:0] offset;
  wire [10:0] target_low;
  wire        low_carry;
  wire [9:0]  target_middle;
  wire        middle_carry;
  wire        target_up;
  wire        target_down;
  wire [10:0] target_high;
  wire [31:0] branch_target;

  assign offset = decode_instr[3] ? immediate_j : immediate_b;

  gomera_lane_carry #(
    .WIDTH (11)
  ) u_low_carry (
    .addend_a ({decode_pc[10:2], 2'b00}),
    .addend_b (offset[10:0]),
    .carry    (low_carry)
  );

  gomera_lane_carry #(
    .WIDTH (21)
  ) u_middle_carry (
    .addend_a ({decode_pc[20:2], 2'b00}),
    .addend_b (offset),
    .carry    (middle_carry)
  );

  assign target_low    = {decode_pc[10:2], 2'b00} + offset[10:0];
  assign target_middle = decode_pc[20:11] + offset[20:11] + {9'd0, low_carry};
  assign target_up     = middle_carry & ~offset[20];
  assign target_down   = ~middle_carry & offset[20];

  assign target_high = target_up   ? decode_pc[31:21] + 11'd1 :
                       target_down ? decode_pc[31:21] - 11'd1 :
                                     decode_pc[31:21];

  assign branch_target = {target_high, target_middle, target_low};

  // Bypass selects for execute, from the instructions ahead: execute moves
  // to memory and memory to writeback when this one issues.
  wire use_a;
  wire use_b;
  wire use_store;
  wire a_from_memory;
  wire b_from_memory;
  wire store_from_memory;
  wire a_from_writeback;
  wire b_from_writeback;
  wire store_from_writeback;

  assign use_a     = uses_rs1 & ~trap;
  assign use_b     = (is_op | is_branch) & ~trap;
  assign use_store = is_store & ~trap;

  assign a_from_memory        = use_a & execute_valid & execute_rd_write & (execute_rd == rs1[3:0]);
  assign b_from_memory        = use_b & execute_valid & execute_rd_write & (execute_rd == rs2[3:0]);
  assign store_from_memory    = use_store & execute_valid & execute_rd_write & (execute_rd == rs2[3:0]);
  assign a_from_writeback     = use_a & memory_valid & memory_rd_write & (memory_rd == rs1[3:0]);
  assign b_from_writeback     = use_b & memory_valid & memory_rd_write & (memory_rd == rs2[3:0]);
  assign store_from_writeback = use_store & memory_valid & memory_rd_write & (memory_rd == rs2[3:0]);

  wire [3:0] operation;

  assign operation = is_op     ? {funct7[5], funct3} :
                     is_op_imm ? {(funct3 == 3'b101) & funct7[5], funct3} :
                     is_branch ? 4'b1000 :
                                 4'b0000;

  // ==========================================================================
  // Execute register
  // ==========================================================================

  // The execute PC register takes the address of the next instruction.
  // A fence restarts fetch there, and its range check is made here. It leaves the cached range only if the PC carries into bit
  // 20, and enters it again if the PC wraps to zero.
  wire rd_write;
  wire next_in_range;

  assign rd_write      = ~trap & (is_lui | is_auipc | is_jal | is_jalr | is_op_imm | is_op | is_csr) & (rd != 5'd0);
  assign next_in_range = ((decode_pc[31:20] == 12'd0) & ~(&decode_pc[19:2])) | (&decode_pc[31:2]);

  always @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      execute_valid         <= 1'b0;
      execute_next_pc       <= 30'd0;
      execute_next_in_range <= 1'b0;
      execute_operand_a     <= 32'd0;
      execute_operand_b     <= 32'd0;
      execute_auxiliary     <= 32'd0;
      execute_forward       <= 6'd0;
      execute_operation     <= 4'd0;
      execute_rd            <= 4'd0;
      execute_rd_write      <= 1'b0;
      execute_branch        <= 1'b0;
      execute_condition     <= 3'd0;
      execute_jal           <= 1'b0;
      execute_jalr          <= 1'b0;
      execute_load          <= 1'b0;
      execute_store         <= 1'b0;
      execute_size          <= 2'd0;
      execute_unsigned      <= 1'b0;
      execute_fence         <= 1'b0;
      execute_csr           <= 1'b0;
      execute_csr_op        <= 2'd0;
      execute_csr_index     <= 4'd0;
      execute_csr_write     <= 1'b0;
      execute_mret          <= 1'b0;
      execute_trap          <= 1'b0;
      execute_cause         <= 4'd0;
      execute_fetch_error   <= 1'b0;
    end else begin
      execute_valid         <= ~kill & decode_valid & ~stall;
      execute_next_pc       <= decode_next_pc;
      execute_next_in_range <= next_in_range;
      execute_operand_a     <= operand_a;
      execute_operand_b     <= operand_b;
      execute_auxiliary     <= auxiliary;
      execute_forward       <= {store_from_writeback, store_from_memory,
                                b_from_writeback, b_from_memory,
                                a_from_writeback, a_from_memory};
      execute_operation     <= operation;
      execute_rd            <= rd[3:0];
      execute_rd_write      <= rd_write;
      execute_branch        <= is_branch & ~trap;
      execute_condition     <= funct3;
      execute_jal           <= is_jal & ~trap;
      execute_jalr          <= is_jalr & ~trap;
      execute_load          <= is_load & ~trap;
      execute_store         <= is_store & ~trap;
      execute_size          <= is_fence_i ? 2'd0 : funct3[1:0];
      execute_unsigned      <= funct3[2];
      execute_fence         <= is_fence_i & ~trap;
      execute_csr           <= is_csr & ~trap;
      execute_csr_op        <= funct3[1:0];
      execute_csr_index     <= csr_index;
      execute_csr_write     <= csr_writes;
      execute_mret          <= is_mret & ~trap;
      execute_trap          <= trap;
      execute_cause         <= cause;
      execute_fetch_error   <= decode_error;
    end
  end

endmodule
