// SEC-DED (72,64) check matrix
package cib_ecc_pkg;

  // Hsiao code: row i gives the data bits that check bit i covers.
  // Data columns 0 to 55 are the weight-3 patterns in ascending order and
  // columns 56 to 63 are 8'h1F rotated left by 0 to 7, so every row holds 26 bits.
  localparam logic [7:0][63:0] ECC_ROW = {
    64'hF8ED348D221A4420,
    64'h7CDAAA4A91152210,
    64'h3EB65926488C9108,
    64'h1F71C711C4438884,
    64'h8F0FC0F03C207842,
    64'hC7003FF003E007C1,
    64'hE300000FFFE0003F,
    64'hF1000000001FFFFF
  };

endpackage
