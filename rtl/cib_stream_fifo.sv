// Egress stream FIFO
module cib_stream_fifo #(
  parameter int WIDTH = 580,
  parameter int CLEARED_BITS = 0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             credit,
  output logic             m_valid,
  output logic [WIDTH-1:0] m_data,
  input  logic             m_ready
);

  localparam int RAMS = (WIDTH + 63) / 64;

  logic [6:0] held;
  logic [5:0] write_address;
  logic [5:0] read_address;
  logic       read_pending;
  logic [1:0] stage_count;
  logic       read_issue;
  logic       bypass;
  logic       write_enable;

  // Issue reads from words held and reads in flight, not from tready, which reaches only the output stage.
  // Three entries then keep one beat a cycle after a stall.
  assign read_issue = (held != 7'd0) && ({1'b0, stage_count} + 3'(read_pending) < 3'd3);

  // Bypass only when no older word is in the RAMs or on its way out of them
  assign bypass = in_valid && (held == 7'd0) && !read_pending && (stage_count != 2'd3);
  assign write_enable = in_valid && !bypass;

  // Store the words, with the unused bits of the last RAM at 0
  logic [64*RAMS-1:0] write_word;
  logic [64*RAMS-1:0] read_word;

  always_comb begin
    write_word = '0;
    write_word[WIDTH-1:0] = in_data;
  end

  for (genvar index = 0; index < RAMS; index++) begin : g_ram
    cib_ram #(
      .ADDR_BITS(6)
    ) u_ram (
      .clk(clk),
      .scan_en(scan_en),
      .write_enable(write_enable),
      .write_address(write_address),
      .write_data(write_word[64*index +: 64]),
      .write_mask({64{1'b1}}),
      .read_enable(read_issue),
      .read_address(read_address),
      .read_data(read_word[64*index +: 64])
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      held <= '0;
      write_address <= '0;
      read_address <= '0;
      read_pending <= 1'b0;
      credit <= 1'b0;
    end else begin
      if (write_enable && !read_issue) begin
        held <= held + 7'd1;
      end else if (read_issue && !write_enable) begin
        held <= held - 7'd1;
      end
      if (write_enable) begin
        write_address <= write_address + 6'd1;
      end
      if (read_issue) begin
        read_address <= read_address + 6'd1;
      end
      read_pending <= read_issue;
      credit <= read_issue || bypass;
    end
  end

  cib_output_stage #(
    .WIDTH(WIDTH),
    .CLEARED_BITS(CLEARED_BITS)
  ) u_output_stage (
    .clk(clk),
    .rst(rst),
    .load(bypass || read_pending),
    .load_data(read_pending ? read_word[WIDTH-1:0] : in_data),
    .occupancy(stage_count),
    .m_valid(m_valid),
    .m_data(m_data),
    .m_ready(m_ready)
  );

  // The read engine's credits keep the RAMs from overflowing
  no_overflow : assert property (@(posedge clk) disable iff (rst)
    !(write_enable && held == 7'd64));

endmodule
