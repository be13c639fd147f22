// Arrival-order queue
module cib_order_queue
  import cib_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,
  input  logic [3:0] ord_start,
  input  logic [1:0] retire,
  output logic [1:0] head_port,
  output logic [1:0] next_port,
  output logic       head_valid,
  output logic       next_valid
);

  localparam int ROWS = ORDER_DEPTH / 4;
  localparam int ROW_BITS = $clog2(ROWS);
  localparam int COUNT_BITS = $clog2(ORDER_DEPTH + 1);

  // Rows of a bank behind one clock gate
  localparam int GATE_ROWS = 8;
  localparam int GATES = ROWS / GATE_ROWS;
  localparam int GATE_BITS = $clog2(GATES);

  logic [3:0]            start_q;
  logic [1:0]            stage_port [4];
  logic [2:0]            stage_count;
  wire  [3:0][ROWS-1:0][1:0] bank_port;
  logic [ROW_BITS-1:0]   write_row [4];
  logic [ROW_BITS-1:0]   read_row [4];
  logic [1:0]            tail_bank;
  logic [1:0]            head_bank;
  logic [COUNT_BITS-1:0] array_count;
  logic                  array_empty;
  logic                  array_single;

  // Register the start pulses beside the queue
  always_ff @(posedge clk) begin
    if (rst) begin
      start_q <= '0;
    end else begin
      start_q <= ord_start;
    end
  end

  // Pack the new entries, lowest port first
  logic [2:0] arrivals;
  logic [1:0] arrival_port [4];

  always_comb begin
    arrivals = '0;
    for (int slot = 0; slot < 4; slot++) begin
      arrival_port[slot] = '0;
    end
    for (int port = 0; port < 4; port++) begin
      if (start_q[port]) begin
        arrival_port[arrivals[1:0]] = 2'(port);
        arrivals = arrivals + 3'd1;
      end
    end
  end

  // Send arrivals straight to the output stage while the array is empty.
  // The room is taken before this cycle's retire, so the late retire count never reaches the array's write side.
  logic [2:0] stage_room;
  logic [2:0] bypass_count;
  logic [2:0] write_count;

  assign stage_room = 3'd4 - stage_count;

  always_comb begin
    bypass_count = '0;
    if (array_empty) begin
      bypass_count = (arrivals < stage_room) ? arrivals : stage_room;
    end
  end

  assign write_count = arrivals - bypass_count;

  // Spread the other arrivals over the four banks, one write per bank
  logic [1:0] bank_offset [4];
  logic [3:0] bank_write;
  logic [1:0] bank_data [4];

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_offset[bank] = 2'(bank) - tail_bank;
      bank_write[bank] = ({1'b0, bank_offset[bank]} < write_count);
      bank_data[bank] = arrival_port[bypass_count[1:0] + bank_offset[bank]];
    end
  end

  // Clock each bank's rows in groups of GATE_ROWS through a clock gate that opens only when the bank writes a
  // row of the group. A row is two bits, too narrow for synthesis to gate, and written a few times in 128
  // cycles at most. Each gate's enable is the bank's write with the top bits of its write row, all from
  // registers of this queue (start_q, stage_count, array_empty, tail_bank, write_row), and no retire reaches it.
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    for (genvar group = 0; group < GATES; group++) begin : g_group
      logic                      group_write;
      logic                      group_clk;
      logic [GATE_ROWS-1:0][1:0] rows;

      assign group_write = bank_write[bank] && (write_row[bank][ROW_BITS-1 -: GATE_BITS] == GATE_BITS'(group));

      cib_clock_gate u_gate (
        .clk(clk),
        .enable(group_write),
        .test_enable(scan_en),
        .gated_clk(group_clk)
      );

      // The rows are a plain vector, not an array, so that no tool reads them as a memory
      always_ff @(posedge group_clk) begin
        for (int row = 0; row < GATE_ROWS; row++) begin
          if (bank_write[bank] && write_row[bank] == ROW_BITS'(group * GATE_ROWS + row)) begin
            rows[row] <= bank_data[bank];
          end
        end
      end

      assign bank_port[bank][group * GATE_ROWS +: GATE_ROWS] = rows;
    end
  end

  // Read the two oldest entries of the array
  logic [1:0] bank_head [4];
  logic [1:0] array_first;
  logic [1:0] array_second;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_head[bank] = bank_port[bank][read_row[bank]];
    end
  end

  assign array_first = bank_head[head_bank];
  assign array_second = bank_head[head_bank + 2'd1];

  // Build the next output stage for each retire count
  logic [1:0] stage_wide [6];
  logic [2:0] kept [3];
  logic [2:0] fill [3];
  logic [1:0] taken [3];
  logic [1:0] next_stage [3][4];
  logic [2:0] next_count [3];
  logic [COUNT_BITS-1:0] next_array_count [3];

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      stage_wide[slot] = stage_port[slot];
    end
    stage_wide[4] = '0;
    stage_wide[5] = '0;

    for (int count = 0; count < 3; count++) begin
      kept[count] = stage_count - 3'(count);
      taken[count] = '0;
      fill[count] = bypass_count;
      if (!array_empty) begin
        if (kept[count] == 3'd4) begin
          taken[count] = 2'd0;
        end else if (kept[count] == 3'd3 || array_single) begin
          taken[count] = 2'd1;
        end else begin
          taken[count] = 2'd2;
        end
        fill[count] = {1'b0, taken[count]};
      end
      next_count[count] = kept[count] + fill[count];
      next_array_count[count] = array_count + COUNT_BITS'(write_count) - COUNT_BITS'(taken[count]);

      for (int slot = 0; slot < 4; slot++) begin
        if (3'(slot) < kept[count]) begin
          next_stage[count][slot] = stage_wide[slot + count];
        end else if (array_empty) begin
          next_stage[count][slot] = arrival_port[2'(3'(slot) - kept[count])];
        end else if (3'(slot) == kept[count]) begin
          next_stage[count][slot] = array_first;
        end else begin
          next_stage[count][slot] = array_second;
        end
      end
    end
  end

  // Take the retire count last
  always_ff @(posedge clk) begin
    case (retire)
      2'd1: stage_port <= next_stage[1];
      2'd2: stage_port <= next_stage[2];
      default: stage_port <= next_stage[0];
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_count <= '0;
      head_valid <= 1'b0;
      next_valid <= 1'b0;
      array_count <= '0;
      array_empty <= 1'b1;
      array_single <= 1'b0;
      head_bank <= '0;
    end else begin
      case (retire)
        2'd1: begin
          stage_count <= next_count[1];
          head_valid <= (next_count[1] != 3'd0);
          next_valid <= (next_count[1] >= 3'd2);
          array_count <= next_array_count[1];
          array_empty <= (next_array_count[1] == '0);
          array_single <= (next_array_count[1] == COUNT_BITS'(1));
          head_bank <= head_bank + taken[1];
        end
        2'd2: begin
          stage_count <= next_count[2];
          head_valid <= (next_count[2] != 3'd0);
          next_valid <= (next_count[2] >= 3'd2);
          array_count <= next_array_count[2];
          array_empty <= (next_array_count[2] == '0);
          array_single <= (next_array_count[2] == COUNT_BITS'(1));
          head_bank <= head_bank + taken[2];
        end
        default: begin
          stage_count <= next_count[0];
          head_valid <= (next_count[0] != 3'd0);
          next_valid <= (next_count[0] >= 3'd2);
          array_count <= next_array_count[0];
          array_empty <= (next_array_count[0] == '0);
          array_single <= (next_array_count[0] == COUNT_BITS'(1));
          head_bank <= head_bank + taken[0];
        end
      endcase
    end
  end

  // Step the bank pointers, each bank by at most one row a cycle
  logic [3:0] bank_read [3];
  logic [3:0] bank_step;

  always_comb begin
    for (int count = 0; count < 3; count++) begin
      for (int bank = 0; bank < 4; bank++) begin
        bank_read[count][bank] = (2'(bank) == head_bank && taken[count] != 2'd0)
                                 || (2'(bank) == head_bank + 2'd1 && taken[count] == 2'd2);
      end
    end
    case (retire)
      2'd1: bank_step = bank_read[1];
      2'd2: bank_step = bank_read[2];
      default: bank_step = bank_read[0];
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tail_bank <= '0;
      for (int bank = 0; bank < 4; bank++) begin
        read_row[bank] <= '0;
        write_row[bank] <= '0;
      end
    end else begin
      tail_bank <= tail_bank + write_count[1:0];
      for (int bank = 0; bank < 4; bank++) begin
        if (bank_write[bank]) begin
          write_row[bank] <= (write_row[bank] == ROW_BITS'(ROWS - 1)) ? '0 : write_row[bank] + ROW_BITS'(1);
        end
        if (bank_step[bank]) begin
          read_row[bank] <= (read_row[bank] == ROW_BITS'(ROWS - 1)) ? '0 : read_row[bank] + ROW_BITS'(1);
        end
      end
    end
  end

  assign head_port = stage_port[0];
  assign next_port = stage_port[1];

  // The lanes' admission limit keeps the queue from overflowing
  no_overflow : assert property (@(posedge clk) disable iff (rst)
    32'(array_count) + 32'(write_count) <= ORDER_DEPTH);

  no_underflow : assert property (@(posedge clk) disable iff (rst)
    retire != 2'd3 && 3'(retire) <= stage_count);

endmodule
