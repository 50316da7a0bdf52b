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

  // The fault flip borrows the state pair port for its read. A state read
  // in the same cycle then returns the wrong pair from this lane alone, and
  // the vote of the other two lanes masks it.
  wire [2:0] pair_select;

  assign pair_select = inject_enable ? inject_index[3:1] : pair_index;
  assign pair_data   = registers[pair_select*64 +: 64];

  // ==========================================================================
  // Write sources
  // ==========================================================================

  // The writeback port and the state port never write in the same cycle, so
  // they share the first source. A state pair writes an even and an odd
  // register at once.
  wire [31:0] write_even;
  wire [31:0] write_odd;

  assign write_even = state_enable ? state_data[31:0]  : write_data;
  assign write_odd  = state_enable ? state_data[63:32] : write_data;

  wire [15:0] port_hit;
  wire [15:0] return_hit;
  wire [15:1] inject_hit;

  genvar index;

  generate
    for (index = 0; index < 16; index = index + 1) begin : g_hit
      localparam [3:0] NUMBER = index;
      localparam [2:0] PAIR   = NUMBER[3:1];
      localparam       HALF   = NUMBER[0];

      assign port_hit[index]   = (write_enable & (write_index == NUMBER))
                               | (state_enable & (state_index == PAIR) & state_mask[HALF]);
      assign return_hit[index] = return_enable & (return_index == NUMBER);
    end
  endgenerate

  // The flip lands on the value the register takes at the end of the cycle,
  // written or not
  wire [31:0] inject_word;
  wire [31:0] inject_base;
  wire [31:0] inject_value;

  assign inject_word  = inject_index[0] ? pair_data[63:32] : pair_data[31:0];
  assign inject_base  = return_hit[inject_index] ? return_data :
                        port_hit[inject_index]   ? (inject_index[0] ? write_odd : write_even) :
                                                   inject_word;
  assign inject_value = inject_base ^ (32'd1 << inject_bit);

  // ==========================================================================
  // Registers
  // ==========================================================================

  generate
    for (index = 1; index < 16; index = index + 1) begin : g_register
      localparam [3:0] NUMBER = index;

      wire        gated_clk;
      wire [31:0] next;
      reg  [31:0] value;

      assign inject_hit[index] = inject_enable & (inject_index == NUMBER);

      assign next = inject_hit[index] ? inject_value :
                    return_hit[index] ? return_data  :
                    (index % 2 == 1)  ? write_odd    :
                                        write_even;

      gomera_clock_gate u_gate (
        .clk         (clk),
        .enable      (port_hit[index] | return_hit[index] | inject_hit[index]),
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
