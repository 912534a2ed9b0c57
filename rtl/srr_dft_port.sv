module srr_dft_port (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        stall_n,
  input  logic        unload_role,
  input  logic        load_valid,
  input  logic [11:0] load_address,
  input  logic [35:0] load_data,
  input  logic        write_valid,
  input  logic [11:0] write_address,
  input  logic [35:0] write_data,
  input  logic        read_valid,
  input  logic [11:0] read_address,
  input  logic        unload_issue,
  input  logic [11:0] unload_address,
  output logic        enable_low,
  output logic        enable_high,
  output logic        write,
  output logic [10:0] address,
  output logic [38:0] wdata,
  input  logic [38:0] rdata_low,
  input  logic [38:0] rdata_high,
  output logic [35:0] read_data
);

  logic        gated_clk;
  logic        request;
  logic        store;
  logic [11:0] target;
  logic [35:0] word;
  logic [2:0]  read_high;
  logic [35:0] read_low_word;
  logic [35:0] read_high_word;

  // in the unload role the macro inputs hold with the stall, otherwise they run free
  srr_clock_gate u_gate (
    .clk       (clk),
    .enable    (stall_n || reset || !unload_role),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  assign request = load_valid || write_valid || read_valid || unload_issue;
  assign store = load_valid || write_valid;

  always_comb begin
    target = 12'd0;
    word = 36'd0;

    if (load_valid) begin
      target = load_address;
      word = load_data;
    end

    if (write_valid) begin
      target = write_address;
      word = write_data;
    end

    if (read_valid) begin
      target = read_address;
    end

    if (unload_issue) begin
      target = unload_address;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      enable_low <= 1'b0;
      enable_high <= 1'b0;
      write <= 1'b0;
    end else begin
      enable_low <= request && !target[11];
      enable_high <= request && target[11];
      write <= store;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (request) begin
      address <= target[10:0];
    end

    if (store) begin
      wdata <= {3'd0, word};
    end
  end

  // pass reads, registered at the macros
  always_ff @(posedge clk) begin
    read_low_word <= rdata_low[35:0];
    read_high_word <= rdata_high[35:0];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_high <= 3'd0;
    end else begin
      read_high <= {read_high[1:0], read_valid && read_address[11]};
    end
  end

  assign read_data = read_high[2] ? read_high_word : read_low_word;

endmodule
