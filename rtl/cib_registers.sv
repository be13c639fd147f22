// Control and status registers
module cib_registers
  import cib_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        lite_phase,
  input  logic        request_valid,
  input  logic        request_write,
  input  logic [5:0]  request_word,
  input  logic [31:0] request_data,
  input  logic [3:0]  request_strobe,
  output logic [31:0] read_data,
  output logic [3:0]  port_enable,
  output logic [3:0]  inject,
  output logic        inject_double,
  input  logic [3:0]  ev_packet,
  input  logic [3:0]  ev_truncated,
  input  logic [3:0]  ev_error,
  input  logic [3:0]  ev_ecc_corrected,
  input  logic [3:0]  ev_ecc_uncorrectable
);

  // Register map in 32-bit words
  localparam logic [5:0] WORD_VERSION = 6'h00;
  localparam logic [5:0] WORD_CONFIG = 6'h01;
  localparam logic [5:0] WORD_CONTROL = 6'h02;
  localparam logic [5:0] WORD_INJECT = 6'h03;
  localparam logic [31:0] VERSION = 32'h0001_0000;
  localparam int COUNTER_KINDS = 5;

  logic                                phase_seen;
  logic                                take;
  logic                                write_take;
  logic                                read_take;
  logic [COUNTER_KINDS-1:0][3:0]       event_seen;
  logic [COUNTER_KINDS-1:0][3:0][31:0] counter;
  logic [1:0]                          inject_lane;
  logic [1:0]                          inject_lane_next;
  logic                                inject_double_next;
  logic                                inject_write;
  logic                                inject_arm;
  logic                                control_write;
  logic [3:0]                          counter_kind;
  logic [31:0]                         read_value;

  // Take each request once
  // lite_phase toggles on every lite_clk edge and phase_seen is its copy one clk edge later, so they differ only in
  // the clk cycle that follows a lite_clk edge. A request held for a whole lite_clk cycle is therefore taken once.
  always_ff @(posedge clk) begin
    phase_seen <= lite_phase;
  end

  assign take = request_valid && (lite_phase != phase_seen);
  assign write_take = take && request_write;
  assign read_take = take && !request_write;

  // Register the lane events
  always_ff @(posedge clk) begin
    event_seen <= {ev_ecc_uncorrectable, ev_ecc_corrected, ev_error, ev_truncated, ev_packet};
  end

  // Count events
  always_ff @(posedge clk) begin
    if (rst) begin
      counter <= '0;
    end else begin
      for (int kind = 0; kind < COUNTER_KINDS; kind++) begin
        for (int port = 0; port < 4; port++) begin
          if (event_seen[kind][port]) begin
            counter[kind][port] <= counter[kind][port] + 32'd1;
          end
        end
      end
    end
  end

  // Decode writes
  assign control_write = write_take && request_word == WORD_CONTROL && request_strobe[0];
  assign inject_write = write_take && request_word == WORD_INJECT;
  assign inject_lane_next = request_strobe[0] ? request_data[1:0] : inject_lane;
  assign inject_double_next = request_strobe[0] ? request_data[4] : inject_double;
  assign inject_arm = inject_write && request_strobe[1] && request_data[8];

  // Update control and injection
  // An arm write uses the lane and double fields as they stand after the same write.
  always_ff @(posedge clk) begin
    if (rst) begin
      port_enable <= 4'd0;
      inject_lane <= 2'd0;
      inject_double <= 1'b0;
      inject <= 4'd0;
    end else begin
      if (control_write) begin
        port_enable <= request_data[3:0];
      end
      if (inject_write) begin
        inject_lane <= inject_lane_next;
        inject_double <= inject_double_next;
      end
      inject <= inject_arm ? 4'b0001 << inject_lane_next : 4'd0;
    end
  end

  // Select read data
  assign counter_kind = request_word[5:2] - 4'd1;

  always_comb begin
    read_value = 32'd0;
    case (request_word)
      WORD_VERSION: read_value = VERSION;
      WORD_CONFIG: read_value = {16'd0, 16'(ORDER_DEPTH)};
      WORD_CONTROL: read_value = {28'd0, port_enable};
      WORD_INJECT: read_value = {27'd0, inject_double, 2'd0, inject_lane};
      default: begin
        if (counter_kind < 4'(COUNTER_KINDS)) begin
          read_value = counter[counter_kind][request_word[1:0]];
        end
      end
    endcase
  end

  // Hold read data until the next read
  always_ff @(posedge clk) begin
    if (read_take) begin
      read_data <= read_value;
    end
  end

endmodule
