module fakeram7_2048x39 (
  output reg [38:0] rd_out,
  input       [10:0] addr_in,
  input               we_in,
  input       [38:0] wd_in,
  input               clk,
  input               ce_in
);

  reg [38:0] mem [0:2047];

  // read data turns unknown on an edge without ce_in, as the macro's own does
  always @(posedge clk)
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {39{1'bx}};
    end

endmodule
