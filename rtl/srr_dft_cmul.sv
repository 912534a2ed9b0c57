module srr_dft_cmul #(
  parameter int    IN_WIDTH = 20,
  parameter int    WIDTH = 38,
  parameter int    CONSTANT = 3
) (
  input  logic signed [IN_WIDTH-1:0] value,
  output logic [1:0][WIDTH-1:0]      product
);

  // canonical signed digit of the constant at a bit position, -1, 0 or 1
  function automatic int digit(int position);
    int rest;
    int result;
    rest = CONSTANT;
    result = 0;
    for (int bit_index = 0; bit_index <= position; bit_index++) begin
      if (rest % 2 != 0) begin
        result = 2 - (rest % 4 + 4) % 4;
        rest = rest - result;
      end else begin
        result = 0;
      end
      rest = rest / 2;
    end
    return result;
  endfunction

  function automatic int term_count();
    int count;
    count = 0;
    for (int position = 0; position < 32; position++) begin
      if (digit(position) != 0) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int term_position(int term);
    int count;
    int found;
    count = 0;
    found = 0;
    for (int position = 0; position < 32; position++) begin
      if (digit(position) != 0) begin
        if (count == term) begin
          found = position;
        end
        count++;
      end
    end
    return found;
  endfunction

  localparam int TERMS = term_count();

  // each term spans IN_WIDTH bits with its sign bit inverted, and the last row holds
  // the sign corrections and the +1 of every inverted term
  function automatic logic [WIDTH-1:0] correction();
    logic [WIDTH-1:0] sum;
    sum = '0;
    for (int term = 0; term < TERMS; term++) begin
      sum = sum - (WIDTH'(1) << (term_position(term) + IN_WIDTH - 1));
      if (digit(term_position(term)) < 0) begin
        sum = sum + (WIDTH'(1) << term_position(term));
      end
    end
    return sum;
  endfunction

  logic [TERMS:0][WIDTH-1:0]   rows;

  for (genvar term = 0; term < TERMS; term++) begin : g_term
    localparam int POSITION = term_position(term);

    logic [IN_WIDTH-1:0] field;

    if (digit(POSITION) > 0) begin : g_add
      assign field = value;
    end else begin : g_subtract
      assign field = ~value;
    end

    assign rows[term] = WIDTH'({~field[IN_WIDTH-1], field[IN_WIDTH-2:0]}) << POSITION;
  end

  assign rows[TERMS] = correction();

  srr_dft_compress #(
    .ROWS    (TERMS + 1),
    .OUTPUTS (2),
    .WIDTH   (WIDTH)
  ) u_compress (
    .rows (rows),
    .sums (product)
  );

endmodule
