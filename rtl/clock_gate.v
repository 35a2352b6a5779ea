// Integrated clock gate at the partition clock root.
module clock_gate (
  input  wire clock,
  input  wire enable,
  input  wire test_enable,
  output wire gated_clock
);

  ICGx2_ASAP7_75t_R gate (
    .CLK  (clock),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clock)
  );

endmodule
