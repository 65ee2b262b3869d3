// Regional clock gate

module clock_gate (
  input  logic clock,
  input  logic enable,
  input  logic reset,
  input  logic test_enable,
  output logic gated_clock
);

  logic enable_q;
  logic gate_enable;

  // Register the enable beside the gate
  always_ff @(posedge clock) begin
    enable_q <= enable;
  end

  // Pass reset around the register so that the first edge of a reset reaches the region
  assign gate_enable = enable_q || reset;

  ICGx2_ASAP7_75t_R u_icg (
    .CLK  (clock),
    .ENA  (gate_enable),
    .SE   (test_enable),
    .GCLK (gated_clock)
  );

endmodule
