// Dordogne-CIB reference model
package cib_model_pkg;

  import cib_pkg::*;

  localparam int PORTS = 4;
  localparam int LANE_WORDS = 128;
  localparam int WORD_BYTES = 64;
  localparam int BEAT_BYTES = 16;
  localparam int GROUPS = 8;

  // Count a packet as released this many cycles after its last beat left.
  // Its last read was issued several cycles before that beat, so the margin only adds safety.
  localparam int RELEASE_MARGIN = 4;

  // Register offsets
  localparam bit [7:0] REG_VERSION = 8'h00;
  localparam bit [7:0] REG_CONFIG = 8'h04;
  localparam bit [7:0] REG_CONTROL = 8'h08;
  localparam bit [7:0] REG_INJECT = 8'h0C;
  localparam bit [7:0] REG_PACKETS = 8'h10;
  localparam bit [7:0] REG_TRUNCATED = 8'h20;
  localparam bit [7:0] REG_ERRORS = 8'h30;
  localparam bit [7:0] REG_ECC_CORRECTED = 8'h40;
  localparam bit [7:0] REG_ECC_UNCORRECTABLE = 8'h50;
  localparam bit [31:0] VERSION_VALUE = 32'h0001_0000;

  typedef struct packed {
    bit valid;
    bit [127:0] data;
    bit [15:0] ctrl;
  } ingress_beat_t;

  typedef enum int {
    FRAMER_IDLE,
    FRAMER_DATA,
    FRAMER_RECORD,
    FRAMER_DROP
  } framer_state_t;

  // Bits of a stored word that read inverted: data groups in [511:0], the check byte of group g in [512+8g +: 8]
  typedef bit [575:0] word_upset_t;

  // Classify beats
  function automatic bit is_command(ingress_beat_t beat, int index, bit [7:0] code);
    return beat.ctrl[index] && beat.data[8*index +: 8] == code;
  endfunction

  function automatic bit all_idle(ingress_beat_t beat);
    for (int index = 0; index < BEAT_BYTES; index++)
      if (!is_command(beat, index, CMD_IDLE))
        return 0;
    return 1;
  endfunction

  // Match data bytes from first on, then the end of the beat or a terminate and idle bytes
  function automatic bit packet_tail(ingress_beat_t beat, int first, output int count, output bit ended);
    int index;
    count = 0;
    ended = 0;
    index = first;
    while (index < BEAT_BYTES && !beat.ctrl[index]) begin
      count++;
      index++;
    end
    if (index == BEAT_BYTES)
      return 1;
    if (!is_command(beat, index, CMD_TERMINATE))
      return 0;
    ended = 1;
    for (int rest = index + 1; rest < BEAT_BYTES; rest++)
      if (!is_command(beat, rest, CMD_IDLE))
        return 0;
    return 1;
  endfunction

  function automatic bit start_beat(ingress_beat_t beat, output int count, output bit ended);
    count = 0;
    ended = 0;
    if (!is_command(beat, 0, CMD_START))
      return 0;
    return packet_tail(beat, 1, count, ended);
  endfunction

  function automatic bit record_beat(ingress_beat_t beat, output bit [15:0] id, output bit [63:0] timestamp);
    id = beat.data[8 +: 16];
    timestamp = beat.data[24 +: 64];
    if (!is_command(beat, 0, CMD_RECORD) || !is_command(beat, 11, CMD_TERMINATE))
      return 0;
    for (int index = 1; index <= 10; index++)
      if (beat.ctrl[index])
        return 0;
    for (int index = 12; index < BEAT_BYTES; index++)
      if (!is_command(beat, index, CMD_IDLE))
        return 0;
    return 1;
  endfunction

  // Classify the groups of a word read with upsets. A group with two inverted bits is uncorrectable and its bytes undefined.
  function automatic bit word_outcome(word_upset_t upset, output bit corrected, output bit uncorrectable, output bit [511:0] undefined);
    corrected = 0;
    uncorrectable = 0;
    undefined = '0;
    for (int group = 0; group < GROUPS; group++) begin
      int count;
      count = $countones(upset[64*group +: 64]) + $countones(upset[512 + 8*group +: 8]);
      if (count > 2)
        return 0;
      if (count == 1)
        corrected = 1;
      if (count == 2) begin
        uncorrectable = 1;
        undefined[64*group +: 64] = '1;
      end
    end
    return 1;
  endfunction

  // Find a new word among packet bytes first to first+count-1
  function automatic bit opens_word(int first, int count);
    for (int index = first; index < first + count; index++)
      if (index % WORD_BYTES == 0)
        return 1;
    return 0;
  endfunction

  class cib_packet;
    int serial;
    int port;
    longint start_cycle;
    longint close_cycle;
    longint first_valid_cycle;
    longint delivered_cycle;
    bit complete;
    bit delivered;
    bit error;
    bit truncated;
    bit intact;
    bit [15:0] id;
    bit [63:0] timestamp;
    byte unsigned data[$];
    word_upset_t upsets[$];
    int hidden_corrections;
    int cut_option;

    function new(int serial, int port, longint cycle);
      this.serial = serial;
      this.port = port;
      start_cycle = cycle;
      close_cycle = -1;
      first_valid_cycle = -1;
      delivered_cycle = -1;
      complete = 0;
      delivered = 0;
      error = 0;
      truncated = 0;
      intact = 1;
      id = 0;
      timestamp = 0;
      hidden_corrections = 0;
      cut_option = -1;
    endfunction

    function int length();
      return data.size();
    endfunction

    function int words();
      return upsets.size();
    endfunction

    function int beats();
      return upsets.size() == 0 ? 1 : upsets.size();
    endfunction

    function bit [127:0] record_word();
      bit [127:0] word;
      word = '0;
      word[15:0] = id;
      word[79:16] = timestamp;
      word[95:80] = 16'(data.size());
      word[97:96] = 2'(port);
      word[98] = error;
      word[99] = truncated;
      return word;
    endfunction

    function void beat_contents(int index, output bit [511:0] tdata, output bit [63:0] tkeep, output bit uncorrectable,
                                output bit [511:0] undefined);
      bit corrected;
      tdata = '0;
      tkeep = '0;
      uncorrectable = 0;
      undefined = '0;
      if (upsets.size() == 0)
        return;
      for (int offset = 0; offset < WORD_BYTES; offset++) begin
        int position;
        position = index * WORD_BYTES + offset;
        if (position < data.size()) begin
          tdata[8*offset +: 8] = data[position];
          tkeep[offset] = 1;
        end
      end
      void'(word_outcome(upsets[index], corrected, uncorrectable, undefined));
    endfunction

    function string describe();
      string flags;
      flags = "";
      if (error)
        flags = {flags, ", error"};
      if (truncated)
        flags = {flags, ", truncated"};
      return $sformatf("packet %0d (port %0d, %0d bytes%s)", serial, port, data.size(), flags);
    endfunction
  endclass

  class cib_lane_model;
    int port;
    int lane_packets;
    bit enabled;
    framer_state_t state;
    bit in_packet;
    cib_packet current;
    cib_packet held[$];
    bit release_known;
    bit tolerant;
    bit armed;
    bit armed_double;
    bit hidden_arm;
    int next_word;
    word_upset_t placed_upsets[int];
    int upsets_stored;
    bit [31:0] packets;
    bit [31:0] truncated;
    bit [31:0] errors;
    bit [31:0] ecc_corrected;
    bit [31:0] ecc_uncorrectable;
    longint packet_events[$];
    bit keep_events;
    int open_decisions;
    int refusals;
    int truncations;
    int rule_breaks;
    int forced_closes;

    function new(int port, int lane_packets);
      this.port = port;
      this.lane_packets = lane_packets;
      keep_events = 0;
      release_known = 0;
      reset();
    endfunction

    // Flush as a clk reset does
    function void reset();
      enabled = 0;
      state = FRAMER_DROP;
      in_packet = 0;
      current = null;
      held.delete();
      tolerant = 0;
      armed = 0;
      armed_double = 0;
      hidden_arm = 0;
      next_word = 0;
      upsets_stored = 0;
      packets = 0;
      truncated = 0;
      errors = 0;
      ecc_corrected = 0;
      ecc_uncorrectable = 0;
      packet_events.delete();
      open_decisions = 0;
      refusals = 0;
      truncations = 0;
      rule_breaks = 0;
      forced_closes = 0;
    endfunction

    // Bound the occupancy. A finished packet may already be released unless release_known is set.
    function int held_words(bit certain);
      int total;
      total = 0;
      foreach (held[index])
        if (!certain || release_known || !held[index].complete)
          total += held[index].words();
      return total;
    endfunction

    function int held_packets(bit certain);
      int total;
      total = 0;
      foreach (held[index])
        if (!certain || release_known || !held[index].complete)
          total++;
      return total;
    endfunction

    function bit word_room_open();
      return (held_words(0) < LANE_WORDS) != (held_words(1) < LANE_WORDS);
    endfunction

    function bit packet_room_open();
      return (held_packets(0) < lane_packets) != (held_packets(1) < lane_packets);
    endfunction

    // Report a beat whose admission or word depends on an occupancy not known yet
    function bit undecided(ingress_beat_t beat);
      int count;
      bit ended;
      if (!beat.valid)
        return 0;
      case (state)
        FRAMER_IDLE, FRAMER_DROP: begin
          if (!start_beat(beat, count, ended) || !enabled)
            return 0;
          if (packet_room_open())
            return 1;
          if (held_packets(1) >= lane_packets)
            return 0;
          return count > 0 && word_room_open() && !tolerant;
        end
        FRAMER_DATA: begin
          if (current == null || current.truncated)
            return 0;
          if (!packet_tail(beat, 0, count, ended))
            return 0;
          return opens_word(current.data.size(), count) && word_room_open() && !tolerant;
        end
        default:
          return 0;
      endcase
    endfunction

    function void close(longint cycle, bit error);
      current.error = error;
      if (error) begin
        current.id = 0;
        current.timestamp = 0;
      end
      current.complete = 1;
      current.close_cycle = cycle;
      packets++;
      if (keep_events)
        packet_events.push_back(cycle);
      if (current.truncated)
        truncated++;
      if (error)
        errors++;
      current = null;
    endfunction

    function void break_rule(longint cycle);
      rule_breaks++;
      if (current != null)
        close(cycle, 1);
      else if (enabled)
        errors++;
      in_packet = 0;
      state = FRAMER_DROP;
    endfunction

    function cib_packet open(longint cycle, int serial);
      in_packet = 1;
      if (!enabled)
        return null;
      if (packet_room_open())
        open_decisions++;
      if (held_packets(0) >= lane_packets) begin
        truncated++;
        refusals++;
        return null;
      end
      current = new(serial, port, cycle);
      held.push_back(current);
      return current;
    endfunction

    function void store(ingress_beat_t beat, int first, int count);
      if (current == null)
        return;
      for (int index = first; index < first + count; index++) begin
        if (current.truncated)
          return;
        if (current.data.size() % WORD_BYTES == 0) begin
          if (tolerant && word_room_open()) begin
            // Store as if the word was granted and settle the cut when the packet leaves
            current.cut_option = current.data.size();
            tolerant = 0;
          end else begin
            if (word_room_open())
              open_decisions++;
            if (held_words(0) >= LANE_WORDS) begin
              current.truncated = 1;
              truncations++;
              return;
            end
          end
          store_word();
        end
        current.data.push_back(beat.data[8*index +: 8]);
      end
    endfunction

    // Take the next word of the buffer, with an armed injection and the upsets placed at its address
    function void store_word();
      word_upset_t upset;
      upset = '0;
      if (armed)
        upset[1:0] = armed_double ? 2'b11 : 2'b01;
      armed = 0;
      if (placed_upsets.exists(next_word)) begin
        upset ^= placed_upsets[next_word];
        upsets_stored++;
      end
      current.upsets.push_back(upset);
      next_word = (next_word + 1) % LANE_WORDS;
    endfunction

    // Take one ingress beat and return the packet that it admitted
    function cib_packet take(ingress_beat_t beat, longint cycle, int serial);
      int count;
      bit ended;
      bit [15:0] id;
      bit [63:0] timestamp;
      cib_packet started;
      started = null;
      if (!beat.valid)
        return null;
      case (state)
        FRAMER_IDLE, FRAMER_DROP: begin
          if (is_command(beat, 0, CMD_START)) begin
            if (start_beat(beat, count, ended)) begin
              started = open(cycle, serial);
              store(beat, 1, count);
              state = ended ? FRAMER_RECORD : FRAMER_DATA;
            end else begin
              break_rule(cycle);
            end
          end else if (state == FRAMER_IDLE && !all_idle(beat)) begin
            break_rule(cycle);
          end
        end
        FRAMER_DATA: begin
          if (packet_tail(beat, 0, count, ended)) begin
            store(beat, 0, count);
            if (ended)
              state = FRAMER_RECORD;
          end else begin
            break_rule(cycle);
          end
        end
        FRAMER_RECORD: begin
          if (record_beat(beat, id, timestamp)) begin
            if (current != null) begin
              current.id = id;
              current.timestamp = timestamp;
              close(cycle, 0);
            end
            in_packet = 0;
            state = FRAMER_IDLE;
          end else if (!all_idle(beat)) begin
            break_rule(cycle);
          end
        end
        default: ;
      endcase
      return started;
    endfunction

    // Close an admitted packet in progress on a disable
    function void set_enable(bit value, longint cycle);
      if (enabled && !value && current != null) begin
        forced_closes++;
        close(cycle, 1);
        in_packet = 0;
        state = FRAMER_DROP;
      end
      enabled = value;
    endfunction

    function void retire(longint cycle);
      while (held.size() > 0 && held[0].delivered && held[0].delivered_cycle + RELEASE_MARGIN <= cycle)
        void'(held.pop_front());
    endfunction

  endclass

  class cib_model;
    int order_depth;
    int lane_packets;
    cib_lane_model lanes[PORTS];
    cib_packet order[$];
    bit [1:0] inject_lane;
    bit inject_double;
    int serial;
    longint cycle;
    int starts_this_cycle;
    int shared_start_cycles;
    int four_start_cycles;
    string problems[$];

    function new(int order_depth);
      this.order_depth = order_depth;
      lane_packets = order_depth / 4;
      for (int port = 0; port < PORTS; port++)
        lanes[port] = new(port, lane_packets);
      serial = 0;
      cycle = 0;
      starts_this_cycle = 0;
      shared_start_cycles = 0;
      four_start_cycles = 0;
      reset();
    endfunction

    function void reset();
      foreach (lanes[port])
        lanes[port].reset();
      order.delete();
      inject_lane = 0;
      inject_double = 0;
    endfunction

    function void begin_cycle(longint cycle);
      this.cycle = cycle;
      starts_this_cycle = 0;
    endfunction

    // Take ports lowest first, so that starts in one cycle queue lowest port first
    function void ingress(int port, ingress_beat_t beat);
      cib_packet started;
      int decisions;
      decisions = lanes[port].open_decisions;
      started = lanes[port].take(beat, cycle, serial);
      if (lanes[port].open_decisions != decisions)
        problems.push_back($sformatf("cycle %0d: port %0d took a beat while its buffer occupancy was open", cycle, port));
      if (started != null) begin
        serial++;
        order.push_back(started);
        starts_this_cycle++;
      end
    endfunction

    function void end_cycle();
      if (starts_this_cycle > 1)
        shared_start_cycles++;
      if (starts_this_cycle == PORTS)
        four_start_cycles++;
    endfunction

    function bit undecided(int port, ingress_beat_t beat);
      return lanes[port].undecided(beat);
    endfunction

    function bit [3:0] enables();
      bit [3:0] value;
      foreach (lanes[port])
        value[port] = lanes[port].enabled;
      return value;
    endfunction

    function void write_register(bit [7:0] address, bit [31:0] value, bit [3:0] strobe);
      case (address)
        REG_CONTROL:
          if (strobe[0])
            foreach (lanes[port])
              lanes[port].set_enable(value[port], cycle);
        REG_INJECT: begin
          if (strobe[0]) begin
            inject_lane = value[1:0];
            inject_double = value[4];
          end
          if (strobe[1] && value[8] && lanes[inject_lane].hidden_arm) begin
            arm_in_packet(inject_lane);
          end else if (strobe[1] && value[8]) begin
            lanes[inject_lane].armed = 1;
            lanes[inject_lane].armed_double = inject_double;
          end
        end
        default: ;
      endcase
    endfunction

    function bit [31:0] read_register(bit [7:0] address);
      int port;
      port = address[3:2];
      case (address[7:4])
        4'h0:
          case (address[3:0])
            4'h0: return VERSION_VALUE;
            4'h4: return 32'(order_depth[15:0]);
            4'h8: return {28'b0, enables()};
            4'hC: return {27'b0, inject_double, 2'b0, inject_lane};
            default: return 0;
          endcase
        4'h1: return lanes[port].packets;
        4'h2: return lanes[port].truncated;
        4'h3: return lanes[port].errors;
        4'h4: return lanes[port].ecc_corrected;
        4'h5: return lanes[port].ecc_uncorrectable;
        default: return 0;
      endcase
    endfunction

    // Arm during a long packet. The word hit is not known, so only the count is checked.
    function void arm_in_packet(int port);
      cib_lane_model lane;
      lane = lanes[port];
      if (lane.current == null || lane.current.truncated || lane.state != FRAMER_DATA)
        problems.push_back($sformatf("cycle %0d: arm on port %0d outside a stored packet", cycle, port));
      else
        lane.current.hidden_corrections++;
    endfunction

    function void note_beat(cib_packet packet, int index);
      cib_lane_model lane;
      bit corrected;
      bit uncorrectable;
      bit [511:0] undefined;
      lane = lanes[packet.port];
      if (packet.words() == 0)
        return;
      if (!word_outcome(packet.upsets[index], corrected, uncorrectable, undefined))
        problems.push_back($sformatf("%s word %0d: more than two upsets in a group", packet.describe(), index));
      if (corrected)
        lane.ecc_corrected++;
      if (uncorrectable)
        lane.ecc_uncorrectable++;
    endfunction

    function void note_delivered(cib_packet packet, longint cycle);
      packet.delivered = 1;
      packet.delivered_cycle = cycle;
      lanes[packet.port].ecc_corrected += packet.hidden_corrections;
    endfunction

    // Settle a word whose grant was left open, from what the packet or record stream showed
    function void settle_cut(cib_packet packet, bit cut);
      if (cut) begin
        while (packet.data.size() > packet.cut_option)
          void'(packet.data.pop_back());
        while (packet.upsets.size() > (packet.cut_option + WORD_BYTES - 1) / WORD_BYTES) begin
          void'(packet.upsets.pop_back());
          lanes[packet.port].next_word = (lanes[packet.port].next_word + LANE_WORDS - 1) % LANE_WORDS;
        end
        packet.truncated = 1;
        lanes[packet.port].truncated++;
        lanes[packet.port].truncations++;
      end
      packet.cut_option = -1;
    endfunction

    function void retire(longint cycle);
      foreach (lanes[port])
        lanes[port].retire(cycle);
    endfunction
  endclass

endpackage
