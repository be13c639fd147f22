// Kept constant 0
module cib_tie_low (
  output logic low
);

  // Hold an ECO control net at 0 through a kit cell, so that synthesis keeps the logic it selects.
  TIELOx1_ASAP7_75t_R u_tie (
    .L(low)
  );

endmodule
