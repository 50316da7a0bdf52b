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
  // Fault flip
  // ==========================================================================

  // A flip request is registered first, since it arrives late in the
  // cycle. It then takes a write port that is idle or already writes the
  // target register. While both ports write other registers it waits, and
  // lands in the first cycle with a free port.
  reg        inject_active;
  reg  [3:0] inject_register;
  reg  [4:0] inject_position;
  wire       flip_applied;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inject_active   <= 1'b0;
      inject_register <= 4'd0;
      inject_position <= 5'd0;
    end else begin
      inject_active <= inject_enable | (inject_active & ~flip_applied);
      if (inject_enable) begin
        inject_register <= inject_index;
        inject_position <= inject_bit;
      end
    end
  end

  // The flip reads its register through its own port, selected by the
  // registered request, so that no port input reaches the write data
  wire [31:0] inject_word;

  assign inject_word = registers[inject_register*32 +: 32];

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
  wire        flip_return_port;
  wire        flip_first_port;
  wire [31:0] flip_base;
  wire [31:0] flip_value;
  wire [31:0] write_even;
  wire [31:0] write_odd;
  wire [31:0] write_return;

  assign first_even = write_enable ? write_data : state_data[31:0];
  assign first_odd  = write_enable ? write_data : state_data[63:32];

  // The port choice uses only the early writeback and return controls. A
  // state write meets a flip only when a flip is requested during a copy.
  // On the same register the flip then wins, and the next vote finds it.
  wire writeback_target;
  wire writeback_parity;

  assign writeback_target = write_enable & (write_index == inject_register);
  assign writeback_parity = write_enable & (write_index[0] == inject_register[0]);

  assign flip_return_port = inject_active & (return_hit[inject_register] | ~return_enable);
  assign flip_first_port  = inject_active & ~flip_return_port & (writeback_target | ~writeback_parity);
  assign flip_applied     = flip_return_port | flip_first_port;

  // The flip lands on the value the register takes at the end of the cycle
  assign flip_base  = return_hit[inject_register] ? return_data :
                      writeback_target            ? write_data :
                                                    inject_word;
  assign flip_value = flip_base ^ (32'd1 << inject_position);

  assign write_even   = (flip_first_port & ~inject_register[0]) ? flip_value : first_even;
  assign write_odd    = (flip_first_port & inject_register[0])  ? flip_value : first_odd;
  assign write_return = flip_return_port ? flip_value : return_data;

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

      assign flipped = flip_applied & (inject_register == NUMBER);

      assign next = (return_hit[index] | (flipped & flip_return_port)) ? write_return :
                    NUMBER[0]                                          ? write_odd    :
                                                                         write_even;

      gomera_clock_gate u_gate (
        .clk         (clk),
        .enable      (port_hit[index] | return_hit[index] | flipped),
        .test_enable (scan_en),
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
