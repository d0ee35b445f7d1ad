// Host port of the prototype: the RGMII host port with its register bus split.
// Global registers 0x80 and up are served here and never reach the engine, and
// every other request goes on to the bus crossing. These registers reset the
// engine, the host port and the PHY, and show the clocking and port counts.
// A host-port or PHY reset waits RESET_DELAY cycles after its write is answered,
// so that the command's response is on the wire before the port goes down.
module awg_host_port #(
  parameter logic [47:0] STATION_MAC      = 48'h02_00_57_41_00_01,
  parameter logic [31:0] STATION_IP       = {8'd192, 8'd168, 8'd74, 8'd2},
  parameter int          RESET_DELAY      = 4096,
  parameter int          PHY_RESET_CYCLES = 1_250_000
) (
  input  logic        host_clk,
  input  logic        host_clk_90,
  input  logic        host_rst_n,
  input  logic        monitor_rst_n,

  // RGMII
  input  logic        rgmii_rxc,
  input  logic        rgmii_rx_ctl,
  input  logic [3:0]  rgmii_rxd,
  output logic        rgmii_txc,
  output logic        rgmii_tx_ctl,
  output logic [3:0]  rgmii_txd,

  // engine bus master, into the crossing
  output logic        bus_valid,
  output logic        bus_write,
  output logic [19:0] bus_address,
  output logic [63:0] bus_wdata,
  input  logic        bus_ready,
  input  logic        bus_response,
  input  logic [1:0]  bus_status,
  input  logic [63:0] bus_rdata,

  // resets it owns
  output logic        engine_reset,
  output logic        host_reset,
  output logic        phy_reset_n,

  // status
  input  logic        reference_lost,
  input  logic        on_reference,
  input  logic        local_lock,
  input  logic [7:0]  loss_count,
  input  logic [7:0]  failure_count,
  input  logic [15:0] underflow_count_a,
  input  logic [15:0] underflow_count_b,
  input  logic        engine_in_reset,
  input  logic [3:0]  channel_running,

  // trace store
  output logic        readback_request,
  output logic [15:0] readback_packet,
  input  logic        readback_ready,
  input  logic        readback_valid,
  input  logic [31:0] readback_data,
  input  logic        readback_last,
  input  logic        readback_refused,
  output logic        capture_start,
  output logic        capture_stop,
  input  logic        capture_running,
  input  logic        capture_full,
  input  logic [23:0] capture_packets
);

  localparam logic [1:0] STATUS_OK          = 2'd0;
  localparam logic [1:0] STATUS_BAD_ADDRESS = 2'd2;

  localparam logic [7:0] REG_CONTROL    = 8'h80;
  localparam logic [7:0] REG_REFERENCE  = 8'h81;
  localparam logic [7:0] REG_UNDERFLOWS = 8'h82;
  localparam logic [7:0] REG_MAC        = 8'h83;
  localparam logic [7:0] REG_IP         = 8'h84;

  // loader
  logic        loader_valid, loader_write, loader_ready, loader_response;
  logic [19:0] loader_address;
  logic [63:0] loader_wdata, loader_rdata;
  logic [1:0]  loader_status;

  // The event strobes serve the host port's own bench only
  /* verilator lint_off PINCONNECTEMPTY */
  awg_host #(.STATION_MAC(STATION_MAC), .STATION_IP(STATION_IP)) host (
    .host_clk, .host_clk_90, .host_rst_n,
    .rgmii_rxc, .rgmii_rx_ctl, .rgmii_rxd, .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd,
    .bus_valid(loader_valid), .bus_write(loader_write), .bus_address(loader_address), .bus_wdata(loader_wdata),
    .bus_ready(loader_ready), .bus_response(loader_response), .bus_status(loader_status), .bus_rdata(loader_rdata),
    .reference_lost, .reference_losses(16'(loss_count)), .engine_in_reset, .channel_running,
    .readback_request, .readback_packet, .readback_ready, .readback_valid, .readback_data,
    .readback_last, .readback_refused,
    .capture_start, .capture_stop, .capture_running, .capture_full, .capture_packets,
    .command_executed(), .command_replayed(), .transmit_underrun()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // The split is registered, so the address decode sits between the loader's
  // registers and ours and never in front of far logic. One request is taken
  // at a time, and the next only after its response has gone back. The channel
  // bits are ignored in the global region.
  localparam int PULSE_CYCLES = 16;

  logic        pending, take, local_select;
  logic        local_valid, local_write, local_response;
  logic [4:0]  local_register;
  logic [1:0]  local_status;
  logic [63:0] local_rdata;
  logic [2:0]  control_written;

  assign local_select = loader_address[17:16] == 2'd3 && loader_address[7];
  assign take         = loader_valid && !pending;
  assign loader_ready = !pending;

  always_ff @(posedge host_clk or negedge host_rst_n)
    if (!host_rst_n) begin
      pending         <= 1'b0;
      bus_valid       <= 1'b0;
      local_valid     <= 1'b0;
      control_written <= '0;
    end else begin
      bus_valid       <= take && !local_select || bus_valid && !bus_ready;
      local_valid     <= take && local_select;
      control_written <= take && local_select && loader_write && loader_address[7:0] == REG_CONTROL
                         ? loader_wdata[2:0] : 3'b000;
      if (take)                                pending <= 1'b1;
      else if (local_response || bus_response) pending <= 1'b0;
    end

  always_ff @(posedge host_clk)
    if (take) begin
      bus_write      <= loader_write;
      bus_address    <= loader_address;
      bus_wdata      <= loader_wdata;
      local_write    <= loader_write;
      // decoded one-hot here, so the read below is a plain AND-OR
      local_register <= {loader_address[7:0] == REG_IP, loader_address[7:0] == REG_MAC,
                         loader_address[7:0] == REG_UNDERFLOWS, loader_address[7:0] == REG_REFERENCE,
                         loader_address[7:0] == REG_CONTROL};
    end

  // Only a response to our own request reaches the loader, because the
  // testbench can drive the crossing directly.
  always_ff @(posedge host_clk or negedge host_rst_n)
    if (!host_rst_n) begin
      loader_response <= 1'b0;
      loader_status   <= STATUS_OK;
      loader_rdata    <= '0;
    end else begin
      loader_response <= pending && (local_response || bus_response);
      if (local_response) begin
        loader_status <= local_status;
        loader_rdata  <= local_rdata;
      end else if (bus_response) begin
        loader_status <= bus_status;
        loader_rdata  <= bus_rdata;
      end
    end

  // host-port registers
  logic host_reset_requested, phy_reset_requested, phy_reset_active, local_lock_sync;

  always_ff @(posedge host_clk or negedge host_rst_n)
    if (!host_rst_n) begin
      local_response <= 1'b0;
      local_status   <= STATUS_OK;
      local_rdata    <= '0;
    end else begin
      local_response <= local_valid;
      if (local_valid) begin
        local_status <= STATUS_OK;
        local_rdata  <= '0;
        if (local_write && !local_register[0])
          local_status <= STATUS_BAD_ADDRESS;
        else if (!local_write) begin
          local_rdata <= (local_register[0] ? 64'({phy_reset_active || phy_reset_requested, host_reset_requested,
                                                   engine_reset}) : 64'd0)
                       | (local_register[1] ? 64'({local_lock_sync, on_reference, reference_lost, failure_count,
                                                   loss_count}) : 64'd0)
                       | (local_register[2] ? 64'({underflow_count_b, underflow_count_a}) : 64'd0)
                       | (local_register[3] ? 64'(STATION_MAC) : 64'd0)
                       | (local_register[4] ? 64'(STATION_IP) : 64'd0);
          if (local_register == '0) local_status <= STATUS_BAD_ADDRESS;
        end
      end
    end

  // engine reset pulse
  logic [4:0] engine_reset_count;

  always_ff @(posedge host_clk or negedge host_rst_n)
    if (!host_rst_n)                  engine_reset_count <= '0;
    else if (control_written[0])      engine_reset_count <= 5'(PULSE_CYCLES);
    else if (engine_reset_count != 0) engine_reset_count <= engine_reset_count - 1'b1;

  assign engine_reset = engine_reset_count != 0;

  // Host-port and PHY resets start RESET_DELAY cycles after the write, which
  // covers a largest frame already on the wire, a broadcast and the response
  // itself. A host reset from the pin cancels a request still waiting.
  logic [$clog2(RESET_DELAY)-1:0] delay_count;
  logic                           delay_done;

  assign delay_done = (host_reset_requested || phy_reset_requested) && control_written[2:1] == 2'b00
                      && delay_count == $bits(delay_count)'(RESET_DELAY - 1);

  always_ff @(posedge host_clk or negedge host_rst_n)
    if (!host_rst_n) begin
      host_reset_requested <= 1'b0;
      phy_reset_requested  <= 1'b0;
      delay_count          <= '0;
    end else if (control_written[2:1] != 2'b00) begin
      host_reset_requested <= host_reset_requested || control_written[1];
      phy_reset_requested  <= phy_reset_requested || control_written[2];
      delay_count          <= '0;
    end else if (delay_done) begin
      host_reset_requested <= 1'b0;
      phy_reset_requested  <= 1'b0;
    end else if (host_reset_requested || phy_reset_requested) begin
      delay_count <= delay_count + 1'b1;
    end

  // The pulses run on the monitor reset, because the host reset they raise
  // would otherwise clear them at once and leave a runt. Both leave from
  // registers, since host_reset drives an asynchronous reset.
  logic                                    host_reset_start, phy_reset_start;
  logic [4:0]                              host_reset_count;
  logic [$clog2(PHY_RESET_CYCLES + 1)-1:0] phy_reset_count;

  assign host_reset_start = delay_done && host_reset_requested;
  assign phy_reset_start  = delay_done && phy_reset_requested;

  always_ff @(posedge host_clk or negedge monitor_rst_n)
    if (!monitor_rst_n) begin
      host_reset_count <= '0;
      host_reset       <= 1'b0;
    end else begin
      if (host_reset_start)           host_reset_count <= 5'(PULSE_CYCLES - 1);
      else if (host_reset_count != 0) host_reset_count <= host_reset_count - 1'b1;
      host_reset <= host_reset_start || host_reset_count > 5'd1;
    end

  // The PHY is also held in reset for PHY_RESET_CYCLES after power-on. The
  // count loads from phy_reset_begin, a single register, because a pin reset
  // clears phy_reset_start between host edges and could leave the count
  // partly loaded, so the PHY reset would be far too short.
  logic phy_reset_begin;

  always_ff @(posedge host_clk or negedge monitor_rst_n)
    if (!monitor_rst_n) begin
      phy_reset_begin <= 1'b0;
      phy_reset_count <= $bits(phy_reset_count)'(PHY_RESET_CYCLES);
      phy_reset_n     <= 1'b0;
    end else begin
      phy_reset_begin <= phy_reset_start;
      if (phy_reset_begin)           phy_reset_count <= $bits(phy_reset_count)'(PHY_RESET_CYCLES);
      else if (phy_reset_count != 0) phy_reset_count <= phy_reset_count - 1'b1;
      phy_reset_n <= phy_reset_count == 0 && !phy_reset_start && !phy_reset_begin;
    end

  assign phy_reset_active = !phy_reset_n;

  // PLL_LOC's lock flag, asynchronous to the host clock, for register 0x81
  awg_sync_bit lock_synchronizer (.clk(host_clk), .rst_n(monitor_rst_n), .d(local_lock), .q(local_lock_sync));

endmodule
