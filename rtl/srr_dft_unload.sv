module srr_dft_unload (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic              stall_n,
  input  logic              start,
  input  logic              start_side,
  input  logic [11:0]       points,
  input  logic [6:0][2:0]   radices,
  input  logic [6:0][11:0]  steps,
  output logic              busy,
  output logic              issue,
  output logic              side,
  output logic [11:0]       address,
  output logic [1:0]        role,
  input  logic [38:0]       rdata_b0,
  input  logic [38:0]       rdata_b1,
  input  logic [38:0]       rdata_b2,
  input  logic [38:0]       rdata_b3,
  output logic              x_valid,
  input  logic              x_pop,
  output logic [17:0]       x_i,
  output logic [17:0]       x_q
);

  logic                  gated_clk;
  logic                  pending;
  logic                  active;
  logic [11:0]           remaining;
  logic [6:0][2:0]       digits;
  logic [6:0][2:0]       digits_next;
  logic [11:0]           position_next;
  logic [6:0]            at_max;
  logic [2:0]            carry_stage;
  logic                  in_flight;
  logic                  in_flight_high;
  logic                  arrival;
  logic                  arrival_high;
  logic                  arrival_side;

  logic [1:0][1:0][35:0] hold;
  logic [1:0][1:0]       count;
  logic [1:0]            write_pointer;
  logic [1:0]            read_pointer;
  logic [1:0]            capture;
  logic [1:0]            take;
  logic [1:0][1:0]       count_next;
  logic                  head;
  logic [1:0][35:0]      head_entries;
  logic [35:0]           head_word;
  logic [2:0]            room_count;

  // read address generator and read pipeline hold with the stall
  srr_clock_gate u_gate (
    .clk       (clk),
    .enable    (stall_n || reset),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // X[f] stands at sum of k_s L_s: count f in mixed radix, lowest digit first
  always_comb begin
    for (int stage = 0; stage < 7; stage++) begin
      at_max[stage] = digits[stage] == radices[stage] - 3'd1;
    end

    carry_stage = 3'd0;
    for (int stage = 6; stage >= 0; stage--) begin
      if (!at_max[stage]) begin
        carry_stage = 3'(stage);
      end
    end

    for (int stage = 0; stage < 7; stage++) begin
      if (3'(stage) < carry_stage) begin
        digits_next[stage] = 3'd0;
      end else if (3'(stage) == carry_stage) begin
        digits_next[stage] = digits[stage] + 3'd1;
      end else begin
        digits_next[stage] = digits[stage];
      end
    end
  end

  // a carry into digit j returns the digits below it to zero, a step of L(j) + L(j-1) - N
  assign position_next = address + steps[carry_stage];

  // a read is issued only when the hold stage has room for it and the reads in flight.
  // A pop frees its entry for a read in the same cycle.
  assign room_count = 3'(count[side]) + 3'(in_flight) + 3'(arrival) - 3'(take[side]);
  assign issue = active && stall_n && room_count <= 3'd1;
  assign role[0] = (active || in_flight) && !side;
  assign role[1] = (active || in_flight) && side;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= 1'b0;
    end else if (start) begin
      pending <= 1'b1;
    end else if (active) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      active <= 1'b0;
      in_flight <= 1'b0;
    end else begin
      if (pending && !active) begin
        active <= 1'b1;
      end else if (issue && remaining == 12'd0) begin
        active <= 1'b0;
      end

      in_flight <= issue;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (pending && !active) begin
      side <= start_side;
      address <= 12'd0;
      digits <= '0;
      remaining <= points - 12'd1;
    end else if (issue) begin
      address <= position_next;
      digits <= digits_next;
      remaining <= remaining - 12'd1;
    end

    if (issue) begin
      in_flight_high <= address[11];
    end
  end

  // the word read at an edge where the pipeline moved arrives in the next cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      arrival <= 1'b0;
    end else begin
      arrival <= in_flight && stall_n;
    end
  end

  always_ff @(posedge clk) begin
    arrival_high <= in_flight_high;
    arrival_side <= side;
  end

  assign busy = pending || active || in_flight || arrival;

  // two-entry hold stage for each buffer, on the free-running clock. Its entries take the
  // macro outputs through an entry select only, since a register ahead of them would
  // lengthen the credit loop to four cycles and the unload to one read in two.
  assign capture[0] = arrival && !arrival_side;
  assign capture[1] = arrival && arrival_side;
  assign take[0] = x_pop && x_valid && !head;
  assign take[1] = x_pop && x_valid && head;

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_hold
    logic [35:0] word;

    if (buffer == 0) begin : g_a
      assign word = arrival_high ? rdata_b1[35:0] : rdata_b0[35:0];
    end else begin : g_b
      assign word = arrival_high ? rdata_b3[35:0] : rdata_b2[35:0];
    end

    assign count_next[buffer] = count[buffer] + 2'(capture[buffer]) - 2'(take[buffer]);

    always_ff @(posedge clk) begin
      if (reset) begin
        count[buffer] <= 2'd0;
        write_pointer[buffer] <= 1'b0;
        read_pointer[buffer] <= 1'b0;
      end else begin
        count[buffer] <= count_next[buffer];

        if (capture[buffer]) begin
          write_pointer[buffer] <= !write_pointer[buffer];
        end

        if (take[buffer]) begin
          read_pointer[buffer] <= !read_pointer[buffer];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (capture[buffer]) begin
        hold[buffer][write_pointer[buffer]] <= word;
      end
    end
  end

  // the older user's words leave first: switch buffers only when the head one is empty
  always_ff @(posedge clk) begin
    if (reset) begin
      head <= 1'b0;
    end else if (count_next[head] == 2'd0 && count_next[!head] != 2'd0) begin
      head <= !head;
    end
  end

  assign head_entries = head ? hold[1] : hold[0];
  assign head_word = (head ? read_pointer[1] : read_pointer[0]) ? head_entries[1] : head_entries[0];
  assign x_valid = count[head] != 2'd0;
  assign x_i = head_word[17:0];
  assign x_q = head_word[35:18];

endmodule
