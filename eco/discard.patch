--- a/rtl/cib_registers.sv
+++ b/rtl/cib_registers.sv
@@ -12,6 +12,7 @@
   input  logic [3:0]  request_strobe,
   output logic [31:0] read_data,
   output logic [3:0]  port_enable,
+  output logic        discard_enable,
   output logic [3:0]  inject,
   output logic        inject_double,
   input  logic [3:0]  ev_packet,
@@ -41,6 +42,7 @@
   logic                                inject_write;
   logic                                inject_arm;
   logic                                control_write;
+  logic                                discard_write;
   logic [3:0]                          counter_kind;
   logic [31:0]                         read_value;
 
@@ -77,6 +79,7 @@
 
   // Decode writes
   assign control_write = write_take && request_word == WORD_CONTROL && request_strobe[0];
+  assign discard_write = write_take && request_word == WORD_CONTROL && request_strobe[1];
   assign inject_write = write_take && request_word == WORD_INJECT;
   assign inject_lane_next = request_strobe[0] ? request_data[1:0] : inject_lane;
   assign inject_double_next = request_strobe[0] ? request_data[4] : inject_double;
@@ -87,6 +90,7 @@
   always_ff @(posedge clk) begin
     if (rst) begin
       port_enable <= 4'd0;
+      discard_enable <= 1'b0;
       inject_lane <= 2'd0;
       inject_double <= 1'b0;
       inject <= 4'd0;
@@ -94,6 +98,9 @@
       if (control_write) begin
         port_enable <= request_data[3:0];
       end
+      if (discard_write) begin
+        discard_enable <= request_data[8];
+      end
       if (inject_write) begin
         inject_lane <= inject_lane_next;
         inject_double <= inject_double_next;
@@ -110,7 +117,7 @@
     case (request_word)
       WORD_VERSION: read_value = VERSION;
       WORD_CONFIG: read_value = {16'd0, 16'(ORDER_DEPTH)};
-      WORD_CONTROL: read_value = {28'd0, port_enable};
+      WORD_CONTROL: read_value = {23'd0, discard_enable, 4'd0, port_enable};
       WORD_INJECT: read_value = {27'd0, inject_double, 2'd0, inject_lane};
       default: begin
         if (counter_kind < 4'(COUNTER_KINDS)) begin
--- a/rtl/cib_control.sv
+++ b/rtl/cib_control.sv
@@ -25,6 +25,7 @@
   output logic [3:0]  lane_rst,
   output logic        core_rst,
   output logic [3:0]  port_enable,
+  output logic        discard_enable,
   output logic [3:0]  inject,
   output logic        inject_double,
   input  logic [3:0]  ev_packet,
@@ -100,6 +101,7 @@
     .request_strobe(request_strobe),
     .read_data(read_data),
     .port_enable(port_enable),
+    .discard_enable(discard_enable),
     .inject(inject),
     .inject_double(inject_double),
     .ev_packet(ev_packet),
--- a/rtl/cib.sv
+++ b/rtl/cib.sv
@@ -66,6 +66,7 @@
   logic [3:0] lane_rst;
   logic       core_rst;
   logic [3:0] port_enable;
+  logic       discard_enable;
   logic [3:0] inject;
   logic       inject_double;
   logic [3:0] ev_packet;
@@ -100,6 +101,7 @@
     .lane_rst(lane_rst),
     .core_rst(core_rst),
     .port_enable(port_enable),
+    .discard_enable(discard_enable),
     .inject(inject),
     .inject_double(inject_double),
     .ev_packet(ev_packet),
@@ -283,6 +285,7 @@
   ) u_read_engine (
     .clk(clk),
     .rst(core_rst),
+    .discard_enable(discard_enable),
     .head_port(head_port),
     .next_port(next_port),
     .head_valid(head_valid),
--- a/rtl/cib_read_engine.sv
+++ b/rtl/cib_read_engine.sv
@@ -6,6 +6,7 @@
 ) (
   input  logic                     clk,
   input  logic                     rst,
+  input  logic                     discard_enable,
 
   // Arrival-order queue
   input  logic [1:0]               head_port,
@@ -76,26 +77,31 @@
 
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
 
-  // Hold the discard controls at 0 until the discard rule drives them.
-  // Synthesis keeps the second retire, second release and second record paths behind them.
+  // Copy the discard bit beside the loop.
+  // The control register sits by the AXI4-Lite pins, and the copy keeps that wire out of the one-cycle decision.
+  logic discard_set;
   logic discard;
   logic hold;
 
-  cib_tie_low u_discard_tie (
-    .low(discard)
-  );
-
-  cib_tie_low u_hold_tie (
-    .low(hold)
-  );
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      discard_set <= 1'b0;
+    end else begin
+      discard_set <= discard_enable;
+    end
+  end
 
   // Loop state
   logic       more;
@@ -134,6 +140,10 @@
   assign candidate = candidate_second ? second[next_port] : first[candidate_port];
   assign candidate_words = candidate_second ? second_words[next_port] : first_words[candidate_port];
 
+  // Drop a flagged head packet. A flagged packet behind it is held, so one packet is dropped a decision.
+  assign discard = discard_set && first_flagged[head_port];
+  assign hold = discard && (same_lane ? second_flagged[head_port] : first_flagged[next_port]);
+
   // Decide: a new packet when no read of the current one is left, else its next read
   logic       issue;
   logic       proceed;
