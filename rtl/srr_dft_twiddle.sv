module srr_dft_twiddle (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             configure,
  input  logic [8:0]       num_rb,
  output logic             ready,
  input  logic             exponent_valid,
  input  logic [11:0]      exponent,
  output logic [9:0][2:0]  booth_real,
  output logic [9:0][2:0]  booth_difference,
  output logic [9:0][2:0]  booth_sum,
  input  logic             access_valid,
  input  logic             access_write,
  input  logic [10:0]      access_address,
  input  logic [38:0]      access_wdata,
  output logic             access_done,
  output logic [38:0]      access_rdata
);

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_BUSY,
    ACCESS_FINISHED
  } access_state_t;

  logic [9:0]       quarter;
  logic [10:0]      half;
  logic [11:0]      three_quarters;
  logic [9:0]       eighth;
  logic [10:0]      base;
  logic [10:0]      base_quarter;
  logic [3:0]       directory;
  logic             directory_request;

  logic             table_enable;
  logic             table_write;
  logic [10:0]      table_address;
  logic [38:0]      table_wdata;
  logic [38:0]      table_rdata;
  logic [38:0]      table_word;

  access_state_t    access_state;
  logic [2:0]       access_pipe;
  logic             engine_read;
  logic             access_start;

  logic [12:0]      minus_quarter;
  logic [12:0]      minus_half;
  logic [12:0]      minus_three_quarters;
  logic             fold_valid;
  logic             fold_zero;
  logic [1:0]       fold_quadrant;
  logic [9:0]       fold_index;
  logic             swap;
  logic [10:0]      read_address;
  logic [2:0]       late_zero;
  logic [2:0][1:0]  late_quadrant;
  logic [2:0]       late_swap;

  logic [17:0]      cosine;
  logic [17:0]      sine;
  logic [17:0]      real_magnitude;
  logic [17:0]      imag_magnitude;
  logic             real_negative;
  logic             imag_negative;
  logic [19:0]      real_wide;
  logic [19:0]      imag_wide;
  logic [19:0]      plus;
  logic [19:0]      minus;
  logic             same_sign;
  logic [19:0]      difference;
  logic [19:0]      sum;

  // size constants N/4, N/2, 3N/4 and floor(N/8) for N = 12 M
  always_ff @(posedge clk) begin
    if (configure) begin
      quarter <= 10'(num_rb) + (10'(num_rb) << 1);
      half <= (11'(num_rb) << 2) + (11'(num_rb) << 1);
      three_quarters <= (12'(num_rb) << 3) + 12'(num_rb);
      eighth <= 10'(num_rb) + 10'(num_rb >> 1);
    end
  end

  // directory word M read once at the start of a user's passes
  always_ff @(posedge clk) begin
    if (reset) begin
      directory <= 4'd0;
      directory_request <= 1'b0;
      ready <= 1'b0;
    end else begin
      if (configure) begin
        directory_request <= 1'b1;
        ready <= 1'b0;
      end else if (!engine_read) begin
        directory_request <= 1'b0;
      end

      directory <= {directory[2:0], directory_request && !engine_read};

      if (directory[3]) begin
        ready <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (directory[2]) begin
      base <= table_word[10:0];
    end

    if (directory[3]) begin
      base_quarter <= base + 11'(quarter);
    end
  end

  // quadrant and index within it
  assign minus_quarter = 13'(exponent) - 13'(quarter);
  assign minus_half = 13'(exponent) - 13'(half);
  assign minus_three_quarters = 13'(exponent) - 13'(three_quarters);

  always_ff @(posedge clk) begin
    if (reset) begin
      fold_valid <= 1'b0;
    end else begin
      fold_valid <= exponent_valid;
    end
  end

  always_ff @(posedge clk) begin
    fold_zero <= exponent == 12'd0;

    if (!minus_three_quarters[12]) begin
      fold_quadrant <= 2'd3;
      fold_index <= minus_three_quarters[9:0];
    end else if (!minus_half[12]) begin
      fold_quadrant <= 2'd2;
      fold_index <= minus_half[9:0];
    end else if (!minus_quarter[12]) begin
      fold_quadrant <= 2'd1;
      fold_index <= minus_quarter[9:0];
    end else begin
      fold_quadrant <= 2'd0;
      fold_index <= exponent[9:0];
    end
  end

  // octant fold: past N/8 the word of N/4 - r holds sine and cosine swapped
  assign swap = fold_index > eighth;
  assign read_address = swap ? base_quarter - 11'(fold_index) : base + 11'(fold_index);
  assign engine_read = fold_valid && !fold_zero;

  always_ff @(posedge clk) begin
    late_zero <= {late_zero[1:0], fold_zero};
    late_quadrant <= {late_quadrant[1:0], fold_quadrant};
    late_swap <= {late_swap[1:0], swap};
  end

  // table port: engine reads first, then the directory, then an APB access
  assign access_start = access_state == ACCESS_IDLE && access_valid && !engine_read && !directory_request;

  always_ff @(posedge clk) begin
    if (reset) begin
      table_enable <= 1'b0;
      table_write <= 1'b0;
    end else begin
      table_enable <= engine_read || directory_request || access_start;
      table_write <= !engine_read && !directory_request && access_start && access_write;
    end
  end

  always_ff @(posedge clk) begin
    if (engine_read) begin
      table_address <= read_address;
    end else if (directory_request) begin
      table_address <= 11'(num_rb);
    end else if (access_start) begin
      table_address <= access_address;
    end

    if (access_start) begin
      table_wdata <= access_wdata;
    end
  end

  srr_sram_2048x39 u_tw (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (table_enable),
    .write   (table_write),
    .address (table_address),
    .wdata   (table_wdata),
    .rdata   (table_rdata)
  );

  always_ff @(posedge clk) begin
    table_word <= table_rdata;
  end

  // access handshake: done when the word is registered, then wait for the request to drop
  always_ff @(posedge clk) begin
    if (reset) begin
      access_state <= ACCESS_IDLE;
      access_pipe <= 3'd0;
    end else begin
      access_pipe <= {access_pipe[1:0], access_start};

      case (access_state)
        ACCESS_IDLE: begin
          if (access_start) begin
            access_state <= ACCESS_BUSY;
          end
        end
        ACCESS_BUSY: begin
          if (access_pipe[2] && access_valid) begin
            access_state <= ACCESS_FINISHED;
          end else if (access_pipe[2]) begin
            access_state <= ACCESS_IDLE;
          end
        end
        default: begin
          if (!access_valid) begin
            access_state <= ACCESS_IDLE;
          end
        end
      endcase
    end
  end

  assign access_done = access_pipe[2];
  assign access_rdata = table_word;

  // W = cos - j sin from the folded word, 2^17 for a zero exponent
  always_comb begin
    if (late_zero[2]) begin
      cosine = 18'd131072;
      sine = 18'd0;
    end else if (late_swap[2]) begin
      cosine = table_word[17:0];
      sine = table_word[35:18];
    end else begin
      cosine = table_word[35:18];
      sine = table_word[17:0];
    end
  end

  assign real_magnitude = late_quadrant[2][0] ? sine : cosine;
  assign imag_magnitude = late_quadrant[2][0] ? cosine : sine;
  assign real_negative = late_quadrant[2][0] ^ late_quadrant[2][1];
  assign imag_negative = !late_quadrant[2][1];

  // wr, wq - wr and wr + wq for the three-product complex multiply: with u and v the
  // magnitudes, wq - wr and wr + wq are +-(u + v) or +-(v - u), the signs going into the digits
  assign real_wide = 20'(real_magnitude);
  assign imag_wide = 20'(imag_magnitude);
  assign plus = imag_wide + real_wide;
  assign minus = imag_wide - real_wide;
  assign same_sign = real_negative == imag_negative;
  assign difference = same_sign ? minus : plus;
  assign sum = same_sign ? plus : minus;

  // radix-4 booth digits {negative, two, one} of the 20-bit values
  for (genvar index = 0; index < 10; index++) begin : g_booth
    logic [2:0] real_bits;
    logic [2:0] difference_bits;
    logic [2:0] sum_bits;

    if (index == 0) begin : g_first
      assign real_bits = {real_wide[1:0], 1'b0};
      assign difference_bits = {difference[1:0], 1'b0};
      assign sum_bits = {sum[1:0], 1'b0};
    end else begin : g_next
      assign real_bits = real_wide[2 * index + 1 : 2 * index - 1];
      assign difference_bits = difference[2 * index + 1 : 2 * index - 1];
      assign sum_bits = sum[2 * index + 1 : 2 * index - 1];
    end

    always_ff @(posedge clk) begin
      booth_real[index] <= {real_bits[2] ^ real_negative, (real_bits == 3'b011) || (real_bits == 3'b100), real_bits[1] ^ real_bits[0]};
      booth_difference[index] <= {difference_bits[2] ^ imag_negative, (difference_bits == 3'b011) || (difference_bits == 3'b100), difference_bits[1] ^ difference_bits[0]};
      booth_sum[index] <= {sum_bits[2] ^ imag_negative, (sum_bits == 3'b011) || (sum_bits == 3'b100), sum_bits[1] ^ sum_bits[0]};
    end
  end

endmodule
