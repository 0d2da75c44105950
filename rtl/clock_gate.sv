// Clock gate on a kit ICG cell, held open while its domain is in reset.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,        // forces the gate open so gated flops see their reset
  input  logic test_enable,  // scan_en
  output logic gated_clk
);

  logic open_request;

  assign open_request = enable | reset;

  ICGx2_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (open_request),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
