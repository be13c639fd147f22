// Dordogne-CIB ingress stimulus
package cib_stimulus_pkg;

  import cib_pkg::*;
  import cib_model_pkg::*;

  localparam int BREAK_KINDS = 23;

  class cib_stimulus;
    ingress_beat_t queue [PORTS][$];
    bit [15:0] next_id [PORTS];

    function new();
      for (int port = 0; port < PORTS; port++)
        next_id[port] = 16'(port * 16'h1000);
    endfunction

    // Build beats
    function ingress_beat_t idle_beat();
      ingress_beat_t beat;
      beat.valid = 1;
      beat.ctrl = '1;
      for (int index = 0; index < BEAT_BYTES; index++)
        beat.data[8*index +: 8] = CMD_IDLE;
      return beat;
    endfunction

    function ingress_beat_t empty_cycle();
      ingress_beat_t beat;
      beat.valid = 0;
      beat.data = {$urandom, $urandom, $urandom, $urandom};
      beat.ctrl = 16'($urandom);
      return beat;
    endfunction

    function ingress_beat_t with_byte(ingress_beat_t beat, int index, bit [7:0] value, bit command);
      beat.data[8*index +: 8] = value;
      beat.ctrl[index] = command;
      return beat;
    endfunction

    function ingress_beat_t data_beat();
      ingress_beat_t beat;
      beat.valid = 1;
      beat.ctrl = '0;
      beat.data = {$urandom, $urandom, $urandom, $urandom};
      return beat;
    endfunction

    function ingress_beat_t record_of(bit [15:0] id, bit [63:0] timestamp);
      ingress_beat_t beat;
      beat = idle_beat();
      beat = with_byte(beat, 0, CMD_RECORD, 1);
      for (int index = 0; index < 2; index++)
        beat = with_byte(beat, 1 + index, id[8*index +: 8], 0);
      for (int index = 0; index < 8; index++)
        beat = with_byte(beat, 3 + index, timestamp[8*index +: 8], 0);
      beat = with_byte(beat, 11, CMD_TERMINATE, 1);
      return beat;
    endfunction

    function ingress_beat_t next_record(int port);
      ingress_beat_t beat;
      beat = record_of(next_id[port], {$urandom, $urandom});
      next_id[port]++;
      return beat;
    endfunction

    // Queue a packet from start to terminate
    function void append_body(int port, int length);
      ingress_beat_t beat;
      int index;
      beat = idle_beat();
      beat = with_byte(beat, 0, CMD_START, 1);
      index = 1;
      repeat (length) begin
        if (index == BEAT_BYTES) begin
          queue[port].push_back(beat);
          beat = idle_beat();
          index = 0;
        end
        beat = with_byte(beat, index, 8'($urandom), 0);
        index++;
      end
      if (index == BEAT_BYTES) begin
        queue[port].push_back(beat);
        beat = idle_beat();
        index = 0;
      end
      beat = with_byte(beat, index, CMD_TERMINATE, 1);
      queue[port].push_back(beat);
    endfunction

    function void queue_frame(int port, int length, int record_gap = 0, int next_gap = 0);
      append_body(port, length);
      repeat (record_gap)
        queue[port].push_back(idle_beat());
      queue[port].push_back(next_record(port));
      repeat (next_gap)
        queue[port].push_back($urandom_range(1) ? idle_beat() : empty_cycle());
    endfunction

    function void queue_gap(int port, int cycles);
      repeat (cycles)
        queue[port].push_back(empty_cycle());
    endfunction

    function int mixed_length();
      int choice;
      choice = $urandom_range(99);
      if (choice < 35)
        return 64;
      if (choice < 55)
        return 65;
      if (choice < 80)
        return 96;
      if (choice < 92)
        return 1518;
      return $urandom_range(200, 1);
    endfunction

    // Queue one kind of rule break
    function void queue_break(int port, int kind);
      ingress_beat_t beat;
      case (kind)
        0: begin
          // unknown command inside data
          append_partial(port, 2);
          beat = with_byte(data_beat(), 6, 8'hE5, 1);
          queue[port].push_back(beat);
          finish_partial(port, 3);
        end
        1:
          // unknown command between packets
          queue[port].push_back(with_byte(idle_beat(), 9, 8'h9C, 1));
        2: begin
          // start inside data
          append_partial(port, 1);
          queue[port].push_back(with_byte(data_beat(), 4, CMD_START, 1));
          finish_partial(port, 2);
        end
        3:
          // start outside byte 0 between packets
          queue[port].push_back(with_byte(idle_beat(), 3, CMD_START, 1));
        4: begin
          // record command inside data
          append_partial(port, 3);
          queue[port].push_back(with_byte(data_beat(), 0, CMD_RECORD, 1));
          finish_partial(port, 1);
        end
        5:
          // record with no packet
          queue[port].push_back(next_record(port));
        6: begin
          // idle byte inside data
          append_partial(port, 1);
          queue[port].push_back(with_byte(data_beat(), 7, CMD_IDLE, 1));
          finish_partial(port, 1);
        end
        7: begin
          // all-idle beat inside a packet
          append_partial(port, 2);
          queue[port].push_back(idle_beat());
          finish_partial(port, 1);
        end
        8: begin
          // missing terminate, which drops the second packet too
          append_partial(port, 2);
          queue_frame(port, 40);
        end
        9: begin
          // record with its terminate in byte 12
          append_body(port, 20);
          beat = next_record(port);
          beat = with_byte(beat, 11, 8'h33, 0);
          beat = with_byte(beat, 12, CMD_TERMINATE, 1);
          queue[port].push_back(beat);
        end
        10: begin
          // record with data after its terminate
          append_body(port, 33);
          queue[port].push_back(with_byte(next_record(port), 14, 8'h41, 0));
        end
        11: begin
          // record with a command in its id
          append_body(port, 7);
          queue[port].push_back(with_byte(next_record(port), 2, CMD_IDLE, 1));
        end
        12:
          // data between packets
          queue[port].push_back(data_beat());
        13: begin
          // data between terminate and record
          append_body(port, 50);
          queue[port].push_back(data_beat());
          queue[port].push_back(next_record(port));
        end
        14: begin
          // start instead of a record
          append_body(port, 17);
          queue_frame(port, 30);
        end
        15: begin
          // start beat with data after its terminate
          beat = idle_beat();
          beat = with_byte(beat, 0, CMD_START, 1);
          for (int index = 1; index <= 5; index++)
            beat = with_byte(beat, index, 8'($urandom), 0);
          beat = with_byte(beat, 6, CMD_TERMINATE, 1);
          beat = with_byte(beat, 9, 8'h12, 0);
          queue[port].push_back(beat);
          queue[port].push_back(next_record(port));
        end
        16: begin
          // start beat with an idle byte before its data
          beat = data_beat();
          beat = with_byte(beat, 0, CMD_START, 1);
          beat = with_byte(beat, 1, CMD_IDLE, 1);
          queue[port].push_back(beat);
          finish_partial(port, 1);
        end
        17: begin
          // data after a terminate inside a data beat
          append_partial(port, 1);
          beat = data_beat();
          beat = with_byte(beat, 3, CMD_TERMINATE, 1);
          queue[port].push_back(beat);
          queue[port].push_back(next_record(port));
        end
        18: begin
          // unknown command while the record is awaited
          append_body(port, 10);
          queue[port].push_back(with_byte(idle_beat(), 5, 8'hAA, 1));
          queue[port].push_back(next_record(port));
        end
        19: begin
          // record command in a start beat
          beat = data_beat();
          beat = with_byte(beat, 0, CMD_START, 1);
          beat = with_byte(beat, 5, CMD_RECORD, 1);
          queue[port].push_back(beat);
          finish_partial(port, 1);
        end
        20: begin
          // break after three stored words
          append_partial(port, 12);
          queue[port].push_back(with_byte(data_beat(), 15, 8'hF0, 1));
          finish_partial(port, 2);
        end
        21: begin
          // terminate in byte 11 after an idle byte in the data
          append_partial(port, 1);
          beat = data_beat();
          beat = with_byte(beat, 4, CMD_IDLE, 1);
          beat = with_byte(beat, 11, CMD_TERMINATE, 1);
          for (int index = 12; index < BEAT_BYTES; index++)
            beat = with_byte(beat, index, CMD_IDLE, 1);
          queue[port].push_back(beat);
          queue[port].push_back(next_record(port));
        end
        22: begin
          // start beat with an unknown command before a terminate in byte 11
          beat = idle_beat();
          beat = with_byte(beat, 0, CMD_START, 1);
          for (int index = 1; index <= 10; index++)
            beat = with_byte(beat, index, 8'($urandom), 0);
          beat = with_byte(beat, 10, 8'hC3, 1);
          beat = with_byte(beat, 11, CMD_TERMINATE, 1);
          queue[port].push_back(beat);
          queue[port].push_back(next_record(port));
        end
        default: ;
      endcase
    endfunction

    // Open a packet without ending it
    function void append_partial(int port, int data_beats);
      ingress_beat_t beat;
      beat = data_beat();
      beat = with_byte(beat, 0, CMD_START, 1);
      queue[port].push_back(beat);
      repeat (data_beats)
        queue[port].push_back(data_beat());
    endfunction

    // End a broken packet, all of which is dropped
    function void finish_partial(int port, int data_beats);
      repeat (data_beats)
        queue[port].push_back(data_beat());
      queue[port].push_back(with_byte(idle_beat(), 0, CMD_TERMINATE, 1));
      queue[port].push_back(next_record(port));
    endfunction

    function void queue_traffic(int frames, int longest);
      for (int port = 0; port < PORTS; port++)
        repeat (frames)
          queue_frame(port, $urandom_range(longest), 0, $urandom_range(3));
    endfunction
  endclass

endpackage
