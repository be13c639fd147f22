// Idle power testbench
`timescale 1ns/100fs

module cib_power_idle_tb;

  import cib_pkg::*;

  localparam bit [7:0] REG_VERSION = 8'h00;
  localparam bit [7:0] REG_CONTROL = 8'h08;
  localparam bit [31:0] VERSION_VALUE = 32'h0001_0000;
  localparam int RESET_CYCLES = 20;
  localparam int RESET_SETTLE = 16;
  localparam int ENABLE_SETTLE = 64;

  // Clocks: lite_clk is clk divided by two, rising with clk, as the interface specification gives it.
  // The precision of 100 fs keeps the half period of 0.4545 ns exact.
  real period_ns = 0.909;
  bit clk = 0;
  bit lite_clk = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    forever begin
      #(period_ns / 2.0);
      clk = 1;
      lite_clk = !lite_clk;
      #(period_ns / 2.0);
      clk = 0;
    end
  end

  logic rst_n = 0;
  logic lite_rst_n = 0;
  logic [7:0] awaddr = 0;
  logic awvalid = 0;
  logic awready;
  logic [31:0] wdata = 0;
  logic [3:0] wstrb = 0;
  logic wvalid = 0;
  logic wready;
  logic [1:0] bresp;
  logic bvalid;
  logic bready = 0;
  logic [7:0] araddr = 0;
  logic arvalid = 0;
  logic arready;
  logic [31:0] rdata;
  logic [1:0] rresp;
  logic rvalid;
  logic rready = 0;
  logic [511:0] pkt_tdata;
  logic [63:0] pkt_tkeep;
  logic pkt_tlast;
  logic [2:0] pkt_tuser;
  logic pkt_tvalid;
  logic [127:0] rec_tdata;
  logic rec_tvalid;
  logic [SCAN_CHAINS-1:0] scan_out;

  // No traffic: every ingress port idle, the DMA engine ready, scan off
  cib dut (
    .clk(clk), .rst_n(rst_n), .lite_clk(lite_clk), .lite_rst_n(lite_rst_n),
    .rx0_valid(1'b0), .rx0_data(128'd0), .rx0_ctrl(16'd0),
    .rx1_valid(1'b0), .rx1_data(128'd0), .rx1_ctrl(16'd0),
    .rx2_valid(1'b0), .rx2_data(128'd0), .rx2_ctrl(16'd0),
    .rx3_valid(1'b0), .rx3_data(128'd0), .rx3_ctrl(16'd0),
    .m_axis_pkt_tdata(pkt_tdata), .m_axis_pkt_tkeep(pkt_tkeep), .m_axis_pkt_tlast(pkt_tlast),
    .m_axis_pkt_tuser(pkt_tuser), .m_axis_pkt_tvalid(pkt_tvalid), .m_axis_pkt_tready(1'b1),
    .m_axis_rec_tdata(rec_tdata), .m_axis_rec_tvalid(rec_tvalid), .m_axis_rec_tready(1'b1),
    .s_axil_awaddr(awaddr), .s_axil_awvalid(awvalid), .s_axil_awready(awready),
    .s_axil_wdata(wdata), .s_axil_wstrb(wstrb), .s_axil_wvalid(wvalid), .s_axil_wready(wready),
    .s_axil_bresp(bresp), .s_axil_bvalid(bvalid), .s_axil_bready(bready),
    .s_axil_araddr(araddr), .s_axil_arvalid(arvalid), .s_axil_arready(arready),
    .s_axil_rdata(rdata), .s_axil_rresp(rresp), .s_axil_rvalid(rvalid), .s_axil_rready(rready),
    .scan_en(1'b0), .scan_in({SCAN_CHAINS{1'b0}}), .scan_out(scan_out)
  );

  int errors = 0;
  longint cycle = 0;
  longint watchdog = 100000;

  always @(negedge clk) begin
    cycle++;
    if (cycle > watchdog) begin
      $display("IDLE FAIL: watchdog at cycle %0d", cycle);
      $finish;
    end
  end

  // The register port is driven half a clk cycle into a lite_clk cycle and sampled half a clk cycle
  // before its end, clear of both clocks' edges
  task automatic lite_drive_point();
    do @(negedge clk); while (!lite_clk);
  endtask

  task automatic lite_sample_point();
    do @(negedge clk); while (lite_clk);
  endtask

  task automatic lite_write(bit [7:0] address, bit [31:0] value);
    lite_drive_point();
    awaddr = address;
    wdata = value;
    wstrb = 4'hF;
    awvalid = 1;
    wvalid = 1;
    do lite_sample_point(); while (!(awready && wready));
    lite_drive_point();
    awvalid = 0;
    wvalid = 0;
    wstrb = 0;
    bready = 1;
    do lite_sample_point(); while (bvalid !== 1'b1);
    if (bresp !== 2'b00) begin
      $display("IDLE ERROR: write to %02h answered %b", address, bresp);
      errors++;
    end
    lite_drive_point();
    bready = 0;
  endtask

  task automatic lite_read(bit [7:0] address, output bit [31:0] value);
    lite_drive_point();
    araddr = address;
    arvalid = 1;
    do lite_sample_point(); while (!arready);
    lite_drive_point();
    arvalid = 0;
    rready = 1;
    do lite_sample_point(); while (rvalid !== 1'b1);
    value = rdata;
    lite_drive_point();
    rready = 0;
  endtask

  initial begin
    bit [3:0] ports;
    int idle_cycles;
    bit [31:0] value;
    real start_ns;
    if (!$value$plusargs("ports=%h", ports))
      ports = 4'hF;
    if (!$value$plusargs("idle_cycles=%d", idle_cycles))
      idle_cycles = 2000;
    watchdog = idle_cycles + 2000;

    // Reset both domains, then release them after a clk falling edge
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1;
    lite_rst_n = 1;
    repeat (RESET_SETTLE) @(negedge clk);

    // Check the register port, then set the port enables and read them back
    lite_read(REG_VERSION, value);
    if (value !== VERSION_VALUE) begin
      $display("IDLE ERROR: VERSION reads %h, expected %h", value, VERSION_VALUE);
      errors++;
    end
    lite_write(REG_CONTROL, {28'd0, ports});
    lite_read(REG_CONTROL, value);
    if (value[3:0] !== ports) begin
      $display("IDLE ERROR: CONTROL reads %h after writing %h", value, ports);
      errors++;
    end
    repeat (ENABLE_SETTLE) @(negedge clk);

    // Idle window
    start_ns = $realtime;
    $display("POWER window_start_ns %.4f", start_ns);
    $display("POWER ports %h idle_cycles %0d period_ns %.4f", ports, idle_cycles, period_ns);
    repeat (idle_cycles) @(negedge clk);
    $display("POWER window_end_ns %.4f", $realtime);
    if (pkt_tvalid !== 1'b0 || rec_tvalid !== 1'b0) begin
      $display("IDLE ERROR: a stream is valid with no traffic (%b %b)", pkt_tvalid, rec_tvalid);
      errors++;
    end
    if (errors == 0)
      $display("IDLE PASS");
    else
      $display("IDLE FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
