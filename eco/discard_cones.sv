// Discard rule at the base registers

// The inputs are the outputs of base registers, which hold the inverted value (QN), and the old
// input of the read data register's bit 8. The outputs replace the nets that the base holds at 0.
module cib_discard_cones (
  input  logic       request_valid_n,
  input  logic       lite_phase_n,
  input  logic       phase_seen_n,
  input  logic       request_write_n,
  input  logic       request_strobe_1_n,
  input  logic       request_data_8_n,
  input  logic [5:0] request_word_n,
  input  logic       core_rst_n,
  input  logic       discard_enable_n,
  input  logic       read_data_8_base,
  input  logic [1:0] head_port_n,
  input  logic [1:0] next_port_n,
  input  logic [3:0] first_error_n,
  input  logic [3:0] first_truncated_n,
  input  logic [3:0] second_error_n,
  input  logic [3:0] second_truncated_n,
  input  logic       discard_set_n,
  output logic       discard_enable_next,
  output logic       discard_enable,
  output logic       read_data_8,
  output logic       discard_n,
  output logic       hold_n
);

  localparam logic [5:0] WORD_CONTROL = 6'h02;

  logic       take;
  logic       control;
  logic       control_write;
  logic       control_read;
  logic [1:0] head_port;
  logic [1:0] next_port;
  logic [3:0] first_flagged;
  logic [3:0] second_flagged;
  logic       discard;
  logic       hold;

  // CONTROL bit 8 write and read-back
  assign take = !request_valid_n && (lite_phase_n != phase_seen_n);
  assign control = ~request_word_n == WORD_CONTROL;
  assign control_write = take && !request_write_n && control && !request_strobe_1_n;
  assign control_read = take && request_write_n && control;
  assign discard_enable = !discard_enable_n;
  assign discard_enable_next = core_rst_n && (control_write ? !request_data_8_n : discard_enable);
  assign read_data_8 = read_data_8_base || (control_read && discard_enable);

  // Head and next records' flags
  assign head_port = ~head_port_n;
  assign next_port = ~next_port_n;
  assign first_flagged = ~(first_error_n & first_truncated_n);
  assign second_flagged = ~(second_error_n & second_truncated_n);

  // Drop a flagged head, and hold a flagged packet behind it
  assign discard = !discard_set_n && first_flagged[head_port];
  assign hold = discard && (head_port == next_port ? second_flagged[head_port] : first_flagged[next_port]);
  assign discard_n = !discard;
  assign hold_n = !hold;

endmodule
