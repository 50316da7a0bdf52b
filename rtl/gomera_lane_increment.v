// ----------------------------------------------------------------------------
// gomera_lane_increment.v  Conditional increment in carry-select blocks
// ----------------------------------------------------------------------------

module gomera_lane_increment #(
  parameter WIDTH = 30,
  parameter BLOCK = 6
) (
  input  wire [WIDTH-1:0] value,
  input  wire             step,
  output wire [WIDTH-1:0] result
);

  // Each block is incremented on its own and chosen by the carry into it,
  // so that a late step only passes a short AND chain and one mux. Written
  // as value + step, the area mapping builds one ripple chain from the step
  // through every bit (5.5 ns over 30 bits at the slow corner). The block
  // carries are kept, but the area mapping still built one chain in run L6.
  localparam BLOCKS = (WIDTH + BLOCK - 1) / BLOCK;

  (* keep *) wire [BLOCKS:0] carry;

  assign carry[0] = step;

  genvar index;
  generate
    for (index = 0; index < BLOCKS; index = index + 1) begin : g_block
      localparam LOW  = index * BLOCK;
      localparam HIGH = (LOW + BLOCK > WIDTH) ? WIDTH - 1 : LOW + BLOCK - 1;

      wire [HIGH-LOW:0] part;
      wire [HIGH-LOW:0] part_plus;

      assign part      = value[HIGH:LOW];
      assign part_plus = part + 1'b1;

      assign result[HIGH:LOW] = carry[index] ? part_plus : part;
      assign carry[index+1]   = carry[index] & (&part);
    end
  endgenerate

endmodule
