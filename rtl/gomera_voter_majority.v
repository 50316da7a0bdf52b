// ----------------------------------------------------------------------------
// gomera_voter_majority.v  Bitwise two-of-three majority
// ----------------------------------------------------------------------------

module gomera_voter_majority #(
  parameter WIDTH = 1
) (
  input  wire [3*WIDTH-1:0] lanes,
  output wire [WIDTH-1:0]   vote
);

  wire [WIDTH-1:0] lane0;
  wire [WIDTH-1:0] lane1;
  wire [WIDTH-1:0] lane2;

  assign lane0 = lanes[WIDTH-1:0];
  assign lane1 = lanes[2*WIDTH-1:WIDTH];
  assign lane2 = lanes[3*WIDTH-1:2*WIDTH];

  assign vote = (lane0 & lane1) | (lane0 & lane2) | (lane1 & lane2);

endmodule
