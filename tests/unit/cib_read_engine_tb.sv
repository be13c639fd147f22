// Read path unit testbench
module cib_read_engine_tb;
  import cib_pkg::*;

  localparam int RECORD_BITS = 100;
  localparam int LANE_WORDS = 128;
  localparam int MAX_PACKETS = 40000;
  localparam int IDLE_LATENCY = 9;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = !clk;

  // Read path under test
  logic [3:0]               ord_start;
  logic [1:0]               head_port;
  logic [1:0]               next_port;
  logic                     head_valid;
  logic                     next_valid;
  logic [1:0]               queue_retire;
  logic [3:0]               rec_valid;
  logic [3:0][REC_BITS-1:0] rec_data;
  logic [3:0][1:0]          rec_credit;
  logic [3:0]               rd_valid;
  logic [3:0]               rd_empty;
  logic [3:0][6:0]          rd_addr;
  logic [3:0][7:0]          free_ptr;
  logic [3:0][1:0]          release_count;
  logic [3:0]               rd_data_valid;
  logic [3:0][511:0]        rd_data;
  logic [3:0]               rd_fatal;
  logic                     packet_credit;
  logic                     record_credit;
  logic                     beat_valid;
  logic [1:0]               beat_port;
  logic                     beat_last;
  logic [6:0]               beat_bytes;
  logic                     record_valid;
  logic [RECORD_BITS-1:0]   record_data;
  logic                     egress_valid;
  logic [511:0]             egress_data;
  logic [63:0]              egress_keep;
  logic                     egress_last;
  logic [2:0]               egress_user;
  logic [511:0]             pkt_tdata;
  logic [63:0]              pkt_tkeep;
  logic                     pkt_tlast;
  logic [2:0]               pkt_tuser;
  logic                     pkt_tvalid;
  logic                     pkt_tready;
  logic [RECORD_BITS-1:0]   rec_tdata;
  logic                     rec_tvalid;
  logic                     rec_tready;

  cib_order_queue u_order_queue (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .ord_start(ord_start),
    .retire(queue_retire),
    .head_port(head_port),
    .next_port(next_port),
    .head_valid(head_valid),
    .next_valid(next_valid)
  );

  cib_read_engine #(
    .RECORD_BITS(RECORD_BITS)
  ) u_read_engine (
    .clk(clk),
    .rst(rst),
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

  cib_crossbar u_crossbar (
    .clk(clk),
    .rst(rst),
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

  cib_egress_fifo #(
    .RECORD_BITS(RECORD_BITS)
  ) u_egress_fifo (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .beat_valid(egress_valid),
    .beat_data(egress_data),
    .beat_keep(egress_keep),
    .beat_last(egress_last),
    .beat_user(egress_user),
    .record_valid(record_valid),
    .record_data(record_data),
    .packet_credit(packet_credit),
    .record_credit(record_credit),
    .m_axis_pkt_tdata(pkt_tdata),
    .m_axis_pkt_tkeep(pkt_tkeep),
    .m_axis_pkt_tlast(pkt_tlast),
    .m_axis_pkt_tuser(pkt_tuser),
    .m_axis_pkt_tvalid(pkt_tvalid),
    .m_axis_pkt_tready(pkt_tready),
    .m_axis_rec_tdata(rec_tdata),
    .m_axis_rec_tvalid(rec_tvalid),
    .m_axis_rec_tready(rec_tready)
  );

  // Emulate the discard rule of the ECO on the tied-low controls
  logic discard_mode = 1'b0;
  logic discard_drive;
  logic hold_drive;
  logic [REC_BITS-1:0] engine_head_record;
  logic [REC_BITS-1:0] engine_candidate;

  assign engine_head_record = u_read_engine.first[head_port];
  assign engine_candidate = u_read_engine.candidate;
  assign discard_drive = discard_mode
                         && (engine_head_record[REC_ERROR_BIT] || engine_head_record[REC_TRUNCATED_BIT]);
  assign hold_drive = discard_mode
                      && (engine_candidate[REC_ERROR_BIT] || engine_candidate[REC_TRUNCATED_BIT]);

  // Force again on every change, since a forced expression is not followed by every simulator
  always @(discard_drive or hold_drive) begin
    force u_read_engine.discard = discard_drive;
    force u_read_engine.hold = hold_drive;
  end

  // Packets offered so far
  int          packet_count;
  int          packet_lane [MAX_PACKETS];
  int          packet_length [MAX_PACKETS];
  int          packet_words [MAX_PACKETS];
  logic [7:0]  packet_start [MAX_PACKETS];
  logic [7:0]  packet_end [MAX_PACKETS];
  logic        packet_error [MAX_PACKETS];
  logic        packet_truncated [MAX_PACKETS];
  logic [15:0] packet_id [MAX_PACKETS];
  logic [63:0] packet_time [MAX_PACKETS];
  logic [127:0] packet_fatal [MAX_PACKETS];
  logic        packet_dropped [MAX_PACKETS];
  int          packet_last_read [MAX_PACKETS];
  int          packet_ready [MAX_PACKETS];
  int          arrival [$];

  function automatic logic [7:0] pattern_byte(int serial, int beat, int index);
    return 8'((serial * 37) ^ (beat * 101) ^ (index * 7) ^ 8'h5A);
  endfunction

  function automatic logic [REC_BITS-1:0] lane_record(int serial);
    logic [REC_BITS-1:0] record;
    record = '0;
    record[REC_ID_LSB +: 16] = packet_id[serial];
    record[REC_TIMESTAMP_LSB +: 64] = packet_time[serial];
    record[REC_LENGTH_LSB +: 16] = 16'(packet_length[serial]);
    record[REC_START_LSB +: 8] = packet_start[serial];
    record[REC_END_LSB +: 8] = packet_end[serial];
    record[REC_ERROR_BIT] = packet_error[serial];
    record[REC_TRUNCATED_BIT] = packet_truncated[serial];
    return record;
  endfunction

  function automatic logic [RECORD_BITS-1:0] stream_record(int serial);
    return {packet_truncated[serial], packet_error[serial], 2'(packet_lane[serial]),
            16'(packet_length[serial]), packet_time[serial], packet_id[serial]};
  endfunction

  // Scenario controls
  logic [3:0] generate_lanes = '0;
  int         length_mode = 0;
  int         flag_percent = 0;
  int         create_percent = 100;
  int         packet_budget = 0;
  int         ready_percent = 100;
  logic       hold_ready = 1'b0;
  int         cycle = 0;
  int         errors = 0;

  function automatic int pick_length();
    int choice;
    case (length_mode)
      0: return $urandom_range(0, 64);
      1: begin
        choice = $urandom_range(0, 13);
        case (choice)
          0: return 0;
          1: return 1;
          2: return 63;
          3: return 64;
          4: return 65;
          5: return 96;
          6: return 128;
          7: return 1518;
          8: return 4096;
          9: return 8192;
          10: return 9000;
          default: return $urandom_range(1, 2000);
        endcase
      end
      default: return 64;
    endcase
  endfunction

  // Lane model: packet buffer, record FIFO under credits, fixed read latency
  logic [511:0] lane_memory [4][LANE_WORDS];
  logic         lane_word_fatal [4][LANE_WORDS];
  logic [7:0]   write_pointer [4];
  logic [7:0]   free_seen [4];
  int           held_packets [4];
  int           credits [4];
  logic [1:0]   credit_seen [4];
  int           record_queue [4][$];
  int           record_ready [4][$];
  logic         read_in_valid [4];
  logic         read_in_empty [4];
  logic [6:0]   read_in_address [4];
  logic         read_macro_valid [4];
  logic [511:0] read_macro_data [4];
  logic         read_macro_fatal [4];
  logic         read_ecc_valid [4];
  logic [511:0] read_ecc_data [4];
  logic         read_ecc_fatal [4];
  int           lane_order [4][$];
  int           waiting_length [4];
  int           lane_serials [4][$];

  // Offer a packet, usually only when it fits, so that a few are truncated
  task automatic create_packet(int lane);
    int serial;
    int length;
    int words;
    int room;
    logic truncated;
    serial = packet_count;
    if (waiting_length[lane] < 0) begin
      waiting_length[lane] = pick_length();
    end
    length = waiting_length[lane];
    words = (length + 63) / 64;
    room = LANE_WORDS - int'(8'(write_pointer[lane] - free_seen[lane]));
    truncated = 1'b0;
    if (words > room && $urandom_range(0, 63) != 0) begin
      return;
    end
    waiting_length[lane] = -1;
    if (words > room) begin
      words = room;
      length = room * 64;
      truncated = 1'b1;
    end
    packet_lane[serial] = lane;
    packet_length[serial] = length;
    packet_words[serial] = words;
    packet_start[serial] = write_pointer[lane];
    packet_end[serial] = write_pointer[lane] + 8'(words);
    packet_error[serial] = ($urandom_range(0, 99) < flag_percent);
    packet_truncated[serial] = truncated;
    packet_id[serial] = 16'($urandom);
    packet_time[serial] = {$urandom, $urandom};
    packet_fatal[serial] = '0;
    packet_dropped[serial] = discard_mode && (packet_error[serial] || truncated);
    packet_last_read[serial] = -1;
    packet_ready[serial] = -1;
    for (int beat = 0; beat < words; beat++) begin
      logic [6:0] address;
      logic [511:0] word;
      address = 7'(write_pointer[lane] + 8'(beat));
      for (int index = 0; index < 64; index++) begin
        word[8*index +: 8] = (64 * beat + index < length) ? pattern_byte(serial, beat, index) : 8'($urandom);
      end
      lane_memory[lane][address] = word;
      lane_word_fatal[lane][address] = ($urandom_range(0, 7) == 0);
      packet_fatal[serial][beat] = lane_word_fatal[lane][address];
    end
    write_pointer[lane] = write_pointer[lane] + 8'(words);
    held_packets[lane]++;
    arrival.push_back(serial);
    lane_order[lane].push_back(serial);
    lane_serials[lane].push_back(serial);
    record_queue[lane].push_back(serial);
    record_ready[lane].push_back(cycle + 1);
    packet_count++;
  endtask

  always @(posedge clk) begin
    if (rst) begin
      for (int lane = 0; lane < 4; lane++) begin
        write_pointer[lane] = '0;
        free_seen[lane] = '0;
        held_packets[lane] = 0;
        waiting_length[lane] = -1;
        credits[lane] = REC_CREDITS;
        credit_seen[lane] = '0;
        read_in_valid[lane] = 1'b0;
        read_macro_valid[lane] = 1'b0;
        read_ecc_valid[lane] = 1'b0;
      end
      ord_start <= '0;
      rec_valid <= '0;
      rd_data_valid <= '0;
      rd_fatal <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        // Step the read pipeline from its end
        rd_data_valid[lane] <= read_ecc_valid[lane];
        rd_data[lane] <= read_ecc_data[lane];
        rd_fatal[lane] <= read_ecc_fatal[lane];
        read_ecc_valid[lane] = read_macro_valid[lane];
        read_ecc_data[lane] = read_macro_data[lane];
        read_ecc_fatal[lane] = read_macro_fatal[lane];
        read_macro_valid[lane] = read_in_valid[lane];
        read_macro_data[lane] = read_in_empty[lane] ? '0 : lane_memory[lane][read_in_address[lane]];
        read_macro_fatal[lane] = !read_in_empty[lane] && lane_word_fatal[lane][read_in_address[lane]];
        read_in_valid[lane] = rd_valid[lane];
        read_in_empty[lane] = rd_empty[lane];
        read_in_address[lane] = rd_addr[lane];

        // Take releases and credits at the lane edge
        held_packets[lane] -= int'(release_count[lane]);
        free_seen[lane] = free_ptr[lane];
        credits[lane] += int'(credit_seen[lane]);
        credit_seen[lane] = rec_credit[lane];

        // Start a packet
        ord_start[lane] <= 1'b0;
        if (generate_lanes[lane] && packet_count < packet_budget && held_packets[lane] < LANE_PACKETS
            && $urandom_range(0, 99) < create_percent) begin
          int offered;
          offered = packet_count;
          create_packet(lane);
          ord_start[lane] <= (packet_count != offered);
        end

        // Send a record against credit
        rec_valid[lane] <= 1'b0;
        if (record_queue[lane].size() != 0 && record_ready[lane][0] <= cycle && credits[lane] > 0) begin
          rec_valid[lane] <= 1'b1;
          rec_data[lane] <= lane_record(record_queue[lane][0]);
          credits[lane]--;
          void'(record_queue[lane].pop_front());
          void'(record_ready[lane].pop_front());
        end
      end
    end
  end

  // Downstream ready
  always @(posedge clk) begin
    pkt_tready <= !hold_ready && ($urandom_range(0, 99) < ready_percent);
    rec_tready <= !hold_ready && ($urandom_range(0, 99) < ready_percent);
  end

  // Check the reads: order, addresses and empty reads
  int read_index = 0;
  int read_serial = -1;
  int read_beat = 0;
  int read_beats = 0;
  int read_cycles = 0;
  int bubbles = 0;
  int start_seen [4] = '{0, 0, 0, 0};
  int record_seen [4] = '{0, 0, 0, 0};
  int start_cycle [MAX_PACKETS];
  int record_cycle [MAX_PACKETS];

  always @(posedge clk) begin
    if (!rst) begin
      int waiting;
      cycle++;

      // Note when each packet's start and record reach the top, and when its first read can follow
      for (int lane = 0; lane < 4; lane++) begin
        if (ord_start[lane]) begin
          start_cycle[lane_serials[lane][start_seen[lane]]] = cycle;
          start_seen[lane]++;
        end
        if (rec_valid[lane]) begin
          int serial;
          serial = lane_serials[lane][record_seen[lane]];
          record_cycle[serial] = cycle;
          packet_ready[serial] = (start_cycle[serial] + 3 > cycle + 2) ? start_cycle[serial] + 3 : cycle + 2;
          record_seen[lane]++;
        end
      end

      // Count a bubble where a read was due and none came
      waiting = read_index;
      while (waiting < arrival.size() && packet_dropped[arrival[waiting]]) begin
        waiting++;
      end
      if (!discard_mode && rd_valid == '0
          && ((read_serial >= 0 && read_beat < read_beats)
              || (waiting < arrival.size() && packet_ready[arrival[waiting]] >= 0
                  && packet_ready[arrival[waiting]] <= cycle))) begin
        bubbles++;
      end
      if ($countones(rd_valid) > 1) begin
        $error("cycle %0d: reads to several lanes at once (%b)", cycle, rd_valid);
        errors++;
      end
      for (int lane = 0; lane < 4; lane++) begin
        if (rd_valid[lane]) begin
          read_cycles++;
          if (read_serial < 0 || read_beat == read_beats) begin
            while (read_index < arrival.size() && packet_dropped[arrival[read_index]]) begin
              read_index++;
            end
            if (read_index >= arrival.size()) begin
              $error("cycle %0d: read on lane %0d with no packet pending", cycle, lane);
              errors++;
            end else begin
              read_serial = arrival[read_index];
              read_index++;
              read_beat = 0;
              read_beats = (packet_words[read_serial] == 0) ? 1 : packet_words[read_serial];
            end
          end
          if (read_serial >= 0) begin
            if (packet_lane[read_serial] != lane) begin
              $error("cycle %0d: packet %0d read on lane %0d, expected lane %0d", cycle, read_serial, lane,
                     packet_lane[read_serial]);
              errors++;
            end else if (rd_empty[lane] != (packet_words[read_serial] == 0)) begin
              $error("cycle %0d: packet %0d empty read flag %0b", cycle, read_serial, rd_empty[lane]);
              errors++;
            end else if (!rd_empty[lane] && rd_addr[lane] != 7'(packet_start[read_serial] + 8'(read_beat))) begin
              $error("cycle %0d: packet %0d beat %0d read at %0d", cycle, read_serial, read_beat, rd_addr[lane]);
              errors++;
            end
            read_beat++;
            if (read_beat == read_beats) begin
              packet_last_read[read_serial] = cycle;
            end
          end
        end
      end

      // Check the releases: in lane order, after the last read, to the packet's end
      for (int lane = 0; lane < 4; lane++) begin
        int serial;
        serial = -1;
        for (int count = 0; count < int'(release_count[lane]); count++) begin
          if (lane_order[lane].size() == 0) begin
            $error("cycle %0d: lane %0d released a packet it does not hold", cycle, lane);
            errors++;
          end else begin
            serial = lane_order[lane].pop_front();
            if (!packet_dropped[serial] && (packet_last_read[serial] < 0 || packet_last_read[serial] >= cycle)) begin
              $error("cycle %0d: packet %0d released before the edge after its last read", cycle, serial);
              errors++;
            end
          end
        end
        if (serial >= 0 && free_ptr[lane] != packet_end[serial]) begin
          $error("cycle %0d: lane %0d free pointer %0d, expected %0d", cycle, lane, free_ptr[lane],
                 packet_end[serial]);
          errors++;
        end
      end
    end
  end

  // Check both streams against the arrival order and the AXI4-Stream rules
  int         beat_index = 0;
  int         beat_serial = -1;
  int         beat_number = 0;
  int         record_index = 0;
  int         packet_beats = 0;
  int         record_beats = 0;
  logic       pkt_stalled = 1'b0;
  logic       rec_stalled = 1'b0;
  logic [579:0] pkt_held;
  logic [RECORD_BITS-1:0] rec_held;

  function automatic int next_delivered(inout int index);
    while (index < arrival.size() && packet_dropped[arrival[index]]) begin
      index++;
    end
    if (index >= arrival.size()) begin
      return -1;
    end
    index++;
    return arrival[index-1];
  endfunction

  always @(posedge clk) begin
    if (!rst) begin
      if (pkt_stalled && (!pkt_tvalid || {pkt_tuser, pkt_tlast, pkt_tkeep, pkt_tdata} != pkt_held)) begin
        $error("cycle %0d: packet stream changed while stalled", cycle);
        errors++;
      end
      pkt_stalled = pkt_tvalid && !pkt_tready;
      pkt_held = {pkt_tuser, pkt_tlast, pkt_tkeep, pkt_tdata};

      if (pkt_tvalid && pkt_tready) begin
        int serial;
        int beats;
        int bytes;
        logic [511:0] data;
        logic [63:0] keep;
        packet_beats++;
        if (beat_serial < 0) begin
          beat_serial = next_delivered(beat_index);
          beat_number = 0;
        end
        serial = beat_serial;
        if (serial < 0) begin
          $error("cycle %0d: packet beat with no packet pending", cycle);
          errors++;
        end else begin
          beats = (packet_words[serial] == 0) ? 1 : packet_words[serial];
          bytes = packet_length[serial] - 64 * beat_number;
          bytes = (bytes > 64) ? 64 : bytes;
          keep = (bytes == 64) ? '1 : (64'd1 << bytes) - 64'd1;
          for (int index = 0; index < 64; index++) begin
            data[8*index +: 8] = keep[index] ? pattern_byte(serial, beat_number, index) : 8'h00;
          end
          if (pkt_tdata != data || pkt_tkeep != keep || pkt_tlast != (beat_number == beats - 1)
              || pkt_tuser != {packet_fatal[serial][beat_number], 2'(packet_lane[serial])}) begin
            $error("cycle %0d: packet %0d beat %0d wrong (keep %h last %0b user %0d)", cycle, serial, beat_number,
                   pkt_tkeep, pkt_tlast, pkt_tuser);
            errors++;
          end
          beat_number++;
          if (beat_number == beats) begin
            beat_serial = -1;
          end
        end
      end

      if (rec_stalled && (!rec_tvalid || rec_tdata != rec_held)) begin
        $error("cycle %0d: record stream changed while stalled", cycle);
        errors++;
      end
      rec_stalled = rec_tvalid && !rec_tready;
      rec_held = rec_tdata;

      if (rec_tvalid && rec_tready) begin
        int serial;
        record_beats++;
        serial = next_delivered(record_index);
        if (serial < 0 || rec_tdata != stream_record(serial)) begin
          $error("cycle %0d: record %0d wrong", cycle, serial);
          errors++;
        end
      end
    end
  end

  // Wait until every offered packet has left on both streams
  task automatic drain(string name);
    int limit;
    limit = cycle + 200000;
    while (cycle < limit) begin
      int beat_copy;
      int record_copy;
      beat_copy = beat_index;
      record_copy = record_index;
      if (next_delivered(beat_copy) < 0 && next_delivered(record_copy) < 0 && beat_serial < 0
          && rec_tvalid == 1'b0 && pkt_tvalid == 1'b0) begin
        break;
      end
      @(posedge clk);
    end
    repeat (20) @(posedge clk);
    if (cycle >= limit) begin
      $error("%s: streams did not drain", name);
      errors++;
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_order[lane].size() != 0) begin
        $error("%s: lane %0d still holds %0d packets", name, lane, lane_order[lane].size());
        errors++;
      end
    end
    if (u_read_engine.packet_credits != 7'd64 || u_read_engine.record_credits != 7'd64) begin
      $error("%s: credits not returned (%0d, %0d)", name, u_read_engine.packet_credits,
             u_read_engine.record_credits);
      errors++;
    end
  endtask

  // Set up the packets of a phase
  task automatic offer(logic [3:0] lanes, int mode, int count);
    for (int lane = 0; lane < 4; lane++) begin
      waiting_length[lane] = -1;
    end
    generate_lanes = lanes;
    length_mode = mode;
    packet_budget = packet_count + count;
  endtask

  // Offer packets until the budget is spent, counting read cycles over a window
  task automatic run_phase(string name, logic [3:0] lanes, int mode, int count, int window_start, int window,
                           output real read_rate);
    int first_read;
    int reads_before;
    int bubbles_before;
    int window_cycles;
    $display("phase %s: %0d packets", name, count);
    offer(lanes, mode, count);
    read_rate = 0.0;
    if (window > 0) begin
      first_read = read_cycles;
      while (read_cycles == first_read) begin
        @(posedge clk);
      end
      repeat (window_start) @(posedge clk);
      reads_before = read_cycles;
      bubbles_before = bubbles;
      window_cycles = 0;
      repeat (window) begin
        @(posedge clk);
        window_cycles++;
      end
      read_rate = real'(read_cycles - reads_before) / real'(window_cycles);
      $display("  reads per cycle over %0d cycles: %0.4f", window_cycles, read_rate);
      if (!discard_mode) begin
        $display("  cycles without a read that was due: %0d", bubbles - bubbles_before);
      end
      if (!discard_mode && bubbles != bubbles_before) begin
        $error("%s: %0d cycles without a read that was due", name, bubbles - bubbles_before);
        errors++;
      end
    end
    while (packet_count < packet_budget) begin
      @(posedge clk);
    end
    generate_lanes = '0;
    drain(name);
    $display("  delivered %0d packets, %0d beats, %0d records so far, errors %0d", packet_count, packet_beats,
             record_beats, errors);
  endtask

  initial begin
    real rate;
    int start_cycle;
    int record_cycle;
    int beats_before;
    int records_before;

    // Check assertions only once the reset has reached every register
    $assertoff;
    repeat (5) @(posedge clk);
    $asserton;
    rst = 1'b0;
    repeat (5) @(posedge clk);

    // Idle latency from the lane record register to tvalid
    $display("phase idle latency");
    offer(4'b0100, 2, 1);
    while (rec_valid[2] == 1'b0) begin
      @(posedge clk);
    end
    record_cycle = cycle;
    generate_lanes = '0;
    while (pkt_tvalid == 1'b0) begin
      @(posedge clk);
    end
    $display("  lane record register to tvalid: %0d cycles", cycle - record_cycle);
    if (cycle - record_cycle != IDLE_LATENCY) begin
      $error("idle latency %0d cycles, expected %0d", cycle - record_cycle, IDLE_LATENCY);
      errors++;
    end
    drain("idle latency");

    run_phase("single-beat, one lane", 4'b0001, 0, 3000, 100, 2000, rate);
    if (rate < 1.0) begin
      $error("single-beat packets from one lane: %0.4f reads per cycle", rate);
      errors++;
    end

    run_phase("single-beat, four lanes", 4'b1111, 0, 6000, 100, 1000, rate);
    if (rate < 1.0) begin
      $error("single-beat packets from four lanes: %0.4f reads per cycle", rate);
      errors++;
    end

    create_percent = 25;
    run_phase("mixed sizes, four lanes", 4'b1111, 1, 3000, 100, 4000, rate);

    ready_percent = 60;
    run_phase("mixed sizes, random tready", 4'b1111, 1, 2000, 0, 0, rate);
    ready_percent = 100;
    create_percent = 100;

    // Stall both streams behind a backlog, then drain
    $display("phase drain after stall");
    hold_ready = 1'b1;
    offer(4'b1111, 0, 3000);
    repeat (400) @(posedge clk);
    hold_ready = 1'b0;
    repeat (10) @(posedge clk);
    beats_before = packet_beats;
    records_before = record_beats;
    start_cycle = cycle;
    repeat (1000) @(posedge clk);
    $display("  beats per cycle: packet %0.4f, record %0.4f",
             real'(packet_beats - beats_before) / real'(cycle - start_cycle),
             real'(record_beats - records_before) / real'(cycle - start_cycle));
    if (packet_beats - beats_before != cycle - start_cycle || record_beats - records_before != cycle - start_cycle) begin
      $error("drain after stall below one beat a cycle");
      errors++;
    end
    while (packet_count < packet_budget) begin
      @(posedge clk);
    end
    generate_lanes = '0;
    drain("drain after stall");

    // Flagged packets released unread, as the discard rule will do
    discard_mode = 1'b1;
    flag_percent = 30;
    run_phase("discard, single-beat", 4'b1111, 0, 3000, 100, 1000, rate);
    create_percent = 25;
    run_phase("discard, mixed sizes", 4'b1111, 1, 1500, 0, 0, rate);
    create_percent = 100;
    discard_mode = 1'b0;
    flag_percent = 0;

    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS: %0d packets, %0d packet beats, %0d records", packet_count, packet_beats, record_beats);
    $finish;
  end

endmodule
