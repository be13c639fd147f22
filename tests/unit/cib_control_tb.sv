// Control unit testbench
module cib_control_tb;

  import cib_pkg::*;

  localparam int TIMEOUT_CYCLES = 400;
  localparam int RESPONSE_EDGES = 6;

  // Clocks
  // lite_clk toggles on every clk rising edge, so its rising edges fall on the even clk edges.
  logic clk = 1'b0;
  logic lite_clk = 1'b0;

  initial begin
    forever begin
      #5;
      clk = 1'b1;
      lite_clk = !lite_clk;
      #5;
      clk = 1'b0;
    end
  end

  function automatic int edge_index();
    return int'(($time - 5) / 10);
  endfunction

  // Device under test
  logic        rst_n = 1'b0;
  logic        lite_rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  s_axil_awaddr = 8'd0;
  logic        s_axil_awvalid = 1'b0;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata = 32'd0;
  logic [3:0]  s_axil_wstrb = 4'd0;
  logic        s_axil_wvalid = 1'b0;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready = 1'b0;
  logic [7:0]  s_axil_araddr = 8'd0;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready = 1'b0;
  logic [3:0]  lane_rst;
  logic        core_rst;
  logic [3:0]  port_enable;
  logic [3:0]  inject;
  logic        inject_double;
  logic [3:0]  ev_packet = 4'd0;
  logic [3:0]  ev_truncated = 4'd0;
  logic [3:0]  ev_error = 4'd0;
  logic [3:0]  ev_ecc_corrected = 4'd0;
  logic [3:0]  ev_ecc_uncorrectable = 4'd0;

  cib_control dut (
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

  // Error reporting
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at clk edge %0d: %s", edge_index(), message);
    end
  endfunction

  // Reference state of the register block
  logic [3:0]            model_enable;
  logic [1:0]            model_lane;
  logic                  model_double;
  logic [3:0]            model_inject;
  logic [4:0][3:0][31:0] model_counter;
  logic [4:0][3:0]       model_event_seen;
  bit                    model_valid = 1'b0;

  // Transfer seen at the ports
  bit          pending = 1'b0;
  bit          pending_write;
  int          pending_edge;
  logic [5:0]  pending_word;
  logic [31:0] pending_data;
  logic [3:0]  pending_strobe;
  logic [31:0] pending_read_value;
  bit          take_due = 1'b0;
  bit          ready_seen = 1'b0;
  int          handshake_edge = -1;
  int          handshakes = 0;
  int          responses = 0;
  int          cancelled = 0;
  int          inject_pulses [4] = '{0, 0, 0, 0};
  int          double_pulses = 0;

  // Reset sequence seen at the ports
  bit          lane_reset_seen = 1'b0;
  bit          core_reset_seen = 1'b0;
  int          lane_reset_run = 0;
  int          core_reset_run = 0;
  int          core_reset_rises = 0;
  bit          core_reset_before = 1'b0;
  bit          lite_in_reset;

  function automatic logic [31:0] model_read(logic [5:0] word);
    logic [3:0] kind;
    kind = word[5:2] - 4'd1;
    case (word)
      6'h00: return 32'h0001_0000;
      6'h01: return 32'(ORDER_DEPTH);
      6'h02: return {28'd0, model_enable};
      6'h03: return {27'd0, model_double, 2'd0, model_lane};
      default: begin
        if (kind < 4'd5) begin
          return model_counter[kind][word[1:0]];
        end
        return 32'd0;
      end
    endcase
  endfunction

  // Check every clk edge
  // All values below are sampled before the edge, as the design sees them.
  always @(posedge clk) begin
    int        this_edge;
    bit        write_handshake;
    bit        read_handshake;
    bit        lane_now;
    logic [1:0] lane_next;
    logic       double_next;
    logic [3:0] inject_next;

    this_edge = edge_index();
    lite_in_reset = dut.u_reset.lite_reset;

    // Skip the edges before the reset synchronizers have filled
    if (this_edge >= 7) begin

      // Check the lane and core resets
      if (lane_rst != 4'b0000 && lane_rst != 4'b1111) begin
        fail($sformatf("lane resets differ: %b", lane_rst));
      end
      lane_now = lane_rst[0];
      if (lane_now) begin
        lane_reset_run++;
      end else if (lane_reset_seen) begin
        if (lane_reset_run < 4) begin
          fail($sformatf("lane reset lasted %0d cycles", lane_reset_run));
        end
        lane_reset_run = 0;
      end
      if (core_rst) begin
        if (!core_reset_seen) begin
          core_reset_rises++;
        end
        core_reset_run++;
      end else if (core_reset_seen) begin
        if (core_reset_run < 4) begin
          fail($sformatf("core reset lasted %0d cycles", core_reset_run));
        end
        if (lane_reset_seen) begin
          fail("core_rst fell no later than lane_rst");
        end
        core_reset_run = 0;
      end
      lane_reset_seen = lane_now;
      core_reset_seen = core_rst;

      // Check ready against both resets
      if (ready_seen && core_rst) begin
        fail("register block in reset in the clk cycle after a ready cycle");
      end
      ready_seen = 1'b0;

      // Compare the register outputs
      if (model_valid) begin
        if (port_enable !== model_enable) begin
          fail($sformatf("port_enable %b, expected %b", port_enable, model_enable));
        end
        if (inject !== model_inject) begin
          fail($sformatf("inject %b, expected %b", inject, model_inject));
        end
        if (inject_double !== model_double) begin
          fail($sformatf("inject_double %b, expected %b", inject_double, model_double));
        end
      end
      for (int port = 0; port < 4; port++) begin
        if (inject[port] === 1'b1) begin
          inject_pulses[port]++;
          if (inject_double === 1'b1) begin
            double_pulses++;
          end
        end
      end

      // Step the register model
      if (core_rst) begin
        if (take_due) begin
          fail("request taken while the register block is in reset");
        end
        model_enable = 4'd0;
        model_lane = 2'd0;
        model_double = 1'b0;
        model_inject = 4'd0;
        model_counter = '0;
        model_valid = 1'b1;
      end else begin
        inject_next = 4'd0;
        if (take_due && !pending_write) begin
          pending_read_value = model_read(pending_word);
        end
        for (int kind = 0; kind < 5; kind++) begin
          for (int port = 0; port < 4; port++) begin
            model_counter[kind][port] += 32'(model_event_seen[kind][port]);
          end
        end
        if (take_due && pending_write) begin
          if (pending_word == 6'h02 && pending_strobe[0]) begin
            model_enable = pending_data[3:0];
          end
          if (pending_word == 6'h03) begin
            lane_next = pending_strobe[0] ? pending_data[1:0] : model_lane;
            double_next = pending_strobe[0] ? pending_data[4] : model_double;
            model_lane = lane_next;
            model_double = double_next;
            if (pending_strobe[1] && pending_data[8]) begin
              inject_next = 4'b0001 << lane_next;
            end
          end
        end
        model_inject = inject_next;
      end
      model_event_seen = {ev_ecc_uncorrectable, ev_ecc_corrected, ev_error, ev_truncated, ev_packet};
      take_due = 1'b0;

      // Check the register port on lite_clk edges
      if (this_edge % 2 == 0) begin
        write_handshake = s_axil_awvalid && s_axil_awready && s_axil_wvalid && s_axil_wready;
        read_handshake = s_axil_arvalid && s_axil_arready;

        if (s_axil_awready !== s_axil_wready) begin
          fail("awready and wready differ");
        end
        if ((s_axil_awready || s_axil_arready) && (core_rst || lite_in_reset)) begin
          fail("ready raised while a domain is in reset");
        end
        if ((s_axil_awready || s_axil_arready) && core_reset_before) begin
          fail("ready raised while the register block is in reset");
        end
        if (s_axil_awready || s_axil_arready) begin
          ready_seen = 1'b1;
        end

        // Write responses
        if (s_axil_bvalid) begin
          if (!pending || !pending_write || this_edge < pending_edge + RESPONSE_EDGES) begin
            fail("unexpected bvalid");
          end
          if (s_axil_bresp !== 2'b00) begin
            fail("bresp not OKAY");
          end
          if (s_axil_bready) begin
            pending = 1'b0;
            responses++;
          end
        end else if (pending && pending_write && this_edge >= pending_edge + RESPONSE_EDGES) begin
          fail($sformatf("bvalid low %0d clk edges after the handshake", this_edge - pending_edge));
        end

        // Read responses
        if (s_axil_rvalid) begin
          if (!pending || pending_write || this_edge < pending_edge + RESPONSE_EDGES) begin
            fail("unexpected rvalid");
          end else if (s_axil_rdata !== pending_read_value) begin
            fail($sformatf("read of word %0h returned %h, expected %h", pending_word, s_axil_rdata, pending_read_value));
          end
          if (s_axil_rresp !== 2'b00) begin
            fail("rresp not OKAY");
          end
          if (s_axil_rready) begin
            pending = 1'b0;
            responses++;
          end
        end else if (pending && !pending_write && this_edge >= pending_edge + RESPONSE_EDGES) begin
          fail($sformatf("rvalid low %0d clk edges after the handshake", this_edge - pending_edge));
        end

        // Drop a response that a lite_clk reset ends
        if (lite_in_reset && pending) begin
          pending = 1'b0;
          cancelled++;
        end

        // Record a new transfer
        if (write_handshake && read_handshake) begin
          fail("write and read accepted together");
        end
        if (write_handshake || read_handshake) begin
          if (pending) begin
            fail("transfer accepted while another is outstanding");
          end
          pending = 1'b1;
          pending_write = write_handshake;
          pending_edge = this_edge;
          pending_word = write_handshake ? s_axil_awaddr[7:2] : s_axil_araddr[7:2];
          pending_data = s_axil_wdata;
          pending_strobe = s_axil_wstrb;
          take_due = 1'b1;
          handshake_edge = this_edge;
          handshakes++;
        end
      end

      // Check for unknown control outputs
      if (!core_rst && !lite_in_reset && model_valid) begin
        if ($isunknown({s_axil_awready, s_axil_arready, s_axil_bvalid, s_axil_rvalid, lane_rst, port_enable, inject, inject_double})) begin
          fail("unknown control output after reset");
        end
      end
      core_reset_before = core_rst;
    end
  end

  // Lane events
  int event_percent = 0;

  always @(posedge clk) begin
    if (event_percent > 0) begin
      ev_packet <= random_bits(event_percent);
      ev_truncated <= random_bits(event_percent);
      ev_error <= random_bits(event_percent);
      ev_ecc_corrected <= random_bits(event_percent);
      ev_ecc_uncorrectable <= random_bits(event_percent);
    end
  end

  function automatic logic [3:0] random_bits(int percent);
    logic [3:0] bits;
    for (int port = 0; port < 4; port++) begin
      bits[port] = $urandom_range(99) < percent;
    end
    return bits;
  endfunction

  // Register port master
  // The master acts one step after each edge. It notes the outputs of the slave for the cycle, then waits for the
  // edge that ends it, so a handshake is decided from values that the slave saw at that edge.
  int  response_ready_percent = 100;
  bit  master_abort = 1'b0;

  task automatic next_clk();
    @(posedge clk);
    #1;
  endtask

  task automatic next_lite();
    @(posedge lite_clk);
    #1;
  endtask

  task automatic wait_response(input bit write, output logic [31:0] data, output bit done);
    bit handshake;
    bit lite_reset_now;
    int cycles;
    cycles = 0;
    done = 1'b0;
    data = 32'hx;
    forever begin
      if (write) begin
        s_axil_bready = $urandom_range(99) < response_ready_percent;
        handshake = s_axil_bvalid && s_axil_bready;
      end else begin
        s_axil_rready = $urandom_range(99) < response_ready_percent;
        handshake = s_axil_rvalid && s_axil_rready;
        data = s_axil_rdata;
      end
      lite_reset_now = dut.u_reset.lite_reset;
      next_lite();
      if (handshake) begin
        done = 1'b1;
        break;
      end
      if (master_abort || lite_reset_now) begin
        break;
      end
      cycles++;
      if (cycles > TIMEOUT_CYCLES && response_ready_percent > 0) begin
        fail("no response");
        break;
      end
    end
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
  endtask

  task automatic axil_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe, output bit done);
    logic [31:0] unused;
    bit          handshake;
    int          cycles;
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = strobe;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    cycles = 0;
    done = 1'b0;
    forever begin
      handshake = s_axil_awready && s_axil_wready;
      next_lite();
      if (handshake) begin
        break;
      end
      cycles++;
      if (master_abort || cycles > TIMEOUT_CYCLES) begin
        if (!master_abort) begin
          fail("write never accepted");
        end
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        return;
      end
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    wait_response(1'b1, unused, done);
  endtask

  task automatic axil_read(input logic [7:0] address, output logic [31:0] data, output bit done);
    bit handshake;
    int cycles;
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    cycles = 0;
    done = 1'b0;
    data = 32'hx;
    forever begin
      handshake = s_axil_arready;
      next_lite();
      if (handshake) begin
        break;
      end
      cycles++;
      if (master_abort || cycles > TIMEOUT_CYCLES) begin
        if (!master_abort) begin
          fail("read never accepted");
        end
        s_axil_arvalid = 1'b0;
        return;
      end
    end
    s_axil_arvalid = 1'b0;
    wait_response(1'b0, data, done);
  endtask

  task automatic write_word(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    bit done;
    axil_write(address, data, strobe, done);
    if (!done) begin
      fail($sformatf("write to %h not answered", address));
    end
  endtask

  task automatic expect_word(input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] data;
    bit          done;
    axil_read(address, data, done);
    if (!done) begin
      fail($sformatf("read of %h not answered", address));
    end else if (data !== expected) begin
      fail($sformatf("read of %h returned %h, expected %h", address, data, expected));
    end
  endtask

  task automatic read_word(input logic [7:0] address, output logic [31:0] data);
    bit done;
    axil_read(address, data, done);
    if (!done) begin
      fail($sformatf("read of %h not answered", address));
    end
  endtask

  // Reset pulses
  task automatic pulse_rst_n(input int cycles);
    rst_n = 1'b0;
    repeat (cycles) next_clk();
    rst_n = 1'b1;
  endtask

  task automatic pulse_lite_rst_n(input int cycles);
    lite_rst_n = 1'b0;
    repeat (cycles) next_clk();
    lite_rst_n = 1'b1;
  endtask

  // Drain any response left by an aborted transfer
  task automatic settle();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_bready = 1'b1;
    s_axil_rready = 1'b1;
    repeat (40) next_clk();
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
    master_abort = 1'b0;
    next_lite();
  endtask

  task automatic stop_events();
    event_percent = 0;
    next_clk();
    ev_packet = 4'd0;
    ev_truncated = 4'd0;
    ev_error = 4'd0;
    ev_ecc_corrected = 4'd0;
    ev_ecc_uncorrectable = 4'd0;
    repeat (4) next_lite();
  endtask

  // Test bookkeeping
  int passed = 0;
  int failed = 0;
  int errors_before;
  string test_name;

  task automatic begin_test(input string name);
    test_name = name;
    errors_before = errors;
    $display("test %s: running", name);
  endtask

  task automatic end_test();
    if (errors == errors_before) begin
      passed++;
      $display("test %s: passed", test_name);
    end else begin
      failed++;
      $display("test %s: FAILED (%0d errors)", test_name, errors - errors_before);
    end
  endtask

  // Compare the whole map with the model at rest
  task automatic check_map();
    for (int word = 0; word < 64; word++) begin
      expect_word(8'(word * 4), model_read(6'(word)));
    end
  endtask

  // Directed and random tests
  int offsets [5] = '{-3, -2, -1, 0, 1};

  initial begin
    logic [31:0] data;
    logic [31:0] count_before;
    logic [31:0] value;
    bit          done;
    bit          accepted;
    int          pulses_before [4];
    int          doubles_before;
    int          rises_before;
    int          start_edge;

    // Reset at power-up
    begin_test("power_up_reset");
    repeat (12) next_clk();
    rst_n = 1'b1;
    lite_rst_n = 1'b1;
    repeat (20) next_clk();
    if (core_rst !== 1'b0 || lane_rst !== 4'b0000) begin
      fail("still in reset 20 cycles after release");
    end
    if (core_reset_rises != 1) begin
      fail($sformatf("%0d core reset episodes at power-up", core_reset_rises));
    end
    next_lite();
    end_test();

    // Values after reset and unused words
    begin_test("reset_values");
    expect_word(8'h00, 32'h0001_0000);
    expect_word(8'h04, 32'(ORDER_DEPTH));
    expect_word(8'h08, 32'd0);
    expect_word(8'h0C, 32'd0);
    check_map();
    for (int word = 24; word < 64; word++) begin
      expect_word(8'(word * 4), 32'd0);
    end
    end_test();

    // Writable fields and byte strobes
    begin_test("write_strobes");
    write_word(8'h08, 32'hFFFF_FFFF);
    expect_word(8'h08, 32'h0000_000F);
    write_word(8'h08, 32'h0000_0005, 4'b1110);
    expect_word(8'h08, 32'h0000_000F);
    write_word(8'h08, 32'h0000_0105, 4'b0001);
    expect_word(8'h08, 32'h0000_0005);
    write_word(8'h09, 32'h0000_000A, 4'b0001);
    expect_word(8'h0B, 32'h0000_000A);
    write_word(8'h0C, 32'h0000_00FF, 4'b0001);
    expect_word(8'h0C, 32'h0000_0013);
    write_word(8'h0C, 32'hFFFF_FE00, 4'b1110);
    expect_word(8'h0C, 32'h0000_0013);
    write_word(8'h0C, 32'h0000_0002, 4'b1111);
    expect_word(8'h0C, 32'h0000_0002);
    for (int word = 0; word < 64; word++) begin
      if (word != 2 && word != 3) begin
        write_word(8'(word * 4), 32'hFFFF_FFFF);
      end
    end
    check_map();
    write_word(8'h08, 32'd0);
    end_test();

    // Injection pulses
    begin_test("inject_once");
    pulses_before = inject_pulses;
    doubles_before = double_pulses;
    for (int lane = 0; lane < 4; lane++) begin
      write_word(8'h0C, 32'h0000_0100 | 32'(lane));
      write_word(8'h0C, 32'h0000_0110 | 32'(lane));
    end
    write_word(8'h0C, 32'h0000_0002);
    write_word(8'h0C, 32'h0000_0100, 4'b0010);
    write_word(8'h0C, 32'h0000_0100, 4'b1101);
    write_word(8'h0C, 32'h0000_0013, 4'b1111);
    expect_word(8'h0C, 32'h0000_0013);
    repeat (4) next_clk();
    for (int lane = 0; lane < 4; lane++) begin
      value = lane == 2 ? 3 : 2;
      if (inject_pulses[lane] - pulses_before[lane] != int'(value)) begin
        fail($sformatf("lane %0d: %0d pulses, expected %0d", lane, inject_pulses[lane] - pulses_before[lane], value));
      end
    end
    if (double_pulses - doubles_before != 4) begin
      fail($sformatf("%0d double pulses, expected 4", double_pulses - doubles_before));
    end
    write_word(8'h0C, 32'd0);
    end_test();

    // Latency with random response ready
    begin_test("latency_random_ready");
    response_ready_percent = 40;
    for (int count = 0; count < 300; count++) begin
      value = $urandom;
      if ($urandom_range(1) == 1) begin
        write_word(8'($urandom_range(3) * 4), value, 4'($urandom));
      end else begin
        read_word(8'($urandom_range(63) * 4), data);
      end
      repeat ($urandom_range(2)) next_lite();
    end
    response_ready_percent = 100;
    end_test();

    // Write and read presented in one cycle
    begin_test("write_read_same_cycle");
    for (int count = 0; count < 16; count++) begin
      value = 32'(count % 8);
      response_ready_percent = count < 8 ? 100 : 30;
      fork
        write_word(8'h08, value);
        begin
          read_word(8'h08, data);
          if (data !== (value & 32'hF)) begin
            fail($sformatf("read beside a write returned %h, expected %h", data, value & 32'hF));
          end
        end
      join
    end
    response_ready_percent = 100;
    // A write address without its data must not hold back a read.
    s_axil_awaddr = 8'h08;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = 32'h0000_000C;
    s_axil_wstrb = 4'hF;
    read_word(8'h08, data);
    if (data !== 32'h0000_0007) begin
      fail($sformatf("read beside a lone write address returned %h", data));
    end
    s_axil_wvalid = 1'b1;
    accepted = 1'b0;
    for (int cycles = 0; cycles < TIMEOUT_CYCLES && !accepted; cycles++) begin
      accepted = s_axil_awready;
      next_lite();
    end
    if (!accepted) begin
      fail("write after a lone write address never accepted");
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    wait_response(1'b1, data, done);
    expect_word(8'h08, 32'h0000_000C);
    end_test();

    // Counters under random events
    begin_test("counters_random");
    event_percent = 30;
    response_ready_percent = 60;
    for (int count = 0; count < 400; count++) begin
      read_word(8'(16 + $urandom_range(19) * 4), data);
      if ($urandom_range(3) == 0) begin
        repeat ($urandom_range(5)) next_clk();
        next_lite();
      end
    end
    response_ready_percent = 100;
    stop_events();
    check_map();
    end_test();

    // Event timing around the read
    // The read is presented just after lite_clk edge L, so ready is raised at L+2 and the handshake is at h = L+4.
    // An event sampled at edge h-1 or earlier is counted, one sampled at h or later is not.
    begin_test("counter_read_boundary");
    foreach (offsets[index]) begin
      read_word(8'h10, count_before);
      next_lite();
      start_edge = edge_index();
      fork
        read_word(8'h10, data);
        begin
          repeat (4 + offsets[index] - 1) next_clk();
          ev_packet = 4'b0001;
          next_clk();
          ev_packet = 4'b0000;
        end
      join
      if (handshake_edge != start_edge + 4) begin
        fail($sformatf("read handshake at L+%0d, expected L+4", handshake_edge - start_edge));
      end
      value = count_before + (offsets[index] <= -1 ? 32'd1 : 32'd0);
      if (data !== value) begin
        fail($sformatf("event at h%0d: read %0d, expected %0d", offsets[index], data, value));
      end
      expect_word(8'h10, count_before + 32'd1);
    end
    end_test();

    // Counter wrap
    begin_test("counter_wrap");
    @(negedge clk);
    model_counter[2][3] = 32'hFFFF_FFFE;
    force dut.u_registers.counter = model_counter;
    @(negedge clk);
    release dut.u_registers.counter;
    next_clk();
    repeat (3) begin
      ev_error = 4'b1000;
      next_clk();
    end
    ev_error = 4'b0000;
    repeat (4) next_lite();
    expect_word(8'h3C, 32'h0000_0001);
    end_test();

    // clk reset beside one transfer, every offset and both phases
    begin_test("clk_reset_mid_transfer");
    event_percent = 20;
    response_ready_percent = 70;
    for (int length = 1; length <= 6; length += (length < 3 ? 1 : 3)) begin
      for (int offset = 0; offset < 20; offset++) begin
        rises_before = core_reset_rises;
        value = 32'($urandom_range(15));
        fork
          begin
            if ($urandom_range(1) == 1) begin
              write_word(8'h08, value | 32'h10);
            end else begin
              write_word(8'h0C, 32'h0000_0100 | value);
            end
          end
          begin
            repeat (offset) next_clk();
            pulse_rst_n(length);
          end
        join
        settle();
        if (core_reset_rises != rises_before + 1) begin
          fail($sformatf("%0d-cycle rst_n pulse gave %0d resets", length, core_reset_rises - rises_before));
        end
        expect_word(8'h08, model_read(6'h02));
        expect_word(8'h0C, model_read(6'h03));
      end
    end
    stop_events();
    response_ready_percent = 100;
    check_map();
    end_test();

    // clk reset inside back-to-back writes
    // Every accepted write must reach the register block outside its reset, at both lite_clk phases.
    begin_test("clk_reset_ready_blocking");
    for (int length = 1; length <= 4; length++) begin
      for (int offset = 0; offset < 16; offset++) begin
        fork
          begin
            for (int count = 0; count < 14; count++) begin
              write_word(8'h08, 32'(count % 16));
            end
          end
          begin
            repeat (offset + 8) next_clk();
            pulse_rst_n(length);
          end
        join
        settle();
        expect_word(8'h08, 32'd13);
      end
    end
    end_test();

    // A transfer in the first cycles after the clk reset
    begin_test("clk_reset_then_transfer");
    for (int length = 1; length <= 5; length += 4) begin
      for (int delay = 0; delay < 14; delay++) begin
        next_clk();
        pulse_rst_n(length);
        repeat (delay) next_clk();
        value = 32'($urandom_range(1, 15));
        write_word(8'h08, value);
        settle();
        expect_word(8'h08, model_read(6'h02));
        if (length + delay >= 3 && model_enable !== value[3:0]) begin
          fail($sformatf("write presented %0d cycles after rst_n rose was lost", delay));
        end
      end
    end
    // Present the write in the cycle in which core_rst falls and one lite_clk cycle later, at both phases.
    for (int phase = 0; phase < 2; phase++) begin
      for (int later = 0; later < 2; later++) begin
        repeat (phase) next_clk();
        pulse_rst_n(3);
        while (!core_rst) begin
          next_clk();
        end
        while (core_rst) begin
          next_clk();
        end
        repeat (later) next_lite();
        value = 32'(9 + phase + 2 * later);
        write_word(8'h08, value);
        expect_word(8'h08, value);
      end
    end
    end_test();

    // lite_clk reset beside one transfer
    // The master keeps presenting through the reset in half the runs and drops its request in the other half.
    begin_test("lite_reset_mid_transfer");
    event_percent = 20;
    write_word(8'h08, 32'h0000_0006);
    for (int length = 2; length <= 6; length += (length == 2 ? 1 : 3)) begin
      for (int offset = 0; offset < 16; offset++) begin
        for (int persist = 0; persist < 2; persist++) begin
          response_ready_percent = offset % 3 == 0 ? 0 : 50;
          rises_before = core_reset_rises;
          value = 32'($urandom_range(15));
          fork
            begin
              if ($urandom_range(1) == 1) begin
                axil_write(8'h08, value, 4'hF, done);
              end else begin
                axil_read(8'($urandom_range(23) * 4), data, done);
              end
            end
            begin
              repeat (offset) next_clk();
              if (persist == 0) begin
                master_abort = 1'b1;
              end
              pulse_lite_rst_n(length);
              repeat (8) next_clk();
              master_abort = 1'b1;
            end
          join
          response_ready_percent = 100;
          settle();
          if (core_reset_rises != rises_before) begin
            fail("lite_clk reset reached the clk domain");
          end
          expect_word(8'h08, model_read(6'h02));
        end
      end
    end
    stop_events();
    check_map();
    end_test();

    // A transfer in the first cycles after the lite_clk reset
    // A write presented less than two clk cycles after the pin rises can still be accepted before the reset takes
    // effect, and then ends unanswered. It is repeated, as a master that was reset would do.
    begin_test("lite_reset_then_transfer");
    for (int length = 2; length <= 3; length++) begin
      for (int delay = 0; delay < 10; delay++) begin
        next_clk();
        pulse_lite_rst_n(length);
        repeat (delay) next_clk();
        value = 32'($urandom_range(15));
        axil_write(8'h08, value, 4'hF, done);
        if (!done) begin
          if (delay >= 2) begin
            fail($sformatf("write presented %0d cycles after lite_rst_n rose was not answered", delay));
          end
          settle();
          write_word(8'h08, value);
        end
        expect_word(8'h08, value);
      end
    end
    end_test();

    // Random traffic, events and resets
    begin_test("random_soak");
    event_percent = 25;
    response_ready_percent = 60;
    for (int count = 0; count < 600; count++) begin
      fork
        begin
          case ($urandom_range(3))
            0: axil_write(8'h08, $urandom, 4'($urandom), done);
            1: axil_write(8'h0C, $urandom, 4'($urandom), done);
            default: axil_read(8'($urandom_range(63) * 4), data, done);
          endcase
        end
        begin
          case ($urandom_range(19))
            0: begin
              repeat ($urandom_range(12)) next_clk();
              pulse_rst_n($urandom_range(1, 6));
            end
            1: begin
              repeat ($urandom_range(12)) next_clk();
              pulse_lite_rst_n($urandom_range(2, 8));
              repeat (8) next_clk();
              master_abort = 1'b1;
            end
            default: begin
            end
          endcase
        end
      join
      if (master_abort) begin
        settle();
      end
    end
    response_ready_percent = 100;
    settle();
    stop_events();
    check_map();
    end_test();

    // Summary
    $display("handshakes %0d, responses %0d, responses ended by lite_clk reset %0d", handshakes, responses, cancelled);
    $display("cib_control_tb: %0d passed, %0d failed", passed, failed);
    if (errors != 0) begin
      $fatal(1, "cib_control_tb: %0d errors", errors);
    end
    $finish;
  end

  // Overall time limit
  initial begin
    #50000000;
    $fatal(1, "cib_control_tb: time limit reached");
  end

endmodule
