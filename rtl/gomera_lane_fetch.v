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
  input  wire        redirect_memory,
  input  wire [31:2] memory_target,
  input  wire        redirect_execute,
  input  wire [31:2] execute_target,
  input  wire        execute_in_range,
  input  wire        redirect_hold,
  input  wire [31:2] resume_pc,
  input  wire        fence_wait,
  output wire        supply_valid,
  output wire [31:0] supply_instr,
  output wire        supply_fault,
  output wire        supply_error,
  output wire [31:2] supply_pc,
  input  wire        take,
  input  wire        snapshot_enable,
  output wire [3:0]  in_flight,
  input  wire        in_flight_write,
  input  wire [3:0]  in_flight_written,
  input  wire        inject_enable,
  input  wire [4:0]  inject_bit
);

  localparam [4:0] SLOTS = 5'd6;
  localparam [2:0] LAST  = 3'd5;

  // ==========================================================================
  // Path control
  // ==========================================================================

  // The resume waits for the end of the hold and of the last state write,
  // so that it starts from the voted resume PC.
  reg         restart_pending;
  wire        quiet;
  wire        accept;
  wire        restart;
  wire        early_steer;
  wire        steer;
  wire        kill;
  wire [31:2] early_target;
  wire [31:2] late_target;

  assign quiet       = resync_flush | resync_hold;
  assign accept      = fetch_valid & ~lane_stall & ~quiet;
  assign restart     = restart_pending & ~quiet & ~state_write_enable;
  assign early_steer = restart | redirect_memory;
  assign steer       = early_steer | redirect_execute;
  assign kill        = resync_flush | steer;

  // The execute redirect is decided late in the cycle, so it selects last,
  // between its own target and everything else. Redirects never come while
  // a restart is pending, so the early flag selects the target.
  assign early_target = restart_pending ? resume_pc : memory_target;
  assign late_target  = restart_pending ? resume_pc : execute_target;

  // ==========================================================================
  // Return register
  // ==========================================================================

  // A return is only registered in the cycle it arrives, since cycle S
  // leaves little of the period, and is counted in the next.
  reg        arrived;
  reg [31:0] arrived_instr;
  reg        arrived_error;

  integer slot;  // loop index of the fixed-offset write below
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrived       <= 1'b0;
      arrived_instr <= 32'd0;
      arrived_error <= 1'b0;
    end else begin
      arrived       <= fetch_return_valid;
      arrived_instr <= fetch_return_instr;
      arrived_error <= fetch_return_error;
    end
  end

  // ==========================================================================
  // Fetches in flight
  // ==========================================================================

  // Every accepted fetch gets exactly one return, and stays counted until
  // its return has been registered and looked at. On a new path all fetches
  // still counted are stale and their returns are dropped. While a resync
  // runs every return is dropped, and the restart marks all that remain.
  reg  [3:0] pending;
  reg  [3:0] discard;
  reg  [3:0] snapshot;
  wire [3:0] pending_counted;
  wire [3:0] pending_next;
  wire       live;

  assign pending_counted = pending + {3'd0, accept} - {3'd0, arrived};
  assign in_flight       = pending;
  assign live            = arrived & (discard == 4'd0) & ~restart_pending;

  // The copy writes the voted count as read, so the returns since the read
  // are taken off again. The sum wraps like the count itself.
  assign pending_next = in_flight_write ? in_flight_written + pending_counted - snapshot : pending_counted;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending  <= 4'd0;
      discard  <= 4'd0;
      snapshot <= 4'd0;
    end else begin
      pending <= pending_next;
      if (steer) begin
        discard <= pending_counted;
      end else if (arrived & (discard != 4'd0)) begin
        discard <= discard - 4'd1;
      end
      if (snapshot_enable) begin
        snapshot <= pending;
      end
    end
  end

  // ==========================================================================
  // Queue
  // ==========================================================================

  // Returns that decode cannot take at once wait in the queue, which is on
  // the ungated clock and so also takes returns during a stall.
  reg  [33*SLOTS-1:0] queue;
  reg  [2:0]          head;
  reg  [2:0]          tail;
  reg  [3:0]          count;
  wire                queue_empty;
  wire [32:0]         head_entry;
  wire                pop;
  wire                push;
  wire [2:0]          head_next;
  wire [2:0]          tail_next;

  assign queue_empty = count == 4'd0;
  assign head_entry  = queue[head*33 +: 33];
  assign pop         = take & ~queue_empty;
  assign push        = live & ~(take & queue_empty);
  assign head_next   = (head == LAST) ? 3'd0 : head + 3'd1;
  assign tail_next   = (tail == LAST) ? 3'd0 : tail + 3'd1;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue <= {33*SLOTS{1'b0}};
      head  <= 3'd0;
      tail  <= 3'd0;
      count <= 4'd0;
    end else begin
      // A return is written at the tail whether or not it stays, so the
      // late take and kill reach only the pointers
      if (live) begin
        // Written at fixed offsets, one slot per compare, so that every
        // tool reads the same write (no part-select at a variable offset)
        for (slot = 0; slot < 6; slot = slot + 1)
          if (tail == slot) queue[slot*33 +: 33] <= {arrived_error, arrived_instr};
      end
      if (kill) begin
        head  <= 3'd0;
        tail  <= 3'd0;
        count <= 4'd0;
      end else begin
        if (pop) begin
          head <= head_next;
        end
        if (push) begin
          tail <= tail_next;
        end
        count <= count + {3'd0, push} - {3'd0, pop};
      end
    end
  end

  // ==========================================================================
  // Decode supply
  // ==========================================================================

  // A fetch fault reaches decode as its own entry once every instruction
  // before it has been delivered, so the trap stays precise. Only a fault
  // that came with a return is a bus error. The entry of a fetch outside
  // the cached range has none.
  //
  // The fill PC is kept as a base and a step flag, so that the late take
  // only sets the flag and never reaches the increment. The execute
  // redirect target is registered on its own and replaces the fill PC in
  // the next cycle. Nothing is supplied in the redirect cycle itself,
  // because the kill empties the queue.
  reg         fault;
  reg         fill_step;
  reg         redirected;
  reg  [31:2] redirected_target;
  wire [31:2] fill_base;
  wire [31:2] fill_next;
  wire [31:2] fill_stepped;
  wire        fault_ready;

  gomera_lane_increment #(
    .WIDTH (30)
  ) u_fill_increment (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (1'b1),
    .load   (fill_next),
    .value  (),
    .step   (fill_step),
    .result (fill_stepped)
  );

  assign fill_base    = redirected ? redirected_target : fill_stepped;
  assign fault_ready  = fault & queue_empty & ~live & (pending == discard);
  assign supply_valid = ~queue_empty | live | fault_ready;
  assign supply_instr = queue_empty ? arrived_instr : head_entry[31:0];
  assign supply_fault = queue_empty ? (~live | arrived_error) : head_entry[32];
  assign supply_error = queue_empty ? (live & arrived_error) : head_entry[32];
  assign supply_pc    = fill_base;
  assign fill_next    = early_steer ? early_target : fill_base;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_step         <= 1'b0;
      redirected        <= 1'b0;
      redirected_target <= 30'd0;
    end else begin
      redirected        <= redirect_execute;
      redirected_target <= late_target;
      fill_step         <= ~early_steer & take & ~resync_flush;
    end
  end

  // ==========================================================================
  // Request register
  // ==========================================================================

  // A new request is presented only when every fetch that can still
  // return, this one included, finds a queue slot. The count assumes that
  // the request now presented is accepted and that no path is killed, which
  // keeps the late stall and redirect out of it and costs nothing in steady
  // flow. Stale fetches are counted too. The take of this cycle arrives
  // late, so it selects between two compares instead of entering the sum.
  wire        consumed;
  wire [4:0]  occupancy;
  wire        room;
  wire [31:0] sequential;
  wire        early_in_range;
  wire        late_in_range;
  wire        sequential_in_range;
  wire [31:0] address_early;
  wire [31:0] address_next;
  wire        fault_early;
  wire        fault_next;
  wire        restart_pending_next;
  wire        valid_next;
  wire [31:0] flip;

  assign consumed            = take & (~queue_empty | live);
  assign occupancy           = {1'b0, pending} + {4'd0, fetch_valid} + {1'b0, count};
  assign room                = consumed ? (occupancy != 5'd0) & (occupancy <= SLOTS) : occupancy < SLOTS;
  assign sequential          = fetch_addr + 32'd4;
  assign early_in_range      = early_target[31:20] == 12'd0;
  assign late_in_range       = restart_pending ? resume_pc[31:20] == 12'd0 : execute_in_range;
  assign sequential_in_range = sequential[31:20] == 12'd0;

  assign address_early = early_steer ? {early_target, 2'b00} :
                         accept      ? sequential            :
                                       fetch_addr;

  assign address_next = redirect_execute ? {late_target, 2'b00} : address_early;

  assign fault_early = early_steer  ? ~early_in_range      :
                       resync_flush ? 1'b0                 :
                       accept       ? ~sequential_in_range :
                                      fault;

  assign fault_next = redirect_execute ? ~late_in_range : fault_early;

  assign restart_pending_next = resync_flush | (restart_pending & ~restart);

  // A fence hold comes only with the execute redirect
  assign valid_next = ~fault_next
                    & room
                    & ~fence_wait
                    & ~redirect_hold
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
