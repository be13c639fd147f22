// Egress output stage
module cib_output_stage #(
  parameter int WIDTH = 580,
  parameter int CLEARED_BITS = 0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             load,
  input  logic [WIDTH-1:0] load_data,
  output logic [1:0]       occupancy,
  output logic             m_valid,
  output logic [WIDTH-1:0] m_data,
  input  logic             m_ready
);

  logic [WIDTH-1:0] head;
  logic             head_valid;
  logic [WIDTH-1:0] behind [2];
  logic             behind_write;
  logic             behind_read;
  logic [1:0]       behind_count;

  // Drive the pins from the head register alone, which leaves the output budget to the wire
  assign m_valid = head_valid;
  assign m_data = head;
  assign occupancy = 2'(head_valid) + behind_count;

  // Queue an arriving entry behind the head unless the stage is empty.
  // The choice ignores this cycle's pop, so tready reaches only the head's load enable and the counts.
  logic behind_load;

  assign behind_load = load && (head_valid || behind_count != 2'd0);

  always_ff @(posedge clk) begin
    if (behind_load) begin
      behind[behind_write] <= load_data;
    end
  end

  // Refill the head from the oldest entry behind it, else from the arriving one
  logic             pop;
  logic             take;
  logic             from_behind;
  logic             from_load;
  logic             consumed;
  logic [WIDTH-1:0] next_head;

  assign pop = head_valid && m_ready;
  assign take = pop || !head_valid;
  assign from_behind = take && behind_count != 2'd0;
  assign from_load = take && behind_count == 2'd0 && load;
  assign consumed = from_behind || (from_load && behind_load);
  assign next_head = (behind_count != 2'd0) ? behind[behind_read] : load_data;

  localparam int DATA_BITS = WIDTH - CLEARED_BITS;

  always_ff @(posedge clk) begin
    if (from_behind || from_load) begin
      head[DATA_BITS-1:0] <= next_head[DATA_BITS-1:0];
    end
  end

  // Clear the sideband bits in reset, so that tkeep, tlast and tuser are known before the first beat
  generate
    if (CLEARED_BITS > 0) begin : g_cleared
      always_ff @(posedge clk) begin
        if (rst) begin
          head[WIDTH-1:DATA_BITS] <= '0;
        end else if (from_behind || from_load) begin
          head[WIDTH-1:DATA_BITS] <= next_head[WIDTH-1:DATA_BITS];
        end
      end
    end
  endgenerate

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      behind_write <= 1'b0;
      behind_read <= 1'b0;
      behind_count <= '0;
    end else begin
      if (take) begin
        head_valid <= from_behind || from_load;
      end
      if (behind_load) begin
        behind_write <= !behind_write;
      end
      if (consumed) begin
        behind_read <= !behind_read;
      end
      behind_count <= behind_count + 2'(behind_load) - 2'(consumed);
    end
  end

  // The FIFO loads only into a free entry
  no_overflow : assert property (@(posedge clk) disable iff (rst)
    load |-> occupancy != 2'd3);

endmodule
