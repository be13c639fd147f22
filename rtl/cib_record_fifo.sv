// Record FIFO with bypass and credits
module cib_record_fifo
  import cib_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  input  logic                record_valid,
  input  logic [REC_BITS-1:0] record,

  input  logic [1:0]          credit_return,

  output logic                rec_valid,
  output logic [REC_BITS-1:0] rec_data
);

  logic [7:0]          write_pointer;
  logic [7:0]          commit_pointer;
  logic [7:0]          read_pointer;
  logic [3:0]          credits;
  logic                read_inflight;

  logic                stage_valid;
  logic [6:0]          stage_address;
  logic [REC_BITS-1:0] stage_record;
  logic [127:0]        stage_word;

  logic                fifo_empty;
  logic                credit_held;
  logic                bypass;
  logic                read_issue;
  logic [3:0]          credits_returned;
  logic [3:0]          credits_spent;
  logic [127:0]        read_record;

  // Bypass the macros only when nothing is queued or in flight ahead of the record
  assign fifo_empty = write_pointer == read_pointer;
  assign credit_held = credits != 4'd0;
  assign bypass = record_valid && fifo_empty && !read_inflight && credit_held;

  // Issue a read for every committed entry while credits last
  assign read_issue = commit_pointer != read_pointer && credit_held;

  // Stage a queued record for its macro write
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= record_valid && !bypass;
    end
  end

  // Clock the stage only with a record, through one clock gate, so that it clocks once a packet at most.
  // The macros take it only with stage_valid, which a record that bypasses them leaves low. One explicit
  // gate puts one load on record_valid, which lies on the lane's record path; an enable that synthesis
  // gates would put one for every eight bits there.
  logic stage_clk;

  cib_clock_gate u_stage_gate (
    .clk(clk),
    .enable(record_valid),
    .test_enable(scan_en),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_address <= write_pointer[6:0];
    stage_record <= record;
  end

  // Count entries staged, written and read, with a lap bit
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 8'd0;
      commit_pointer <= 8'd0;
      read_pointer <= 8'd0;
      read_inflight <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 8'(record_valid && !bypass);
      commit_pointer <= write_pointer;
      read_pointer <= read_pointer + 8'(read_issue);
      read_inflight <= read_issue;
    end
  end

  // Spend a credit on every record sent, with both sums formed ahead of the choice
  assign credits_returned = credits + 4'(credit_return);
  assign credits_spent = credits + 4'(credit_return) - 4'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= 4'(REC_CREDITS);
    end else begin
      credits <= bypass || read_issue ? credits_spent : credits_returned;
    end
  end

  // Records in two macros
  assign stage_word = {{(128 - REC_BITS){1'b0}}, stage_record};

  for (genvar m = 0; m < 2; m++) begin : g_macro
    cib_ram #(
      .ADDR_BITS(7)
    ) u_ram (
      .clk(clk),
      .scan_en(scan_en),
      .write_enable(stage_valid),
      .write_address(stage_address),
      .write_data(stage_word[64*m +: 64]),
      .write_mask({64{1'b1}}),
      .read_enable(read_issue),
      .read_address(read_pointer[6:0]),
      .read_data(read_record[64*m +: 64])
    );
  end

  // Load the record output register from the macros or the bypass
  always_ff @(posedge clk) begin
    if (rst) begin
      rec_valid <= 1'b0;
    end else begin
      rec_valid <= bypass || read_inflight;
    end
  end

  always_ff @(posedge clk) begin
    if (read_inflight) begin
      rec_data <= read_record[REC_BITS-1:0];
    end else if (bypass) begin
      rec_data <= record;
    end
  end

  // Every queued record belongs to a packet that the lane holds
  no_overflow : assert property (@(posedge clk) disable iff (rst)
    8'(write_pointer - read_pointer) <= 8'd128);

endmodule
