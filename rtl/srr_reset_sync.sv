module srr_reset_sync (
  input  logic clk,
  input  logic reset_n_pin,
  input  logic test_mode,
  output logic reset
);

  logic stage1;
  logic stage2;

  // both edges synchronous, so no flop here has an asynchronous clear
  always_ff @(posedge clk) begin
    stage1 <= ~reset_n_pin;
    stage2 <= stage1;
  end

  // scan drives the reset straight from the pin
  assign reset = test_mode ? ~reset_n_pin : stage2;

endmodule
