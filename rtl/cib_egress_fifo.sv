// Egress FIFO
module cib_egress_fifo #(
  parameter int RECORD_BITS = 100
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  // Beats from the crossbar
  input  logic                   beat_valid,
  input  logic [511:0]           beat_data,
  input  logic [63:0]            beat_keep,
  input  logic                   beat_last,
  input  logic [2:0]             beat_user,

  // Records from the read engine
  input  logic                   record_valid,
  input  logic [RECORD_BITS-1:0] record_data,

  // Credit returns to the read engine
  output logic                   packet_credit,
  output logic                   record_credit,

  // Packet stream
  output logic [511:0]           m_axis_pkt_tdata,
  output logic [63:0]            m_axis_pkt_tkeep,
  output logic                   m_axis_pkt_tlast,
  output logic [2:0]             m_axis_pkt_tuser,
  output logic                   m_axis_pkt_tvalid,
  input  logic                   m_axis_pkt_tready,

  // Record stream
  output logic [RECORD_BITS-1:0] m_axis_rec_tdata,
  output logic                   m_axis_rec_tvalid,
  input  logic                   m_axis_rec_tready
);

  localparam int BEAT_BITS = 512 + 64 + 1 + 3;

  logic [BEAT_BITS-1:0] beat_word;
  logic [BEAT_BITS-1:0] packet_word;

  assign beat_word = {beat_user, beat_last, beat_keep, beat_data};

  cib_stream_fifo #(
    .WIDTH(BEAT_BITS),
    .CLEARED_BITS(BEAT_BITS - 512)
  ) u_packet (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .in_valid(beat_valid),
    .in_data(beat_word),
    .credit(packet_credit),
    .m_valid(m_axis_pkt_tvalid),
    .m_data(packet_word),
    .m_ready(m_axis_pkt_tready)
  );

  assign m_axis_pkt_tdata = packet_word[511:0];
  assign m_axis_pkt_tkeep = packet_word[575:512];
  assign m_axis_pkt_tlast = packet_word[576];
  assign m_axis_pkt_tuser = packet_word[579:577];

  cib_stream_fifo #(
    .WIDTH(RECORD_BITS)
  ) u_record (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .in_valid(record_valid),
    .in_data(record_data),
    .credit(record_credit),
    .m_valid(m_axis_rec_tvalid),
    .m_data(m_axis_rec_tdata),
    .m_ready(m_axis_rec_tready)
  );

endmodule
