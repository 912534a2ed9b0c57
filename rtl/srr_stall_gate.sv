module srr_stall_gate (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic echo_tready,
  output logic stall_n,
  output logic gated_clk
);

  // one replica of the stall register, kept apart so that each sits near its group
  (* keep *) logic stall_register;

  always_ff @(posedge clk) begin
    if (reset)
      stall_register <= 1'b0;
    else
      stall_register <= echo_tready;
  end

  assign stall_n = stall_register;

  // forced open in reset so that synchronous resets act during a stall
  srr_clock_gate u_gate (
    .clk       (clk),
    .enable    (stall_register | reset),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

endmodule
