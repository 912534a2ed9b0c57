module srr_core_regs (
  input  logic        clk,
  input  logic        reset,
  input  logic        preset,
  input  logic        ctrl_enable,
  output logic        enable,
  input  logic        tw_request,
  input  logic        tw_write,
  input  logic [10:0] tw_address,
  input  logic [38:0] tw_wdata,
  output logic        tw_acknowledge,
  output logic [38:0] tw_rdata,
  output logic        access_valid,
  output logic        access_write,
  output logic [10:0] access_address,
  output logic [38:0] access_wdata,
  input  logic        access_done,
  input  logic [38:0] access_rdata,
  input  logic        hdr_error,
  input  logic        cw_length_error,
  input  logic        chan_length_error,
  input  logic        grid_length_error,
  output logic [3:0]  event_toggle,
  input  logic [3:0]  event_ack_toggle
);

  // crossings from pclk
  logic       apb_reset_seen;
  logic       enable_seen;
  logic       request_seen;
  logic [3:0] event_ack_seen;

  srr_sync #(.WIDTH(1)) u_apb_reset_sync (
    .clk      (clk),
    .async_in (preset),
    .sync_out (apb_reset_seen)
  );

  srr_sync #(.WIDTH(1)) u_enable_sync (
    .clk      (clk),
    .async_in (ctrl_enable),
    .sync_out (enable_seen)
  );

  srr_sync #(.WIDTH(1)) u_request_sync (
    .clk      (clk),
    .async_in (tw_request),
    .sync_out (request_seen)
  );

  srr_sync #(.WIDTH(4)) u_event_ack_sync (
    .clk      (clk),
    .async_in (event_ack_toggle),
    .sync_out (event_ack_seen)
  );

  // enable
  always_ff @(posedge clk) begin
    if (reset) begin
      enable <= 1'b0;
    end else begin
      enable <= enable_seen;
    end
  end

  // quiet window after the apb reset
  logic [1:0] apb_reset_count;
  logic       apb_quiet;

  always_ff @(posedge clk) begin
    if (reset) begin
      apb_reset_count <= 2'd0;
    end else if (apb_reset_seen) begin
      apb_reset_count <= 2'd3;
    end else if (apb_reset_count != 2'd0) begin
      apb_reset_count <= apb_reset_count - 2'd1;
    end
  end

  assign apb_quiet = apb_reset_seen || apb_reset_count != 2'd0;

  // twiddle table handshake
  logic access_start;
  logic request_withdrawn;

  assign access_start = !access_valid && !tw_acknowledge && request_seen && !apb_quiet;

  // held data are sampled once the synchronized request is seen, when they
  // have been stable for at least the synchronizer's two cycles
  always_ff @(posedge clk) begin
    if (access_start) begin
      access_write <= tw_write;
      access_address <= tw_address;
      access_wdata <= tw_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (access_valid && access_done && !access_write) begin
      tw_rdata <= access_rdata;
    end
  end

  // a started access always completes in the table, but it is acknowledged
  // only if its request stayed up throughout, so that an acknowledge can
  // never answer a later request
  always_ff @(posedge clk) begin
    if (reset) begin
      access_valid <= 1'b0;
      tw_acknowledge <= 1'b0;
      request_withdrawn <= 1'b0;
    end else if (access_valid) begin
      if (access_done) begin
        access_valid <= 1'b0;
        tw_acknowledge <= request_seen && !request_withdrawn && !apb_quiet;
      end
      if (!request_seen || apb_quiet) begin
        request_withdrawn <= 1'b1;
      end
    end else if (tw_acknowledge) begin
      if (!request_seen) begin
        tw_acknowledge <= 1'b0;
      end
    end else if (access_start) begin
      access_valid <= 1'b1;
      request_withdrawn <= 1'b0;
    end
  end

  // events
  logic [3:0] event_pulse;
  logic [3:0] event_pending;
  logic [3:0] event_send;

  assign event_pulse = {grid_length_error, chan_length_error, cw_length_error, hdr_error};
  assign event_send = event_pending & ~(event_toggle ^ event_ack_seen);

  // one pending bit per event merges events that come faster than the
  // toggle and its acknowledge, so none is lost
  always_ff @(posedge clk) begin
    if (reset) begin
      event_pending <= 4'd0;
      event_toggle <= 4'd0;
    end else begin
      event_toggle <= event_toggle ^ event_send;
      if (apb_quiet) begin
        event_pending <= 4'd0;
      end else begin
        event_pending <= (event_pending & ~event_send) | event_pulse;
      end
    end
  end

endmodule
