// SEC-DED syndrome decoder
module cib_ecc_decoder
  import cib_ecc_pkg::*;
(
  input  logic [63:0] data,
  input  logic [7:0]  syndrome,
  output logic [63:0] corrected_data,
  output logic        corrected,
  output logic        uncorrectable
);

  logic [7:0]  column [64];
  logic [63:0] flip;
  logic        error;
  logic        check_error;

  // Take each data column from the rows
  always_comb begin
    for (int j = 0; j < 64; j++) begin
      for (int i = 0; i < 8; i++) begin
        column[j][i] = ECC_ROW[i][j];
      end
    end
  end

  // Match the syndrome against every data column
  always_comb begin
    for (int j = 0; j < 64; j++) begin
      flip[j] = (syndrome == column[j]);
    end
  end

  // Classify the error
  assign error = |syndrome;
  assign check_error = error & ((syndrome & (syndrome - 8'd1)) == 8'd0);
  assign corrected = check_error | (|flip);
  assign uncorrectable = error & !corrected;

  assign corrected_data = data ^ flip;

endmodule
