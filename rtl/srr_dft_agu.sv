module srr_dft_agu (
  input  logic        clk,
  input  logic        reset,
  input  logic        start,
  input  logic [2:0]  radix,
  input  logic [11:0] span,
  input  logic [11:0] block,
  input  logic [11:0] stride,
  input  logic [11:0] points,
  output logic        valid,
  output logic        last,
  output logic [11:0] address,
  output logic [2:0]  digit,
  output logic [11:0] exponent
);

  logic [11:0] remaining;
  logic [11:0] offset;
  logic [11:0] base;
  logic [11:0] next_base;
  logic [11:0] step;
  logic [11:0] jump;
  logic [11:0] twiddle_step;
  logic [11:0] span_last;
  logic [2:0]  radix_last;
  logic        butterfly_end;
  logic        block_end;

  // element c*B + q + m*L of the pass, exponent m*q*P(s-1)
  assign last = valid && remaining == 12'd0;
  assign butterfly_end = digit == radix_last;
  assign block_end = offset == span_last;
  assign next_base = block_end ? base + jump : base + 12'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= 1'b0;
    end else if (start) begin
      valid <= 1'b1;
    end else if (last) begin
      valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      remaining <= points - 12'd1;
      digit <= 3'd0;
      offset <= 12'd0;
      base <= 12'd0;
      address <= 12'd0;
      exponent <= 12'd0;
      step <= 12'd0;
      jump <= block - span + 12'd1;
      twiddle_step <= stride;
      span_last <= span - 12'd1;
      radix_last <= radix - 3'd1;
    end else if (valid) begin
      remaining <= remaining - 12'd1;

      if (!butterfly_end) begin
        digit <= digit + 3'd1;
        address <= address + span;
        exponent <= exponent + step;
      end else begin
        digit <= 3'd0;
        base <= next_base;
        address <= next_base;
        exponent <= 12'd0;

        if (block_end) begin
          offset <= 12'd0;
          step <= 12'd0;
        end else begin
          offset <= offset + 12'd1;
          step <= step + twiddle_step;
        end
      end
    end
  end

endmodule
