module srr_dft_load (
  input  logic        clk,
  input  logic        reset,
  input  logic        start,
  input  logic [11:0] points,
  input  logic        map_point_valid,
  output logic        map_point_ready,
  input  logic [15:0] map_point_i,
  input  logic [15:0] map_point_q,
  output logic        done,
  output logic        write_valid,
  output logic [11:0] write_address,
  output logic [35:0] write_data
);

  logic [11:0] last_address;

  // points are written in natural order, the input sign-extended to 18 bits
  assign write_valid = map_point_ready && map_point_valid;
  assign write_data = {18'(signed'(map_point_q)), 18'(signed'(map_point_i))};

  always_ff @(posedge clk) begin
    if (reset) begin
      map_point_ready <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= write_valid && write_address == last_address;

      if (start) begin
        map_point_ready <= 1'b1;
      end else if (write_valid && write_address == last_address) begin
        map_point_ready <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      write_address <= 12'd0;
      last_address <= points - 12'd1;
    end else if (write_valid) begin
      write_address <= write_address + 12'd1;
    end
  end

endmodule
