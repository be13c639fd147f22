// Dordogne-CIB top level
module cib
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

  // Stream record: {truncated, error, port, length, timestamp, id}
  localparam int RECORD_BITS = 100;

  // Control, resets and counters
  logic [3:0] lane_rst;
  logic       core_rst;
  logic [3:0] port_enable;
  logic [3:0] inject;
  logic       inject_double;
  logic [3:0] ev_packet;
  logic [3:0] ev_truncated;
  logic [3:0] ev_error;
  logic [3:0] ev_ecc_corrected;
  logic [3:0] ev_ecc_uncorrectable;

  cib_control u_control (
    .clk(clk),
    .rst_n(rst_n),
    .lite_clk(lite_clk),
    .lite_rst_n(lite_rst_n),
    .scan_en(scan_en),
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
    .lane_rst(lane_rst),
    .core_rst(core_rst),
    .port_enable(port_enable),
    .inject(inject),
    .inject_double(inject_double),
    .ev_packet(ev_packet),
    .ev_truncated(ev_truncated),
    .ev_error(ev_error),
    .ev_ecc_corrected(ev_ecc_corrected),
    .ev_ecc_uncorrectable(ev_ecc_uncorrectable)
  );

  // Lane partitions
  logic [3:0]               ord_start;
  logic [3:0]               rec_valid;
  logic [3:0][REC_BITS-1:0] rec_data;
  logic [3:0][1:0]          rec_credit;
  logic [3:0]               rd_valid;
  logic [3:0]               rd_empty;
  logic [3:0][6:0]          rd_addr;
  logic [3:0]               rd_data_valid;
  logic [3:0][511:0]        rd_data;
  logic [3:0]               rd_fatal;
  logic [3:0][7:0]          free_ptr;
  logic [3:0][1:0]          release_count;

  cib_lane u_lane0 (
    .clk(clk),
    .rst(lane_rst[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0]),
    .rx_valid(rx0_valid),
    .rx_data(rx0_data),
    .rx_ctrl(rx0_ctrl),
    .cfg_enable(port_enable[0]),
    .cfg_inject(inject[0]),
    .cfg_inject_double(inject_double),
    .ord_start(ord_start[0]),
    .ev_packet(ev_packet[0]),
    .ev_truncated(ev_truncated[0]),
    .ev_error(ev_error[0]),
    .ev_ecc_corrected(ev_ecc_corrected[0]),
    .ev_ecc_uncorrectable(ev_ecc_uncorrectable[0]),
    .rec_valid(rec_valid[0]),
    .rec_data(rec_data[0]),
    .rec_credit(rec_credit[0]),
    .rd_valid(rd_valid[0]),
    .rd_empty(rd_empty[0]),
    .rd_addr(rd_addr[0]),
    .rd_data_valid(rd_data_valid[0]),
    .rd_data(rd_data[0]),
    .rd_fatal(rd_fatal[0]),
    .free_ptr(free_ptr[0]),
    .release_count(release_count[0])
  );

  cib_lane u_lane1 (
    .clk(clk),
    .rst(lane_rst[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4]),
    .rx_valid(rx1_valid),
    .rx_data(rx1_data),
    .rx_ctrl(rx1_ctrl),
    .cfg_enable(port_enable[1]),
    .cfg_inject(inject[1]),
    .cfg_inject_double(inject_double),
    .ord_start(ord_start[1]),
    .ev_packet(ev_packet[1]),
    .ev_truncated(ev_truncated[1]),
    .ev_error(ev_error[1]),
    .ev_ecc_corrected(ev_ecc_corrected[1]),
    .ev_ecc_uncorrectable(ev_ecc_uncorrectable[1]),
    .rec_valid(rec_valid[1]),
    .rec_data(rec_data[1]),
    .rec_credit(rec_credit[1]),
    .rd_valid(rd_valid[1]),
    .rd_empty(rd_empty[1]),
    .rd_addr(rd_addr[1]),
    .rd_data_valid(rd_data_valid[1]),
    .rd_data(rd_data[1]),
    .rd_fatal(rd_fatal[1]),
    .free_ptr(free_ptr[1]),
    .release_count(release_count[1])
  );

  cib_lane u_lane2 (
    .clk(clk),
    .rst(lane_rst[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8]),
    .rx_valid(rx2_valid),
    .rx_data(rx2_data),
    .rx_ctrl(rx2_ctrl),
    .cfg_enable(port_enable[2]),
    .cfg_inject(inject[2]),
    .cfg_inject_double(inject_double),
    .ord_start(ord_start[2]),
    .ev_packet(ev_packet[2]),
    .ev_truncated(ev_truncated[2]),
    .ev_error(ev_error[2]),
    .ev_ecc_corrected(ev_ecc_corrected[2]),
    .ev_ecc_uncorrectable(ev_ecc_uncorrectable[2]),
    .rec_valid(rec_valid[2]),
    .rec_data(rec_data[2]),
    .rec_credit(rec_credit[2]),
    .rd_valid(rd_valid[2]),
    .rd_empty(rd_empty[2]),
    .rd_addr(rd_addr[2]),
    .rd_data_valid(rd_data_valid[2]),
    .rd_data(rd_data[2]),
    .rd_fatal(rd_fatal[2]),
    .free_ptr(free_ptr[2]),
    .release_count(release_count[2])
  );

  cib_lane u_lane3 (
    .clk(clk),
    .rst(lane_rst[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12]),
    .rx_valid(rx3_valid),
    .rx_data(rx3_data),
    .rx_ctrl(rx3_ctrl),
    .cfg_enable(port_enable[3]),
    .cfg_inject(inject[3]),
    .cfg_inject_double(inject_double),
    .ord_start(ord_start[3]),
    .ev_packet(ev_packet[3]),
    .ev_truncated(ev_truncated[3]),
    .ev_error(ev_error[3]),
    .ev_ecc_corrected(ev_ecc_corrected[3]),
    .ev_ecc_uncorrectable(ev_ecc_uncorrectable[3]),
    .rec_valid(rec_valid[3]),
    .rec_data(rec_data[3]),
    .rec_credit(rec_credit[3]),
    .rd_valid(rd_valid[3]),
    .rd_empty(rd_empty[3]),
    .rd_addr(rd_addr[3]),
    .rd_data_valid(rd_data_valid[3]),
    .rd_data(rd_data[3]),
    .rd_fatal(rd_fatal[3]),
    .free_ptr(free_ptr[3]),
    .release_count(release_count[3])
  );

  // Top chains are stitched in the layout
  assign scan_out[SCAN_CHAINS-1:4*LANE_SCAN_CHAINS] = '0;

  // Arrival order
  logic [1:0] head_port;
  logic [1:0] next_port;
  logic       head_valid;
  logic       next_valid;
  logic [1:0] queue_retire;

  cib_order_queue u_order_queue (
    .clk(clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .ord_start(ord_start),
    .retire(queue_retire),
    .head_port(head_port),
    .next_port(next_port),
    .head_valid(head_valid),
    .next_valid(next_valid)
  );

  // Packet decisions and lane reads
  logic                   packet_credit;
  logic                   record_credit;
  logic                   beat_valid;
  logic [1:0]             beat_port;
  logic                   beat_last;
  logic [6:0]             beat_bytes;
  logic                   record_valid;
  logic [RECORD_BITS-1:0] record_data;

  cib_read_engine #(
    .RECORD_BITS(RECORD_BITS)
  ) u_read_engine (
    .clk(clk),
    .rst(core_rst),
    .head_port(head_port),
    .next_port(next_port),
    .head_valid(head_valid),
    .next_valid(next_valid),
    .queue_retire(queue_retire),
    .rec_valid(rec_valid),
    .rec_data(rec_data),
    .rec_credit(rec_credit),
    .rd_valid(rd_valid),
    .rd_empty(rd_empty),
    .rd_addr(rd_addr),
    .free_ptr(free_ptr),
    .release_count(release_count),
    .packet_credit(packet_credit),
    .record_credit(record_credit),
    .beat_valid(beat_valid),
    .beat_port(beat_port),
    .beat_last(beat_last),
    .beat_bytes(beat_bytes),
    .record_valid(record_valid),
    .record_data(record_data)
  );

  // Read data to the egress
  logic         egress_valid;
  logic [511:0] egress_data;
  logic [63:0]  egress_keep;
  logic         egress_last;
  logic [2:0]   egress_user;

  cib_crossbar u_crossbar (
    .clk(clk),
    .rst(core_rst),
    .lane_valid(rd_data_valid),
    .lane_data(rd_data),
    .lane_fatal(rd_fatal),
    .beat_valid(beat_valid),
    .beat_port(beat_port),
    .beat_last(beat_last),
    .beat_bytes(beat_bytes),
    .out_valid(egress_valid),
    .out_data(egress_data),
    .out_keep(egress_keep),
    .out_last(egress_last),
    .out_user(egress_user)
  );

  // Egress streams
  logic [RECORD_BITS-1:0] record_tdata;

  cib_egress_fifo #(
    .RECORD_BITS(RECORD_BITS)
  ) u_egress_fifo (
    .clk(clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .beat_valid(egress_valid),
    .beat_data(egress_data),
    .beat_keep(egress_keep),
    .beat_last(egress_last),
    .beat_user(egress_user),
    .record_valid(record_valid),
    .record_data(record_data),
    .packet_credit(packet_credit),
    .record_credit(record_credit),
    .m_axis_pkt_tdata(m_axis_pkt_tdata),
    .m_axis_pkt_tkeep(m_axis_pkt_tkeep),
    .m_axis_pkt_tlast(m_axis_pkt_tlast),
    .m_axis_pkt_tuser(m_axis_pkt_tuser),
    .m_axis_pkt_tvalid(m_axis_pkt_tvalid),
    .m_axis_pkt_tready(m_axis_pkt_tready),
    .m_axis_rec_tdata(record_tdata),
    .m_axis_rec_tvalid(m_axis_rec_tvalid),
    .m_axis_rec_tready(m_axis_rec_tready)
  );

  assign m_axis_rec_tdata = {{(128-RECORD_BITS){1'b0}}, record_tdata};

endmodule
