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
  output wire [2:0]             next_count,
  output wire [SLOTS*WIDTH-1:0] slots,
  output wire [WIDTH-1:0]       head
);

  // Requests taken back from A, R and C go in front of those still queued,
  // and a new arrival goes behind them, so the queue stays in program order.
  // Taken-back requests arrive only in the cycle after a flush, in which
  // nothing is popped. Both outcomes of a pop are formed first from the
  // other inputs, so the late pop only selects between them at each slot.
  reg [WIDTH-1:0] slot       [0:SLOTS-1];
  reg [WIDTH-1:0] slot_stay  [0:SLOTS-1];
  reg [WIDTH-1:0] slot_shift [0:SLOTS-1];

  integer index;
  integer front_end;
  integer stay_end;
  integer shift_end;

  assign next_count = count + {1'b0, front_count} + {2'b00, push} - {2'b00, pop};

  always @(*) begin
    front_end = {30'd0, front_count};
    stay_end  = front_end + {29'd0, count};
    shift_end = {29'd0, count} - 1;
    for (index = 0; index < SLOTS; index = index + 1) begin
      slot_stay[index] = slot[index];
      if (index < front_end && index < 3) begin
        slot_stay[index] = front[(index % 3)*WIDTH +: WIDTH];
      end else if (index < stay_end && index >= front_end) begin
        slot_stay[index] = stay_source(index);
      end else if (index == stay_end) begin
        slot_stay[index] = push_op;
      end
      slot_shift[index] = slot[index];
      if (index < shift_end && index < SLOTS - 1) begin
        slot_shift[index] = slot[(index + 1) % SLOTS];
      end else if (index == shift_end) begin
        slot_shift[index] = push_op;
      end
    end
  end

  // Slot that moves to a position when the front takes its place
  function [WIDTH-1:0] stay_source;
    input integer position;
    begin
      case (front_count)
        2'd0:    stay_source = slot[position];
        2'd1:    stay_source = slot[(position + SLOTS - 1) % SLOTS];
        2'd2:    stay_source = slot[(position + SLOTS - 2) % SLOTS];
        default: stay_source = slot[(position + SLOTS - 3) % SLOTS];
      endcase
    end
  endfunction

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
          slot[position] <= pop ? slot_shift[position] : slot_stay[position];
        end
      end

      assign slots[position*WIDTH +: WIDTH] = slot[position];
    end
  endgenerate

  assign head = slot[0];

endmodule
