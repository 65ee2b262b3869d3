// Metal-programmable revision bit

module revision_cell #(
  parameter logic VALUE = 1'b0
) (
  output logic value
);

  logic high;
  logic low;

  // Keep both ties, so that a metal change can move the bit to the other one
  (* keep *)
  TIEHIx1_ASAP7_75t_R u_high (
    .H (high)
  );

  (* keep *)
  TIELOx1_ASAP7_75t_R u_low (
    .L (low)
  );

  assign value = VALUE ? high : low;

endmodule
