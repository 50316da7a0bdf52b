// ----------------------------------------------------------------------------
// gomera_lane_fetch.v  Lane fetch requests, returns and queue
// ----------------------------------------------------------------------------

module gomera_lane_fetch (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        lane_stall,
  input  wire        resync_flush,
  input  wire        resync_hold,
  input  wire        state_write_enable,
  output reg         fetch_valid,
  output reg  [31:0] fetch_addr,
  input  wire        fetch_return_valid,
  input  wire [31:0] fetch_return_instr,
  input  wire        fetch_return_error,
  input  wire        redirect,
  input  wire [31:2] redirect_target,
  input  wire        redirect_hold,
  input  wire [31:2] resume_pc,
  input  wire        fence_wait,
  output wire        supply_valid,
  output wire [31:0] supply_instr,
  output wire        supply_fault,
  output wire [31:2] supply_pc,
  input  wire        take,
  input  wire        snapshot_enable,
  output wire [3:0]  in_flight,
  input  wire        in_flight_write,
  input  wire [3:0]  in_flight_written,
  input  wire        inject_enable,
  input  wire [4:0]  inject_bit
);

  localparam DEPTH = 8;

  // ==========================================================================
  // Path control
  // ==========================================================================

  // The resume waits for the end of the hold and of the last state write,
  // so that it starts from the voted resume PC.
  reg         restart_pending;
  wire        quiet;
  wire        accept;
  wire        restart;
  wire        steer;
  wire        kill;
  wire [31:2] target;

  assign quiet   = resync_flush | resync_hold;
  assign accept  = fetch_valid & ~lane_stall & ~quiet;
  assign restart = restart_pending & ~quiet & ~state_write_enable;
  assign steer   = restart | redirect;
  assign kill    = resync_flush | steer;
  assign target  = restart ? resume_pc : redirect_target;

  // ==========================================================================
  // Fetches in flight
  // ==========================================================================

  // Every accepted fetch gets exactly one return. On a new path all fetches
  // still in flight are stale and their returns are dropped. While a resync
  // runs every return is dropped, and the restart marks all that remain.
  reg  [3:0] pending;
  reg  [3:0] discard;
  reg  [3:0] snapshot;
  wire [3:0] pending_counted;
  wire [3:0] pending_next;
  wire       live_return;

  assign pending_counted = pending + {3'd0, accept} - {3'd0, fetch_return_valid};
  assign in_flight       = pending;

  // The copy writes the voted count as read, so the returns since the read
  // are taken off again. The sum wraps like the count itself.
  assign pending_next = in_flight_write ? in_flight_written + pending_counted - snapshot : pending_counted;

  assign live_return = fetch_return_valid & (discard == 4'd0) & ~restart_pending & ~kill;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending  <= 4'd0;
      discard  <= 4'd0;
      snapshot <= 4'd0;
    end else begin
      pending <= pending_next;
      if (steer) begin
        discard <= pending_next;
      end else if (fetch_return_valid & (discard != 4'd0)) begin
        discard <= discard - 4'd1;
      end
      if (snapshot_enable) begin
        snapshot <= pending;
      end
    end
  end

  // ==========================================================================
  // Return register and queue
  // ==========================================================================

  // Returns that decode cannot take at once wait in the queue, which is on
  // the ungated clock and so also takes returns during a stall.
  reg                 returned;
  reg  [31:0]         returned_instr;
  reg                 returned_error;
  reg  [33*DEPTH-1:0] queue;
  reg  [2:0]          head;
  reg  [2:0]          tail;
  reg  [3:0]          count;
  wire                queue_empty;
  wire [32:0]         head_entry;
  wire                pop;
  wire                push;

  assign queue_empty = count == 4'd0;
  assign head_entry  = queue[head*33 +: 33];
  assign pop         = take & ~queue_empty & ~kill;
  assign push        = returned & ~(take & queue_empty) & ~kill;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      returned       <= 1'b0;
      returned_instr <= 32'd0;
      returned_error <= 1'b0;
      queue          <= {33*DEPTH{1'b0}};
      head           <= 3'd0;
      tail           <= 3'd0;
      count          <= 4'd0;
    end else begin
      returned       <= live_return;
      returned_instr <= fetch_return_instr;
      returned_error <= fetch_return_error;
      if (push) begin
        queue[tail*33 +: 33] <= {returned_error, returned_instr};
      end
      if (kill) begin
        head  <= 3'd0;
        tail  <= 3'd0;
        count <= 4'd0;
      end else begin
        head  <= head + {2'd0, pop};
        tail  <= tail + {2'd0, push};
        count <= count + {3'd0, push} - {3'd0, pop};
      end
    end
  end

  // ==========================================================================
  // Decode supply
  // ==========================================================================

  // A fetch fault reaches decode as its own entry once every instruction
  // before it has been delivered, so the trap stays precise.
  reg         fault;
  reg  [31:2] fill_pc;
  wire        fault_ready;

  assign fault_ready  = fault & queue_empty & ~returned & (pending == discard);
  assign supply_valid = ~queue_empty | returned | fault_ready;
  assign supply_instr = queue_empty ? returned_instr : head_entry[31:0];
  assign supply_fault = queue_empty ? (~returned | returned_error) : head_entry[32];
  assign supply_pc    = fill_pc;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_pc <= 30'd0;
    end else if (steer) begin
      fill_pc <= target;
    end else if (take & ~kill) begin
      fill_pc <= fill_pc + 30'd1;
    end
  end

  // ==========================================================================
  // Request register
  // ==========================================================================

  // A new request is presented only when every fetch that can still return
  // finds a queue slot, counted without the slots that decode frees.
  wire [4:0]  occupancy;
  wire        room;
  wire [31:0] sequential;
  wire        target_in_range;
  wire        sequential_in_range;
  wire [31:0] address_next;
  wire        fault_next;
  wire        restart_pending_next;
  wire        valid_next;
  wire [31:0] flip;

  assign occupancy           = {1'b0, pending} + {4'd0, returned} + {1'b0, count} + {4'd0, accept};
  assign room                = occupancy < 5'd8;
  assign sequential          = fetch_addr + 32'd4;
  assign target_in_range     = target[31:20] == 12'd0;
  assign sequential_in_range = sequential[31:20] == 12'd0;

  assign address_next = steer  ? {target, 2'b00} :
                        accept ? sequential      :
                                 fetch_addr;

  assign fault_next = steer        ? ~target_in_range     :
                      resync_flush ? 1'b0                 :
                      accept       ? ~sequential_in_range :
                                     fault;

  assign restart_pending_next = resync_flush | (restart_pending & ~restart);

  assign valid_next = ~fault_next
                    & room
                    & ~fence_wait
                    & ~(redirect & redirect_hold)
                    & ~restart_pending_next
                    & ~quiet;

  assign flip = inject_enable ? (32'd1 << inject_bit) : 32'd0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid     <= 1'b0;
      fetch_addr      <= 32'd0;
      fault           <= 1'b0;
      restart_pending <= 1'b0;
    end else begin
      fetch_valid     <= valid_next;
      fetch_addr      <= address_next ^ flip;
      fault           <= fault_next;
      restart_pending <= restart_pending_next;
    end
  end

endmodule
