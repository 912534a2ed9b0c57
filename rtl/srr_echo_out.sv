module srr_echo_out (
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,
  input  logic                          echo_tready,
  input  logic                          echo_valid,
  input  logic                          echo_last,
  input  logic [32*srr_pkg::LANES-1:0]  echo_data,
  output logic [32*srr_pkg::LANES-1:0]  echo_tdata,
  output logic                          echo_tvalid,
  output logic                          echo_tlast
);

  // stall register and the group's clock gate
  logic stall_n;
  logic gated_clk;

  srr_stall_gate u_stall (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .echo_tready (echo_tready),
    .stall_n     (stall_n),
    .gated_clk   (gated_clk)
  );

  // port registers
  logic valid;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      valid <= 1'b0;
      echo_tlast <= 1'b0;
    end else begin
      valid <= echo_valid;
      echo_tlast <= echo_last;
    end
  end

  always_ff @(posedge gated_clk) begin
    echo_tdata <= echo_data;
  end

  // ready latency one, so a beat shown while the stall register is high counts as taken and the registers move on
  assign echo_tvalid = valid & stall_n & ~reset;

endmodule
