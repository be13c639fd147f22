// Read engine
module cib_read_engine
  import cib_pkg::*;
#(
  parameter int RECORD_BITS = 100
) (
  input  logic                     clk,
  input  logic                     rst,

  // Arrival-order queue
  input  logic [1:0]               head_port,
  input  logic [1:0]               next_port,
  input  logic                     head_valid,
  input  logic                     next_valid,
  output logic [1:0]               queue_retire,

  // Lane records
  input  logic [3:0]               rec_valid,
  input  logic [3:0][REC_BITS-1:0] rec_data,
  output logic [3:0][1:0]          rec_credit,

  // Lane reads and releases
  output logic [3:0]               rd_valid,
  output logic [3:0]               rd_empty,
  output logic [3:0][6:0]          rd_addr,
  output logic [3:0][7:0]          free_ptr,
  output logic [3:0][1:0]          release_count,

  // Egress credit returns
  input  logic                     packet_credit,
  input  logic                     record_credit,

  // Beat description, in step with the lane read data registers
  output logic                     beat_valid,
  output logic [1:0]               beat_port,
  output logic                     beat_last,
  output logic [6:0]               beat_bytes,

  // Record for the record stream
  output logic                     record_valid,
  output logic [RECORD_BITS-1:0]   record_data
);

  // Edges from the top read register to the lane read data register
  localparam int READ_LATENCY = 4;

  // Egress FIFO words per stream
  localparam logic [6:0] EGRESS_CREDITS = 7'd64;

  // Prefetch records per lane
  logic [3:0][REC_BITS-1:0] first;
  logic [3:0][REC_BITS-1:0] second;
  logic [3:0]               has_first;
  logic [3:0]               has_second;
  logic [3:0][1:0]          record_retire;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    cib_record_prefetch u_prefetch (
      .clk(clk),
      .rst(rst),
      .rec_valid(rec_valid[lane]),
      .rec_data(rec_data[lane]),
      .retire(record_retire[lane]),
      .first(first[lane]),
      .second(second[lane]),
      .has_first(has_first[lane]),
      .has_second(has_second[lane]),
      .rec_credit(rec_credit[lane])
    );
  end

  // Size each prefetched packet from its pointers
  function automatic logic [6:0] final_bytes(input logic [5:0] remainder);
    return (remainder == 6'd0) ? 7'd64 : {1'b0, remainder};
  endfunction

  logic [3:0][7:0] first_words;
  logic [3:0][7:0] second_words;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      first_words[lane] = first[lane][REC_END_LSB +: 8] - first[lane][REC_START_LSB +: 8];
      second_words[lane] = second[lane][REC_END_LSB +: 8] - second[lane][REC_START_LSB +: 8];
    end
  end

  // Launch the discard controls from registers held at 0 until the discard rule drives them.
  // Tie cells keep the second retire, release and record paths in synthesis, and the registers keep them timed,
  // so the decision loop is closed with the rule's paths in place.
  logic discard_low;
  logic hold_low;
  logic discard_set;
  logic hold_set;
  logic discard;
  logic hold;

  cib_tie_low u_discard_tie (
    .low(discard_low)
  );

  cib_tie_low u_hold_tie (
    .low(hold_low)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      discard_set <= 1'b0;
      hold_set <= 1'b0;
    end else begin
      discard_set <= discard_low;
      hold_set <= hold_low;
    end
  end

  assign discard = discard_set;
  assign hold = hold_set;

  // Loop state
  logic       more;
  logic       final_next;
  logic [7:0] left;
  logic [6:0] read_pointer;
  logic [1:0] packet_port;
  logic [7:0] packet_end;
  logic [6:0] packet_last_bytes;
  logic       finish;
  logic [6:0] packet_credits;
  logic       packet_credit_ok;
  logic [6:0] record_credits;
  logic       record_credit_ok;

  // Pick the candidate packet
  logic                same_lane;
  logic                head_ready;
  logic                next_ready;
  logic                drop;
  logic [1:0]          candidate_port;
  logic                candidate_second;
  logic                candidate_ready;
  logic [7:0]          head_end;
  logic [REC_BITS-1:0] candidate;
  logic [7:0]          candidate_words;

  assign same_lane = (next_port == head_port);
  assign head_ready = head_valid && has_first[head_port];
  assign next_ready = next_valid && (same_lane ? has_second[head_port] : has_first[next_port]);
  assign drop = discard && head_ready && !more;
  assign candidate_port = drop ? next_port : head_port;
  assign candidate_second = drop && same_lane;
  assign candidate_ready = drop ? next_ready : head_ready;
  assign head_end = first[head_port][REC_END_LSB +: 8];
  assign candidate = candidate_second ? second[next_port] : first[candidate_port];
  assign candidate_words = candidate_second ? second_words[next_port] : first_words[candidate_port];

  // Decide: a new packet when no read of the current one is left, else its next read
  logic       issue;
  logic       proceed;
  logic       read;
  logic [1:0] read_port;
  logic       read_final;
  logic [6:0] read_bytes;
  logic [6:0] single_bytes;

  assign issue = !more && candidate_ready && !hold && packet_credit_ok && record_credit_ok;
  assign proceed = more && packet_credit_ok;
  assign read = issue || proceed;
  assign read_port = issue ? candidate_port : packet_port;
  assign read_final = issue ? (candidate_words <= 8'd1) : final_next;
  assign single_bytes = (candidate_words == 8'd0) ? 7'd0 : final_bytes(candidate[REC_LENGTH_LSB +: 6]);

  always_comb begin
    if (!read_final) begin
      read_bytes = 7'd64;
    end else if (issue) begin
      read_bytes = single_bytes;
    end else begin
      read_bytes = packet_last_bytes;
    end
  end

  // Retire the queue entries and records
  assign queue_retire = {issue && drop, issue != drop};

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      record_retire[lane] = 2'(issue && candidate_port == 2'(lane)) + 2'(drop && head_port == 2'(lane));
    end
  end

  // Advance the packet being read
  always_ff @(posedge clk) begin
    if (rst) begin
      more <= 1'b0;
      final_next <= 1'b0;
      finish <= 1'b0;
    end else begin
      finish <= read && read_final;
      if (issue) begin
        more <= (candidate_words >= 8'd2);
        final_next <= (candidate_words == 8'd2);
      end else if (proceed) begin
        more <= !final_next;
        final_next <= (left == 8'd3);
      end
    end
  end

  // Keep the last read address and the words left counting that read, so no adder follows the candidate select
  always_ff @(posedge clk) begin
    if (issue) begin
      packet_port <= candidate_port;
      packet_end <= candidate[REC_END_LSB +: 8];
      packet_last_bytes <= final_bytes(candidate[REC_LENGTH_LSB +: 6]);
      read_pointer <= candidate[REC_START_LSB +: 7];
      left <= candidate_words;
    end else if (proceed) begin
      read_pointer <= read_pointer + 7'd1;
      left <= left - 8'd1;
    end
  end

  // Drive the lane read registers
  always_ff @(posedge clk) begin
    if (rst) begin
      rd_valid <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        rd_valid[lane] <= read && read_port == 2'(lane);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (read && read_port == 2'(lane)) begin
        rd_addr[lane] <= issue ? candidate[REC_START_LSB +: 7] : read_pointer + 7'd1;
        rd_empty[lane] <= issue && candidate_words == 8'd0;
      end
    end
  end

  // Release a finished packet one edge after its last read, and a dropped one at once.
  // A drop in the same lane is the later packet, so its end pointer wins.
  always_ff @(posedge clk) begin
    if (rst) begin
      free_ptr <= '0;
      release_count <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (drop && head_port == 2'(lane)) begin
          free_ptr[lane] <= head_end;
        end else if (finish && packet_port == 2'(lane)) begin
          free_ptr[lane] <= packet_end;
        end
        release_count[lane] <= 2'(finish && packet_port == 2'(lane)) + 2'(drop && head_port == 2'(lane));
      end
    end
  end

  // Count egress credits, with both outcomes of this cycle's read ready before it is known
  logic [6:0] packet_credit_sum;
  logic [6:0] packet_credit_used;
  logic [6:0] record_credit_sum;
  logic [6:0] record_credit_used;

  assign packet_credit_sum = packet_credits + 7'(packet_credit);
  assign packet_credit_used = packet_credit_sum - 7'd1;
  assign record_credit_sum = record_credits + 7'(record_credit);
  assign record_credit_used = record_credit_sum - 7'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      packet_credits <= EGRESS_CREDITS;
      packet_credit_ok <= 1'b1;
      record_credits <= EGRESS_CREDITS;
      record_credit_ok <= 1'b1;
    end else begin
      packet_credits <= read ? packet_credit_used : packet_credit_sum;
      packet_credit_ok <= read ? (packet_credit_used != 7'd0) : (packet_credit_sum != 7'd0);
      record_credits <= issue ? record_credit_used : record_credit_sum;
      record_credit_ok <= issue ? (record_credit_used != 7'd0) : (record_credit_sum != 7'd0);
    end
  end

  // Delay the beat description to the lane read data registers
  logic [READ_LATENCY:0]      stage_valid;
  logic [1:0]                 stage_port [READ_LATENCY+1];
  logic [READ_LATENCY:0]      stage_last;
  logic [6:0]                 stage_bytes [READ_LATENCY+1];

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[READ_LATENCY-1:0], read};
    end
  end

  always_ff @(posedge clk) begin
    stage_port[0] <= read_port;
    stage_last[0] <= read_final;
    stage_bytes[0] <= read_bytes;
    for (int stage = 1; stage <= READ_LATENCY; stage++) begin
      stage_port[stage] <= stage_port[stage-1];
      stage_last[stage] <= stage_last[stage-1];
      stage_bytes[stage] <= stage_bytes[stage-1];
    end
  end

  assign beat_valid = stage_valid[READ_LATENCY];
  assign beat_port = stage_port[READ_LATENCY];
  assign beat_last = stage_last[READ_LATENCY];
  assign beat_bytes = stage_bytes[READ_LATENCY];

  // Issue the record with the packet decision
  always_ff @(posedge clk) begin
    if (rst) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    record_data <= {candidate[REC_TRUNCATED_BIT], candidate[REC_ERROR_BIT], candidate_port,
                    candidate[REC_LENGTH_LSB+15:0]};
  end

  // Credits come back only for beats and records that were issued
  credits_bounded : assert property (@(posedge clk) disable iff (rst)
    packet_credits <= EGRESS_CREDITS && record_credits <= EGRESS_CREDITS);

endmodule
