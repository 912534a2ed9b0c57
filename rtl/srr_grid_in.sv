module srr_grid_in (
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          echo_tready,
  input  logic [32*srr_pkg::LANES-1:0]  grid_tdata,
  input  logic                          grid_tvalid,
  input  logic                          grid_tlast,
  output logic                          grid_tready,
  output logic                          y_valid,
  input  logic                          y_pop,
  output logic [32*srr_pkg::LANES-1:0]  y_data,
  output logic                          y_last
);

  localparam int WIDTH = 32 * srr_pkg::LANES;

  // stall register replica
  (* keep *) logic stall_n;

  always_ff @(posedge clk) begin
    if (reset)
      stall_n <= 1'b0;
    else
      stall_n <= echo_tready;
  end

  // port register
  logic             accept;
  logic             port_valid;
  logic [WIDTH-1:0] port_data;
  logic             port_last;

  assign accept = grid_tvalid & grid_tready;

  always_ff @(posedge clk) begin
    if (reset)
      port_valid <= 1'b0;
    else
      port_valid <= accept;
  end

  always_ff @(posedge clk) begin
    port_data <= grid_tdata;
    port_last <= grid_tlast;
  end

  // two-entry skid buffer, bypassed by the port register when empty
  logic [1:0]       skid_count;
  logic [WIDTH-1:0] skid_0_data;
  logic             skid_0_last;
  logic [WIDTH-1:0] skid_1_data;
  logic             skid_1_last;
  logic             skid_empty;
  logic             pop_skid;
  logic             pop_port;
  logic             push;
  logic [1:0]       kept_count;
  logic [1:0]       next_count;

  assign skid_empty = skid_count == 2'd0;
  assign y_valid = ~skid_empty | port_valid;
  assign y_data = skid_empty ? port_data : skid_0_data;
  assign y_last = skid_empty ? port_last : skid_0_last;
  assign pop_skid = y_pop & ~skid_empty;
  assign pop_port = y_pop & skid_empty;
  assign push = port_valid & ~pop_port;
  assign kept_count = skid_count - {1'b0, pop_skid};
  assign next_count = kept_count + {1'b0, push};

  always_ff @(posedge clk) begin
    if (reset)
      skid_count <= '0;
    else
      skid_count <= next_count;
  end

  always_ff @(posedge clk) begin
    if (pop_skid & (skid_count == 2'd2)) begin
      skid_0_data <= skid_1_data;
      skid_0_last <= skid_1_last;
    end else if (push & (kept_count == 2'd0)) begin
      skid_0_data <= port_data;
      skid_0_last <= port_last;
    end

    if (push & (kept_count == 2'd1)) begin
      skid_1_data <= port_data;
      skid_1_last <= port_last;
    end
  end

  // ready only while at most one entry is held after this edge, because one more beat can arrive
  // before the register sees it. It also falls one edge after the stall register.
  always_ff @(posedge clk) begin
    if (reset)
      grid_tready <= 1'b0;
    else
      grid_tready <= stall_n & ({1'b0, next_count} + {2'b0, accept} <= 3'd1);
  end

endmodule
