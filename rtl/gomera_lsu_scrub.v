// ----------------------------------------------------------------------------
// gomera_lsu_scrub.v  D-cache scrub timer and set walk
// ----------------------------------------------------------------------------

module gomera_lsu_scrub (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [15:0] interval,
  input  wire        grant,
  input  wire        finish,
  input  wire        advance,
  output reg         due,
  output reg  [7:0]  set,
  output reg         bank
);

  // The timer restarts when a step finishes, so steps never overlap. An
  // interval of zero stops the walk.
  reg [15:0] timer;
  reg        busy;
  wire       counting;
  wire       expired;

  assign counting = ~busy & ~due & (interval != 16'd0);
  assign expired  = timer >= interval - 1'b1;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timer <= 16'd0;
      busy  <= 1'b0;
      due   <= 1'b0;
    end else begin
      if (grant) begin
        due  <= 1'b0;
        busy <= 1'b1;
      end else if (counting & expired) begin
        due <= 1'b1;
      end else if (finish) begin
        busy <= 1'b0;
      end
      if (finish) begin
        timer <= 16'd0;
      end else if (counting & ~expired) begin
        timer <= timer + 1'b1;
      end
    end
  end

  // Walk
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set  <= 8'd0;
      bank <= 1'b0;
    end else if (finish & advance) begin
      {set, bank} <= {set, bank} + 1'b1;
    end
  end

endmodule
