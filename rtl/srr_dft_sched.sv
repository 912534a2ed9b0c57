module srr_dft_sched (
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       map_desc_valid,
  output logic                       map_desc_ready,
  input  srr_pkg::user_desc_t        map_desc,
  output logic                       dft_desc_valid,
  input  logic                       dft_desc_ready,
  output srr_pkg::seq_desc_t         dft_desc,
  output logic                       pending_ready,
  input  logic                       take,
  input  logic                       release_user,
  output logic [8:0]                 num_rb,
  output logic [11:0]                points,
  output logic [2:0]                 passes,
  output logic [6:0][2:0]            radices,
  output logic [6:0][1:0]            shifts
);

  typedef enum logic [2:0] {
    IDLE,
    FACTOR,
    TABLE,
    MULTIPLY,
    COMPARE,
    READY,
    TAKEN
  } state_t;

  localparam logic [26:0] POINT_BOUND = 27'd26657;
  localparam logic [29:0] LIMIT = 30'd130560;

  state_t              state;
  srr_pkg::user_desc_t descriptor;
  logic [3:0]          twos;
  logic [2:0]          threes;
  logic [1:0]          fives;
  logic [2:0]          stage;
  logic [26:0]         bound;
  logic [29:0]         limit;
  logic [3:0]          total_shift;
  logic [2:0]          gain;
  logic [3:0]          log_points;

  logic                accept_user;
  logic                accept_empty;
  logic                push;
  srr_pkg::seq_desc_t  push_word;
  logic                fifo_room;

  logic [8:0]          rb_count;
  logic [3:0]          trailing;
  logic [8:0]          odd_part;
  logic [2:0]          odd_threes;
  logic [1:0]          odd_fives;
  logic [2:0]          fours;
  logic                has_two;
  logic [2:0]          radix;
  logic [6:0][2:0]     radix_plan;
  logic [26:0]         bound_times_radix;
  logic [1:0]          stage_shift;

  // an empty descriptor goes straight to the fifo once the user ahead of it is pushed
  always_comb begin
    if (map_desc.num_rb == 9'd0) begin
      map_desc_ready = (state == IDLE || state == TAKEN) && fifo_room;
    end else begin
      map_desc_ready = state == IDLE;
    end
  end

  assign accept_user = map_desc_valid && map_desc_ready && map_desc.num_rb != 9'd0;
  assign accept_empty = map_desc_valid && map_desc_ready && map_desc.num_rb == 9'd0;
  assign pending_ready = (state == READY) && fifo_room;

  // factor M = 2^a 3^b 5^c
  assign rb_count = descriptor.num_rb;

  always_comb begin
    trailing = 4'd8;
    for (int position = 8; position >= 0; position--) begin
      if (rb_count[position]) begin
        trailing = 4'(position);
      end
    end
  end

  assign odd_part = rb_count >> trailing;

  always_comb begin
    case (odd_part)
      9'd1: {odd_threes, odd_fives} = {3'd0, 2'd0};
      9'd3: {odd_threes, odd_fives} = {3'd1, 2'd0};
      9'd5: {odd_threes, odd_fives} = {3'd0, 2'd1};
      9'd9: {odd_threes, odd_fives} = {3'd2, 2'd0};
      9'd15: {odd_threes, odd_fives} = {3'd1, 2'd1};
      9'd25: {odd_threes, odd_fives} = {3'd0, 2'd2};
      9'd27: {odd_threes, odd_fives} = {3'd3, 2'd0};
      9'd45: {odd_threes, odd_fives} = {3'd2, 2'd1};
      9'd75: {odd_threes, odd_fives} = {3'd1, 2'd2};
      9'd81: {odd_threes, odd_fives} = {3'd4, 2'd0};
      9'd125: {odd_threes, odd_fives} = {3'd0, 2'd3};
      9'd135: {odd_threes, odd_fives} = {3'd3, 2'd1};
      9'd225: {odd_threes, odd_fives} = {3'd2, 2'd2};
      9'd243: {odd_threes, odd_fives} = {3'd5, 2'd0};
      default: {odd_threes, odd_fives} = {3'd0, 2'd0};
    endcase
  end

  // N = 12 M = 2^(a+2) 3^(b+1) 5^c
  assign fours = 3'(twos >> 1);
  assign has_two = twos[0];

  always_comb begin
    for (int index = 0; index < 7; index++) begin
      if (3'(index) < fours) begin
        radix_plan[index] = 3'd4;
      end else if (3'(index) == fours && has_two) begin
        radix_plan[index] = 3'd2;
      end else if (3'(index) < fours + 3'(has_two) + threes) begin
        radix_plan[index] = 3'd3;
      end else if (3'(index) < passes) begin
        radix_plan[index] = 3'd5;
      end else begin
        radix_plan[index] = 3'd1;
      end
    end
  end

  assign passes = fours + 3'(has_two) + threes + 3'(fives);
  assign num_rb = descriptor.num_rb;
  assign points = (12'(descriptor.num_rb) << 3) + (12'(descriptor.num_rb) << 2);
  assign radix = radices[stage];

  always_comb begin
    case (radix)
      3'd2: bound_times_radix = bound << 1;
      3'd3: bound_times_radix = bound + (bound << 1);
      3'd4: bound_times_radix = bound << 2;
      default: bound_times_radix = bound + (bound << 2);
    endcase
  end

  always_comb begin
    log_points = 4'd0;
    for (int position = 0; position < 12; position++) begin
      if (points[position]) begin
        log_points = 4'(position);
      end
    end
  end

  assign gain = 3'(total_shift + 4'd1 - (log_points >> 1));

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (accept_user) begin
            state <= FACTOR;
          end
        end
        FACTOR: begin
          state <= TABLE;
        end
        TABLE: begin
          state <= MULTIPLY;
        end
        MULTIPLY: begin
          state <= COMPARE;
        end
        COMPARE: begin
          if (30'(bound) < limit && stage == passes - 3'd1) begin
            state <= READY;
          end else if (30'(bound) < limit) begin
            state <= MULTIPLY;
          end
        end
        READY: begin
          if (take) begin
            state <= TAKEN;
          end
        end
        TAKEN: begin
          if (release_user) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (accept_user) begin
      descriptor <= map_desc;
    end

    if (state == FACTOR) begin
      twos <= trailing + 4'd2;
      threes <= odd_threes + 3'd1;
      fives <= odd_fives;
      stage <= 3'd0;
      bound <= POINT_BOUND;
      limit <= LIMIT;
      total_shift <= 4'd0;
    end

    if (state == TABLE) begin
      radices <= radix_plan;
    end

    if (state == MULTIPLY) begin
      bound <= bound_times_radix;
      stage_shift <= 2'd0;
    end

    // least shift for which the stage bound stays under the limit, one step a cycle
    if (state == COMPARE && 30'(bound) < limit) begin
      shifts[stage] <= stage_shift;
      stage <= stage + 3'd1;
    end else if (state == COMPARE) begin
      limit <= limit << 1;
      total_shift <= total_shift + 4'd1;
      stage_shift <= stage_shift + 2'd1;
    end
  end

  // descriptors for the sequencer, a user's at its load start
  assign push = take || accept_empty;

  always_comb begin
    if (accept_empty) begin
      push_word.user = map_desc;
      push_word.gain = 3'd0;
    end else begin
      push_word.user = descriptor;
      push_word.gain = gain;
    end
  end

  srr_dft_fifo #(
    .WIDTH ($bits(srr_pkg::seq_desc_t))
  ) u_fifo (
    .clk          (clk),
    .reset        (reset),
    .push         (push),
    .push_data    (push_word),
    .room         (fifo_room),
    .pop          (dft_desc_ready),
    .valid        (dft_desc_valid),
    .data         (dft_desc)
  );

endmodule
