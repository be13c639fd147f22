// Packet buffer, 128 words of 576 bits
module cib_packet_buffer (
  input  logic         clk,
  input  logic         scan_en,

  input  logic [8:0]   write_enable,
  input  logic [6:0]   write_address,
  input  logic [575:0] write_data,
  input  logic [63:0]  write_check_mask,

  input  logic         read_enable,
  input  logic [6:0]   read_address,
  output logic [575:0] read_data
);

  // Data groups 0 to 7 in macros 0 to 7, their check bytes in macro 8
  for (genvar m = 0; m < 9; m++) begin : g_macro
    cib_ram #(
      .ADDR_BITS(7)
    ) u_ram (
      .clk(clk),
      .scan_en(scan_en),
      .write_enable(write_enable[m]),
      .write_address(write_address),
      .write_data(write_data[64*m +: 64]),
      .write_mask(m == 8 ? write_check_mask : {64{1'b1}}),
      .read_enable(read_enable),
      .read_address(read_address),
      .read_data(read_data[64*m +: 64])
    );
  end

endmodule
