// Flat timing case: partition
module flat_lane (clk, lane_in, lane_out);
  input clk;
  input lane_in;
  output lane_out;
  wire buffered;
  wire held;

  BUFx2_ASAP7_75t_R u_input (.A(lane_in), .Y(buffered));
  DFFHQNx1_ASAP7_75t_R u_register (.CLK(clk), .D(buffered), .QN(held));
  BUFx2_ASAP7_75t_R u_output (.A(held), .Y(lane_out));
endmodule
