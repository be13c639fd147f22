// Read crossbar
module cib_crossbar (
  input  logic            clk,
  input  logic            rst,

  // Lane read data registers
  input  logic [3:0]      lane_valid,
  input  logic [3:0][511:0] lane_data,
  input  logic [3:0]      lane_fatal,

  // Beat description from the read engine
  input  logic            beat_valid,
  input  logic [1:0]      beat_port,
  input  logic            beat_last,
  input  logic [6:0]      beat_bytes,

  // Beat into the egress FIFO
  output logic            out_valid,
  output logic [511:0]    out_data,
  output logic [63:0]     out_keep,
  output logic            out_last,
  output logic [2:0]      out_user
);

  // Mux each pair of lanes into a register beside its east edges
  logic [1:0][511:0] pair_data;
  logic [1:0]        pair_fatal;
  logic              level_valid;
  logic [1:0]        level_port;
  logic              level_last;
  logic [6:0]        level_bytes;

  // Load a pair's register only with a beat of its own lanes, and the beat description only with a beat,
  // so that their clock gates open on reads alone. The enables come from the read engine's beat registers
  // through one gate. A pair that holds an older beat is not selected below, and the egress FIFO takes
  // the output registers only with out_valid.
  logic [1:0] pair_load;

  assign pair_load[0] = beat_valid && !beat_port[1];
  assign pair_load[1] = beat_valid && beat_port[1];

  always_ff @(posedge clk) begin
    if (pair_load[0]) begin
      pair_data[0] <= beat_port[0] ? lane_data[1] : lane_data[0];
      pair_fatal[0] <= beat_port[0] ? lane_fatal[1] : lane_fatal[0];
    end
    if (pair_load[1]) begin
      pair_data[1] <= beat_port[0] ? lane_data[3] : lane_data[2];
      pair_fatal[1] <= beat_port[0] ? lane_fatal[3] : lane_fatal[2];
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      level_port <= beat_port;
      level_last <= beat_last;
      level_bytes <= beat_bytes;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      level_valid <= 1'b0;
    end else begin
      level_valid <= beat_valid;
    end
  end

  // Expand the byte count into tkeep
  logic [63:0] keep;

  always_comb begin
    for (int index = 0; index < 64; index++) begin
      keep[index] = (level_bytes > 7'(index));
    end
  end

  // Take the final 2:1 at the egress FIFO and clear the bytes past the end
  logic [511:0] selected;

  assign selected = level_port[1] ? pair_data[1] : pair_data[0];

  always_ff @(posedge clk) begin
    if (level_valid) begin
      for (int index = 0; index < 64; index++) begin
        out_data[8*index +: 8] <= selected[8*index +: 8] & {8{keep[index]}};
      end
      out_keep <= keep;
      out_last <= level_last;
      out_user <= {level_port[1] ? pair_fatal[1] : pair_fatal[0], level_port};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= level_valid;
    end
  end

  // The lanes return data at a fixed latency, so the beat description and the data arrive together
  lane_in_step : assert property (@(posedge clk) disable iff (rst)
    lane_valid == (beat_valid ? 4'b0001 << beat_port : 4'b0000));

endmodule
