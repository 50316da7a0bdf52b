// ----------------------------------------------------------------------------
// gomera_lane_alu.v  Lane integer ALU and branch compare
// ----------------------------------------------------------------------------

module gomera_lane_alu (
  input  wire [31:0] operand_a,
  input  wire [31:0] operand_b,
  input  wire [3:0]  operation,
  input  wire        compare_unsigned,
  output wire [31:0] sum,
  output reg  [31:0] result,
  output wire        equal,
  output wire        less
);

  // Operation codes are {funct7[5], funct3} of the OP instructions
  localparam [3:0] SUB = 4'b1000;

  // ==========================================================================
  // Adder
  // ==========================================================================

  wire        subtract;
  wire [31:0] addend;

  assign subtract = operation == SUB;
  assign addend   = subtract ? ~operand_b : operand_b;
  assign sum      = operand_a + addend + {31'd0, subtract};

  // ==========================================================================
  // Compare
  // ==========================================================================

  // The branch decision steers fetch in this cycle, so the compare is a
  // tree of bit pairs rather than the carry out of the adder, which the
  // area mapping turns into a ripple chain. A signed compare inverts both
  // sign bits and then compares unsigned.
  wire [31:0] compare_a;
  wire [31:0] compare_b;
  wire [31:0] bit_less;
  wire [31:0] bit_equal;

  assign compare_a = {operand_a[31] ^ ~compare_unsigned, operand_a[30:0]};
  assign compare_b = {operand_b[31] ^ ~compare_unsigned, operand_b[30:0]};
  assign bit_less  = ~compare_a & compare_b;
  assign bit_equal = ~(compare_a ^ compare_b);

  genvar level;
  genvar node;

  generate
    for (level = 1; level <= 5; level = level + 1) begin : g_level
      localparam WIDTH = 32 >> level;

      wire [WIDTH-1:0]   less_node;
      wire [WIDTH-1:0]   equal_node;
      wire [2*WIDTH-1:0] less_below;
      wire [2*WIDTH-1:0] equal_below;

      if (level == 1) begin : g_leaf
        assign less_below  = bit_less;
        assign equal_below = bit_equal;
      end else begin : g_inner
        assign less_below  = g_level[level-1].less_node;
        assign equal_below = g_level[level-1].equal_node;
      end

      for (node = 0; node < WIDTH; node = node + 1) begin : g_node
        assign less_node[node]  = less_below[2*node+1] | (equal_below[2*node+1] & less_below[2*node]);
        assign equal_node[node] = equal_below[2*node+1] & equal_below[2*node];
      end
    end
  endgenerate

  assign less  = g_level[5].less_node[0];
  assign equal = g_level[5].equal_node[0];

  // ==========================================================================
  // Shifter
  // ==========================================================================

  // One right shifter serves all three shifts. A left shift reverses the
  // operand on the way in and the result on the way out.
  wire        shift_left;
  wire        shift_fill;
  reg  [31:0] shift_input;
  wire [31:0] shift_by_1;
  wire [31:0] shift_by_2;
  wire [31:0] shift_by_4;
  wire [31:0] shift_by_8;
  wire [31:0] shift_by_16;
  reg  [31:0] shift_result;
  integer     position;

  assign shift_left = ~operation[2];
  assign shift_fill = operation[3] & operand_a[31];

  always @* begin
    for (position = 0; position < 32; position = position + 1) begin
      shift_input[position] = shift_left ? operand_a[31 - position] : operand_a[position];
    end
  end

  assign shift_by_1  = operand_b[0] ? {shift_fill, shift_input[31:1]} : shift_input;
  assign shift_by_2  = operand_b[1] ? {{2{shift_fill}}, shift_by_1[31:2]} : shift_by_1;
  assign shift_by_4  = operand_b[2] ? {{4{shift_fill}}, shift_by_2[31:4]} : shift_by_2;
  assign shift_by_8  = operand_b[3] ? {{8{shift_fill}}, shift_by_4[31:8]} : shift_by_4;
  assign shift_by_16 = operand_b[4] ? {{16{shift_fill}}, shift_by_8[31:16]} : shift_by_8;

  always @* begin
    for (position = 0; position < 32; position = position + 1) begin
      shift_result[position] = shift_left ? shift_by_16[31 - position] : shift_by_16[position];
    end
  end

  // ==========================================================================
  // Result
  // ==========================================================================

  always @* begin
    case (operation[2:0])
      3'b000:  result = sum;
      3'b001:  result = shift_result;
      3'b010:  result = {31'd0, less};
      3'b011:  result = {31'd0, less};
      3'b100:  result = operand_a ^ operand_b;
      3'b101:  result = shift_result;
      3'b110:  result = operand_a | operand_b;
      default: result = operand_a & operand_b;
    endcase
  end

endmodule
