// Host port from the RGMII pins to the register bus and the trace store
module awg_host #(
  parameter logic [47:0] STATION_MAC        = 48'h02_00_57_41_00_01,
  parameter logic [31:0] STATION_IP         = {8'd192, 8'd168, 8'd74, 8'd2},
  parameter int          BROADCAST_CYCLES   = 1_250_000,
  parameter int          MILLISECOND_CYCLES = 125_000,
  parameter int          BUS_TIMEOUT_CYCLES = 1024
) (
  input  logic        host_clk,
  input  logic        host_clk_90,
  input  logic        host_rst_n,

  // RGMII
  input  logic        rgmii_rxc,
  input  logic        rgmii_rx_ctl,
  input  logic [3:0]  rgmii_rxd,
  output logic        rgmii_txc,
  output logic        rgmii_tx_ctl,
  output logic [3:0]  rgmii_txd,

  // register bus
  output logic        bus_valid,
  output logic        bus_write,
  output logic [19:0] bus_address,
  output logic [63:0] bus_wdata,
  input  logic        bus_ready,
  input  logic        bus_response,
  input  logic [1:0]  bus_status,
  input  logic [63:0] bus_rdata,

  // status
  input  logic        reference_lost,
  input  logic [15:0] reference_losses,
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
  input  logic [23:0] capture_packets,

  output logic        command_executed,
  output logic        command_replayed,
  output logic        transmit_underrun
);

  logic       receive_valid, receive_error, transmit_valid;
  logic [7:0] receive_data, transmit_data;

  awg_rgmii rgmii (
    .host_clk, .host_clk_90,
    .rgmii_rxc, .rgmii_rx_ctl, .rgmii_rxd, .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd,
    .receive_valid, .receive_error, .receive_data,
    .transmit_valid, .transmit_data
  );

  awg_host_core #(
    .STATION_MAC(STATION_MAC), .STATION_IP(STATION_IP), .BROADCAST_CYCLES(BROADCAST_CYCLES),
    .MILLISECOND_CYCLES(MILLISECOND_CYCLES), .BUS_TIMEOUT_CYCLES(BUS_TIMEOUT_CYCLES)
  ) core (
    .host_clk, .host_rst_n,
    .receive_clk(rgmii_rxc), .receive_valid, .receive_error, .receive_data,
    .transmit_valid, .transmit_data, .transmit_underrun,
    .bus_valid, .bus_write, .bus_address, .bus_wdata,
    .bus_ready, .bus_response, .bus_status, .bus_rdata,
    .reference_lost, .reference_losses, .engine_in_reset, .channel_running,
    .readback_request, .readback_packet, .readback_ready, .readback_valid, .readback_data,
    .readback_last, .readback_refused,
    .capture_start, .capture_stop, .capture_running, .capture_full, .capture_packets,
    .command_executed, .command_replayed
  );

endmodule
