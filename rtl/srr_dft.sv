module srr_dft (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic                 echo_tready,
  input  logic                 map_desc_valid,
  output logic                 map_desc_ready,
  input  srr_pkg::user_desc_t  map_desc,
  input  logic                 map_point_valid,
  output logic                 map_point_ready,
  input  logic [15:0]          map_point_i,
  input  logic [15:0]          map_point_q,
  output logic                 dft_desc_valid,
  input  logic                 dft_desc_ready,
  output srr_pkg::seq_desc_t   dft_desc,
  output logic                 x_valid,
  input  logic                 x_pop,
  output logic [17:0]          x_i,
  output logic [17:0]          x_q,
  input  logic                 access_valid,
  input  logic                 access_write,
  input  logic [10:0]          access_address,
  input  logic [38:0]          access_wdata,
  output logic                 access_done,
  output logic [38:0]          access_rdata
);

  (* keep *) logic stall_n;

  logic              pending_ready;
  logic              take;
  logic              release_user;
  logic [8:0]        num_rb;
  logic [11:0]       points;
  logic [2:0]        passes;
  logic [6:0][2:0]   radices;
  logic [6:0][1:0]   shifts;

  logic              load_side;
  logic              loading;
  logic              loaded;
  logic              load_done;
  logic              load_valid;
  logic [11:0]       load_address;
  logic [35:0]       load_data;

  logic              pass_busy;
  logic              pass_done;
  logic              result_side;
  logic              configure;
  logic [8:0]        context_num_rb;
  logic              twiddle_ready;
  logic              exponent_valid;
  logic [11:0]       exponent;
  logic              read_valid;
  logic              read_side;
  logic [11:0]       read_address;
  logic              butterfly_valid;
  logic [2:0]        butterfly_digit;
  logic [2:0]        radix;
  logic [1:0]        shift;
  logic              write_valid;
  logic              write_side;
  logic [11:0]       write_address;
  logic [11:0]       context_points;
  logic [6:0][2:0]   context_radices;
  logic [6:0][11:0]  context_steps;

  logic [35:0]       butterfly_input;
  logic [17:0]       butterfly_out_i;
  logic [17:0]       butterfly_out_q;
  logic [9:0][2:0]   booth_real;
  logic [9:0][2:0]   booth_difference;
  logic [9:0][2:0]   booth_sum;
  logic [17:0]       product_i;
  logic [17:0]       product_q;

  logic              unload_busy;
  logic              unload_issue;
  logic              unload_side;
  logic [11:0]       unload_address;
  logic [1:0]        unload_role;

  logic [1:0][35:0]  read_data;
  logic [3:0]        macro_enable;
  logic [1:0]        macro_write;
  logic [1:0][10:0]  macro_address;
  logic [1:0][38:0]  macro_wdata;
  logic [3:0][38:0]  macro_rdata;

  // stall register replica for the unload read port
  always_ff @(posedge clk) begin
    if (reset) begin
      stall_n <= 1'b0;
    end else begin
      stall_n <= echo_tready;
    end
  end

  // user flow: load into the free buffer once the passes ahead have finished
  assign take = pending_ready && !loading && !loaded && !pass_busy;
  assign release_user = loaded && !unload_busy && !pass_busy;

  always_ff @(posedge clk) begin
    if (reset) begin
      loading <= 1'b0;
      loaded <= 1'b0;
      load_side <= 1'b0;
    end else begin
      if (take) begin
        loading <= 1'b1;
        load_side <= !result_side;
      end else if (load_done) begin
        loading <= 1'b0;
      end

      if (load_done) begin
        loaded <= 1'b1;
      end else if (release_user) begin
        loaded <= 1'b0;
      end
    end
  end

  srr_dft_sched u_sched (
    .clk            (clk),
    .reset          (reset),
    .map_desc_valid (map_desc_valid),
    .map_desc_ready (map_desc_ready),
    .map_desc       (map_desc),
    .dft_desc_valid (dft_desc_valid),
    .dft_desc_ready (dft_desc_ready),
    .dft_desc       (dft_desc),
    .pending_ready  (pending_ready),
    .take           (take),
    .release_user   (release_user),
    .num_rb         (num_rb),
    .points         (points),
    .passes         (passes),
    .radices        (radices),
    .shifts         (shifts)
  );

  srr_dft_load u_load (
    .clk             (clk),
    .reset           (reset),
    .start           (take),
    .points          (points),
    .map_point_valid (map_point_valid),
    .map_point_ready (map_point_ready),
    .map_point_i     (map_point_i),
    .map_point_q     (map_point_q),
    .done            (load_done),
    .write_valid     (load_valid),
    .write_address   (load_address),
    .write_data      (load_data)
  );

  srr_dft_pass u_pass (
    .clk             (clk),
    .reset           (reset),
    .start           (release_user),
    .load_side       (load_side),
    .num_rb          (num_rb),
    .points          (points),
    .passes          (passes),
    .radices         (radices),
    .shifts          (shifts),
    .busy            (pass_busy),
    .done            (pass_done),
    .result_side     (result_side),
    .configure       (configure),
    .context_num_rb  (context_num_rb),
    .twiddle_ready   (twiddle_ready),
    .exponent_valid  (exponent_valid),
    .exponent        (exponent),
    .read_valid      (read_valid),
    .read_side       (read_side),
    .read_address    (read_address),
    .butterfly_valid (butterfly_valid),
    .butterfly_digit (butterfly_digit),
    .radix           (radix),
    .shift           (shift),
    .write_valid     (write_valid),
    .write_side      (write_side),
    .write_address   (write_address),
    .context_points  (context_points),
    .context_radices (context_radices),
    .context_steps   (context_steps)
  );

  assign butterfly_input = read_data[read_side];

  srr_dft_bfly u_bfly (
    .clk       (clk),
    .reset     (reset),
    .radix     (radix),
    .shift     (shift),
    .in_valid  (butterfly_valid),
    .in_digit  (butterfly_digit),
    .in_i      (butterfly_input[17:0]),
    .in_q      (butterfly_input[35:18]),
    .out_i     (butterfly_out_i),
    .out_q     (butterfly_out_q)
  );

  srr_dft_twiddle u_twiddle (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .configure      (configure),
    .num_rb         (context_num_rb),
    .ready          (twiddle_ready),
    .exponent_valid (exponent_valid),
    .exponent       (exponent),
    .booth_real     (booth_real),
    .booth_difference (booth_difference),
    .booth_sum      (booth_sum),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_done    (access_done),
    .access_rdata   (access_rdata)
  );

  srr_dft_twmul u_twmul (
    .clk        (clk),
    .in_i       (butterfly_out_i),
    .in_q       (butterfly_out_q),
    .booth_real (booth_real),
    .booth_difference (booth_difference),
    .booth_sum  (booth_sum),
    .out_i      (product_i),
    .out_q      (product_q)
  );

  srr_dft_unload u_unload (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .stall_n    (stall_n),
    .start      (pass_done),
    .start_side (result_side),
    .points     (context_points),
    .radices    (context_radices),
    .steps      (context_steps),
    .busy       (unload_busy),
    .issue      (unload_issue),
    .side       (unload_side),
    .address    (unload_address),
    .role       (unload_role),
    .rdata_b0   (macro_rdata[0]),
    .rdata_b1   (macro_rdata[1]),
    .rdata_b2   (macro_rdata[2]),
    .rdata_b3   (macro_rdata[3]),
    .x_valid    (x_valid),
    .x_pop      (x_pop),
    .x_i        (x_i),
    .x_q        (x_q)
  );

  // buffer A is B0 and B1, buffer B is B2 and B3, address bit 11 picks the macro
  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_port
    srr_dft_port u_port (
      .clk            (clk),
      .reset          (reset),
      .scan_en        (scan_en),
      .stall_n        (stall_n),
      .unload_role    (unload_role[buffer]),
      .load_valid     (load_valid && load_side == 1'(buffer)),
      .load_address   (load_address),
      .load_data      (load_data),
      .write_valid    (write_valid && write_side == 1'(buffer)),
      .write_address  (write_address),
      .write_data     ({product_q, product_i}),
      .read_valid     (read_valid && read_side == 1'(buffer)),
      .read_address   (read_address),
      .unload_issue   (unload_issue && unload_side == 1'(buffer)),
      .unload_address (unload_address),
      .enable_low     (macro_enable[2 * buffer]),
      .enable_high    (macro_enable[2 * buffer + 1]),
      .write          (macro_write[buffer]),
      .address        (macro_address[buffer]),
      .wdata          (macro_wdata[buffer]),
      .rdata_low      (macro_rdata[2 * buffer]),
      .rdata_high     (macro_rdata[2 * buffer + 1]),
      .read_data      (read_data[buffer])
    );
  end

  srr_sram_2048x39 u_b0 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (macro_enable[0]),
    .write   (macro_write[0]),
    .address (macro_address[0]),
    .wdata   (macro_wdata[0]),
    .rdata   (macro_rdata[0])
  );

  srr_sram_2048x39 u_b1 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (macro_enable[1]),
    .write   (macro_write[0]),
    .address (macro_address[0]),
    .wdata   (macro_wdata[0]),
    .rdata   (macro_rdata[1])
  );

  srr_sram_2048x39 u_b2 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (macro_enable[2]),
    .write   (macro_write[1]),
    .address (macro_address[1]),
    .wdata   (macro_wdata[1]),
    .rdata   (macro_rdata[2])
  );

  srr_sram_2048x39 u_b3 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (macro_enable[3]),
    .write   (macro_write[1]),
    .address (macro_address[1]),
    .wdata   (macro_wdata[1]),
    .rdata   (macro_rdata[3])
  );

endmodule
