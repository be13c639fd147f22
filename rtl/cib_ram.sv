// Register-file macro with gated clocks
module cib_ram #(
  parameter int ADDR_BITS = 7
) (
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic                 write_enable,
  input  logic [ADDR_BITS-1:0] write_address,
  input  logic [63:0]          write_data,
  input  logic [63:0]          write_mask,
  input  logic                 read_enable,
  input  logic [ADDR_BITS-1:0] read_address,
  output logic [63:0]          read_data
);

  logic write_clk;
  logic read_clk;

  // Gate each macro clock by its enable: the macro charges energy on every edge
  cib_clock_gate u_write_gate (
    .clk(clk),
    .enable(write_enable),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  cib_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_enable),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  generate
    if (ADDR_BITS == 7) begin : g_128
      fakeregfile_128x64 u_macro (
        .wclk(write_clk),
        .wen_in(write_enable),
        .waddr_in(write_address),
        .wdata_in(write_data),
        .wmask_in(write_mask),
        .rclk(read_clk),
        .ren_in(read_enable),
        .raddr_in(read_address),
        .rdata_out(read_data)
      );
    end else begin : g_64
      fakeregfile_64x64 u_macro (
        .wclk(write_clk),
        .wen_in(write_enable),
        .waddr_in(write_address),
        .wdata_in(write_data),
        .wmask_in(write_mask),
        .rclk(read_clk),
        .ren_in(read_enable),
        .raddr_in(read_address),
        .rdata_out(read_data)
      );
    end
  endgenerate

  // A read and a write of one word at one edge give an undefined read
  same_word_access : assert property (@(posedge clk)
    disable iff ($isunknown({write_enable, read_enable}))
    !(write_enable && read_enable && write_address == read_address));

endmodule
