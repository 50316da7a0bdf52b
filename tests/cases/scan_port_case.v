// ----------------------------------------------------------------------------
// scan_port_case.v  One driver into bit 1 of all three lanes
// ----------------------------------------------------------------------------
// As the voter's state_write_data flops on the chip, the buffer drive feeds
// the same bit of a vector port on each lane. The bench reports when a rising
// change of data reaches the buffer input1 inside each lane.

`timescale 1ns/10ps

module port_case;
  reg        data = 1'b0;
  wire       shared, other;
  wire [3:0] read0, read1, read2;

  sg13g2_buf_1 drive (.A(data), .X(shared));
  sg13g2_buf_1 spare (.A(data), .X(other));

  gomera_lane lane0 (.state_write_data({other,
    other,
    shared,
    other}),
    .state_read_data({read0[3],
    read0[2],
    read0[1],
    read0[0]}));
  gomera_lane lane1 (.state_write_data({shared,
    other,
    shared,
    other}),
    .state_read_data({read1[3],
    read1[2],
    read1[1],
    read1[0]}));
  gomera_lane lane2 (.state_write_data({other,
    shared,
    shared,
    other}),
    .state_read_data({read2[3],
    read2[2],
    read2[1],
    read2[0]}));

  initial begin
    $sdf_annotate(`CASE_SDF, port_case);
    $sdf_annotate(`LANE_SDF, lane0);
    $sdf_annotate(`LANE_SDF, lane1);
    $sdf_annotate(`LANE_SDF, lane2);
    #10 data = 1'b1;
    #10 $finish;
  end

  always @(posedge lane0.input1.A) if ($realtime > 5.0) $display("ARRIVAL lane0 %.3f", $realtime - 10.0);
  always @(posedge lane1.input1.A) if ($realtime > 5.0) $display("ARRIVAL lane1 %.3f", $realtime - 10.0);
  always @(posedge lane2.input1.A) if ($realtime > 5.0) $display("ARRIVAL lane2 %.3f", $realtime - 10.0);
endmodule
