// Flat timing case: two partitions on a path too long for its clock
module flat_top (clk, d, q);
  input clk;
  input d;
  output q;
  wire launch_qn;
  wire top_mid;
  wire to_lane;
  wire between;
  wire from_lane;

  DFFHQNx1_ASAP7_75t_R u_launch (.CLK(clk), .D(d), .QN(launch_qn));
  BUFx2_ASAP7_75t_R u_buffer0 (.A(launch_qn), .Y(top_mid));
  BUFx2_ASAP7_75t_R u_buffer1 (.A(top_mid), .Y(to_lane));
  flat_lane u_lane0 (.clk(clk), .lane_in(to_lane), .lane_out(between));
  flat_lane u_lane1 (.clk(clk), .lane_in(between), .lane_out(from_lane));
  DFFHQNx1_ASAP7_75t_R u_capture (.CLK(clk), .D(from_lane), .QN(q));
endmodule
