// ----------------------------------------------------------------------------
// secded_tb.v  Exhaustive error test of one SEC-DED code
// ----------------------------------------------------------------------------

module secded_tb;

  parameter DATA_WIDTH  = 16;
  parameter CHECK_WIDTH = 6;
  parameter SEED        = 1;
  parameter WORDS       = 64;

  localparam CODE_WIDTH = DATA_WIDTH + CHECK_WIDTH;

  reg  [DATA_WIDTH-1:0]  data;
  wire [CHECK_WIDTH-1:0] check;
  reg  [CODE_WIDTH-1:0]  error;
  wire [DATA_WIDTH-1:0]  received_data;
  wire [CHECK_WIDTH-1:0] received_check;
  wire [DATA_WIDTH-1:0]  corrected_data;
  wire                   corrected;
  wire                   uncorrectable;

  gomera_secded_encode #(
    .DATA_WIDTH  (DATA_WIDTH),
    .CHECK_WIDTH (CHECK_WIDTH)
  ) u_encode (
    .data  (data),
    .check (check)
  );

  assign received_data  = data ^ error[DATA_WIDTH-1:0];
  assign received_check = check ^ error[CODE_WIDTH-1:DATA_WIDTH];

  gomera_secded_decode #(
    .DATA_WIDTH  (DATA_WIDTH),
    .CHECK_WIDTH (CHECK_WIDTH)
  ) u_decode (
    .data           (received_data),
    .check          (received_check),
    .corrected_data (corrected_data),
    .corrected      (corrected),
    .uncorrectable  (uncorrectable)
  );

  integer passed;
  integer failed;
  integer seed;
  integer word;
  integer first;
  integer second;
  integer index;

  // ==========================================================================
  // Checks
  // ==========================================================================

  task expect_outcome;
    input expect_corrected;
    input expect_uncorrectable;
    input check_data;
    begin
      #1;
      if (corrected !== expect_corrected
          || uncorrectable !== expect_uncorrectable
          || (check_data && corrected_data !== data)) begin
        failed = failed + 1;
        if (failed <= 10) begin
          $display("FAIL data %h error %h: corrected %b uncorrectable %b data %h",
                   data, error, corrected, uncorrectable, corrected_data);
        end
      end else begin
        passed = passed + 1;
      end
    end
  endtask

  initial begin
    passed = 0;
    failed = 0;
    seed   = SEED;

    // Columns, printed for the script to compare with its own table
    error = 0;
    for (index = 0; index < DATA_WIDTH; index = index + 1) begin
      data = 0;
      data[index] = 1'b1;
      #1;
      $display("COLUMN %0d %h", index, check);
    end

    // Clean, single and double errors on random and corner words
    for (word = 0; word < WORDS; word = word + 1) begin
      for (index = 0; index < DATA_WIDTH; index = index + 32) begin
        data[index +: 32] = $random(seed);
      end
      if (word == 0) begin
        data = 0;
      end
      if (word == 1) begin
        data = ~0;
      end

      error = 0;
      expect_outcome(1'b0, 1'b0, 1'b1);

      for (first = 0; first < CODE_WIDTH; first = first + 1) begin
        error = 0;
        error[first] = 1'b1;
        expect_outcome(1'b1, 1'b0, 1'b1);
      end

      for (first = 0; first < CODE_WIDTH; first = first + 1) begin
        for (second = first + 1; second < CODE_WIDTH; second = second + 1) begin
          error = 0;
          error[first] = 1'b1;
          error[second] = 1'b1;
          expect_outcome(1'b0, 1'b1, 1'b0);
        end
      end
    end

    $display("(%0d,%0d): %0d passed, %0d failed", CODE_WIDTH, DATA_WIDTH, passed, failed);
    $finish;
  end

endmodule
