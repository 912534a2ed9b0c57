module srr_lane_saturate (
  input  logic [11:0] high,
  input  logic [16:0] partial,
  output logic [15:0] e
);

  // y + q = (high + partial / 2^15) * 2^15 + partial mod 2^15, where partial = y + (q mod 2^15) lies in
  // [-2^15, 2^16). The sum fits 16 bits exactly when high + partial / 2^15 is -1 or 0, else it saturates
  // by the sign of high.
  logic signed [11:0] high_value;
  logic               in_range;
  logic               negative;

  assign high_value = high;

  always_comb begin
    case (partial[16:15])
      2'b11: begin
        in_range = (high_value == 12'sd0) | (high_value == 12'sd1);
        negative = high_value == 12'sd0;
      end
      2'b01: begin
        in_range = (high_value == -12'sd2) | (high_value == -12'sd1);
        negative = high_value == -12'sd2;
      end
      default: begin
        in_range = (high_value == -12'sd1) | (high_value == 12'sd0);
        negative = high_value == -12'sd1;
      end
    endcase
  end

  assign e = in_range ? {negative, partial[14:0]} : {high[11], {15{~high[11]}}};

endmodule
