// ----------------------------------------------------------------------------
// gomera_lane_carry.v  Carry out of a sum, as a tree
// ----------------------------------------------------------------------------

module gomera_lane_carry #(
  parameter WIDTH = 32
) (
  input  wire [WIDTH-1:0] addend_a,
  input  wire [WIDTH-1:0] addend_b,
  output wire             carry
);

  // Only the carry out is formed, as a tree of generate and propagate pairs,
  // so that no carry into an inner bit exists for the area mapping to
  // rebuild a ripple chain from. Bits above WIDTH only propagate.
  wire [31:0] bit_generate;
  wire [31:0] bit_propagate;

  genvar position;
  genvar level;
  genvar node;

  generate
    for (position = 0; position < 32; position = position + 1) begin : g_bit
      if (position < WIDTH) begin : g_used
        assign bit_generate[position]  = addend_a[position] & addend_b[position];
        assign bit_propagate[position] = addend_a[position] | addend_b[position];
      end else begin : g_pad
        assign bit_generate[position]  = 1'b0;
        assign bit_propagate[position] = 1'b1;
      end
    end

    for (level = 1; level <= 5; level = level + 1) begin : g_level
      localparam NODES = 32 >> level;

      wire [NODES-1:0]   generate_node;
      /* verilator lint_off UNUSEDSIGNAL */
      wire [NODES-1:0]   propagate_node;
      /* verilator lint_on UNUSEDSIGNAL */
      wire [2*NODES-1:0] generate_below;
      wire [2*NODES-1:0] propagate_below;

      if (level == 1) begin : g_leaf
        assign generate_below  = bit_generate;
        assign propagate_below = bit_propagate;
      end else begin : g_inner
        assign generate_below  = g_level[level-1].generate_node;
        assign propagate_below = g_level[level-1].propagate_node;
      end

      for (node = 0; node < NODES; node = node + 1) begin : g_node
        assign generate_node[node]  = generate_below[2*node+1] | (propagate_below[2*node+1] & generate_below[2*node]);
        assign propagate_node[node] = propagate_below[2*node+1] & propagate_below[2*node];
      end
    end
  endgenerate

  assign carry = g_level[5].generate_node[0];

endmodule
