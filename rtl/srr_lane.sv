module srr_lane (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        echo_tready,
  input  logic        beat_valid,
  input  logic        beat_last,
  input  logic [17:0] x_i,
  input  logic [17:0] x_q,
  input  logic [2:0]  gain,
  input  logic [15:0] h_i,
  input  logic [15:0] h_q,
  input  logic [15:0] y_i,
  input  logic [15:0] y_q,
  output logic        echo_valid,
  output logic        echo_last,
  output logic [15:0] echo_i,
  output logic [15:0] echo_q
);

  // stall register replica and the group's clock gate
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

  // stage 1, carry-save -h*x plus the rounding constant, in two booth trees
  logic [34:0] sum_i_next;
  logic [34:0] carry_i_next;
  logic [34:0] sum_q_next;
  logic [34:0] carry_q_next;
  logic [34:0] sum_i;
  logic [34:0] carry_i;
  logic [34:0] sum_q;
  logic [34:0] carry_q;
  logic [2:0]  gain_1;
  logic [15:0] y_i_1;
  logic [15:0] y_q_1;
  logic        valid_1;
  logic        last_1;

  srr_lane_tree u_tree_i (
    .h_a      (h_i),
    .x_a      (x_i),
    .h_b      (h_q),
    .x_b      (x_q),
    .negate_b (1'b0),
    .gain     (gain),
    .sum      (sum_i_next),
    .carry    (carry_i_next)
  );

  srr_lane_tree u_tree_q (
    .h_a      (h_i),
    .x_a      (x_q),
    .h_b      (h_q),
    .x_b      (x_i),
    .negate_b (1'b1),
    .gain     (gain),
    .sum      (sum_q_next),
    .carry    (carry_q_next)
  );

  always_ff @(posedge gated_clk) begin
    sum_i <= sum_i_next;
    carry_i <= carry_i_next;
    sum_q <= sum_q_next;
    carry_q <= carry_q_next;
    gain_1 <= gain;
    y_i_1 <= y_i;
    y_q_1 <= y_q;
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      valid_1 <= 1'b0;
      last_1 <= 1'b0;
    end else begin
      valid_1 <= beat_valid;
      last_1 <= beat_last;
    end
  end

  // stage 2, carry-propagate add of t = 2^(n - 1) - 1 - h*x with n = 15 - g, so that y - rnd(h*x, n) = y + floor(t / 2^n)
  logic [34:0] total_i;
  logic [34:0] total_q;
  logic [26:0] t_i;
  logic [26:0] t_q;
  logic [2:0]  gain_2;
  logic [15:0] y_i_2;
  logic [15:0] y_q_2;
  logic        valid_2;
  logic        last_2;

  assign total_i = sum_i + carry_i;
  assign total_q = sum_q + carry_q;

  // n is at least 8, so the low 8 bits of t are not kept
  always_ff @(posedge gated_clk) begin
    t_i <= total_i[34:8];
    t_q <= total_q[34:8];
    gain_2 <= gain_1;
    y_i_2 <= y_i_1;
    y_q_2 <= y_q_1;
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      valid_2 <= 1'b0;
      last_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
      last_2 <= last_1;
    end
  end

  // stage 3, q = floor(t / 2^n) = high * 2^15 + low, and the 17-bit sum y + low
  logic [2:0]         rest;
  logic [26:0]        quotient_i;
  logic [26:0]        quotient_q;
  logic signed [16:0] partial_i;
  logic signed [16:0] partial_q;
  logic [11:0]        high_i;
  logic [11:0]        high_q;
  logic [16:0]        partial_i_3;
  logic [16:0]        partial_q_3;
  logic [11:0]        high_i_3;
  logic [11:0]        high_q_3;
  logic               valid_3;
  logic               last_3;

  assign rest = 3'd7 - gain_2;
  assign quotient_i = signed'(t_i) >>> rest;
  assign quotient_q = signed'(t_q) >>> rest;
  assign partial_i = signed'({2'b00, quotient_i[14:0]}) + 17'(signed'(y_i_2));
  assign partial_q = signed'({2'b00, quotient_q[14:0]}) + 17'(signed'(y_q_2));
  assign high_i = quotient_i[26:15];
  assign high_q = quotient_q[26:15];

  always_ff @(posedge gated_clk) begin
    partial_i_3 <= partial_i;
    partial_q_3 <= partial_q;
    high_i_3 <= high_i;
    high_q_3 <= high_q;
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      valid_3 <= 1'b0;
      last_3 <= 1'b0;
    end else begin
      valid_3 <= valid_2;
      last_3 <= last_2;
    end
  end

  // saturation into the echo register
  srr_lane_saturate u_saturate_i (
    .high    (high_i_3),
    .partial (partial_i_3),
    .e       (echo_i)
  );

  srr_lane_saturate u_saturate_q (
    .high    (high_q_3),
    .partial (partial_q_3),
    .e       (echo_q)
  );

  assign echo_valid = valid_3;
  assign echo_last = last_3;

endmodule
