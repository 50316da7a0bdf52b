// ----------------------------------------------------------------------------
// gomera_lane_regfile.v  Lane register file, x1 to x15 in flops
// ----------------------------------------------------------------------------

module gomera_lane_regfile (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire [3:0]  read_a_index,
  output wire [31:0] read_a_data,
  input  wire [3:0]  read_b_index,
  output wire [31:0] read_b_data,
  input  wire [2:0]  pair_index,
  output wire [63:0] pair_data,
  input  wire        write_enable,
  input  wire [3:0]  write_index,
  input  wire [31:0] write_data,
  input  wire        return_enable,
  input  wire [3:0]  return_index,
  input  wire [31:0] return_data,
  input  wire        state_enable,
  input  wire [2:0]  state_index,
  input  wire [1:0]  state_mask,
  input  wire [63:0] state_data,
  input  wire        inject_enable,
  input  wire [3:0]  inject_index,
  input  wire [4:0]  inject_bit
);

  // Slot 0 is x0 and reads as zero
  wire [511:0] registers;

  assign registers[31:0] = 32'd0;

  // ==========================================================================
  // Read ports
  // ==========================================================================

  assign read_a_data = registers[read_a_index*32 +: 32];
  assign read_b_data = registers[read_b_index*32 +: 32];
  assign pair_data   = registers[pair_index*64 +: 64];

  // ==========================================================================
  // Write ports
  // ==========================================================================

  // The writeback port and the state port never write in the same cycle, so
  // they share the first port. A state pair writes an even and an odd
  // register at once. The early writeback enable selects the shared data,
  // so that the late state controls reach only the clock gates.
  wire [15:1] port_hit;
  wire [15:0] return_hit;

  genvar index;

  generate
    for (index = 0; index < 16; index = index + 1) begin : g_hit
      localparam [3:0] NUMBER = index;

      assign return_hit[index] = return_enable & (return_index == NUMBER);
    end

    for (index = 1; index < 16; index = index + 1) begin : g_port_hit
      localparam [3:0] NUMBER = index;
      localparam [2:0] PAIR   = NUMBER[3:1];
      localparam       HALF   = NUMBER[0];

      assign port_hit[index] = (write_enable & (write_index == NUMBER))
                             | (state_enable & (state_index == PAIR) & state_mask[HALF]);
    end
  endgenerate

  wire [31:0] first_even;
  wire [31:0] first_odd;

  assign first_even = write_enable ? write_data : state_data[31:0];
  assign first_odd  = write_enable ? write_data : state_data[63:32];

  // ==========================================================================
  // Fault flip
  // ==========================================================================

  // A flip request is registered first, since it arrives late in the
  // cycle. It is written through the return port in the next cycle in
  // which no load returns, on the value the register takes in that cycle.
  // Its target is held one-hot, so that only the return enable and one
  // flop reach the selects of each register. A state write to the target
  // in that cycle loses to the flip, and the next vote finds the register.
  reg  [15:1] flip_target;
  reg  [3:0]  inject_register;
  reg  [4:0]  inject_position;
  wire [15:0] request_target;
  wire        writeback_target;
  wire [31:0] flip_base;
  wire [31:0] flip_value;
  wire [31:0] write_return;

  assign request_target = 16'd1 << inject_index;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flip_target     <= 15'd0;
      inject_register <= 4'd0;
      inject_position <= 5'd0;
    end else begin
      if (inject_enable) begin
        flip_target     <= request_target[15:1];
        inject_register <= inject_index;
        inject_position <= inject_bit;
      end else if (~return_enable) begin
        flip_target <= 15'd0;
      end
    end
  end

  assign writeback_target = write_enable & (write_index == inject_register);

  assign flip_base    = writeback_target ? write_data : registers[inject_register*32 +: 32];
  assign flip_value   = flip_base ^ (32'd1 << inject_position);
  assign write_return = return_enable ? return_data : flip_value;

  // ==========================================================================
  // Registers
  // ==========================================================================

  generate
    for (index = 1; index < 16; index = index + 1) begin : g_register
      localparam [3:0] NUMBER = index;

      wire        flipped;
      wire        gated_clk;
      wire [31:0] next;
      reg  [31:0] value;

      assign flipped = flip_target[index] & ~return_enable;

      assign next = (return_hit[index] | flipped) ? write_return :
                    NUMBER[0]                     ? first_odd    :
                                                    first_even;

      gomera_clock_gate u_gate (
        .clk         (clk),
        .enable      (port_hit[index] | return_hit[index] | flipped),
        .test_enable (scan_en | ~rst_n),
        .gated_clk   (gated_clk)
      );

      always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
          value <= 32'd0;
        end else begin
          value <= next;
        end
      end

      assign registers[index*32 +: 32] = value;
    end
  endgenerate

endmodule
