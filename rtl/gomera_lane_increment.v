// ----------------------------------------------------------------------------
// gomera_lane_increment.v  PC register with a registered-carry increment
// ----------------------------------------------------------------------------

module gomera_lane_increment #(
  parameter WIDTH = 30,
  parameter BLOCK = 6
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire             enable,
  input  wire [WIDTH-1:0] load,
  output reg  [WIDTH-1:0] value,
  input  wire             step,
  output wire [WIDTH-1:0] result
);

  // The carry into each block is formed from registered all-ones flags of
  // the blocks below, loaded with the value. The mapping cannot turn those
  // flags back into one chain through every bit, so the step passes at most
  // one AND per block and a single block increment. A carry formed from the
  // value bits alone was mapped as a 30-stage ripple from the step.
  localparam BLOCKS = (WIDTH + BLOCK - 1) / BLOCK;

  // The top block carries out nowhere, so it has no flag
  reg  [BLOCKS-2:0] full;
  wire [BLOCKS-2:0] load_full;
  wire [BLOCKS-1:0] carry;

  assign carry[0] = step;

  genvar index;
  generate
    for (index = 0; index < BLOCKS; index = index + 1) begin : g_block
      localparam LOW  = index * BLOCK;
      localparam HIGH = (LOW + BLOCK > WIDTH) ? WIDTH - 1 : LOW + BLOCK - 1;

      wire [HIGH-LOW:0] part;

      assign part = value[HIGH:LOW];

      assign result[HIGH:LOW] = carry[index] ? part + 1'b1 : part;

      if (index < BLOCKS - 1) begin : g_carry
        assign carry[index+1]   = carry[index] & full[index];
        assign load_full[index] = &load[HIGH:LOW];
      end
    end
  endgenerate

  // ==========================================================================
  // Value and block flags
  // ==========================================================================

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      value <= {WIDTH{1'b0}};
      full  <= {(BLOCKS-1){1'b0}};
    end else if (enable) begin
      value <= load;
      full  <= load_full;
    end
  end

endmodule
