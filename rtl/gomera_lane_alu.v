// ----------------------------------------------------------------------------
// gomera_lane_alu.v  Lane integer ALU and branch compare
// ----------------------------------------------------------------------------

module gomera_lane_alu (
  input  wire [31:0] operand_a,
  input  wire [31:0] operand_b,
  input  wire [3:0]  operation,
  output wire [31:0] sum,
  output reg  [31:0] result,
  output wire        equal,
  output wire        less,
  output wire        less_unsigned
);

  // Operation codes are {funct7[5], funct3} of the OP instructions
  localparam [3:0] SUB  = 4'b1000;
  localparam [3:0] SLT  = 4'b0010;
  localparam [3:0] SLTU = 4'b0011;

  // ==========================================================================
  // Adder
  // ==========================================================================

  wire        subtract;
  wire [31:0] addend;
  wire        carry;

  assign subtract = (operation == SUB) | (operation == SLT) | (operation == SLTU);
  assign addend   = subtract ? ~operand_b : operand_b;

  assign {carry, sum} = {1'b0, operand_a} + {1'b0, addend} + {32'd0, subtract};

  assign equal         = operand_a == operand_b;
  assign less_unsigned = ~carry;
  assign less          = (operand_a[31] ^ operand_b[31]) ? operand_a[31] : sum[31];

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
      3'b011:  result = {31'd0, less_unsigned};
      3'b100:  result = operand_a ^ operand_b;
      3'b101:  result = shift_result;
      3'b110:  result = operand_a | operand_b;
      default: result = operand_a & operand_b;
    endcase
  end

endmodule
