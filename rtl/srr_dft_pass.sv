module srr_dft_pass (
  input  logic              clk,
  input  logic              reset,
  input  logic              start,
  input  logic              load_side,
  input  logic [8:0]        num_rb,
  input  logic [11:0]       points,
  input  logic [2:0]        passes,
  input  logic [6:0][2:0]   radices,
  input  logic [6:0][1:0]   shifts,
  output logic              busy,
  output logic              done,
  output logic              result_side,
  output logic              configure,
  output logic [8:0]        context_num_rb,
  input  logic              twiddle_ready,
  output logic              exponent_valid,
  output logic [11:0]       exponent,
  output logic              read_valid,
  output logic              read_side,
  output logic [11:0]       read_address,
  output logic              butterfly_valid,
  output logic [2:0]        butterfly_digit,
  output logic [2:0]        radix,
  output logic [1:0]        shift,
  output logic              write_valid,
  output logic              write_side,
  output logic [11:0]       write_address,
  output logic [11:0]       context_points,
  output logic [6:0][2:0]   context_radices,
  output logic [6:0][11:0]  context_steps
);

  typedef enum logic [2:0] {
    IDLE,
    SPANS,
    DIRECTORY,
    PASS_SETUP,
    PASS_START,
    PASS_RUN
  } state_t;

  // an output leaves the twiddle multiply six cycles after its exponent
  localparam int WRITE_DELAY = 6;

  state_t                  state;
  logic [2:0]              context_passes;
  logic [6:0][1:0]         context_shifts;
  logic [2:0]              stage;
  logic [11:0]             stride;
  logic [11:0]             span_product;
  logic [11:0]             previous_span;
  logic [11:0]             span_times_radix;
  logic [11:0]             stride_times_radix;
  logic [6:0][11:0]        context_spans;
  logic [11:0]             span;
  logic [11:0]             block;
  logic [3:0]              output_delay;
  logic                    output_start;
  logic                    output_started;
  logic [2:0]              read_digit;
  logic                    output_address_valid;
  logic [11:0]             output_address;
  logic [2:0]              digit_valid_line;
  logic [2:0][2:0]         digit_line;
  logic [WRITE_DELAY-1:0]  write_valid_line;
  logic [WRITE_DELAY-1:0][11:0] write_address_line;
  logic                    pass_complete;

  function automatic logic [11:0] times_radix(logic [11:0] value, logic [2:0] factor);
    case (factor)
      3'd2: return value << 1;
      3'd3: return value + (value << 1);
      3'd4: return value << 2;
      3'd5: return value + (value << 2);
      default: return value;
    endcase
  endfunction

  assign busy = state != IDLE;
  assign span_times_radix = times_radix(span_product, context_radices[stage]);
  assign stride_times_radix = times_radix(stride, radix);
  assign write_side = !read_side;
  assign output_start = state == PASS_RUN && output_delay == 4'd1;
  assign pass_complete = state == PASS_RUN && output_started && !output_address_valid && write_valid_line == '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      done <= 1'b0;
      configure <= 1'b0;
      result_side <= 1'b1;
    end else begin
      done <= 1'b0;
      configure <= start;

      case (state)
        IDLE: begin
          if (start) begin
            state <= SPANS;
          end
        end
        SPANS: begin
          if (stage == 3'd0) begin
            state <= DIRECTORY;
          end
        end
        DIRECTORY: begin
          if (twiddle_ready) begin
            state <= PASS_SETUP;
          end
        end
        PASS_SETUP: begin
          state <= PASS_START;
        end
        PASS_START: begin
          state <= PASS_RUN;
        end
        PASS_RUN: begin
          if (pass_complete) begin
            if (stage == context_passes - 3'd1) begin
              state <= IDLE;
              done <= 1'b1;
              result_side <= write_side;
            end else begin
              state <= PASS_SETUP;
            end
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // spans L(s) = N / P(s), built from the last stage back, and the unload's address steps
  // L(j) + L(j-1) - N for a carry into digit j (L(0) = N)
  always_ff @(posedge clk) begin
    if (state == IDLE && start) begin
      context_num_rb <= num_rb;
      context_points <= points;
      context_passes <= passes;
      context_radices <= radices;
      context_shifts <= shifts;
      context_spans <= '0;
      context_steps <= '0;
      stage <= passes - 3'd1;
      span_product <= 12'd1;
    end

    if (state == SPANS) begin
      context_spans[stage] <= span_product;
      span_product <= span_times_radix;
      previous_span <= span_product;

      if (stage != context_passes - 3'd1) begin
        context_steps[stage + 3'd1] <= previous_span + span_product - context_points;
      end

      if (stage == 3'd0) begin
        context_steps[0] <= span_product;
      end

      if (stage != 3'd0) begin
        stage <= stage - 3'd1;
      end
    end

    if (state == DIRECTORY) begin
      stride <= 12'd1;
      read_side <= load_side;
    end

    // the pass's own radix, shift and spans, held in registers for the butterfly and the generators
    if (state == PASS_SETUP) begin
      radix <= context_radices[stage];
      shift <= context_shifts[stage];
      span <= context_spans[stage];
      block <= stage == 3'd0 ? context_points : context_spans[stage - 3'd1];
    end

    if (state == PASS_RUN && pass_complete) begin
      stage <= stage + 3'd1;
      stride <= stride_times_radix;
      read_side <= !read_side;
    end
  end

  // the output side runs r + 3 cycles behind the reads
  always_ff @(posedge clk) begin
    if (reset) begin
      output_delay <= 4'd0;
      output_started <= 1'b0;
    end else begin
      if (state == PASS_START) begin
        output_delay <= 4'(radix) + 4'd3;
        output_started <= 1'b0;
      end else if (output_delay != 4'd0) begin
        output_delay <= output_delay - 4'd1;
      end

      if (output_start) begin
        output_started <= 1'b1;
      end
    end
  end

  srr_dft_agu u_read (
    .clk      (clk),
    .reset    (reset),
    .start    (state == PASS_START),
    .radix    (radix),
    .span     (span),
    .block    (block),
    .stride   (stride),
    .points   (context_points),
    .valid    (read_valid),
    .last     (),
    .address  (read_address),
    .digit    (read_digit),
    .exponent ()
  );

  srr_dft_agu u_output (
    .clk      (clk),
    .reset    (reset),
    .start    (output_start),
    .radix    (radix),
    .span     (span),
    .block    (block),
    .stride   (stride),
    .points   (context_points),
    .valid    (output_address_valid),
    .last     (),
    .address  (output_address),
    .digit    (),
    .exponent (exponent)
  );

  assign exponent_valid = output_address_valid;

  // read data reaches the butterfly three cycles after its address
  always_ff @(posedge clk) begin
    if (reset) begin
      digit_valid_line <= 3'd0;
      write_valid_line <= '0;
    end else begin
      digit_valid_line <= {digit_valid_line[1:0], read_valid};
      write_valid_line <= {write_valid_line[WRITE_DELAY-2:0], output_address_valid};
    end
  end

  always_ff @(posedge clk) begin
    digit_line <= {digit_line[1:0], read_digit};
    write_address_line <= {write_address_line[WRITE_DELAY-2:0], output_address};
  end

  assign butterfly_valid = digit_valid_line[2];
  assign butterfly_digit = digit_line[2];
  assign write_valid = write_valid_line[WRITE_DELAY-1];
  assign write_address = write_address_line[WRITE_DELAY-1];

endmodule
