// ----------------------------------------------------------------------------
// gomera_mbist.v  March C- memory BIST for the eight macros
// ----------------------------------------------------------------------------

module gomera_mbist (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        start,
  output wire        busy,
  output wire        done,
  output wire [7:0]  fail,
  output wire        active,
  output wire        bist_enable,
  output wire        bist_men,
  output wire        bist_wen,
  output wire        bist_ren,
  output wire [7:0]  bist_addr,
  output wire [63:0] bist_wdata,
  input  wire [47:0] dcache_w0b0_dout,
  input  wire [47:0] dcache_w0b1_dout,
  input  wire [47:0] dcache_w1b0_dout,
  input  wire [47:0] dcache_w1b1_dout,
  input  wire [63:0] dcache_tag_dout,
  input  wire [47:0] icache_b0_dout,
  input  wire [47:0] icache_b1_dout,
  input  wire [31:0] icache_tag_dout
);

  // ==========================================================================
  // March sequence
  // ==========================================================================

  // Elements of March C-, each run once on the solid and then once on the
  // checkerboard background:
  //   0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0
  localparam [2:0] LAST_ELEMENT = 3'd5;

  reg        running;
  reg        checkerboard;
  reg  [2:0] element;
  reg        second_operation;
  reg  [7:0] address;
  reg        draining;
  reg  [1:0] drain_count;
  reg        finished;

  wire       single_operation;
  wire       descending;
  wire       operation_read;
  wire       operation_write;
  wire       read_polarity;
  wire       write_polarity;
  wire       step_address;
  wire       last_address;
  wire       last_element;
  wire [7:0] first_address;
  wire       sequence_end;

  assign single_operation = (element == 3'd0) | (element == LAST_ELEMENT);
  assign descending       = (element == 3'd3) | (element == 3'd4);
  assign operation_read   = (element != 3'd0) & ~second_operation;
  assign operation_write  = (element == 3'd0) | second_operation;
  assign read_polarity    = (element == 3'd2) | (element == 3'd4);
  assign write_polarity   = (element == 3'd1) | (element == 3'd3);
  assign step_address     = single_operation | second_operation;
  assign last_address     = descending ? (address == 8'd0) : (address == 8'd255);
  assign last_element     = (element == LAST_ELEMENT);
  assign sequence_end     = running & step_address & last_address & last_element & checkerboard;

  // Elements 3 and 4 run down from 255
  assign first_address = ((element == 3'd2) | (element == 3'd3)) ? 8'd255 : 8'd0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running          <= 1'b0;
      checkerboard     <= 1'b0;
      element          <= 3'd0;
      second_operation <= 1'b0;
      address          <= 8'd0;
    end else if (!running) begin
      if (start & ~draining) begin
        running          <= 1'b1;
        checkerboard     <= 1'b0;
        element          <= 3'd0;
        second_operation <= 1'b0;
        address          <= 8'd0;
      end
    end else begin
      second_operation <= ~single_operation & ~second_operation;
      if (step_address) begin
        if (!last_address) begin
          address <= descending ? address - 8'd1 : address + 8'd1;
        end else if (!last_element) begin
          element <= element + 3'd1;
          address <= first_address;
        end else if (!checkerboard) begin
          checkerboard <= 1'b1;
          element      <= 3'd0;
          address      <= 8'd0;
        end else begin
          running <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // BIST port
  // ==========================================================================

  // Checkerboard: 0101... at even addresses and 1010... at odd ones
  function [63:0] background;
    input       board;
    input       odd_address;
    input       polarity;
    begin
      if (board) begin
        background = odd_address ? {32{2'b10}} : {32{2'b01}};
      end else begin
        background = 64'd0;
      end
      background = background ^ {64{polarity}};
    end
  endfunction

  reg        port_enable;
  reg        port_men;
  reg        port_wen;
  reg        port_ren;
  reg [7:0]  port_addr;
  reg [63:0] port_wdata;
  reg        issue_board;
  reg        issue_polarity;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_enable    <= 1'b0;
      port_men       <= 1'b0;
      port_wen       <= 1'b0;
      port_ren       <= 1'b0;
      port_addr      <= 8'd0;
      port_wdata     <= 64'd0;
      issue_board    <= 1'b0;
      issue_polarity <= 1'b0;
    end else begin
      port_enable    <= running;
      port_men       <= running;
      port_wen       <= running & operation_write;
      port_ren       <= running & operation_read;
      port_addr      <= address;
      port_wdata     <= background(checkerboard, address[0], write_polarity);
      issue_board    <= checkerboard;
      issue_polarity <= read_polarity;
    end
  end

  assign bist_enable = port_enable;
  assign bist_men    = port_men;
  assign bist_wen    = port_wen;
  assign bist_ren    = port_ren;
  assign bist_addr   = port_addr;
  assign bist_wdata  = port_wdata;

  // ==========================================================================
  // Read check
  // ==========================================================================

  // The macros' read data comes 5.5 ns after the clock, so it is registered
  // as it is and compared one cycle later. Reads are issued in cycle c, the
  // data is registered at the end of c+1 and the fail bits at the end of c+2.
  reg        read_issued;
  reg        read_board;
  reg        read_odd;
  reg        read_inverted;
  reg        check_valid;
  reg [63:0] check_expected;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued    <= 1'b0;
      read_board     <= 1'b0;
      read_odd       <= 1'b0;
      read_inverted  <= 1'b0;
      check_valid    <= 1'b0;
      check_expected <= 64'd0;
    end else begin
      read_issued    <= port_ren;
      read_board     <= issue_board;
      read_odd       <= port_addr[0];
      read_inverted  <= issue_polarity;
      check_valid    <= read_issued;
      check_expected <= background(read_board, read_odd, read_inverted);
    end
  end

  reg [47:0] dcache_w0b0_read;
  reg [47:0] dcache_w0b1_read;
  reg [47:0] dcache_w1b0_read;
  reg [47:0] dcache_w1b1_read;
  reg [63:0] dcache_tag_read;
  reg [47:0] icache_b0_read;
  reg [47:0] icache_b1_read;
  reg [31:0] icache_tag_read;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dcache_w0b0_read <= 48'd0;
      dcache_w0b1_read <= 48'd0;
      dcache_w1b0_read <= 48'd0;
      dcache_w1b1_read <= 48'd0;
      dcache_tag_read  <= 64'd0;
      icache_b0_read   <= 48'd0;
      icache_b1_read   <= 48'd0;
      icache_tag_read  <= 32'd0;
    end else begin
      dcache_w0b0_read <= dcache_w0b0_dout;
      dcache_w0b1_read <= dcache_w0b1_dout;
      dcache_w1b0_read <= dcache_w1b0_dout;
      dcache_w1b1_read <= dcache_w1b1_dout;
      dcache_tag_read  <= dcache_tag_dout;
      icache_b0_read   <= icache_b0_dout;
      icache_b1_read   <= icache_b1_dout;
      icache_tag_read  <= icache_tag_dout;
    end
  end

  wire [7:0] mismatch;

  assign mismatch[0] = |(dcache_w0b0_read ^ check_expected[47:0]);
  assign mismatch[1] = |(dcache_w0b1_read ^ check_expected[47:0]);
  assign mismatch[2] = |(dcache_w1b0_read ^ check_expected[47:0]);
  assign mismatch[3] = |(dcache_w1b1_read ^ check_expected[47:0]);
  assign mismatch[4] = |(dcache_tag_read ^ check_expected);
  assign mismatch[5] = |(icache_b0_read ^ check_expected[47:0]);
  assign mismatch[6] = |(icache_b1_read ^ check_expected[47:0]);
  assign mismatch[7] = |(icache_tag_read ^ check_expected[31:0]);

  // ==========================================================================
  // Result
  // ==========================================================================

  reg [7:0] fail_bits;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_bits   <= 8'd0;
      draining    <= 1'b0;
      drain_count <= 2'd0;
      finished    <= 1'b0;
    end else begin
      if (start & ~running & ~draining) begin
        fail_bits <= 8'd0;
        finished  <= 1'b0;
      end else if (check_valid) begin
        fail_bits <= fail_bits | mismatch;
      end
      if (sequence_end) begin
        draining    <= 1'b1;
        drain_count <= 2'd0;
      end else if (draining) begin
        drain_count <= drain_count + 2'd1;
        if (drain_count == 2'd3) begin
          draining <= 1'b0;
          finished <= 1'b1;
        end
      end
    end
  end

  assign busy   = running | draining;
  assign done   = finished;
  assign fail   = fail_bits;
  assign active = running | draining;

endmodule
