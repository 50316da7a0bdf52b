// ----------------------------------------------------------------------------
// gomera_secded_encode.v  Hsiao SEC-DED check-bit encoder
// ----------------------------------------------------------------------------

module gomera_secded_encode #(
  parameter DATA_WIDTH  = 32,
  parameter CHECK_WIDTH = 7
) (
  input  wire [DATA_WIDTH-1:0]  data,
  output wire [CHECK_WIDTH-1:0] check
);

  // ==========================================================================
  // Hsiao columns
  // ==========================================================================

  // Data bits that feed check bit row. Column i is the i-th of the 3-bit-set
  // values in increasing order, followed by the 5-bit-set values. The
  // functions use shifts and whole-word writes, not indexed bit selects:
  // with those, Yosys's own Verilog reader built different codes.
  function [DATA_WIDTH-1:0] row_mask;
    input integer row;
    integer weight;
    integer value;
    integer count;
    begin
      row_mask = {DATA_WIDTH{1'b0}};
      count = 0;
      for (weight = 3; weight <= 5; weight = weight + 2) begin
        for (value = 0; value < (1 << CHECK_WIDTH); value = value + 1) begin
          if (popcount(value) == weight) begin
            if (count < DATA_WIDTH && ((value >> row) & 1) == 1) begin
              row_mask = row_mask | ({{(DATA_WIDTH-1){1'b0}}, 1'b1} << count);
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
  // Check bits
  // ==========================================================================

  genvar row;

  generate
    for (row = 0; row < CHECK_WIDTH; row = row + 1) begin : g_check
      localparam [DATA_WIDTH-1:0] MASK = row_mask(row);

      assign check[row] = ^(data & MASK);
    end
  endgenerate

endmodule
