// ----------------------------------------------------------------------------
// gomera_lane_loads.v  Load returns, pending FIFO and scoreboard
// ----------------------------------------------------------------------------

module gomera_lane_loads (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        load_return_valid,
  input  wire [31:0] load_return_data,
  input  wire        push,
  input  wire [3:0]  push_index,
  input  wire        push_fence,
  input  wire        fence_issue,
  input  wire        resync_flush,
  input  wire        snapshot_enable,
  input  wire        scoreboard_write,
  input  wire [15:1] scoreboard_written,
  input  wire        fence_written,
  input  wire [3:0]  count_written,
  output wire        return_write,
  output wire [3:0]  return_index,
  output wire [31:0] return_data,
  output wire [15:1] scoreboard,
  output wire [3:0]  outstanding,
  output reg         fence_sent,
  output reg         fence_wait
);

  localparam DEPTH = 8;

  // ==========================================================================
  // Return register
  // ==========================================================================

  reg        returned;
  reg [31:0] returned_data;

  integer slot;  // loop index of the fixed-offset write below
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      returned      <= 1'b0;
      returned_data <= 32'd0;
    end else begin
      returned      <= load_return_valid;
      returned_data <= load_return_data;
    end
  end

  assign return_data = returned_data;

  // ==========================================================================
  // Pending FIFO
  // ==========================================================================

  // Entry: fence flag and destination register, in acceptance order. A load
  // to x0 keeps its slot, since its return still comes. The head entry is
  // kept in its own register, loaded with the entry that will be at the
  // head in the next cycle, so that the return index leaves a flop and not
  // a read of the FIFO.
  reg  [5*DEPTH-1:0] entries;
  reg  [2:0]         head;
  reg  [2:0]         tail;
  reg  [3:0]         count;
  reg  [15:1]        pending;
  reg  [15:1]        snapshot;
  reg                fence_snapshot;
  reg  [3:0]         count_snapshot;
  reg  [4:0]         head_entry;
  wire               pop;
  wire               fence_done;

  assign pop          = returned & (count != 4'd0);
  assign return_write = pop & ~head_entry[4] & (head_entry[3:0] != 4'd0);
  assign return_index = head_entry[3:0];
  assign fence_done   = pop & head_entry[4];
  assign scoreboard   = pending;
  assign outstanding  = count;

  // Bit r of a [15:1] mask sits r - 1 places up
  wire [15:1] pop_mask;
  wire [15:1] push_mask;
  wire [15:1] pending_after_pop;

  assign pop_mask          = return_write ? (15'd1 << (head_entry[3:0] - 4'd1)) : 15'd0;
  assign push_mask         = (push & ~push_fence & (push_index != 4'd0)) ? (15'd1 << (push_index - 4'd1)) : 15'd0;
  assign pending_after_pop = pending & ~pop_mask;

  // ==========================================================================
  // Resync repair
  // ==========================================================================

  // A lane that disagreed in the vote of a load or FENCE.I pushed that
  // entry alone, alone missed it, or pushed another entry in its place, so
  // its tail differs from the voted state by one entry. The scoreboard write
  // of the copy drops the tail entry of a lane that counted more, appends
  // the missing entry to a lane that counted less, and replaces the tail of
  // a lane that counted the same but holds a tail that the vote clears or
  // lacks an entry that the vote holds. The appended entry is the load whose
  // scoreboard bit the lane lacked, else the fence whose bit it lacked, else
  // a load to x0.
  wire [2:0]  last;
  wire [4:0]  tail_entry;
  wire [15:0] written_bits;
  wire [15:0] snapshot_bits;
  wire [3:0]  count_after_pop;
  wire        tail_cleared;
  wire        replace;
  wire        drop_tail;
  wire        append;
  wire [15:1] missing;
  reg  [3:0]  missing_index;
  wire        fence_missing;
  integer     bit_index;

  assign last            = tail - 3'd1;
  assign tail_entry      = entries[last*5 +: 5];
  assign written_bits    = {scoreboard_written, 1'b0};
  assign snapshot_bits   = {snapshot, 1'b0};
  assign count_after_pop = count - {3'd0, pop};

  assign missing       = scoreboard_written & ~snapshot;
  assign fence_missing = fence_written & ~fence_snapshot;

  // A lane in the majority reads exactly what the vote writes, so none of
  // these terms can be set in it
  assign tail_cleared = tail_entry[4] ? fence_snapshot & ~fence_written
                                      : snapshot_bits[tail_entry[3:0]] & ~written_bits[tail_entry[3:0]];
  assign replace      = (count_snapshot == count_written) & (count_after_pop != 4'd0)
                      & (tail_cleared | (missing != 15'd0) | fence_missing);

  assign drop_tail = scoreboard_write & (count_after_pop != 4'd0)
                   & ((count_snapshot > count_written) | replace);
  assign append    = scoreboard_write & ((count_snapshot < count_written) | replace);

  always @* begin
    missing_index = 4'd0;
    for (bit_index = 15; bit_index >= 1; bit_index = bit_index - 1) begin
      if (missing[bit_index]) begin
        missing_index = bit_index[3:0];
      end
    end
  end

  // ==========================================================================
  // FIFO and scoreboard update
  // ==========================================================================

  // The late state write only chooses between the slot at the tail and the
  // one below it.
  wire [2:0]  insert;
  wire        insert_enable;
  wire [4:0]  insert_entry;
  wire [15:1] append_mask;
  wire [2:0]  head_next;
  wire [4:0]  head_entry_next;

  assign insert        = drop_tail ? last : tail;
  assign insert_enable = push | append;
  assign insert_entry  = ~append              ? {push_fence, push_index}  :
                         (missing != 15'd0)   ? {1'b0, missing_index}     :
                         fence_missing        ? 5'b10000                  :
                                                5'b00000;
  assign append_mask   = (append & (missing != 15'd0)) ? (15'd1 << (missing_index - 4'd1)) : 15'd0;

  assign head_next       = head + {2'd0, pop};
  assign head_entry_next = (insert_enable & (insert == head_next)) ? insert_entry : entries[head_next*5 +: 5];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entries    <= {5*DEPTH{1'b0}};
      head_entry <= 5'd0;
      head       <= 3'd0;
      tail       <= 3'd0;
      count      <= 4'd0;
      pending    <= 15'd0;
      snapshot       <= 15'd0;
      count_snapshot <= 4'd0;
    end else begin
      if (insert_enable) begin
        // Written at fixed offsets, one slot per compare, so that every
        // tool reads the same write (no part-select at a variable offset)
        for (slot = 0; slot < 8; slot = slot + 1)
          if (insert == slot) entries[slot*5 +: 5] <= insert_entry;
      end
      head_entry <= head_entry_next;
      head       <= head_next;
      tail       <= insert + {2'd0, insert_enable};
      count      <= count_after_pop - {3'd0, drop_tail} + {3'd0, insert_enable};
      if (scoreboard_write) begin
        pending <= (pending_after_pop & scoreboard_written) | append_mask;
      end else begin
        pending <= pending_after_pop | push_mask;
      end
      if (snapshot_enable) begin
        snapshot       <= pending;
        count_snapshot <= count;
      end
    end
  end

  // ==========================================================================
  // FENCE.I wait
  // ==========================================================================

  // Fetch stays stopped from the fence leaving execute until its return. A
  // flush keeps the wait only for a fence that was already accepted, and
  // the scoreboard write of the copy leaves it as the vote found it, with
  // the FIFO entry dropped or appended above.
  wire fence_sent_next;
  wire fence_repaired;

  assign fence_sent_next = (push & push_fence) | (fence_sent & ~fence_done);
  assign fence_repaired  = fence_written & (fence_sent_next | ~fence_snapshot);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fence_sent     <= 1'b0;
      fence_wait     <= 1'b0;
      fence_snapshot <= 1'b0;
    end else begin
      fence_sent <= scoreboard_write ? fence_repaired : fence_sent_next;
      if (snapshot_enable) begin
        fence_snapshot <= fence_sent;
      end
      if (resync_flush) begin
        fence_wait <= fence_sent_next;
      end else if (scoreboard_write) begin
        fence_wait <= fence_repaired;
      end else if (fence_issue) begin
        fence_wait <= 1'b1;
      end else if (fence_done) begin
        fence_wait <= 1'b0;
      end
    end
  end

endmodule
