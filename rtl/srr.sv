module srr (
  input  logic                         clk_core,
  input  logic                         core_rst_n,
  input  logic [63:0]                  cw_tdata,
  input  logic                         cw_tvalid,
  input  logic                         cw_tlast,
  output logic                         cw_tready,
  input  logic [255:0]                 chan_tdata,
  input  logic                         chan_tvalid,
  input  logic                         chan_tlast,
  output logic                         chan_tready,
  input  logic [32*srr_pkg::LANES-1:0] grid_tdata,
  input  logic                         grid_tvalid,
  input  logic                         grid_tlast,
  output logic                         grid_tready,
  output logic [32*srr_pkg::LANES-1:0] echo_tdata,
  output logic                         echo_tvalid,
  output logic                         echo_tlast,
  input  logic                         echo_tready,
  input  logic                         pclk,
  input  logic                         presetn,
  input  logic [11:0]                  paddr,
  input  logic                         psel,
  input  logic                         penable,
  input  logic                         pwrite,
  input  logic [31:0]                  pwdata,
  output logic [31:0]                  prdata,
  output logic                         pready,
  output logic                         pslverr,
  output logic                         irq,
  input  logic                         scan_en,
  input  logic                         test_mode,
  input  logic [7:0]                   scan_in,
  output logic [7:0]                   scan_out
);

  localparam int LANES = srr_pkg::LANES;

  // resets
  logic core_reset;
  logic apb_reset;

  srr_reset_sync u_core_reset (
    .clk         (clk_core),
    .reset_n_pin (core_rst_n),
    .test_mode   (test_mode),
    .reset       (core_reset)
  );

  srr_reset_sync u_apb_reset (
    .clk         (pclk),
    .reset_n_pin (presetn),
    .test_mode   (test_mode),
    .reset       (apb_reset)
  );

  // register file and crossings
  logic        ctrl_enable;
  logic        mapper_enable;
  logic        tw_request;
  logic        tw_write;
  logic [10:0] tw_address;
  logic [38:0] tw_wdata;
  logic        tw_acknowledge;
  logic [38:0] tw_rdata;
  logic [3:0]  event_toggle;
  logic [3:0]  event_ack_toggle;
  logic        access_valid;
  logic        access_write;
  logic [10:0] access_address;
  logic [38:0] access_wdata;
  logic        access_done;
  logic [38:0] access_rdata;
  logic        hdr_error;
  logic        cw_length_error;
  logic        chan_length_error;
  logic        grid_length_error;

  srr_apb_regs u_apb (
    .pclk             (pclk),
    .preset           (apb_reset),
    .core_reset       (core_reset),
    .paddr            (paddr),
    .psel             (psel),
    .penable          (penable),
    .pwrite           (pwrite),
    .pwdata           (pwdata),
    .prdata           (prdata),
    .pready           (pready),
    .pslverr          (pslverr),
    .irq              (irq),
    .ctrl_enable      (ctrl_enable),
    .tw_request       (tw_request),
    .tw_write         (tw_write),
    .tw_address       (tw_address),
    .tw_wdata         (tw_wdata),
    .tw_acknowledge   (tw_acknowledge),
    .tw_rdata         (tw_rdata),
    .event_toggle     (event_toggle),
    .event_ack_toggle (event_ack_toggle)
  );

  srr_core_regs u_core_regs (
    .clk               (clk_core),
    .reset             (core_reset),
    .preset            (apb_reset),
    .ctrl_enable       (ctrl_enable),
    .enable            (mapper_enable),
    .tw_request        (tw_request),
    .tw_write          (tw_write),
    .tw_address        (tw_address),
    .tw_wdata          (tw_wdata),
    .tw_acknowledge    (tw_acknowledge),
    .tw_rdata          (tw_rdata),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_wdata      (access_wdata),
    .access_done       (access_done),
    .access_rdata      (access_rdata),
    .hdr_error         (hdr_error),
    .cw_length_error   (cw_length_error),
    .chan_length_error (chan_length_error),
    .grid_length_error (grid_length_error),
    .event_toggle      (event_toggle),
    .event_ack_toggle  (event_ack_toggle)
  );

  // mapper and DFT engine
  logic                map_desc_valid;
  logic                map_desc_ready;
  srr_pkg::user_desc_t map_desc;
  logic                map_point_valid;
  logic                map_point_ready;
  logic [15:0]         map_point_i;
  logic [15:0]         map_point_q;
  logic                dft_desc_valid;
  logic                dft_desc_ready;
  srr_pkg::seq_desc_t  dft_desc;
  logic                x_valid;
  logic                x_pop;
  logic [17:0]         x_i;
  logic [17:0]         x_q;

  srr_mapper u_mapper (
    .clk             (clk_core),
    .reset           (core_reset),
    .enable          (mapper_enable),
    .cw_tdata        (cw_tdata),
    .cw_tvalid       (cw_tvalid),
    .cw_tlast        (cw_tlast),
    .cw_tready       (cw_tready),
    .map_desc_valid  (map_desc_valid),
    .map_desc_ready  (map_desc_ready),
    .map_desc        (map_desc),
    .map_point_valid (map_point_valid),
    .map_point_ready (map_point_ready),
    .map_point_i     (map_point_i),
    .map_point_q     (map_point_q),
    .hdr_error       (hdr_error),
    .cw_length_error (cw_length_error)
  );

  srr_dft u_dft (
    .clk             (clk_core),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .echo_tready     (echo_tready),
    .map_desc_valid  (map_desc_valid),
    .map_desc_ready  (map_desc_ready),
    .map_desc        (map_desc),
    .map_point_valid (map_point_valid),
    .map_point_ready (map_point_ready),
    .map_point_i     (map_point_i),
    .map_point_q     (map_point_q),
    .dft_desc_valid  (dft_desc_valid),
    .dft_desc_ready  (dft_desc_ready),
    .dft_desc        (dft_desc),
    .x_valid         (x_valid),
    .x_pop           (x_pop),
    .x_i             (x_i),
    .x_q             (x_q),
    .access_valid    (access_valid),
    .access_write    (access_write),
    .access_address  (access_address),
    .access_wdata    (access_wdata),
    .access_done     (access_done),
    .access_rdata    (access_rdata)
  );

  // channel store and grid input
  logic                 symbol_start;
  logic                 symbol_slot_first;
  logic                 h_valid_even;
  logic                 h_valid_odd;
  logic [255:0]         h_even;
  logic [255:0]         h_odd;
  logic                 h_pop;
  logic                 y_valid;
  logic                 y_pop;
  logic [32*LANES-1:0]  y_data;
  logic                 y_last;

  srr_chan_store u_chan (
    .clk               (clk_core),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .echo_tready       (echo_tready),
    .chan_tdata        (chan_tdata),
    .chan_tvalid       (chan_tvalid),
    .chan_tlast        (chan_tlast),
    .chan_tready       (chan_tready),
    .symbol_start      (symbol_start),
    .symbol_slot_first (symbol_slot_first),
    .h_valid_even      (h_valid_even),
    .h_valid_odd       (h_valid_odd),
    .h_even            (h_even),
    .h_odd             (h_odd),
    .h_pop             (h_pop),
    .chan_length_error (chan_length_error)
  );

  srr_grid_in u_grid (
    .clk         (clk_core),
    .reset       (core_reset),
    .echo_tready (echo_tready),
    .grid_tdata  (grid_tdata),
    .grid_tvalid (grid_tvalid),
    .grid_tlast  (grid_tlast),
    .grid_tready (grid_tready),
    .y_valid     (y_valid),
    .y_pop       (y_pop),
    .y_data      (y_data),
    .y_last      (y_last)
  );

  // sequencer
  logic                   beat_valid;
  logic                   beat_last;
  logic [LANES-1:0][17:0] beat_x_i;
  logic [LANES-1:0][17:0] beat_x_q;
  logic [LANES-1:0][2:0]  beat_gain;
  logic [LANES-1:0][15:0] beat_h_i;
  logic [LANES-1:0][15:0] beat_h_q;
  logic [LANES-1:0][15:0] beat_y_i;
  logic [LANES-1:0][15:0] beat_y_q;

  srr_seq u_seq (
    .clk               (clk_core),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .echo_tready       (echo_tready),
    .dft_desc_valid    (dft_desc_valid),
    .dft_desc_ready    (dft_desc_ready),
    .dft_desc          (dft_desc),
    .x_valid           (x_valid),
    .x_pop             (x_pop),
    .x_i               (x_i),
    .x_q               (x_q),
    .h_valid_even      (h_valid_even),
    .h_valid_odd       (h_valid_odd),
    .h_even            (h_even),
    .h_odd             (h_odd),
    .h_pop             (h_pop),
    .y_valid           (y_valid),
    .y_pop             (y_pop),
    .y_data            (y_data),
    .y_last            (y_last),
    .symbol_start      (symbol_start),
    .symbol_slot_first (symbol_slot_first),
    .grid_length_error (grid_length_error),
    .beat_valid        (beat_valid),
    .beat_last         (beat_last),
    .beat_x_i          (beat_x_i),
    .beat_x_q          (beat_x_q),
    .beat_gain         (beat_gain),
    .beat_h_i          (beat_h_i),
    .beat_h_q          (beat_h_q),
    .beat_y_i          (beat_y_i),
    .beat_y_q          (beat_y_q)
  );

  // removal lanes, lane 0 carries valid and last to the echo registers
  logic [LANES-1:0]       lane_valid;
  logic [LANES-1:0]       lane_last;
  logic [32*LANES-1:0]    echo_data;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    srr_lane u_lane (
      .clk         (clk_core),
      .reset       (core_reset),
      .scan_en     (scan_en),
      .echo_tready (echo_tready),
      .beat_valid  (beat_valid),
      .beat_last   (beat_last),
      .x_i         (beat_x_i[lane]),
      .x_q         (beat_x_q[lane]),
      .gain        (beat_gain[lane]),
      .h_i         (beat_h_i[lane]),
      .h_q         (beat_h_q[lane]),
      .y_i         (beat_y_i[lane]),
      .y_q         (beat_y_q[lane]),
      .echo_valid  (lane_valid[lane]),
      .echo_last   (lane_last[lane]),
      .echo_i      (echo_data[32*lane +: 16]),
      .echo_q      (echo_data[32*lane+16 +: 16])
    );
  end

  srr_echo_out u_echo (
    .clk         (clk_core),
    .reset       (core_reset),
    .scan_en     (scan_en),
    .echo_tready (echo_tready),
    .echo_valid  (lane_valid[0]),
    .echo_last   (lane_last[0]),
    .echo_data   (echo_data),
    .echo_tdata  (echo_tdata),
    .echo_tvalid (echo_tvalid),
    .echo_tlast  (echo_tlast)
  );

  // scan chains are stitched by the flow
  assign scan_out = '0;

endmodule
