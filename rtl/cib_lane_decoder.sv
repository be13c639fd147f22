// Ingress command decoder
module cib_lane_decoder
  import cib_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  input  logic         rx_valid,
  input  logic [127:0] rx_data,
  input  logic [15:0]  rx_ctrl,

  output logic         beat_valid,
  output logic         beat_idle,
  output logic         beat_start,
  output logic         beat_data,
  output logic         beat_record,
  output logic         beat_terminate,
  output logic         beat_upper,
  output logic [4:0]   beat_count,
  output logic [127:0] beat_bytes
);

  logic [15:0]  is_data;
  logic [15:0]  is_idle;
  logic [15:0]  is_terminate;
  logic         is_start;
  logic         is_record;
  logic [16:1]  data_below;
  logic [15:0]  idle_above;
  logic [15:1]  terminate_at;
  logic         upper_terminate;
  logic         upper_form;
  logic [3:0]   terminate_position;
  logic         idle_next;
  logic         start_next;
  logic         data_next;
  logic         record_next;
  logic         terminate_next;
  logic [4:0]   count_next;
  logic [127:0] bytes_next;

  // Classify each byte
  always_comb begin
    for (int b = 0; b < 16; b++) begin
      is_data[b] = !rx_ctrl[b];
      is_idle[b] = rx_ctrl[b] && rx_data[8*b +: 8] == CMD_IDLE;
      is_terminate[b] = rx_ctrl[b] && rx_data[8*b +: 8] == CMD_TERMINATE;
    end
  end

  assign is_start = rx_ctrl[0] && rx_data[7:0] == CMD_START;
  assign is_record = rx_ctrl[0] && rx_data[7:0] == CMD_RECORD;

  // Find the runs of data from byte 1 and of idle up to byte 15
  assign data_below[1] = 1'b1;
  assign idle_above[15] = 1'b1;

  for (genvar b = 2; b <= 16; b++) begin : g_data_below
    assign data_below[b] = &is_data[b-1:1];
  end

  for (genvar b = 0; b < 15; b++) begin : g_idle_above
    assign idle_above[b] = &is_idle[15:b+1];
  end

  // Find a terminate in bytes 1 to 15 with data before it and idle after it
  always_comb begin
    terminate_position = 4'd0;
    for (int b = 1; b < 16; b++) begin
      terminate_at[b] = data_below[b] & is_terminate[b] & idle_above[b];
      if (terminate_at[b]) begin
        terminate_position = terminate_position | 4'(b);
      end
    end
  end

  assign upper_terminate = |terminate_at;
  assign upper_form = data_below[16] | upper_terminate;

  // Classify the beat
  assign idle_next = &is_idle;
  assign start_next = is_start & upper_form;
  assign data_next = (is_data[0] & upper_form) | (is_terminate[0] & idle_above[0]);
  assign record_next = is_record & (&is_data[10:1]) & is_terminate[11] & (&is_idle[15:12]);
  assign terminate_next = is_terminate[0] | upper_terminate;

  // Count the data bytes of a start or data beat
  always_comb begin
    if (is_start) begin
      count_next = upper_terminate ? 5'(terminate_position) - 5'd1 : 5'd15;
    end else if (is_terminate[0]) begin
      count_next = 5'd0;
    end else begin
      count_next = upper_terminate ? 5'(terminate_position) : 5'd16;
    end
  end

  // Clear command bytes so that only data reaches the buffer
  always_comb begin
    for (int b = 0; b < 16; b++) begin
      bytes_next[8*b +: 8] = rx_ctrl[b] ? 8'h00 : rx_data[8*b +: 8];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= rx_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_idle <= idle_next;
    beat_start <= start_next;
    beat_data <= data_next;
    beat_record <= record_next;
    beat_terminate <= terminate_next;
    beat_upper <= is_data[1];
    beat_count <= count_next;
    beat_bytes <= bytes_next;
  end

endmodule
