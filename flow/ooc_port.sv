// Out-of-context top for one DAC port, its inputs fed from pin-driven shift registers
module ooc_port (
  input  logic       ref_clk_p,
  input  logic       osc_25m,
  input  logic       trig_p,
  output logic [7:0] dac_a_d_p,
  output logic       dac_a_clk_p,
  output logic       dac_a_frame_p,
  output logic       led
);

  logic        engine_clk, host_clk, edge_clk, port_clk;
  logic        port_por_n, port_rst_n, time_running;
  logic [15:0] time_base;
  logic [7:0]  control;
  logic [135:0] row;

  awg_clock_tree tree (
    .ref_clk(ref_clk_p), .osc_clk(osc_25m),
    .select_local(control[0]), .edge_stop(control[1]), .divider_reset(control[2]), .align(control[3]),
    .engine_clk, .host_clk, .host_clk_90(), .edge_clk, .port_clk,
    .ref_lock(), .local_lock(), .host_lock()
  );

  // sequencer stand-in on the host clock
  always_ff @(posedge host_clk) control <= {control[6:0], trig_p};

  // row source on the engine clock
  always_ff @(posedge engine_clk) row <= {row[134:0], trig_p};

  awg_port_timing timing (
    .port_clk, .monitor_rst_n(control[4]), .port_reset(control[5]),
    .ref_clk(ref_clk_p), .check_request(control[6]), .check_done(), .check_pass(led),
    .port_por_n, .port_rst_n, .time_base, .time_running
  );

  awg_dac_port port (
    .port_clk, .edge_clk, .divider_reset(control[2]), .port_por_n, .port_rst_n, .time_base, .time_running,
    .epoch(row[134:132]), .port_local(control[0]),
    .engine_clk, .engine_hold(row[135]), .row_valid(row[131]), .row_time(row[130:115]), .row_epoch(row[114:112]),
    .row_samples({row[111:0], row[127:112]}),
    .underflow_count_gray(),
    .dac_d(dac_a_d_p), .dac_clk(dac_a_clk_p), .dac_frame(dac_a_frame_p)
  );

endmodule
