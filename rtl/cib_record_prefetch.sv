// Record prefetch of one lane
module cib_record_prefetch
  import cib_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                rec_valid,
  input  logic [REC_BITS-1:0] rec_data,
  input  logic [1:0]          retire,
  output logic [REC_BITS-1:0] first,
  output logic [REC_BITS-1:0] second,
  output logic                has_first,
  output logic                has_second,
  output logic [1:0]          rec_credit
);

  localparam int SPARE = REC_CREDITS - 2;
  localparam int SLOT_BITS = $clog2(SPARE);
  localparam int COUNT_BITS = $clog2(REC_CREDITS + 1);

  logic [REC_BITS-1:0]   spare [SPARE];
  logic [SLOT_BITS-1:0]  write_slot;
  logic [SLOT_BITS-1:0]  read_slot;
  logic [COUNT_BITS-1:0] held;

  // Step the spare slots around the ring
  logic [SLOT_BITS-1:0] write_slot_next;
  logic [SLOT_BITS-1:0] read_slot_plus [3];

  assign write_slot_next = (write_slot == SLOT_BITS'(SPARE - 1)) ? '0 : write_slot + SLOT_BITS'(1);

  always_comb begin
    read_slot_plus[0] = read_slot;
    for (int step = 1; step < 3; step++) begin
      read_slot_plus[step] = (read_slot_plus[step-1] == SLOT_BITS'(SPARE - 1)) ? '0
                             : read_slot_plus[step-1] + SLOT_BITS'(1);
    end
  end

  // Write an arriving record into the spare entries once both head registers are taken.
  // The lane wire feeds these registers and the head registers directly, which makes them the prefetch register.
  logic spare_write;

  assign spare_write = rec_valid && has_second;

  always_ff @(posedge clk) begin
    if (spare_write) begin
      spare[write_slot] <= rec_data;
    end
  end

  // Line up the candidates for the head registers
  logic                held_three;
  logic                held_four;
  logic [REC_BITS-1:0] third;
  logic [REC_BITS-1:0] fourth;

  assign held_three = (held >= COUNT_BITS'(3));
  assign held_four = (held >= COUNT_BITS'(4));

  // Read the two oldest spare entries without indexing past the ring
  logic [REC_BITS-1:0] spare_first;
  logic [REC_BITS-1:0] spare_second;

  always_comb begin
    spare_first = '0;
    spare_second = '0;
    for (int slot = 0; slot < SPARE; slot++) begin
      if (read_slot == SLOT_BITS'(slot)) begin
        spare_first = spare_first | spare[slot];
      end
      if (read_slot_plus[1] == SLOT_BITS'(slot)) begin
        spare_second = spare_second | spare[slot];
      end
    end
  end

  assign third = held_three ? spare_first : rec_data;
  assign fourth = held_four ? spare_second : rec_data;

  // Count the records for each retire count
  logic [COUNT_BITS-1:0] total;
  logic [COUNT_BITS-1:0] next_held [3];
  logic [1:0]            moved [3];

  assign total = held + COUNT_BITS'(rec_valid);

  always_comb begin
    for (int count = 0; count < 3; count++) begin
      next_held[count] = total - COUNT_BITS'(count);
      if (total <= COUNT_BITS'(2)) begin
        moved[count] = 2'd0;
      end else if (total == COUNT_BITS'(3) && count == 2) begin
        moved[count] = 2'd1;
      end else begin
        moved[count] = 2'(count);
      end
    end
  end

  // Shift the head registers by the retire count, which arrives last
  always_ff @(posedge clk) begin
    case (retire)
      2'd1: begin
        first <= has_second ? second : rec_data;
        second <= third;
      end
      2'd2: begin
        first <= third;
        second <= fourth;
      end
      default: begin
        first <= has_first ? first : rec_data;
        second <= has_second ? second : rec_data;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      held <= '0;
      has_first <= 1'b0;
      has_second <= 1'b0;
      write_slot <= '0;
      read_slot <= '0;
      rec_credit <= '0;
    end else begin
      case (retire)
        2'd1: begin
          held <= next_held[1];
          has_first <= (next_held[1] >= COUNT_BITS'(1));
          has_second <= (next_held[1] >= COUNT_BITS'(2));
          read_slot <= (moved[1] != 2'd0) ? read_slot_plus[1] : read_slot_plus[0];
          rec_credit <= 2'd1;
        end
        2'd2: begin
          held <= next_held[2];
          has_first <= (next_held[2] >= COUNT_BITS'(1));
          has_second <= (next_held[2] >= COUNT_BITS'(2));
          read_slot <= (moved[2] == 2'd2) ? read_slot_plus[2]
                       : (moved[2] == 2'd1) ? read_slot_plus[1] : read_slot_plus[0];
          rec_credit <= 2'd2;
        end
        default: begin
          held <= next_held[0];
          has_first <= (next_held[0] >= COUNT_BITS'(1));
          has_second <= (next_held[0] >= COUNT_BITS'(2));
          rec_credit <= 2'd0;
        end
      endcase
      if (spare_write) begin
        write_slot <= write_slot_next;
      end
    end
  end

  // The lane sends records only against credit
  no_overflow : assert property (@(posedge clk) disable iff (rst)
    total <= COUNT_BITS'(REC_CREDITS));

  no_underflow : assert property (@(posedge clk) disable iff (rst)
    retire != 2'd3 && COUNT_BITS'(retire) <= held);

endmodule
