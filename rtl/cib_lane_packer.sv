// Chunk packer, ECC encoder and error injection
module cib_lane_packer (
  input  logic         clk,
  input  logic         rst,

  input  logic         beat_valid,
  input  logic [127:0] beat_bytes,

  input  logic         chunk_emit,
  input  logic         chunk_first,
  input  logic         chunk_final,
  input  logic [1:0]   chunk_index,
  input  logic [6:0]   chunk_word,

  input  logic         inject_arm,
  input  logic         inject_double,

  output logic [8:0]   write_enable,
  output logic [6:0]   write_address,
  output logic [575:0] write_data,
  output logic [63:0]  write_check_mask
);

  logic [119:0] pending_bytes;

  logic         chunk_valid;
  logic         chunk_last;
  logic [1:0]   chunk_position;
  logic [6:0]   chunk_address;
  logic [127:0] chunk_bytes;

  logic [7:0]   check_low;
  logic [7:0]   check_high;
  logic         inject_armed;
  logic         inject_armed_double;
  logic         inject_now;
  logic [63:0]  inject_flip;

  logic [3:0]   chunk_write;
  logic [3:0]   chunk_fill;

  logic [8:0]   store_enable;
  logic [3:0]   store_select;
  logic [6:0]   store_address;
  logic [63:0]  store_low;
  logic [63:0]  store_high;
  logic [7:0]   store_check_low;
  logic [7:0]   store_check_high;

  // Hold bytes 1 to 15 of the last beat until byte 0 of the next one arrives
  always_ff @(posedge clk) begin
    if (beat_valid) begin
      pending_bytes <= beat_bytes[127:8];
    end
  end

  // Form the chunk, one byte behind the beat
  always_ff @(posedge clk) begin
    if (rst) begin
      chunk_valid <= 1'b0;
    end else begin
      chunk_valid <= chunk_emit;
    end
  end

  // The chunk loads only when one is emitted and the store stage only with a chunk, so that their clock
  // gates open on chunks alone. Each is read only with its valid (chunk_valid, the macros' write enables).
  always_ff @(posedge clk) begin
    if (chunk_emit) begin
      chunk_last <= chunk_final;
      chunk_position <= chunk_index;
      chunk_address <= chunk_word;
      chunk_bytes <= {chunk_first ? beat_bytes[7:0] : 8'h00, pending_bytes};
    end
  end

  // Encode both 64-bit groups
  cib_ecc_encoder u_encode_low (
    .data(chunk_bytes[63:0]),
    .check(check_low)
  );

  cib_ecc_encoder u_encode_high (
    .data(chunk_bytes[127:64]),
    .check(check_high)
  );

  // Corrupt group 0 of the next word after encoding when an injection is armed
  assign inject_now = inject_armed && chunk_valid && chunk_position == 2'd0;
  assign inject_flip = {62'd0, inject_now && inject_armed_double, inject_now};

  always_ff @(posedge clk) begin
    if (rst) begin
      inject_armed <= 1'b0;
    end else if (inject_arm) begin
      inject_armed <= 1'b1;
    end else if (inject_now) begin
      inject_armed <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (inject_arm) begin
      inject_armed_double <= inject_double;
    end
  end

  // Decode the chunk position one stage ahead, so that macro enables come straight from registers
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      chunk_write[c] = chunk_position == 2'(c);
      chunk_fill[c] = chunk_last && chunk_position < 2'(c);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      store_enable <= 9'd0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        store_enable[2*c] <= chunk_valid && (chunk_write[c] || chunk_fill[c]);
        store_enable[2*c+1] <= chunk_valid && (chunk_write[c] || chunk_fill[c]);
      end
      store_enable[8] <= chunk_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (chunk_valid) begin
      store_select <= chunk_write;
      store_address <= chunk_address;
      store_low <= chunk_bytes[63:0] ^ inject_flip;
      store_high <= chunk_bytes[127:64];
      store_check_low <= check_low;
      store_check_high <= check_high;
    end
  end

  // Write the chunk. The rest of a packet's last word is written as zeros, so that every group
  // read back has valid check bits and bytes past the end read as zero.
  assign write_enable = store_enable;
  assign write_address = store_address;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      write_data[128*c +: 64] = store_select[c] ? store_low : 64'd0;
      write_data[128*c+64 +: 64] = store_select[c] ? store_high : 64'd0;
      write_data[512+16*c +: 8] = store_select[c] ? store_check_low : 8'd0;
      write_data[512+16*c+8 +: 8] = store_select[c] ? store_check_high : 8'd0;
      write_check_mask[16*c +: 16] = {16{store_enable[2*c]}};
    end
  end

endmodule
