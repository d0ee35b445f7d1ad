// Port domain: reset, time base and the phase check against the reference
module awg_port_timing #(
  parameter logic REF_PHASE     = 1'b1,
  parameter int   CHECK_SAMPLES = 64
) (
  input  logic        port_clk,
  input  logic        monitor_rst_n,
  input  logic        port_reset,

  input  logic        ref_clk,
  input  logic        check_request,
  output logic        check_done,
  output logic        check_pass,
  output logic        check_refused,

  output logic        port_por_n,
  output logic        port_rst_n,
  output logic [15:0] time_base,
  output logic        time_running
);

  awg_reset_sync por_sync   (.clk(port_clk), .arst_n(monitor_rst_n), .rst_n(port_por_n));
  awg_reset_sync reset_sync (.clk(port_clk), .arst_n(monitor_rst_n && !port_reset), .rst_n(port_rst_n));

  // time base, leaving zero on the cycle after the reset ends
  always_ff @(posedge port_clk or negedge port_rst_n)
    if (!port_rst_n) begin
      time_running <= 1'b0;
      time_base    <= '0;
    end else begin
      time_running <= 1'b1;
      if (time_running) time_base <= time_base + 1'b1;
    end

  // Phase check. All samples at REF_PHASE pass and all at the other level ask
  // for a slip. A mix means the sample point lies within the jitter of a
  // reference edge, and the check refuses rather than pick a phase that the
  // next relock might not pick. reference_sync.meta is the sampling flop, whose
  // routed sample point the flow reports, so it keeps its name.
  logic check_request_sync, reference_sample, seen_expected, seen_other, result_ready;
  logic [$clog2(CHECK_SAMPLES + 1)-1:0] check_count;

  awg_sync_bit request_sync   (.clk(port_clk), .rst_n(port_por_n), .d(check_request), .q(check_request_sync));
  awg_sync_bit reference_sync (.clk(port_clk), .rst_n(port_por_n), .d(ref_clk),       .q(reference_sample));

  // Pass and refusal are registered, because each crosses to the host clock
  // through its own synchronizer, and they settle a cycle before check_done
  // rises so the host never sees done with a stale result.
  always_ff @(posedge port_clk or negedge port_por_n)
    if (!port_por_n) begin
      check_count   <= '0;
      seen_expected <= 1'b0;
      seen_other    <= 1'b0;
      result_ready  <= 1'b0;
      check_pass    <= 1'b0;
      check_refused <= 1'b0;
      check_done    <= 1'b0;
    end else if (!check_request_sync) begin
      check_count   <= '0;
      seen_expected <= 1'b0;
      seen_other    <= 1'b0;
      result_ready  <= 1'b0;
      check_pass    <= 1'b0;
      check_refused <= 1'b0;
      check_done    <= 1'b0;
    end else if (check_count != $bits(check_count)'(CHECK_SAMPLES)) begin
      check_count <= check_count + 1'b1;
      if (reference_sample == REF_PHASE) seen_expected <= 1'b1;
      else                               seen_other    <= 1'b1;
    end else if (!result_ready) begin
      result_ready  <= 1'b1;
      check_pass    <= seen_expected && !seen_other;
      check_refused <= seen_expected && seen_other;
    end else begin
      check_done <= 1'b1;
    end

endmodule
