// ----------------------------------------------------------------------------
// gomera_lsu.v  Load-store unit with write-through D-cache
// ----------------------------------------------------------------------------

module gomera_lsu #(
  parameter SB_DEPTH = 8
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire         request_valid,
  input  wire         request_write,
  input  wire         request_signed,
  input  wire         request_fence,
  input  wire [31:0]  request_addr,
  input  wire [31:0]  request_wdata,
  input  wire [6:0]   request_check,
  input  wire [3:0]   request_strb,
  input  wire [1:0]   request_size,
  input  wire         request_parity,
  output reg          hold,
  output wire         load_return_valid,
  output wire [31:0]  load_return_data,
  output wire         load_return_error,

  output wire [3:0]   data_enable,
  output wire [3:0]   data_write,
  output wire [31:0]  data_addr,
  output wire [155:0] data_wdata,
  input  wire [155:0] data_rdata,
  output wire         tag_enable,
  output wire         tag_write,
  output wire [7:0]   tag_addr,
  output wire [51:0]  tag_wdata,
  input  wire [51:0]  tag_rdata,

  output wire         mem_request_valid,
  input  wire         mem_request_ready,
  output wire [1:0]   mem_request_kind,
  output wire [31:0]  mem_request_addr,
  output wire [31:0]  mem_request_wdata,
  output wire [6:0]   mem_request_wcheck,
  output wire [3:0]   mem_request_strb,
  output wire         mem_request_parity,
  input  wire         mem_response_valid,
  input  wire [63:0]  mem_response_data,
  input  wire [3:0]   mem_response_error,
  input  wire         mem_write_done,
  input  wire         mem_write_error,

  output reg          status_request_valid,
  output reg          status_request_write,
  output reg  [9:0]   status_request_addr,
  output reg  [31:0]  status_request_wdata,
  input  wire [31:0]  status_response_data,

  output reg          icache_invalidate,
  input  wire         icache_invalidate_done,

  input  wire         check_mask_arm,
  input  wire [1:0]   check_mask_target,
  input  wire [6:0]   check_mask,
  output reg          check_mask_used,
  input  wire [15:0]  scrub_interval,

  output reg          corrected,
  output reg          uncorrectable,
  output reg          load_error,
  output reg  [31:0]  load_error_addr,
  output reg          store_error,
  output reg  [31:0]  store_error_addr
);

  // ==========================================================================
  // Request record
  // ==========================================================================

  localparam INDEX_WIDTH = (SB_DEPTH > 8) ? 4 : (SB_DEPTH > 4) ? 3 : 2;
  localparam POINTER     = INDEX_WIDTH + 1;
  localparam OP_WIDTH    = 85 + POINTER;
  localparam LOAD_WIDTH  = 39 + POINTER;

  localparam integer       SB_LIMIT = SB_DEPTH;
  localparam [POINTER-1:0] SB_FULL  = SB_LIMIT[POINTER-1:0];
  localparam integer       SB_LAST_ENTRY = SB_DEPTH - 1;
  localparam [INDEX_WIDTH-1:0] SB_LAST = SB_LAST_ENTRY[INDEX_WIDTH-1:0];

  // Field offsets in a packed request
  localparam F_ADDR   = 0;
  localparam F_WDATA  = 32;
  localparam F_CHECK  = 64;
  localparam F_STRB   = 71;
  localparam F_SIZE   = 75;
  localparam F_WRITE  = 77;
  localparam F_SIGNED = 78;
  localparam F_PARITY = 79;
  localparam F_TAILED = 80;
  localparam F_WAIT   = 81;
  localparam F_TAIL   = 82;
  localparam F_KIND   = 82 + POINTER;

  // Field offsets in a load record (cycles R and C and the miss register)
  localparam L_ADDR   = 0;
  localparam L_STRB   = 32;
  localparam L_SIZE   = 36;
  localparam L_SIGNED = 38;
  localparam L_TAIL   = 39;

  // Kinds in the pipeline
  localparam [2:0] K_LOAD  = 3'd0;
  localparam [2:0] K_ULOAD = 3'd1;
  localparam [2:0] K_SLOAD = 3'd2;
  localparam [2:0] K_FENCE = 3'd3;
  localparam [2:0] K_STORE = 3'd4;
  localparam [2:0] K_DRAIN = 3'd5;
  localparam [2:0] K_SCRUB = 3'd6;

  // The kind is decoded once, when the request arrives, and travels with it
  function [2:0] request_kind;
    input        fence;
    input        write;
    input [31:12] addr;
    begin
      if (fence) begin
        request_kind = K_FENCE;
      end else if (write) begin
        request_kind = K_STORE;
      end else if (addr[31:12] == 20'hFFFFF) begin
        request_kind = K_SLOAD;
      end else if (addr[31:20] == 12'h800) begin
        request_kind = K_ULOAD;
      end else begin
        request_kind = K_LOAD;
      end
    end
  endfunction

  // A load taken back at a flush enters the queue with its tail and no store
  // data
  function [OP_WIDTH-1:0] requeued;
    input [2:0]            kind;
    input                  wait_tail;
    input [LOAD_WIDTH-1:0] load;
    begin
      requeued = {OP_WIDTH{1'b0}};
      requeued[F_ADDR +: 32]      = load[L_ADDR +: 32];
      requeued[F_STRB +: 4]       = load[L_STRB +: 4];
      requeued[F_SIZE +: 2]       = load[L_SIZE +: 2];
      requeued[F_SIGNED]          = load[L_SIGNED];
      requeued[F_TAILED]          = 1'b1;
      requeued[F_WAIT]            = wait_tail;
      requeued[F_TAIL +: POINTER] = load[L_TAIL +: POINTER];
      requeued[F_KIND +: 3]       = kind;
    end
  endfunction

  wire [OP_WIDTH-1:0] arrival;

  assign arrival = {request_kind(request_fence, request_write, request_addr[31:12]),
                    {POINTER{1'b0}}, 1'b0, 1'b0, request_parity, request_signed,
                    request_write, request_size, request_strb, request_check, request_wdata,
                    request_addr};

  // ==========================================================================
  // Tag initialization after reset
  // ==========================================================================

  reg       init_busy;
  reg [7:0] init_set;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_busy <= 1'b1;
      init_set  <= 8'd0;
    end else if (init_busy) begin
      init_set <= init_set + 1'b1;
      if (init_set == 8'hFF) begin
        init_busy <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // State shared across the sections below
  // ==========================================================================

  localparam [3:0] M_IDLE       = 4'd0;
  localparam [3:0] M_INVAL      = 4'd1;
  localparam [3:0] M_DRAIN      = 4'd2;
  localparam [3:0] M_PORT       = 4'd3;
  localparam [3:0] M_WAIT       = 4'd4;
  localparam [3:0] M_INSTALL    = 4'd5;
  localparam [3:0] M_STATUS     = 4'd6;
  localparam [3:0] M_STATUS_DATA = 4'd7;
  localparam [3:0] M_INVALIDATE = 4'd8;
  localparam [3:0] M_RETURN     = 4'd9;
  localparam [3:0] M_CORRECT    = 4'd10;

  localparam [1:0] I_IDLE   = 2'd0;
  localparam [1:0] I_ISSUE  = 2'd1;
  localparam [1:0] I_WAIT   = 2'd2;

  localparam [1:0] D_IDLE   = 2'd0;
  localparam [1:0] D_UPDATE = 2'd1;
  localparam [1:0] D_MERGE  = 2'd2;
  localparam [1:0] D_WRITE  = 2'd3;

  reg  [3:0]            m_state;
  reg  [LOAD_WIDTH-1:0] m_op;
  reg  [2:0]            m_kind;
  reg  [1:0]            i_state;
  reg  [1:0]            d_state;
  reg  [POINTER-1:0]    issue_pointer;

  reg                   r_valid;
  reg  [2:0]            r_kind;
  reg  [LOAD_WIDTH-1:0] r_op;
  reg                   c_valid;
  reg  [2:0]            c_kind;
  reg  [LOAD_WIDTH-1:0] c_op;

  reg                   maint_busy;
  reg                   pw_valid;
  reg                   pw_tag;
  reg  [1:0]            pw_macro;
  reg  [7:0]            pw_set;
  reg  [51:0]           pw_data;
  reg                   pw_scrub;
  reg                   pw_corrected;
  reg                   scrub_clash;

  wire                  m_idle;
  wire                  r_program;
  wire                  c_program;

  assign m_idle    = m_state == M_IDLE;
  assign r_program = r_valid & ~r_kind[2];
  assign c_program = c_valid & ~c_kind[2];

  // ==========================================================================
  // Store buffer
  // ==========================================================================

  wire                sb_alloc;
  wire                sb_release;
  wire                sb_lookup;
  wire                sb_copy_match;
  wire                sb_copy_split;
  wire [31:0]         sb_copy_data;
  wire [6:0]          sb_copy_check;
  wire [3:0]          sb_copy_mask;
  wire                sb_head_valid;
  wire [31:2]         sb_head_addr;
  wire [31:0]         sb_head_data;
  wire [6:0]          sb_head_check;
  wire [3:0]          sb_head_strb;
  wire                sb_head_parity;
  wire                sb_head_status;
  wire [31:2]         sb_issue_addr;
  wire [31:0]         sb_issue_data;
  wire [6:0]          sb_issue_check;
  wire [3:0]          sb_issue_strb;
  wire                sb_issue_parity;
  wire                sb_issue_status;
  wire [POINTER-1:0]  sb_head_pointer;
  wire [POINTER-1:0]  sb_alloc_pointer;
  wire [POINTER-1:0]  sb_count;
  wire                sb_full;

  wire [OP_WIDTH-1:0] a_op;
  wire [POINTER-1:0]  a_tail;
  wire                a_parity;

  gomera_lsu_store_buffer #(
    .DEPTH       (SB_DEPTH),
    .INDEX_WIDTH (INDEX_WIDTH)
  ) u_store_buffer (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .alloc         (sb_alloc),
    .alloc_addr    (a_op[F_ADDR+31:F_ADDR+2]),
    .alloc_data    (a_op[F_WDATA +: 32]),
    .alloc_check   (a_op[F_CHECK +: 7]),
    .alloc_strb    (a_op[F_STRB +: 4]),
    .alloc_parity  (a_parity),
    .alloc_status  (a_op[F_ADDR+31:F_ADDR+12] == 20'hFFFFF),
    .release_head  (sb_release),
    .lookup        (sb_lookup),
    .lookup_addr   (a_op[F_ADDR+19:F_ADDR+2]),
    .lookup_tail   (a_tail),
    .copy_need     (r_op[L_STRB +: 4]),
    .copy_match    (sb_copy_match),
    .copy_split    (sb_copy_split),
    .copy_data     (sb_copy_data),
    .copy_check    (sb_copy_check),
    .copy_mask     (sb_copy_mask),
    .head_valid    (sb_head_valid),
    .head_addr     (sb_head_addr),
    .head_data     (sb_head_data),
    .head_check    (sb_head_check),
    .head_strb     (sb_head_strb),
    .head_parity   (sb_head_parity),
    .head_status   (sb_head_status),
    .issue_index   (issue_pointer[INDEX_WIDTH-1:0]),
    .issue_addr    (sb_issue_addr),
    .issue_data    (sb_issue_data),
    .issue_check   (sb_issue_check),
    .issue_strb    (sb_issue_strb),
    .issue_parity  (sb_issue_parity),
    .issue_status  (sb_issue_status),
    .head_pointer  (sb_head_pointer),
    .alloc_pointer (sb_alloc_pointer),
    .count         (sb_count)
  );

  assign sb_full = sb_count == SB_FULL;

  // ==========================================================================
  // Replay queue
  // ==========================================================================

  wire [2:0]            q_count;
  wire [2:0]            q_next_count;
  wire [4*OP_WIDTH-1:0] q_slots;
  wire [OP_WIDTH-1:0]   q_head;
  wire [1:0]            q_front_count;
  wire [3*OP_WIDTH-1:0] q_front;
  wire                  q_pop;
  wire                  q_push;

  gomera_lsu_replay #(
    .WIDTH (OP_WIDTH),
    .SLOTS (4)
  ) u_replay (
    .clk         (clk),
    .rst_n       (rst_n),
    .front_count (q_front_count),
    .front       (q_front),
    .pop         (q_pop),
    .push        (q_push),
    .push_op     (arrival),
    .count       (q_count),
    .next_count  (q_next_count),
    .slots       (q_slots),
    .head        (q_head)
  );

  // ==========================================================================
  // Cycle A: source of the access
  // ==========================================================================

  // A queued request replays only when the miss register is free. A store
  // waits for a free entry, and a request held for split forwarding waits
  // until every older store has drained.
  wire       q_nonempty;
  wire [2:0] q_head_kind;
  wire       q_head_ready;
  wire       a_from_queue;
  wire       a_from_arrival;
  wire       a_valid;
  wire [2:0] a_kind;
  wire       a_loadlike;
  wire       a_to_r;
  wire       a_read;

  assign q_nonempty   = q_count != 3'd0;
  assign q_head_kind  = q_head[F_KIND +: 3];
  assign q_head_ready = (q_head_kind == K_STORE) ? ~sb_full :
                        q_head[F_WAIT]          ? (sb_head_pointer == q_head[F_TAIL +: POINTER]) :
                                                  1'b1;

  assign a_from_queue   = q_nonempty & m_idle & q_head_ready & ~init_busy & ~flush_r;
  assign a_from_arrival = request_valid & ~q_nonempty & m_idle & ~init_busy & ~flush_r &
                          ~(request_write & sb_full);

  assign a_op       = a_from_queue ? q_head : arrival;
  assign a_valid    = a_from_queue | a_from_arrival;
  assign a_kind     = a_op[F_KIND +: 3];
  assign a_loadlike = a_valid & (a_kind != K_STORE);
  assign a_to_r     = a_loadlike;
  assign a_read     = a_valid & (a_kind == K_LOAD);
  assign a_tail     = a_op[F_TAILED] ? a_op[F_TAIL +: POINTER] : sb_alloc_pointer;

  // The voter's parity also covers write, size and the byte offset, which the
  // buffer does not keep, so they are folded in here.
  assign a_parity   = a_op[F_PARITY] ^ a_op[F_WRITE] ^ (^a_op[F_SIZE +: 2]) ^ (^a_op[F_ADDR +: 2]);

  assign sb_alloc   = a_valid & (a_kind == K_STORE);
  assign sb_lookup  = a_read;
  assign q_pop      = a_from_queue;
  assign q_push     = request_valid & ~a_from_arrival;

  // ==========================================================================
  // Cycle A: SRAM slot
  // ==========================================================================

  // A program load owns the arrays in its A cycle. Other cycles go, in this
  // order, to the tag clear after reset, a fill install, a pending drain or
  // scrub write, a way invalidation and a drain or scrub read. Each of these
  // is made ready without the load decision of A, which gates only the
  // grant at the end, so the address decode of A stays short to the pins.
  wire       slot_free;
  wire       drain_in_update;
  wire       pw_abort;
  wire       drain_read_request;
  wire       scrub_request;
  wire       scrub_due;
  wire [7:0] scrub_set;
  wire       scrub_bank;
  wire       install_ready;
  wire       pending_ready;
  wire       inval_ready;
  wire       maint_ready;
  wire       g_install;
  wire       g_pending;
  wire       g_inval;
  wire       g_maint;
  wire       g_drain_read;
  wire       g_scrub_read;

  assign slot_free          = ~a_read;
  assign drain_in_update    = (d_state == D_MERGE) | (d_state == D_WRITE);
  assign pw_abort           = pw_valid & pw_scrub & (scrub_clash | ~m_idle);
  assign drain_read_request = (d_state == D_UPDATE) & ~maint_busy;
  assign scrub_request      = scrub_due & ~maint_busy & m_idle & (d_state != D_UPDATE) & ~init_busy;

  assign install_ready = ~init_busy & (m_state == M_INSTALL) & ~drain_in_update;
  assign pending_ready = ~init_busy & ~install_ready & pw_valid & ~pw_abort;
  assign inval_ready   = ~init_busy & ~install_ready & ~pending_ready & (m_state == M_INVAL) &
                         ~drain_in_update;
  assign maint_ready   = ~init_busy & ~install_ready & ~pending_ready & ~inval_ready &
                         (drain_read_request | scrub_request);

  // A maintenance read also needs R, so any request in A that goes on to R
  // holds it back.
  assign g_install    = slot_free & install_ready;
  assign g_pending    = slot_free & pending_ready;
  assign g_inval      = slot_free & inval_ready;
  assign g_maint      = ~a_to_r & maint_ready;
  assign g_drain_read = g_maint & drain_read_request;
  assign g_scrub_read = g_maint & ~drain_read_request;

  // Maintenance read address: the drained word with the uncached bit cleared,
  // or the scrub position
  wire [31:0] maint_addr;

  assign maint_addr = drain_read_request ? {1'b0, sb_head_addr[30:2], 2'b00} :
                                           {21'd0, scrub_set, scrub_bank, 2'b00};

  // ==========================================================================
  // Check-bit mask for fault injection
  // ==========================================================================

  reg       mask_data_armed;
  reg       mask_tag_armed;
  reg [6:0] mask_value;
  wire      data_write_any;
  wire      tag_write_ready;
  wire      tag_write_any;

  assign data_write_any  = g_install | (g_pending & ~pw_tag);
  assign tag_write_ready = init_busy | install_ready | (pending_ready & pw_tag) | inval_ready;
  assign tag_write_any   = slot_free & tag_write_ready;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mask_data_armed <= 1'b0;
      mask_tag_armed  <= 1'b0;
      mask_value      <= 7'd0;
      check_mask_used <= 1'b0;
    end else begin
      check_mask_used <= (mask_data_armed & data_write_any) | (mask_tag_armed & tag_write_any);
      if (check_mask_arm & (check_mask_target == 2'd0)) begin
        mask_data_armed <= 1'b1;
        mask_value      <= check_mask;
      end else if (data_write_any) begin
        mask_data_armed <= 1'b0;
      end
      if (check_mask_arm & (check_mask_target == 2'd1)) begin
        mask_tag_armed <= 1'b1;
        mask_value     <= check_mask;
      end else if (tag_write_any) begin
        mask_tag_armed <= 1'b0;
      end
    end
  end

  wire [6:0] data_mask;
  wire [6:0] tag_mask;

  assign data_mask = mask_data_armed ? mask_value : 7'd0;
  assign tag_mask  = mask_tag_armed ? mask_value : 7'd0;

  // ==========================================================================
  // Cycle A: SRAM pins
  // ==========================================================================

  // Fill words, or both corrected ways, and the tag word of the miss register
  reg  [44:0] m_tag_word;
  reg  [63:0] m_line;
  reg         m_hit_way;
  wire        victim;
  wire [44:0] install_tag;
  wire [44:0] inval_tag;
  wire [44:0] m_write_tag;
  wire [6:0]  m_write_check;
  wire [6:0]  install_check0;
  wire [6:0]  install_check1;
  wire [20:0] m_line_tag;

  assign m_line_tag  = {1'b0, m_op[L_ADDR+30:L_ADDR+11]};
  assign victim      = ~m_tag_word[21] ? 1'b0 :
                       ~m_tag_word[43] ? 1'b1 :
                                         m_tag_word[44];
  assign install_tag = victim ? {1'b0, 1'b1, m_line_tag, m_tag_word[21:0]} :
                                {1'b1, m_tag_word[43:22], 1'b1, m_line_tag};
  assign inval_tag   = m_hit_way ? {m_tag_word[44], 1'b0, m_tag_word[42:0]} :
                                   {m_tag_word[44:22], 1'b0, m_tag_word[20:0]};
  assign m_write_tag = (m_state == M_INSTALL) ? install_tag : inval_tag;

  gomera_secded_encode #(
    .DATA_WIDTH  (45),
    .CHECK_WIDTH (7)
  ) u_tag_encode (
    .data  (m_write_tag),
    .check (m_write_check)
  );

  gomera_secded_encode #(
    .DATA_WIDTH  (32),
    .CHECK_WIDTH (7)
  ) u_fill_encode0 (
    .data  (m_line[31:0]),
    .check (install_check0)
  );

  gomera_secded_encode #(
    .DATA_WIDTH  (32),
    .CHECK_WIDTH (7)
  ) u_fill_encode1 (
    .data  (m_line[63:32]),
    .check (install_check1)
  );

  wire [7:0]  slot_set;
  reg  [7:0]  other_set;
  reg  [3:0]  other_enable;
  reg  [3:0]  other_write;
  reg  [38:0] slot_word [0:3];
  reg  [51:0] slot_tag_word;
  wire [1:0]  load_macros;
  wire [1:0]  maint_macros;

  assign load_macros  = a_op[F_ADDR+2] ? 2'b10 : 2'b01;
  assign maint_macros = maint_addr[2] ? 2'b10 : 2'b01;

  integer macro;

  // Slot use when no load in A takes it
  always @(*) begin
    other_set    = m_op[L_ADDR+10:L_ADDR+3];
    other_enable = 4'b0000;
    other_write  = 4'b0000;
    if (init_busy) begin
      other_set = init_set;
    end else if (install_ready) begin
      other_enable = victim ? 4'b1100 : 4'b0011;
      other_write  = other_enable;
    end else if (pending_ready) begin
      other_set = pw_set;
      if (~pw_tag) begin
        other_enable[pw_macro] = 1'b1;
        other_write[pw_macro]  = 1'b1;
      end
    end else if (g_maint) begin
      other_set    = maint_addr[10:3];
      other_enable = {maint_macros, maint_macros};
    end
  end

  assign slot_set = a_read ? a_op[F_ADDR+10:F_ADDR+3] : other_set;

  // Write data follows the writer in line for the slot, not the grant, as a
  // granted read writes nothing. This keeps the load decision of A off the
  // write data pins.
  always @(*) begin
    slot_tag_word = pw_data ^ {tag_mask, 45'd0};
    for (macro = 0; macro < 4; macro = macro + 1) begin
      slot_word[macro] = pw_data[38:0] ^ {data_mask, 32'd0};
    end
    if (init_busy) begin
      slot_tag_word = {tag_mask, 45'd0};
    end else if (install_ready) begin
      slot_tag_word = {m_write_check ^ tag_mask, m_write_tag};
      slot_word[0]  = {install_check0 ^ data_mask, m_line[31:0]};
      slot_word[1]  = {install_check1 ^ data_mask, m_line[63:32]};
      slot_word[2]  = {install_check0 ^ data_mask, m_line[31:0]};
      slot_word[3]  = {install_check1 ^ data_mask, m_line[63:32]};
    end else if (~pending_ready) begin
      slot_tag_word = {m_write_check ^ tag_mask, m_write_tag};
    end
  end

  assign data_enable = a_read ? {load_macros, load_macros} : other_enable;
  assign data_write  = other_write & {4{slot_free}};
  assign data_addr   = {slot_set, slot_set, slot_set, slot_set};
  assign data_wdata  = {slot_word[3], slot_word[2], slot_word[1], slot_word[0]};
  assign tag_enable  = a_read | g_maint | tag_write_ready;
  assign tag_write   = tag_write_any;
  assign tag_addr    = slot_set;
  assign tag_wdata   = slot_tag_word;

  // ==========================================================================
  // Cycle C decisions used by earlier stages
  // ==========================================================================

  wire flush;
  wire c_retry;

  // ==========================================================================
  // Cycle R
  // ==========================================================================

  reg                   r_read;
  wire [LOAD_WIDTH-1:0] a_load;
  wire [LOAD_WIDTH-1:0] maint_load;

  assign a_load     = {a_tail, a_op[F_SIGNED], a_op[F_SIZE +: 2], a_op[F_STRB +: 4], a_op[F_ADDR +: 32]};
  assign maint_load = {{POINTER{1'b0}}, 1'b0, 2'd0, sb_head_strb, maint_addr};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
      r_kind  <= K_LOAD;
      r_op    <= {LOAD_WIDTH{1'b0}};
      r_read  <= 1'b0;
    end else begin
      r_valid <= (a_to_r & ~flush) | g_maint;
      r_read  <= a_read | g_maint;
      if (g_maint) begin
        r_kind <= g_drain_read ? K_DRAIN : K_SCRUB;
        r_op   <= maint_load;
      end else begin
        r_kind <= a_kind;
        r_op   <= a_load;
      end
    end
  end

  // The read registers sit right at the macro outputs, with no logic before
  // them, and are clocked only after a read and during reset.
  wire        read_clk;
  reg  [51:0] rd_tag;
  reg  [38:0] rd_word [0:3];

  gomera_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (r_read),
    .test_enable (scan_en | ~rst_n),
    .gated_clk   (read_clk)
  );

  always @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_tag     <= 52'd0;
      rd_word[0] <= 39'd0;
      rd_word[1] <= 39'd0;
      rd_word[2] <= 39'd0;
      rd_word[3] <= 39'd0;
    end else begin
      rd_tag     <= tag_rdata;
      rd_word[0] <= data_rdata[38:0];
      rd_word[1] <= data_rdata[77:39];
      rd_word[2] <= data_rdata[116:78];
      rd_word[3] <= data_rdata[155:117];
    end
  end

  // Forward copy: the youngest older match for a load, the head for a drain
  reg        c_fwd_match;
  reg        c_fwd_split;
  reg [31:0] c_fwd_data;
  reg [6:0]  c_fwd_check;
  reg [3:0]  c_fwd_mask;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c_valid     <= 1'b0;
      c_kind      <= K_LOAD;
      c_op        <= {LOAD_WIDTH{1'b0}};
      c_fwd_match <= 1'b0;
      c_fwd_split <= 1'b0;
      c_fwd_data  <= 32'd0;
      c_fwd_check <= 7'd0;
      c_fwd_mask  <= 4'd0;
    end else begin
      c_valid <= r_valid & ~(flush & r_program);
      c_kind  <= r_kind;
      c_op    <= r_op;
      if (r_kind == K_DRAIN) begin
        c_fwd_match <= 1'b1;
        c_fwd_split <= 1'b0;
        c_fwd_data  <= sb_head_data;
        c_fwd_check <= sb_head_check;
        c_fwd_mask  <= sb_head_strb;
      end else begin
        c_fwd_match <= sb_copy_match & (r_kind == K_LOAD);
        c_fwd_split <= sb_copy_split & (r_kind == K_LOAD);
        c_fwd_data  <= sb_copy_data;
        c_fwd_check <= sb_copy_check;
        c_fwd_mask  <= sb_copy_mask & {4{r_kind == K_LOAD}};
      end
    end
  end

  // ==========================================================================
  // Cycle C: correction and tag compare
  // ==========================================================================

  wire [38:0] way0_raw;
  wire [38:0] way1_raw;
  wire [44:0] tag_fixed;
  wire        tag_corrected;
  wire        tag_bad;
  wire [31:0] way0_data;
  wire        way0_corrected;
  wire        way0_bad;
  wire [31:0] way1_data;
  wire        way1_corrected;
  wire        way1_bad;
  wire [31:0] fwd_data;
  wire        fwd_corrected;
  wire        fwd_bad;

  assign way0_raw = c_op[L_ADDR+2] ? rd_word[1] : rd_word[0];
  assign way1_raw = c_op[L_ADDR+2] ? rd_word[3] : rd_word[2];

  gomera_secded_decode #(
    .DATA_WIDTH  (45),
    .CHECK_WIDTH (7)
  ) u_tag_decode (
    .data           (rd_tag[44:0]),
    .check          (rd_tag[51:45]),
    .corrected_data (tag_fixed),
    .corrected      (tag_corrected),
    .uncorrectable  (tag_bad)
  );

  gomera_secded_decode #(
    .DATA_WIDTH  (32),
    .CHECK_WIDTH (7)
  ) u_way0_decode (
    .data           (way0_raw[31:0]),
    .check          (way0_raw[38:32]),
    .corrected_data (way0_data),
    .corrected      (way0_corrected),
    .uncorrectable  (way0_bad)
  );

  gomera_secded_decode #(
    .DATA_WIDTH  (32),
    .CHECK_WIDTH (7)
  ) u_way1_decode (
    .data           (way1_raw[31:0]),
    .check          (way1_raw[38:32]),
    .corrected_data (way1_data),
    .corrected      (way1_corrected),
    .uncorrectable  (way1_bad)
  );

  gomera_secded_decode #(
    .DATA_WIDTH  (32),
    .CHECK_WIDTH (7)
  ) u_fwd_decode (
    .data           (c_fwd_data),
    .check          (c_fwd_check),
    .corrected_data (fwd_data),
    .corrected      (fwd_corrected),
    .uncorrectable  (fwd_bad)
  );

  wire [20:0] lookup_tag;
  wire        valid0;
  wire        valid1;
  wire        hit0;
  wire        hit1;
  wire        hit;
  wire        hit_bad;
  wire        hit_ok;
  wire        c_hit_return;
  wire        c_miss;
  wire        c_uncached;

  assign lookup_tag = {1'b0, c_op[L_ADDR+30:L_ADDR+11]};
  assign valid0     = ~tag_bad & tag_fixed[21];
  assign valid1     = ~tag_bad & tag_fixed[43];
  assign hit0       = valid0 & (tag_fixed[20:0] == lookup_tag);
  assign hit1       = valid1 & (tag_fixed[42:22] == lookup_tag);
  assign hit        = hit0 | hit1;
  assign hit_bad    = hit0 ? way0_bad : way1_bad;
  assign hit_ok     = hit & ~hit_bad;

  // The flush is decided on the tag word as read, in parallel with its
  // correction. A load whose tag word has any error goes to the miss
  // register like a miss, and the miss register decides from the corrected
  // word one cycle later. This keeps the correction off the flush, hold and
  // replay paths.
  wire [6:0] tag_recomputed;
  wire       tag_error;
  wire       raw_hit0;
  wire       raw_hit1;
  wire       raw_hit;
  wire       raw_ok;

  gomera_secded_encode #(
    .DATA_WIDTH  (45),
    .CHECK_WIDTH (7)
  ) u_tag_check (
    .data  (rd_tag[44:0]),
    .check (tag_recomputed)
  );

  assign tag_error = |(tag_recomputed ^ rd_tag[51:45]);
  assign raw_hit0  = rd_tag[21] & (rd_tag[20:0] == lookup_tag);
  assign raw_hit1  = rd_tag[43] & (rd_tag[42:22] == lookup_tag);
  assign raw_hit   = raw_hit0 | raw_hit1;
  assign raw_ok    = ~tag_error & raw_hit & ~(raw_hit0 ? way0_bad : way1_bad);

  assign c_retry      = c_program & (c_kind == K_LOAD) & c_fwd_split;
  assign c_hit_return = c_program & (c_kind == K_LOAD) & ~c_fwd_split & raw_ok;
  assign c_miss       = c_program & (c_kind == K_LOAD) & ~c_fwd_split & ~raw_ok;
  assign c_uncached   = c_program & (c_kind != K_LOAD);
  assign flush        = c_retry | c_miss | c_uncached;

  // ==========================================================================
  // Replay queue fill at a flush
  // ==========================================================================

  // The requests taken back at a flush go on to C and R with their valid
  // bits cleared, the one held for split forwarding to the miss register,
  // and enter the queue from there one cycle later. This keeps the tag
  // compare out of the queue's input muxes. Program order: the request held
  // in C, then R, then A. A store in A has entered the buffer and is not
  // taken back.
  reg flush_r;
  reg held_retry;
  reg held_c;
  reg held_r;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_r    <= 1'b0;
      held_retry <= 1'b0;
      held_c     <= 1'b0;
      held_r     <= 1'b0;
    end else begin
      flush_r    <= flush;
      held_retry <= c_retry;
      held_c     <= flush & r_program;
      held_r     <= flush & a_to_r;
    end
  end

  wire [OP_WIDTH-1:0] front_retry;
  wire [OP_WIDTH-1:0] front_c;
  wire [OP_WIDTH-1:0] front_r;

  assign front_retry = requeued(K_LOAD, 1'b1, m_op);
  assign front_c     = requeued(c_kind, 1'b0, c_op);
  assign front_r     = requeued(r_kind, 1'b0, r_op);

  // Each held request takes the first free position, and the queue ignores
  // positions past the count. Fixed muxes place them instead of a write at a
  // variable offset, because the mutant check's netlist turns such a write
  // into a part-select that starts below bit zero, which its simulator does
  // not evaluate as written.
  assign q_front_count = {1'b0, held_retry} + {1'b0, held_c} + {1'b0, held_r};
  assign q_front       = {front_r,
                          (held_retry & held_c) ? front_c : front_r,
                          held_retry ? front_retry : held_c ? front_c : front_r};

  // ==========================================================================
  // Drain ordering
  // ==========================================================================

  // The next entry may not start its bus write while a request older than it
  // is unresolved. That request recorded the entry's position as its tail.
  // Every load record has a tail, and a queued request has one once it has
  // passed A.
  function blocks;
    input                valid;
    input [OP_WIDTH-1:0] op;
    input [POINTER-1:0]  head;
    begin
      blocks = valid & ~op[F_WRITE] & op[F_TAILED] & (op[F_TAIL +: POINTER] == head);
    end
  endfunction

  function tail_blocks;
    input               valid;
    input [POINTER-1:0] tail;
    input [POINTER-1:0] head;
    begin
      tail_blocks = valid & (tail == head);
    end
  endfunction

  reg drain_blocked;

  integer slot;

  always @(*) begin
    drain_blocked = tail_blocks(a_loadlike, a_tail, issue_pointer);
    drain_blocked = drain_blocked | tail_blocks(r_program, r_op[L_TAIL +: POINTER], issue_pointer);
    drain_blocked = drain_blocked | tail_blocks(c_program, c_op[L_TAIL +: POINTER], issue_pointer);
    drain_blocked = drain_blocked |
                    tail_blocks(~m_idle | held_retry, m_op[L_TAIL +: POINTER], issue_pointer);
    drain_blocked = drain_blocked | tail_blocks(held_c, c_op[L_TAIL +: POINTER], issue_pointer);
    drain_blocked = drain_blocked | tail_blocks(held_r, r_op[L_TAIL +: POINTER], issue_pointer);
    for (slot = 0; slot < 4; slot = slot + 1) begin
      drain_blocked = drain_blocked |
                      blocks(slot < q_count, q_slots[slot*OP_WIDTH +: OP_WIDTH], issue_pointer);
    end
  end

  // ==========================================================================
  // Miss register
  // ==========================================================================

  reg  [31:0] m_word;
  reg         m_hit;
  reg         m_hit_ok;
  reg  [31:0] m_fwd_data;
  reg  [3:0]  m_fwd_mask;
  reg         m_error;
  wire        m_present;
  wire        m_to_s;
  wire        drain_on_port;
  wire        head_reached;
  wire        own_error;
  wire        pw_tag_same_set;

  assign drain_on_port = i_state != I_IDLE;
  assign m_present     = (m_state == M_PORT) & ~drain_on_port;
  assign head_reached  = sb_head_pointer == m_op[L_TAIL +: POINTER];
  assign m_to_s        = (m_state == M_RETURN) & ~(c_valid & c_kind[2]);
  // A tag write of the pending-write register to the set of the miss is
  // copied into the tag word that the fill will install from.
  assign pw_tag_same_set = g_pending & pw_tag &
                           (pw_set == (m_idle ? c_op[L_ADDR+10:L_ADDR+3] : m_op[L_ADDR+10:L_ADDR+3]));
  assign own_error     = (m_kind == K_LOAD) ?
                         (m_op[L_ADDR+2] ? |mem_response_error[3:2] : |mem_response_error[1:0]) :
                         |mem_response_error[1:0];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_state           <= M_IDLE;
      m_op              <= {LOAD_WIDTH{1'b0}};
      m_kind            <= K_LOAD;
      m_tag_word        <= 45'd0;
      m_hit_way         <= 1'b0;
      m_hit             <= 1'b0;
      m_hit_ok          <= 1'b0;
      m_line            <= 64'd0;
      m_word            <= 32'd0;
      m_fwd_data        <= 32'd0;
      m_fwd_mask        <= 4'd0;
      m_error           <= 1'b0;
      icache_invalidate <= 1'b0;
    end else begin
      icache_invalidate <= 1'b0;
      case (m_state)
        M_IDLE: begin
          // Every program request in C is copied while the register is idle,
          // so the miss decision steers only the state and not the wide
          // enables behind the tag correction and compare.
          if (c_program) begin
            m_op        <= c_op;
            m_kind      <= c_kind;
            if (pw_tag_same_set) begin
              m_tag_word <= pw_data[44:0];
            end else begin
              m_tag_word <= tag_bad ? 45'd0 : tag_fixed;
            end
            m_hit_way   <= hit1 & ~hit0;
            m_hit       <= hit;
            m_hit_ok    <= hit_ok;
            m_line      <= {way1_data, way0_data};
            m_fwd_data  <= fwd_data;
            m_fwd_mask  <= c_fwd_mask;
            m_error     <= c_fwd_match & fwd_bad;
          end
          if (c_miss | c_uncached) begin
            if (c_uncached) begin
              m_state <= M_DRAIN;
            end else if (tag_error) begin
              m_state <= M_CORRECT;
            end else if (raw_hit) begin
              m_state <= M_INVAL;
            end else begin
              m_state <= M_PORT;
            end
          end
        end
        M_CORRECT: begin
          if (m_hit_ok) begin
            m_word  <= m_hit_way ? m_line[63:32] : m_line[31:0];
            m_state <= M_RETURN;
          end else if (m_hit) begin
            m_state <= M_INVAL;
          end else begin
            m_state <= M_PORT;
          end
        end
        M_INVAL: begin
          if (g_inval) begin
            m_tag_word <= inval_tag;
            m_state    <= M_PORT;
          end
        end
        M_DRAIN: begin
          if (head_reached) begin
            if (m_kind == K_ULOAD) begin
              m_state <= M_PORT;
            end else if (m_kind == K_SLOAD) begin
              m_state <= M_STATUS;
            end else begin
              m_state           <= M_INVALIDATE;
              icache_invalidate <= 1'b1;
            end
          end
        end
        M_PORT: begin
          if (m_present & mem_request_ready) begin
            m_state <= M_WAIT;
          end
        end
        M_WAIT: begin
          if (mem_response_valid) begin
            m_line    <= mem_response_data;
            m_word    <= (m_kind == K_LOAD & m_op[L_ADDR+2]) ? mem_response_data[63:32] :
                                                               mem_response_data[31:0];
            m_error   <= m_error | own_error;
            if ((m_kind == K_LOAD) & ~|mem_response_error) begin
              m_state <= M_INSTALL;
            end else begin
              m_state <= M_RETURN;
            end
          end
        end
        M_INSTALL: begin
          if (g_install) begin
            m_state <= M_RETURN;
          end
        end
        M_STATUS: begin
          m_state <= M_STATUS_DATA;
        end
        M_STATUS_DATA: begin
          m_word  <= status_response_data;
          m_state <= M_RETURN;
        end
        M_INVALIDATE: begin
          if (icache_invalidate_done) begin
            m_word  <= 32'd0;
            m_state <= M_RETURN;
          end
        end
        M_RETURN: begin
          if (m_to_s) begin
            m_state <= M_IDLE;
          end
        end
        default: begin
          m_state <= M_IDLE;
        end
      endcase
      if (~m_idle & pw_tag_same_set) begin
        m_tag_word <= pw_data[44:0];
      end
    end
  end

  // ==========================================================================
  // Store-buffer drain
  // ==========================================================================

  // The issue pointer walks the entries in order and sends each bus write.
  // The head follows it and updates the cache after the write is answered,
  // so a cache update that waits for a free slot holds back no bus write.
  function [POINTER-1:0] advance;
    input [POINTER-1:0] pointer;
    begin
      if (pointer[INDEX_WIDTH-1:0] == SB_LAST) begin
        advance = {~pointer[INDEX_WIDTH], {INDEX_WIDTH{1'b0}}};
      end else begin
        advance = pointer + 1'b1;
      end
    end
  endfunction

  reg  [SB_DEPTH-1:0] entry_written;
  reg  [SB_DEPTH-1:0] entry_failed;
  wire                fill_busy;
  wire                issue_pending;
  wire                issue_start;
  wire                issue_done;
  wire [31:0]         issue_fixed;
  wire                issue_corrected;
  wire                issue_bad;
  wire                head_written;
  wire                head_failed;
  wire                head_plain;
  wire                pw_drain_written;
  reg  [1:0]          issue_offset;
  reg                 s_drain;
  reg                 s_write;

  assign fill_busy     = (m_kind == K_LOAD) &
                         ((m_state == M_PORT) | (m_state == M_WAIT) | (m_state == M_INSTALL));
  assign issue_pending = issue_pointer != sb_alloc_pointer;
  assign issue_start   = (i_state == I_IDLE) & issue_pending & ~drain_blocked & ~fill_busy &
                         (m_state != M_PORT) & (m_state != M_WAIT);
  assign issue_done    = (issue_start & sb_issue_status) | ((i_state == I_WAIT) & mem_write_done);

  gomera_secded_decode #(
    .DATA_WIDTH  (32),
    .CHECK_WIDTH (7)
  ) u_issue_decode (
    .data           (sb_issue_data),
    .check          (sb_issue_check),
    .corrected_data (issue_fixed),
    .corrected      (issue_corrected),
    .uncorrectable  (issue_bad)
  );

  always @(*) begin
    casez (sb_issue_strb)
      4'b???1: issue_offset = 2'd0;
      4'b??10: issue_offset = 2'd1;
      4'b?100: issue_offset = 2'd2;
      default: issue_offset = 2'd3;
    endcase
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      i_state       <= I_IDLE;
      issue_pointer <= {POINTER{1'b0}};
      entry_written <= {SB_DEPTH{1'b0}};
      entry_failed  <= {SB_DEPTH{1'b0}};
    end else begin
      case (i_state)
        I_IDLE: begin
          if (issue_start & ~sb_issue_status) begin
            i_state <= I_ISSUE;
          end
        end
        I_ISSUE: begin
          if (mem_request_ready & ~m_present) begin
            i_state <= I_WAIT;
          end
        end
        I_WAIT: begin
          if (mem_write_done) begin
            i_state <= I_IDLE;
          end
        end
        default: begin
          i_state <= I_IDLE;
        end
      endcase
      if (issue_done) begin
        issue_pointer <= advance(issue_pointer);
        entry_written[issue_pointer[INDEX_WIDTH-1:0]] <= 1'b1;
        entry_failed[issue_pointer[INDEX_WIDTH-1:0]]  <= (i_state == I_WAIT) & mem_write_error;
      end
      if (sb_alloc) begin
        entry_written[sb_alloc_pointer[INDEX_WIDTH-1:0]] <= 1'b0;
      end
    end
  end

  assign head_written = sb_head_valid & entry_written[sb_head_pointer[INDEX_WIDTH-1:0]];
  assign head_failed  = entry_failed[sb_head_pointer[INDEX_WIDTH-1:0]];
  assign head_plain   = head_written & (head_failed | sb_head_status);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d_state <= D_IDLE;
    end else begin
      case (d_state)
        D_IDLE: begin
          if (head_written & ~head_plain) begin
            d_state <= D_UPDATE;
          end
        end
        D_UPDATE: begin
          if (g_drain_read) begin
            d_state <= D_MERGE;
          end
        end
        D_MERGE: begin
          if (s_drain) begin
            d_state <= s_write ? D_WRITE : D_IDLE;
          end
        end
        D_WRITE: begin
          if (pw_drain_written) begin
            d_state <= D_IDLE;
          end
        end
        default: begin
          d_state <= D_IDLE;
        end
      endcase
    end
  end

  // A status store, or a store whose write failed, leaves once answered. A
  // memory store leaves after the cache has been updated.
  assign sb_release = ((d_state == D_IDLE) & head_plain) |
                      ((d_state == D_MERGE) & s_drain & ~s_write) |
                      pw_drain_written;

  // ==========================================================================
  // Memory controller port
  // ==========================================================================

  wire [31:0] port_addr;
  wire [3:0]  port_strb;

  assign port_addr = m_present ? m_op[L_ADDR +: 32] : {sb_issue_addr, 2'b00};
  assign port_strb = m_present ? m_op[L_STRB +: 4]  : sb_issue_strb;

  assign mem_request_valid  = m_present | (i_state == I_ISSUE);
  assign mem_request_kind   = m_present ? ((m_kind == K_LOAD) ? 2'd0 : 2'd1) : 2'd2;
  assign mem_request_addr   = port_addr;
  assign mem_request_wdata  = sb_issue_data;
  assign mem_request_wcheck = sb_issue_check;
  assign mem_request_strb   = port_strb;
  assign mem_request_parity = m_present ? ^{port_addr, port_strb} : sb_issue_parity;

  // ==========================================================================
  // Cycle C to S
  // ==========================================================================

  // Way of the access: the hit way, or for a scrub step the first valid way
  // with a corrected word
  wire c_way;

  assign c_way = (c_kind == K_SCRUB) ? ~(valid0 & way0_corrected) : (hit1 & ~hit0);

  reg        s_return;
  reg        s_scrub;
  reg        s_load;
  reg [44:0] s_tag_fixed;
  reg        s_tag_corrected;
  reg        s_tag_bad;
  reg        s_hit0;
  reg        s_hit1;
  reg        s_way0_corrected;
  reg        s_way0_bad;
  reg        s_way1_corrected;
  reg        s_way1_bad;
  reg        s_fwd_match;
  reg        s_fwd_corrected;
  reg [1:0]  s_macro;
  reg [7:0]  s_set;
  reg [31:0] s_word0;
  reg [31:0] s_word1;
  reg        s_select1;
  reg [31:0] s_fwd_data;
  reg [3:0]  s_fwd_mask;
  reg [1:0]  s_offset;
  reg [1:0]  s_size;
  reg        s_signed;
  reg        s_error;
  reg [31:0] s_addr;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_return          <= 1'b0;
      s_drain           <= 1'b0;
      s_scrub           <= 1'b0;
      s_load            <= 1'b0;
      s_tag_fixed       <= 45'd0;
      s_tag_corrected   <= 1'b0;
      s_tag_bad         <= 1'b0;
      s_hit0            <= 1'b0;
      s_hit1            <= 1'b0;
      s_way0_corrected  <= 1'b0;
      s_way0_bad        <= 1'b0;
      s_way1_corrected  <= 1'b0;
      s_way1_bad        <= 1'b0;
      s_fwd_match       <= 1'b0;
      s_fwd_corrected   <= 1'b0;
      s_macro           <= 2'd0;
      s_set             <= 8'd0;
      s_word0           <= 32'd0;
      s_word1           <= 32'd0;
      s_select1         <= 1'b0;
      s_fwd_data        <= 32'd0;
      s_fwd_mask        <= 4'd0;
      s_offset          <= 2'd0;
      s_size            <= 2'd0;
      s_signed          <= 1'b0;
      s_error           <= 1'b0;
      s_addr            <= 32'd0;
    end else begin
      s_return          <= c_hit_return | m_to_s;
      s_drain           <= c_valid & (c_kind == K_DRAIN);
      s_scrub           <= c_valid & (c_kind == K_SCRUB);
      s_load            <= c_program & (c_kind == K_LOAD) & ~c_fwd_split;
      s_tag_fixed       <= tag_fixed;
      s_tag_corrected   <= tag_corrected;
      s_tag_bad         <= tag_bad;
      s_hit0            <= hit0;
      s_hit1            <= hit1;
      s_way0_corrected  <= way0_corrected;
      s_way0_bad        <= way0_bad;
      s_way1_corrected  <= way1_corrected;
      s_way1_bad        <= way1_bad;
      s_fwd_match       <= c_fwd_match;
      s_fwd_corrected   <= c_fwd_match & fwd_corrected;
      s_set             <= c_op[L_ADDR+10:L_ADDR+3];
      s_macro           <= {c_way, c_op[L_ADDR+2]};
      if (m_to_s) begin
        s_word0    <= m_word;
        s_word1    <= m_word;
        s_select1  <= 1'b0;
        s_fwd_data <= m_fwd_data;
        s_fwd_mask <= (m_kind == K_LOAD) ? m_fwd_mask : 4'd0;
        s_offset   <= m_op[L_ADDR +: 2];
        s_size     <= m_op[L_SIZE +: 2];
        s_signed   <= m_op[L_SIGNED];
        s_error    <= m_error;
        s_addr     <= m_op[L_ADDR +: 32];
      end else begin
        s_word0    <= way0_data;
        s_word1    <= way1_data;
        s_select1  <= c_way;
        s_fwd_data <= fwd_data;
        s_fwd_mask <= (c_kind == K_SCRUB) ? 4'd0 : c_fwd_mask;
        s_offset   <= c_op[L_ADDR +: 2];
        s_size     <= c_op[L_SIZE +: 2];
        s_signed   <= c_op[L_SIGNED];
        s_error    <= c_fwd_match & fwd_bad;
        s_addr     <= c_op[L_ADDR +: 32];
      end
    end
  end

  // ==========================================================================
  // Cycle S: maintenance decision
  // ==========================================================================

  // A drain writes its merged word, or invalidates the way when it cannot
  // merge into an uncorrectable word. A scrub step rewrites at most one word
  // per visit and visits the same position again after a write, so a second
  // error there is found next. Both decide here from the checks registered
  // in C, which keeps the tag compare off the write path. For a drain,
  // s_error flags an uncorrectable buffered word.
  wire       s_valid0;
  wire       s_valid1;
  wire       s_hit;
  wire       s_hit_bad;
  wire       s_hit_corrected;
  wire       drain_full;
  reg        s_write_tag;
  reg        s_corrected;
  reg [44:0] s_tag_word;

  assign s_valid0        = ~s_tag_bad & s_tag_fixed[21];
  assign s_valid1        = ~s_tag_bad & s_tag_fixed[43];
  assign s_hit           = s_hit0 | s_hit1;
  assign s_hit_bad       = s_hit0 ? s_way0_bad : s_way1_bad;
  assign s_hit_corrected = s_hit0 ? s_way0_corrected : s_way1_corrected;
  assign drain_full      = &s_fwd_mask;

  always @(*) begin
    s_write     = 1'b1;
    s_write_tag = 1'b0;
    s_tag_word  = s_tag_fixed;
    s_corrected = 1'b1;
    if (s_drain) begin
      if (s_tag_bad) begin
        s_write_tag = 1'b1;
        s_tag_word  = 45'd0;
        s_corrected = 1'b0;
      end else if (s_hit & ~drain_full & s_hit_bad) begin
        s_write_tag = 1'b1;
        s_corrected = 1'b0;
        if (s_hit0) begin
          s_tag_word[21] = 1'b0;
        end else begin
          s_tag_word[43] = 1'b0;
        end
      end else if (~s_hit | s_error) begin
        s_write = 1'b0;
      end
    end else if (~s_scrub) begin
      s_write = 1'b0;
    end else if (s_tag_bad) begin
      s_write_tag = 1'b1;
      s_tag_word  = 45'd0;
      s_corrected = 1'b0;
    end else if (s_tag_corrected) begin
      s_write_tag = 1'b1;
    end else if (s_valid0 & s_way0_bad) begin
      s_write_tag    = 1'b1;
      s_tag_word[21] = 1'b0;
      s_corrected    = 1'b0;
    end else if (s_valid1 & s_way1_bad) begin
      s_write_tag    = 1'b1;
      s_tag_word[43] = 1'b0;
      s_corrected    = 1'b0;
    end else if (~(s_valid0 & s_way0_corrected) & ~(s_valid1 & s_way1_corrected)) begin
      s_write = 1'b0;
    end
  end

  // ==========================================================================
  // Cycle S: way select, merge and alignment
  // ==========================================================================

  wire [31:0] s_way;
  reg  [31:0] s_merged;
  wire [7:0]  s_byte;
  wire [15:0] s_half;
  reg  [31:0] s_result;

  assign s_way  = s_select1 ? s_word1 : s_word0;
  assign s_byte = s_merged[{s_offset, 3'b000} +: 8];
  assign s_half = s_merged[{s_offset[1], 4'b0000} +: 16];

  integer lane;

  always @(*) begin
    for (lane = 0; lane < 4; lane = lane + 1) begin
      s_merged[lane*8 +: 8] = s_fwd_mask[lane] ? s_fwd_data[lane*8 +: 8] : s_way[lane*8 +: 8];
    end
    case (s_size)
      2'd0:    s_result = {{24{s_signed & s_byte[7]}}, s_byte};
      2'd1:    s_result = {{16{s_signed & s_half[15]}}, s_half};
      default: s_result = s_merged;
    endcase
    if (s_error) begin
      s_result = 32'd0;
    end
  end

  // The return goes straight from S to the lanes, whose return register
  // closes the 5-cycle hit path.
  assign load_return_valid = s_return;
  assign load_return_data  = s_result;
  assign load_return_error = s_return & s_error;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_error      <= 1'b0;
      load_error_addr <= 32'd0;
    end else begin
      load_error <= s_return & s_error;
      if (s_return & s_error) begin
        load_error_addr <= s_addr;
      end
    end
  end


  // ==========================================================================
  // Cycle S: maintenance write
  // ==========================================================================

  wire [6:0] s_data_check;
  wire [6:0] s_tag_check;
  wire       s_action;

  gomera_secded_encode #(
    .DATA_WIDTH  (32),
    .CHECK_WIDTH (7)
  ) u_merge_encode (
    .data  (s_merged),
    .check (s_data_check)
  );

  gomera_secded_encode #(
    .DATA_WIDTH  (45),
    .CHECK_WIDTH (7)
  ) u_scrub_tag_encode (
    .data  (s_tag_word),
    .check (s_tag_check)
  );

  assign s_action         = (s_drain | s_scrub) & s_write;
  assign pw_drain_written = g_pending & ~pw_scrub;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pw_valid <= 1'b0;
      pw_tag   <= 1'b0;
      pw_macro <= 2'd0;
      pw_set   <= 8'd0;
      pw_data  <= 52'd0;
      pw_scrub <= 1'b0;
      pw_corrected <= 1'b0;
    end else begin
      if (s_action) begin
        pw_valid <= 1'b1;
        pw_tag   <= s_write_tag;
        pw_macro <= s_macro;
        pw_set   <= s_set;
        pw_scrub <= s_scrub;
        pw_corrected <= s_corrected;
        if (s_write_tag) begin
          pw_data <= {s_tag_check, s_tag_word};
        end else begin
          pw_data <= {13'd0, s_data_check, s_merged};
        end
      end else if (g_pending | pw_abort) begin
        pw_valid <= 1'b0;
      end
    end
  end

  // One maintenance access at a time, from its read to its write
  wire maint_done;

  assign maint_done = ((s_drain | s_scrub) & ~s_write) | g_pending | pw_abort;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      maint_busy <= 1'b0;
    end else if (g_maint) begin
      maint_busy <= 1'b1;
    end else if (maint_done) begin
      maint_busy <= 1'b0;
    end
  end

  // ==========================================================================
  // Scrubber
  // ==========================================================================

  // A fill or invalidation of the scrubbed set between the scrub read and
  // its write cancels the write, and the same position is visited again.
  wire scrub_finish;
  wire scrub_advance;

  assign scrub_finish  = (s_scrub & ~s_write) | (g_pending & pw_scrub) | pw_abort;
  assign scrub_advance = s_scrub & ~s_write;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scrub_clash <= 1'b0;
    end else if (g_scrub_read) begin
      scrub_clash <= 1'b0;
    end else if ((g_install | g_inval) & (m_op[L_ADDR+10:L_ADDR+3] == scrub_set)) begin
      scrub_clash <= 1'b1;
    end
  end

  gomera_lsu_scrub u_scrub (
    .clk      (clk),
    .rst_n    (rst_n),
    .interval (scrub_interval),
    .grant    (g_scrub_read),
    .finish   (scrub_finish),
    .advance  (scrub_advance),
    .due      (scrub_due),
    .set      (scrub_set),
    .bank     (scrub_bank)
  );

  // ==========================================================================
  // Status unit port
  // ==========================================================================

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_request_valid <= 1'b0;
      status_request_write <= 1'b0;
      status_request_addr  <= 10'd0;
      status_request_wdata <= 32'd0;
    end else begin
      status_request_valid <= 1'b0;
      if (issue_start & sb_issue_status) begin
        status_request_valid <= 1'b1;
        status_request_write <= 1'b1;
        status_request_addr  <= sb_issue_addr[11:2];
        status_request_wdata <= issue_fixed;
      end else if ((m_state == M_DRAIN) & head_reached & (m_kind == K_SLOAD)) begin
        status_request_valid <= 1'b1;
        status_request_write <= 1'b0;
        status_request_addr  <= m_op[L_ADDR+11:L_ADDR+2];
      end
    end
  end

  // ==========================================================================
  // Error events
  // ==========================================================================

  wire load_corrected;
  wire load_bad;
  wire drain_fixed;
  wire drain_bad;
  wire scrub_fixed;
  wire scrub_bad;

  // Loads and drains count in S. A load does not count a corrected word that
  // an older buffered store to the same word will rewrite, as that store
  // counts it when it merges.
  assign load_corrected = s_load & (s_tag_corrected | s_fwd_corrected |
                                    (s_hit & ~s_hit_bad & s_hit_corrected & ~s_fwd_match));
  assign load_bad       = s_load & (s_tag_bad | (s_hit & s_hit_bad));
  assign drain_fixed    = s_drain & (s_tag_corrected | (s_hit & ~drain_full & s_hit_corrected));
  assign drain_bad      = s_drain & (s_tag_bad | (s_hit & ~drain_full & s_hit_bad));
  assign scrub_fixed    = g_pending & pw_scrub & pw_corrected;
  assign scrub_bad      = g_pending & pw_scrub & ~pw_corrected;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corrected        <= 1'b0;
      uncorrectable    <= 1'b0;
      store_error      <= 1'b0;
      store_error_addr <= 32'd0;
    end else begin
      corrected     <= load_corrected | drain_fixed | scrub_fixed |
                       (issue_start & sb_issue_status & issue_corrected);
      uncorrectable <= load_bad | drain_bad | scrub_bad;
      store_error   <= (i_state == I_WAIT) & mem_write_done & mem_write_error;
      if ((i_state == I_WAIT) & mem_write_done & mem_write_error) begin
        store_error_addr <= {sb_issue_addr, issue_offset};
      end
    end
  end

  // ==========================================================================
  // Hold
  // ==========================================================================

  // Raised at the edge that moves a request into the miss register or the
  // queue, so the request accepted in the same cycle still arrives and is
  // queued behind them.
  wire m_busy_next;
  wire sb_full_next;

  assign m_busy_next  = ~(m_idle & ~c_miss & ~c_uncached) & ~m_to_s;
  assign sb_full_next = (sb_count + {{INDEX_WIDTH{1'b0}}, sb_alloc} - {{INDEX_WIDTH{1'b0}}, sb_release}) == SB_FULL;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold <= 1'b1;
    end else begin
      hold <= (init_busy & (init_set != 8'hFF)) | flush | m_busy_next | (q_next_count != 3'd0) |
              sb_full_next;
    end
  end

  // Inputs that only feed parity or stay constant
  wire unused_inputs;

  assign unused_inputs = ^{issue_bad, sb_head_parity, sb_head_addr[31]};

endmodule
