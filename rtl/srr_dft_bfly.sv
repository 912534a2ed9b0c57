module srr_dft_bfly (
  input  logic               clk,
  input  logic               reset,
  input  logic [2:0]         radix,
  input  logic [1:0]         shift,
  input  logic               in_valid,
  input  logic [2:0]         in_digit,
  input  logic [17:0]        in_i,
  input  logic [17:0]        in_q,
  output logic [17:0]        out_i,
  output logic [17:0]        out_q
);

  localparam int SW = 21;
  localparam int PW = 38;

  logic                        radix3;
  logic                        radix4;
  logic                        h_load;
  logic                        h_second;
  logic                        a_active;
  logic [2:0]                  a_digit;

  logic [5:0][3:0]             coefficient;
  logic [1:0]                  a_select;
  logic [1:0]                  b_sign;
  logic [1:0]                  c_sign;
  logic [2:0]                  d_sign;
  logic [1:0]                  select_next;
  logic [1:0]                  b_next;
  logic [1:0]                  c_next;
  logic [2:0]                  d_next;

  logic [1:0][17:0]            input_part;
  logic                        sum_valid;
  logic                        sum_first;
  logic                        sum_last;
  logic [5:0][3:0]             sum_coefficient;
  logic [5:0][2:0]             negations;
  logic [5:0][2:0]             sum_negations;
  logic                        next_active;
  logic [2:0]                  next_digit;
  logic [1:0][5:0][SW-1:0]     sums;
  logic [3:0][SW-1:0]          held;
  logic [3:0][SW-1:0]          operand;
  logic [1:0][1:0][SW-1:0]     first_sums;
  logic [1:0][3:0][1:0][PW-1:0] product;
  logic [3:0][1:0][PW-1:0]     product_next;
  logic [1:0][PW-1:0]          dl_product;
  logic [1:0][PW-1:0]          dd_product;
  logic [1:0][PW-1:0]          d3_product;
  logic [1:0][PW-1:0]          d1_product;
  logic [1:0][PW-1:0]          d2_product;
  logic [1:0][2:0][PW-1:0]     partial;
  logic [1:0][2:0][PW-1:0]     partial_next;
  logic [1:0][PW-1:0]          total;
  logic [1:0][17:0]            result;

  assign radix3 = radix == 3'd3;
  assign radix4 = radix == 3'd4;

  // input register, with the sum coefficients decoded from the incoming digit
  always_ff @(posedge clk) begin
    if (reset) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_part[0] <= in_i;
    input_part[1] <= in_q;
    sum_first <= in_digit == 3'd0;
    sum_last <= in_digit == radix - 3'd1;
    sum_coefficient <= coefficient;
    sum_negations <= negations;
  end

  // outputs 0 to r-1 follow one per cycle from the second cycle after the last sum.
  // The row selection is decoded from the next output's digit and registered.
  always_comb begin
    next_active = a_active;
    next_digit = a_digit;

    if (h_load) begin
      next_active = 1'b1;
      next_digit = 3'd0;
    end else if (a_active && a_digit == radix - 3'd1) begin
      next_active = 1'b0;
    end else if (a_active) begin
      next_digit = a_digit + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      h_load <= 1'b0;
      h_second <= 1'b0;
      a_active <= 1'b0;
      a_digit <= 3'd0;
    end else begin
      h_load <= sum_valid && sum_last;
      h_second <= h_load;
      a_active <= next_active;
      a_digit <= next_digit;
    end
  end

  // running sums of the inputs, coefficient {negative, zero, shift[1:0]} for each sum and input
  //   radix 2: a0 + a1, a0 - a1
  //   radix 3: a0 + a1 + a2, 2a0 - a1 - a2, a1 - a2
  //   radix 4: a0 + a2, a0 - a2, a1 + a3, a1 - a3
  //   radix 5: sum of all, 4a0 - a1 - a2 - a3 - a4, a1 - a2 - a3 + a4, a1 + a2 - a3 - a4,
  //            a1 - a4, a2 - a3
  localparam logic [3:0] ZERO = 4'b0100;
  localparam logic [3:0] PLUS = 4'b0000;
  localparam logic [3:0] MINUS = 4'b1000;
  localparam logic [3:0] TWICE = 4'b0001;
  localparam logic [3:0] FOUR = 4'b0010;

  always_comb begin
    coefficient = {6{ZERO}};

    case (radix)
      3'd2: begin
        coefficient[0] = PLUS;
        coefficient[1] = in_digit == 3'd0 ? PLUS : MINUS;
      end
      3'd3: begin
        coefficient[0] = PLUS;
        coefficient[1] = in_digit == 3'd0 ? TWICE : MINUS;
        case (in_digit)
          3'd1: coefficient[2] = PLUS;
          3'd2: coefficient[2] = MINUS;
          default: coefficient[2] = ZERO;
        endcase
      end
      3'd4: begin
        case (in_digit)
          3'd0: {coefficient[0], coefficient[1]} = {PLUS, PLUS};
          3'd2: {coefficient[0], coefficient[1]} = {PLUS, MINUS};
          3'd1: {coefficient[2], coefficient[3]} = {PLUS, PLUS};
          default: {coefficient[2], coefficient[3]} = {PLUS, MINUS};
        endcase
      end
      default: begin
        coefficient[0] = PLUS;
        case (in_digit)
          3'd0: begin
            coefficient[1] = FOUR;
          end
          3'd1: begin
            coefficient[2] = PLUS;
            coefficient[3] = PLUS;
            coefficient[4] = PLUS;
          end
          3'd2: begin
            coefficient[2] = MINUS;
            coefficient[3] = PLUS;
            coefficient[5] = PLUS;
          end
          3'd3: begin
            coefficient[2] = MINUS;
            coefficient[3] = MINUS;
            coefficient[5] = MINUS;
          end
          default: begin
            coefficient[2] = PLUS;
            coefficient[3] = MINUS;
            coefficient[4] = MINUS;
          end
        endcase
        if (in_digit != 3'd0) begin
          coefficient[1] = MINUS;
        end
      end
    endcase
  end

  // a subtracted input is added inverted, and the +1s of the whole butterfly start the sum
  always_comb begin
    negations = '0;

    case (radix)
      3'd2: begin
        negations[1] = 3'd1;
      end
      3'd3: begin
        negations[1] = 3'd2;
        negations[2] = 3'd1;
      end
      3'd4: begin
        negations[1] = 3'd1;
        negations[3] = 3'd1;
      end
      default: begin
        negations[1] = 3'd4;
        negations[2] = 3'd2;
        negations[3] = 3'd2;
        negations[4] = 3'd1;
        negations[5] = 3'd1;
      end
    endcase
  end

  for (genvar part = 0; part < 2; part++) begin : g_part
    logic [SW-1:0]          a;
    logic [PW-1:0]          row_a;
    logic [1:0][PW-1:0]     source_d;
    logic                   negate_c;
    logic                   negate_d;
    logic [2:0]             ones;
    logic [7:0][PW-1:0]     rows_final;
    logic [1:0][PW-1:0]     last_rows;

    assign a = SW'(signed'(input_part[part]));

    for (genvar slot = 0; slot < 6; slot++) begin : g_sum
      logic [3:0]    code;
      logic [SW-1:0] term;
      logic [SW-1:0] start;

      assign code = sum_coefficient[slot];
      assign term = code[2] ? '0 : a << code[1:0];
      assign start = sum_first ? SW'(sum_negations[slot]) : sums[part][slot];

      always_ff @(posedge clk) begin
        if (sum_valid) begin
          sums[part][slot] <= start + (code[3] ? ~term : term);
        end
      end
    end

    // second sums: radix 4 takes them as they are, radix 3 and 5 take constant products
    always_ff @(posedge clk) begin
      if (h_load) begin
        first_sums[part][0] <= sums[part][0];
        first_sums[part][1] <= sums[part][1];
      end

      if (h_load && radix4) begin
        product[part][0][0] <= PW'(signed'(sums[part][2])) << 17;
        product[part][0][1] <= '0;
        product[part][1][0] <= PW'(signed'(sums[part][3])) << 17;
        product[part][1][1] <= '0;
      end else if (!radix4 && (part == 0 ? h_load : h_second)) begin
        product[part] <= product_next;
      end
    end

    // output rows: the i part of +j*v is -v_q and its q part is v_i
    always_comb begin
      case (a_select)
        2'd0: row_a = PW'(signed'(first_sums[part][0])) << 17;
        2'd1: row_a = PW'(signed'(first_sums[part][1])) << 17;
        2'd2: row_a = PW'(signed'(first_sums[part][1])) << 16;
        default: row_a = PW'(signed'(first_sums[part][1])) << 15;
      endcase
    end

    // the products are held in carry-save form: -(x + y) is ~x + ~y + 2
    assign rows_final[0] = row_a;
    assign rows_final[1] = !b_sign[0] ? '0 : b_sign[1] ? ~product[part][0][0] : product[part][0][0];
    assign rows_final[2] = !b_sign[0] ? '0 : b_sign[1] ? ~product[part][0][1] : product[part][0][1];

    assign negate_c = (part == 0) ? !c_sign[1] : c_sign[1];
    assign rows_final[3] = !c_sign[0] ? '0 : negate_c ? ~product[1 - part][1][0] : product[1 - part][1][0];
    assign rows_final[4] = !c_sign[0] ? '0 : negate_c ? ~product[1 - part][1][1] : product[1 - part][1][1];

    assign source_d = d_sign[2] ? product[1 - part][3] : product[1 - part][2];
    assign negate_d = (part == 0) ? !d_sign[1] : d_sign[1];
    assign rows_final[5] = !d_sign[0] ? '0 : negate_d ? ~source_d[0] : source_d[0];
    assign rows_final[6] = !d_sign[0] ? '0 : negate_d ? ~source_d[1] : source_d[1];

    assign ones = 3'(b_sign[0] && b_sign[1]) + 3'(c_sign[0] && negate_c) + 3'(d_sign[0] && negate_d);
    assign rows_final[7] = (PW'(1) << (5'd16 + 5'(shift))) + (PW'(ones) << 1);

    srr_dft_compress #(.ROWS(8), .OUTPUTS(3), .WIDTH(PW)) u_final (.rows(rows_final), .sums(partial_next[part]));

    always_ff @(posedge clk) begin
      partial[part] <= partial_next[part];
    end

    // round by 17 + s, wrap to 18 bits
    srr_dft_compress #(.ROWS(3), .WIDTH(PW)) u_last (.rows(partial[part]), .sums(last_rows));

    assign total[part] = last_rows[0] + last_rows[1];

    always_ff @(posedge clk) begin
      case (shift)
        2'd0: result[part] <= total[part][34:17];
        2'd1: result[part] <= total[part][35:18];
        2'd2: result[part] <= total[part][36:19];
        default: result[part] <= total[part][37:20];
      endcase
    end
  end

  // row selection for output k, a_select picking first sum 0 or first sum 1 at 2^17, 2^16 or 2^15
  always_comb begin
    select_next = 2'd0;
    b_next = 2'b00;
    c_next = 2'b00;
    d_next = 3'b000;

    case (radix)
      3'd2: begin
        select_next = next_digit[0] ? 2'd1 : 2'd0;
      end
      3'd3: begin
        if (next_digit != 3'd0) begin
          select_next = 2'd2;
          c_next = next_digit == 3'd1 ? 2'b11 : 2'b01;
        end
      end
      3'd4: begin
        select_next = next_digit[0] ? 2'd1 : 2'd0;
        if (next_digit[0]) begin
          c_next = next_digit[1] ? 2'b01 : 2'b11;
        end else begin
          b_next = next_digit[1] ? 2'b11 : 2'b01;
        end
      end
      default: begin
        if (next_digit != 3'd0) begin
          select_next = 2'd3;
          b_next = (next_digit == 3'd1 || next_digit == 3'd4) ? 2'b01 : 2'b11;
          c_next = (next_digit == 3'd1 || next_digit == 3'd2) ? 2'b11 : 2'b01;
          case (next_digit)
            3'd1: d_next = 3'b011;
            3'd2: d_next = 3'b101;
            3'd3: d_next = 3'b111;
            default: d_next = 3'b001;
          endcase
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    a_select <= select_next;
    b_sign <= b_next;
    c_sign <= c_next;
    d_sign <= d_next;
  end

  // constant products, in-phase parts in the first cycle and quadrature parts in the second.
  // The running sums restart with the next input, so the quadrature operands are held.
  always_ff @(posedge clk) begin
    if (h_load) begin
      held <= sums[1][5:2];
    end
  end

  assign operand = h_second ? held : sums[0][5:2];

  srr_dft_cmul #(.IN_WIDTH(20), .WIDTH(PW), .CONSTANT(73271)) u_dl (
    .value   (operand[0][19:0]),
    .product (dl_product)
  );

  srr_dft_cmul #(.IN_WIDTH(20), .WIDTH(PW), .CONSTANT(77042)) u_dd (
    .value   (operand[1][19:0]),
    .product (dd_product)
  );

  srr_dft_cmul #(.IN_WIDTH(19), .WIDTH(PW), .CONSTANT(113512)) u_d3 (
    .value   (operand[0][18:0]),
    .product (d3_product)
  );

  srr_dft_cmul #(.IN_WIDTH(19), .WIDTH(PW), .CONSTANT(47615)) u_d1 (
    .value   (operand[2][18:0]),
    .product (d1_product)
  );

  srr_dft_cmul #(.IN_WIDTH(19), .WIDTH(PW), .CONSTANT(201699)) u_d2 (
    .value   (operand[3][18:0]),
    .product (d2_product)
  );

  assign product_next[0] = dl_product;
  assign product_next[1] = radix3 ? d3_product : dd_product;
  assign product_next[2] = d1_product;
  assign product_next[3] = d2_product;

  assign out_i = result[0];
  assign out_q = result[1];

endmodule
