// Reset sequencing
module cib_reset (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       lite_clk,
  input  logic       lite_rst_n,
  output logic [3:0] lane_rst,
  output logic       core_rst,
  output logic       clk_block,
  output logic       lite_reset,
  output logic       lite_block
);

  logic       clk_pin_n;
  logic [1:0] hold_count;
  logic       reset_early;
  logic       reset_middle;
  logic       lite_pin_n;

  // Synchronize the pins
  cib_sync u_clk_sync (
    .clk(clk),
    .d(rst_n),
    .q(clk_pin_n)
  );

  cib_sync u_lite_sync (
    .clk(lite_clk),
    .d(lite_rst_n),
    .q(lite_pin_n)
  );

  // Stretch the clk reset
  // The count is reloaded while the synchronized pin is low, so a pulse seen on one edge still holds reset_early for four cycles.
  always_ff @(posedge clk) begin
    if (!clk_pin_n) begin
      hold_count <= 2'd3;
    end else if (hold_count != 2'd0) begin
      hold_count <= hold_count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    reset_early <= !clk_pin_n || hold_count != 2'd0;
  end

  // Release the lanes, then the core
  always_ff @(posedge clk) begin
    reset_middle <= reset_early;
    lane_rst <= {4{reset_middle}};
    core_rst <= lane_rst[0];
  end

  // Block the register port
  // core_rst trails reset_early by three edges. A ready raised on the lite_clk edge at which reset_early rises
  // completes one lite_clk cycle later and reaches the register block on the next clk edge, which must still be
  // out of reset. core_rst keeps the port closed until the register block has left reset.
  assign clk_block = reset_early || core_rst;

  // Stage the lite_clk reset
  always_ff @(posedge lite_clk) begin
    lite_reset <= !lite_pin_n;
  end

  assign lite_block = !lite_pin_n || lite_reset;

endmodule
