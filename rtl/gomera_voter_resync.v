// ----------------------------------------------------------------------------
// gomera_voter_resync.v  Lane resync sequencer and state copy
// ----------------------------------------------------------------------------

module gomera_voter_resync (
  input  wire         clk,
  input  wire         rst_n,
  input  wire [2:0]   flagged,
  output reg          resync_flush,
  output reg          resync_hold,
  output reg  [3:0]   state_read_index,
  input  wire [191:0] lane_state_read_data,
  output reg          state_write_enable,
  output reg  [3:0]   state_write_index,
  output reg  [1:0]   state_write_mask,
  output reg  [63:0]  state_write_data,
  output reg  [2:0]   mismatch,
  output reg          resync_done,
  output reg          lockstep_fatal
);

  // ==========================================================================
  // Flag decode
  // ==========================================================================

  // Flags arrive only for accepted votes. The late flag of the vote just
  // before the flush still arrives in the flush cycle. That vote went on to
  // the LSU, so a lane other than the one being rebuilt is a second fault.
  wire [2:0] fresh;
  wire       several_flagged;
  wire       one_flagged;
  wire       second_fault;

  assign fresh = flagged & (resync_flush ? ~mismatch : {3{~resync_hold}});

  gomera_voter_majority #(
    .WIDTH (1)
  ) u_flag_majority (
    .lanes (fresh),
    .vote  (several_flagged)
  );

  assign one_flagged  = (|fresh) & ~several_flagged & ~resync_flush;
  assign second_fault = resync_flush & (|fresh);

  // ==========================================================================
  // Read, vote and write stages
  // ==========================================================================

  reg         reading;
  reg         voting;
  reg  [3:0]  vote_index;
  reg  [15:1] pending;
  wire [63:0] state_vote;
  wire        last_read;
  wire        last_write;

  assign last_read  = state_read_index == 4'd15;
  assign last_write = state_write_enable & (state_write_index == 4'd15);

  gomera_voter_majority #(
    .WIDTH (64)
  ) u_state_majority (
    .lanes (lane_state_read_data),
    .vote  (state_vote)
  );

  // Write mask
  // Pair 0 carries the scoreboard in its low word, so the skip bit of x1
  // comes straight from the vote and the kept copy serves pairs 1 to 7.
  wire        first_pair;
  wire [15:0] skip_words;
  wire [1:0]  skip_pair;

  assign first_pair = vote_index == 4'd0;
  assign skip_words = {pending[15:2], first_pair ? state_vote[1] : pending[1], 1'b0};
  assign skip_pair  = vote_index[3] ? 2'b00 : skip_words[{vote_index[2:0], 1'b0} +: 2];

  // ==========================================================================
  // Registers
  // ==========================================================================

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mismatch           <= 3'b000;
      lockstep_fatal     <= 1'b0;
      resync_flush       <= 1'b0;
      resync_hold        <= 1'b0;
      reading            <= 1'b0;
      state_read_index   <= 4'd0;
      voting             <= 1'b0;
      vote_index         <= 4'd0;
      pending            <= 15'd0;
      state_write_enable <= 1'b0;
      state_write_index  <= 4'd0;
      state_write_mask   <= 2'b00;
      state_write_data   <= 64'd0;
      resync_done        <= 1'b0;
    end else begin
      mismatch       <= fresh;
      lockstep_fatal <= lockstep_fatal | several_flagged | second_fault;
      resync_flush   <= one_flagged;
      resync_hold    <= (|fresh) | lockstep_fatal | (resync_hold & ~last_write);

      // The first read waits one cycle after the flush, so that the
      // instruction in writeback has written its register.
      reading <= resync_flush | (reading & ~last_read);
      if (reading) begin
        state_read_index <= state_read_index + 4'd1;
      end

      voting     <= reading;
      vote_index <= state_read_index;
      if (voting & first_pair) begin
        pending <= state_vote[15:1];
      end

      state_write_enable <= voting;
      state_write_index  <= vote_index;
      state_write_mask   <= ~skip_pair;
      state_write_data   <= state_vote;

      resync_done <= last_write & ~lockstep_fatal;
    end
  end

endmodule
