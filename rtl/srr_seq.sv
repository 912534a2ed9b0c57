module srr_seq (
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic                                 scan_en,
  input  logic                                 echo_tready,
  input  logic                                 dft_desc_valid,
  output logic                                 dft_desc_ready,
  input  srr_pkg::seq_desc_t                   dft_desc,
  input  logic                                 x_valid,
  output logic                                 x_pop,
  input  logic [17:0]                          x_i,
  input  logic [17:0]                          x_q,
  input  logic                                 h_valid_even,
  input  logic                                 h_valid_odd,
  input  logic [255:0]                         h_even,
  input  logic [255:0]                         h_odd,
  output logic                                 h_pop,
  input  logic                                 y_valid,
  output logic                                 y_pop,
  input  logic [32*srr_pkg::LANES-1:0]         y_data,
  input  logic                                 y_last,
  output logic                                 symbol_start,
  output logic                                 symbol_slot_first,
  output logic                                 grid_length_error,
  output logic                                 beat_valid,
  output logic                                 beat_last,
  output logic [srr_pkg::LANES-1:0][17:0]      beat_x_i,
  output logic [srr_pkg::LANES-1:0][17:0]      beat_x_q,
  output logic [srr_pkg::LANES-1:0][2:0]       beat_gain,
  output logic [srr_pkg::LANES-1:0][15:0]      beat_h_i,
  output logic [srr_pkg::LANES-1:0][15:0]      beat_h_q,
  output logic [srr_pkg::LANES-1:0][15:0]      beat_y_i,
  output logic [srr_pkg::LANES-1:0][15:0]      beat_y_q
);

  localparam int LANES = srr_pkg::LANES;
  localparam int PORTS = srr_pkg::PORTS;
  localparam int RB_COUNT = srr_pkg::RB_COUNT;
  localparam int SYMBOL_BEATS = srr_pkg::SYMBOL_BEATS;
  localparam int LAST_COUNT = srr_pkg::RE_COUNT - LANES * (SYMBOL_BEATS - 1);

  // the first port of a beat is always a multiple of STEP, the largest power of two dividing LANES
  localparam int STEP = (LANES % 8 == 0) ? 8 : (LANES % 4 == 0) ? 4 : (LANES % 2 == 0) ? 2 : 1;
  localparam int PHASES = PORTS / STEP;
  localparam int PHASE_STEP = LANES / STEP;
  localparam int PHASE_BITS = (PHASES > 4) ? 3 : (PHASES > 2) ? 2 : 1;

  // with beats aligned to RBs every lane of a beat reads the same H word
  localparam bit RB_ALIGNED = (12 * PORTS) % LANES == 0;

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

  // state
  logic                  active;
  logic                  user_valid;
  logic [8:0]            user_first_rb;
  logic [8:0]            user_end_rb;
  logic [2:0]            user_gain;
  logic                  user_last;
  logic [8:0]            fill_rb;
  logic [3:0]            fill_subcarrier;
  logic [1:0]            window_count;
  logic [17:0]           window_0_i;
  logic [17:0]           window_0_q;
  logic [2:0]            window_0_gain;
  logic [17:0]           window_1_i;
  logic [17:0]           window_1_q;
  logic [2:0]            window_1_gain;
  logic [13:0]           beat_index;
  logic [PHASE_BITS-1:0] phase;
  logic [3:0]            beat_subcarrier;
  logic                  head_odd;
  logic                  beats_done;

  // beat position
  logic [3:0] first_port;
  logic       last_beat;
  logic [4:0] beat_end;
  logic       spans_two;
  logic       ends_subcarrier;
  logic       rb_end;

  assign first_port = 4'(phase) * 4'(STEP);
  assign last_beat = beat_index == 14'(SYMBOL_BEATS - 1);
  assign beat_end = {1'b0, first_port} + (last_beat ? 5'(LAST_COUNT) : 5'(LANES));
  assign spans_two = beat_end > 5'(PORTS);
  assign ends_subcarrier = beat_end >= 5'(PORTS);
  assign rb_end = beat_subcarrier == 4'd11;

  // beat forming
  logic x_ready;
  logic head_valid;
  logic next_valid;
  logic h_ready;
  logic fire;
  logic consume;

  assign x_ready = spans_two ? window_count == 2'd2 : window_count != 2'd0;
  assign head_valid = head_odd ? h_valid_odd : h_valid_even;
  assign next_valid = head_odd ? h_valid_even : h_valid_odd;
  assign h_ready = head_valid & (~(spans_two & rb_end) | next_valid);
  assign fire = stall_n & active & ~beats_done & y_valid & x_ready & h_ready;
  assign consume = fire & ends_subcarrier;
  assign y_pop = fire;
  assign h_pop = consume & rb_end;

  // window fill, one subcarrier per cycle
  logic       in_user;
  logic       covered;
  logic       known;
  logic       fill_done;
  logic [1:0] kept_count;
  logic       fill;
  logic       take_user;
  logic       start;
  logic       finish;

  assign in_user = user_valid & (fill_rb < user_end_rb);
  assign covered = in_user & (fill_rb >= user_first_rb);
  assign known = in_user | user_last;
  assign fill_done = fill_rb == 9'(RB_COUNT);
  assign kept_count = window_count - {1'b0, consume};
  assign fill = stall_n & active & ~fill_done & known & (kept_count != 2'd2) & (~covered | x_valid);
  assign x_pop = fill & covered;

  // the first descriptor starts the symbol, later ones are taken when the fill passes the end of the current user
  assign start = stall_n & ~active & dft_desc_valid;
  assign take_user = stall_n & active & ~known & dft_desc_valid;
  assign finish = active & beats_done & user_last;
  assign dft_desc_ready = start | take_user;
  assign symbol_start = start;
  assign symbol_slot_first = dft_desc.user.slot_first;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      active <= 1'b0;
      user_valid <= 1'b0;
      user_first_rb <= '0;
      user_end_rb <= '0;
      user_gain <= '0;
      user_last <= 1'b0;
    end else begin
      if (start)
        active <= 1'b1;
      else if (finish)
        active <= 1'b0;

      if (start | take_user) begin
        user_valid <= dft_desc.user.num_rb != 9'd0;
        user_first_rb <= dft_desc.user.first_rb;
        user_end_rb <= dft_desc.user.first_rb + dft_desc.user.num_rb;
        user_gain <= dft_desc.gain;
        user_last <= dft_desc.user.last_user;
      end
    end
  end

  // fill position
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      fill_rb <= '0;
      fill_subcarrier <= '0;
    end else if (start) begin
      fill_rb <= '0;
      fill_subcarrier <= '0;
    end else if (fill) begin
      if (fill_subcarrier == 4'd11) begin
        fill_rb <= fill_rb + 9'd1;
        fill_subcarrier <= '0;
      end else begin
        fill_subcarrier <= fill_subcarrier + 4'd1;
      end
    end
  end

  // x window, entry 0 holds the first subcarrier of the next beat
  logic [17:0] new_i;
  logic [17:0] new_q;
  logic [2:0]  new_gain;

  assign new_i = covered ? x_i : '0;
  assign new_q = covered ? x_q : '0;
  assign new_gain = covered ? user_gain : '0;

  always_ff @(posedge gated_clk) begin
    if (reset)
      window_count <= '0;
    else if (start)
      window_count <= '0;
    else
      window_count <= kept_count + {1'b0, fill};
  end

  always_ff @(posedge gated_clk) begin
    if (consume & (window_count == 2'd2)) begin
      window_0_i <= window_1_i;
      window_0_q <= window_1_q;
      window_0_gain <= window_1_gain;
    end else if (fill & (kept_count == 2'd0)) begin
      window_0_i <= new_i;
      window_0_q <= new_q;
      window_0_gain <= new_gain;
    end

    if (fill & (kept_count == 2'd1)) begin
      window_1_i <= new_i;
      window_1_q <= new_q;
      window_1_gain <= new_gain;
    end
  end

  // beat position
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      beat_index <= '0;
      phase <= '0;
      beat_subcarrier <= '0;
      head_odd <= 1'b0;
      beats_done <= 1'b0;
    end else if (start) begin
      beat_index <= '0;
      phase <= '0;
      beat_subcarrier <= '0;
      head_odd <= 1'b0;
      beats_done <= 1'b0;
    end else if (fire) begin
      beat_index <= beat_index + 14'd1;
      phase <= PHASE_BITS'((32'(phase) + PHASE_STEP) % PHASES);
      if (last_beat)
        beats_done <= 1'b1;
      if (ends_subcarrier) begin
        if (rb_end) begin
          beat_subcarrier <= '0;
          head_odd <= ~head_odd;
        end else begin
          beat_subcarrier <= beat_subcarrier + 4'd1;
        end
      end
    end
  end

  // grid framing by count
  always_ff @(posedge clk) begin
    if (reset)
      grid_length_error <= 1'b0;
    else
      grid_length_error <= fire & (y_last != last_beat);
  end

  // formed beat
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
      beat_last <= 1'b0;
    end else begin
      beat_valid <= fire;
      beat_last <= fire & last_beat;
    end
  end

  logic [255:0] head_word;

  assign head_word = head_odd ? h_odd : h_even;

  logic [LANES-1:0][17:0] next_x_i;
  logic [LANES-1:0][17:0] next_x_q;
  logic [LANES-1:0][2:0]  next_gain;
  logic [LANES-1:0][15:0] next_h_i;
  logic [LANES-1:0][15:0] next_h_q;
  logic [LANES-1:0][15:0] next_y_i;
  logic [LANES-1:0][15:0] next_y_q;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    logic [3:0]  position;
    logic        second;
    logic [2:0]  port;
    logic [31:0] h_word;
    logic        lane_on;
    logic [31:0] y_word;

    // a lane beyond the last RE of the symbol carries zeros, so its echo is zero
    assign position = first_port + 4'(lane);
    assign second = position[3];
    assign port = position[2:0];
    if (RB_ALIGNED) begin : gen_aligned
      assign h_word = head_word[32*port +: 32];
    end else begin : gen_straddle
      logic [31:0] next_word;

      assign next_word = head_odd ? h_even[32*port +: 32] : h_odd[32*port +: 32];
      assign h_word = (second & rb_end) ? next_word : head_word[32*port +: 32];
    end
    assign lane_on = ~last_beat | (lane < LAST_COUNT);
    assign y_word = y_data[32*lane +: 32];

    assign next_x_i[lane] = ~lane_on ? '0 : second ? window_1_i : window_0_i;
    assign next_x_q[lane] = ~lane_on ? '0 : second ? window_1_q : window_0_q;
    assign next_gain[lane] = second ? window_1_gain : window_0_gain;
    assign next_h_i[lane] = h_word[15:0];
    assign next_h_q[lane] = h_word[31:16];
    assign next_y_i[lane] = lane_on ? y_word[15:0] : '0;
    assign next_y_q[lane] = lane_on ? y_word[31:16] : '0;
  end

  always_ff @(posedge gated_clk) begin
    beat_x_i <= next_x_i;
    beat_x_q <= next_x_q;
    beat_gain <= next_gain;
    beat_h_i <= next_h_i;
    beat_h_q <= next_h_q;
    beat_y_i <= next_y_i;
    beat_y_q <= next_y_q;
  end

endmodule
