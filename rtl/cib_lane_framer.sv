// Packet framer and word allocation
module cib_lane_framer
  import cib_pkg::*;
(
  input  logic                clk,
  input  logic                rst,

  input  logic                enable,
  input  logic [7:0]          free_pointer,
  input  logic [1:0]          release_count,

  input  logic                beat_valid,
  input  logic                beat_idle,
  input  logic                beat_start,
  input  logic                beat_data,
  input  logic                beat_record,
  input  logic                beat_terminate,
  input  logic                beat_upper,
  input  logic [4:0]          beat_count,
  input  logic [79:0]         beat_fields,

  output logic                chunk_emit,
  output logic                chunk_first,
  output logic                chunk_final,
  output logic [1:0]          chunk_index,
  output logic [6:0]          chunk_word,

  output logic                record_valid,
  output logic [REC_BITS-1:0] record,

  output logic                ord_start,
  output logic                ev_packet,
  output logic                ev_truncated,
  output logic                ev_error
);

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_DATA,
    PHASE_WAIT,
    PHASE_DROP
  } phase_t;

  phase_t      phase;
  logic        admitted;
  logic        truncated;
  logic        pending_valid;
  logic [1:0]  pending_chunk;
  logic [1:0]  beat_index;
  logic [6:0]  current_word;
  logic [13:0] length;
  logic [7:0]  start_pointer;
  logic [7:0]  write_pointer;
  logic [7:0]  held;

  logic        in_packet;
  logic        disable_close;
  logic        beat_taken;
  logic        packet_start;
  logic        data_accept;
  logic        record_accept;
  logic        rule_break;
  logic        close_error;
  logic        episode_error;
  logic        room;
  logic        admit;
  logic        refuse;
  logic        storing;
  logic        full;
  logic        word_request;
  logic        word_granted;
  logic        word_refused;
  logic        continues;
  logic [13:0] length_with_count;
  logic [13:0] length_with_byte;
  logic [15:0] record_id;
  logic [63:0] record_timestamp;

  // Close an admitted packet at once when its port is disabled
  assign in_packet = phase == PHASE_DATA || phase == PHASE_WAIT;
  assign disable_close = in_packet && admitted && !enable;
  assign beat_taken = beat_valid && !disable_close;

  // Check the beat against the stream rules
  always_comb begin
    packet_start = 1'b0;
    data_accept = 1'b0;
    record_accept = 1'b0;
    rule_break = 1'b0;
    if (beat_taken) begin
      case (phase)
        PHASE_IDLE: begin
          packet_start = beat_start;
          rule_break = !beat_start && !beat_idle;
        end
        PHASE_DATA: begin
          data_accept = beat_data;
          rule_break = !beat_data;
        end
        PHASE_WAIT: begin
          record_accept = beat_record;
          rule_break = !beat_record && !beat_idle;
        end
        default: begin
          packet_start = beat_start;
        end
      endcase
    end
  end

  assign close_error = disable_close || (rule_break && in_packet && admitted);
  assign episode_error = rule_break && !(in_packet && admitted) && enable;

  // Admit at the start beat
  assign room = held < 8'(LANE_PACKETS);
  assign admit = packet_start && enable && room;
  assign refuse = packet_start && enable && !room;

  // Allocate a word at the first byte of every fourth beat
  assign storing = admitted && !truncated;
  assign full = write_pointer[6:0] == free_pointer[6:0] && write_pointer[7] != free_pointer[7];
  assign word_request = beat_upper && (admit || (data_accept && storing && beat_index == 2'd0));
  assign word_granted = word_request && !full;
  assign word_refused = word_request && full;

  // Emit the pending chunk when the next byte arrives or the packet ends
  assign continues = data_accept && (!beat_terminate || beat_upper);
  assign chunk_emit = pending_valid && (phase == PHASE_WAIT || data_accept || rule_break || disable_close);
  assign chunk_first = pending_valid && data_accept;
  assign chunk_final = !continues;
  assign chunk_index = pending_chunk;
  assign chunk_word = current_word;

  // Form both sums early and choose late, to keep the adder off the control path
  assign length_with_count = length + 14'(beat_count);
  assign length_with_byte = length + 14'd1;

  // Build the record
  assign record_valid = (record_accept && admitted) || close_error;
  assign record_id = record_accept ? beat_fields[15:0] : 16'd0;
  assign record_timestamp = record_accept ? beat_fields[79:16] : 64'd0;

  always_comb begin
    record[REC_ID_LSB +: 16] = record_id;
    record[REC_TIMESTAMP_LSB +: 64] = record_timestamp;
    record[REC_LENGTH_LSB +: 16] = 16'(length);
    record[REC_START_LSB +: 8] = start_pointer;
    record[REC_END_LSB +: 8] = write_pointer;
    record[REC_ERROR_BIT] = close_error;
    record[REC_TRUNCATED_BIT] = truncated;
  end

  // Advance the phase
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= PHASE_DROP;
    end else if (disable_close || rule_break) begin
      phase <= PHASE_DROP;
    end else if (packet_start || data_accept) begin
      phase <= beat_terminate ? PHASE_WAIT : PHASE_DATA;
    end else if (record_accept) begin
      phase <= PHASE_IDLE;
    end
  end

  // Track the packet in progress
  always_ff @(posedge clk) begin
    if (rst) begin
      admitted <= 1'b0;
      truncated <= 1'b0;
      pending_valid <= 1'b0;
    end else if (packet_start) begin
      admitted <= admit;
      truncated <= word_refused;
      pending_valid <= word_granted;
    end else if (data_accept && storing) begin
      truncated <= word_refused;
      pending_valid <= beat_upper && !word_refused;
    end else if (chunk_emit) begin
      pending_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (packet_start) begin
      beat_index <= 2'd1;
      pending_chunk <= 2'd0;
      start_pointer <= write_pointer;
      length <= admit && !word_refused ? 14'(beat_count) : 14'd0;
    end else if (data_accept) begin
      beat_index <= beat_index + 2'd1;
      pending_chunk <= beat_index;
      if (storing) begin
        length <= word_refused ? length_with_byte : length_with_count;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (word_granted) begin
      current_word <= write_pointer[6:0];
    end
  end

  // Keep the write pointer and the count of packets held
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 8'd0;
      held <= 8'd0;
    end else begin
      write_pointer <= write_pointer + 8'(word_granted);
      held <= held + 8'(admit) - 8'(release_count);
    end
  end

  // Count events
  always_ff @(posedge clk) begin
    if (rst) begin
      ord_start <= 1'b0;
      ev_packet <= 1'b0;
      ev_truncated <= 1'b0;
      ev_error <= 1'b0;
    end else begin
      ord_start <= admit;
      ev_packet <= record_valid;
      ev_truncated <= refuse || (record_valid && truncated);
      ev_error <= close_error || episode_error;
    end
  end

  // The top releases only packets that this lane admitted
  held_in_range : assert property (@(posedge clk) disable iff (rst)
    held <= 8'(LANE_PACKETS) && 8'(release_count) <= held);

endmodule
