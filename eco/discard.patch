--- a/rtl/cib.sv
+++ b/rtl/cib.sv
@@ -66,6 +66,7 @@ module cib
   logic [3:0] lane_rst;
   logic       core_rst;
   logic [3:0] port_enable;
+  logic       discard_enable;
   logic [3:0] inject;
   logic       inject_double;
   logic [3:0] ev_packet;
@@ -100,6 +101,7 @@ module cib
     .lane_rst(lane_rst),
     .core_rst(core_rst),
     .port_enable(port_enable),
+    .discard_enable(discard_enable),
     .inject(inject),
     .inject_double(inject_double),
     .ev_packet(ev_packet),
@@ -283,6 +285,7 @@ module cib
   ) u_read_engine (
     .clk(clk),
     .rst(core_rst),
+    .discard_enable(discard_enable),
     .head_port(head_port),
     .next_port(next_port),
     .head_valid(head_valid),
--- a/rtl/cib_control.sv
+++ b/rtl/cib_control.sv
@@ -25,6 +25,7 @@ module cib_control (
   output logic [3:0]  lane_rst,
   output logic        core_rst,
   output logic [3:0]  port_enable,
+  output logic        discard_enable,
   output logic [3:0]  inject,
   output logic        inject_double,
   input  logic [3:0]  ev_packet,
@@ -100,6 +101,7 @@ module cib_control (
     .request_strobe(request_strobe),
     .read_data(read_data),
     .port_enable(port_enable),
+    .discard_enable(discard_enable),
     .inject(inject),
     .inject_double(inject_double),
     .ev_packet(ev_packet),
--- a/rtl/cib_read_engine.sv
+++ b/rtl/cib_read_engine.sv
@@ -6,6 +6,7 @@ module cib_read_engine
 ) (
   input  logic                     clk,
   input  logic                     rst,
+  input  logic                     discard_enable,
 
   // Arrival-order queue
   input  logic [1:0]               head_port,
@@ -76,45 +77,32 @@ module cib_read_engine
 
   logic [3:0][7:0] first_words;
   logic [3:0][7:0] second_words;
+  logic [3:0]      first_flagged;
+  logic [3:0]      second_flagged;
 
   always_comb begin
     for (int lane = 0; lane < 4; lane++) begin
       first_words[lane] = first[lane][REC_END_LSB +: 8] - first[lane][REC_START_LSB +: 8];
       second_words[lane] = second[lane][REC_END_LSB +: 8] - second[lane][REC_START_LSB +: 8];
+      first_flagged[lane] = first[lane][REC_ERROR_BIT] || first[lane][REC_TRUNCATED_BIT];
+      second_flagged[lane] = second[lane][REC_ERROR_BIT] || second[lane][REC_TRUNCATED_BIT];
     end
   end
 
-  // Launch the discard controls from registers held at 0 until the discard rule drives them.
-  // Tie cells keep the second retire, release and record paths in synthesis, and the registers keep them timed,
-  // so the decision loop is closed with the rule's paths in place.
-  logic discard_low;
-  logic hold_low;
+  // Copy the discard bit beside the loop.
+  // The control register sits by the AXI4-Lite pins, and the copy keeps that wire out of the one-cycle decision.
   logic discard_set;
-  logic hold_set;
   logic discard;
   logic hold;
 
-  cib_tie_low u_discard_tie (
-    .low(discard_low)
-  );
-
-  cib_tie_low u_hold_tie (
-    .low(hold_low)
-  );
-
   always_ff @(posedge clk) begin
     if (rst) begin
       discard_set <= 1'b0;
-      hold_set <= 1'b0;
     end else begin
-      discard_set <= discard_low;
-      hold_set <= hold_low;
+      discard_set <= discard_enable;
     end
   end
 
-  assign discard = discard_set;
-  assign hold = hold_set;
-
   // Loop state
   logic       more;
   logic       final_next;
@@ -152,6 +140,10 @@ module cib_read_engine
   assign candidate = candidate_second ? second[next_port] : first[candidate_port];
   assign candidate_words = candidate_second ? second_words[next_port] : first_words[candidate_port];
 
+  // Drop a flagged head packet. A flagged packet behind it is held, so one packet is dropped a decision.
+  assign discard = discard_set && first_flagged[head_port];
+  assign hold = discard && (same_lane ? second_flagged[head_port] : first_flagged[next_port]);
+
   // Decide: a new packet when no read of the current one is left, else its next read
   logic       issue;
   logic       proceed;
--- a/rtl/cib_registers.sv
+++ b/rtl/cib_registers.sv
@@ -12,6 +12,7 @@ module cib_registers
   input  logic [3:0]  request_strobe,
   output logic [31:0] read_data,
   output logic [3:0]  port_enable,
+  output logic        discard_enable,
   output logic [3:0]  inject,
   output logic        inject_double,
   input  logic [3:0]  ev_packet,
@@ -41,6 +42,7 @@ module cib_registers
   logic                                inject_write;
   logic                                inject_arm;
   logic                                control_write;
+  logic                                discard_write;
   logic [3:0]                          counter_kind;
   logic [31:0]                         read_value;
 
@@ -77,6 +79,7 @@ module cib_registers
 
   // Decode writes
   assign control_write = write_take && request_word == WORD_CONTROL && request_strobe[0];
+  assign discard_write = write_take && request_word == WORD_CONTROL && request_strobe[1];
   assign inject_write = write_take && request_word == WORD_INJECT;
   assign inject_lane_next = request_strobe[0] ? request_data[1:0] : inject_lane;
   assign inject_double_next = request_strobe[0] ? request_data[4] : inject_double;
@@ -87,6 +90,7 @@ module cib_registers
   always_ff @(posedge clk) begin
     if (rst) begin
       port_enable <= 4'd0;
+      discard_enable <= 1'b0;
       inject_lane <= 2'd0;
       inject_double <= 1'b0;
       inject <= 4'd0;
@@ -94,6 +98,9 @@ module cib_registers
       if (control_write) begin
         port_enable <= request_data[3:0];
       end
+      if (discard_write) begin
+        discard_enable <= request_data[8];
+      end
       if (inject_write) begin
         inject_lane <= inject_lane_next;
         inject_double <= inject_double_next;
@@ -110,7 +117,7 @@ module cib_registers
     case (request_word)
       WORD_VERSION: read_value = VERSION;
       WORD_CONFIG: read_value = {16'd0, 16'(ORDER_DEPTH)};
-      WORD_CONTROL: read_value = {28'd0, port_enable};
+      WORD_CONTROL: read_value = {23'd0, discard_enable, 4'd0, port_enable};
       WORD_INJECT: read_value = {27'd0, inject_double, 2'd0, inject_lane};
       default: begin
         if (counter_kind < 4'(COUNTER_KINDS)) begin
--- a/tb/cib_model_pkg.sv
+++ b/tb/cib_model_pkg.sv
@@ -41,6 +41,12 @@ package cib_model_pkg;
   // Bits of a stored word that read inverted: data groups in [511:0], the check byte of group g in [512+8g +: 8]
   typedef bit [575:0] word_upset_t;
 
+  typedef enum int {
+    FATE_DELIVER,
+    FATE_DISCARD,
+    FATE_EITHER
+  } fate_t;
+
   // Classify beats
   function automatic bit is_command(ingress_beat_t beat, int index, bit [7:0] code);
     return beat.ctrl[index] && beat.data[8*index +: 8] == code;
@@ -142,6 +148,9 @@ package cib_model_pkg;
     word_upset_t upsets[$];
     int hidden_corrections;
     int cut_option;
+    fate_t fate;
+    bit shown;
+    bit dropped;
 
     function new(int serial, int port, longint cycle);
       this.serial = serial;
@@ -159,6 +168,13 @@ package cib_model_pkg;
       timestamp = 0;
       hidden_corrections = 0;
       cut_option = -1;
+      fate = FATE_DELIVER;
+      shown = 0;
+      dropped = 0;
+    endfunction
+
+    function bit flagged();
+      return error || truncated;
     endfunction
 
     function int length();
@@ -239,6 +255,7 @@ package cib_model_pkg;
     bit [31:0] ecc_uncorrectable;
     longint packet_events[$];
     bit keep_events;
+    fate_t flagged_fate;
     int open_decisions;
     int refusals;
     int truncations;
@@ -250,6 +267,7 @@ package cib_model_pkg;
       this.lane_packets = lane_packets;
       keep_events = 0;
       release_known = 0;
+      flagged_fate = FATE_DELIVER;
       reset();
     endfunction
 
@@ -342,6 +360,8 @@ package cib_model_pkg;
       end
       current.complete = 1;
       current.close_cycle = cycle;
+      if (current.flagged())
+        current.fate = flagged_fate;
       packets++;
       if (keep_events)
         packet_events.push_back(cycle);
@@ -495,6 +515,8 @@ package cib_model_pkg;
     cib_packet order[$];
     bit [1:0] inject_lane;
     bit inject_double;
+    bit discard_enable;
+    int held_at_change;
     int serial;
     longint cycle;
     int starts_this_cycle;
@@ -503,6 +525,7 @@ package cib_model_pkg;
     string problems[$];
 
     function new(int order_depth);
+      held_at_change = 0;
       this.order_depth = order_depth;
       lane_packets = order_depth / 4;
       for (int port = 0; port < PORTS; port++)
@@ -521,11 +544,32 @@ package cib_model_pkg;
       order.delete();
       inject_lane = 0;
       inject_double = 0;
+      discard_enable = 0;
     endfunction
 
     function void begin_cycle(longint cycle);
       this.cycle = cycle;
       starts_this_cycle = 0;
+      foreach (lanes[port])
+        lanes[port].flagged_fate = discard_enable ? FATE_DISCARD : FATE_DELIVER;
+    endfunction
+
+    // Change the discard bit with a write whose handshake is sampled this cycle. A flagged packet that closed in the
+    // cycle before or later follows the new setting, and one that closed earlier may already be decided, so either holds.
+    function void set_discard(bit value);
+      fate_t fate;
+      if (value == discard_enable)
+        return;
+      discard_enable = value;
+      fate = value ? FATE_DISCARD : FATE_DELIVER;
+      foreach (order[index])
+        if (order[index].complete && order[index].flagged() && !order[index].shown && !order[index].dropped) begin
+          order[index].fate = order[index].close_cycle >= cycle - 1 ? fate : FATE_EITHER;
+          if (order[index].fate == FATE_EITHER)
+            held_at_change++;
+        end
+      foreach (lanes[port])
+        lanes[port].flagged_fate = fate;
     endfunction
 
     // Take ports lowest first, so that starts in one cycle queue lowest port first
@@ -563,10 +607,13 @@ package cib_model_pkg;
 
     function void write_register(bit [7:0] address, bit [31:0] value, bit [3:0] strobe);
       case (address)
-        REG_CONTROL:
+        REG_CONTROL: begin
           if (strobe[0])
             foreach (lanes[port])
               lanes[port].set_enable(value[port], cycle);
+          if (strobe[1])
+            set_discard(value[8]);
+        end
         REG_INJECT: begin
           if (strobe[0]) begin
             inject_lane = value[1:0];
@@ -591,7 +638,7 @@ package cib_model_pkg;
           case (address[3:0])
             4'h0: return VERSION_VALUE;
             4'h4: return 32'(order_depth[15:0]);
-            4'h8: return {28'b0, enables()};
+            4'h8: return {23'b0, discard_enable, 4'b0, enables()};
             4'hC: return {27'b0, inject_double, 2'b0, inject_lane};
             default: return 0;
           endcase
@@ -636,8 +683,19 @@ package cib_model_pkg;
       lanes[packet.port].ecc_corrected += packet.hidden_corrections;
     endfunction
 
+    // Free a dropped packet's words from the moment its drop is known. It was never read, so no ECC event counts.
+    function void note_dropped(cib_packet packet, longint cycle);
+      packet.dropped = 1;
+      packet.delivered = 1;
+      packet.delivered_cycle = cycle;
+      if (packet.cut_option >= 0)
+        problems.push_back($sformatf("cycle %0d: %s dropped with its cut still open", cycle, packet.describe()));
+    endfunction
+
     // Settle a word whose grant was left open, from what the packet or record stream showed
     function void settle_cut(cib_packet packet, bit cut);
+      if (cut && lanes[packet.port].flagged_fate != FATE_DELIVER)
+        problems.push_back($sformatf("cycle %0d: %s cut while flagged packets may be discarded", cycle, packet.describe()));
       if (cut) begin
         while (packet.data.size() > packet.cut_option)
           void'(packet.data.pop_back());
--- a/tb/cib_stimulus_pkg.sv
+++ b/tb/cib_stimulus_pkg.sv
@@ -100,6 +100,15 @@ package cib_stimulus_pkg;
         queue[port].push_back($urandom_range(1) ? idle_beat() : empty_cycle());
     endfunction
 
+    // Queue a frame whose record beat carries data after its terminate, so it closes with the error flag
+    // in the same cycle as a good frame of the same length
+    function void queue_error_frame(int port, int length, int next_gap = 0);
+      append_body(port, length);
+      queue[port].push_back(with_byte(next_record(port), 14, 8'h41, 0));
+      repeat (next_gap)
+        queue[port].push_back(idle_beat());
+    endfunction
+
     function void queue_gap(int port, int cycles);
       repeat (cycles)
         queue[port].push_back(empty_cycle());
@@ -296,6 +305,16 @@ package cib_stimulus_pkg;
         repeat (frames)
           queue_frame(port, $urandom_range(longest), 0, $urandom_range(3));
     endfunction
+
+    // Queue frames of at least one byte, about one in three with the error flag
+    function void queue_flagged_traffic(int frames, int longest);
+      for (int port = 0; port < PORTS; port++)
+        repeat (frames)
+          if ($urandom_range(2) == 0)
+            queue_error_frame(port, $urandom_range(longest, 1), $urandom_range(3));
+          else
+            queue_frame(port, $urandom_range(longest, 1), 0, $urandom_range(3));
+    endfunction
   endclass
 
 endpackage
--- a/tb/cib_tb.sv
+++ b/tb/cib_tb.sv
@@ -31,6 +31,8 @@ module cib_tb;
   localparam int SWEEP_TAIL = 12;
   localparam int ERROR_LIMIT = 12;
   localparam int LATENCY_LIMIT = 13;
+  // Take a flagged packet as dropped once both streams have waited for it this long with nothing valid
+  localparam int DROP_WAIT = 2 * LATENCY_LIMIT;
   localparam int COUNTER_DELAY_MIN = 1;
   localparam int COUNTER_DELAY_MAX = 16;
   // Choose the clk edge at which a reset pin change is seen: one where lite_clk rises, falls, or either
@@ -191,6 +193,9 @@ module cib_tb;
   int intact_in_time = 0;
   int latencies [$];
   int buffer_slots [PORTS][GROUPS + 1];
+  int dropped_packets = 0;
+  int flagged_delivered = 0;
+  int idle_at_flagged = 0;
 
   int core_reset_request = 0;
   int core_release_phase = CHANGE_ANY_EDGE;
@@ -523,6 +528,7 @@ module cib_tb;
       return;
     end
     packet = model.order[packet_position];
+    packet.shown = 1;
     if (!packet.complete)
       fail($sformatf("%s leaves before its record was on the ingress", packet.describe()));
     if (packet.cut_option >= 0 && packet_beat == (packet.cut_option < WORD_BYTES ? 0 : packet.cut_option / WORD_BYTES - 1))
@@ -570,8 +576,11 @@ module cib_tb;
       return;
     end
     packet = model.order[record_position];
+    packet.shown = 1;
     if (!packet.complete)
       fail($sformatf("record of %s leaves before it was on the ingress", packet.describe()));
+    if (packet.flagged())
+      flagged_delivered++;
     if (packet.cut_option >= 0)
       model.settle_cut(packet, rec_tdata[99]);
     expected = packet.record_word();
@@ -583,6 +592,65 @@ module cib_tb;
     delivered[RECORD_STREAM]++;
   endfunction
 
+  // Compare the beat or record on offer with the first one of a packet
+  function automatic bit shows(cib_packet packet, int stream);
+    bit [511:0] expected_data;
+    bit [63:0] expected_keep;
+    bit uncorrectable;
+    bit [511:0] undefined;
+    if (stream == RECORD_STREAM)
+      return rec_tdata === packet.record_word();
+    packet.beat_contents(0, expected_data, expected_keep, uncorrectable, undefined);
+    return (pkt_tdata & ~undefined) === (expected_data & ~undefined) && pkt_tkeep === expected_keep
+           && pkt_tuser === {uncorrectable, 2'(packet.port)};
+  endfunction
+
+  function automatic void note_drop(cib_packet packet);
+    model.note_dropped(packet, cycle);
+    dropped_packets++;
+  endfunction
+
+  // Pass over a packet that the discard rule dropped. One that may follow either setting is dropped unless it is on offer.
+  function automatic bit passed_over(cib_packet packet, int stream);
+    if (packet.dropped)
+      return 1;
+    if (!packet.complete || packet.shown || packet.fate == FATE_DELIVER)
+      return 0;
+    if (packet.fate == FATE_EITHER && shows(packet, stream)) begin
+      packet.shown = 1;
+      return 0;
+    end
+    note_drop(packet);
+    return 1;
+  endfunction
+
+  // Drop a flagged packet that both streams wait for while nothing is valid, since a delivered one would show by now
+  function automatic void drop_when_idle();
+    cib_packet packet;
+    if (packet_beat == 0)
+      while (packet_position < model.order.size() && model.order[packet_position].dropped)
+        packet_position++;
+    while (record_position < model.order.size() && model.order[record_position].dropped)
+      record_position++;
+    if (pkt_tvalid || rec_tvalid || packet_beat != 0 || packet_position != record_position
+        || packet_position >= model.order.size()) begin
+      idle_at_flagged = 0;
+      return;
+    end
+    packet = model.order[packet_position];
+    if (!packet.complete || packet.shown || packet.fate == FATE_DELIVER) begin
+      idle_at_flagged = 0;
+      return;
+    end
+    idle_at_flagged++;
+    if (idle_at_flagged == DROP_WAIT) begin
+      note_drop(packet);
+      packet_position++;
+      record_position++;
+      idle_at_flagged = 0;
+    end
+  endfunction
+
   function automatic void sample_egress();
     bit handshake [2];
     if (output_checks && $isunknown({pkt_tvalid, rec_tvalid}))
@@ -627,6 +695,15 @@ module cib_tb;
     previous_tuser = pkt_tuser;
     previous_record = rec_tdata;
 
+    // Pass over dropped packets
+    if (pkt_tvalid && packet_beat == 0)
+      while (packet_position < model.order.size() && passed_over(model.order[packet_position], PACKET_STREAM))
+        packet_position++;
+    if (rec_tvalid)
+      while (record_position < model.order.size() && passed_over(model.order[record_position], RECORD_STREAM))
+        record_position++;
+    drop_when_idle();
+
     // Note the first valid beat of each packet
     if (pkt_tvalid && packet_beat == 0 && packet_position < model.order.size())
       if (model.order[packet_position].first_valid_cycle < 0) begin
@@ -771,8 +848,20 @@ module cib_tb;
 
   // Change port enables. The caller keeps start beats, and beats of a port whose packet is closed, away from the change.
   task automatic set_enables(bit [3:0] value);
-    lite_write(REG_CONTROL, {28'b0, value});
+    lite_write(REG_CONTROL, {28'b0, value}, 4'h1);
+    wait_cycles(ENABLE_SETTLE);
+  endtask
+
+  // Write the discard bit alone, through byte 1 of CONTROL
+  task automatic set_discard(bit value);
+    lite_write(REG_CONTROL, 32'(value) << 8, 4'h2);
     wait_cycles(ENABLE_SETTLE);
+    $display("cycle %0d: discard bit %0d", cycle, value);
+  endtask
+
+  // Give the watchdog room for a further part of a run
+  task automatic extend_watchdog(longint cycles);
+    watchdog_limit += cycles;
   endtask
 
   task automatic bring_up(longint limit);
@@ -805,6 +894,7 @@ module cib_tb;
     for (int port = 0; port < PORTS; port++)
       if (gated_cycles[port] > 0)
         $display("port %0d waited %0d cycles for the buffer occupancy to settle", port, gated_cycles[port]);
+    $display("%0d flagged packets dropped and %0d delivered", dropped_packets, flagged_delivered);
     finish_run();
   endtask
 
@@ -865,9 +955,110 @@ module cib_tb;
       fail("drain measurement did not cover the backlog");
     if (measured_beats[RECORD_STREAM] < measured_ready[RECORD_STREAM])
       fail("record stream drains at less than one record a cycle");
+
+    // Hold the head with a packet cut off by the egress credits, then pair flagged and good packets in lanes 0, 2 and 3
+    $display("cycle %0d: drain: backlog of single-beat packets, each behind a flagged one in its own lane", cycle);
+    extend_watchdog(4000);
+    wait_drained();
+    set_discard(1);
+    set_ready(READY_LOW, READY_LOW);
+    repeat (3)
+      stimulus.queue_frame(1, 1518);
+    wait_port(1);
+    for (int port = 0; port < PORTS; port++)
+      if (port != 1) begin
+        repeat (24) begin
+          stimulus.queue_error_frame(port, 40);
+          stimulus.queue_frame(port, 40);
+        end
+        wait_port(port);
+      end
+    wait_cycles(64);
+
+    // Each decision here takes two records of one lane, so the rate is shown and not judged
+    measure_drain(3 + 3 * 24, 0);
+
+    $display("cycle %0d: drain: pairs taken from one lane as its next record arrives, swept on every lane", cycle);
+    extend_watchdog(4 * 13 * 300);
+    set_ready(READY_HIGH, READY_HIGH);
+    for (int port = 0; port < PORTS; port++)
+      for (int gap = 100; gap <= 124; gap += 2)
+        pair_round(port, gap);
+
+    // Shift the lane's spare record ring by single packets ahead of the pairs
+    $display("cycle %0d: drain: pairs taken from a full prefetch at every position of its spare ring", cycle);
+    extend_watchdog(4 * 6 * 3 * 300);
+    for (int port = 0; port < PORTS; port++)
+      for (int lead = 0; lead < 6; lead++)
+        for (int pairs = 3; pairs <= 5; pairs++)
+          ring_round(port, lead, pairs);
+
+    // Alternate flagged and single-beat packets in arrival order, two lanes of each
+    $display("cycle %0d: drain: backlog of single-beat packets, each behind a flagged one in another lane", cycle);
+    extend_watchdog(3000);
+    wait_drained();
+    set_ready(READY_LOW, READY_LOW);
+    for (int round = 0; round < 60; round++)
+      for (int port = 0; port < PORTS; port++)
+        if (port % 2 == 0)
+          stimulus.queue_error_frame(port, 40);
+        else
+          stimulus.queue_frame(port, 40);
+    wait_ingress();
+    wait_cycles(64);
+    measure_drain(120, 100);
+    set_discard(0);
     end_test();
   endtask
 
+  // Hold a flagged and a good packet of one lane behind a long packet of another, and send a third packet of that lane
+  // gap cycles later, so that sweeping the gap takes the pair in the cycle in which the third record arrives
+  task automatic pair_round(int port, int gap);
+    int blocker;
+    blocker = (port + 1) % PORTS;
+    wait_drained();
+    stimulus.queue_frame(blocker, 1518);
+    stimulus.queue_gap(port, 1);
+    stimulus.queue_error_frame(port, 40);
+    stimulus.queue_frame(port, 40);
+    stimulus.queue_gap(port, gap);
+    stimulus.queue_frame(port, 40);
+    wait_drained();
+  endtask
+
+  // Hold single packets and then flagged and good pairs of one lane behind a long packet of another
+  task automatic ring_round(int port, int lead, int pairs);
+    wait_drained();
+    stimulus.queue_frame((port + 1) % PORTS, 1518);
+    stimulus.queue_gap(port, 1);
+    repeat (lead)
+      stimulus.queue_frame(port, 40);
+    repeat (pairs) begin
+      stimulus.queue_error_frame(port, 40);
+      stimulus.queue_frame(port, 40);
+    end
+    wait_drained();
+  endtask
+
+  // Raise tready on a backlog of packets and measure the packet stream's beats against its ready cycles
+  task automatic measure_drain(int packets, int least_percent);
+    int percent;
+    for (int stream = 0; stream < 2; stream++) begin
+      delivery_goal[stream] = delivered[stream] + packets;
+      measured_ready[stream] = 0;
+      measured_beats[stream] = 0;
+      measuring[stream] = 1;
+    end
+    set_ready(READY_HIGH, READY_HIGH);
+    while (measuring[PACKET_STREAM] || measuring[RECORD_STREAM])
+      @(posedge clk);
+    percent = measured_ready[PACKET_STREAM] > 0 ? 100 * measured_beats[PACKET_STREAM] / measured_ready[PACKET_STREAM] : 0;
+    $display("drain: %0d packets, %0d beats in %0d ready cycles (%0d%%), %0d packets dropped so far", packets,
+             measured_beats[PACKET_STREAM], measured_ready[PACKET_STREAM], percent, dropped_packets);
+    if (percent < least_percent)
+      fail($sformatf("backlog drains at %0d%% of ready cycles, expected %0d%%", percent, least_percent));
+  endtask
+
   // Measure the idle latency
   task automatic test_latency();
     int worst;
@@ -895,12 +1086,51 @@ module cib_tb;
       fail($sformatf("idle latency %0d cycles, limit %0d", worst, LATENCY_LIMIT));
     if (latencies.size() != 2 * PORTS)
       fail("latency measured on too few packets");
+
+    // A packet behind a dropped one issues in the same decision, and one behind two drops in the next
+    $display("cycle %0d: latency: packets closing in one cycle behind flagged ones", cycle);
+    extend_watchdog(3000);
+    set_discard(1);
+    for (int head = 0; head < PORTS - 1; head++)
+      for (int next = head + 1; next < PORTS; next++)
+        discard_latency((1 << head) | (1 << next), 1 << head, worst);
+    for (int head = 0; head < PORTS - 2; head++)
+      discard_latency(7 << head, 3 << head, worst + 1);
+    discard_latency(4'b0111, 4'b0010, worst + 1);
+    set_discard(0);
     end_test();
   endtask
 
+  // Start a 33-byte packet on each used port in one cycle, flagged where marked, and time the last good one
+  task automatic discard_latency(bit [3:0] used, bit [3:0] flagged, int limit);
+    int measured;
+    int last;
+    measured = latencies.size();
+    last = 0;
+    for (int port = 0; port < PORTS; port++)
+      if (flagged[port]) begin
+        stimulus.queue_error_frame(port, 33);
+      end else if (used[port]) begin
+        stimulus.queue_frame(port, 33);
+        last = port;
+      end
+    wait_drained();
+    wait_cycles(20);
+    if (latencies.size() == measured) begin
+      fail($sformatf("port %0d: no latency measured behind flagged ports %b", last, flagged));
+    end else begin
+      $display("latency: port %0d behind flagged ports %b: %0d cycles", last, flagged, latencies[$]);
+      if (latencies[$] > limit)
+        fail($sformatf("port %0d: latency %0d behind flagged ports %b, expected at most %0d", last, latencies[$], flagged, limit));
+    end
+  endtask
+
   // Mix frame sizes
   task automatic test_mixed();
     int cuts;
+    int first_dropped;
+    int first_delivered;
+    int first_held;
     bring_up(14000);
     set_enables(4'hF);
     set_ready(READY_RANDOM, READY_RANDOM, 60);
@@ -939,6 +1169,63 @@ module cib_tb;
     $display("mixed: %0d of 14 one-word packets cut at the full buffer", cuts);
     if (cuts == 0 || cuts == 14)
       fail("the sweep did not cross the release of the oldest packet");
+
+    // Set the bit while a flagged packet is being read, which must leave whole
+    $display("cycle %0d: mixed: discard bit set while a flagged packet is being delivered", cycle);
+    extend_watchdog(9000);
+    wait_drained();
+    first_delivered = flagged_delivered;
+    set_ready(READY_RANDOM, READY_RANDOM, 30);
+    stimulus.queue_error_frame(0, 1518);
+    for (int port = 0; port < PORTS; port++) begin
+      stimulus.queue_error_frame(port, 200);
+      stimulus.queue_frame(port, 100);
+    end
+    while (model.order.size() == 0 || packet_beat == 0)
+      @(posedge clk);
+    lite_write(REG_CONTROL, 32'h100, 4'h2);
+    wait_ingress();
+    set_ready(READY_HIGH, READY_HIGH);
+    wait_drained();
+    if (flagged_delivered == first_delivered)
+      fail("the flagged packet being read when the discard bit was set did not leave");
+
+    // Clear the bit while flagged packets wait behind a long packet stalled by the packet stream
+    $display("cycle %0d: mixed: discard bit cleared while flagged packets wait", cycle);
+    first_delivered = flagged_delivered;
+    set_ready(READY_LOW, READY_HIGH);
+    stimulus.queue_frame(0, 8000);
+    stimulus.queue_gap(1, 2);
+    for (int port = 1; port < PORTS; port++)
+      stimulus.queue_error_frame(port, 100);
+    wait_ingress();
+    wait_cycles(20);
+    lite_write(REG_CONTROL, 32'h0, 4'h2);
+    wait_cycles(20);
+    set_ready(READY_HIGH, READY_HIGH);
+    wait_drained();
+    if (flagged_delivered - first_delivered != PORTS - 1)
+      fail($sformatf("%0d of the %0d flagged packets waiting when the discard bit was cleared delivered", flagged_delivered - first_delivered,
+                     PORTS - 1));
+
+    // A flagged packet held at a change may follow either setting
+    $display("cycle %0d: mixed: discard bit set and cleared while flagged and good packets stream", cycle);
+    set_ready(READY_RANDOM, READY_RANDOM, 70);
+    first_dropped = dropped_packets;
+    first_delivered = flagged_delivered;
+    first_held = model.held_at_change;
+    stimulus.queue_flagged_traffic(50, 300);
+    for (int step = 0; step < 8; step++) begin
+      wait_cycles(60 + $urandom_range(60));
+      lite_write(REG_CONTROL, step % 2 == 0 ? 32'h100 : 32'h0, 4'h2);
+    end
+    wait_ingress();
+    set_discard(0);
+    wait_drained();
+    $display("mixed: %0d flagged packets dropped and %0d delivered while the discard bit changed, %0d of them held at a change",
+             dropped_packets - first_dropped, flagged_delivered - first_delivered, model.held_at_change - first_held);
+    if (dropped_packets == first_dropped || flagged_delivered == first_delivered)
+      fail("flagged packets did not follow both settings of the discard bit");
     end_test();
   endtask
 
@@ -973,6 +1260,8 @@ module cib_tb;
 
   // Break the stream rules
   task automatic test_rules();
+    int first_dropped;
+    int first_delivered;
     bring_up(9000);
     set_enables(4'hF);
     set_ready(READY_RANDOM, READY_RANDOM, 70);
@@ -989,6 +1278,33 @@ module cib_tb;
     for (int port = 0; port < PORTS; port++)
       if (model.lanes[port].rule_breaks < BREAK_KINDS)
         fail($sformatf("port %0d: only %0d rule breaks seen", port, model.lanes[port].rule_breaks));
+
+    // Repeat with the discard bit set, with runs of flagged packets back to back in each lane
+    $display("cycle %0d: rules: every kind of rule break with the discard bit set", cycle);
+    extend_watchdog(8000);
+    wait_drained();
+    set_discard(1);
+    first_dropped = dropped_packets;
+    first_delivered = flagged_delivered;
+    for (int port = 0; port < PORTS; port++) begin
+      stimulus.queue_frame(port, 64);
+      for (int step = 0; step < BREAK_KINDS; step++) begin
+        stimulus.queue_break(port, (step + 7 * port) % BREAK_KINDS);
+        if (step % 4 == port)
+          repeat (3)
+            stimulus.queue_error_frame(port, $urandom_range(130));
+        stimulus.queue_gap(port, $urandom_range(2));
+        stimulus.queue_frame(port, $urandom_range(80), 0, $urandom_range(2));
+      end
+    end
+    wait_ingress();
+    set_ready(READY_HIGH, READY_HIGH);
+    wait_drained();
+    $display("rules: %0d flagged packets dropped", dropped_packets - first_dropped);
+    if (flagged_delivered != first_delivered || dropped_packets == first_dropped)
+      fail($sformatf("%0d flagged packets delivered and %0d dropped with the discard bit set", flagged_delivered - first_delivered,
+                     dropped_packets - first_dropped));
+    set_discard(0);
     end_test();
   endtask
 
@@ -1074,6 +1390,7 @@ module cib_tb;
 
   // Test admission on every lane in every role
   task automatic test_admission();
+    int first_dropped;
     bring_up(16000);
     set_enables(4'hF);
     set_ready(READY_HIGH, READY_HIGH);
@@ -1084,6 +1401,35 @@ module cib_tb;
     admission_round(0, 1, 2, 3);
     admission_round(1, 2, 3, 0);
     admission_round(2, 3, 0, 1);
+
+    // Drop the truncated and force-closed packets, then fill the lanes that dropped them to their limits again
+    $display("cycle %0d: admission: the rounds again with the discard bit set", cycle);
+    extend_watchdog(14000);
+    set_discard(1);
+    first_dropped = dropped_packets;
+    admission_round(3, 0, 1, 2);
+    admission_round(0, 1, 2, 3);
+    admission_round(1, 2, 3, 0);
+    admission_round(2, 3, 0, 1);
+    $display("admission: %0d flagged packets dropped", dropped_packets - first_dropped);
+    if (dropped_packets - first_dropped != 4 * 4)
+      fail($sformatf("%0d packets dropped, expected 3 truncated and 1 force-closed in each round", dropped_packets - first_dropped));
+
+    // A dropped packet frees its words at once, without a later packet of its lane
+    $display("cycle %0d: admission: truncated packets filling every buffer, dropped, then a long frame on each port", cycle);
+    wait_drained();
+    first_dropped = dropped_packets;
+    for (int port = 0; port < PORTS; port++) begin
+      stimulus.queue_frame(port, 8300);
+      stimulus.queue_frame(port, 1518);
+    end
+    wait_drained();
+    if (dropped_packets - first_dropped != PORTS)
+      fail($sformatf("%0d packets dropped, expected the %0d cut frames", dropped_packets - first_dropped, PORTS));
+    for (int port = 0; port < PORTS; port++)
+      if (model.lanes[port].truncations != 1)
+        fail($sformatf("port %0d: %0d truncations, expected only the cut frame", port, model.lanes[port].truncations));
+    set_discard(0);
     for (int port = 0; port < PORTS; port++)
       stimulus.queue_frame(port, 64);
     end_test();
@@ -1306,6 +1652,28 @@ module cib_tb;
     upset_round(0);
     $display("cycle %0d: ecc: check bit upsets, then single and double upsets one group at a time", cycle);
     upset_round(1);
+
+    // A dropped packet is never read, so its injected word adds nothing to the ECC counters
+    $display("cycle %0d: ecc: injection into flagged packets that are dropped", cycle);
+    extend_watchdog(3000);
+    set_ready(READY_HIGH, READY_HIGH);
+    wait_drained();
+    set_discard(1);
+    for (int lane = 0; lane < PORTS; lane++) begin
+      arm(lane, lane % 2);
+      wait_cycles(ENABLE_SETTLE);
+    end
+    for (int lane = 0; lane < PORTS; lane++) begin
+      stimulus.queue_error_frame(lane, 100);
+      stimulus.queue_frame(lane, 100);
+    end
+    wait_drained();
+    $display("ecc: %0d flagged packets with injected words dropped", dropped_packets);
+    for (int lane = 0; lane < PORTS; lane++)
+      if (model.lanes[lane].armed)
+        fail($sformatf("lane %0d: injection not taken by the flagged packet", lane));
+    check_registers();
+    set_discard(0);
     end_test();
   endtask
 
@@ -1323,13 +1691,19 @@ module cib_tb;
 
     $display("cycle %0d: registers: writes and strobes", cycle);
     lite_write(REG_CONTROL, 32'hFFFF_FFFF);
-    expect_register(REG_CONTROL, 32'hF, " (CONTROL, all ones written)");
+    expect_register(REG_CONTROL, 32'h10F, " (CONTROL, all ones written)");
     lite_write(REG_CONTROL, 32'h0, 4'h0);
-    expect_register(REG_CONTROL, 32'hF, " (CONTROL, no strobe)");
+    expect_register(REG_CONTROL, 32'h10F, " (CONTROL, no strobe)");
     lite_write(REG_CONTROL, 32'h0, 4'hE);
     expect_register(REG_CONTROL, 32'hF, " (CONTROL, byte 0 not strobed)");
     lite_write(REG_CONTROL, 32'h6, 4'h1);
     expect_register(REG_CONTROL, 32'h6);
+    lite_write(REG_CONTROL, 32'hFFFF_FFFF, 4'h2);
+    expect_register(REG_CONTROL, 32'h106, " (CONTROL, byte 1 alone)");
+    lite_write(REG_CONTROL, 32'hFFFF_FEFF, 4'hD);
+    expect_register(REG_CONTROL, 32'h10F, " (CONTROL, byte 1 not strobed)");
+    lite_write(REG_CONTROL, 32'h0000_0006, 4'h3);
+    expect_register(REG_CONTROL, 32'h6, " (CONTROL, discard bit cleared)");
     lite_write(REG_INJECT, 32'hFFFF_FEFF);
     expect_register(REG_INJECT, 32'h13, " (INJECT, all ones but arm)");
     lite_write(REG_INJECT, 32'h0000_0001, 4'hE);
@@ -1437,6 +1811,8 @@ module cib_tb;
 
   task automatic test_reset_core();
     lite_request_t request;
+    int first_dropped;
+    int first_delivered;
     bring_up(12000);
     set_enables(4'hF);
     set_ready(READY_RANDOM, READY_RANDOM, 70);
@@ -1534,6 +1910,36 @@ module cib_tb;
       for (int lane = 0; lane < PORTS; lane++)
         stimulus.queue_frame(lane, 130);
     end
+
+    // Reset while flagged packets are dropped. The bit must read 0 after it, and flagged packets flow again.
+    $display("cycle %0d: reset_core: one-cycle pulse with the discard bit set, in mid-traffic", cycle);
+    extend_watchdog(4000);
+    wait_drained();
+    set_discard(1);
+    set_ready(READY_RANDOM, READY_RANDOM, 70);
+    first_dropped = dropped_packets;
+    stimulus.queue_flagged_traffic(20, 150);
+    wait_mid_traffic();
+    wait_cycles(60);
+    core_reset(1, CHANGE_ANY_EDGE);
+    check_after_core_reset();
+    wait_ingress();
+    wait_cycles(20);
+    $display("reset_core: %0d flagged packets dropped before the reset", dropped_packets - first_dropped);
+    if (dropped_packets == first_dropped)
+      fail("no flagged packet dropped before the reset");
+    $display("cycle %0d: reset_core: flagged packets after the reset, port enables written alone", cycle);
+    first_delivered = flagged_delivered;
+    first_dropped = dropped_packets;
+    set_enables(4'hF);
+    stimulus.queue_flagged_traffic(12, 150);
+    wait_ingress();
+    set_ready(READY_HIGH, READY_HIGH);
+    wait_drained();
+    $display("reset_core: %0d flagged packets delivered and %0d dropped after the reset", flagged_delivered - first_delivered,
+             dropped_packets - first_dropped);
+    if (flagged_delivered == first_delivered || dropped_packets != first_dropped)
+      fail("flagged packets still dropped after the reset");
     stimulus.queue_traffic(16, 200);
     wait_ingress();
     end_test();
@@ -1607,6 +2013,12 @@ module cib_tb;
     check_registers();
     if (lite_aborted != 3)
       fail($sformatf("%0d transfers ended by lite_rst_n, expected 3", lite_aborted));
+
+    $display("cycle %0d: reset_lite: discard bit kept through a reset", cycle);
+    set_discard(1);
+    lite_reset(4, CHANGE_AT_LITE_RISE, CHANGE_AT_LITE_FALL);
+    expect_register(REG_CONTROL, 32'h10F, " (CONTROL, discard bit set before lite_rst_n)");
+    set_discard(0);
     wait_ingress();
     end_test();
   endtask
@@ -1639,6 +2051,30 @@ module cib_tb;
     set_ready(READY_HIGH, READY_HIGH);
     for (int offset = 0; offset < 6; offset++)
       overtaking_round((offset + 1) % PORTS, offset % PORTS, offset);
+
+    // Drops need no egress credit, so flagged packets leave the queue while both streams stall
+    $display("cycle %0d: stalls: flagged packets dropped while both streams stall", cycle);
+    extend_watchdog(8000);
+    wait_drained();
+    set_discard(1);
+    set_ready(READY_BURSTY, READY_BURSTY);
+    stimulus.queue_flagged_traffic(40, 300);
+    wait_ingress();
+
+    $display("cycle %0d: stalls: flagged and short packets while the record stream stalls", cycle);
+    set_ready(READY_RANDOM, READY_LOW, 70);
+    for (int port = 0; port < PORTS; port++)
+      for (int index = 0; index < 60; index++)
+        if ((index + port) % 3 == 0)
+          stimulus.queue_error_frame(port, $urandom_range(40), $urandom_range(1));
+        else
+          stimulus.queue_frame(port, $urandom_range(40), 0, $urandom_range(1));
+    wait_cycles(100);
+    set_ready(READY_BURSTY, READY_BURSTY);
+    wait_ingress();
+    set_ready(READY_HIGH, READY_HIGH);
+    wait_drained();
+    set_discard(0);
     end_test();
   endtask
 
@@ -1702,6 +2138,26 @@ module cib_tb;
     if (model.shared_start_cycles < 20 || model.four_start_cycles < 10)
       fail($sformatf("only %0d cycles with starts on several ports, %0d on all four", model.shared_start_cycles, model.four_start_cycles));
     $display("zero: %0d cycles with starts on several ports, %0d on all four", model.shared_start_cycles, model.four_start_cycles);
+
+    // Start and close flagged and good packets together, so drops meet issues and holds in one decision
+    $display("cycle %0d: zero: flagged packets starting in one cycle on several ports, discard bit set", cycle);
+    extend_watchdog(5000);
+    set_discard(1);
+    for (int step = 0; step < 60; step++) begin
+      int length;
+      bit [3:0] flagged;
+      length = step % 3 == 0 ? 0 : $urandom_range(130);
+      flagged = 4'($urandom_range(15));
+      for (int port = 0; port < PORTS; port++)
+        if (flagged[port])
+          stimulus.queue_error_frame(port, length);
+        else
+          stimulus.queue_frame(port, length);
+      wait_ingress();
+    end
+    set_ready(READY_HIGH, READY_HIGH);
+    wait_drained();
+    set_discard(0);
     end_test();
   endtask
 
