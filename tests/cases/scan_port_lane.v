// ----------------------------------------------------------------------------
// scan_port_lane.v  Lane with a vector input for the port wire case
// ----------------------------------------------------------------------------

module gomera_lane (state_write_data,
    state_read_data);
 input [3:0] state_write_data;
 output [3:0] state_read_data;

 sg13g2_buf_1 input0 (.A(state_write_data[0]),
    .X(state_read_data[0]));
 sg13g2_buf_1 input1 (.A(state_write_data[1]),
    .X(state_read_data[1]));
 sg13g2_buf_1 input2 (.A(state_write_data[2]),
    .X(state_read_data[2]));
 sg13g2_buf_1 input3 (.A(state_write_data[3]),
    .X(state_read_data[3]));
endmodule
