// Unknown control outputs after reset
`timescale 1ns/1ps
module xcheck_tb;

  localparam int RUN_CYCLES = 400;
  localparam int SETTLE_CYCLES = 12;
  localparam logic [7:0] CONTROL_ADDRESS = 8'h08;

  logic clk = 1'b0;
  logic lite_clk = 1'b0;
  logic rst_n = 1'b0;
  logic lite_rst_n = 1'b0;
  logic [3:0] rx_valid = '0;
  logic [15:0] rx_ctrl [4];
  logic [127:0] rx_data [4];
  logic m_axis_pkt_tready = 1'b1;
  logic m_axis_rec_tready = 1'b1;
  logic [7:0] s_axil_awaddr = '0;
  logic s_axil_awvalid = 1'b0;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_wvalid = 1'b0;
  logic s_axil_bready = 1'b0;
  logic [7:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 1'b0;
  logic s_axil_rready = 1'b0;
  logic scan_en = 1'b0;
  logic [28:0] scan_in = '0;

  wire [511:0] m_axis_pkt_tdata;
  wire [63:0] m_axis_pkt_tkeep;
  wire m_axis_pkt_tlast;
  wire [2:0] m_axis_pkt_tuser;
  wire m_axis_pkt_tvalid;
  wire [127:0] m_axis_rec_tdata;
  wire m_axis_rec_tvalid;
  wire s_axil_awready;
  wire s_axil_wready;
  wire [1:0] s_axil_bresp;
  wire s_axil_bvalid;
  wire s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire s_axil_rvalid;
  wire [28:0] scan_out;

  cib dut (
    .clk(clk),
    .rst_n(rst_n),
    .lite_clk(lite_clk),
    .lite_rst_n(lite_rst_n),
    .rx0_valid(rx_valid[0]),
    .rx0_ctrl(rx_ctrl[0]),
    .rx0_data(rx_data[0]),
    .rx1_valid(rx_valid[1]),
    .rx1_ctrl(rx_ctrl[1]),
    .rx1_data(rx_data[1]),
    .rx2_valid(rx_valid[2]),
    .rx2_ctrl(rx_ctrl[2]),
    .rx2_data(rx_data[2]),
    .rx3_valid(rx_valid[3]),
    .rx3_ctrl(rx_ctrl[3]),
    .rx3_data(rx_data[3]),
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

  // Clocks with rising edges aligned
  always #0.5 clk = !clk;
  always #1.0 lite_clk = !lite_clk;

  initial begin
    for (int port = 0; port < 4; port++) begin
      rx_ctrl[port] = '0;
      rx_data[port] = '0;
    end
  end

  // Check every control output at each falling edge once reset has settled
  logic checking = 1'b0;
  int unknown = 0;
  int packet_beats = 0;
  int record_beats = 0;
  int checked = 0;
  int expected_packets = 0;
  logic [31:0] control;

  task automatic check(string name, logic [63:0] value, int width);
    logic [63:0] mask;
    mask = (width == 64) ? '1 : ((64'd1 << width) - 1);
    if ($isunknown(value & mask)) begin
      unknown++;
      if (unknown <= 20)
        $display("UNKNOWN %s = %b at %0t", name, value & mask, $time);
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      checked++;
      check("m_axis_pkt_tvalid", m_axis_pkt_tvalid, 1);
      check("m_axis_pkt_tlast", m_axis_pkt_tlast, 1);
      check("m_axis_pkt_tkeep", m_axis_pkt_tkeep, 64);
      check("m_axis_pkt_tuser", m_axis_pkt_tuser, 3);
      check("m_axis_rec_tvalid", m_axis_rec_tvalid, 1);
      check("s_axil_awready", s_axil_awready, 1);
      check("s_axil_wready", s_axil_wready, 1);
      check("s_axil_bvalid", s_axil_bvalid, 1);
      check("s_axil_bresp", s_axil_bresp, 2);
      check("s_axil_arready", s_axil_arready, 1);
      check("s_axil_rvalid", s_axil_rvalid, 1);
      check("s_axil_rresp", s_axil_rresp, 2);
      if (m_axis_pkt_tvalid === 1'b1)
        packet_beats++;
      if (m_axis_rec_tvalid === 1'b1)
        record_beats++;
    end
  end

  // Send one beat on port 0
  task automatic beat(logic [15:0] ctrl, logic [127:0] data);
    @(negedge clk);
    rx_valid[0] = 1'b1;
    rx_ctrl[0] = ctrl;
    rx_data[0] = data;
  endtask

  initial begin
    // Reset both domains with the clocks running
    $display("Reset");
    repeat (10) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    lite_rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge clk);
    @(negedge clk);
    checking = 1'b1;
    $display("Checking control outputs from %0t", $time);
    repeat (40) @(posedge clk);

    // Enable the four ports and set the discard bit, which the base revision ignores
    $display("Register write at %0t", $time);
    @(negedge lite_clk);
    s_axil_awaddr = CONTROL_ADDRESS;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = 32'h0000_010F;
    s_axil_wstrb = 4'hF;
    s_axil_wvalid = 1'b1;
    s_axil_bready = 1'b1;
    for (int cycle = 0; cycle < 50 && (s_axil_awvalid || s_axil_wvalid); cycle++) begin
      @(posedge lite_clk);
      if (s_axil_awready === 1'b1)
        s_axil_awvalid <= 1'b0;
      if (s_axil_wready === 1'b1)
        s_axil_wvalid <= 1'b0;
    end
    for (int cycle = 0; cycle < 50 && s_axil_bvalid !== 1'b1; cycle++)
      @(posedge lite_clk);
    @(negedge lite_clk);
    s_axil_bready = 1'b0;

    // Read CONTROL back, which tells the revision
    s_axil_araddr = CONTROL_ADDRESS;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b1;
    for (int cycle = 0; cycle < 50 && s_axil_arvalid; cycle++) begin
      @(posedge lite_clk);
      if (s_axil_arready === 1'b1)
        s_axil_arvalid <= 1'b0;
    end
    for (int cycle = 0; cycle < 50 && s_axil_rvalid !== 1'b1; cycle++)
      @(posedge lite_clk);
    control = s_axil_rdata;
    $display("CONTROL reads back %h", control);
    @(negedge lite_clk);
    s_axil_rready = 1'b0;
    repeat (10) @(posedge clk);

    // Expect the error packet to be dropped where the discard bit exists
    if ($isunknown(control) || control[3:0] != 4'hF)
      expected_packets = -1;
    else
      expected_packets = control[8] ? 1 : 2;

    // Break a packet on port 0 with an idle beat inside it, so that it closes with the error flag
    $display("Error packet at %0t", $time);
    beat(16'h0001, 128'h0E0D0C0B_0A090807_06050403_020100FB);
    beat(16'hFFFF, 128'h07070707_07070707_07070707_07070707);

    // Send a 64-byte packet and its record behind it
    $display("Packet at %0t", $time);
    beat(16'h0001, 128'h0E0D0C0B_0A090807_06050403_020100FB);
    beat(16'h0000, 128'h1E1D1C1B_1A191817_16151413_1211100F);
    beat(16'h0000, 128'h2E2D2C2B_2A292827_26252423_2221201F);
    beat(16'h0000, 128'h3E3D3C3B_3A393837_36353433_3231302F);
    beat(16'hFFFE, 128'h07070707_07070707_07070707_0707FD3F);
    beat(16'hF801, 128'h07070707_FD000001_23456789_AB0A0B5C);
    @(negedge clk);
    rx_valid[0] = 1'b0;
    rx_ctrl[0] = '0;
    rx_data[0] = '0;

    repeat (RUN_CYCLES) @(posedge clk);
    @(negedge clk);
    $display("Checked %0d cycles: %0d packet beats, %0d record beats, %0d unknown outputs",
             checked, packet_beats, record_beats, unknown);
    if (unknown != 0)
      $error("XCHECK FAIL: %0d unknown control outputs", unknown);
    else if (expected_packets < 0)
      $error("XCHECK FAIL: CONTROL read back as %h", control);
    else if (packet_beats != expected_packets || record_beats != expected_packets)
      $error("XCHECK FAIL: %0d packet beats and %0d records left the block, %0d of each expected",
             packet_beats, record_beats, expected_packets);
    else
      $display("XCHECK PASS");
    $finish;
  end

endmodule
