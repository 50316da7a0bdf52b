// ----------------------------------------------------------------------------
// gomera_lane_csr.v  Lane machine-mode CSRs, counters and resume PC
// ----------------------------------------------------------------------------

module gomera_lane_csr (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        irq,
  input  wire        commit,
  input  wire        trap,
  input  wire        interrupt,
  input  wire [3:0]  cause,
  input  wire [31:2] next_pc,
  input  wire [31:0] value,
  input  wire        mret,
  input  wire        csr,
  input  wire        csr_write,
  input  wire [1:0]  csr_op,
  input  wire [3:0]  csr_index,
  output reg  [31:0] csr_read_data,
  output wire        interrupt_enable,
  output wire [31:2] trap_vector,
  output wire [31:2] return_pc,
  output wire [31:2] resume_pc,
  input  wire        state_write_enable,
  input  wire [3:0]  state_write_index,
  input  wire [1:0]  state_write_mask,
  input  wire [63:0] state_write_data,
  input  wire [2:0]  state_read_pair,
  output reg  [63:0] state_read_data
);

  localparam [31:0] MISA = 32'h4000_0010;

  // ==========================================================================
  // Registers
  // ==========================================================================

  reg        status_mie;
  reg        status_mpie;
  reg        enable_meie;
  reg [31:2] mtvec;
  reg [31:0] mscratch;
  reg [31:2] mepc;
  reg [31:0] mcause;
  reg [31:0] mtval;
  reg [63:0] mcycle;
  reg [63:0] minstret;
  reg [31:2] resume;

  wire [31:0] mstatus_word;
  wire [31:0] mie_word;
  wire [31:0] mip_word;

  // MPP reads as machine mode
  assign mstatus_word = {19'd0, 2'b11, 3'd0, status_mpie, 3'd0, status_mie, 3'd0};
  assign mie_word     = {20'd0, enable_meie, 11'd0};
  assign mip_word     = {20'd0, irq, 11'd0};

  assign interrupt_enable = status_mie & enable_meie;
  assign trap_vector      = mtvec;
  assign return_pc        = mepc;
  assign resume_pc        = resume;

  // ==========================================================================
  // CSR access in the memory stage
  // ==========================================================================

  always @* begin
    case (csr_index)
      4'd0:    csr_read_data = mstatus_word;
      4'd1:    csr_read_data = MISA;
      4'd2:    csr_read_data = mie_word;
      4'd3:    csr_read_data = {mtvec, 2'b00};
      4'd4:    csr_read_data = mscratch;
      4'd5:    csr_read_data = {mepc, 2'b00};
      4'd6:    csr_read_data = mcause;
      4'd7:    csr_read_data = mtval;
      4'd8:    csr_read_data = mip_word;
      4'd9:    csr_read_data = mcycle[31:0];
      4'd10:   csr_read_data = mcycle[63:32];
      4'd11:   csr_read_data = minstret[31:0];
      4'd12:   csr_read_data = minstret[63:32];
      default: csr_read_data = 32'd0;
    endcase
  end

  reg  [31:0] written;
  wire        write;

  always @* begin
    case (csr_op)
      2'b01:   written = value;
      2'b10:   written = csr_read_data | value;
      default: written = csr_read_data & ~value;
    endcase
  end

  // misa, mip and the zero registers ignore writes
  wire write_mstatus;
  wire write_mie;
  wire write_mtvec;
  wire write_mscratch;
  wire write_mepc;
  wire write_mcause;
  wire write_mtval;
  wire write_mcycle;
  wire write_mcycleh;
  wire write_minstret;
  wire write_minstreth;

  assign write           = commit & csr & csr_write;
  assign write_mstatus   = write & (csr_index == 4'd0);
  assign write_mie       = write & (csr_index == 4'd2);
  assign write_mtvec     = write & (csr_index == 4'd3);
  assign write_mscratch  = write & (csr_index == 4'd4);
  assign write_mepc      = write & (csr_index == 4'd5);
  assign write_mcause    = write & (csr_index == 4'd6);
  assign write_mtval     = write & (csr_index == 4'd7);
  assign write_mcycle    = write & (csr_index == 4'd9);
  assign write_mcycleh   = write & (csr_index == 4'd10);
  assign write_minstret  = write & (csr_index == 4'd11);
  assign write_minstreth = write & (csr_index == 4'd12);

  // ==========================================================================
  // State port
  // ==========================================================================

  // Pairs 8 to 13, from word 16 up: resume PC, mstatus, mie, mtvec,
  // mscratch, mepc, mcause, mtval, mcycle, minstret
  wire state_csr;
  wire write_pair_8;
  wire write_pair_9;
  wire write_pair_10;
  wire write_pair_11;
  wire write_pair_12;
  wire write_pair_13;
  wire word_low;
  wire word_high;

  assign state_csr     = state_write_enable & state_write_index[3];
  assign write_pair_8  = state_csr & (state_write_index[2:0] == 3'd0);
  assign write_pair_9  = state_csr & (state_write_index[2:0] == 3'd1);
  assign write_pair_10 = state_csr & (state_write_index[2:0] == 3'd2);
  assign write_pair_11 = state_csr & (state_write_index[2:0] == 3'd3);
  assign write_pair_12 = state_csr & (state_write_index[2:0] == 3'd4);
  assign write_pair_13 = state_csr & (state_write_index[2:0] == 3'd5);
  assign word_low      = state_write_mask[0];
  assign word_high     = state_write_mask[1];

  always @* begin
    case (state_read_pair)
      3'd0:    state_read_data = {mstatus_word, resume, 2'b00};
      3'd1:    state_read_data = {mtvec, 2'b00, mie_word};
      3'd2:    state_read_data = {mepc, 2'b00, mscratch};
      3'd3:    state_read_data = {mtval, mcause};
      3'd4:    state_read_data = mcycle;
      3'd5:    state_read_data = minstret;
      default: state_read_data = 64'd0;
    endcase
  end

  // ==========================================================================
  // Counters
  // ==========================================================================

  // A counter half is loaded by a CSR write or by the state port, which
  // never come in the same cycle. Each half increments on its own, and the
  // late commit and state controls only select at the end. The carry into
  // the high half comes from flags that register whether the low half is
  // all ones, so that the two 32-bit increments never form one 64-bit
  // chain. Each flag is worked out for every case from early values and
  // selected with the half it describes.
  //
  // mcycle must go on as if no copy had run, so it owes the 3 cycles from
  // the state read to the write. They are added with the next count rather
  // than on the late written value. Nothing reads mcycle in that cycle.
  reg         cycle_owed;
  reg         cycle_low_full;
  reg         cycle_low_top;
  reg         instret_low_full;
  wire [31:0] load_low;
  wire [31:0] load_high;
  reg         cycle_written_full;
  reg         cycle_written_top;
  reg         instret_written_full;
  wire        cycle_load_full;
  wire        cycle_load_top;
  wire        instret_load_full;
  wire        cycle_low;
  wire        cycle_high;
  wire        instret_low;
  wire        instret_high;
  wire [31:0] cycle_step;
  wire        cycle_carry;
  wire [63:0] cycle_counted;
  wire        counted_low_full;
  wire        counted_low_top;
  wire [63:0] instret_counted;
  wire        retire;

  assign load_low  = state_csr ? state_write_data[31:0]  : written;
  assign load_high = state_csr ? state_write_data[63:32] : written;

  // The flags of a CSR write are formed from the counter half itself and
  // not from the written value, which would put the read select by CSR
  // index ahead of a 32-input AND.
  always @* begin
    case (csr_op)
      2'b01: begin
        cycle_written_full   = &value;
        cycle_written_top    = &value[31:2];
        instret_written_full = &value;
      end
      2'b10: begin
        cycle_written_full   = &(mcycle[31:0] | value);
        cycle_written_top    = &(mcycle[31:2] | value[31:2]);
        instret_written_full = &(minstret[31:0] | value);
      end
      default: begin
        cycle_written_full   = &(mcycle[31:0] & ~value);
        cycle_written_top    = &(mcycle[31:2] & ~value[31:2]);
        instret_written_full = &(minstret[31:0] & ~value);
      end
    endcase
  end

  assign cycle_load_full   = state_csr ? &state_write_data[31:0] : cycle_written_full;
  assign cycle_load_top    = state_csr ? &state_write_data[31:2] : cycle_written_top;
  assign instret_load_full = state_csr ? &state_write_data[31:0] : instret_written_full;

  assign cycle_low    = (write_pair_12 & word_low)  | write_mcycle;
  assign cycle_high   = (write_pair_12 & word_high) | write_mcycleh;
  assign instret_low  = (write_pair_13 & word_low)  | write_minstret;
  assign instret_high = (write_pair_13 & word_high) | write_minstreth;

  assign cycle_step    = cycle_owed ? 32'd4 : 32'd1;
  assign cycle_carry   = cycle_owed ? cycle_low_top : cycle_low_full;
  assign cycle_counted = {mcycle[63:32] + {31'd0, cycle_carry}, mcycle[31:0] + cycle_step};

  // Flags after a count of 1 or of 4
  assign counted_low_full = cycle_owed ? mcycle[31:0] == 32'hFFFF_FFFB :
                                         mcycle[31:0] == 32'hFFFF_FFFE;

  assign counted_low_top = cycle_owed ? mcycle[31:2] == 30'h3FFF_FFFE :
                                        (mcycle[31:2] == 30'h3FFF_FFFF) & (mcycle[1:0] != 2'b11)
                                      | (mcycle[31:2] == 30'h3FFF_FFFE) & (mcycle[1:0] == 2'b11);

  assign instret_counted = {minstret[63:32] + {31'd0, instret_low_full}, minstret[31:0] + 32'd1};
  assign retire          = commit & ~trap;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_owed       <= 1'b0;
      cycle_low_full   <= 1'b0;
      cycle_low_top    <= 1'b0;
      instret_low_full <= 1'b0;
      mcycle           <= 64'd0;
      minstret         <= 64'd0;
    end else begin
      cycle_owed <= write_pair_12;

      if (cycle_low | cycle_high) begin
        mcycle <= {cycle_high ? load_high : mcycle[63:32], cycle_low ? load_low : mcycle[31:0]};
      end else begin
        mcycle <= cycle_counted;
      end

      if (cycle_low) begin
        cycle_low_full <= cycle_load_full;
        cycle_low_top  <= cycle_load_top;
      end else if (~cycle_high) begin
        cycle_low_full <= counted_low_full;
        cycle_low_top  <= counted_low_top;
      end

      if (instret_low | instret_high) begin
        minstret <= {instret_high ? load_high : minstret[63:32], instret_low ? load_low : minstret[31:0]};
      end else if (retire) begin
        minstret <= instret_counted;
      end

      if (instret_low) begin
        instret_low_full <= instret_load_full;
      end else if (~instret_high & retire) begin
        instret_low_full <= minstret[31:0] == 32'hFFFF_FFFE;
      end
    end
  end

  // ==========================================================================
  // Trap, return and CSR writes
  // ==========================================================================

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_mie  <= 1'b0;
      status_mpie <= 1'b0;
      enable_meie <= 1'b0;
      mtvec       <= 30'd0;
      mscratch    <= 32'd0;
      mepc        <= 30'd0;
      mcause      <= 32'd0;
      mtval       <= 32'd0;
      resume      <= 30'd0;
    end else begin
      if (commit) begin
        resume <= trap ? mtvec : mret ? mepc : next_pc;
      end else if (write_pair_8 & word_low) begin
        resume <= state_write_data[31:2];
      end

      if (commit & trap) begin
        status_mie  <= 1'b0;
        status_mpie <= status_mie;
      end else if (commit & mret) begin
        status_mie  <= status_mpie;
        status_mpie <= 1'b1;
      end else if (write_mstatus) begin
        status_mie  <= written[3];
        status_mpie <= written[7];
      end else if (write_pair_8 & word_high) begin
        status_mie  <= state_write_data[35];
        status_mpie <= state_write_data[39];
      end

      if (write_mie) begin
        enable_meie <= written[11];
      end else if (write_pair_9 & word_low) begin
        enable_meie <= state_write_data[11];
      end

      if (write_mtvec) begin
        mtvec <= written[31:2];
      end else if (write_pair_9 & word_high) begin
        mtvec <= state_write_data[63:34];
      end

      if (write_mscratch) begin
        mscratch <= written;
      end else if (write_pair_10 & word_low) begin
        mscratch <= state_write_data[31:0];
      end

      if (commit & trap) begin
        mepc <= next_pc - 30'd1;
      end else if (write_mepc) begin
        mepc <= written[31:2];
      end else if (write_pair_10 & word_high) begin
        mepc <= state_write_data[63:34];
      end

      if (commit & trap) begin
        mcause <= {interrupt, 27'd0, cause};
      end else if (write_mcause) begin
        mcause <= written;
      end else if (write_pair_11 & word_low) begin
        mcause <= state_write_data[31:0];
      end

      if (commit & trap) begin
        mtval <= interrupt ? 32'd0 : value;
      end else if (write_mtval) begin
        mtval <= written;
      end else if (write_pair_11 & word_high) begin
        mtval <= state_write_data[63:32];
      end
    end
  end

endmodule
