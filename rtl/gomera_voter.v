// ----------------------------------------------------------------------------
// gomera_voter.v  Lane request voter and resync
// ----------------------------------------------------------------------------

module gomera_voter (
  input  wire         clk,
  input  wire         rst_n,
  input  wire [2:0]   lane_fetch_valid,
  input  wire [95:0]  lane_fetch_addr,
  input  wire [2:0]   lane_data_valid,
  input  wire [2:0]   lane_data_write,
  input  wire [2:0]   lane_data_signed,
  input  wire [2:0]   lane_data_fence,
  input  wire [95:0]  lane_data_addr,
  input  wire [95:0]  lane_data_wdata,
  input  wire [11:0]  lane_data_strb,
  input  wire [5:0]   lane_data_size,
  input  wire [2:0]   lane_fetch_fault,
  input  wire         lsu_hold,
  input  wire         icache_hold,
  output wire         lane_stall,
  output reg          fetch_valid,
  output reg  [31:0]  fetch_addr,
  output reg          data_valid,
  output reg          data_write,
  output reg          data_signed,
  output reg          data_fence,
  output reg  [31:0]  data_addr,
  output reg  [31:0]  data_wdata,
  output reg  [6:0]   data_check,
  output reg  [3:0]   data_strb,
  output reg  [1:0]   data_size,
  output reg          data_parity,
  output reg          fetch_fault,
  output wire         resync_flush,
  output wire         resync_hold,
  output wire [3:0]   state_read_index,
  input  wire [191:0] lane_state_read_data,
  output wire         state_write_enable,
  output wire [3:0]   state_write_index,
  output wire [1:0]   state_write_mask,
  output wire [63:0]  state_write_data,
  output wire [2:0]   mismatch,
  output wire         resync_done,
  output wire         lockstep_fatal
);

  localparam FETCH_WIDTH = 33;
  localparam DATA_WIDTH  = 74;

  // ==========================================================================
  // Lane requests
  // ==========================================================================

  // Valid sits in the top bit of each packed request
  wire [3*FETCH_WIDTH-1:0] lane_fetch_request;
  wire [3*DATA_WIDTH-1:0]  lane_data_request;

  genvar lane;

  generate
    for (lane = 0; lane < 3; lane = lane + 1) begin : g_pack
      assign lane_fetch_request[lane*FETCH_WIDTH +: FETCH_WIDTH] = {lane_fetch_valid[lane],
                                                                    lane_fetch_addr[lane*32 +: 32]};
      assign lane_data_request[lane*DATA_WIDTH +: DATA_WIDTH]    = {lane_data_valid[lane],
                                                                    lane_data_write[lane],
                                                                    lane_data_signed[lane],
                                                                    lane_data_fence[lane],
                                                                    lane_data_addr[lane*32 +: 32],
                                                                    lane_data_wdata[lane*32 +: 32],
                                                                    lane_data_strb[lane*4 +: 4],
                                                                    lane_data_size[lane*2 +: 2]};
    end
  endgenerate

  // ==========================================================================
  // Majority vote
  // ==========================================================================

  wire [FETCH_WIDTH-1:0] fetch_vote;
  wire [DATA_WIDTH-1:0]  data_vote;
  wire                   fault_vote;

  gomera_voter_majority #(
    .WIDTH (FETCH_WIDTH)
  ) u_fetch_majority (
    .lanes (lane_fetch_request),
    .vote  (fetch_vote)
  );

  gomera_voter_majority #(
    .WIDTH (DATA_WIDTH)
  ) u_data_majority (
    .lanes (lane_data_request),
    .vote  (data_vote)
  );

  gomera_voter_majority #(
    .WIDTH (1)
  ) u_fault_majority (
    .lanes (lane_fetch_fault),
    .vote  (fault_vote)
  );

  wire        vote_fetch_valid;
  wire [31:0] vote_fetch_addr;
  wire        vote_data_valid;
  wire        vote_data_write;
  wire        vote_data_signed;
  wire        vote_data_fence;
  wire [31:0] vote_data_addr;
  wire [31:0] vote_data_wdata;
  wire [3:0]  vote_data_strb;
  wire [1:0]  vote_data_size;

  assign {vote_fetch_valid, vote_fetch_addr} = fetch_vote;

  assign {vote_data_valid,
          vote_data_write,
          vote_data_signed,
          vote_data_fence,
          vote_data_addr,
          vote_data_wdata,
          vote_data_strb,
          vote_data_size} = data_vote;

  // Store path code
  wire [6:0] vote_data_check;
  wire       vote_data_parity;

  gomera_secded_encode #(
    .DATA_WIDTH  (32),
    .CHECK_WIDTH (7)
  ) u_check (
    .data  (vote_data_wdata),
    .check (vote_data_check)
  );

  assign vote_data_parity = ^{vote_data_addr, vote_data_strb, vote_data_write, vote_data_size};

  // ==========================================================================
  // Lane compare
  // ==========================================================================

  // Valid, write and fence decide whether a lane pushes a load, so they are
  // compared in V and flag the lane at its end. The other fields are reduced
  // to 8-bit groups in V and flag the lane from registers one cycle later,
  // which keeps the lane wires out of the flag decode. A group counts only
  // with the registered voted valid, because an empty or flushed slot may
  // hold anything.
  wire [2:0] kind_differs;
  wire [2:0] early_flagged;
  wire [2:0] late_flagged;
  wire [2:0] fault_flagged;
  wire [2:0] flagged;

  localparam GROUPS = 13;

  wire [3*GROUPS-1:0] group_differs;
  reg  [3*GROUPS-1:0] group_differed;

  genvar group;

  generate
    for (lane = 0; lane < 3; lane = lane + 1) begin : g_compare
      wire [FETCH_WIDTH-1:0] fetch_difference;
      wire [DATA_WIDTH-1:0]  data_difference;
      wire [GROUPS-1:0]      differs;

      assign fetch_difference = lane_fetch_request[lane*FETCH_WIDTH +: FETCH_WIDTH] ^ fetch_vote;
      assign data_difference  = lane_data_request[lane*DATA_WIDTH +: DATA_WIDTH] ^ data_vote;

      // Valid, write and fence
      assign kind_differs[lane] = fetch_difference[32]
                                | data_difference[73]
                                | (vote_data_valid & (data_difference[72] | data_difference[70]));

      // Fetch address bytes
      for (group = 0; group < 4; group = group + 1) begin : g_fetch
        assign differs[9+group] = |fetch_difference[8*group +: 8];
      end

      // Data address and store data bytes
      for (group = 0; group < 8; group = group + 1) begin : g_data
        assign differs[1+group] = |data_difference[6+8*group +: 8];
      end

      // Sign, strobes and size
      assign differs[0] = data_difference[71] | (|data_difference[5:0]);

      assign group_differs[lane*GROUPS +: GROUPS] = differs;
      assign late_flagged[lane]                   = (fetch_valid & (|group_differed[lane*GROUPS+9 +: 4]))
                                                  | (data_valid & (|group_differed[lane*GROUPS +: 9]));
    end
  endgenerate

  assign early_flagged = {3{~lane_stall}} & kind_differs;

  // The fault pulse comes in the cycle after a commit, which may be a stall
  // cycle, so it is compared in every cycle. After a stall it is low in
  // every lane.
  assign fault_flagged = lane_fetch_fault ^ {3{fault_vote}};

  // An early flag of one vote meets the late flag of the vote before
  assign flagged = early_flagged | late_flagged | fault_flagged;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_differed <= {3*GROUPS{1'b0}};
    end else begin
      group_differed <= group_differs;
    end
  end

  // ==========================================================================
  // Stall
  // ==========================================================================

  assign lane_stall = lsu_hold | icache_hold | resync_hold;

  // ==========================================================================
  // Voted request registers
  // ==========================================================================

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      fetch_addr  <= 32'd0;
      data_valid  <= 1'b0;
      data_write  <= 1'b0;
      data_signed <= 1'b0;
      data_fence  <= 1'b0;
      data_addr   <= 32'd0;
      data_wdata  <= 32'd0;
      data_check  <= 7'd0;
      data_strb   <= 4'd0;
      data_size   <= 2'd0;
      data_parity <= 1'b0;
      fetch_fault <= 1'b0;
    end else begin
      fetch_valid <= vote_fetch_valid & ~lane_stall;
      fetch_addr  <= vote_fetch_addr;
      data_valid  <= vote_data_valid & ~lane_stall;
      data_write  <= vote_data_write;
      data_signed <= vote_data_signed;
      data_fence  <= vote_data_fence;
      data_addr   <= vote_data_addr;
      data_wdata  <= vote_data_wdata;
      data_check  <= vote_data_check;
      data_strb   <= vote_data_strb;
      data_size   <= vote_data_size;
      data_parity <= vote_data_parity;
      fetch_fault <= fault_vote;
    end
  end

  // ==========================================================================
  // Resync sequencer
  // ==========================================================================

  gomera_voter_resync u_resync (
    .clk                  (clk),
    .rst_n                (rst_n),
    .flagged              (flagged),
    .resync_flush         (resync_flush),
    .resync_hold          (resync_hold),
    .state_read_index     (state_read_index),
    .lane_state_read_data (lane_state_read_data),
    .state_write_enable   (state_write_enable),
    .state_write_index    (state_write_index),
    .state_write_mask     (state_write_mask),
    .state_write_data     (state_write_data),
    .mismatch             (mismatch),
    .resync_done          (resync_done),
    .lockstep_fatal       (lockstep_fatal)
  );

endmodule
