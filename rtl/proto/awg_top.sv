// Prototype top level on the LFE5U-85F
module awg_top (
  // DAC port A, reference and trigger, bank 7
  output logic [7:0]  dac_a_d_p,
  output logic        dac_a_clk_p,
  output logic        dac_a_frame_p,
  input  logic        ref_clk_p,
  input  logic        trig_p,

  // readout state and strobe, bank 6
  input  logic [1:0]  readout_state_p,
  input  logic        readout_strobe_p,

  // DAC port B, bank 2
  output logic [7:0]  dac_b_d_p,
  output logic        dac_b_clk_p,
  output logic        dac_b_frame_p,

  // oscillator, host port and status
  input  logic        osc_25m,
  output logic        rgmii_txc,
  output logic        rgmii_tx_ctl,
  output logic [3:0]  rgmii_txd,
  input  logic        rgmii_rxc,
  input  logic        rgmii_rx_ctl,
  input  logic [3:0]  rgmii_rxd,
  output logic        mdc,
  inout  wire         mdio,
  output logic        phy_rst_n,
  input  logic        rst_n,
  output logic [3:0]  led,

  // SDRAM
  output logic        sdram_clk,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  output logic [3:0]  sdram_dqm,
  inout  wire  [31:0] sdram_dq
);

  // clocking unit
  logic       engine_clk, host_clk, host_clk_90;
  logic       edge_clk, port_clk;
  logic       local_lock, monitor_rst_n;
  logic       divider_reset, port_reset, port_local, check_request, check_done, check_pass, check_refused, hold;
  logic [2:0] epoch;
  logic       resync_request, reference_lost, on_reference;
  logic [7:0] loss_count, failure_count;

  awg_clocking clock_unit (
    .ref_clk(ref_clk_p), .osc_clk(osc_25m),
    .engine_clk, .host_clk, .host_clk_90,
    .edge_clk, .port_clk,
    .local_lock, .monitor_rst_n,
    .divider_reset, .port_reset, .port_local, .check_request, .epoch,
    .check_done, .check_pass, .check_refused, .resync_request,
    .hold, .reference_lost, .on_reference, .loss_count, .failure_count
  );

  // host resets
  logic host_reset, host_rst_n, engine_reset, engine_reset_granted;

  awg_reset_sync host_reset_sync (.clk(host_clk), .arst_n(rst_n && monitor_rst_n && !host_reset), .rst_n(host_rst_n));

  // engine resets and hold
  // The engine, the trigger stream's engine side and the bus crossing's
  // engine side all take hold from hold_sync. The stream is then cleared only
  // once the engine ignores its entries, and no request is left half taken.
  // The bus crossing also retimes engine_rst_n as a level.
  logic engine_arst_n, engine_por_n, engine_hold;
  /* verilator lint_off SYNCASYNCNET */
  logic engine_rst_n;
  /* verilator lint_on SYNCASYNCNET */

  assign engine_arst_n = monitor_rst_n && !engine_reset_granted;

  awg_reset_sync engine_reset_sync (.clk(engine_clk), .arst_n(engine_arst_n), .rst_n(engine_rst_n));
  awg_reset_sync engine_por_sync   (.clk(engine_clk), .arst_n(monitor_rst_n), .rst_n(engine_por_n));

  awg_sync_bit #(.RESET_VALUE(1'b1)) hold_sync (.clk(engine_clk), .rst_n(engine_por_n), .d(hold), .q(engine_hold));

  // port domain, shared by both DAC ports
  logic        port_por_n, port_rst_n, time_running;
  logic [15:0] time_base;

  awg_port_timing port_timing (
    .port_clk, .monitor_rst_n, .port_reset,
    .ref_clk(ref_clk_p), .check_request, .check_done, .check_pass, .check_refused,
    .port_por_n, .port_rst_n, .time_base, .time_running
  );

  // DAC ports, channels 0 and 1 on A, 2 and 3 on B
  logic             row_valid;
  logic [15:0]      row_time, underflow_gray_a, underflow_gray_b;
  logic [2:0]       row_epoch;
  logic [3:0][63:0] row_samples;

  awg_dac_port port_a (
    .port_clk, .edge_clk, .divider_reset, .port_por_n, .port_rst_n, .time_base, .time_running, .epoch, .port_local,
    .engine_clk, .engine_hold, .row_valid, .row_time, .row_epoch, .row_samples(row_samples[1:0]),
    .underflow_count_gray(underflow_gray_a),
    .dac_d(dac_a_d_p), .dac_clk(dac_a_clk_p), .dac_frame(dac_a_frame_p)
  );

  awg_dac_port port_b (
    .port_clk, .edge_clk, .divider_reset, .port_por_n, .port_rst_n, .time_base, .time_running, .epoch, .port_local,
    .engine_clk, .engine_hold, .row_valid, .row_time, .row_epoch, .row_samples(row_samples[3:2]),
    .underflow_count_gray(underflow_gray_b),
    .dac_d(dac_b_d_p), .dac_clk(dac_b_clk_p), .dac_frame(dac_b_frame_p)
  );

  // trigger stream
  logic        tick_valid;
  logic [15:0] tick_time;
  logic [2:0]  tick_epoch;
  logic [3:0]  tick_trigger;
  logic [3:0]  tick_strobe;
  logic [1:0]  tick_state;
  logic        tick_overrun;

  awg_trigger_stream trigger_stream (
    .port_clk, .port_rst_n, .trigger_pin(trig_p), .time_base, .time_running, .epoch,
    .readout_state_pin(readout_state_p), .readout_strobe_pin(readout_strobe_p),
    .engine_clk, .engine_por_n, .engine_rst_n, .engine_hold,
    .tick_valid, .tick_time, .tick_epoch, .tick_trigger, .resync_request,
    .tick_strobe, .tick_state, .tick_overrun
  );

  // host bus into the engine
  logic        bus_valid, bus_write, bus_ready, bus_response;
  logic [19:0] bus_address;
  logic [63:0] bus_wdata, bus_rdata;
  logic [1:0]  bus_status;

  logic        engine_valid, engine_write, engine_ready, engine_response;
  logic [19:0] engine_address;
  logic [63:0] engine_wdata, engine_rdata;
  logic [1:0]  engine_status;

  logic engine_blocked;

  awg_bus_crossing bus_crossing (
    .host_clk, .host_rst_n, .monitor_rst_n, .engine_reset_request(engine_reset), .hold, .engine_reset_granted,
    .engine_blocked,
    .bus_valid, .bus_write, .bus_address, .bus_wdata,
    .bus_ready, .bus_response, .bus_status, .bus_rdata,
    .engine_clk, .engine_por_n, .engine_rst_n, .engine_hold,
    .engine_valid, .engine_ready, .engine_write, .engine_address, .engine_wdata,
    .engine_response, .engine_status, .engine_rdata
  );

  // engine
  logic             trace_valid;
  logic [67:0]      trace_record;
  logic [3:0][1:0]  channel_state;

  awg_engine engine (
    .clk(engine_clk), .rst_n(engine_rst_n), .hold(engine_hold),
    .bus_valid(engine_valid), .bus_ready(engine_ready), .bus_write(engine_write),
    .bus_address(engine_address), .bus_wdata(engine_wdata),
    .bus_response(engine_response), .bus_status(engine_status), .bus_rdata(engine_rdata),
    .tick_valid, .tick_time, .tick_epoch, .tick_trigger,
    .tick_strobe, .tick_state, .tick_overrun,
    .row_valid, .row_time, .row_epoch, .row_samples,
    .trace_valid, .trace_record, .channel_state
  );

  // The engine reset clears trace_valid between engine edges. Records are
  // retimed twice, and one goes on only if the engine reset is still
  // released an edge after it was taken, so no record taken at the edge of a
  // reset reaches the FIFO.
  logic        trace_taken, trace_kept;
  logic [67:0] trace_record_taken, trace_record_kept;

  always_ff @(posedge engine_clk or negedge engine_por_n)
    if (!engine_por_n) begin
      trace_taken <= 1'b0;
      trace_kept  <= 1'b0;
    end else begin
      trace_taken <= trace_valid;
      trace_kept  <= trace_taken && engine_rst_n;
    end

  always_ff @(posedge engine_clk) begin
    trace_record_taken <= trace_record;
    trace_record_kept  <= trace_record_taken;
  end

  // The FIFO's write side takes the engine's power-on reset and not the
  // engine reset. A write pointer cleared under entries that the host side
  // still counts would make old entries look new.
  logic        trace_read, trace_empty;
  logic [71:0] trace_data;

  // The drop flag and read_valid serve the testbench, the trace store reads
  // the FIFO by its empty flag.
  /* verilator lint_off PINCONNECTEMPTY */
  awg_trace_fifo trace_fifo (
    .engine_clk, .engine_rst_n(engine_por_n), .trace_valid(trace_kept), .trace_record(trace_record_kept),
    .trace_dropped(),
    .host_clk, .host_rst_n, .read(trace_read),
    .read_valid(), .read_data(trace_data), .empty(trace_empty)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // underflow counts into the host clock
  logic [15:0] underflow_sync_a, underflow_sync_b, underflow_count_a, underflow_count_b;

  awg_sync_bit #(.WIDTH(16)) underflow_a_sync (.clk(host_clk), .rst_n(monitor_rst_n), .d(underflow_gray_a), .q(underflow_sync_a));
  awg_sync_bit #(.WIDTH(16)) underflow_b_sync (.clk(host_clk), .rst_n(monitor_rst_n), .d(underflow_gray_b), .q(underflow_sync_b));

  always_comb
    for (int i = 0; i < 16; i++) begin
      underflow_count_a[i] = ^(underflow_sync_a >> i);
      underflow_count_b[i] = ^(underflow_sync_b >> i);
    end

  // channel states into the host clock
  logic [3:0] channel_running, channel_faulted, running_sync;

  always_ff @(posedge engine_clk or negedge engine_rst_n)
    if (!engine_rst_n) begin
      channel_running <= '0;
      channel_faulted <= '0;
    end else
      for (int ch = 0; ch < 4; ch++) begin
        channel_running[ch] <= channel_state[ch] == 2'd2;
        channel_faulted[ch] <= channel_state[ch] == 2'd3;
      end

  awg_sync_bit #(.WIDTH(4)) running_host_sync (.clk(host_clk), .rst_n(host_rst_n), .d(channel_running), .q(running_sync));

  // trace store
  logic        readback_request, readback_ready, readback_valid, readback_last, readback_refused;
  logic [15:0] readback_packet;
  logic [31:0] readback_data;
  logic        capture_start, capture_stop, capture_running, capture_full;
  logic [23:0] capture_packets;

  logic        sdram_cke_out, sdram_cs_n_out, sdram_ras_n_out, sdram_cas_n_out, sdram_we_n_out, sdram_dq_oe;
  logic [1:0]  sdram_ba_out;
  logic [12:0] sdram_a_out;
  logic [3:0]  sdram_dqm_out;
  logic [31:0] sdram_dq_out, sdram_dq_in;

  awg_trace trace_store (
    .clk(host_clk), .rst_n(host_rst_n),
    .trace_read, .trace_data, .trace_empty,
    .readback_request, .readback_packet, .readback_ready, .readback_valid,
    .readback_data, .readback_last, .readback_refused,
    .capture_start, .capture_stop, .capture_running, .capture_full, .capture_packets,
    .sdram_cke(sdram_cke_out), .sdram_cs_n(sdram_cs_n_out), .sdram_ras_n(sdram_ras_n_out),
    .sdram_cas_n(sdram_cas_n_out), .sdram_we_n(sdram_we_n_out), .sdram_ba(sdram_ba_out), .sdram_a(sdram_a_out),
    .sdram_dqm(sdram_dqm_out), .sdram_dq_out, .sdram_dq_oe, .sdram_dq_in
  );

  awg_sdram_pins trace_pins (
    .host_clk, .host_clk_90,
    .cke(sdram_cke_out), .cs_n(sdram_cs_n_out), .ras_n(sdram_ras_n_out), .cas_n(sdram_cas_n_out),
    .we_n(sdram_we_n_out), .ba(sdram_ba_out), .a(sdram_a_out), .dqm(sdram_dqm_out),
    .dq_out(sdram_dq_out), .dq_oe(sdram_dq_oe), .dq_in(sdram_dq_in),
    .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq
  );

  // host port, with management and PHY reset pins beside it
  logic phy_reset_n;

  awg_host_port host_port (
    .host_clk, .host_clk_90, .host_rst_n, .monitor_rst_n,
    .rgmii_rxc, .rgmii_rx_ctl, .rgmii_rxd, .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd,
    .bus_valid, .bus_write, .bus_address, .bus_wdata,
    .bus_ready, .bus_response, .bus_status, .bus_rdata,
    .engine_reset, .host_reset, .phy_reset_n,
    .reference_lost, .on_reference, .local_lock, .loss_count, .failure_count,
    .underflow_count_a, .underflow_count_b, .engine_in_reset(engine_blocked), .channel_running(running_sync),
    .readback_request, .readback_packet, .readback_ready, .readback_valid, .readback_data,
    .readback_last, .readback_refused,
    .capture_start, .capture_stop, .capture_running, .capture_full, .capture_packets
  );

  awg_host_pins host_pins (.phy_reset_n, .mdc, .mdio, .phy_rst_n);

  // status LEDs
  assign led = {|channel_faulted, |channel_running, reference_lost, on_reference};

endmodule
