// Dordogne-CIB top-level testbench
`timescale 1ns/1ps

module cib_tb;

  import cib_pkg::*;
  import cib_model_pkg::*;
  import cib_stimulus_pkg::*;

  typedef enum int {
    READY_HIGH,
    READY_LOW,
    READY_RANDOM,
    READY_BURSTY
  } ready_mode_t;

  typedef struct {
    bit write;
    bit read;
    bit [7:0] write_address;
    bit [31:0] write_data;
    bit [3:0] write_strobe;
    bit [7:0] read_address;
    int response_delay;
  } lite_request_t;

  localparam int PACKET_STREAM = 0;
  localparam int RECORD_STREAM = 1;
  localparam int ENABLE_SETTLE = 32;
  localparam int STREAM_RESET_CYCLES = 16;
  localparam int SWEEP_TAIL = 12;
  localparam int ERROR_LIMIT = 12;
  localparam int LATENCY_LIMIT = 13;
  localparam int COUNTER_DELAY_MIN = 1;
  localparam int COUNTER_DELAY_MAX = 16;
  // Choose the clk edge at which a reset pin change is seen: one where lite_clk rises, falls, or either
  localparam int CHANGE_AT_LITE_RISE = 0;
  localparam int CHANGE_AT_LITE_FALL = 1;
  localparam int CHANGE_ANY_EDGE = 2;

  // Hold the design's assertions off until its reset has reached every register, because before that
  // they read state that nothing has defined yet
  initial
    $assertoff;

  // Make clk and lite_clk
  real period_ns = 1.0;
  bit clk = 0;
  bit lite_clk = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever begin
      #(period_ns / 2.0);
      clk = 1;
      lite_clk = !lite_clk;
      #(period_ns / 2.0);
      clk = 0;
    end
  end

  // Design ports
  logic rst_n = 0;
  logic lite_rst_n = 0;
  logic rx_valid [PORTS];
  logic [127:0] rx_data [PORTS];
  logic [15:0] rx_ctrl [PORTS];
  logic [511:0] pkt_tdata;
  logic [63:0] pkt_tkeep;
  logic pkt_tlast;
  logic [2:0] pkt_tuser;
  logic pkt_tvalid;
  logic pkt_tready = 0;
  logic [127:0] rec_tdata;
  logic rec_tvalid;
  logic rec_tready = 0;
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
  logic scan_en = 0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  initial
    for (int port = 0; port < PORTS; port++) begin
      rx_valid[port] = 0;
      rx_data[port] = '0;
      rx_ctrl[port] = '0;
    end

  cib dut (
    .clk(clk),
    .rst_n(rst_n),
    .lite_clk(lite_clk),
    .lite_rst_n(lite_rst_n),
    .rx0_valid(rx_valid[0]),
    .rx0_data(rx_data[0]),
    .rx0_ctrl(rx_ctrl[0]),
    .rx1_valid(rx_valid[1]),
    .rx1_data(rx_data[1]),
    .rx1_ctrl(rx_ctrl[1]),
    .rx2_valid(rx_valid[2]),
    .rx2_data(rx_data[2]),
    .rx2_ctrl(rx_ctrl[2]),
    .rx3_valid(rx_valid[3]),
    .rx3_data(rx_data[3]),
    .rx3_ctrl(rx_ctrl[3]),
    .m_axis_pkt_tdata(pkt_tdata),
    .m_axis_pkt_tkeep(pkt_tkeep),
    .m_axis_pkt_tlast(pkt_tlast),
    .m_axis_pkt_tuser(pkt_tuser),
    .m_axis_pkt_tvalid(pkt_tvalid),
    .m_axis_pkt_tready(pkt_tready),
    .m_axis_rec_tdata(rec_tdata),
    .m_axis_rec_tvalid(rec_tvalid),
    .m_axis_rec_tready(rec_tready),
    .s_axil_awaddr(awaddr),
    .s_axil_awvalid(awvalid),
    .s_axil_awready(awready),
    .s_axil_wdata(wdata),
    .s_axil_wstrb(wstrb),
    .s_axil_wvalid(wvalid),
    .s_axil_wready(wready),
    .s_axil_bresp(bresp),
    .s_axil_bvalid(bvalid),
    .s_axil_bready(bready),
    .s_axil_araddr(araddr),
    .s_axil_arvalid(arvalid),
    .s_axil_arready(arready),
    .s_axil_rdata(rdata),
    .s_axil_rresp(rresp),
    .s_axil_rvalid(rvalid),
    .s_axil_rready(rready),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Bench state
  cib_model model;
  string test_name = "";
  longint cycle = 0;
  longint lite_cycle = 0;
  longint watchdog_limit = 20000;
  int errors = 0;
  bit finished = 0;
  bit output_checks = 0;

  cib_stimulus stimulus;
  int gated_cycles [PORTS];

  ready_mode_t ready_mode [2];
  int ready_percent [2];
  int stall_left [2];
  longint stall_cycle [2];
  bit dma_reset = 1;
  int dma_reset_left = 0;
  bit stream_rules = 0;
  bit previous_valid [2];
  bit previous_ready [2];
  logic [511:0] previous_tdata = '0;
  logic [63:0] previous_tkeep = '0;
  logic previous_tlast = 0;
  logic [2:0] previous_tuser = '0;
  logic [127:0] previous_record = '0;

  int packet_position = 0;
  int packet_beat = 0;
  int record_position = 0;
  int delivered [2];
  int delivery_goal [2];
  bit measuring [2];
  int measured_ready [2];
  int measured_beats [2];
  longint intact_deadline = -1;
  int intact_in_time = 0;
  int latencies [$];
  int buffer_slots [PORTS][GROUPS + 1];

  int core_reset_request = 0;
  int core_release_phase = CHANGE_ANY_EDGE;
  int core_low_left = 1 << 30;
  int core_low_cycles = 0;
  int lite_reset_request = 0;
  int lite_assert_phase = CHANGE_ANY_EDGE;
  int lite_release_phase = CHANGE_ANY_EDGE;
  int lite_low_left = 1 << 30;
  int lite_low_samples = 0;
  int lite_quiet_samples = 0;

  lite_request_t lite_requests [$];
  lite_request_t lite_now;
  bit lite_busy = 0;
  bit write_pending = 0;
  bit read_pending = 0;
  bit write_waiting = 0;
  bit read_waiting = 0;
  longint write_handshake = 0;
  longint read_handshake = 0;
  int write_seen = 0;
  int read_seen = 0;
  logic [31:0] first_rdata = '0;
  int lite_done = 0;
  int lite_aborted = 0;
  bit [31:0] lite_read_value = 0;
  longint lite_read_taken = 0;
  longint lite_read_answered = 0;
  longint lite_write_taken = 0;

  initial
    for (int index = 0; index < 2; index++) begin
      ready_mode[index] = READY_HIGH;
      ready_percent[index] = 100;
      stall_left[index] = 0;
      stall_cycle[index] = -1;
      previous_valid[index] = 0;
      previous_ready[index] = 0;
      delivered[index] = 0;
      delivery_goal[index] = 0;
      measuring[index] = 0;
      measured_ready[index] = 0;
      measured_beats[index] = 0;
    end

  initial
    for (int port = 0; port < PORTS; port++)
      gated_cycles[port] = 0;

  // Report
  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  task automatic finish_run();
    foreach (model.problems[index])
      $display("ERROR bench stimulus: %s", model.problems[index]);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0 && model.problems.size() == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors + model.problems.size());
    finished = 1;
    $finish;
  endtask

  // Choose tready
  function automatic bit next_ready(int stream);
    if (dma_reset || cycle == stall_cycle[stream])
      return 0;
    case (ready_mode[stream])
      READY_HIGH:
        return 1;
      READY_LOW:
        return 0;
      READY_RANDOM:
        return $urandom_range(99) < ready_percent[stream];
      default: begin
        if (stall_left[stream] > 0) begin
          stall_left[stream]--;
          return 0;
        end
        if ($urandom_range(99) < 6) begin
          stall_left[stream] = $urandom_range(3) == 0 ? $urandom_range(80, 20) : $urandom_range(2, 0);
          return 0;
        end
        return 1;
      end
    endcase
  endfunction

  function automatic bit phase_matches(int phase);
    if (phase == CHANGE_ANY_EDGE)
      return 1;
    return lite_clk == (phase == CHANGE_AT_LITE_FALL);
  endfunction

  // Drive the reset pins
  function automatic void drive_resets();
    if (core_reset_request > 0 && rst_n) begin
      rst_n = 0;
      core_low_left = core_reset_request;
      core_reset_request = 0;
      core_low_cycles = 0;
      model.reset();
      packet_position = 0;
      packet_beat = 0;
      record_position = 0;
      dma_reset = 1;
      dma_reset_left = 0;
      stream_rules = 0;
      $display("cycle %0d: rst_n asserted for %0d cycles", cycle, core_low_left);
    end else if (!rst_n && core_low_left > 0) begin
      core_low_left--;
    end
    if (!rst_n)
      core_low_cycles++;
    if (!rst_n && core_low_left == 0 && phase_matches(core_release_phase)) begin
      rst_n = 1;
      output_checks = 1;
      dma_reset_left = STREAM_RESET_CYCLES;
    end
    if (rst_n && dma_reset && dma_reset_left > 0) begin
      dma_reset_left--;
      if (dma_reset_left == 0)
        dma_reset = 0;
    end

    if (lite_reset_request > 0 && lite_rst_n && phase_matches(lite_assert_phase)) begin
      lite_rst_n = 0;
      lite_low_left = 2 * lite_reset_request;
      lite_reset_request = 0;
      lite_low_samples = 0;
      abort_transfer();
      $display("cycle %0d: lite_rst_n asserted", cycle);
    end else if (!lite_rst_n && lite_low_left > 0) begin
      lite_low_left--;
    end
    if (!lite_rst_n && lite_low_left == 0 && phase_matches(lite_release_phase))
      lite_rst_n = 1;
  endfunction

  function automatic void abort_transfer();
    if (lite_busy) begin
      lite_aborted++;
      lite_done++;
    end
    lite_busy = 0;
    write_pending = 0;
    read_pending = 0;
    write_waiting = 0;
    read_waiting = 0;
    awvalid = 0;
    wvalid = 0;
    arvalid = 0;
    bready = 0;
    rready = 0;
  endfunction

  // Drive one beat a port. A beat waits while its outcome depends on an occupancy the model cannot know yet.
  function automatic void drive_ingress();
    model.begin_cycle(cycle);
    for (int port = 0; port < PORTS; port++) begin
      ingress_beat_t beat;
      beat = stimulus.empty_cycle();
      if (stimulus.queue[port].size() > 0) begin
        if (model.undecided(port, stimulus.queue[port][0]))
          gated_cycles[port]++;
        else
          beat = stimulus.queue[port].pop_front();
      end
      rx_valid[port] = beat.valid;
      rx_data[port] = beat.data;
      rx_ctrl[port] = beat.ctrl;
      model.ingress(port, beat);
    end
    model.end_cycle();
  endfunction

  // Drive the register port early in the lite_clk cycle
  function automatic void drive_lite();
    if (!lite_rst_n) begin
      abort_transfer();
      return;
    end
    if (!lite_busy && lite_requests.size() > 0) begin
      lite_now = lite_requests.pop_front();
      lite_busy = 1;
      write_pending = lite_now.write;
      read_pending = lite_now.read;
      write_seen = 0;
      read_seen = 0;
    end
    awvalid = write_pending;
    wvalid = write_pending;
    awaddr = write_pending ? lite_now.write_address : 8'h0;
    wdata = write_pending ? lite_now.write_data : 32'h0;
    wstrb = write_pending ? lite_now.write_strobe : 4'h0;
    arvalid = read_pending;
    araddr = read_pending ? lite_now.read_address : 8'h0;
    bready = write_waiting && write_seen >= lite_now.response_delay;
    rready = read_waiting && read_seen >= lite_now.response_delay;
  endfunction

  // Check the register port late in the lite_clk cycle
  function automatic void sample_lite();
    bit accepted;
    lite_cycle++;
    if (!lite_rst_n) begin
      lite_low_samples++;
      lite_quiet_samples = 0;
    end else begin
      lite_quiet_samples++;
    end

    if (output_checks && $isunknown({awready, wready, arready, bvalid, rvalid}))
      fail("unknown value on a register port handshake output");
    if (output_checks && bvalid === 1 && $isunknown(bresp))
      fail("unknown bresp");
    if (output_checks && rvalid === 1 && $isunknown({rresp, rdata}))
      fail("unknown rdata or rresp");

    if (!lite_rst_n) begin
      if (lite_low_samples > 6 && (awready || wready || arready || bvalid || rvalid))
        fail($sformatf("register port active %0d lite_clk cycles into lite_rst_n (ready %b%b%b, bvalid %b, rvalid %b)",
                       lite_low_samples, awready, wready, arready, bvalid, rvalid));
      return;
    end
    if (!rst_n && core_low_cycles > 3 && (awready || wready || arready))
      fail("register port accepts a transfer while rst_n is asserted");

    // Check handshakes
    if (awready !== wready)
      fail("awready and wready differ");
    if (awready && !(awvalid && wvalid))
      fail("awready raised without a write presented");
    if (arready && !arvalid)
      fail("arready raised without a read presented");
    if (awready && arready)
      fail("write and read accepted in one cycle");
    if ((awready || arready) && (write_waiting || read_waiting))
      fail("transfer accepted while a response is outstanding");
    if (arready && write_pending)
      fail("read accepted ahead of a write presented with it");

    accepted = 0;
    if (write_pending && awready && wready) begin
      write_pending = 0;
      write_waiting = 1;
      write_handshake = lite_cycle;
      lite_write_taken = cycle;
      model.write_register(lite_now.write_address, lite_now.write_data, lite_now.write_strobe);
      accepted = 1;
    end
    if (!accepted && read_pending && arready) begin
      read_pending = 0;
      read_waiting = 1;
      read_handshake = lite_cycle;
      lite_read_taken = cycle;
    end

    // Check responses, first valid three lite_clk cycles after the handshake
    if (bvalid) begin
      if (!write_waiting) begin
        if (lite_quiet_samples > 3)
          fail("bvalid with no write outstanding");
      end else if (lite_cycle < write_handshake + 3) begin
        fail($sformatf("write response after %0d lite_clk cycles, expected 3", lite_cycle - write_handshake));
      end else begin
        if (write_seen == 0 && lite_cycle != write_handshake + 3)
          fail($sformatf("write response after %0d lite_clk cycles, expected 3", lite_cycle - write_handshake));
        if (bresp != 2'b00)
          fail($sformatf("bresp %0b", bresp));
        if (bready)
          write_waiting = 0;
        else
          write_seen++;
      end
    end else if (write_waiting && (write_seen > 0 || lite_cycle == write_handshake + 3)) begin
      fail(write_seen > 0 ? "bvalid dropped before bready" : "write response not valid 3 lite_clk cycles after the handshake");
      write_seen = 1;
    end

    if (rvalid) begin
      if (!read_waiting) begin
        if (lite_quiet_samples > 3)
          fail("rvalid with no read outstanding");
      end else if (lite_cycle < read_handshake + 3) begin
        fail($sformatf("read response after %0d lite_clk cycles, expected 3", lite_cycle - read_handshake));
      end else begin
        if (read_seen == 0 && lite_cycle != read_handshake + 3)
          fail($sformatf("read response after %0d lite_clk cycles, expected 3", lite_cycle - read_handshake));
        if (read_seen == 0)
          first_rdata = rdata;
        else if (rdata !== first_rdata)
          fail("rdata changed while rready was low");
        if (rresp != 2'b00)
          fail($sformatf("rresp %0b", rresp));
        if (rready) begin
          read_waiting = 0;
          lite_read_value = rdata;
          lite_read_answered = cycle;
        end else begin
          read_seen++;
        end
      end
    end else if (read_waiting && (read_seen > 0 || lite_cycle == read_handshake + 3)) begin
      fail(read_seen > 0 ? "rvalid dropped before rready" : "read response not valid 3 lite_clk cycles after the handshake");
      read_seen = 1;
    end

    if (lite_busy && !write_pending && !read_pending && !write_waiting && !read_waiting) begin
      lite_busy = 0;
      lite_done++;
    end
  endfunction

  // Check egress beats
  function automatic void check_packet_beat();
    cib_packet packet;
    bit [511:0] expected_data;
    bit [63:0] expected_keep;
    bit uncorrectable;
    bit [511:0] undefined;
    bit last;
    if (packet_position >= model.order.size()) begin
      fail($sformatf("packet beat with no packet expected (tuser %0h, tkeep %h)", pkt_tuser, pkt_tkeep));
      return;
    end
    packet = model.order[packet_position];
    if (!packet.complete)
      fail($sformatf("%s leaves before its record was on the ingress", packet.describe()));
    if (packet.cut_option >= 0 && packet_beat == (packet.cut_option < WORD_BYTES ? 0 : packet.cut_option / WORD_BYTES - 1))
      model.settle_cut(packet, packet.cut_option == 0 ? pkt_tkeep == 0 : pkt_tlast === 1);
    packet.beat_contents(packet_beat, expected_data, expected_keep, uncorrectable, undefined);
    last = packet_beat == packet.beats() - 1;

    // Skip the groups with a double-bit error, whose bytes are undefined
    if ((pkt_tdata & ~undefined) !== (expected_data & ~undefined) || pkt_tkeep !== expected_keep) begin
      fail($sformatf("%s beat %0d: data or tkeep differ (tkeep %h, expected %h)", packet.describe(), packet_beat, pkt_tkeep, expected_keep));
      for (int offset = 0; offset < WORD_BYTES; offset++)
        if (!undefined[8*offset] && pkt_tdata[8*offset +: 8] !== expected_data[8*offset +: 8]) begin
          $display("  first differing byte %0d: %h, expected %h", offset, pkt_tdata[8*offset +: 8], expected_data[8*offset +: 8]);
          break;
        end
      packet.intact = 0;
    end
    if (pkt_tlast !== last) begin
      fail($sformatf("%s beat %0d of %0d: tlast %0b", packet.describe(), packet_beat, packet.beats(), pkt_tlast));
      packet.intact = 0;
    end
    if (pkt_tuser !== {uncorrectable, 2'(packet.port)}) begin
      fail($sformatf("%s beat %0d: tuser %0b, expected %0b", packet.describe(), packet_beat, pkt_tuser, {uncorrectable, 2'(packet.port)}));
      packet.intact = 0;
    end
    if (uncorrectable || packet.error || packet.truncated)
      packet.intact = 0;
    model.note_beat(packet, packet_beat);
    packet_beat++;
    if (packet_beat == packet.beats()) begin
      model.note_delivered(packet, cycle);
      packet_position++;
      packet_beat = 0;
      delivered[PACKET_STREAM]++;
      if (packet.intact && packet.close_cycle <= intact_deadline)
        intact_in_time++;
    end
  endfunction

  function automatic void check_record_beat();
    cib_packet packet;
    bit [127:0] expected;
    if (record_position >= model.order.size()) begin
      fail($sformatf("record with no packet expected (%h)", rec_tdata));
      return;
    end
    packet = model.order[record_position];
    if (!packet.complete)
      fail($sformatf("record of %s leaves before it was on the ingress", packet.describe()));
    if (packet.cut_option >= 0)
      model.settle_cut(packet, rec_tdata[99]);
    expected = packet.record_word();
    if (rec_tdata !== expected) begin
      fail($sformatf("record of %s: %h, expected %h", packet.describe(), rec_tdata, expected));
      packet.intact = 0;
    end
    record_position++;
    delivered[RECORD_STREAM]++;
  endfunction

  function automatic void sample_egress();
    bit handshake [2];
    if (output_checks && $isunknown({pkt_tvalid, rec_tvalid}))
      fail("unknown tvalid");
    if (output_checks && pkt_tvalid === 1 && $isunknown({pkt_tdata, pkt_tkeep, pkt_tlast, pkt_tuser}))
      fail("unknown value on the packet stream while tvalid");
    if (output_checks && rec_tvalid === 1 && $isunknown(rec_tdata))
      fail("unknown value on the record stream while tvalid");

    // Restart the stream checks after a stream reset
    if (dma_reset)
      return;
    if (!stream_rules) begin
      if (pkt_tvalid || rec_tvalid)
        fail("tvalid high after the reset of the egress streams");
      stream_rules = 1;
      previous_valid[PACKET_STREAM] = 0;
      previous_valid[RECORD_STREAM] = 0;
      return;
    end

    // Check stream rules
    if (previous_valid[PACKET_STREAM] && !previous_ready[PACKET_STREAM]) begin
      if (!pkt_tvalid)
        fail("packet stream tvalid dropped without tready");
      else if (pkt_tdata !== previous_tdata || pkt_tkeep !== previous_tkeep || pkt_tlast !== previous_tlast || pkt_tuser !== previous_tuser)
        fail("packet stream changed while stalled");
    end
    if (previous_valid[RECORD_STREAM] && !previous_ready[RECORD_STREAM]) begin
      if (!rec_tvalid)
        fail("record stream tvalid dropped without tready");
      else if (rec_tdata !== previous_record)
        fail("record stream changed while stalled");
    end
    previous_valid[PACKET_STREAM] = pkt_tvalid;
    previous_ready[PACKET_STREAM] = pkt_tready;
    previous_valid[RECORD_STREAM] = rec_tvalid;
    previous_ready[RECORD_STREAM] = rec_tready;
    previous_tdata = pkt_tdata;
    previous_tkeep = pkt_tkeep;
    previous_tlast = pkt_tlast;
    previous_tuser = pkt_tuser;
    previous_record = rec_tdata;

    // Note the first valid beat of each packet
    if (pkt_tvalid && packet_beat == 0 && packet_position < model.order.size())
      if (model.order[packet_position].first_valid_cycle < 0) begin
        model.order[packet_position].first_valid_cycle = cycle;
        if (model.order[packet_position].close_cycle >= 0)
          latencies.push_back(int'(cycle - model.order[packet_position].close_cycle));
      end

    handshake[PACKET_STREAM] = pkt_tvalid && pkt_tready;
    handshake[RECORD_STREAM] = rec_tvalid && rec_tready;
    if (handshake[PACKET_STREAM])
      check_packet_beat();
    if (handshake[RECORD_STREAM])
      check_record_beat();
    while (packet_position > 0 && record_position > 0) begin
      void'(model.order.pop_front());
      packet_position--;
      record_position--;
    end

    for (int stream = 0; stream < 2; stream++)
      if (measuring[stream]) begin
        if (stream == PACKET_STREAM ? pkt_tready : rec_tready)
          measured_ready[stream]++;
        if (handshake[stream])
          measured_beats[stream]++;
        if (delivered[stream] >= delivery_goal[stream])
          measuring[stream] = 0;
      end
  endfunction

  // Drive at the falling edge and sample a quarter period later, clear of every clk and lite_clk edge.
  always @(negedge clk) begin
    cycle++;
    drive_resets();
    pkt_tready = next_ready(PACKET_STREAM);
    rec_tready = next_ready(RECORD_STREAM);
    drive_ingress();
    if (lite_clk)
      drive_lite();
    #(period_ns / 4.0);
    sample_egress();
    if (!lite_clk)
      sample_lite();
    model.retire(cycle);
    if (cycle > watchdog_limit) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles, %0d packets not delivered", test_name, watchdog_limit,
                     model.order.size()));
      if (model.order.size() > 0)
        $display("  waiting for %s, %0d beats and %0d records taken", model.order[0].describe(), packet_beat, record_position);
      finish_run();
    end
    if (errors >= ERROR_LIMIT) begin
      $display("stopping after %0d errors", errors);
      finish_run();
    end
  end

  // Wait for the bench
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_ingress();
    for (int port = 0; port < PORTS; port++)
      while (stimulus.queue[port].size() > 0)
        @(posedge clk);
  endtask

  task automatic wait_port(int port);
    while (stimulus.queue[port].size() > 0)
      @(posedge clk);
  endtask

  function automatic bit drained();
    for (int port = 0; port < PORTS; port++)
      if (stimulus.queue[port].size() > 0 || model.lanes[port].current != null || model.lanes[port].held.size() > 0)
        return 0;
    return model.order.size() == 0;
  endfunction

  // Wait until every lane counts as empty
  task automatic wait_drained();
    while (!drained())
      @(posedge clk);
    wait_cycles(2);
  endtask

  task automatic set_ready(ready_mode_t packet_mode, ready_mode_t record_mode, int percent = 50);
    ready_mode[PACKET_STREAM] = packet_mode;
    ready_mode[RECORD_STREAM] = record_mode;
    ready_percent[PACKET_STREAM] = percent;
    ready_percent[RECORD_STREAM] = percent;
  endtask

  task automatic lite_transfer(lite_request_t request);
    int done;
    done = lite_done;
    lite_requests.push_back(request);
    while (lite_done == done)
      @(posedge clk);
  endtask

  task automatic lite_write(bit [7:0] address, bit [31:0] value, bit [3:0] strobe = 4'hF, int delay = 0);
    lite_request_t request;
    request.write = 1;
    request.read = 0;
    request.write_address = address;
    request.write_data = value;
    request.write_strobe = strobe;
    request.read_address = 0;
    request.response_delay = delay;
    lite_transfer(request);
  endtask

  task automatic lite_read(bit [7:0] address, output bit [31:0] value, input int delay = 0);
    lite_request_t request;
    request.write = 0;
    request.read = 1;
    request.write_address = 0;
    request.write_data = 0;
    request.write_strobe = 0;
    request.read_address = address;
    request.response_delay = delay;
    lite_transfer(request);
    value = lite_read_value;
  endtask

  task automatic expect_register(bit [7:0] address, bit [31:0] expected, string what = "");
    bit [31:0] value;
    lite_read(address, value);
    if (value !== expected)
      fail($sformatf("register %02h%s reads %h, expected %h", address, what, value, expected));
  endtask

  // Compare registers with the model
  task automatic check_registers();
    $display("cycle %0d: reading back the registers", cycle);
    for (int address = 0; address < 'h60; address += 4)
      expect_register(8'(address), model.read_register(8'(address)));
  endtask

  // Change port enables. The caller keeps start beats, and beats of a port whose packet is closed, away from the change.
  task automatic set_enables(bit [3:0] value);
    lite_write(REG_CONTROL, {28'b0, value});
    wait_cycles(ENABLE_SETTLE);
  endtask

  task automatic bring_up(longint limit);
    watchdog_limit = limit;
    $display("cycle %0d: %s: reset", cycle, test_name);
    wait_cycles(12);
    $asserton;
    wait_cycles(8);
    rst_n_release();
    wait_cycles(4);
    expect_register(REG_VERSION, VERSION_VALUE, " (VERSION)");
    expect_register(REG_CONFIG, 32'(ORDER_DEPTH), " (CONFIG)");
    expect_register(REG_CONTROL, 0, " (CONTROL)");
  endtask

  task automatic rst_n_release();
    core_release_phase = CHANGE_ANY_EDGE;
    lite_release_phase = CHANGE_ANY_EDGE;
    core_low_left = 0;
    lite_low_left = 0;
    wait_cycles(2);
  endtask

  task automatic end_test();
    $display("cycle %0d: %s: draining", cycle, test_name);
    set_ready(READY_HIGH, READY_HIGH);
    wait_drained();
    wait_cycles(40);
    check_registers();
    for (int port = 0; port < PORTS; port++)
      if (gated_cycles[port] > 0)
        $display("port %0d waited %0d cycles for the buffer occupancy to settle", port, gated_cycles[port]);
    finish_run();
  endtask

  // Run the sustained workload
  task automatic test_workload();
    int frames;
    frames = 400;
    bring_up(frames * 6 + 2000);
    set_enables(4'hF);
    set_ready(READY_HIGH, READY_HIGH);
    $display("cycle %0d: workload: %0d 64-byte frames on each port", cycle, frames);
    intact_deadline = cycle + 6 * frames + 2;
    for (int port = 0; port < PORTS; port++)
      repeat (frames)
        stimulus.queue_frame(port, 64);
    wait_ingress();
    wait_drained();
    $display("FIGURE line_rate_pct %0d", 100 * intact_in_time / (PORTS * frames));
    if (intact_in_time != PORTS * frames)
      fail($sformatf("%0d of %0d frames delivered intact at line rate", intact_in_time, PORTS * frames));
    end_test();
  endtask

  // Measure the drain rate
  task automatic test_drain();
    int backlog;
    int total;
    int percent;
    backlog = model.lane_packets - 8 < 96 ? model.lane_packets - 8 : 96;
    bring_up(6 * backlog + 3000);
    set_enables(4'hF);
    set_ready(READY_LOW, READY_LOW);
    $display("cycle %0d: drain: building a backlog of %0d packets on each port", cycle, backlog);
    for (int port = 0; port < PORTS; port++)
      repeat (backlog)
        stimulus.queue_frame(port, 64);
    wait_ingress();
    wait_cycles(64);

    $display("cycle %0d: drain: tready raised", cycle);
    total = PORTS * backlog;
    for (int stream = 0; stream < 2; stream++) begin
      delivery_goal[stream] = delivered[stream] + total;
      measured_ready[stream] = 0;
      measured_beats[stream] = 0;
      measuring[stream] = 1;
    end
    stall_cycle[PACKET_STREAM] = cycle + total / 2;
    stall_cycle[RECORD_STREAM] = cycle + total / 3;
    set_ready(READY_HIGH, READY_HIGH);
    while (measuring[PACKET_STREAM] || measuring[RECORD_STREAM])
      @(posedge clk);
    percent = measured_ready[PACKET_STREAM] > 0 ? 100 * measured_beats[PACKET_STREAM] / measured_ready[PACKET_STREAM] : 0;
    $display("drain: packet stream %0d beats in %0d ready cycles, record stream %0d in %0d", measured_beats[PACKET_STREAM],
             measured_ready[PACKET_STREAM], measured_beats[RECORD_STREAM], measured_ready[RECORD_STREAM]);
    $display("FIGURE drain_rate_pct %0d", percent);
    if (measured_beats[PACKET_STREAM] != total)
      fail("drain measurement did not cover the backlog");
    if (measured_beats[RECORD_STREAM] < measured_ready[RECORD_STREAM])
      fail("record stream drains at less than one record a cycle");
    end_test();
  endtask

  // Measure the idle latency
  task automatic test_latency();
    int worst;
    bring_up(3000);
    set_enables(4'hF);
    set_ready(READY_HIGH, READY_HIGH);
    for (int port = 0; port < PORTS; port++)
      for (int length = 0; length <= 64; length += 64) begin
        int measured;
        measured = latencies.size();
        stimulus.queue_frame(port, length);
        wait_drained();
        wait_cycles(20);
        if (latencies.size() != measured + 1)
          fail("latency not measured");
        else
          $display("latency: port %0d, %0d bytes: %0d cycles", port, length, latencies[measured]);
      end
    worst = 0;
    foreach (latencies[index])
      if (latencies[index] > worst)
        worst = latencies[index];
    $display("FIGURE idle_latency_cycles %0d", worst);
    if (worst > LATENCY_LIMIT)
      fail($sformatf("idle latency %0d cycles, limit %0d", worst, LATENCY_LIMIT));
    if (latencies.size() != 2 * PORTS)
      fail("latency measured on too few packets");
    end_test();
  endtask

  // Mix frame sizes
  task automatic test_mixed();
    int cuts;
    bring_up(14000);
    set_enables(4'hF);
    set_ready(READY_RANDOM, READY_RANDOM, 60);
    $display("cycle %0d: mixed: frames of 64, 65, 96 and 1518 bytes", cycle);
    for (int port = 0; port < PORTS; port++)
      repeat (40)
        stimulus.queue_frame(port, stimulus.mixed_length(), $urandom_range(1), $urandom_range(2));
    wait_ingress();

    $display("cycle %0d: mixed: 8300-byte frames into empty lanes, then normal traffic", cycle);
    wait_drained();
    for (int port = 0; port < PORTS; port++) begin
      stimulus.queue_frame(port, 8300);
      stimulus.queue_frame(port, 0);
      repeat (6)
        stimulus.queue_frame(port, stimulus.mixed_length(), 0, $urandom_range(2));
    end
    wait_ingress();
    set_ready(READY_RANDOM, READY_RANDOM, 80);
    for (int port = 0; port < PORTS; port++)
      repeat (24)
        stimulus.queue_frame(port, stimulus.mixed_length(), 0, $urandom_range(3));
    wait_ingress();
    for (int port = 0; port < PORTS; port++)
      if (model.lanes[port].truncations != 1)
        fail($sformatf("port %0d: %0d truncations, expected the one of the long frame", port, model.lanes[port].truncations));

    $display("cycle %0d: mixed: full buffer with a one-word oldest packet, new word needed around its release", cycle);
    set_ready(READY_HIGH, READY_HIGH);
    cuts = 0;
    for (int offset = 0; offset < 14; offset++) begin
      int cut;
      free_margin_round((offset + 1) % PORTS, offset % PORTS, offset, cut);
      cuts += cut;
    end
    $display("mixed: %0d of 14 one-word packets cut at the full buffer", cuts);
    if (cuts == 0 || cuts == 14)
      fail("the sweep did not cross the release of the oldest packet");
    end_test();
  endtask

  // Fill port's buffer behind an open packet on blocker, then close it and start a one-word packet offset cycles later
  task automatic free_margin_round(int blocker, int port, int offset, output int cut);
    int earlier;
    wait_drained();
    stimulus.append_partial(blocker, 2);
    wait_port(blocker);
    model.lanes[port].release_known = 1;
    stimulus.queue_frame(port, 64);
    repeat (5)
      stimulus.queue_frame(port, 1518);
    stimulus.queue_frame(port, 448);
    wait_port(port);
    wait_cycles(8);
    if (model.lanes[port].held_words(1) != LANE_WORDS || model.lanes[port].held[0].words() != 1)
      fail($sformatf("port %0d: %0d words held, expected a full buffer", port, model.lanes[port].held_words(1)));

    // Leave the grant of the new word open, since the bench cannot know the edge of the release
    earlier = model.lanes[port].truncations;
    model.lanes[port].release_known = 0;
    model.lanes[port].tolerant = 1;
    stimulus.queue[blocker].push_back(stimulus.with_byte(stimulus.idle_beat(), 0, CMD_TERMINATE, 1));
    stimulus.queue[blocker].push_back(stimulus.next_record(blocker));
    stimulus.queue_gap(port, offset);
    stimulus.queue_frame(port, 64);
    wait_drained();
    model.lanes[port].tolerant = 0;
    cut = model.lanes[port].truncations - earlier;
  endtask

  // Break the stream rules
  task automatic test_rules();
    bring_up(9000);
    set_enables(4'hF);
    set_ready(READY_RANDOM, READY_RANDOM, 70);
    $display("cycle %0d: rules: %0d kinds of rule break on every port", cycle, BREAK_KINDS);
    for (int port = 0; port < PORTS; port++) begin
      stimulus.queue_frame(port, 64);
      for (int step = 0; step < BREAK_KINDS; step++) begin
        stimulus.queue_break(port, (step + 5 * port) % BREAK_KINDS);
        stimulus.queue_gap(port, $urandom_range(2));
        stimulus.queue_frame(port, $urandom_range(80), 0, $urandom_range(2));
      end
    end
    wait_ingress();
    for (int port = 0; port < PORTS; port++)
      if (model.lanes[port].rule_breaks < BREAK_KINDS)
        fail($sformatf("port %0d: only %0d rule breaks seen", port, model.lanes[port].rule_breaks));
    end_test();
  endtask

  // Test admission. A backlog on the blocker port holds the egress, so that no other lane releases a word.
  task automatic admission_round(int blocker, int filler, int limited, int toggled);
    bit [3:0] others;
    $display("cycle %0d: admission: blocker %0d, full buffer %0d, packet limit %0d, enable changes %0d", cycle, blocker, filler,
             limited, toggled);
    wait_drained();
    set_ready(READY_LOW, READY_LOW);
    repeat (30)
      stimulus.queue_frame(blocker, 256);
    wait_port(blocker);
    wait_cycles(16);
    for (int port = 0; port < PORTS; port++)
      model.lanes[port].release_known = port != blocker;

    // Fill one buffer
    repeat (5)
      stimulus.queue_frame(filler, 1518);
    stimulus.queue_frame(filler, 1518);
    stimulus.queue_frame(filler, 64);
    stimulus.queue_frame(filler, 0);
    stimulus.queue_frame(filler, 100);

    // Reach the packet limit
    repeat (model.lane_packets + 2)
      stimulus.queue_frame(limited, 0);
    stimulus.queue_frame(limited, 64);

    // Disable mid-packet and enable during the tail
    others = 4'hF & ~(4'h1 << toggled);
    stimulus.append_partial(toggled, 5);
    wait_port(toggled);
    set_enables(others);
    repeat (80)
      stimulus.queue[toggled].push_back(stimulus.data_beat());
    stimulus.queue[toggled].push_back(stimulus.with_byte(stimulus.idle_beat(), 2, CMD_TERMINATE, 1));
    stimulus.queue[toggled].push_back(stimulus.next_record(toggled));
    set_enables(4'hF);
    stimulus.queue_frame(toggled, 64);
    wait_port(toggled);

    // Enable during a packet that started disabled
    set_enables(others);
    stimulus.queue_frame(toggled, 1518);
    wait_cycles(10);
    set_enables(4'hF);
    stimulus.queue_frame(toggled, 65);
    wait_port(toggled);

    // Send to a disabled port
    set_enables(others);
    stimulus.queue_frame(toggled, 64);
    stimulus.queue_break(toggled, 12);
    stimulus.queue_frame(toggled, 0);
    stimulus.queue_break(toggled, 0);
    stimulus.queue_frame(toggled, 200);
    wait_port(toggled);
    for (int index = 0; index < 3; index++)
      expect_register(8'(REG_PACKETS + 16 * index + 4 * toggled), model.read_register(8'(REG_PACKETS + 16 * index + 4 * toggled)));
    set_enables(4'hF);
    stimulus.queue_frame(toggled, 64);

    wait_ingress();
    wait_cycles(16);
    if (model.lanes[filler].truncations != 3)
      fail($sformatf("port %0d: %0d truncations, expected 3", filler, model.lanes[filler].truncations));
    if (model.lanes[limited].refusals != 3)
      fail($sformatf("port %0d: %0d refusals, expected 3", limited, model.lanes[limited].refusals));
    if (model.lanes[toggled].forced_closes != 1)
      fail($sformatf("port %0d: %0d forced closes, expected 1", toggled, model.lanes[toggled].forced_closes));
    set_ready(READY_HIGH, READY_HIGH);
    wait_drained();
    for (int port = 0; port < PORTS; port++) begin
      model.lanes[port].release_known = 0;
      model.lanes[port].truncations = 0;
      model.lanes[port].refusals = 0;
      model.lanes[port].forced_closes = 0;
    end
    check_registers();
  endtask

  // Test admission on every lane in every role
  task automatic test_admission();
    bring_up(16000);
    set_enables(4'hF);
    set_ready(READY_HIGH, READY_HIGH);
    for (int port = 0; port < PORTS; port++)
      repeat (3)
        stimulus.queue_frame(port, stimulus.mixed_length());
    admission_round(3, 0, 1, 2);
    admission_round(0, 1, 2, 3);
    admission_round(1, 2, 3, 0);
    admission_round(2, 3, 0, 1);
    for (int port = 0; port < PORTS; port++)
      stimulus.queue_frame(port, 64);
    end_test();
  endtask

  function automatic bit contains(string text, string part);
    for (int index = 0; index + part.len() <= text.len(); index++)
      if (text.substr(index, index + part.len() - 1) == part)
        return 1;
    return 0;
  endfunction

  // Find the macro models of every lane's packet buffer among those enrolled for upsets.
  // Netlists keep the hierarchy in escaped names, and sign-off's flattening prefixes instance names, so the
  // names are matched by their parts.
  function automatic bit find_buffer_macros();
    bit found;
    found = 1;
    for (int lane = 0; lane < PORTS; lane++)
      for (int macro = 0; macro <= GROUPS; macro++) begin
        int hits;
        hits = 0;
        foreach (fakeregfile_128x64_upsets::names[slot])
          if (contains(fakeregfile_128x64_upsets::names[slot], $sformatf("u_lane%0d.", lane))
              && contains(fakeregfile_128x64_upsets::names[slot], $sformatf("u_packet_buffer.g_macro[%0d].", macro))) begin
            buffer_slots[lane][macro] = slot;
            hits++;
          end
        if (hits != 1) begin
          fail($sformatf("lane %0d: %0d of %0d macro models are macro %0d of its packet buffer", lane, hits,
                         fakeregfile_128x64_upsets::names.size(), macro));
          found = 0;
        end
      end
    return found;
  endfunction

  // Invert bits of a stored word in the macros and in the model
  function automatic void place_upset(int lane, int address, word_upset_t upset);
    model.lanes[lane].placed_upsets[address] = upset;
    for (int macro = 0; macro <= GROUPS; macro++)
      if (upset[64*macro +: 64] != 0)
        fakeregfile_128x64_upsets::place(buffer_slots[lane][macro], 7'(address), upset[64*macro +: 64]);
  endfunction

  function automatic void clear_upsets();
    fakeregfile_128x64_upsets::clear();
    for (int lane = 0; lane < PORTS; lane++)
      model.lanes[lane].placed_upsets.delete();
  endfunction

  function automatic word_upset_t data_upset(int group, int position);
    word_upset_t upset;
    upset = '0;
    upset[64*group + position] = 1;
    return upset;
  endfunction

  function automatic word_upset_t check_upset(int group, int position);
    word_upset_t upset;
    upset = '0;
    upset[512 + 8*group + position] = 1;
    return upset;
  endfunction

  // List the upset words of a round. Round 0 upsets every data column of every group, all groups at once.
  // Round 1 upsets check bits in every group, then one or two bits of one group at a time, then several groups.
  function automatic void round_upsets(int lane, int round, ref word_upset_t words[$]);
    word_upset_t upset;
    words.delete();
    if (round == 0) begin
      for (int column = 0; column < 64; column++) begin
        upset = '0;
        for (int group = 0; group < GROUPS; group++)
          upset |= data_upset(group, (column + 8*group + lane) % 64);
        words.push_back(upset);
      end
      return;
    end
    for (int position = 0; position < 8; position++) begin
      upset = '0;
      for (int group = 0; group < GROUPS; group++)
        upset |= check_upset(group, (position + group + lane) % 8);
      words.push_back(upset);
    end
    for (int group = 0; group < GROUPS; group++) begin
      int first;
      int second;
      int check;
      first = (13*group + 5*lane + 1) % 64;
      second = (first + 17 + group) % 64;
      check = (group + lane) % 8;
      words.push_back(data_upset(group, first));
      words.push_back(check_upset(group, check));
      words.push_back(data_upset(group, first) | data_upset(group, second));
      words.push_back(data_upset(group, second) | check_upset(group, (check + 5) % 8));
      words.push_back(check_upset(group, check) | check_upset(group, (check + 3) % 8));
    end
    for (int group = 0; group < 4; group++)
      words.push_back(data_upset(group, 9*group + lane) | data_upset(group + 4, 2*group) | check_upset(group + 4, group));
    upset = '0;
    for (int group = 0; group < GROUPS; group++)
      upset |= data_upset(group, 63 - group) | data_upset(group, lane + group);
    words.push_back(upset);
  endfunction

  // Place a round's upsets at the words that each lane writes next, send packets over exactly those words and drain
  task automatic upset_round(int round);
    word_upset_t words [$];
    int placed [PORTS];
    wait_drained();
    for (int lane = 0; lane < PORTS; lane++) begin
      int left;
      round_upsets(lane, round, words);
      foreach (words[index])
        place_upset(lane, (model.lanes[lane].next_word + index) % LANE_WORDS, words[index]);
      placed[lane] = words.size();
      model.lanes[lane].upsets_stored = 0;
      left = words.size();
      while (left > 0) begin
        int count;
        count = left < 12 + lane ? left : 12 + lane;
        stimulus.queue_frame(lane, WORD_BYTES * count - (5 * lane + round) % WORD_BYTES, 0, $urandom_range(2));
        left -= count;
      end
    end
    wait_ingress();
    wait_drained();
    clear_upsets();
    for (int lane = 0; lane < PORTS; lane++) begin
      if (model.lanes[lane].upsets_stored != placed[lane])
        fail($sformatf("lane %0d: %0d of %0d upset words were written by the lane", lane, model.lanes[lane].upsets_stored,
                       placed[lane]));
      expect_register(8'(REG_ECC_CORRECTED + 4 * lane), model.lanes[lane].ecc_corrected, $sformatf(" (ECC_CORRECTED[%0d])", lane));
      expect_register(8'(REG_ECC_UNCORRECTABLE + 4 * lane), model.lanes[lane].ecc_uncorrectable,
                      $sformatf(" (ECC_UNCORRECTABLE[%0d])", lane));
      $display("ecc: lane %0d: %0d upset words read, ECC_CORRECTED %0d, ECC_UNCORRECTABLE %0d", lane, placed[lane],
               model.lanes[lane].ecc_corrected, model.lanes[lane].ecc_uncorrectable);
    end
  endtask

  task automatic arm(int lane, bit double_error);
    lite_write(REG_INJECT, 32'h100 | (double_error << 4) | lane);
  endtask

  // Test error injection
  task automatic test_ecc();
    bring_up(12000);
    set_enables(4'hF);
    set_ready(READY_HIGH, READY_HIGH);

    $display("cycle %0d: ecc: single and double injection on every lane", cycle);
    for (int kind = 0; kind < 2; kind++) begin
      for (int lane = 0; lane < PORTS; lane++) begin
        arm(lane, kind);
        wait_cycles(ENABLE_SETTLE);
      end
      for (int lane = 0; lane < PORTS; lane++) begin
        stimulus.queue_frame(lane, 200);
        stimulus.queue_frame(lane, 64);
      end
      wait_drained();
    end

    // Send empty packets while armed. Lane 0's cut frame holds the egress, so every buffer stays full.
    $display("cycle %0d: ecc: empty packets while injection is armed", cycle);
    set_ready(READY_LOW, READY_LOW);
    for (int lane = 0; lane < PORTS; lane++)
      stimulus.queue_frame(lane, 8300);
    wait_ingress();
    wait_cycles(16);
    for (int lane = 0; lane < PORTS; lane++)
      model.lanes[lane].release_known = 1;
    for (int lane = 0; lane < PORTS; lane++) begin
      arm(lane, 1);
      wait_cycles(ENABLE_SETTLE);
    end
    for (int lane = 0; lane < PORTS; lane++) begin
      stimulus.queue_frame(lane, 64);
      stimulus.queue_frame(lane, 0);
      stimulus.queue_frame(lane, 1);
    end
    wait_ingress();
    wait_cycles(16);
    set_ready(READY_HIGH, READY_HIGH);
    wait_drained();
    for (int lane = 0; lane < PORTS; lane++) begin
      model.lanes[lane].release_known = 0;
      if (!model.lanes[lane].armed)
        fail($sformatf("lane %0d: injection not left armed by empty packets", lane));
    end
    for (int lane = 0; lane < PORTS; lane++)
      stimulus.queue_frame(lane, 130);
    wait_drained();

    // Arm at several offsets while long frames stream, to catch a request taken twice
    $display("cycle %0d: ecc: injection armed while frames stream", cycle);
    for (int lane = 0; lane < PORTS; lane++)
      stimulus.queue_frame(lane, 6000);
    wait_cycles(12);
    for (int step = 0; step < 6; step++) begin
      int lane;
      lane = step % PORTS;
      wait_cycles(step % 4);
      model.lanes[lane].hidden_arm = 1;
      arm(lane, 0);
      wait_cycles(30);
      model.lanes[lane].hidden_arm = 0;
    end
    wait_ingress();
    for (int lane = 0; lane < PORTS; lane++)
      if (model.lanes[lane].ecc_uncorrectable != 2 || model.lanes[lane].ecc_corrected < 1)
        fail($sformatf("lane %0d: injections not all seen", lane));

    // Upset stored words in the packet buffer macros
    $display("cycle %0d: ecc: %0d macro models enrolled for upsets", cycle, fakeregfile_128x64_upsets::names.size());
    if (!find_buffer_macros())
      finish_run();
    set_ready(READY_RANDOM, READY_RANDOM, 80);
    $display("cycle %0d: ecc: single upsets in every data column of every group", cycle);
    upset_round(0);
    $display("cycle %0d: ecc: check bit upsets, then single and double upsets one group at a time", cycle);
    upset_round(1);
    end_test();
  endtask

  // Test the registers
  task automatic test_registers();
    bit [31:0] value;
    bit [31:0] previous;
    bit [31:0] first;
    lite_request_t request;
    bring_up(8000);
    $display("cycle %0d: registers: reset values", cycle);
    for (int address = 0; address < 256; address += 4)
      if (address < 'h60 || address % 32 == 0 || address == 'hFC)
        expect_register(8'(address), model.read_register(8'(address)));

    $display("cycle %0d: registers: writes and strobes", cycle);
    lite_write(REG_CONTROL, 32'hFFFF_FFFF);
    expect_register(REG_CONTROL, 32'hF, " (CONTROL, all ones written)");
    lite_write(REG_CONTROL, 32'h0, 4'h0);
    expect_register(REG_CONTROL, 32'hF, " (CONTROL, no strobe)");
    lite_write(REG_CONTROL, 32'h0, 4'hE);
    expect_register(REG_CONTROL, 32'hF, " (CONTROL, byte 0 not strobed)");
    lite_write(REG_CONTROL, 32'h6, 4'h1);
    expect_register(REG_CONTROL, 32'h6);
    lite_write(REG_INJECT, 32'hFFFF_FEFF);
    expect_register(REG_INJECT, 32'h13, " (INJECT, all ones but arm)");
    lite_write(REG_INJECT, 32'h0000_0001, 4'hE);
    expect_register(REG_INJECT, 32'h13, " (INJECT, byte 0 not strobed)");
    lite_write(REG_INJECT, 32'hFFFF_FE01, 4'h1);
    expect_register(REG_INJECT, 32'h01);
    for (int address = 0; address < 'h60; address += 4)
      if (address != REG_CONTROL && address != REG_INJECT)
        lite_write(8'(address), 32'hFFFF_FFFF);
    lite_write(8'h80, 32'hFFFF_FFFF);
    lite_write(8'hFC, 32'hFFFF_FFFF);
    check_registers();
    expect_register(8'h80, 0);

    $display("cycle %0d: registers: write and read presented together", cycle);
    request.write = 1;
    request.read = 1;
    request.write_address = REG_CONTROL;
    request.write_data = 32'h9;
    request.write_strobe = 4'hF;
    request.read_address = REG_CONTROL;
    request.response_delay = 0;
    lite_transfer(request);
    if (lite_read_value !== 32'h9)
      fail($sformatf("read presented with a write returns %h, expected the written 9", lite_read_value));
    request.write_address = REG_INJECT;
    request.write_data = 32'h12;
    request.read_address = REG_INJECT;
    request.response_delay = 3;
    lite_transfer(request);
    if (lite_read_value !== 32'h12)
      fail($sformatf("read presented with a write returns %h, expected 12", lite_read_value));

    $display("cycle %0d: registers: slow bready and rready", cycle);
    lite_write(REG_CONTROL, 32'h0, 4'hF, 4);
    lite_read(REG_CONTROL, value, 5);
    if (value !== 0)
      fail("CONTROL not cleared");

    // Arm through byte 1 alone
    $display("cycle %0d: registers: injection armed through byte 1 alone", cycle);
    set_enables(4'hF);
    set_ready(READY_HIGH, READY_HIGH);
    lite_write(REG_INJECT, 32'h0000_0100, 4'h2);
    wait_cycles(ENABLE_SETTLE);
    lite_write(REG_INJECT, 32'h0000_0101, 4'h1);
    wait_cycles(ENABLE_SETTLE);
    for (int port = 0; port < PORTS; port++)
      stimulus.queue_frame(port, 70);
    wait_drained();
    expect_register(8'(REG_ECC_UNCORRECTABLE + 8), 1, " (ECC_UNCORRECTABLE[2])");

    // Read a counter while it counts
    $display("cycle %0d: registers: counter reads while it counts", cycle);
    model.lanes[1].keep_events = 1;
    for (int index = 0; index < 90; index++)
      stimulus.queue_frame(1, 0, 0, index % 3);
    first = model.lanes[1].packets;
    previous = first;
    for (int index = 0; index < 14; index++) begin
      int lower;
      int upper;
      lite_read(8'(REG_PACKETS + 4), value);
      lower = 0;
      upper = 0;
      foreach (model.lanes[1].packet_events[event_index]) begin
        if (model.lanes[1].packet_events[event_index] + COUNTER_DELAY_MAX <= lite_read_taken)
          lower++;
        if (model.lanes[1].packet_events[event_index] + COUNTER_DELAY_MIN <= lite_read_answered)
          upper++;
      end
      if (value < lower || value > upper || value < previous)
        fail($sformatf("PACKETS[1] read %0d, expected %0d to %0d, not below %0d", value, lower, upper, previous));
      previous = value;
      wait_cycles(index % 3);
    end
    if (previous == first || previous == model.lanes[1].packets)
      fail("counter reads did not overlap the counting");
    wait_ingress();
    end_test();
  endtask

  // Wait for a random point in the traffic
  task automatic wait_mid_traffic();
    wait_cycles(40 + $urandom_range(30));
  endtask

  task automatic core_reset(int cycles, int phase);
    core_release_phase = phase;
    core_reset_request = cycles;
    while (rst_n)
      @(posedge clk);
    while (!rst_n)
      @(posedge clk);
    $display("cycle %0d: rst_n released", cycle);
  endtask

  // Check registers after a clk reset
  task automatic check_after_core_reset();
    while (dma_reset)
      @(posedge clk);
    wait_cycles(2);
    check_registers();
  endtask

  task automatic test_reset_core();
    lite_request_t request;
    bring_up(12000);
    set_enables(4'hF);
    set_ready(READY_RANDOM, READY_RANDOM, 70);

    $display("cycle %0d: reset_core: long reset in mid-traffic, write held across its release at a rising lite_clk", cycle);
    stimulus.queue_traffic(30, 150);
    wait_mid_traffic();
    request.write = 1;
    request.read = 0;
    request.write_address = REG_INJECT;
    request.write_data = 32'h12;
    request.write_strobe = 4'hF;
    request.read_address = 0;
    request.response_delay = 0;
    core_release_phase = CHANGE_AT_LITE_RISE;
    core_reset_request = 12;
    while (rst_n)
      @(posedge clk);
    wait_cycles(4);
    lite_requests.push_back(request);
    while (!rst_n)
      @(posedge clk);
    while (lite_busy || lite_requests.size() > 0)
      @(posedge clk);
    expect_register(REG_INJECT, 32'h12, " (INJECT, written across the reset release)");
    check_after_core_reset();
    wait_ingress();
    wait_cycles(20);
    set_enables(4'hF);

    $display("cycle %0d: reset_core: long reset, write held across its release at a falling lite_clk", cycle);
    stimulus.queue_traffic(20, 150);
    wait_mid_traffic();
    request.write_data = 32'h03;
    core_release_phase = CHANGE_AT_LITE_FALL;
    core_reset_request = 9;
    while (rst_n)
      @(posedge clk);
    wait_cycles(3);
    lite_requests.push_back(request);
    while (!rst_n)
      @(posedge clk);
    while (lite_busy || lite_requests.size() > 0)
      @(posedge clk);
    expect_register(REG_INJECT, 32'h03, " (INJECT, written across the reset release)");
    check_after_core_reset();
    wait_ingress();
    wait_cycles(20);
    set_enables(4'hF);

    $display("cycle %0d: reset_core: transfer presented in the first cycle after the reset", cycle);
    stimulus.queue_traffic(20, 150);
    wait_mid_traffic();
    core_reset(6, CHANGE_AT_LITE_FALL);
    request.write_data = 32'h11;
    lite_requests.push_back(request);
    while (lite_busy || lite_requests.size() > 0)
      @(posedge clk);
    expect_register(REG_INJECT, 32'h11, " (INJECT, written in the first cycle after the reset)");
    check_after_core_reset();
    wait_ingress();
    wait_cycles(20);
    set_enables(4'hF);

    $display("cycle %0d: reset_core: one-cycle rst_n pulse in mid-traffic", cycle);
    stimulus.queue_traffic(20, 150);
    wait_mid_traffic();
    core_reset(1, CHANGE_ANY_EDGE);
    check_after_core_reset();
    wait_ingress();
    wait_cycles(20);
    set_enables(4'hF);

    // Sweep a one-cycle pulse over the reads of flagged words on every lane.
    // A read in flight at the reset must not reach the counters, the streams or the next packet.
    $display("cycle %0d: reset_core: one-cycle pulses swept over reads of flagged words", cycle);
    set_ready(READY_HIGH, READY_HIGH);
    for (int offset = -6; offset <= 4; offset++) begin
      wait_drained();
      for (int lane = 0; lane < PORTS; lane++)
        arm(lane, offset & 1);
      wait_cycles(ENABLE_SETTLE);
      for (int lane = 0; lane < PORTS; lane++) begin
        stimulus.queue_frame(lane, 64);
        stimulus.queue_gap(lane, SWEEP_TAIL);
      end

      // Assert rst_n so that it is first sampled offset edges after the record beats
      while (stimulus.queue[0].size() > SWEEP_TAIL + 1 - offset)
        @(posedge clk);
      core_reset(1, CHANGE_ANY_EDGE);
      check_after_core_reset();
      wait_ingress();
      set_enables(4'hF);
      for (int lane = 0; lane < PORTS; lane++)
        stimulus.queue_frame(lane, 130);
    end
    stimulus.queue_traffic(16, 200);
    wait_ingress();
    end_test();
  endtask

  task automatic lite_reset(int cycles, int assert_phase, int release_phase);
    lite_assert_phase = assert_phase;
    lite_release_phase = release_phase;
    lite_reset_request = cycles;
    while (lite_rst_n)
      @(posedge clk);
    while (!lite_rst_n)
      @(posedge clk);
    $display("cycle %0d: lite_rst_n released", cycle);
  endtask

  task automatic test_reset_lite();
    lite_request_t request;
    bit [31:0] value;
    bring_up(8000);
    set_enables(4'hF);
    set_ready(READY_RANDOM, READY_RANDOM, 70);
    stimulus.queue_traffic(40, 150);

    $display("cycle %0d: reset_lite: reset while a read awaits its response", cycle);
    wait_mid_traffic();
    request.write = 0;
    request.read = 1;
    request.write_address = 0;
    request.write_data = 0;
    request.write_strobe = 0;
    request.read_address = REG_PACKETS;
    request.response_delay = 0;
    lite_requests.push_back(request);
    while (!read_waiting)
      @(posedge clk);
    lite_reset(8, CHANGE_AT_LITE_RISE, CHANGE_AT_LITE_RISE);
    expect_register(REG_CONTROL, 32'hF, " (CONTROL, read in the first cycle after lite_rst_n)");

    $display("cycle %0d: reset_lite: reset while a write awaits its response", cycle);
    wait_mid_traffic();
    request.write = 1;
    request.read = 0;
    request.write_address = REG_CONTROL;
    request.write_data = 32'hF;
    request.write_strobe = 4'hF;
    lite_requests.push_back(request);
    while (!write_waiting)
      @(posedge clk);
    wait_cycles(2);
    lite_reset(2, CHANGE_AT_LITE_FALL, CHANGE_AT_LITE_FALL);
    lite_write(REG_INJECT, 32'h02);
    expect_register(REG_INJECT, 32'h02, " (INJECT, written in the first cycle after lite_rst_n)");

    $display("cycle %0d: reset_lite: reset while a read is presented behind a write", cycle);
    wait_mid_traffic();
    request.read = 1;
    request.read_address = REG_CONTROL;
    request.response_delay = 4;
    lite_requests.push_back(request);
    while (!(write_waiting && read_pending))
      @(posedge clk);
    lite_reset(10, CHANGE_AT_LITE_RISE, CHANGE_AT_LITE_FALL);
    lite_read(REG_CONTROL, value);
    if (value !== 32'hF)
      fail($sformatf("CONTROL %h after lite_rst_n, expected f", value));

    $display("cycle %0d: reset_lite: reset with no transfer", cycle);
    wait_mid_traffic();
    lite_reset(5, CHANGE_AT_LITE_FALL, CHANGE_AT_LITE_RISE);
    check_registers();
    if (lite_aborted != 3)
      fail($sformatf("%0d transfers ended by lite_rst_n, expected 3", lite_aborted));
    wait_ingress();
    end_test();
  endtask

  // Stall the streams
  task automatic test_stalls();
    bring_up(12000);
    set_enables(4'hF);
    set_ready(READY_BURSTY, READY_BURSTY);
    $display("cycle %0d: stalls: long and short stalls on both streams", cycle);
    stimulus.queue_traffic(60, 300);
    wait_ingress();

    $display("cycle %0d: stalls: records back to back while the record stream stalls", cycle);
    set_ready(READY_RANDOM, READY_LOW, 70);
    for (int port = 0; port < PORTS; port++)
      for (int index = 0; index < 70; index++)
        stimulus.queue_frame(port, port == 1 ? 0 : $urandom_range(40), 0, port == 1 ? index % 2 : $urandom_range(2));
    wait_cycles(120);
    for (int step = 0; step < 6; step++) begin
      set_ready(READY_RANDOM, READY_RANDOM, 50);
      wait_cycles(30);
      set_ready(READY_HIGH, READY_LOW);
      wait_cycles(25);
    end
    set_ready(READY_BURSTY, READY_BURSTY);
    wait_ingress();

    $display("cycle %0d: stalls: records queued in a lane behind a full prefetch, release swept", cycle);
    set_ready(READY_HIGH, READY_HIGH);
    for (int offset = 0; offset < 6; offset++)
      overtaking_round((offset + 1) % PORTS, offset % PORTS, offset);
    end_test();
  endtask

  // Hold the queue head with an open packet on blocker while port sends records beyond the prefetch
  task automatic overtaking_round(int blocker, int port, int offset);
    int waiting;
    wait_drained();
    stimulus.append_partial(blocker, 3);
    wait_port(blocker);
    repeat (REC_CREDITS + 3)
      stimulus.queue_frame(port, 0);
    wait_port(port);
    wait_cycles(16);

    // Count the closed packets of port held behind the open one. Nothing has left on either stream since the drain.
    waiting = 0;
    foreach (model.order[index])
      if (model.order[index].port == port && model.order[index].complete)
        waiting++;
    if (model.order.size() == 0 || model.order[0].port != blocker || packet_position != 0 || record_position != 0)
      fail($sformatf("port %0d: open packet of port %0d is not holding the queue head", port, blocker));
    if (waiting < REC_CREDITS + 1)
      fail($sformatf("port %0d: %0d records held, expected more than the %0d prefetch credits", port, waiting, REC_CREDITS));
    $display("stalls: port %0d holds %0d records behind port %0d, release at offset %0d", port, waiting, blocker, offset);

    // Close the head and send more short packets offset cycles later
    stimulus.queue[blocker].push_back(stimulus.with_byte(stimulus.idle_beat(), 0, CMD_TERMINATE, 1));
    stimulus.queue[blocker].push_back(stimulus.next_record(blocker));
    stimulus.queue_gap(port, offset);
    for (int index = 0; index < 6; index++)
      stimulus.queue_frame(port, index % 2);
    wait_ingress();
  endtask

  // Send zero-length and short packets
  task automatic test_zero();
    bring_up(9000);
    set_enables(4'hF);
    set_ready(READY_HIGH, READY_HIGH);
    $display("cycle %0d: zero: back to back on port 0", cycle);
    repeat (20)
      stimulus.queue_frame(0, 0);
    for (int length = 1; length <= 130; length++)
      stimulus.queue_frame(0, length);
    wait_ingress();

    $display("cycle %0d: zero: starts in one cycle on several ports", cycle);
    set_ready(READY_RANDOM, READY_RANDOM, 80);
    for (int step = 0; step < 60; step++) begin
      int length;
      int used;
      length = $urandom_range(130);
      used = $urandom_range(15, 1);
      for (int port = 0; port < PORTS; port++)
        if (used[port] || step % 4 == 0)
          stimulus.queue_frame(port, step % 3 == 0 ? 0 : length);
        else
          stimulus.queue_frame(port, $urandom_range(130), 0, $urandom_range(2));
      wait_ingress();
    end
    if (model.shared_start_cycles < 20 || model.four_start_cycles < 10)
      fail($sformatf("only %0d cycles with starts on several ports, %0d on all four", model.shared_start_cycles, model.four_start_cycles));
    $display("zero: %0d cycles with starts on several ports, %0d on all four", model.shared_start_cycles, model.four_start_cycles);
    end_test();
  endtask

  // Run the test named by plusarg
  initial begin
    int seed;
    model = new(ORDER_DEPTH);
    stimulus = new();
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    case (test_name)
      "workload": test_workload();
      "drain": test_drain();
      "latency": test_latency();
      "mixed": test_mixed();
      "rules": test_rules();
      "admission": test_admission();
      "ecc": test_ecc();
      "registers": test_registers();
      "reset_core": test_reset_core();
      "reset_lite": test_reset_lite();
      "stalls": test_stalls();
      "zero": test_zero();
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
  end

endmodule
