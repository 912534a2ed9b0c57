module srr_apb_regs (
  input  logic        pclk,
  input  logic        preset,
  input  logic        core_reset,
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        irq,
  output logic        ctrl_enable,
  output logic        tw_request,
  output logic        tw_write,
  output logic [10:0] tw_address,
  output logic [38:0] tw_wdata,
  input  logic        tw_acknowledge,
  input  logic [38:0] tw_rdata,
  input  logic [3:0]  event_toggle,
  output logic [3:0]  event_ack_toggle
);

  localparam logic [9:0] ADDRESS_ID = 10'h000;
  localparam logic [9:0] ADDRESS_CTRL = 10'h001;
  localparam logic [9:0] ADDRESS_STATUS = 10'h002;
  localparam logic [9:0] ADDRESS_IRQ_ENABLE = 10'h003;
  localparam logic [9:0] ADDRESS_TW_ADDR = 10'h004;
  localparam logic [9:0] ADDRESS_TW_WDATA_HI = 10'h005;
  localparam logic [9:0] ADDRESS_TW_DATA = 10'h006;
  localparam logic [9:0] ADDRESS_TW_RDATA_HI = 10'h007;

  localparam logic [31:0] ID_VALUE = 32'h5352_0000 + 32'(srr_pkg::LANES);

  // crossings from clk_core
  logic       core_reset_seen;
  logic       acknowledge_seen;
  logic [3:0] event_seen;

  srr_sync #(.WIDTH(1)) u_core_reset_sync (
    .clk      (pclk),
    .async_in (core_reset),
    .sync_out (core_reset_seen)
  );

  srr_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clk      (pclk),
    .async_in (tw_acknowledge),
    .sync_out (acknowledge_seen)
  );

  srr_sync #(.WIDTH(4)) u_event_sync (
    .clk      (pclk),
    .async_in (event_toggle),
    .sync_out (event_seen)
  );

  // apb phases
  logic [9:0] word_address;
  logic       transfer_open;
  logic       transfer_start;
  logic       access_end;
  logic       write_end;

  // a transfer is normally taken up in its setup phase; one that began while
  // the synchronized reset was still active is taken up in its access phase,
  // so PREADY stays low until the reset has ended
  assign word_address = paddr[11:2];
  assign transfer_start = psel && !transfer_open && !preset;
  assign access_end = psel && penable && pready;
  assign write_end = access_end && pwrite;

  always_ff @(posedge pclk) begin
    if (preset || access_end) begin
      transfer_open <= 1'b0;
    end else if (transfer_start) begin
      transfer_open <= 1'b1;
    end
  end

  // quiet window after either reset
  logic [1:0] quiet_count;
  logic       events_blocked;

  always_ff @(posedge pclk) begin
    if (preset || core_reset_seen) begin
      quiet_count <= 2'd3;
    end else if (quiet_count != 2'd0) begin
      quiet_count <= quiet_count - 2'd1;
    end
  end

  assign events_blocked = preset || core_reset_seen || quiet_count != 2'd0;

  // event toggles
  logic [3:0] event_delayed;
  logic [3:0] event_new;

  // the extra stage lets core_reset_seen arrive no later than a toggle that
  // the core reset clears, so that the change is taken without a report
  always_ff @(posedge pclk) begin
    if (preset) begin
      event_delayed <= 4'd0;
      event_ack_toggle <= 4'd0;
    end else begin
      event_delayed <= event_seen;
      event_ack_toggle <= event_delayed;
    end
  end

  assign event_new = (event_delayed ^ event_ack_toggle) & {4{!events_blocked}};

  // registers
  logic [3:0]  status;
  logic [3:0]  irq_enable;
  logic [10:0] table_address;
  logic [6:0]  wdata_high;
  logic [6:0]  rdata_high;
  logic [3:0]  status_clear;
  logic        table_wait;
  logic        table_done;
  logic        table_error;
  logic        table_start;

  assign status_clear = (write_end && word_address == ADDRESS_STATUS) ? pwdata[3:0] : 4'd0;

  always_ff @(posedge pclk) begin
    if (preset) begin
      ctrl_enable <= 1'b0;
      status <= 4'd0;
      irq_enable <= 4'd0;
      wdata_high <= 7'd0;
      irq <= 1'b0;
    end else begin
      if (write_end && word_address == ADDRESS_CTRL) begin
        ctrl_enable <= pwdata[0];
      end
      if (write_end && word_address == ADDRESS_IRQ_ENABLE) begin
        irq_enable <= pwdata[3:0];
      end
      if (write_end && word_address == ADDRESS_TW_WDATA_HI) begin
        wdata_high <= pwdata[6:0];
      end
      status <= (status & ~status_clear) | event_new;
      irq <= (status & irq_enable) != 4'd0;
    end
  end

  always_ff @(posedge pclk) begin
    if (preset) begin
      table_address <= 11'd0;
      rdata_high <= 7'd0;
    end else if (table_done) begin
      table_address <= table_address + 11'd1;
      if (!tw_write) begin
        rdata_high <= tw_rdata[38:32];
      end
    end else if (write_end && word_address == ADDRESS_TW_ADDR) begin
      table_address <= pwdata[10:0];
    end
  end

  // read data
  logic [31:0] read_value;
  logic        address_known;

  always_comb begin
    read_value = 32'd0;
    address_known = 1'b1;
    case (word_address)
      ADDRESS_ID: read_value = ID_VALUE;
      ADDRESS_CTRL: read_value[0] = ctrl_enable;
      ADDRESS_STATUS: begin
        read_value[3:0] = status;
        read_value[8] = core_reset_seen;
      end
      ADDRESS_IRQ_ENABLE: read_value[3:0] = irq_enable;
      ADDRESS_TW_ADDR: read_value[10:0] = table_address;
      ADDRESS_TW_WDATA_HI: read_value[6:0] = wdata_high;
      ADDRESS_TW_DATA: read_value = 32'd0;
      ADDRESS_TW_RDATA_HI: read_value[6:0] = rdata_high;
      default: address_known = 1'b0;
    endcase
  end

  // twiddle table handshake
  assign table_done = table_wait && tw_request && acknowledge_seen;
  assign table_error = table_wait && !table_done && core_reset_seen;
  // PWRITE and PWDATA carry meaning only while PSEL is high: a master reset
  // drops PSEL before the synchronized reset ends the wait
  assign table_start = table_wait && psel && !tw_request && !acknowledge_seen && !core_reset_seen;

  // held for the core, loaded only for a new access
  always_ff @(posedge pclk) begin
    if (table_start) begin
      tw_write <= pwrite;
      tw_address <= table_address;
      tw_wdata <= {wdata_high, pwdata};
    end
  end

  // a table access waits for the acknowledge of the previous handshake to
  // fall, which also covers a handshake cut by the apb reset
  always_ff @(posedge pclk) begin
    if (preset || table_done || table_error) begin
      tw_request <= 1'b0;
    end else if (table_start) begin
      tw_request <= 1'b1;
    end
  end

  always_ff @(posedge pclk) begin
    if (preset || table_done || table_error) begin
      table_wait <= 1'b0;
    end else if (transfer_start && word_address == ADDRESS_TW_DATA && !core_reset_seen) begin
      table_wait <= 1'b1;
    end
  end

  // response, from registers
  always_ff @(posedge pclk) begin
    if (preset) begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= 32'd0;
    end else if (transfer_start) begin
      if (word_address == ADDRESS_TW_DATA) begin
        pready <= core_reset_seen;
        pslverr <= core_reset_seen;
        prdata <= 32'd0;
      end else begin
        pready <= 1'b1;
        pslverr <= !address_known;
        prdata <= pwrite ? 32'd0 : read_value;
      end
    end else if (access_end) begin
      pready <= 1'b0;
      pslverr <= 1'b0;
    end else if (table_done) begin
      pready <= 1'b1;
      pslverr <= 1'b0;
      prdata <= tw_write ? 32'd0 : tw_rdata[31:0];
    end else if (table_error) begin
      pready <= 1'b1;
      pslverr <= 1'b1;
      prdata <= 32'd0;
    end
  end

endmodule
