// ----------------------------------------------------------------------------
// gomera_icache.v  2 KiB direct-mapped instruction cache with SEC-DED
// ----------------------------------------------------------------------------

module gomera_icache (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        request_valid,
  input  wire [31:0] request_addr,
  output reg         hold,
  output reg         return_valid,
  output reg  [31:0] return_instr,
  output reg         return_error,
  output wire [1:0]  data_enable,
  output wire [1:0]  data_write,
  output wire [15:0] data_addr,
  output wire [77:0] data_wdata,
  input  wire [77:0] data_rdata,
  output wire        tag_enable,
  output wire        tag_write,
  output wire [7:0]  tag_addr,
  output wire [27:0] tag_wdata,
  input  wire [27:0] tag_rdata,
  output reg         fill_valid,
  input  wire        fill_ready,
  output wire [31:0] fill_addr,
  input  wire        fill_response_valid,
  input  wire [63:0] fill_response_data,
  input  wire [3:0]  fill_response_error,
  input  wire        invalidate,
  output reg         invalidate_done,
  input  wire        check_mask_arm,
  input  wire [1:0]  check_mask_target,
  input  wire [6:0]  check_mask,
  output reg         check_mask_used,
  input  wire [15:0] scrub_interval,
  output reg         corrected,
  output reg         uncorrectable
);

  localparam MODE_NORMAL = 2'd0;
  localparam MODE_MISS   = 2'd1;
  localparam MODE_REPLAY = 2'd2;
  localparam MODE_CLEAR  = 2'd3;

  localparam SCRUB_IDLE   = 2'd0;
  localparam SCRUB_READ   = 2'd1;
  localparam SCRUB_FLIGHT = 2'd2;
  localparam SCRUB_WRITE  = 2'd3;

  localparam TARGET_DATA = 2'd2;
  localparam TARGET_TAG  = 2'd3;

  // ==========================================================================
  // State
  // ==========================================================================

  reg [1:0]  mode;
  reg [7:0]  clear_set;
  reg        clear_for_invalidate;
  reg [1:0]  invalidate_count;
  reg        install;

  wire invalidate_pending;

  assign invalidate_pending = invalidate_count != 2'd0;

  // Replay queue of fetch word addresses, oldest at the head
  reg [29:0] queue [0:3];
  reg [1:0]  queue_head;
  reg [2:0]  queue_count;
  reg [2:0]  replay_issued;

  // Line buffer, shared by the fill answer and the scrub write
  reg [31:0] line_word0;
  reg [31:0] line_word1;
  reg [20:0] line_tag;
  reg        line_valid;
  reg [7:0]  line_set;
  reg [3:0]  line_error;
  reg        line_match;

  reg [1:0]  scrub_state;
  reg [15:0] scrub_count;
  reg [1:0]  scrub_laps;
  reg [7:0]  scrub_set;
  reg        scrub_force;

  reg        mask_data_armed;
  reg        mask_tag_armed;
  reg [6:0]  mask_value;

  // ==========================================================================
  // Stage A: SRAM port
  // ==========================================================================

  wire        clearing;
  wire        scrub_write;
  wire        write_now;
  wire        install_good;
  wire        replay_issue;
  wire        scrub_read;
  wire        read_issue;
  wire [29:0] replay_entry;
  wire [29:0] read_word;
  wire [7:0]  write_set;
  wire [7:0]  port_set;

  assign clearing     = mode == MODE_CLEAR;
  assign install_good = install & ~|line_error;
  assign scrub_write  = mode == MODE_NORMAL & scrub_state == SCRUB_WRITE & ~request_valid;
  assign write_now    = clearing | install | scrub_write;

  // Lane requests always take the port, because an accepted fetch cannot be
  // refused. Replays and scrub reads use the cycles without one.
  assign replay_issue = mode == MODE_REPLAY & replay_issued < queue_count & ~request_valid & ~invalidate;
  assign scrub_read   = mode == MODE_NORMAL & scrub_state == SCRUB_READ & ~request_valid;
  assign read_issue   = ~write_now & (request_valid | replay_issue | scrub_read);

  assign replay_entry = queue[queue_head + replay_issued[1:0]];
  assign read_word    = request_valid ? request_addr[31:2] :
                        replay_issue  ? replay_entry :
                                        {21'd0, scrub_set, 1'b0};
  assign write_set    = clearing ? clear_set : line_set;
  assign port_set     = write_now ? write_set : read_word[8:1];

  assign tag_enable     = write_now | read_issue;
  assign tag_write      = write_now;
  assign tag_addr       = port_set;
  assign data_enable[0] = install_good | scrub_write | (read_issue & (scrub_read | ~read_word[0]));
  assign data_enable[1] = install_good | scrub_write | (read_issue & (scrub_read | read_word[0]));
  assign data_write     = {2{install_good | scrub_write}};
  assign data_addr      = {port_set, port_set};

  // ==========================================================================
  // Write words
  // ==========================================================================

  wire [6:0]  word0_check;
  wire [6:0]  word1_check;
  wire [5:0]  tag_check;
  wire [6:0]  data_mask;
  wire [5:0]  tag_mask;
  wire        tag_written_valid;
  wire        data_mask_used;
  wire        tag_mask_used;

  assign tag_written_valid = line_valid & ~|line_error;

  gomera_secded_encode #(
    .DATA_WIDTH  (32),
    .CHECK_WIDTH (7)
  ) u_word0_encode (
    .data  (line_word0),
    .check (word0_check)
  );

  gomera_secded_encode #(
    .DATA_WIDTH  (32),
    .CHECK_WIDTH (7)
  ) u_word1_encode (
    .data  (line_word1),
    .check (word1_check)
  );

  gomera_secded_encode #(
    .DATA_WIDTH  (22),
    .CHECK_WIDTH (6)
  ) u_tag_encode (
    .data  ({tag_written_valid, line_tag}),
    .check (tag_check)
  );

  // The check-bit mask goes into the bank 0 word of a line write, the lower
  // address, which a sequential fetch of the line reads first.
  assign data_mask_used = mask_data_armed & (install_good | scrub_write);
  assign tag_mask_used  = mask_tag_armed & write_now;
  assign data_mask      = data_mask_used ? mask_value : 7'd0;
  assign tag_mask       = tag_mask_used ? mask_value[5:0] : 6'd0;

  assign data_wdata = {word1_check, line_word1, word0_check ^ data_mask, line_word0};
  assign tag_wdata  = clearing ? {tag_mask, 22'd0} :
                                 {tag_check ^ tag_mask, tag_written_valid, line_tag};

  // ==========================================================================
  // Stage R: SRAM read
  // ==========================================================================

  reg        r_valid;
  reg        r_replay;
  reg        r_scrub;
  reg [29:0] r_word;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r_valid  <= 1'b0;
      r_replay <= 1'b0;
      r_scrub  <= 1'b0;
      r_word   <= 30'd0;
    end else begin
      r_valid  <= request_valid | replay_issue;
      r_replay <= replay_issue;
      r_scrub  <= ~write_now & scrub_read;
      r_word   <= read_word;
    end
  end

  // Read registers at the macro pins, clocked only after a read and during
  // reset. The macro output settles 5.5 ns into R, so nothing sits between
  // pin and flop.
  wire read_clk;
  reg  r_read;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r_read <= 1'b0;
    end else begin
      r_read <= read_issue;
    end
  end

  gomera_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (r_read),
    .test_enable (scan_en | ~rst_n),
    .gated_clk   (read_clk)
  );

  reg [77:0] c_data;
  reg [27:0] c_tag;

  always @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      c_data <= 78'd0;
      c_tag  <= 28'd0;
    end else begin
      c_data <= data_rdata;
      c_tag  <= tag_rdata;
    end
  end

  // ==========================================================================
  // Stage C: correction and tag compare
  // ==========================================================================

  reg        c_valid;
  reg        c_replay;
  reg        c_scrub;
  reg [29:0] c_word;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c_valid  <= 1'b0;
      c_replay <= 1'b0;
      c_scrub  <= 1'b0;
      c_word   <= 30'd0;
    end else begin
      c_valid  <= r_valid;
      c_replay <= r_replay;
      c_scrub  <= r_scrub;
      c_word   <= r_word;
    end
  end

  wire [31:0] word0;
  wire [31:0] word1;
  wire [21:0] tag_word;
  wire        word0_corrected;
  wire        word1_corrected;
  wire        tag_corrected;
  wire        word0_bad;
  wire        word1_bad;
  wire        tag_bad;

  gomera_secded_decode #(
    .DATA_WIDTH  (32),
    .CHECK_WIDTH (7)
  ) u_word0_decode (
    .data           (c_data[31:0]),
    .check          (c_data[38:32]),
    .corrected_data (word0),
    .corrected      (word0_corrected),
    .uncorrectable  (word0_bad)
  );

  gomera_secded_decode #(
    .DATA_WIDTH  (32),
    .CHECK_WIDTH (7)
  ) u_word1_decode (
    .data           (c_data[70:39]),
    .check          (c_data[77:71]),
    .corrected_data (word1),
    .corrected      (word1_corrected),
    .uncorrectable  (word1_bad)
  );

  gomera_secded_decode #(
    .DATA_WIDTH  (22),
    .CHECK_WIDTH (6)
  ) u_tag_decode (
    .data           (c_tag[21:0]),
    .check          (c_tag[27:22]),
    .corrected_data (tag_word),
    .corrected      (tag_corrected),
    .uncorrectable  (tag_bad)
  );

  wire        bank;
  wire        tag_hit;
  wire        word_corrected;
  wire        word_bad;
  wire        hit;
  wire        from_line;
  wire [31:0] line_instr;
  wire        line_instr_error;

  assign bank           = c_word[0];
  assign tag_hit        = ~tag_bad & tag_word[21] & tag_word[20:0] == c_word[29:9];
  assign word_corrected = bank ? word1_corrected : word0_corrected;
  assign word_bad       = bank ? word1_bad : word0_bad;
  assign hit            = tag_hit & ~word_bad;

  // Replays of the line just filled are answered from the line buffer, which
  // also serves a line that was not installed because of a bad beat.
  assign from_line        = line_match & c_word[29:1] == {line_tag, line_set};
  assign line_instr       = bank ? line_word1 : line_word0;
  assign line_instr_error = bank ? |line_error[3:2] : |line_error[1:0];

  // ==========================================================================
  // Fetch decision
  // ==========================================================================

  wire lane_at_c;
  wire replay_at_c;
  wire direct;
  wire serve_direct;
  wire serve_replay;
  wire serve;
  wire miss;
  wire push;
  wire pop;
  wire sram_used;

  assign lane_at_c   = c_valid & ~c_replay;
  assign replay_at_c = c_valid & c_replay & mode == MODE_REPLAY & ~invalidate;

  // A lane request returns directly only with no older fetch waiting and no
  // invalidation on the way. Otherwise it joins the queue behind them.
  assign direct       = mode == MODE_NORMAL & queue_count == 3'd0 & ~invalidate & ~invalidate_pending;
  assign serve_direct = lane_at_c & direct & hit;
  assign serve_replay = replay_at_c & (from_line | hit);
  assign serve        = serve_direct | serve_replay;
  assign miss         = (lane_at_c & direct & ~hit) | (replay_at_c & ~from_line & ~hit);
  assign push         = lane_at_c & ~serve_direct;
  assign pop          = serve_replay;
  assign sram_used    = (lane_at_c & direct) | (replay_at_c & ~from_line);

  // ==========================================================================
  // Replay queue
  // ==========================================================================

  // Every lane request in C is written at the tail and counted only when it
  // is pushed, which keeps the hit decision off the entry enables. The tail
  // never reaches the head, because at most four fetches are ever waiting.
  wire [1:0] queue_tail;
  wire [2:0] queue_count_next;
  wire [2:0] replay_issued_next;

  assign queue_tail         = queue_head + queue_count[1:0];
  assign queue_count_next   = queue_count + {2'd0, push} - {2'd0, pop};
  assign replay_issued_next = replay_issued + {2'd0, replay_issue} - {2'd0, pop};

  integer entry;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (entry = 0; entry < 4; entry = entry + 1) begin
        queue[entry] <= 30'd0;
      end
    end else if (lane_at_c) begin
      queue[queue_tail] <= c_word;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head    <= 2'd0;
      queue_count   <= 3'd0;
      replay_issued <= 3'd0;
    end else begin
      if (pop) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count_next;
      if (miss | (mode == MODE_REPLAY & invalidate)) begin
        replay_issued <= 3'd0;
      end else begin
        replay_issued <= replay_issued_next;
      end
    end
  end

  // ==========================================================================
  // Mode
  // ==========================================================================

  wire       clear_end;
  wire       invalidate_wanted;
  reg  [1:0] mode_next;

  assign clear_end         = clearing & clear_set == 8'd255;
  assign invalidate_wanted = invalidate | invalidate_pending;

  always @(*) begin
    mode_next = mode;
    case (mode)
      MODE_NORMAL: begin
        if (miss) begin
          mode_next = MODE_MISS;
        end else if (invalidate_wanted) begin
          mode_next = MODE_CLEAR;
        end
      end
      MODE_MISS: begin
        if (install) begin
          mode_next = invalidate_wanted ? MODE_CLEAR : MODE_REPLAY;
        end
      end
      MODE_REPLAY: begin
        if (invalidate_wanted) begin
          mode_next = MODE_CLEAR;
        end else if (miss) begin
          mode_next = MODE_MISS;
        end else if (queue_count_next == 3'd0) begin
          mode_next = MODE_NORMAL;
        end
      end
      default: begin
        if (clear_end) begin
          mode_next = invalidate_pending      ? MODE_CLEAR :
                      queue_count_next != 3'd0 ? MODE_REPLAY :
                                                 MODE_NORMAL;
        end
      end
    endcase
  end

  wire clear_start;

  assign clear_start = mode_next == MODE_CLEAR & (mode != MODE_CLEAR | clear_end);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode                 <= MODE_CLEAR;
      clear_set            <= 8'd0;
      clear_for_invalidate <= 1'b0;
      invalidate_count     <= 2'd0;
      hold                 <= 1'b1;
      invalidate_done      <= 1'b0;
    end else begin
      mode <= mode_next;
      if (clearing) begin
        clear_set <= clear_set + 8'd1;
      end
      if (clear_start) begin
        clear_for_invalidate <= invalidate_wanted;
      end

      // Each pulse gets its own clear and its own done
      invalidate_count <= invalidate_count + {1'b0, invalidate} - {1'b0, clear_start & invalidate_wanted};
      invalidate_done  <= clear_end & clear_for_invalidate;

      // Held while a miss, a clear or a replay owns the pipeline. The hold
      // drops in the cycle after the last replay issue, so no lane request
      // can meet a replay in stage A.
      hold <= mode_next == MODE_MISS |
              mode_next == MODE_CLEAR |
              (mode_next == MODE_REPLAY & replay_issued_next < queue_count_next) |
              scrub_force;
    end
  end

  // ==========================================================================
  // Line fill
  // ==========================================================================

  wire [29:0] head_word;

  assign head_word = queue[queue_head];
  assign fill_addr = {head_word[29:1], 3'd0};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_valid <= 1'b0;
      install    <= 1'b0;
    end else begin
      if (miss) begin
        fill_valid <= 1'b1;
      end else if (fill_ready) begin
        fill_valid <= 1'b0;
      end
      install <= fill_response_valid;
    end
  end

  // ==========================================================================
  // Scrubber
  // ==========================================================================

  wire scrub_tick;
  wire scrub_normal;
  wire scrub_line_valid;
  wire scrub_needs_write;
  wire scrub_invalidate;

  wire scrub_off;

  assign scrub_off        = scrub_interval == 16'd0;
  assign scrub_tick       = ~scrub_off & scrub_count >= scrub_interval - 16'd1;
  assign scrub_normal     = mode == MODE_NORMAL;
  assign scrub_line_valid = ~tag_bad & tag_word[21];

  // Data words of an invalid line are never checked, since they may never
  // have been written since power-up.
  assign scrub_invalidate  = tag_bad | (scrub_line_valid & (word0_bad | word1_bad));
  assign scrub_needs_write = scrub_invalidate | tag_corrected |
                             (scrub_line_valid & (word0_corrected | word1_corrected));

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scrub_state <= SCRUB_IDLE;
      scrub_count <= 16'd0;
      scrub_laps  <= 2'd0;
      scrub_set   <= 8'd0;
      scrub_force <= 1'b0;
    end else begin
      scrub_count <= (scrub_tick | scrub_off) ? 16'd0 : scrub_count + 16'd1;
      scrub_force <= 1'b0;
      case (scrub_state)
        SCRUB_IDLE: begin
          scrub_laps <= 2'd0;
          if (scrub_tick) begin
            scrub_state <= SCRUB_READ;
          end
        end

        // A free port cycle comes with any gap in the fetch stream. After
        // three more intervals without one, a one-cycle hold makes one.
        SCRUB_READ: begin
          if (scrub_off) begin
            scrub_state <= SCRUB_IDLE;
          end else if (scrub_read & ~write_now) begin
            scrub_state <= SCRUB_FLIGHT;
          end else if (scrub_tick) begin
            scrub_laps  <= scrub_laps + 2'd1;
            scrub_force <= scrub_laps == 2'd3;
          end
        end

        SCRUB_FLIGHT: begin
          if (!scrub_normal) begin
            scrub_state <= SCRUB_READ;
          end else if (c_scrub) begin
            scrub_state <= scrub_needs_write ? SCRUB_WRITE : SCRUB_IDLE;
            if (!scrub_needs_write) begin
              scrub_set <= scrub_set + 8'd1;
            end
          end
        end

        // Any fill or clear between the read and the write drops the step
        default: begin
          scrub_force <= ~scrub_write & scrub_normal;
          if (!scrub_normal) begin
            scrub_state <= SCRUB_READ;
          end else if (scrub_write) begin
            scrub_state <= SCRUB_IDLE;
            scrub_set   <= scrub_set + 8'd1;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Line buffer
  // ==========================================================================

  wire scrub_result;

  assign scrub_result = c_scrub & scrub_state == SCRUB_FLIGHT & scrub_normal & scrub_needs_write;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_word0 <= 32'd0;
      line_word1 <= 32'd0;
      line_tag   <= 21'd0;
      line_valid <= 1'b0;
      line_set   <= 8'd0;
      line_error <= 4'd0;
      line_match <= 1'b0;
    end else begin
      if (fill_response_valid) begin
        line_word0 <= fill_response_data[31:0];
        line_word1 <= fill_response_data[63:32];
        line_tag   <= head_word[29:9];
        line_valid <= 1'b1;
        line_set   <= head_word[8:1];
        line_error <= fill_response_error;
      end else if (scrub_result) begin
        line_word0 <= word0;
        line_word1 <= word1;
        line_tag   <= scrub_invalidate ? 21'd0 : tag_word[20:0];
        line_valid <= ~scrub_invalidate & tag_word[21];
        line_set   <= scrub_set;
        line_error <= 4'd0;
      end
      if (fill_response_valid) begin
        line_match <= 1'b1;
      end else if (mode == MODE_NORMAL | clearing) begin
        line_match <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Check-bit mask
  // ==========================================================================

  // Any new arm replaces the old one, so a mask armed for the D-cache
  // cancels one still waiting here.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mask_data_armed <= 1'b0;
      mask_tag_armed  <= 1'b0;
      mask_value      <= 7'd0;
      check_mask_used <= 1'b0;
    end else begin
      check_mask_used <= data_mask_used | tag_mask_used;
      if (check_mask_arm) begin
        mask_data_armed <= check_mask_target == TARGET_DATA;
        mask_tag_armed  <= check_mask_target == TARGET_TAG;
        mask_value      <= check_mask;
      end else begin
        if (data_mask_used) begin
          mask_data_armed <= 1'b0;
        end
        if (tag_mask_used) begin
          mask_tag_armed <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Stage S: return to the lanes
  // ==========================================================================

  wire scrub_checked;

  assign scrub_checked = c_scrub & scrub_state == SCRUB_FLIGHT & scrub_normal;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_valid  <= 1'b0;
      return_instr  <= 32'd0;
      return_error  <= 1'b0;
      corrected     <= 1'b0;
      uncorrectable <= 1'b0;
    end else begin
      return_valid  <= serve;
      return_instr  <= (from_line & c_replay) ? (line_instr_error ? 32'd0 : line_instr) :
                                                (bank ? word1 : word0);
      return_error  <= from_line & c_replay & line_instr_error;
      corrected     <= (sram_used & (tag_corrected | (tag_hit & word_corrected))) |
                       (scrub_checked & (tag_corrected | (scrub_line_valid & (word0_corrected | word1_corrected))));
      uncorrectable <= (sram_used & (tag_bad | (tag_hit & word_bad))) |
                       (scrub_checked & scrub_invalidate);
    end
  end

  // Byte offset of the fetch address, and the bank bit of the fill address
  wire unused_bits;

  assign unused_bits = ^{request_addr[1:0], head_word[0]};

endmodule
