module srr_mapper (
  input  logic                clk,
  input  logic                reset,
  input  logic                enable,
  input  logic [63:0]         cw_tdata,
  input  logic                cw_tvalid,
  input  logic                cw_tlast,
  output logic                cw_tready,
  output logic                map_desc_valid,
  input  logic                map_desc_ready,
  output srr_pkg::user_desc_t map_desc,
  output logic                map_point_valid,
  input  logic                map_point_ready,
  output logic [15:0]         map_point_i,
  output logic [15:0]         map_point_q,
  output logic                hdr_error,
  output logic                cw_length_error
);

  typedef enum logic [2:0] {
    STATE_HEADER,
    STATE_CHECK,
    STATE_SIZE,
    STATE_POINTS,
    STATE_DISCARD
  } state_t;

  function automatic logic legal_size(input logic [8:0] num_rb);
    case (num_rb)
      9'd1, 9'd2, 9'd3, 9'd4, 9'd5, 9'd6, 9'd8, 9'd9, 9'd10, 9'd12,
      9'd15, 9'd16, 9'd18, 9'd20, 9'd24, 9'd25, 9'd27, 9'd30, 9'd32, 9'd36,
      9'd40, 9'd45, 9'd48, 9'd50, 9'd54, 9'd60, 9'd64, 9'd72, 9'd75, 9'd80,
      9'd81, 9'd90, 9'd96, 9'd100, 9'd108, 9'd120, 9'd125, 9'd128, 9'd135, 9'd144,
      9'd150, 9'd160, 9'd162, 9'd180, 9'd192, 9'd200, 9'd216, 9'd225, 9'd240, 9'd243,
      9'd250, 9'd256, 9'd270: legal_size = 1'b1;
      default: legal_size = 1'b0;
    endcase
  endfunction

  // gray mapping magnitudes at half scale, indexed by the amplitude bits
  // (b2, b4, b6 for in-phase, b3, b5, b7 for quadrature) of each modulation
  function automatic logic [15:0] magnitude(input logic [2:0] modulation, input logic [2:0] amplitude_bits);
    case (modulation)
      3'd2: begin
        case (amplitude_bits[2])
          1'b0: magnitude = 16'd5181;
          default: magnitude = 16'd15543;
        endcase
      end
      3'd3: begin
        case (amplitude_bits[2:1])
          2'b00: magnitude = 16'd7584;
          2'b01: magnitude = 16'd2528;
          2'b10: magnitude = 16'd12641;
          default: magnitude = 16'd17697;
        endcase
      end
      3'd4: begin
        case (amplitude_bits)
          3'b000: magnitude = 16'd6283;
          3'b001: magnitude = 16'd8796;
          3'b010: magnitude = 16'd3770;
          3'b011: magnitude = 16'd1257;
          3'b100: magnitude = 16'd13823;
          3'b101: magnitude = 16'd11309;
          3'b110: magnitude = 16'd16336;
          default: magnitude = 16'd18849;
        endcase
      end
      default: magnitude = 16'd11585;
    endcase
  endfunction

  function automatic logic [15:0] component(input logic [2:0] modulation, input logic negative, input logic [2:0] amplitude_bits);
    logic [15:0] value;
    value = magnitude(modulation, amplitude_bits);
    if (negative) begin
      component = 16'd0 - value;
    end else begin
      component = value;
    end
  endfunction

  // port register
  logic        port_valid;
  logic [63:0] port_data;
  logic        port_last;

  always_ff @(posedge clk) begin
    port_data <= cw_tdata;
    port_last <= cw_tlast;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= cw_tvalid && cw_tready;
    end
  end

  // one entry behind the port register
  logic        queue_valid;
  logic        queue_valid_next;
  logic [63:0] queue_data;
  logic        queue_last;
  logic        beat_valid;
  logic        beat_pop;
  logic [63:0] beat_data;
  logic        beat_last;

  assign beat_valid = queue_valid;
  assign beat_data = queue_data;
  assign beat_last = queue_last;
  assign queue_valid_next = port_valid || (queue_valid && !beat_pop);

  always_ff @(posedge clk) begin
    if (port_valid) begin
      queue_data <= port_data;
      queue_last <= port_last;
    end
  end

  // tready rises only while the entry and the port register will both be
  // free, so a beat taken at the next edge always finds room
  always_ff @(posedge clk) begin
    if (reset) begin
      queue_valid <= 1'b0;
      cw_tready <= 1'b0;
    end else begin
      queue_valid <= queue_valid_next;
      cw_tready <= !queue_valid_next && !(cw_tvalid && cw_tready);
    end
  end

  // header fields
  state_t      state;
  logic [8:0]  header_first_rb;
  logic [8:0]  header_num_rb;
  logic [2:0]  header_modulation;
  logic        header_last_user;
  logic        header_slot_first;
  logic        header_tlast;
  logic        header_pop;

  assign header_pop = state == STATE_HEADER && beat_valid && enable;

  always_ff @(posedge clk) begin
    if (header_pop) begin
      header_first_rb <= beat_data[12:4];
      header_num_rb <= beat_data[21:13];
      header_modulation <= beat_data[24:22];
      header_last_user <= beat_data[25];
      header_slot_first <= beat_data[26];
      header_tlast <= beat_last;
    end
  end

  // header check
  logic [8:0]  previous_end;
  logic [4:0]  user_count;
  logic        symbol_first;
  logic        symbol_slot_first;
  logic [9:0]  header_end;
  logic        header_empty;
  logic        reject;
  logic        slot_first;
  logic        pipeline_empty;
  logic        check_done;
  logic [11:0] user_points;
  logic [14:0] user_bits;
  logic [14:0] size_bits;

  assign header_end = 10'(header_first_rb) + 10'(header_num_rb);
  assign header_empty = header_num_rb == 9'd0;
  assign reject = header_modulation > 3'd4
               || (!header_empty && !legal_size(header_num_rb))
               || header_end > 10'd273
               || (!header_empty && header_first_rb < previous_end)
               || (!header_empty && user_count == 5'(srr_pkg::MAX_USERS));
  assign slot_first = symbol_first ? header_slot_first : symbol_slot_first;
  assign user_points = (12'(header_num_rb) << 3) + (12'(header_num_rb) << 2);

  // 12 x num_rb x Qm as a sum of two shifted copies
  always_comb begin
    case (header_modulation)
      3'd0: user_bits = (15'(header_num_rb) << 3) + (15'(header_num_rb) << 2);
      3'd1: user_bits = (15'(header_num_rb) << 4) + (15'(header_num_rb) << 3);
      3'd2: user_bits = (15'(header_num_rb) << 5) + (15'(header_num_rb) << 4);
      3'd3: user_bits = (15'(header_num_rb) << 6) + (15'(header_num_rb) << 3);
      default: user_bits = (15'(header_num_rb) << 6) + (15'(header_num_rb) << 5);
    endcase
  end

  always_ff @(posedge clk) begin
    if (check_done) begin
      size_bits <= user_bits;
    end
  end

  // the next descriptor waits until the previous user's points have left
  logic point_valid;
  logic out_valid;
  logic skid_valid;

  assign pipeline_empty = !point_valid && !out_valid && !skid_valid;
  assign check_done = state == STATE_CHECK && !map_desc_valid && pipeline_empty;

  always_ff @(posedge clk) begin
    if (reset) begin
      previous_end <= 9'd0;
      user_count <= 5'd0;
      symbol_first <= 1'b1;
      symbol_slot_first <= 1'b0;
    end else if (check_done) begin
      if (symbol_first) begin
        symbol_slot_first <= header_slot_first;
      end
      if (header_last_user) begin
        previous_end <= 9'd0;
        user_count <= 5'd0;
        symbol_first <= 1'b1;
      end else begin
        symbol_first <= 1'b0;
        if (!reject && !header_empty) begin
          previous_end <= header_end[8:0];
          user_count <= user_count + 5'd1;
        end
      end
    end
  end

  // descriptor
  always_ff @(posedge clk) begin
    if (reset) begin
      map_desc_valid <= 1'b0;
      map_desc <= '0;
    end else if (check_done) begin
      map_desc_valid <= !reject || header_last_user;
      map_desc.first_rb <= header_first_rb;
      map_desc.num_rb <= reject ? 9'd0 : header_num_rb;
      map_desc.last_user <= header_last_user;
      map_desc.slot_first <= slot_first;
    end else if (map_desc_ready) begin
      map_desc_valid <= 1'b0;
    end
  end

  // bit unpacking
  logic [3:0]  bits_per_point;
  logic [71:0] bit_buffer;
  logic [6:0]  bit_count;
  logic [6:0]  count_less;
  logic        have_one;
  logic        have_two;
  logic [11:0] points_left;
  logic [8:0]  beats_left;
  logic        odd_point;
  logic        point_free;
  logic        extract;
  logic        enough_after;
  logic        data_pop;
  logic        last_point;
  logic [6:0]  count_after;
  logic [6:0]  count_less_twice;
  logic [6:0]  count_less_after;
  logic [71:0] buffer_shifted;
  logic [71:0] beat_placed;
  logic [2:0]  load_shift;
  logic        points_active;
  logic        more_beats;

  always_comb begin
    case (header_modulation)
      3'd0: bits_per_point = 4'd1;
      3'd1: bits_per_point = 4'd2;
      3'd2: bits_per_point = 4'd4;
      3'd3: bits_per_point = 4'd6;
      default: bits_per_point = 4'd8;
    endcase
  end

  // count_less (bit_count - Qm), have_one (bit_count >= Qm) and have_two
  // (bit_count >= 2 Qm) are kept in registers, so that no subtraction lies
  // between the extract decision and the 72 bits that it steers
  assign point_free = !point_valid || !skid_valid;
  assign extract = points_active && !map_desc_valid && point_free && have_one;
  assign enough_after = extract ? have_two : have_one;
  assign data_pop = points_active && more_beats && !enough_after && beat_valid;
  assign last_point = points_left == 12'd1;
  assign count_after = extract ? count_less : bit_count;
  assign count_less_twice = count_less - 7'(bits_per_point);
  assign count_less_after = extract ? count_less_twice : count_less;
  assign buffer_shifted = extract ? bit_buffer >> bits_per_point : bit_buffer;
  assign beat_placed = 72'(beat_data) << load_shift;

  // a beat taken with have_one set always follows an extraction, so the
  // position of the next beat is known one cycle ahead
  assign load_shift = have_one ? count_less[2:0] : bit_count[2:0];

  assign beat_pop = header_pop || data_pop || (state == STATE_DISCARD && beat_valid);

  always_ff @(posedge clk) begin
    if (state == STATE_SIZE) begin
      bit_buffer <= '0;
    end else if (data_pop) begin
      bit_buffer <= buffer_shifted | beat_placed;
    end else begin
      bit_buffer <= buffer_shifted;
    end
  end

  // a beat is taken only below Qm bits, so adding 64 sets bit 6 of the count
  always_ff @(posedge clk) begin
    if (reset) begin
      bit_count <= 7'd0;
      count_less <= 7'd0;
      have_one <= 1'b0;
      have_two <= 1'b0;
    end else if (state == STATE_SIZE) begin
      bit_count <= 7'd0;
      count_less <= 7'd0 - 7'(bits_per_point);
      have_one <= 1'b0;
      have_two <= 1'b0;
    end else begin
      bit_count <= {count_after[6] | data_pop, count_after[5:0]};
      count_less <= {count_less_after[6] ^ data_pop, count_less_after[5:0]};
      have_one <= data_pop || enough_after;
      have_two <= data_pop || (extract ? count_less >= 7'({bits_per_point, 1'b0}) : have_two);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      points_left <= 12'd0;
      beats_left <= 9'd0;
      odd_point <= 1'b0;
      points_active <= 1'b0;
      more_beats <= 1'b0;
    end else if (check_done) begin
      points_left <= user_points;
    end else if (state == STATE_SIZE) begin
      beats_left <= size_bits[14:6] + 9'(size_bits[5:0] != 6'd0);
      odd_point <= 1'b0;
      points_active <= 1'b1;
      more_beats <= 1'b1;
    end else begin
      if (extract) begin
        points_left <= points_left - 12'd1;
        odd_point <= !odd_point;
      end
      if (extract && last_point) begin
        points_active <= 1'b0;
      end
      if (data_pop) begin
        beats_left <= beats_left - 9'd1;
      end
      if (data_pop && beats_left == 9'd1) begin
        more_beats <= 1'b0;
      end
    end
  end

  // state
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= STATE_HEADER;
    end else begin
      case (state)
        STATE_HEADER: begin
          if (header_pop) begin
            state <= STATE_CHECK;
          end
        end
        STATE_CHECK: begin
          if (check_done) begin
            if (reject && !header_tlast) begin
              state <= STATE_DISCARD;
            end else if (reject || header_empty) begin
              state <= STATE_HEADER;
            end else begin
              state <= STATE_SIZE;
            end
          end
        end
        STATE_SIZE: begin
          state <= STATE_POINTS;
        end
        STATE_POINTS: begin
          if (extract && last_point) begin
            state <= STATE_HEADER;
          end
        end
        STATE_DISCARD: begin
          if (beat_valid && beat_last) begin
            state <= STATE_HEADER;
          end
        end
        default: begin
          state <= STATE_HEADER;
        end
      endcase
    end
  end

  // events
  logic header_length_error;
  logic beat_length_error;

  assign header_length_error = header_empty ? !header_tlast : header_tlast;
  assign beat_length_error = beat_last != (beats_left == 9'd1);

  always_ff @(posedge clk) begin
    if (reset) begin
      hdr_error <= 1'b0;
      cw_length_error <= 1'b0;
    end else begin
      hdr_error <= check_done && reject;
      cw_length_error <= (check_done && !reject && header_length_error) || (data_pop && beat_length_error);
    end
  end

  // extracted point
  logic [7:0] point_bits;
  logic [2:0] point_modulation;
  logic       point_odd;

  always_ff @(posedge clk) begin
    if (extract) begin
      point_bits <= bit_buffer[7:0];
      point_modulation <= header_modulation;
      point_odd <= odd_point;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      point_valid <= 1'b0;
    end else begin
      point_valid <= extract || (point_valid && skid_valid);
    end
  end

  // mapping
  logic        point_bpsk;
  logic        negative_i;
  logic        negative_q;
  logic [15:0] mapped_i;
  logic [15:0] mapped_q;

  // pi/2-BPSK turns an odd point (v, v) into (-v, v)
  assign point_bpsk = point_modulation == 3'd0;
  assign negative_i = point_bits[0] ^ (point_bpsk && point_odd);
  assign negative_q = point_bpsk ? point_bits[0] : point_bits[1];
  assign mapped_i = component(point_modulation, negative_i, {point_bits[2], point_bits[4], point_bits[6]});
  assign mapped_q = component(point_modulation, negative_q, {point_bits[3], point_bits[5], point_bits[7]});

  // output register and skid entry
  logic        point_take;
  logic        out_pop;
  logic [15:0] skid_i;
  logic [15:0] skid_q;

  assign point_take = point_valid && !skid_valid;
  assign out_pop = out_valid && map_point_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (skid_valid) begin
      if (out_pop) begin
        skid_valid <= 1'b0;
      end
    end else if (point_take) begin
      out_valid <= 1'b1;
      skid_valid <= out_valid && !out_pop;
    end else if (out_pop) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_valid) begin
      if (out_pop) begin
        map_point_i <= skid_i;
        map_point_q <= skid_q;
      end
    end else if (point_take) begin
      if (!out_valid || out_pop) begin
        map_point_i <= mapped_i;
        map_point_q <= mapped_q;
      end else begin
        skid_i <= mapped_i;
        skid_q <= mapped_q;
      end
    end
  end

  assign map_point_valid = out_valid;

endmodule
