`timescale 1ps/100fs

module sim_reset_tb;

  parameter int STREAM_WIDTH = 96;
  parameter int RESET_APB_CYCLES = 5;
  parameter int READY_DELAY = 8;
  parameter int RUN_CORE_CYCLES = 240;
  parameter int REPORT_LIMIT = 10;

  localparam real CORE_PERIOD = 904.2;
  localparam real APB_PERIOD = 10000.0;
  localparam real APB_PHASE = 1700.0;

  // clocks, asynchronous to each other
  logic clk_core = 1'b0;
  logic pclk = 1'b0;

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;

  initial begin
    #(APB_PHASE);
    forever begin
      pclk = 1'b1;
      #(APB_PERIOD / 2);
      pclk = 1'b0;
      #(APB_PERIOD / 2);
    end
  end

  // inputs, every bus and sideband unknown while its valid or select is low
  logic                    core_rst_n = 1'b0;
  logic                    presetn = 1'b0;
  logic [63:0]             cw_tdata = 'x;
  logic                    cw_tvalid = 1'b0;
  logic                    cw_tlast = 'x;
  logic [255:0]            chan_tdata = 'x;
  logic                    chan_tvalid = 1'b0;
  logic                    chan_tlast = 'x;
  logic [STREAM_WIDTH-1:0] grid_tdata = 'x;
  logic                    grid_tvalid = 1'b0;
  logic                    grid_tlast = 'x;
  logic                    echo_tready = 1'b0;
  logic [11:0]             paddr = 'x;
  logic                    psel = 1'b0;
  logic                    penable = 1'b0;
  logic                    pwrite = 'x;
  logic [31:0]             pwdata = 'x;
  logic                    scan_en = 1'b0;
  logic                    test_mode = 1'b0;
  logic [7:0]              scan_in = 'x;

  // outputs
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
    .clk_core    (clk_core),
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
    .pclk        (pclk),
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

  // violations, the first few of each phase printed
  bit released = 1'b0;
  int violations = 0;
  int printed [2] = '{0, 0};

  task automatic violation(input string message);
    if (printed[released] < REPORT_LIMIT) begin
      $display("VIOLATION %0.3f ns %s", $realtime / 1000.0, message);
      printed[released]++;
    end
    violations++;
  endtask

  // both resets at the specification's minimum length from power-up, then echo_tready rises late
  int core_edges = 0;
  int apb_edges = 0;
  int core_reset_edges = 0;

  always @(posedge clk_core)
    core_edges++;

  always @(posedge pclk)
    apb_edges++;

  initial begin
    #(RESET_APB_CYCLES * APB_PERIOD);
    core_reset_edges = core_edges;
    core_rst_n = 1'b1;
    presetn = 1'b1;
    released = 1'b1;
    $display("RELEASE %0.3f ns after %0d clk_core and %0d pclk rising edges", $realtime / 1000.0, core_edges, apb_edges);

    repeat (READY_DELAY) @(posedge clk_core);
    #(CORE_PERIOD / 4);
    echo_tready = 1'b1;
    $display("READY %0.3f ns", $realtime / 1000.0);

    repeat (RUN_CORE_CYCLES) @(posedge clk_core);
    #(CORE_PERIOD / 4);
    $display("DONE %0.3f ns, %0d clk_core and %0d pclk cycles after release, %0d violations",
             $realtime / 1000.0, core_edges - core_reset_edges, apb_edges - RESET_APB_CYCLES, violations);
    $finish;
  end

  // outputs in clk_core, sampled between edges
  localparam int CONTROLS = 9;
  string control_name [CONTROLS] = '{"cw_tready", "chan_tready", "grid_tready", "echo_tvalid", "echo_tlast",
                                     "scan_out", "pready", "pslverr", "irq"};
  int control_width [CONTROLS] = '{1, 1, 1, 1, 1, 8, 1, 1, 1};
  real unknown_until [CONTROLS];

  initial
    for (int index = 0; index < CONTROLS; index++)
      unknown_until[index] = -1.0;

  task automatic control(input int index, input logic [7:0] value);
    if ($isunknown(value)) begin
      unknown_until[index] = $realtime;
      if (released && control_width[index] == 1)
        violation($sformatf("%s is %b after reset", control_name[index], value[0]));
      else if (released)
        violation($sformatf("%s is %b after reset", control_name[index], value));
    end
  endtask

  always @(negedge clk_core) begin
    control(0, cw_tready);
    control(1, chan_tready);
    control(2, grid_tready);
    control(3, echo_tvalid);
    control(4, echo_tlast);
    control(5, scan_out);

    // the specification lets the core reset take three clk_core cycles to act
    if (!released && core_edges >= 3) begin
      if (echo_tvalid !== 1'b0)
        violation($sformatf("echo_tvalid is %b during reset", echo_tvalid));
      if (cw_tready !== 1'b0)
        violation($sformatf("cw_tready is %b during reset", cw_tready));
      if (chan_tready !== 1'b0)
        violation($sformatf("chan_tready is %b during reset", chan_tready));
      if (grid_tready !== 1'b0)
        violation($sformatf("grid_tready is %b during reset", grid_tready));
    end
    if (released && echo_tvalid !== 1'b0 && !$isunknown(echo_tvalid))
      violation($sformatf("echo_tvalid is %b after reset", echo_tvalid));
  end

  // outputs in pclk
  always @(negedge pclk) begin
    control(6, pready);
    control(7, pslverr);
    control(8, irq);
  end

  // when each control output was last unknown, for the record
  final begin
    for (int index = 0; index < CONTROLS; index++)
      if (unknown_until[index] < 0.0)
        $display("LAST_UNKNOWN %s never", control_name[index]);
      else
        $display("LAST_UNKNOWN %s %0.3f ns", control_name[index], unknown_until[index] / 1000.0);
  end

endmodule
