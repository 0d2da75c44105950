// Core reset synchronizer, asserted with its input and released on the clock, bypassed in test mode.
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,    // asynchronous, active low
  input  logic test_mode,   // scan drives the reset straight from the pin
  output logic reset
);

  logic clear_n;
  logic stage1;
  logic stage2;

  // TEST BYPASS
  // In test mode the pin also clears the chain while it is high, so the reset
  // follows the pin both ways. The bypass acts on the flops and not on their
  // output, so that in function mode the reset tree hangs on stage2 alone and
  // the pin reaches no logic past the synchronizer.
  assign clear_n = ~(test_mode & rst_n_in);

  // RELEASE CHAIN
  always_ff @(posedge clk or negedge rst_n_in or negedge clear_n) begin
    if (!rst_n_in) begin
      stage1 <= 1'b1;
      stage2 <= 1'b1;
    end else if (!clear_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b0;
      stage2 <= stage1;
    end
  end

  assign reset = stage2;

endmodule
