module srr_dft_twmul (
  input  logic             clk,
  input  logic [17:0]      in_i,
  input  logic [17:0]      in_q,
  input  logic [9:0][2:0]  booth_real,
  input  logic [9:0][2:0]  booth_difference,
  input  logic [9:0][2:0]  booth_sum,
  output logic [17:0]      out_i,
  output logic [17:0]      out_q
);

  localparam int MW = 35;

  // three products: k1 = wr (vi + vq), k2 = vi (wq - wr), k3 = vq (wr + wq),
  // so that i = k1 - k3 and q = k1 + k2, each rounded by 17 and wrapped to 18 bits
  logic [17:0]             value_i;
  logic [17:0]             value_q;
  logic [18:0]             value_sum;
  logic [2:0][1:0][MW-1:0] reduced;
  logic [1:0][MW-1:0]      sum_i;
  logic [1:0][MW-1:0]      sum_q;
  logic [1:0][MW-1:0]      partial_i;
  logic [1:0][MW-1:0]      partial_q;
  logic [MW-1:0]           total_i;
  logic [MW-1:0]           total_q;

  always_ff @(posedge clk) begin
    value_i <= in_i;
    value_q <= in_q;
    value_sum <= 19'(signed'(in_i)) + 19'(signed'(in_q));
  end

  for (genvar product = 0; product < 3; product++) begin : g_product
    localparam int FW = product == 0 ? 21 : 20;

    // sign extension of the ten terms by the inverted sign bit and this constant, plus the
    // rounding 2^16 once in each output
    function automatic logic [MW-1:0] correction();
      logic [MW-1:0] sum;
      sum = product == 0 ? '0 : MW'(1) << 16;
      for (int index = 0; index < 10; index++) begin
        sum = sum - (MW'(1) << (FW - 1 + 2 * index));
      end
      return sum;
    endfunction

    logic [9:0][2:0]      digits;
    logic [FW-1:0]        multiplicand;
    logic [11:0][MW-1:0]  rows;
    logic [MW-1:0]        ones;

    if (product == 0) begin : g_first
      assign digits = booth_real;
      assign multiplicand = FW'(signed'(value_sum));
    end else if (product == 1) begin : g_second
      assign digits = booth_difference;
      assign multiplicand = FW'(signed'(value_i));
    end else begin : g_third
      // negated digits give -k3
      for (genvar index = 0; index < 10; index++) begin : g_negate
        assign digits[index] = booth_sum[index] ^ 3'b100;
      end
      assign multiplicand = FW'(signed'(value_q));
    end

    for (genvar index = 0; index < 10; index++) begin : g_digit
      logic [FW-1:0] selected;
      logic [FW-1:0] term;

      assign selected = digits[index][0] ? multiplicand : digits[index][1] ? multiplicand << 1 : '0;
      assign term = digits[index][2] ? ~selected : selected;
      assign rows[index] = MW'({~term[FW-1], term[FW-2:0]}) << (2 * index);
    end

    for (genvar bit_index = 0; bit_index < MW; bit_index++) begin : g_ones
      if (bit_index % 2 == 0 && bit_index < 20) begin : g_digit_one
        assign ones[bit_index] = digits[bit_index / 2][2];
      end else begin : g_zero
        assign ones[bit_index] = 1'b0;
      end
    end

    assign rows[10] = ones;
    assign rows[11] = correction();

    srr_dft_compress #(.ROWS(12), .WIDTH(MW)) u_reduce (.rows(rows), .sums(reduced[product]));
  end

  srr_dft_compress #(.ROWS(4), .WIDTH(MW)) u_sum_i (.rows({reduced[0], reduced[2]}), .sums(sum_i));
  srr_dft_compress #(.ROWS(4), .WIDTH(MW)) u_sum_q (.rows({reduced[0], reduced[1]}), .sums(sum_q));

  always_ff @(posedge clk) begin
    partial_i <= sum_i;
    partial_q <= sum_q;
  end

  assign total_i = partial_i[0] + partial_i[1];
  assign total_q = partial_q[0] + partial_q[1];
  assign out_i = total_i[34:17];
  assign out_q = total_q[34:17];

endmodule
