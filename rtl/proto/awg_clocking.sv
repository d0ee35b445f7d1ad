// Clocking unit: clock tree, reference monitor and port synchronization
module awg_clocking (
  input  logic       ref_clk,
  input  logic       osc_clk,

  output logic       engine_clk,
  output logic       host_clk,
  output logic       host_clk_90,
  output logic       edge_clk,
  output logic       port_clk,
  output logic       local_lock,
  output logic       monitor_rst_n,

  // port domains
  output logic       divider_reset,
  output logic       port_reset,
  output logic       port_local,
  output logic       check_request,
  output logic [2:0] epoch,
  input  logic       check_done,
  input  logic       check_pass,
  input  logic       check_refused,
  input  logic       resync_request,

  // engine and status, host clock
  output logic       hold,
  output logic       reference_lost,
  output logic       on_reference,
  output logic [7:0] loss_count,
  output logic [7:0] failure_count
);

  logic select_local, edge_stop, align, ref_lock, host_lock;

  awg_clock_tree tree (
    .ref_clk, .osc_clk,
    .select_local, .edge_stop, .divider_reset,
    .align,
    .engine_clk, .host_clk, .host_clk_90, .edge_clk, .port_clk,
    .ref_lock, .local_lock, .host_lock
  );

  // own reset, from power-on and PLL_HOST lock only
  awg_reset_sync monitor_reset (.clk(host_clk), .arst_n(host_lock), .rst_n(monitor_rst_n));

  logic reference_settled, restart_settle;

  awg_reference_monitor monitor (
    .ref_clk, .ref_lock, .host_clk, .monitor_rst_n, .restart_settle,
    .reference_lost, .reference_settled
  );

  // port and engine status into the host clock
  logic check_done_sync, check_pass_sync, check_refused_sync, resync_request_sync;

  awg_sync_bit done_sync   (.clk(host_clk), .rst_n(monitor_rst_n), .d(check_done),     .q(check_done_sync));
  awg_sync_bit pass_sync   (.clk(host_clk), .rst_n(monitor_rst_n), .d(check_pass),     .q(check_pass_sync));
  awg_sync_bit refuse_sync (.clk(host_clk), .rst_n(monitor_rst_n), .d(check_refused),  .q(check_refused_sync));
  awg_sync_bit resync_sync (.clk(host_clk), .rst_n(monitor_rst_n), .d(resync_request), .q(resync_request_sync));

  awg_port_sequencer sequencer (
    .host_clk, .monitor_rst_n,
    .reference_lost, .reference_settled,
    .check_done(check_done_sync), .check_pass(check_pass_sync), .check_refused(check_refused_sync),
    .resync_request(resync_request_sync),
    .select_local, .edge_stop, .divider_reset, .align,
    .port_reset, .check_request, .epoch, .hold,
    .restart_settle, .on_reference, .loss_count, .failure_count
  );

  // The select changes only while the port domain is in reset, so the port
  // takes it as a steady level.
  assign port_local = select_local;

endmodule
