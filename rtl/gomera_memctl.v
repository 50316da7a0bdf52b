// ----------------------------------------------------------------------------
// gomera_memctl.v  External SRAM/PROM bus controller with SEC-DED
// ----------------------------------------------------------------------------

module gomera_memctl (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        bus_launch,
  input  wire        bus_capture,
  input  wire        lsu_request_valid,
  output wire        lsu_request_ready,
  input  wire [1:0]  lsu_request_kind,
  input  wire [31:0] lsu_request_addr,
  input  wire [31:0] lsu_request_wdata,
  input  wire [6:0]  lsu_request_wcheck,
  input  wire [3:0]  lsu_request_strb,
  input  wire        lsu_request_parity,
  output reg         lsu_response_valid,
  output wire [63:0] lsu_response_data,
  output wire [3:0]  lsu_response_error,
  output reg         lsu_write_done,
  output reg         lsu_write_error,
  input  wire        fill_valid,
  output wire        fill_ready,
  input  wire [31:0] fill_addr,
  output reg         fill_response_valid,
  output wire [63:0] fill_response_data,
  output wire [3:0]  fill_response_error,
  output reg         mem_ce_n,
  output reg         mem_oe_n,
  output reg         mem_we_n,
  output reg  [18:0] mem_addr,
  output reg  [15:0] mem_data_out,
  output reg         mem_data_oe,
  input  wire [15:0] mem_data_in,
  output reg  [5:0]  mem_check_out,
  input  wire [5:0]  mem_check_in,
  output reg         corrected,
  output reg         uncorrectable
);

  localparam KIND_FILL  = 2'd0;
  localparam KIND_WRITE = 2'd2;
  localparam PORT_LSU   = 1'b0;
  localparam PORT_FILL  = 1'b1;

  // ==========================================================================
  // Request slots
  // ==========================================================================

  // Each slot keeps its request, check bits and parity unchanged until the
  // answer, so every write beat is checked against the raw store.
  reg        lsu_pending;
  reg        lsu_active;
  reg [1:0]  lsu_kind;
  reg [31:0] lsu_addr;
  reg [31:0] lsu_wdata;
  reg [6:0]  lsu_wcheck;
  reg [3:0]  lsu_strb;
  reg        lsu_parity;
  reg        fill_pending;
  reg        fill_active;
  reg [16:0] fill_line;

  wire lsu_accept;
  wire fill_accept;
  wire lsu_release;
  wire fill_release;

  assign lsu_request_ready = ~lsu_pending;
  assign fill_ready        = ~fill_pending;
  assign lsu_accept        = lsu_request_valid & ~lsu_pending;
  assign fill_accept       = fill_valid & ~fill_pending;

  integer slot;  // loop index of the fixed-offset write below
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lsu_kind   <= 2'd0;
      lsu_addr   <= 32'd0;
      lsu_wdata  <= 32'd0;
      lsu_wcheck <= 7'd0;
      lsu_strb   <= 4'd0;
      lsu_parity <= 1'b0;
      fill_line  <= 17'd0;
    end else begin
      if (lsu_accept) begin
        lsu_kind   <= lsu_request_kind;
        lsu_addr   <= lsu_request_addr;
        lsu_wdata  <= lsu_request_wdata;
        lsu_wcheck <= lsu_request_wcheck;
        lsu_strb   <= lsu_request_strb;
        lsu_parity <= lsu_request_parity;
      end
      if (fill_accept) begin
        fill_line <= fill_addr[19:3];
      end
    end
  end

  // ==========================================================================
  // Store checks
  // ==========================================================================

  wire [31:0] store_data;
  wire        store_corrected;
  wire        store_bad;
  wire        parity_bad;
  wire        slot_bad;

  gomera_secded_decode #(
    .DATA_WIDTH  (32),
    .CHECK_WIDTH (7)
  ) u_store_decode (
    .data           (lsu_wdata),
    .check          (lsu_wcheck),
    .corrected_data (store_data),
    .corrected      (store_corrected),
    .uncorrectable  (store_bad)
  );

  assign parity_bad = ^{lsu_addr, lsu_strb, lsu_parity};
  assign slot_bad   = parity_bad | store_bad;

  // ==========================================================================
  // Access start
  // ==========================================================================

  // The sequencer keeps a mask of the half-words of the 8-byte line still to
  // be read or written, and of those that need a merge read first.
  reg       busy;
  reg       port;
  reg       write;
  reg [3:0] todo;
  reg [3:0] merge;
  reg       merge_wait;
  reg       access_error;
  reg       last_port;

  wire       lsu_waiting;
  wire       fill_waiting;
  wire       start;
  wire       start_fill_port;
  wire       lsu_is_fill;
  wire       lsu_is_write;
  wire [1:0] lsu_halves;
  wire [1:0] lsu_full_halves;
  wire [3:0] start_todo;
  wire [3:0] start_merge;

  assign lsu_waiting     = lsu_pending & ~lsu_active;
  assign fill_waiting    = fill_pending & ~fill_active;
  assign start           = ~busy & (lsu_waiting | fill_waiting);
  assign start_fill_port = fill_waiting & (~lsu_waiting | last_port == PORT_LSU);

  assign lsu_is_fill     = lsu_kind == KIND_FILL;
  assign lsu_is_write    = lsu_kind == KIND_WRITE;
  assign lsu_full_halves = {&lsu_strb[3:2], &lsu_strb[1:0]};

  // A load with no strobes still reads its lower half-word, so it is answered
  assign lsu_halves[1] = |lsu_strb[3:2];
  assign lsu_halves[0] = |lsu_strb[1:0] | (~lsu_is_write & ~|lsu_strb);

  assign start_todo  = (start_fill_port | lsu_is_fill) ? 4'b1111 :
                       lsu_addr[2]                     ? {lsu_halves, 2'b00} :
                                                         {2'b00, lsu_halves};
  assign start_merge = (start_fill_port | ~lsu_is_write) ? 4'b0000 :
                       lsu_addr[2]                       ? {lsu_halves & ~lsu_full_halves, 2'b00} :
                                                           {2'b00, lsu_halves & ~lsu_full_halves};

  // ==========================================================================
  // Capture and correction
  // ==========================================================================

  reg        launched_merge;
  reg        launched_port;
  reg [1:0]  launched_index;
  reg        launched_last;
  reg        sampled_read;
  reg        sampled_merge;
  reg        sampled_port;
  reg [1:0]  sampled_index;
  reg        sampled_last;
  reg [15:0] capture_data;
  reg [5:0]  capture_check;
  reg        capture_valid;
  reg        capture_merge;
  reg        capture_port;
  reg [1:0]  capture_index;
  reg        capture_last;

  wire        out_read;
  wire [15:0] read_half;
  wire        read_corrected;
  wire        read_bad;
  wire        merge_ready;

  assign out_read = ~mem_ce_n & ~mem_oe_n;

  // Read data is held by the memory until after the mem_clk edge that ends
  // the bus_capture cycle, so the pins go straight into these flops.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_data  <= 16'd0;
      capture_check <= 6'd0;
      capture_merge <= 1'b0;
      capture_port  <= 1'b0;
      capture_index <= 2'd0;
      capture_last  <= 1'b0;
    end else if (bus_capture) begin
      capture_data  <= mem_data_in;
      capture_check <= mem_check_in;
      capture_merge <= sampled_merge;
      capture_port  <= sampled_port;
      capture_index <= sampled_index;
      capture_last  <= sampled_last;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= bus_capture & sampled_read;
    end
  end

  gomera_secded_decode #(
    .DATA_WIDTH  (16),
    .CHECK_WIDTH (6)
  ) u_read_decode (
    .data           (capture_data),
    .check          (capture_check),
    .corrected_data (read_half),
    .corrected      (read_corrected),
    .uncorrectable  (read_bad)
  );

  assign merge_ready = capture_valid & capture_merge;

  // ==========================================================================
  // Beat decision
  // ==========================================================================

  // Taken in the bus_launch cycle and registered at its end, with the merge
  // read's half-word corrected in the same cycle.
  reg [1:0] beat_half;

  always @(*) begin
    casez (todo)
      4'b???1: beat_half = 2'd0;
      4'b??10: beat_half = 2'd1;
      4'b?100: beat_half = 2'd2;
      default: beat_half = 2'd3;
    endcase
  end

  wire [3:0] beat_mask;
  wire       beat_merge;
  wire       abort;
  wire       launch_read;
  wire       launch_merge_read;
  wire       launch_write;
  wire       merge_lost;
  wire       beat_done;
  wire [3:0] todo_next;
  wire       finish;

  assign beat_mask  = 4'b0001 << beat_half;
  assign beat_merge = |(merge & beat_mask);

  assign abort             = busy & write & slot_bad;
  assign launch_read       = busy & ~write & |todo;
  assign launch_merge_read = busy & write & ~abort & beat_merge & ~merge_wait & |todo;
  assign merge_lost        = busy & write & ~abort & beat_merge & merge_ready & read_bad;

  // A write after a read waits one bus cycle, while the memory still drives
  assign launch_write = busy & write & ~abort & |todo & ~merge_lost &
                        (beat_merge ? merge_ready : ~out_read);

  assign beat_done = launch_read | launch_write | merge_lost;
  assign todo_next = abort     ? 4'b0000 :
                     beat_done ? todo & ~beat_mask :
                                 todo;
  assign finish    = busy & todo_next == 4'b0000;

  // ==========================================================================
  // Write data
  // ==========================================================================

  wire [15:0] store_half;
  wire [1:0]  store_bytes;
  wire [15:0] write_half;
  wire [5:0]  write_check;

  assign store_half  = beat_half[0] ? store_data[31:16] : store_data[15:0];
  assign store_bytes = beat_half[0] ? lsu_strb[3:2] : lsu_strb[1:0];

  assign write_half[15:8] = store_bytes[1] ? store_half[15:8] : read_half[15:8];
  assign write_half[7:0]  = store_bytes[0] ? store_half[7:0] : read_half[7:0];

  gomera_secded_encode #(
    .DATA_WIDTH  (16),
    .CHECK_WIDTH (6)
  ) u_write_encode (
    .data  (write_half),
    .check (write_check)
  );

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  wire [16:0] line;
  wire [1:0]  result_index;

  assign line         = port == PORT_FILL ? fill_line : lsu_addr[19:3];
  assign result_index = (port == PORT_LSU & ~lsu_is_fill) ? {1'b0, beat_half[0]} : beat_half;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy         <= 1'b0;
      port         <= PORT_LSU;
      write        <= 1'b0;
      todo         <= 4'b0000;
      merge        <= 4'b0000;
      merge_wait   <= 1'b0;
      access_error <= 1'b0;
      last_port    <= PORT_LSU;
    end else if (start) begin
      busy         <= 1'b1;
      port         <= start_fill_port;
      write        <= ~start_fill_port & lsu_is_write;
      todo         <= start_todo;
      merge        <= start_merge;
      merge_wait   <= 1'b0;
      access_error <= 1'b0;
      last_port    <= start_fill_port;
    end else if (bus_launch) begin
      busy         <= busy & ~finish;
      todo         <= todo_next;
      merge_wait   <= launch_merge_read | (merge_wait & ~beat_done & ~abort);
      access_error <= access_error | abort | merge_lost;
    end
  end

  // ==========================================================================
  // Bus outputs
  // ==========================================================================

  // Plain flops loaded only at the end of a bus_launch cycle, so the pad
  // paths are multicycle paths qualified by that enable.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_ce_n      <= 1'b1;
      mem_oe_n      <= 1'b1;
      mem_we_n      <= 1'b1;
      mem_addr      <= 19'd0;
      mem_data_out  <= 16'd0;
      mem_check_out <= 6'd0;
      mem_data_oe   <= 1'b0;
    end else if (bus_launch) begin
      mem_ce_n    <= ~(launch_read | launch_merge_read | launch_write);
      mem_oe_n    <= ~(launch_read | launch_merge_read);
      mem_we_n    <= ~launch_write;
      mem_data_oe <= launch_write;
      if (launch_read | launch_merge_read | launch_write) begin
        mem_addr <= {line, beat_half};
      end
      if (launch_write) begin
        mem_data_out  <= write_half;
        mem_check_out <= write_check;
      end
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      launched_merge <= 1'b0;
      launched_port  <= 1'b0;
      launched_index <= 2'd0;
      launched_last  <= 1'b0;
      sampled_read   <= 1'b0;
      sampled_merge  <= 1'b0;
      sampled_port   <= 1'b0;
      sampled_index  <= 2'd0;
      sampled_last   <= 1'b0;
    end else if (bus_launch) begin
      launched_merge <= launch_merge_read;
      launched_port  <= port;
      launched_index <= result_index;
      launched_last  <= launch_read & finish;
      sampled_read   <= out_read;
      sampled_merge  <= launched_merge;
      sampled_port   <= launched_port;
      sampled_index  <= launched_index;
      sampled_last   <= launched_last;
    end
  end

  // ==========================================================================
  // Answers
  // ==========================================================================

  reg [63:0] line_data;
  reg [3:0]  line_error;

  wire result_valid;
  wire write_finish;
  wire lsu_response;
  wire fill_response;

  assign result_valid  = capture_valid & ~capture_merge;
  assign lsu_response  = result_valid & capture_last & capture_port == PORT_LSU;
  assign fill_response = result_valid & capture_last & capture_port == PORT_FILL;
  assign write_finish  = bus_launch & finish & write;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_data  <= 64'd0;
      line_error <= 4'd0;
    end else if (result_valid) begin
      // Written at fixed offsets, one half-word per compare, since a
      // part-select at a variable offset was read differently by the
      // mutant step.
      for (slot = 0; slot < 4; slot = slot + 1) begin
        if (capture_index == slot) begin
          line_data[slot*16 +: 16] <= read_half;
          line_error[slot]         <= read_bad;
        end
      end
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lsu_response_valid  <= 1'b0;
      fill_response_valid <= 1'b0;
      lsu_write_done      <= 1'b0;
      lsu_write_error     <= 1'b0;
      corrected           <= 1'b0;
      uncorrectable       <= 1'b0;
    end else begin
      lsu_response_valid  <= lsu_response;
      fill_response_valid <= fill_response;
      lsu_write_done      <= write_finish;
      lsu_write_error     <= write_finish & (access_error | abort | merge_lost);
      corrected           <= capture_valid & read_corrected;
      uncorrectable       <= capture_valid & read_bad;
    end
  end

  // Slots stay busy until answered, so a port has one request in service and
  // the slot fields are still stable in the cycle of the answer.
  assign lsu_release  = lsu_response | (write_finish & port == PORT_LSU);
  assign fill_release = fill_response;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lsu_pending  <= 1'b0;
      lsu_active   <= 1'b0;
      fill_pending <= 1'b0;
      fill_active  <= 1'b0;
    end else begin
      if (lsu_accept) begin
        lsu_pending <= 1'b1;
      end else if (lsu_release) begin
        lsu_pending <= 1'b0;
      end
      if (start & ~start_fill_port) begin
        lsu_active <= 1'b1;
      end else if (lsu_release) begin
        lsu_active <= 1'b0;
      end
      if (fill_accept) begin
        fill_pending <= 1'b1;
      end else if (fill_release) begin
        fill_pending <= 1'b0;
      end
      if (start & start_fill_port) begin
        fill_active <= 1'b1;
      end else if (fill_release) begin
        fill_active <= 1'b0;
      end
    end
  end

  // An uncached load answers with the bytes of its strobes in data[31:0]
  wire [31:0] lsu_byte_mask;

  assign lsu_byte_mask = lsu_is_fill ? 32'hFFFF_FFFF :
                                       {{8{lsu_strb[3]}}, {8{lsu_strb[2]}}, {8{lsu_strb[1]}}, {8{lsu_strb[0]}}};

  assign lsu_response_data   = {line_data[63:32] & {32{lsu_is_fill}}, line_data[31:0] & lsu_byte_mask};
  assign lsu_response_error  = line_error & (lsu_is_fill ? 4'b1111 : {2'b00, lsu_halves});
  assign fill_response_data  = line_data;
  assign fill_response_error = line_error;

  // Fill address bits outside the line, and the store word's own correction
  // flag, which is not counted as a bus event
  wire unused_inputs;

  assign unused_inputs = ^{fill_addr[31:20], fill_addr[2:0], store_corrected};

endmodule
