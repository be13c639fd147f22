// SEC-DED check bit encoder
module cib_ecc_encoder
  import cib_ecc_pkg::*;
(
  input  logic [63:0] data,
  output logic [7:0]  check
);

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      check[i] = ^(data & ECC_ROW[i]);
    end
  end

endmodule
