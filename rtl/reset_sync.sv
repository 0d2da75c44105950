// Core reset synchronizer, asserted with its input and released on the clock, bypassed in test mode.
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,    // asynchronous, active low
  input  logic test_mode,   // scan drives the reset straight from the pin
  output logic reset
);

  logic stage1;
  logic stage2;

  // RELEASE CHAIN
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1 <= 1'b1;
      stage2 <= 1'b1;
    end else begin
      stage1 <= 1'b0;
      stage2 <= stage1;
    end
  end

  assign reset = test_mode ? ~rst_n_in : stage2;

endmodule
