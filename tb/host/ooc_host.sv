// Out-of-context top for everything that closes on the host clock beside the
// bus crossing: the host port with its register split, the trace FIFO and the
// trace store without its pins. With TRACE_STORE at 0 the trace store is left
// out and its side of the host port and the FIFO's read side go to the store
// ports, so the host port's own paths can be seen.
module ooc_host #(
  parameter bit TRACE_STORE = 1'b1
) (
  input  logic        host_clk,
  input  logic        host_clk_90,
  input  logic        host_rst_n,
  input  logic        monitor_rst_n,
  input  logic        engine_clk,
  input  logic        engine_rst_n,

  // RGMII
  input  logic        rgmii_rxc,
  input  logic        rgmii_rx_ctl,
  input  logic [3:0]  rgmii_rxd,
  output logic        rgmii_txc,
  output logic        rgmii_tx_ctl,
  output logic [3:0]  rgmii_txd,

  // engine bus, toward the crossing
  output logic        bus_valid,
  output logic        bus_write,
  output logic [19:0] bus_address,
  output logic [63:0] bus_wdata,
  input  logic        bus_ready,
  input  logic        bus_response,
  input  logic [1:0]  bus_status,
  input  logic [63:0] bus_rdata,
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

  // trace records on the engine clock
  input  logic        trace_valid,
  input  logic [67:0] trace_record,
  output logic        trace_dropped,

  // SDRAM, before the pin registers
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  output logic [3:0]  sdram_dqm,
  output logic [31:0] sdram_dq_out,
  output logic        sdram_dq_oe,
  input  logic [31:0] sdram_dq_in,

  // trace store side, used only without the trace store
  output logic        store_trace_empty,
  output logic [71:0] store_trace_data,
  input  logic        store_trace_read,
  output logic        store_readback_request,
  output logic [15:0] store_readback_packet,
  input  logic        store_readback_ready,
  input  logic        store_readback_valid,
  input  logic [31:0] store_readback_data,
  input  logic        store_readback_last,
  input  logic        store_readback_refused,
  output logic        store_capture_start,
  output logic        store_capture_stop,
  input  logic        store_capture_running,
  input  logic        store_capture_full,
  input  logic [23:0] store_capture_packets
);

  // trace FIFO
  logic        trace_read, trace_empty;
  logic [71:0] trace_data;

  awg_trace_fifo trace_fifo (
    .engine_clk, .engine_rst_n, .trace_valid, .trace_record, .trace_dropped,
    .host_clk, .host_rst_n, .read(trace_read),
    .read_valid(), .read_data(trace_data), .empty(trace_empty)
  );

  // trace store
  logic        readback_request, readback_ready, readback_valid, readback_last, readback_refused;
  logic [15:0] readback_packet;
  logic [31:0] readback_data;
  logic        capture_start, capture_stop, capture_running, capture_full;
  logic [23:0] capture_packets;

  if (TRACE_STORE) begin : g_store
    awg_trace trace_store (
      .clk(host_clk), .rst_n(host_rst_n),
      .trace_read, .trace_data, .trace_empty,
      .readback_request, .readback_packet, .readback_ready, .readback_valid,
      .readback_data, .readback_last, .readback_refused,
      .capture_start, .capture_stop, .capture_running, .capture_full, .capture_packets,
      .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n, .sdram_ba, .sdram_a,
      .sdram_dqm, .sdram_dq_out, .sdram_dq_oe, .sdram_dq_in
    );

    assign {store_trace_empty, store_trace_data, store_readback_request, store_readback_packet,
            store_capture_start, store_capture_stop} = '0;
  end else begin : g_ports
    assign trace_read        = store_trace_read;
    assign store_trace_empty = trace_empty;
    assign store_trace_data  = trace_data;

    assign store_readback_request = readback_request;
    assign store_readback_packet  = readback_packet;
    assign readback_ready         = store_readback_ready;
    assign readback_valid         = store_readback_valid;
    assign readback_data          = store_readback_data;
    assign readback_last          = store_readback_last;
    assign readback_refused       = store_readback_refused;
    assign store_capture_start    = capture_start;
    assign store_capture_stop     = capture_stop;
    assign capture_running        = store_capture_running;
    assign capture_full           = store_capture_full;
    assign capture_packets        = store_capture_packets;

    assign {sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_a,
            sdram_dqm, sdram_dq_out, sdram_dq_oe} = '0;
  end

  // host port
  awg_host_port host_port (
    .host_clk, .host_clk_90, .host_rst_n, .monitor_rst_n,
    .rgmii_rxc, .rgmii_rx_ctl, .rgmii_rxd, .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd,
    .bus_valid, .bus_write, .bus_address, .bus_wdata,
    .bus_ready, .bus_response, .bus_status, .bus_rdata,
    .engine_reset, .host_reset, .phy_reset_n,
    .reference_lost, .on_reference, .local_lock, .loss_count, .failure_count,
    .underflow_count_a, .underflow_count_b, .engine_in_reset, .channel_running,
    .readback_request, .readback_packet, .readback_ready, .readback_valid, .readback_data,
    .readback_last, .readback_refused,
    .capture_start, .capture_stop, .capture_running, .capture_full, .capture_packets
  );

endmodule
