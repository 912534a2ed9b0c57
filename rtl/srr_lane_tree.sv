module srr_lane_tree (
  input  logic [15:0] h_a,
  input  logic [17:0] x_a,
  input  logic [15:0] h_b,
  input  logic [17:0] x_b,
  input  logic        negate_b,
  input  logic [2:0]  gain,
  output logic [34:0] sum,
  output logic [34:0] carry
);

  // sum + carry = 2^(14 - gain) - 1 - h_a*x_a + h_b*x_b (or - h_b*x_b with negate_b), modulo 2^35, in radix-4 booth rows
  localparam int WIDTH = 35;

  // each row is {~r[18], r[17:0]} - 2^18, so the 16 rows add -2^18 * 21845 * 2 here, less one for the rounding
  localparam logic [WIDTH-1:0] ROW_CORRECTION = 35'h5_5557_ffff;

  function automatic logic [19:0] booth_row(
    input logic [2:0]  triplet,
    input logic        flip,
    input logic [17:0] multiplicand
  );
    logic        one;
    logic        two;
    logic        sign;
    logic [18:0] extended;
    logic [18:0] magnitude;

    one = triplet[1] ^ triplet[0];
    two = (triplet[2] & ~triplet[1] & ~triplet[0]) | (~triplet[2] & triplet[1] & triplet[0]);
    sign = triplet[2] ^ flip;
    extended = {multiplicand[17], multiplicand};
    magnitude = ({19{one}} & extended) | ({19{two}} & {extended[17:0], 1'b0});
    booth_row = {sign, magnitude ^ {19{sign}}};
  endfunction

  function automatic logic [2*WIDTH-1:0] compress(
    input logic [WIDTH-1:0] a,
    input logic [WIDTH-1:0] b,
    input logic [WIDTH-1:0] c
  );
    logic [WIDTH-1:0] majority;

    // the carry out of the top bit is dropped, the sum is modulo 2^35
    majority = (a & b) | (a & c) | (b & c);
    compress = {majority[WIDTH-2:0], 1'b0, a ^ b ^ c};
  endfunction

  logic [16:0] h_a_extended;
  logic [16:0] h_b_extended;

  assign h_a_extended = {h_a, 1'b0};
  assign h_b_extended = {h_b, 1'b0};

  // 8 rows for each product, the sign of row k joins row k + 1, and the two last signs and the constant take three more
  logic [18:0][WIDTH-1:0] level_0;

  always_comb begin
    logic [19:0] row_a;
    logic [19:0] row_b;
    logic        sign_a;
    logic        sign_b;

    level_0 = '0;
    sign_a = 1'b0;
    sign_b = 1'b0;
    for (int k = 0; k < 8; k++) begin
      row_a = booth_row(h_a_extended[2*k +: 3], 1'b1, x_a);
      row_b = booth_row(h_b_extended[2*k +: 3], negate_b, x_b);
      level_0[k] = (WIDTH'({~row_a[18], row_a[17:0]}) << (2 * k)) | ((WIDTH'(sign_a) << (2 * k)) >> 2);
      level_0[8 + k] = (WIDTH'({~row_b[18], row_b[17:0]}) << (2 * k)) | ((WIDTH'(sign_b) << (2 * k)) >> 2);
      sign_a = row_a[19];
      sign_b = row_b[19];
    end
    level_0[16][14] = sign_a;
    level_0[17][14] = sign_b;
    level_0[18] = ROW_CORRECTION + (WIDTH'(1) << (4'd14 - {1'b0, gain}));
  end

  // carry-save reduction, 19 rows to 2 in six levels
  logic [12:0][WIDTH-1:0] level_1;
  logic [8:0][WIDTH-1:0]  level_2;
  logic [5:0][WIDTH-1:0]  level_3;
  logic [3:0][WIDTH-1:0]  level_4;
  logic [2:0][WIDTH-1:0]  level_5;

  always_comb begin
    for (int group = 0; group < 6; group++)
      {level_1[2*group+1], level_1[2*group]} = compress(level_0[3*group], level_0[3*group+1], level_0[3*group+2]);
    level_1[12] = level_0[18];

    for (int group = 0; group < 4; group++)
      {level_2[2*group+1], level_2[2*group]} = compress(level_1[3*group], level_1[3*group+1], level_1[3*group+2]);
    level_2[8] = level_1[12];

    for (int group = 0; group < 3; group++)
      {level_3[2*group+1], level_3[2*group]} = compress(level_2[3*group], level_2[3*group+1], level_2[3*group+2]);

    for (int group = 0; group < 2; group++)
      {level_4[2*group+1], level_4[2*group]} = compress(level_3[3*group], level_3[3*group+1], level_3[3*group+2]);

    {level_5[1], level_5[0]} = compress(level_4[0], level_4[1], level_4[2]);
    level_5[2] = level_4[3];

    {carry, sum} = compress(level_5[0], level_5[1], level_5[2]);
  end

endmodule
