// Lockstep comparison of two tops
`timescale 1ns/1ps

module cib_lockstep
  import cib_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   lite_clk,
  input  logic                   lite_rst_n,

  // Ingress
  input  logic                   rx0_valid,
  input  logic [127:0]           rx0_data,
  input  logic [15:0]            rx0_ctrl,
  input  logic                   rx1_valid,
  input  logic [127:0]           rx1_data,
  input  logic [15:0]            rx1_ctrl,
  input  logic                   rx2_valid,
  input  logic [127:0]           rx2_data,
  input  logic [15:0]            rx2_ctrl,
  input  logic                   rx3_valid,
  input  logic [127:0]           rx3_data,
  input  logic [15:0]            rx3_ctrl,

  // Packet stream
  output logic [511:0]           m_axis_pkt_tdata,
  output logic [63:0]            m_axis_pkt_tkeep,
  output logic                   m_axis_pkt_tlast,
  output logic [2:0]             m_axis_pkt_tuser,
  output logic                   m_axis_pkt_tvalid,
  input  logic                   m_axis_pkt_tready,

  // Record stream
  output logic [127:0]           m_axis_rec_tdata,
  output logic                   m_axis_rec_tvalid,
  input  logic                   m_axis_rec_tready,

  // Register port
  input  logic [7:0]             s_axil_awaddr,
  input  logic                   s_axil_awvalid,
  output logic                   s_axil_awready,
  input  logic [31:0]            s_axil_wdata,
  input  logic [3:0]             s_axil_wstrb,
  input  logic                   s_axil_wvalid,
  output logic                   s_axil_wready,
  output logic [1:0]             s_axil_bresp,
  output logic                   s_axil_bvalid,
  input  logic                   s_axil_bready,
  input  logic [7:0]             s_axil_araddr,
  input  logic                   s_axil_arvalid,
  output logic                   s_axil_arready,
  output logic [31:0]            s_axil_rdata,
  output logic [1:0]             s_axil_rresp,
  output logic                   s_axil_rvalid,
  input  logic                   s_axil_rready,

  // Scan
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int DETAIL_LIMIT = 8;

  // Outputs of the reference
  logic [511:0]           ref_pkt_tdata;
  logic [63:0]            ref_pkt_tkeep;
  logic                   ref_pkt_tlast;
  logic [2:0]             ref_pkt_tuser;
  logic                   ref_pkt_tvalid;
  logic [127:0]           ref_rec_tdata;
  logic                   ref_rec_tvalid;
  logic                   ref_awready;
  logic                   ref_wready;
  logic [1:0]             ref_bresp;
  logic                   ref_bvalid;
  logic                   ref_arready;
  logic [31:0]            ref_rdata;
  logic [1:0]             ref_rresp;
  logic                   ref_rvalid;
  logic [SCAN_CHAINS-1:0] ref_scan_out;

  ref_cib u_reference (
    .clk(clk),
    .rst_n(rst_n),
    .lite_clk(lite_clk),
    .lite_rst_n(lite_rst_n),
    .rx0_valid(rx0_valid),
    .rx0_data(rx0_data),
    .rx0_ctrl(rx0_ctrl),
    .rx1_valid(rx1_valid),
    .rx1_data(rx1_data),
    .rx1_ctrl(rx1_ctrl),
    .rx2_valid(rx2_valid),
    .rx2_data(rx2_data),
    .rx2_ctrl(rx2_ctrl),
    .rx3_valid(rx3_valid),
    .rx3_data(rx3_data),
    .rx3_ctrl(rx3_ctrl),
    .m_axis_pkt_tdata(ref_pkt_tdata),
    .m_axis_pkt_tkeep(ref_pkt_tkeep),
    .m_axis_pkt_tlast(ref_pkt_tlast),
    .m_axis_pkt_tuser(ref_pkt_tuser),
    .m_axis_pkt_tvalid(ref_pkt_tvalid),
    .m_axis_pkt_tready(m_axis_pkt_tready),
    .m_axis_rec_tdata(ref_rec_tdata),
    .m_axis_rec_tvalid(ref_rec_tvalid),
    .m_axis_rec_tready(m_axis_rec_tready),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(ref_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(ref_wready),
    .s_axil_bresp(ref_bresp),
    .s_axil_bvalid(ref_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(ref_arready),
    .s_axil_rdata(ref_rdata),
    .s_axil_rresp(ref_rresp),
    .s_axil_rvalid(ref_rvalid),
    .s_axil_rready(s_axil_rready),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(ref_scan_out)
  );

  // Let the design under comparison drive the bench, so that the bench's own checks apply to it
  cib u_design (
    .clk(clk),
    .rst_n(rst_n),
    .lite_clk(lite_clk),
    .lite_rst_n(lite_rst_n),
    .rx0_valid(rx0_valid),
    .rx0_data(rx0_data),
    .rx0_ctrl(rx0_ctrl),
    .rx1_valid(rx1_valid),
    .rx1_data(rx1_data),
    .rx1_ctrl(rx1_ctrl),
    .rx2_valid(rx2_valid),
    .rx2_data(rx2_data),
    .rx2_ctrl(rx2_ctrl),
    .rx3_valid(rx3_valid),
    .rx3_data(rx3_data),
    .rx3_ctrl(rx3_ctrl),
    .m_axis_pkt_tdata(m_axis_pkt_tdata),
    .m_axis_pkt_tkeep(m_axis_pkt_tkeep),
    .m_axis_pkt_tlast(m_axis_pkt_tlast),
    .m_axis_pkt_tuser(m_axis_pkt_tuser),
    .m_axis_pkt_tvalid(m_axis_pkt_tvalid),
    .m_axis_pkt_tready(m_axis_pkt_tready),
    .m_axis_rec_tdata(m_axis_rec_tdata),
    .m_axis_rec_tvalid(m_axis_rec_tvalid),
    .m_axis_rec_tready(m_axis_rec_tready),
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
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Compare state
  real period_ns = 1.0;
  longint cycles = 0;
  longint mismatching = 0;
  longint first_mismatch = -1;
  int port_mismatches [string];
  bit differ;
  bit compare_scan = 1;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    if ($test$plusargs("lockstep_skip_scan")) begin
      compare_scan = 0;
      $display("LOCKSTEP scan_out of the design is not compared");
    end
  end

  // Print a value in as many hex digits as its port has
  function automatic string hex(logic [511:0] value, int width);
    string text;
    text = $sformatf("%h", value);
    return text.substr(text.len() - (width + 3) / 4, text.len() - 1);
  endfunction

  // Count a port that differs, and print the first differences
  function automatic void compare(string name, int width, logic [511:0] reference_value, logic [511:0] design_value);
    if (reference_value === design_value)
      return;
    if (!port_mismatches.exists(name))
      port_mismatches[name] = 0;
    port_mismatches[name]++;
    if (mismatching < DETAIL_LIMIT)
      $display("LOCKSTEP MISMATCH cycle %0d: %s reference %s design %s", cycles, name, hex(reference_value, width),
               hex(design_value, width));
    differ = 1;
  endfunction

  // Compare every output in every cycle where the bench samples, a quarter period after the falling edge
  always @(negedge clk) begin
    #(period_ns / 4.0);
    cycles++;
    differ = 0;
    compare("m_axis_pkt_tdata", 512, ref_pkt_tdata, m_axis_pkt_tdata);
    compare("m_axis_pkt_tkeep", 64, 512'(ref_pkt_tkeep), 512'(m_axis_pkt_tkeep));
    compare("m_axis_pkt_tlast", 1, 512'(ref_pkt_tlast), 512'(m_axis_pkt_tlast));
    compare("m_axis_pkt_tuser", 3, 512'(ref_pkt_tuser), 512'(m_axis_pkt_tuser));
    compare("m_axis_pkt_tvalid", 1, 512'(ref_pkt_tvalid), 512'(m_axis_pkt_tvalid));
    compare("m_axis_rec_tdata", 128, 512'(ref_rec_tdata), 512'(m_axis_rec_tdata));
    compare("m_axis_rec_tvalid", 1, 512'(ref_rec_tvalid), 512'(m_axis_rec_tvalid));
    compare("s_axil_awready", 1, 512'(ref_awready), 512'(s_axil_awready));
    compare("s_axil_wready", 1, 512'(ref_wready), 512'(s_axil_wready));
    compare("s_axil_bresp", 2, 512'(ref_bresp), 512'(s_axil_bresp));
    compare("s_axil_bvalid", 1, 512'(ref_bvalid), 512'(s_axil_bvalid));
    compare("s_axil_arready", 1, 512'(ref_arready), 512'(s_axil_arready));
    compare("s_axil_rdata", 32, 512'(ref_rdata), 512'(s_axil_rdata));
    compare("s_axil_rresp", 2, 512'(ref_rresp), 512'(s_axil_rresp));
    compare("s_axil_rvalid", 1, 512'(ref_rvalid), 512'(s_axil_rvalid));
    // Check the reference's scan_out, which the RTL ties to 0
    compare("scan_out of the reference", SCAN_CHAINS, 512'(0), 512'(ref_scan_out));
    if (compare_scan)
      compare("scan_out", SCAN_CHAINS, 512'(ref_scan_out), 512'(scan_out));
    if (differ) begin
      if (first_mismatch < 0)
        first_mismatch = cycles;
      mismatching++;
    end
  end

  // Report at the end of the run
  final begin
    foreach (port_mismatches[name])
      $display("LOCKSTEP PORT %s differs in %0d cycles", name, port_mismatches[name]);
    if (first_mismatch < 0)
      $display("LOCKSTEP cycles %0d compared, %0d mismatching", cycles, mismatching);
    else
      $display("LOCKSTEP cycles %0d compared, %0d mismatching, the first at cycle %0d", cycles, mismatching,
               first_mismatch);
    if (mismatching == 0 && cycles > 0)
      $display("LOCKSTEP PASS");
    else
      $display("LOCKSTEP FAIL");
  end

endmodule
