// Lane partition
module cib_lane
  import cib_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,
  input  logic [LANE_SCAN_CHAINS-1:0] scan_in,
  output logic [LANE_SCAN_CHAINS-1:0] scan_out,

  input  logic                        rx_valid,
  input  logic [127:0]                rx_data,
  input  logic [15:0]                 rx_ctrl,

  input  logic                        cfg_enable,
  input  logic                        cfg_inject,
  input  logic                        cfg_inject_double,

  output logic                        ord_start,
  output logic                        ev_packet,
  output logic                        ev_truncated,
  output logic                        ev_error,
  output logic                        ev_ecc_corrected,
  output logic                        ev_ecc_uncorrectable,

  output logic                        rec_valid,
  output logic [REC_BITS-1:0]         rec_data,
  input  logic [1:0]                  rec_credit,

  input  logic                        rd_valid,
  input  logic                        rd_empty,
  input  logic [6:0]                  rd_addr,
  output logic                        rd_data_valid,
  output logic [511:0]                rd_data,
  output logic                        rd_fatal,

  input  logic [7:0]                  free_ptr,
  input  logic [1:0]                  release_count
);

  logic                rst_edge;
  logic                rst_ingress;
  logic                rst_write;
  logic                rst_record;
  logic                rst_read;

  logic                rx_valid_q;
  logic [127:0]        rx_data_q;
  logic [15:0]         rx_ctrl_q;
  logic                enable_q;
  logic                enable_beat;
  logic                inject_q;
  logic                inject_double_q;
  logic [7:0]          free_ptr_q;
  logic [1:0]          release_q;
  logic [1:0]          rec_credit_q;

  logic                beat_valid;
  logic                beat_idle;
  logic                beat_start;
  logic                beat_data;
  logic                beat_record;
  logic                beat_terminate;
  logic                beat_upper;
  logic [4:0]          beat_count;
  logic [127:0]        beat_bytes;

  logic                chunk_emit;
  logic                chunk_first;
  logic                chunk_final;
  logic [1:0]          chunk_index;
  logic [6:0]          chunk_word;

  logic                record_valid;
  logic [REC_BITS-1:0] record;

  logic [8:0]          write_enable;
  logic [6:0]          write_address;
  logic [575:0]        write_data;
  logic [63:0]         write_check_mask;
  logic                read_enable;
  logic [6:0]          read_address;
  logic [575:0]        read_data;

  // Chains are stitched in the layout
  assign scan_out = '0;

  // Register the reset at the edge and fan it out by unit
  always_ff @(posedge clk) begin
    rst_edge <= rst;
  end

  always_ff @(posedge clk) begin
    rst_ingress <= rst_edge;
    rst_write <= rst_edge;
    rst_record <= rst_edge;
    rst_read <= rst_edge;
  end

  // Register the ingress port and the controls at the edge.
  // The enable is delayed once more so that it applies to the beat that was on the pins with it.
  always_ff @(posedge clk) begin
    if (rst_ingress) begin
      rx_valid_q <= 1'b0;
      enable_q <= 1'b0;
      enable_beat <= 1'b0;
      free_ptr_q <= 8'd0;
      release_q <= 2'd0;
    end else begin
      rx_valid_q <= rx_valid;
      enable_q <= cfg_enable;
      enable_beat <= enable_q;
      free_ptr_q <= free_ptr;
      release_q <= release_count;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_write) begin
      inject_q <= 1'b0;
    end else begin
      inject_q <= cfg_inject;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_record) begin
      rec_credit_q <= 2'd0;
    end else begin
      rec_credit_q <= rec_credit;
    end
  end

  always_ff @(posedge clk) begin
    rx_data_q <= rx_data;
    rx_ctrl_q <= rx_ctrl;
    inject_double_q <= cfg_inject_double;
  end

  cib_lane_decoder u_decoder (
    .clk(clk),
    .rst(rst_ingress),
    .rx_valid(rx_valid_q),
    .rx_data(rx_data_q),
    .rx_ctrl(rx_ctrl_q),
    .beat_valid(beat_valid),
    .beat_idle(beat_idle),
    .beat_start(beat_start),
    .beat_data(beat_data),
    .beat_record(beat_record),
    .beat_terminate(beat_terminate),
    .beat_upper(beat_upper),
    .beat_count(beat_count),
    .beat_bytes(beat_bytes)
  );

  cib_lane_framer u_framer (
    .clk(clk),
    .rst(rst_ingress),
    .enable(enable_beat),
    .free_pointer(free_ptr_q),
    .release_count(release_q),
    .beat_valid(beat_valid),
    .beat_idle(beat_idle),
    .beat_start(beat_start),
    .beat_data(beat_data),
    .beat_record(beat_record),
    .beat_terminate(beat_terminate),
    .beat_upper(beat_upper),
    .beat_count(beat_count),
    .beat_fields(beat_bytes[87:8]),
    .chunk_emit(chunk_emit),
    .chunk_first(chunk_first),
    .chunk_final(chunk_final),
    .chunk_index(chunk_index),
    .chunk_word(chunk_word),
    .record_valid(record_valid),
    .record(record),
    .ord_start(ord_start),
    .ev_packet(ev_packet),
    .ev_truncated(ev_truncated),
    .ev_error(ev_error)
  );

  cib_lane_packer u_packer (
    .clk(clk),
    .rst(rst_write),
    .beat_valid(beat_valid),
    .beat_bytes(beat_bytes),
    .chunk_emit(chunk_emit),
    .chunk_first(chunk_first),
    .chunk_final(chunk_final),
    .chunk_index(chunk_index),
    .chunk_word(chunk_word),
    .inject_arm(inject_q),
    .inject_double(inject_double_q),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_data),
    .write_check_mask(write_check_mask)
  );

  cib_packet_buffer u_packet_buffer (
    .clk(clk),
    .scan_en(scan_en),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_data),
    .write_check_mask(write_check_mask),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(read_data)
  );

  cib_record_fifo u_record_fifo (
    .clk(clk),
    .rst(rst_record),
    .scan_en(scan_en),
    .record_valid(record_valid),
    .record(record),
    .credit_return(rec_credit_q),
    .rec_valid(rec_valid),
    .rec_data(rec_data)
  );

  cib_lane_read u_read (
    .clk(clk),
    .rst(rst_read),
    .rd_valid(rd_valid),
    .rd_empty(rd_empty),
    .rd_addr(rd_addr),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(read_data),
    .rd_data_valid(rd_data_valid),
    .rd_data(rd_data),
    .rd_fatal(rd_fatal),
    .ev_ecc_corrected(ev_ecc_corrected),
    .ev_ecc_uncorrectable(ev_ecc_uncorrectable)
  );

endmodule
