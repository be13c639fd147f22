// Packet buffer read port with ECC correction
module cib_lane_read (
  input  logic         clk,
  input  logic         rst,

  input  logic         rd_valid,
  input  logic         rd_empty,
  input  logic [6:0]   rd_addr,

  output logic         read_enable,
  output logic [6:0]   read_address,
  input  logic [575:0] read_data,

  output logic         rd_data_valid,
  output logic [511:0] rd_data,
  output logic         rd_fatal,
  output logic         ev_ecc_corrected,
  output logic         ev_ecc_uncorrectable
);

  logic         request_valid;
  logic         request_empty;
  logic [6:0]   request_address;

  logic         macro_valid;
  logic         macro_word;

  logic         syndrome_valid;
  logic         syndrome_word;
  logic [511:0] syndrome_data;
  logic [63:0]  syndrome;
  logic [63:0]  syndrome_next;

  logic [511:0] corrected_data;
  logic [7:0]   group_corrected;
  logic [7:0]   group_uncorrectable;

  // Register the request at the east edge
  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_empty <= rd_empty;
    request_address <= rd_addr;
  end

  // Read all nine macros, except for an empty read
  assign read_enable = request_valid && !request_empty;
  assign read_address = request_address;

  always_ff @(posedge clk) begin
    if (rst) begin
      macro_valid <= 1'b0;
      macro_word <= 1'b0;
    end else begin
      macro_valid <= request_valid;
      macro_word <= read_enable;
    end
  end

  // Form the syndrome of each group in the cycle after the macro read
  for (genvar g = 0; g < 8; g++) begin : g_syndrome
    logic [7:0] check;

    cib_ecc_encoder u_encode (
      .data(read_data[64*g +: 64]),
      .check(check)
    );

    assign syndrome_next[8*g +: 8] = check ^ read_data[512+8*g +: 8];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      syndrome_valid <= 1'b0;
      syndrome_word <= 1'b0;
    end else begin
      syndrome_valid <= macro_valid;
      syndrome_word <= macro_word;
    end
  end

  // Take the macro word only when the macros were read, so that the stage's clock stands still otherwise.
  // An empty read leaves it as it was: its data and flags are cleared by syndrome_word below.
  always_ff @(posedge clk) begin
    if (macro_word) begin
      syndrome_data <= read_data[511:0];
      syndrome <= syndrome_next;
    end
  end

  // Correct single errors and flag double errors per group
  for (genvar g = 0; g < 8; g++) begin : g_correct
    cib_ecc_decoder u_decode (
      .data(syndrome_data[64*g +: 64]),
      .syndrome(syndrome[8*g +: 8]),
      .corrected_data(corrected_data[64*g +: 64]),
      .corrected(group_corrected[g]),
      .uncorrectable(group_uncorrectable[g])
    );
  end

  // Return zeros and no flags for an empty read.
  // rd_data loads only with a read, valid or empty, and holds while rd_data_valid is low: the top takes it
  // only with rd_data_valid, so that its clock gate opens on reads alone.
  always_ff @(posedge clk) begin
    if (rst) begin
      rd_data_valid <= 1'b0;
      rd_fatal <= 1'b0;
      ev_ecc_corrected <= 1'b0;
      ev_ecc_uncorrectable <= 1'b0;
    end else begin
      rd_data_valid <= syndrome_valid;
      rd_fatal <= syndrome_word && (|group_uncorrectable);
      ev_ecc_corrected <= syndrome_word && (|group_corrected);
      ev_ecc_uncorrectable <= syndrome_word && (|group_uncorrectable);
    end
  end

  always_ff @(posedge clk) begin
    if (syndrome_valid) begin
      rd_data <= corrected_data & {512{syndrome_word}};
    end
  end

endmodule
