// Lane partition unit testbench
module cib_lane_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import cib_pkg::*;

  // Edges from the testbench driving a beat or read to seeing the result.
  // One testbench register, the lane's fixed latency, and the sampling edge.
  localparam int RECORD_SAMPLE_DELAY = 4;
  localparam int READ_SAMPLE_DELAY = 5;
  localparam int DRAIN_LIMIT = 40000;

  logic                        clk = 1'b0;
  logic                        rst;
  logic                        scan_en;
  logic [LANE_SCAN_CHAINS-1:0] scan_in;
  logic [LANE_SCAN_CHAINS-1:0] scan_out;
  logic                        rx_valid;
  logic [127:0]                rx_data;
  logic [15:0]                 rx_ctrl;
  logic                        cfg_enable;
  logic                        cfg_inject;
  logic                        cfg_inject_double;
  logic                        ord_start;
  logic                        ev_packet;
  logic                        ev_truncated;
  logic                        ev_error;
  logic                        ev_ecc_corrected;
  logic                        ev_ecc_uncorrectable;
  logic                        rec_valid;
  logic [REC_BITS-1:0]         rec_data;
  logic [1:0]                  rec_credit;
  logic                        rd_valid;
  logic                        rd_empty;
  logic [6:0]                  rd_addr;
  logic                        rd_data_valid;
  logic [511:0]                rd_data;
  logic                        rd_fatal;
  logic [7:0]                  free_ptr;
  logic [1:0]                  release_count;

  always #0.5 clk = ~clk;

  cib_lane dut (.*);

  // Expected packet and its stored bytes
  class packet_c;
    int          serial;
    logic [15:0] id;
    logic [63:0] timestamp;
    int          length;
    bit          error;
    bit          truncated;
    int          error_kind[int];
    logic [511:0] error_flip[int];
    bit          check_latency;
    logic [7:0]  start_pointer;
    logic [7:0]  end_pointer;
    byte unsigned bytes[];
    string       review;
    int          review_prior;
  endclass

  typedef struct {
    bit           valid;
    logic [127:0] data;
    logic [15:0]  ctrl;
    int           tag;
  } beat_t;

  typedef struct {
    int           sample_cycle;
    bit           empty;
    logic [511:0] data;
    int           error_kind;
    logic [511:0] error_flip;
    string        review;
    int           review_prior;
  } read_t;

  int      cycle = 0;
  int      errors = 0;
  int      serial = 0;

  beat_t   drive_queue[$];
  packet_c expect_queue[$];
  packet_c prefetch[$];
  read_t   read_queue[$];
  int      record_drive_cycle[int];

  packet_c reading;
  bit      reading_active = 1'b0;
  int      read_word;
  int      read_words;
  bit      reader_run = 1'b1;
  bit      release_due = 1'b0;
  logic [7:0] release_pointer;
  int      release_owed = 0;
  logic [7:0] release_owed_pointer;
  logic [7:0] last_end = 8'd0;

  int      credit_debt = 0;
  bit      credit_hold = 1'b0;
  int      credit_cycle = -1;

  int      count_ord = 0;
  int      count_packet = 0;
  int      count_truncated = 0;
  int      count_error = 0;
  int      count_corrected = 0;
  int      count_uncorrectable = 0;
  int      race_hits = 0;
  int      double_releases = 0;
  int      double_credits = 0;
  logic [511:0] held_data;
  int      held_cycles = 0;
  int      review_cases = 0;

  // Syndrome stage at the last edge
  bit      stage_corrected;
  bit      stage_uncorrectable;
  bit      stage_unknown;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
  endtask

  // Build beats from a byte stream of {ctrl, value}
  function automatic void stream_beats(input logic [8:0] stream[$], input int tag, ref beat_t beats[$]);
    beat_t beat;
    while (stream.size() % 16 != 0) begin
      stream.push_back({1'b1, CMD_IDLE});
    end
    for (int k = 0; k < stream.size() / 16; k++) begin
      beat.valid = 1'b1;
      beat.tag = tag;
      for (int b = 0; b < 16; b++) begin
        beat.ctrl[b] = stream[16*k + b][8];
        beat.data[8*b +: 8] = stream[16*k + b][7:0];
      end
      beats.push_back(beat);
    end
  endfunction

  function automatic packet_c new_packet(input int length);
    packet_c packet = new();
    packet.serial = serial++;
    packet.id = 16'($urandom);
    packet.timestamp = {$urandom, $urandom};
    packet.length = length;
    packet.error = 1'b0;
    packet.truncated = 1'b0;
    packet.check_latency = 1'b0;
    packet.bytes = new[length];
    foreach (packet.bytes[i]) begin
      packet.bytes[i] = 8'($urandom);
    end
    return packet;
  endfunction

  // Start beat, data and terminate, padded with idle
  function automatic void packet_beats(input packet_c packet, ref beat_t beats[$]);
    logic [8:0] stream[$];
    stream.push_back({1'b1, CMD_START});
    foreach (packet.bytes[i]) begin
      stream.push_back({1'b0, packet.bytes[i]});
    end
    stream.push_back({1'b1, CMD_TERMINATE});
    stream_beats(stream, -1, beats);
  endfunction

  function automatic beat_t record_beat(input packet_c packet);
    logic [8:0] stream[$];
    beat_t      beats[$];
    stream.push_back({1'b1, CMD_RECORD});
    for (int b = 0; b < 2; b++) begin
      stream.push_back({1'b0, packet.id[8*b +: 8]});
    end
    for (int b = 0; b < 8; b++) begin
      stream.push_back({1'b0, packet.timestamp[8*b +: 8]});
    end
    stream.push_back({1'b1, CMD_TERMINATE});
    stream_beats(stream, packet.serial, beats);
    return beats[0];
  endfunction

  function automatic beat_t idle_beat();
    beat_t beat;
    beat.valid = 1'b1;
    beat.tag = -1;
    beat.ctrl = '1;
    beat.data = {16{CMD_IDLE}};
    return beat;
  endfunction

  // Queue beats with random empty cycles between them
  task automatic drive_beats(input beat_t beats[$], input int gap_percent);
    beat_t gap;
    gap.valid = 1'b0;
    gap.tag = -1;
    gap.ctrl = '0;
    gap.data = '0;
    foreach (beats[k]) begin
      while (int'($urandom_range(99)) < gap_percent) begin
        drive_queue.push_back(gap);
      end
      drive_queue.push_back(beats[k]);
    end
  endtask

  // Send a whole packet and expect its record
  task automatic send_packet(input packet_c packet, input int gap_percent);
    beat_t beats[$];
    packet_beats(packet, beats);
    beats.push_back(record_beat(packet));
    drive_beats(beats, gap_percent);
    expect_queue.push_back(packet);
  endtask

  function automatic packet_c error_copy(input packet_c packet, input int length);
    packet_c expected = new();
    expected.serial = packet.serial;
    expected.id = 16'd0;
    expected.timestamp = 64'd0;
    expected.length = length;
    expected.error = 1'b1;
    expected.truncated = 1'b0;
    expected.check_latency = 1'b0;
    expected.bytes = packet.bytes;
    return expected;
  endfunction

  // Check a record against the next expected packet
  task automatic take_record();
    packet_c     expected;
    logic [7:0]  start_pointer;
    logic [7:0]  end_pointer;
    int          words;
    start_pointer = rec_data[REC_START_LSB +: 8];
    end_pointer = rec_data[REC_END_LSB +: 8];
    words = int'(8'(end_pointer - start_pointer));
    if (expect_queue.size() == 0) begin
      fail($sformatf("unexpected record id %h length %0d", rec_data[15:0], rec_data[REC_LENGTH_LSB +: 16]));
      return;
    end
    expected = expect_queue.pop_front();
    if (rec_data[REC_ID_LSB +: 16] !== expected.id
        || rec_data[REC_TIMESTAMP_LSB +: 64] !== expected.timestamp
        || rec_data[REC_LENGTH_LSB +: 16] !== 16'(expected.length)
        || rec_data[REC_ERROR_BIT] !== expected.error
        || rec_data[REC_TRUNCATED_BIT] !== expected.truncated) begin
      fail($sformatf("packet %0d record id %h ts %h length %0d error %b truncated %b, expected %h %h %0d %b %b",
        expected.serial, rec_data[15:0], rec_data[79:16], rec_data[95:80], rec_data[112], rec_data[113],
        expected.id, expected.timestamp, expected.length, expected.error, expected.truncated));
    end
    if (words != (expected.length + 63) / 64) begin
      fail($sformatf("packet %0d holds %0d words for %0d bytes", expected.serial, words, expected.length));
    end
    if (start_pointer !== last_end) begin
      fail($sformatf("packet %0d starts at %h, previous end %h", expected.serial, start_pointer, last_end));
    end
    if (expected.check_latency && cycle - record_drive_cycle[expected.serial] != RECORD_SAMPLE_DELAY) begin
      fail($sformatf("record latency %0d, expected %0d", cycle - record_drive_cycle[expected.serial],
        RECORD_SAMPLE_DELAY));
    end
    last_end = end_pointer;
    expected.start_pointer = start_pointer;
    expected.end_pointer = end_pointer;
    prefetch.push_back(expected);
  endtask

  // Issue one read of the packet being read
  task automatic issue_read(input bit empty, input int word);
    read_t read;
    read.sample_cycle = cycle + READ_SAMPLE_DELAY;
    read.empty = empty;
    read.error_kind = 0;
    read.error_flip = '0;
    read.review = empty ? reading.review : "";
    read.review_prior = reading.review_prior;
    if (reading.error_kind.exists(word)) begin
      read.error_kind = reading.error_kind[word];
    end
    if (reading.error_flip.exists(word)) begin
      read.error_flip = reading.error_flip[word];
    end
    read.data = '0;
    for (int b = 0; b < 64; b++) begin
      if (!empty && 64*word + b < reading.length) begin
        read.data[8*b +: 8] = reading.bytes[64*word + b];
      end
    end
    read_queue.push_back(read);
    rd_valid <= 1'b1;
    rd_empty <= empty;
    rd_addr <= 7'(reading.start_pointer + 8'(word));
  endtask

  // Check read data, flags and latency
  task automatic check_read();
    read_t        read;
    logic [511:0] expected_data;
    if (read_queue.size() == 0) begin
      fail("read data without a read");
      return;
    end
    read = read_queue.pop_front();
    if (read.sample_cycle != cycle) begin
      fail($sformatf("read returned at cycle %0d, expected %0d", cycle, read.sample_cycle));
    end
    expected_data = read.data ^ read.error_flip;
    if (rd_data !== expected_data) begin
      fail($sformatf("read data differs: %h, expected %h", rd_data, expected_data));
    end
    if (rd_fatal !== (read.error_kind == 2) || ev_ecc_uncorrectable !== (read.error_kind == 2)
        || ev_ecc_corrected !== (read.error_kind == 1)) begin
      fail($sformatf("ECC flags fatal %b corrected %b uncorrectable %b for error kind %0d",
        rd_fatal, ev_ecc_corrected, ev_ecc_uncorrectable, read.error_kind));
    end
    if (read.review != "") begin
      check_review(read);
    end
  endtask

  // Check an empty read that the syndrome stage would answer with a stale word
  task automatic check_review(input read_t read);
    string held;
    bit    reached;
    case (read.review_prior)
      0: begin
        held = "unknown data, never loaded";
        reached = stage_unknown;
      end
      1: begin
        held = "a word with a corrected single-bit error";
        reached = !stage_unknown && stage_corrected && !stage_uncorrectable;
      end
      default: begin
        held = "a word with a double-bit error";
        reached = !stage_unknown && stage_uncorrectable;
      end
    endcase
    review_cases++;
    if (!reached) begin
      fail($sformatf("DR-46 FAIL: %s: the syndrome stage does not hold %s, so the case is not reached",
        read.review, held));
    end else if (rd_data !== '0 || rd_fatal !== 1'b0 || ev_ecc_corrected !== 1'b0
                 || ev_ecc_uncorrectable !== 1'b0) begin
      fail($sformatf("DR-46 FAIL: %s: rd_data %s, rd_fatal %b, corrected %b, uncorrectable %b, expected zeros",
        read.review, $isunknown(rd_data) ? "unknown" : $sformatf("with %0d bits set", $countones(rd_data)),
        rd_fatal, ev_ecc_corrected, ev_ecc_uncorrectable));
    end else begin
      $display("DR-46 PASS: %s: rd_data zero, rd_fatal low, no ECC event, syndrome stage holding %s",
        read.review, held);
    end
  endtask

  // Model of the top: ingress driver, record prefetch, reader and free pointer
  always @(posedge clk) begin
    beat_t beat;
    int    credits_now;
    cycle++;

    if (!rst) begin
      if ($isunknown({ord_start, ev_packet, ev_truncated, ev_error, ev_ecc_corrected, ev_ecc_uncorrectable,
                      rec_valid, rd_data_valid, rd_fatal, scan_out})) begin
        fail("a control output is unknown");
      end
      count_ord += int'(ord_start);
      count_packet += int'(ev_packet);
      count_truncated += int'(ev_truncated);
      count_error += int'(ev_error);
      count_corrected += int'(ev_ecc_corrected);
      count_uncorrectable += int'(ev_ecc_uncorrectable);
      if (rec_valid) begin
        take_record();
      end
      if (rd_data_valid) begin
        check_read();
      end else if (ev_ecc_corrected || ev_ecc_uncorrectable || rd_fatal) begin
        fail("ECC flag without read data");
      end
      // The read data register loads only with a read, so that its clock gate stays shut in between
      if (!rd_data_valid && !$isunknown(held_data)) begin
        held_cycles++;
        if (rd_data !== held_data) begin
          fail($sformatf("read data changed without rd_data_valid: %h, held %h", rd_data, held_data));
        end
      end
      held_data = rd_data;
      if (read_queue.size() > 0 && read_queue[0].sample_cycle < cycle) begin
        fail("read data missing");
        void'(read_queue.pop_front());
      end
    end

    // Note the syndrome stage that rd_data loads at this edge
    stage_corrected = |dut.u_read.group_corrected;
    stage_uncorrectable = |dut.u_read.group_uncorrectable;
    stage_unknown = $isunknown({dut.u_read.syndrome_data, dut.u_read.syndrome});

    if (dut.u_record_fifo.record_valid && dut.u_record_fifo.fifo_empty && dut.u_record_fifo.read_inflight
        && dut.u_record_fifo.credit_held) begin
      race_hits++;
    end

    // Drive the ingress port
    if (drive_queue.size() > 0) begin
      beat = drive_queue.pop_front();
      if (beat.tag >= 0) begin
        record_drive_cycle[beat.tag] = cycle;
      end
    end else begin
      beat.valid = 1'b0;
    end
    rx_valid <= beat.valid;
    rx_data <= beat.valid ? beat.data : {$urandom, $urandom, $urandom, $urandom};
    rx_ctrl <= beat.valid ? beat.ctrl : 16'($urandom);

    // Release finished packets from one cycle after their last read, sometimes two at once
    rd_valid <= 1'b0;
    rd_empty <= 1'b0;
    rd_addr <= 7'($urandom);
    release_count <= 2'd0;
    if (release_owed > 0 && (release_owed > 1 || $urandom_range(3) != 0)) begin
      free_ptr <= release_owed_pointer;
      release_count <= release_owed > 1 ? 2'd2 : 2'd1;
      double_releases += int'(release_owed > 1);
      release_owed -= release_owed > 1 ? 2 : 1;
    end
    if (release_due) begin
      release_owed++;
      release_owed_pointer = release_pointer;
      release_due = 1'b0;
    end

    // Read the next word, or start the next packet
    if (reader_run && !rst) begin
      if (reading_active) begin
        issue_read(1'b0, read_word);
        read_word++;
      end else if (prefetch.size() > 0) begin
        reading = prefetch.pop_front();
        credit_debt++;
        read_words = int'(8'(reading.end_pointer - reading.start_pointer));
        issue_read(read_words == 0, 0);
        read_word = 1;
        reading_active = 1'b1;
      end
      if (reading_active && read_word >= read_words) begin
        reading_active = 1'b0;
        release_due = 1'b1;
        release_pointer = reading.end_pointer;
      end
    end

    // Return credits, at most two a cycle
    credits_now = 0;
    if (cycle == credit_cycle || !credit_hold) begin
      credits_now = credit_debt > 2 ? 2 : credit_debt;
    end
    credit_debt -= credits_now;
    double_credits += int'(credits_now == 2);
    rec_credit <= 2'(credits_now);
  end

  // Wait until every expected record and read has been seen
  task automatic drain(input string name);
    int waited = 0;
    while (drive_queue.size() > 0 || expect_queue.size() > 0 || prefetch.size() > 0 || reading_active
           || read_queue.size() > 0 || release_due || release_owed > 0) begin
      @(posedge clk);
      waited++;
      if (waited > DRAIN_LIMIT) begin
        fail($sformatf("%s: no drain, %0d records still expected", name, expect_queue.size()));
        $fatal(1, "cib_lane_tb stopped");
      end
    end
    repeat (12) @(posedge clk);
  endtask

  // Wait, at a falling edge, until the driver holds at most this many beats
  task automatic wait_queue(input int beats_left);
    while (drive_queue.size() > beats_left) begin
      @(negedge clk);
    end
  endtask

  // Compare the event counts of a test
  task automatic check_counts(input string name, input int ord, input int packets, input int truncated,
                              input int errors_expected, input int corrected, input int uncorrectable);
    if (count_ord != ord || count_packet != packets || count_truncated != truncated
        || count_error != errors_expected || count_corrected != corrected || count_uncorrectable != uncorrectable) begin
      fail($sformatf("%s: events ord %0d packet %0d truncated %0d error %0d corrected %0d uncorrectable %0d, expected %0d %0d %0d %0d %0d %0d",
        name, count_ord, count_packet, count_truncated, count_error, count_corrected, count_uncorrectable,
        ord, packets, truncated, errors_expected, corrected, uncorrectable));
    end
    count_ord = 0;
    count_packet = 0;
    count_truncated = 0;
    count_error = 0;
    count_corrected = 0;
    count_uncorrectable = 0;
    $display("cycle %6d  %s done, %0d errors so far", cycle, name, errors);
  endtask

  // Beats of a packet with one beat replaced, followed by the rest and its record
  task automatic send_broken(input packet_c packet, input int beat_number, input beat_t bad, input int gap_percent);
    beat_t beats[$];
    packet_beats(packet, beats);
    beats.push_back(record_beat(packet));
    beats[beat_number] = bad;
    drive_beats(beats, gap_percent);
  endtask

  function automatic beat_t with_byte(input beat_t beat, input int position, input bit ctrl, input logic [7:0] value);
    beat_t changed = beat;
    changed.ctrl[position] = ctrl;
    changed.data[8*position +: 8] = value;
    return changed;
  endfunction

  function automatic beat_t beat_of(input packet_c packet, input int beat_number);
    beat_t beats[$];
    packet_beats(packet, beats);
    beats.push_back(record_beat(packet));
    return beats[beat_number];
  endfunction

  // Tests
  initial begin
    packet_c packet;
    packet_c other;
    beat_t   beats[$];
    beat_t   bad;
    int      lengths[$];
    int      sent;
    int      base;
    logic [6:0] word_address;

    // Check assertions only once the reset has reached every register
    $assertoff;
    rst = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    cfg_enable = 1'b0;
    cfg_inject = 1'b0;
    cfg_inject_double = 1'b0;
    rec_credit = 2'd0;
    free_ptr = 8'd0;
    release_count = 2'd0;
    rd_valid = 1'b0;
    rd_empty = 1'b0;
    rd_addr = 7'd0;
    repeat (8) @(posedge clk);
    $asserton;
    rst <= 1'b0;
    repeat (4) @(posedge clk);
    if (scan_out !== '0) begin
      fail("scan_out is not tied low");
    end
    cfg_enable <= 1'b1;
    repeat (4) @(posedge clk);

    // Assorted lengths into an empty lane
    lengths = '{0, 1, 15, 16, 63, 64, 65, 1518, 2, 14, 17, 31, 32, 33, 127, 128, 129, 191, 192};
    packet = new_packet(lengths[0]);
    packet.check_latency = 1'b1;
    packet.review = "empty read first after reset";
    packet.review_prior = 0;
    send_packet(packet, 0);
    drain("first packet");
    for (int i = 1; i < lengths.size(); i++) begin
      send_packet(new_packet(lengths[i]), 10);
      if ($urandom_range(1) == 1) begin
        beats = '{idle_beat()};
        drive_beats(beats, 0);
      end
    end
    drain("assorted lengths");
    check_counts("assorted lengths", lengths.size(), lengths.size(), 0, 0, 0, 0);

    // Whole buffer and beyond, from an empty lane each time
    packet = new_packet(8192);
    send_packet(packet, 0);
    drain("8192 bytes");
    packet = new_packet(8193);
    packet.length = 8192;
    packet.truncated = 1'b1;
    send_packet(packet, 0);
    drain("8193 bytes");
    packet = new_packet(9000);
    packet.length = 8192;
    packet.truncated = 1'b1;
    send_packet(packet, 5);
    drain("9000 bytes");
    for (int i = 0; i < 3; i++) begin
      send_packet(new_packet(300 + i), 0);
    end
    drain("traffic after truncation");
    check_counts("whole buffer and beyond", 6, 6, 2, 0, 0, 0);

    // Truncation while earlier packets still hold words
    reader_run = 1'b0;
    send_packet(new_packet(4000), 0);
    packet = new_packet(6000);
    packet.length = 8192 - 64 * 63;
    packet.truncated = 1'b1;
    send_packet(packet, 0);
    repeat (900) @(posedge clk);
    reader_run = 1'b1;
    drain("truncation behind a packet");
    check_counts("truncation behind a packet", 2, 2, 1, 0, 0, 0);

    // A full buffer cuts a new packet whole, but not an empty one
    reader_run = 1'b0;
    send_packet(new_packet(8192), 0);
    packet = new_packet(100);
    packet.length = 0;
    packet.truncated = 1'b1;
    send_packet(packet, 0);
    send_packet(new_packet(0), 0);
    repeat (700) @(posedge clk);
    reader_run = 1'b1;
    drain("full buffer");
    check_counts("full buffer", 3, 3, 1, 0, 0, 0);

    // Back-to-back 64-byte frames, one every six cycles
    for (int i = 0; i < 300; i++) begin
      send_packet(new_packet(64), 0);
    end
    drain("64-byte line rate");
    check_counts("64-byte line rate", 300, 300, 0, 0, 0, 0);

    // Single and double injection, once each
    @(posedge clk);
    cfg_inject <= 1'b1;
    cfg_inject_double <= 1'b0;
    @(posedge clk);
    cfg_inject <= 1'b0;
    repeat (4) @(posedge clk);
    packet = new_packet(200);
    packet.error_kind[0] = 1;
    send_packet(packet, 0);
    send_packet(new_packet(200), 0);
    drain("single injection");
    cfg_inject <= 1'b1;
    cfg_inject_double <= 1'b1;
    @(posedge clk);
    cfg_inject <= 1'b0;
    cfg_inject_double <= 1'b0;
    repeat (4) @(posedge clk);
    for (int i = 0; i < 3; i++) begin
      send_packet(new_packet(0), 0);
    end
    packet = new_packet(100);
    packet.error_kind[0] = 2;
    packet.error_flip[0] = 512'b11;
    send_packet(packet, 0);
    send_packet(new_packet(100), 0);
    drain("double injection");
    check_counts("injection", 7, 7, 0, 0, 1, 1);

    // Empty reads right behind injected errors, read back to back
    reader_run = 1'b0;
    @(posedge clk);
    cfg_inject <= 1'b1;
    cfg_inject_double <= 1'b0;
    @(posedge clk);
    cfg_inject <= 1'b0;
    repeat (4) @(posedge clk);
    packet = new_packet(64);
    packet.error_kind[0] = 1;
    send_packet(packet, 0);
    packet = new_packet(0);
    packet.review = "empty read after a single-bit error";
    packet.review_prior = 1;
    send_packet(packet, 0);
    wait_queue(0);
    repeat (12) @(posedge clk);
    cfg_inject <= 1'b1;
    cfg_inject_double <= 1'b1;
    @(posedge clk);
    cfg_inject <= 1'b0;
    cfg_inject_double <= 1'b0;
    repeat (4) @(posedge clk);
    packet = new_packet(64);
    packet.error_kind[0] = 2;
    packet.error_flip[0] = 512'b11;
    send_packet(packet, 0);
    packet = new_packet(0);
    packet.review = "empty read after a double-bit error";
    packet.review_prior = 2;
    send_packet(packet, 0);
    wait_queue(0);
    repeat (12) @(posedge clk);
    reader_run = 1'b1;
    drain("empty reads after injected errors");
    check_counts("empty reads after injected errors", 4, 4, 0, 0, 1, 1);

    // Rule breaks inside a packet close it with the error flag
    packet = new_packet(100);
    send_broken(packet, 1, with_byte(beat_of(packet, 1), 5, 1'b1, 8'hAA), 0);
    expect_queue.push_back(error_copy(packet, 15));
    packet = new_packet(100);
    send_broken(packet, 2, with_byte(beat_of(packet, 2), 4, 1'b1, CMD_START), 0);
    expect_queue.push_back(error_copy(packet, 31));
    packet = new_packet(100);
    send_broken(packet, 1, with_byte(beat_of(packet, 1), 7, 1'b1, CMD_RECORD), 0);
    expect_queue.push_back(error_copy(packet, 15));
    packet = new_packet(100);
    send_broken(packet, 2, with_byte(beat_of(packet, 2), 3, 1'b1, CMD_IDLE), 0);
    expect_queue.push_back(error_copy(packet, 31));
    packet = new_packet(100);
    send_broken(packet, 2, idle_beat(), 0);
    expect_queue.push_back(error_copy(packet, 31));
    packet = new_packet(100);
    bad = record_beat(packet);
    bad = with_byte(bad, 11, 1'b0, 8'h00);
    bad = with_byte(bad, 12, 1'b1, CMD_TERMINATE);
    send_broken(packet, 7, bad, 0);
    expect_queue.push_back(error_copy(packet, 100));
    packet = new_packet(100);
    send_broken(packet, 7, with_byte(record_beat(packet), 2, 1'b1, CMD_IDLE), 0);
    expect_queue.push_back(error_copy(packet, 100));
    packet = new_packet(100);
    send_broken(packet, 7, with_byte(record_beat(packet), 13, 1'b0, 8'h55), 0);
    expect_queue.push_back(error_copy(packet, 100));
    drain("breaks inside a packet");
    send_packet(new_packet(70), 0);
    drain("packet after breaks");
    check_counts("breaks inside a packet", 9, 9, 0, 8, 0, 0);

    // Missing terminate: the new start is dropped with the rest of the episode
    packet = new_packet(60);
    beats.delete();
    packet_beats(packet, beats);
    void'(beats.pop_back());
    drive_beats(beats, 0);
    expect_queue.push_back(error_copy(packet, 47));
    other = new_packet(40);
    beats.delete();
    packet_beats(other, beats);
    beats.push_back(record_beat(other));
    drive_beats(beats, 0);
    send_packet(new_packet(40), 0);
    drain("missing terminate");
    check_counts("missing terminate", 2, 2, 0, 1, 0, 0);

    // Start or data in place of the record
    packet = new_packet(50);
    other = new_packet(30);
    beats.delete();
    packet_beats(packet, beats);
    beats.push_back(idle_beat());
    beats.push_back(beat_of(other, 0));
    drive_beats(beats, 0);
    expect_queue.push_back(error_copy(packet, 50));
    send_packet(new_packet(30), 0);
    packet = new_packet(50);
    beats.delete();
    packet_beats(packet, beats);
    beats.push_back(beat_of(packet, 1));
    beats.push_back(record_beat(packet));
    drive_beats(beats, 0);
    expect_queue.push_back(error_copy(packet, 50));
    send_packet(new_packet(30), 0);
    drain("breaks before the record");
    check_counts("breaks before the record", 4, 4, 0, 2, 0, 0);

    // Breaks between packets count once per episode and write no record
    packet = new_packet(60);
    beats.delete();
    beats.push_back(beat_of(packet, 1));
    beats.push_back(beat_of(packet, 2));
    beats.push_back(record_beat(packet));
    drive_beats(beats, 0);
    send_packet(new_packet(20), 0);
    packet = new_packet(20);
    beats = '{record_beat(packet)};
    drive_beats(beats, 0);
    send_packet(new_packet(20), 0);
    packet = new_packet(60);
    beats.delete();
    packet_beats(packet, beats);
    beats[0] = with_byte(beats[0], 6, 1'b1, CMD_IDLE);
    beats.push_back(record_beat(packet));
    drive_beats(beats, 0);
    send_packet(new_packet(20), 0);
    drain("breaks between packets");
    check_counts("breaks between packets", 3, 3, 0, 3, 0, 0);

    // Disable in a gap inside a packet, enable again before its tail arrives
    packet = new_packet(120);
    beats.delete();
    packet_beats(packet, beats);
    beats.push_back(record_beat(packet));
    drive_beats(beats[0:2], 0);
    expect_queue.push_back(error_copy(packet, 47));
    wait_queue(0);
    repeat (6) @(posedge clk);
    cfg_enable <= 1'b0;
    repeat (2) @(posedge clk);
    cfg_enable <= 1'b1;
    repeat (6) @(posedge clk);
    drive_beats(beats[3:$], 0);
    send_packet(new_packet(80), 0);
    drain("disable in a gap");
    check_counts("disable in a gap", 2, 2, 0, 1, 0, 0);

    // Disable on a dense stream applies to the beat on the pins with it
    packet = new_packet(200);
    send_packet(packet, 0);
    void'(expect_queue.pop_back());
    expect_queue.push_back(error_copy(packet, 15 + 16 * 4));
    wait_queue(14 - 6);
    cfg_enable = 1'b0;
    @(negedge clk);
    cfg_enable = 1'b1;
    drain("disable on a dense stream");
    check_counts("disable on a dense stream", 1, 1, 0, 1, 0, 0);

    // Disable while awaiting the record
    packet = new_packet(33);
    beats.delete();
    packet_beats(packet, beats);
    drive_beats(beats, 0);
    expect_queue.push_back(error_copy(packet, 33));
    wait_queue(0);
    repeat (4) @(posedge clk);
    cfg_enable <= 1'b0;
    @(posedge clk);
    cfg_enable <= 1'b1;
    repeat (4) @(posedge clk);
    beats = '{record_beat(packet)};
    drive_beats(beats, 0);
    send_packet(new_packet(33), 0);
    drain("disable awaiting the record");
    check_counts("disable awaiting the record", 2, 2, 0, 1, 0, 0);

    // A packet started on a disabled port is never admitted
    cfg_enable <= 1'b0;
    repeat (3) @(posedge clk);
    packet = new_packet(150);
    beats.delete();
    packet_beats(packet, beats);
    beats.push_back(record_beat(packet));
    drive_beats(beats[0:1], 0);
    wait_queue(0);
    cfg_enable <= 1'b1;
    repeat (3) @(posedge clk);
    drive_beats(beats[2:$], 0);
    send_packet(new_packet(150), 0);
    drain("start while disabled");
    check_counts("start while disabled", 1, 1, 0, 0, 0, 0);

    // Breaks on a disabled port change no counter
    cfg_enable <= 1'b0;
    repeat (3) @(posedge clk);
    packet = new_packet(90);
    send_broken(packet, 2, idle_beat(), 0);
    beats = '{beat_of(packet, 3)};
    drive_beats(beats, 0);
    drain("breaks while disabled");
    cfg_enable <= 1'b1;
    repeat (3) @(posedge clk);
    check_counts("breaks while disabled", 0, 0, 0, 0, 0, 0);

    // Refusal for lack of room, with an injection armed across empty packets
    reader_run = 1'b0;
    @(posedge clk);
    cfg_inject <= 1'b1;
    cfg_inject_double <= 1'b0;
    @(posedge clk);
    cfg_inject <= 1'b0;
    for (int i = 0; i < LANE_PACKETS; i++) begin
      send_packet(new_packet(0), 0);
    end
    for (int i = 0; i < 2; i++) begin
      packet = new_packet(0);
      send_packet(packet, 0);
      void'(expect_queue.pop_back());
    end
    wait_queue(0);
    repeat (20) @(posedge clk);
    reader_run = 1'b1;
    drain("lack of room");
    packet = new_packet(100);
    packet.error_kind[0] = 1;
    send_packet(packet, 0);
    drain("injection after empty packets");
    check_counts("lack of room", LANE_PACKETS + 1, LANE_PACKETS + 1, 2, 0, 1, 0);

    // Stored errors in check and data bits, planted in the macros
    reader_run = 1'b0;
    packet = new_packet(64 * 4);
    send_packet(packet, 0);
    wait_queue(0);
    repeat (12) @(posedge clk);
    @(negedge clk);
    word_address = 7'(packet.start_pointer);
    dut.u_packet_buffer.g_macro[8].u_ram.g_128.u_macro.memory[word_address][8*3+5] ^= 1'b1;
    word_address = 7'(packet.start_pointer + 8'd1);
    dut.u_packet_buffer.g_macro[5].u_ram.g_128.u_macro.memory[word_address][40] ^= 1'b1;
    word_address = 7'(packet.start_pointer + 8'd2);
    dut.u_packet_buffer.g_macro[7].u_ram.g_128.u_macro.memory[word_address][9] ^= 1'b1;
    dut.u_packet_buffer.g_macro[7].u_ram.g_128.u_macro.memory[word_address][63] ^= 1'b1;
    word_address = 7'(packet.start_pointer + 8'd3);
    dut.u_packet_buffer.g_macro[8].u_ram.g_128.u_macro.memory[word_address][8*1+0] ^= 1'b1;
    dut.u_packet_buffer.g_macro[8].u_ram.g_128.u_macro.memory[word_address][8*1+7] ^= 1'b1;
    packet.error_kind[0] = 1;
    packet.error_kind[1] = 1;
    packet.error_kind[2] = 2;
    packet.error_flip[2] = '0;
    packet.error_flip[2][7*64+9] = 1'b1;
    packet.error_flip[2][7*64+63] = 1'b1;
    packet.error_kind[3] = 2;
    reader_run = 1'b1;
    drain("stored errors");
    check_counts("stored errors", 1, 1, 0, 0, 2, 2);

    // A record completes while the last queued record is read out
    for (int offset = -3; offset <= 5; offset++) begin
      credit_hold = 1'b1;
      for (int i = 0; i < REC_CREDITS + 1; i++) begin
        send_packet(new_packet(0), 0);
      end
      wait_queue(0);
      repeat (30) @(posedge clk);
      @(negedge clk);
      base = cycle;
      packet = new_packet(0);
      beats.delete();
      for (int i = 0; i < 4; i++) begin
        beats.push_back(idle_beat());
        beats[i].valid = 1'b0;
      end
      packet_beats(packet, beats);
      beats.push_back(record_beat(packet));
      drive_beats(beats, 0);
      expect_queue.push_back(packet);
      credit_cycle = base + 6 - offset;
      repeat (20) @(posedge clk);
      credit_hold = 1'b0;
      drain("record bypass race");
    end
    if (race_hits == 0) begin
      fail("the record bypass race was never reached");
    end
    if (double_releases == 0 || double_credits == 0) begin
      fail("two releases or two credits in one cycle were never sent");
    end
    check_counts("record bypass race", 9 * (REC_CREDITS + 2), 9 * (REC_CREDITS + 2), 0, 0, 0, 0);

    // Packets with empty cycles everywhere
    sent = 0;
    for (int i = 0; i < 40; i++) begin
      send_packet(new_packet(int'($urandom_range(0, 700))), 30);
      sent++;
    end
    drain("random gaps");
    check_counts("random gaps", sent, sent, 0, 0, 0, 0);

    if (errors == 0) begin
      if (held_cycles == 0) begin
        fail("read data was never seen held between reads");
      end
    end
    if (review_cases != 3) begin
      fail($sformatf("DR-46 FAIL: %0d of the 3 empty-read cases were checked", review_cases));
    end
    if (errors == 0) begin
      $display("cib_lane_tb PASS at cycle %0d, bypass race %0d, double releases %0d, double credits %0d, held %0d",
        cycle, race_hits, double_releases, double_credits, held_cycles);
      $finish;
    end else begin
      $fatal(1, "cib_lane_tb FAIL with %0d errors", errors);
    end
  end

  initial begin
    #200us;
    $fatal(1, "cib_lane_tb timeout");
  end

endmodule
