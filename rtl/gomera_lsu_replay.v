// ----------------------------------------------------------------------------
// gomera_lsu_replay.v  Replay queue of held requests
// ----------------------------------------------------------------------------

module gomera_lsu_replay #(
  parameter WIDTH = 88,
  parameter SLOTS = 4
) (
  input  wire                   clk,
  input  wire                   rst_n,

  input  wire [1:0]             front_count,
  input  wire [3*WIDTH-1:0]     front,
  input  wire                   pop,
  input  wire                   push,
  input  wire [WIDTH-1:0]       push_op,

  output reg  [2:0]             count,
  output reg  [2:0]             next_count,
  output wire [SLOTS*WIDTH-1:0] slots,
  output wire [WIDTH-1:0]       head
);

  // Requests taken back from A, R and C go in front of those still queued,
  // and a new arrival goes behind them, so the queue stays in program order.
  reg [WIDTH-1:0] slot      [0:SLOTS-1];
  reg [WIDTH-1:0] next_slot [0:SLOTS-1];
  reg [2:0]       kept;

  integer   index;
  reg [1:0] source;
  integer   front_end;
  integer kept_end;

  always @(*) begin
    kept       = count - {2'b00, pop};
    next_count = {1'b0, front_count} + kept + {2'b00, push};
    front_end  = {30'd0, front_count};
    kept_end   = front_end + {29'd0, kept};
    for (index = 0; index < SLOTS; index = index + 1) begin
      next_slot[index] = {WIDTH{1'b0}};
      source = index[1:0] - front_count + {1'b0, pop};
      if (index < front_end && index < 3) begin
        next_slot[index] = front[(index % 3)*WIDTH +: WIDTH];
      end else if (index < kept_end) begin
        next_slot[index] = slot[source];
      end else if (index == kept_end) begin
        next_slot[index] = push ? push_op : {WIDTH{1'b0}};
      end
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 3'd0;
    end else begin
      count <= next_count;
    end
  end

  genvar position;

  generate
    for (position = 0; position < SLOTS; position = position + 1) begin : g_slot
      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          slot[position] <= {WIDTH{1'b0}};
        end else begin
          slot[position] <= next_slot[position];
        end
      end

      assign slots[position*WIDTH +: WIDTH] = slot[position];
    end
  endgenerate

  assign head = slot[0];

endmodule
