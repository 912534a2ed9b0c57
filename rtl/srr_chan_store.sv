module srr_chan_store (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         echo_tready,
  input  logic [255:0] chan_tdata,
  input  logic         chan_tvalid,
  input  logic         chan_tlast,
  output logic         chan_tready,
  input  logic         symbol_start,
  input  logic         symbol_slot_first,
  output logic         h_valid_even,
  output logic         h_valid_odd,
  output logic [255:0] h_even,
  output logic [255:0] h_odd,
  input  logic         h_pop,
  output logic         chan_length_error
);

  localparam int RB_COUNT = srr_pkg::RB_COUNT;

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

  // write window, opened by the first symbol of a slot and by the first symbol after reset
  logic       first_symbol;
  logic [8:0] write_rb;
  logic       accept;
  logic       write_last;
  logic       open_write;

  assign accept = chan_tvalid & chan_tready;
  assign write_last = write_rb == 9'(RB_COUNT - 1);
  assign open_write = symbol_start & (symbol_slot_first | first_symbol);

  always_ff @(posedge clk) begin
    if (reset) begin
      first_symbol <= 1'b1;
      write_rb <= '0;
      chan_tready <= 1'b0;
      chan_length_error <= 1'b0;
    end else begin
      if (symbol_start)
        first_symbol <= 1'b0;

      if (open_write) begin
        write_rb <= '0;
        chan_tready <= 1'b1;
      end else if (accept) begin
        write_rb <= write_rb + 9'd1;
        if (write_last)
          chan_tready <= 1'b0;
      end

      chan_length_error <= accept & (chan_tlast != write_last);
    end
  end

  // read address, stall-governed
  logic [8:0] read_rb;
  logic [1:0] entry_full;
  logic [1:0] read_sent;
  logic [1:0] read_back;
  logic       read_pending;
  logic       room;
  logic       read_issue;

  assign read_pending = read_rb != 9'(RB_COUNT);
  assign room = ~(entry_full[read_rb[0]] | read_sent[read_rb[0]] | read_back[read_rb[0]]);
  assign read_issue = stall_n & read_pending & ~chan_tready & room;

  always_ff @(posedge gated_clk) begin
    if (reset)
      read_rb <= 9'(RB_COUNT);
    else if (symbol_start)
      read_rb <= '0;
    else if (read_issue)
      read_rb <= read_rb + 9'd1;
  end

  // macro inputs, RB r in bank r mod 2 at address r / 2
  logic [255:0]      write_data;
  logic [1:0]        bank_enable;
  logic              bank_write;
  logic [7:0]        bank_address;
  logic [1:0][255:0] bank_rdata;

  always_ff @(posedge clk) begin
    write_data <= chan_tdata;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      bank_enable <= '0;
      bank_write <= 1'b0;
      bank_address <= '0;
    end else begin
      bank_enable[0] <= accept ? ~write_rb[0] : read_issue & ~read_rb[0];
      bank_enable[1] <= accept ? write_rb[0] : read_issue & read_rb[0];
      bank_write <= accept;
      bank_address <= accept ? write_rb[8:1] : read_rb[8:1];
    end
  end

  assign read_sent = bank_enable & {2{~bank_write}};

  srr_sram_256x256 u_ch0 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (bank_enable[0]),
    .write   (bank_write),
    .address (bank_address),
    .wdata   (write_data),
    .rdata   (bank_rdata[0])
  );

  srr_sram_256x256 u_ch1 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (bank_enable[1]),
    .write   (bank_write),
    .address (bank_address),
    .wdata   (write_data),
    .rdata   (bank_rdata[1])
  );

  // hold stage on the free-running clock, one entry per bank, so a read in flight at a stall is kept
  logic head_odd;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_back <= '0;
      entry_full <= '0;
      head_odd <= 1'b0;
    end else begin
      read_back <= read_sent;

      if (read_back[0])
        entry_full[0] <= 1'b1;
      else if (h_pop & ~head_odd)
        entry_full[0] <= 1'b0;

      if (read_back[1])
        entry_full[1] <= 1'b1;
      else if (h_pop & head_odd)
        entry_full[1] <= 1'b0;

      if (symbol_start)
        head_odd <= 1'b0;
      else if (h_pop)
        head_odd <= ~head_odd;
    end
  end

  always_ff @(posedge clk) begin
    if (read_back[0])
      h_even <= bank_rdata[0];
    if (read_back[1])
      h_odd <= bank_rdata[1];
  end

  assign h_valid_even = entry_full[0];
  assign h_valid_odd = entry_full[1];

endmodule
