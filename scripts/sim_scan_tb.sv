`timescale 1ps/1ps

module sim_scan_tb;

  parameter int STREAM_WIDTH = 96;
  parameter int SHIFT_CYCLES = 1100;
  parameter int SEED = 1;

  localparam int PERIOD = 10000;

  // the tester drives clk_core and pclk in phase during shift
  logic shift_clock = 1'b0;

  always #(PERIOD / 2) shift_clock = ~shift_clock;

  // shift mode, with the resets inactive so that only the test enables open the clock gates,
  // and the functional inputs unknown because shift must not depend on them
  logic                    core_rst_n = 1'b1;
  logic                    presetn = 1'b1;
  logic                    scan_en = 1'b1;
  logic                    test_mode = 1'b1;
  logic [7:0]              scan_in = 'x;
  logic [63:0]             cw_tdata = 'x;
  logic                    cw_tvalid = 'x;
  logic                    cw_tlast = 'x;
  logic [255:0]            chan_tdata = 'x;
  logic                    chan_tvalid = 'x;
  logic                    chan_tlast = 'x;
  logic [STREAM_WIDTH-1:0] grid_tdata = 'x;
  logic                    grid_tvalid = 'x;
  logic                    grid_tlast = 'x;
  logic                    echo_tready = 'x;
  logic [11:0]             paddr = 'x;
  logic                    psel = 'x;
  logic                    penable = 'x;
  logic                    pwrite = 'x;
  logic [31:0]             pwdata = 'x;

  wire                    cw_tready;
  wire                    chan_tready;
  wire                    grid_tready;
  wire [STREAM_WIDTH-1:0] echo_tdata;
  wire                    echo_tvalid;
  wire                    echo_tlast;
  wire [31:0]             prdata;
  wire                    pready;
  wire                    pslverr;
  wire                    irq;
  wire [7:0]              scan_out;

  srr dut (
    .clk_core    (shift_clock),
    .core_rst_n  (core_rst_n),
    .cw_tdata    (cw_tdata),
    .cw_tvalid   (cw_tvalid),
    .cw_tlast    (cw_tlast),
    .cw_tready   (cw_tready),
    .chan_tdata  (chan_tdata),
    .chan_tvalid (chan_tvalid),
    .chan_tlast  (chan_tlast),
    .chan_tready (chan_tready),
    .grid_tdata  (grid_tdata),
    .grid_tvalid (grid_tvalid),
    .grid_tlast  (grid_tlast),
    .grid_tready (grid_tready),
    .echo_tdata  (echo_tdata),
    .echo_tvalid (echo_tvalid),
    .echo_tlast  (echo_tlast),
    .echo_tready (echo_tready),
    .pclk        (shift_clock),
    .presetn     (presetn),
    .paddr       (paddr),
    .psel        (psel),
    .penable     (penable),
    .pwrite      (pwrite),
    .pwdata      (pwdata),
    .prdata      (prdata),
    .pready      (pready),
    .pslverr     (pslverr),
    .irq         (irq),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // cycle k samples scan_out after k - 1 shift edges and then sets the bits for edge k
  int seed = SEED;
  logic [31:0] pattern;

  initial begin
    for (int cycle = 1; cycle <= SHIFT_CYCLES; cycle++) begin
      pattern = $random(seed);
      $display("SHIFT %0d %b %b", cycle, pattern[7:0], scan_out);
      scan_in = pattern[7:0];
      #(PERIOD);
    end
    $display("DONE %0d cycles", SHIFT_CYCLES);
    $finish;
  end

endmodule
