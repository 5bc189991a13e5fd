// ============================================================================
// sf_ahb_regs.sv
// AHB-Lite register block in hclk
// ============================================================================

module sf_ahb_regs
  import sf_pkg::*;
(
  input  logic               hclk,
  input  logic               rst_n,
  input  logic               test_mode,

  // ---------------------------------------------------------------- AHB-Lite
  // Word transfers only, so haddr[1:0], htrans[0] and the upper write data are not read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic               hsel,
  input  logic [7:0]         haddr,
  input  logic [1:0]         htrans,
  input  logic               hwrite,
  input  logic [31:0]        hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic               hready,
  output logic               hreadyout,
  output logic               hresp,
  output logic [31:0]        hrdata,
  output logic               irq,

  // ---------------------------------------------------------------- commands to clk_sf
  output logic               cmd_req,
  output logic [2:0]         cmd_code,
  input  logic               cmd_ack,

  // ---------------------------------------------------------------- events from clk_sf
  input  logic               event_req,
  input  logic [4:0]         event_bits,
  output logic               event_ack,

  // ---------------------------------------------------------------- status from clk_sf
  input  logic               slices_on,
  input  logic               slices_off,
  input  logic               pwr_level,
  output logic               pwr_sf_req,
  input  logic               pwr_sf_ack,
  output logic               pwr_ack_held,

  // ---------------------------------------------------------------- broadcast mode
  output logic               broadcast,

  // ---------------------------------------------------------------- snapshot, clk_sf registers
  input  logic [2:0]         snap_state,
  input  logic [SLICES-1:0]  snap_isolated,
  input  logic [PERR_W+3:0]  snap_plog,
  input  logic [31:0]        snap_lookups,
  input  logic [31:0]        snap_fills,
  input  logic [31:0]        snap_releases,
  input  logic [31:0]        snap_evicts,
  input  logic [31:0]        snap_merges,
  input  logic [31:0]        snap_perrs
);

  // ---------------------------------------------------------------- word offsets
  localparam logic [5:0] A_CMD        = 6'h00;
  localparam logic [5:0] A_STATUS     = 6'h01;
  localparam logic [5:0] A_IRQ_STATUS = 6'h02;
  localparam logic [5:0] A_IRQ_ENABLE = 6'h03;
  localparam logic [5:0] A_SNAP_STATE = 6'h04;
  localparam logic [5:0] A_SNAP_PLOG  = 6'h05;
  localparam logic [5:0] A_LOOKUPS    = 6'h06;
  localparam logic [5:0] A_FILLS      = 6'h07;
  localparam logic [5:0] A_RELEASES   = 6'h08;
  localparam logic [5:0] A_EVICTS     = 6'h09;
  localparam logic [5:0] A_MERGES     = 6'h0A;
  localparam logic [5:0] A_PERRS      = 6'h0B;

  localparam logic [2:0] CMD_BROADCAST_ON  = 3'd5;
  localparam logic [2:0] CMD_BROADCAST_OFF = 3'd6;

  logic        data_phase;
  logic        data_write;
  logic [5:0]  data_addr;
  logic        cmd_ack_sync;
  logic        busy;
  logic        event_seen;
  logic        snap_load;
  logic [2:0]         copy_state;
  logic [SLICES-1:0]  copy_isolated;
  logic [PERR_W+3:0]  copy_plog;
  logic [31:0]        copy_lookups;
  logic [31:0]        copy_fills;
  logic [31:0]        copy_releases;
  logic [31:0]        copy_evicts;
  logic [31:0]        copy_merges;
  logic [31:0]        copy_perrs;
  logic        event_rise;
  logic        on_sync;
  logic        off_sync;
  logic        pwr_sync;
  logic [4:0]  irq_status;
  logic [4:0]  irq_enable;
  logic        write_cmd;
  logic        cmd_accept;
  logic        write_irq_status;
  logic        write_irq_enable;

  // Wait states until the block leaves reset, so a transfer in the first
  // cycles after hresetn is held rather than lost. A register drives the
  // port, so the reset's asynchronous assertion has no path to it.
  always_ff @(posedge hclk) begin
    hreadyout <= rst_n;
  end
  assign hresp     = 1'b0;

  // ---------------------------------------------------------------- address phase
  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      data_phase <= 1'b0;
      data_write <= 1'b0;
      data_addr  <= '0;
    end else if (hready) begin
      data_phase <= hsel & htrans[1];
      data_write <= hwrite;
      data_addr  <= haddr[7:2];
    end
  end

  assign write_cmd        = data_phase & data_write & (data_addr == A_CMD);
  assign write_irq_status = data_phase & data_write & (data_addr == A_IRQ_STATUS);
  assign write_irq_enable = data_phase & data_write & (data_addr == A_IRQ_ENABLE);

  // ---------------------------------------------------------------- commands
  sf_sync u_cmd_ack_sync (
    .clk (hclk),
    .d   (cmd_ack),
    .q   (cmd_ack_sync)
  );

  assign busy       = cmd_req | cmd_ack_sync;
  assign cmd_accept = write_cmd & ~busy;

  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      cmd_req <= 1'b0;
    end else if (cmd_req) begin
      cmd_req <= ~cmd_ack_sync;
    end else if (cmd_accept) begin
      cmd_req <= (hwdata[2:0] >= 3'd1) && (hwdata[2:0] <= 3'd6);
    end
  end

  // ---------------------------------------------------------------- broadcast mode
  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      broadcast <= 1'b0;
    end else if (cmd_accept && hwdata[2:0] == CMD_BROADCAST_ON) begin
      broadcast <= 1'b1;
    end else if (cmd_accept && hwdata[2:0] == CMD_BROADCAST_OFF) begin
      broadcast <= 1'b0;
    end
  end

  // The code is not reset, because clk_sf may be sampling it while hresetn is low
  always_ff @(posedge hclk) begin
    if (cmd_accept) begin
      cmd_code <= hwdata[2:0];
    end
  end

  // ---------------------------------------------------------------- events
  sf_sync u_event_sync (
    .clk (hclk),
    .d   (event_req),
    .q   (event_ack)
  );

  // Not reset, so hresetn neither loses nor repeats an event in flight
  always_ff @(posedge hclk) begin
    event_seen <= event_ack;
  end

  assign event_rise = event_ack & ~event_seen;

  // ---------------------------------------------------------------- interrupts
  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      irq_status <= '0;
      irq_enable <= '0;
    end else begin
      if (write_irq_status) begin
        irq_status <= (irq_status & ~hwdata[4:0]) | (event_bits & {5{event_rise}});
      end else begin
        irq_status <= irq_status | (event_bits & {5{event_rise}});
      end
      if (write_irq_enable) begin
        irq_enable <= hwdata[4:0];
      end
    end
  end

  assign irq = |(irq_status & irq_enable);

  // ---------------------------------------------------------------- status
  sf_sync u_on_sync (
    .clk (hclk),
    .d   (slices_on),
    .q   (on_sync)
  );

  sf_sync u_off_sync (
    .clk (hclk),
    .d   (slices_off),
    .q   (off_sync)
  );

  // ---------------------------------------------------------------- power handshake
  // Flops without reset carry both levels, so hresetn alone never changes them
  sf_sync u_pwr_sync (
    .clk (hclk),
    .d   (pwr_level),
    .q   (pwr_sync)
  );

  assign pwr_sf_req = pwr_sync | test_mode;

  // The acknowledge is captured in its own clock before it crosses to clk_sf
  always_ff @(posedge hclk) begin
    pwr_ack_held <= pwr_sf_ack;
  end

  // ---------------------------------------------------------------- snapshot copy
  // The bank is copied as the acknowledge arrives, while the request is
  // still high. clk_sf changes the bank only before it acknowledges a
  // command or once it sees no request. Read data then comes from hclk
  // registers alone.
  assign snap_load = cmd_req & cmd_ack_sync;

  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      copy_state    <= '0;
      copy_isolated <= '0;
      copy_plog     <= '0;
      copy_lookups  <= '0;
      copy_fills    <= '0;
      copy_releases <= '0;
      copy_evicts   <= '0;
      copy_merges   <= '0;
      copy_perrs    <= '0;
    end else if (snap_load) begin
      copy_state    <= snap_state;
      copy_isolated <= snap_isolated;
      copy_plog     <= snap_plog;
      copy_lookups  <= snap_lookups;
      copy_fills    <= snap_fills;
      copy_releases <= snap_releases;
      copy_evicts   <= snap_evicts;
      copy_merges   <= snap_merges;
      copy_perrs    <= snap_perrs;
    end
  end

  // ---------------------------------------------------------------- read data
  always_comb begin
    hrdata = '0;
    if (data_phase && !data_write) begin
      case (data_addr)
        A_STATUS:     hrdata = {28'd0, broadcast, off_sync, on_sync, busy};
        A_IRQ_STATUS: hrdata = {27'd0, irq_status};
        A_IRQ_ENABLE: hrdata = {27'd0, irq_enable};
        A_SNAP_STATE: hrdata = {16'd0, copy_isolated, 5'd0, copy_state};
        A_SNAP_PLOG:  hrdata = 32'(copy_plog);
        A_LOOKUPS:    hrdata = copy_lookups;
        A_FILLS:      hrdata = copy_fills;
        A_RELEASES:   hrdata = copy_releases;
        A_EVICTS:     hrdata = copy_evicts;
        A_MERGES:     hrdata = copy_merges;
        A_PERRS:      hrdata = copy_perrs;
        default:      hrdata = '0;
      endcase
    end
  end

endmodule
