// ----------------------------------------------------------------------------
// gomera_secded_decode.v  Hsiao SEC-DED syndrome decoder and corrector
// ----------------------------------------------------------------------------

module gomera_secded_decode #(
  parameter DATA_WIDTH  = 32,
  parameter CHECK_WIDTH = 7
) (
  input  wire [DATA_WIDTH-1:0]  data,
  input  wire [CHECK_WIDTH-1:0] check,
  output wire [DATA_WIDTH-1:0]  corrected_data,
  output wire                   corrected,
  output wire                   uncorrectable
);

  // ==========================================================================
  // Hsiao columns
  // ==========================================================================

  // Same column order as gomera_secded_encode, with shifts and whole-word
  // writes only (see there)
  function [CHECK_WIDTH-1:0] column;
    input integer index;
    integer value;
    integer weight;
    integer count;
    begin
      column = {CHECK_WIDTH{1'b0}};
      count = 0;
      for (weight = 3; weight <= 5; weight = weight + 2) begin
        for (value = 0; value < (1 << CHECK_WIDTH); value = value + 1) begin
          if (popcount(value) == weight) begin
            if (count == index) begin
              column = value[CHECK_WIDTH-1:0];
            end
            count = count + 1;
          end
        end
      end
    end
  endfunction

  function integer popcount;
    input integer value;
    integer bit_index;
    begin
      popcount = 0;
      for (bit_index = 0; bit_index < CHECK_WIDTH; bit_index = bit_index + 1) begin
        popcount = popcount + ((value >> bit_index) & 1);
      end
    end
  endfunction

  // ==========================================================================
  // Syndrome
  // ==========================================================================

  wire [CHECK_WIDTH-1:0] recomputed;
  wire [CHECK_WIDTH-1:0] syndrome;

  gomera_secded_encode #(
    .DATA_WIDTH  (DATA_WIDTH),
    .CHECK_WIDTH (CHECK_WIDTH)
  ) u_encode (
    .data  (data),
    .check (recomputed)
  );

  assign syndrome = check ^ recomputed;

  // ==========================================================================
  // Correction
  // ==========================================================================

  wire [DATA_WIDTH-1:0]  data_flip;
  wire [CHECK_WIDTH-1:0] check_flip;
  wire                   clean;

  genvar index;

  generate
    for (index = 0; index < DATA_WIDTH; index = index + 1) begin : g_data
      localparam [CHECK_WIDTH-1:0] COLUMN = column(index);

      assign data_flip[index] = syndrome == COLUMN;
    end

    for (index = 0; index < CHECK_WIDTH; index = index + 1) begin : g_check
      localparam [CHECK_WIDTH-1:0] UNIT = 1 << index;

      assign check_flip[index] = syndrome == UNIT;
    end
  endgenerate

  assign clean          = syndrome == {CHECK_WIDTH{1'b0}};
  assign corrected_data = data ^ data_flip;
  assign corrected      = |{data_flip, check_flip};
  assign uncorrectable  = ~clean & ~corrected;

endmodule
