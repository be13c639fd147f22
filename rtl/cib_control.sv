// Top control unit
module cib_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        lite_clk,
  input  logic        lite_rst_n,
  input  logic        scan_en,
  input  logic [7:0]  s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [7:0]  s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [3:0]  lane_rst,
  output logic        core_rst,
  output logic [3:0]  port_enable,
  output logic [3:0]  inject,
  output logic        inject_double,
  input  logic [3:0]  ev_packet,
  input  logic [3:0]  ev_truncated,
  input  logic [3:0]  ev_error,
  input  logic [3:0]  ev_ecc_corrected,
  input  logic [3:0]  ev_ecc_uncorrectable
);

  logic        clk_block;
  logic        lite_reset;
  logic        lite_block;
  logic        lite_phase;
  logic        request_valid;
  logic        request_write;
  logic [5:0]  request_word;
  logic [31:0] request_data;
  logic [3:0]  request_strobe;
  logic [31:0] read_data;

  cib_reset u_reset (
    .clk(clk),
    .rst_n(rst_n),
    .lite_clk(lite_clk),
    .lite_rst_n(lite_rst_n),
    .lane_rst(lane_rst),
    .core_rst(core_rst),
    .clk_block(clk_block),
    .lite_reset(lite_reset),
    .lite_block(lite_block)
  );

  cib_axil_slave u_axil_slave (
    .lite_clk(lite_clk),
    .lite_reset(lite_reset),
    .lite_block(lite_block),
    .clk_block(clk_block),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .lite_phase(lite_phase),
    .request_valid(request_valid),
    .request_write(request_write),
    .request_word(request_word),
    .request_data(request_data),
    .request_strobe(request_strobe),
    .read_data(read_data)
  );

  // The register block is reset with the core, one edge after the lanes leave reset
  cib_registers u_registers (
    .clk(clk),
    .rst(core_rst),
    .lite_phase(lite_phase),
    .request_valid(request_valid),
    .request_write(request_write),
    .request_word(request_word),
    .request_data(request_data),
    .request_strobe(request_strobe),
    .read_data(read_data),
    .port_enable(port_enable),
    .inject(inject),
    .inject_double(inject_double),
    .ev_packet(ev_packet),
    .ev_truncated(ev_truncated),
    .ev_error(ev_error),
    .ev_ecc_corrected(ev_ecc_corrected),
    .ev_ecc_uncorrectable(ev_ecc_uncorrectable)
  );

endmodule
