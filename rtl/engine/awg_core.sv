// ASIC assembly: engine clock divider, engine and the two DAC port bridges
module awg_core
  import awg_pkg::*;
(
  input  logic                      port_clk_a,
  input  logic                      port_clk_b,
  input  logic                      clock_rst_n,
  input  logic                      rst_n,
  output logic                      engine_clk,

  input  logic                      hold,
  input  logic                      bus_valid,
  output logic                      bus_ready,
  input  logic                      bus_write,
  input  logic [19:0]               bus_address,
  input  logic [63:0]               bus_wdata,
  output logic                      bus_response,
  output logic [1:0]                bus_status,
  output logic [63:0]               bus_rdata,
  input  logic                      tick_valid,
  input  logic [15:0]               tick_time,
  input  logic [2:0]                tick_epoch,
  input  logic [3:0]                tick_trigger,
  input  logic [3:0]                tick_strobe,
  input  logic [1:0]                tick_state,
  input  logic                      tick_overrun,
  output logic                      trace_valid,
  output logic [67:0]               trace_record,
  output logic [CHANNELS-1:0][1:0]  channel_state,

  input  logic                      port_rst_n_a,
  input  logic [15:0]               time_base_a,
  input  logic [2:0]                epoch_a,
  input  logic                      time_running_a,
  input  logic                      local_clock_a,
  output logic [1:0][15:0]          sample_a,
  output logic                      underflow_a,

  input  logic                      port_rst_n_b,
  input  logic [15:0]               time_base_b,
  input  logic [2:0]                epoch_b,
  input  logic                      time_running_b,
  input  logic                      local_clock_b,
  output logic [1:0][15:0]          sample_b,
  output logic                      underflow_b
);

  // engine clock, port A clock divided by 4
  awg_cell_clock_divider #(
    .RATIO (4)
  ) u_divider (
    .clk         (port_clk_a),
    .rst_n       (clock_rst_n),
    .divided_clk (engine_clk)
  );

  // engine reset release
  (* async_reg = "true" *) logic [1:0] reset_sync;

  always_ff @(posedge engine_clk or negedge rst_n)
    if (!rst_n) reset_sync <= '0;
    else        reset_sync <= {reset_sync[0], 1'b1};

  // engine
  logic                            row_valid;
  logic [15:0]                     row_time;
  logic [2:0]                      row_epoch;
  logic [CHANNELS-1:0][63:0]       row_samples;

  awg_engine u_engine (
    .clk           (engine_clk),
    .rst_n         (reset_sync[1]),
    .hold          (hold),
    .bus_valid     (bus_valid),
    .bus_ready     (bus_ready),
    .bus_write     (bus_write),
    .bus_address   (bus_address),
    .bus_wdata     (bus_wdata),
    .bus_response  (bus_response),
    .bus_status    (bus_status),
    .bus_rdata     (bus_rdata),
    .tick_valid    (tick_valid),
    .tick_time     (tick_time),
    .tick_epoch    (tick_epoch),
    .tick_trigger  (tick_trigger),
    .tick_strobe   (tick_strobe),
    .tick_state    (tick_state),
    .tick_overrun  (tick_overrun),
    .row_valid     (row_valid),
    .row_time      (row_time),
    .row_epoch     (row_epoch),
    .row_samples   (row_samples),
    .trace_valid   (trace_valid),
    .trace_record  (trace_record),
    .channel_state (channel_state)
  );

  // port bridges
  awg_bridge u_bridge_a (
    .clk          (engine_clk),
    .hold         (hold),
    .row_valid    (row_valid),
    .row_time     (row_time),
    .row_epoch    (row_epoch),
    .row_samples  (row_samples[1:0]),
    .port_clk     (port_clk_a),
    .port_rst_n   (port_rst_n_a),
    .time_base    (time_base_a),
    .epoch        (epoch_a),
    .time_running (time_running_a),
    .local_clock  (local_clock_a),
    .sample       (sample_a),
    .underflow    (underflow_a)
  );

  awg_bridge u_bridge_b (
    .clk          (engine_clk),
    .hold         (hold),
    .row_valid    (row_valid),
    .row_time     (row_time),
    .row_epoch    (row_epoch),
    .row_samples  (row_samples[3:2]),
    .port_clk     (port_clk_b),
    .port_rst_n   (port_rst_n_b),
    .time_base    (time_base_b),
    .epoch        (epoch_b),
    .time_running (time_running_b),
    .local_clock  (local_clock_b),
    .sample       (sample_b),
    .underflow    (underflow_b)
  );

endmodule
