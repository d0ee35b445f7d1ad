// Reference activity and PLL_REF lock, watched from the host clock
module awg_reference_monitor #(
  parameter int IDLE_LIMIT   = 38,
  parameter int SETTLE_LIMIT = 16384
) (
  input  logic ref_clk,
  input  logic ref_lock,

  input  logic host_clk,
  input  logic monitor_rst_n,
  input  logic restart_settle,

  output logic reference_lost,
  output logic reference_settled
);

  // Activity bit on the reference. The reference domain has no reset, so the
  // counter starts from its initial value.
  /* verilator lint_off PROCASSINIT */
  logic [2:0] ref_count = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge ref_clk)
    ref_count <= ref_count + 1'b1;

  // crossing into the host clock
  logic activity, lock;

  awg_sync_bit activity_sync (.clk(host_clk), .rst_n(monitor_rst_n), .d(ref_count[2]), .q(activity));
  awg_sync_bit lock_sync     (.clk(host_clk), .rst_n(monitor_rst_n), .d(ref_lock),     .q(lock));

  // loss after IDLE_LIMIT host cycles without a change
  logic                          activity_last;
  logic [$clog2(IDLE_LIMIT)-1:0] idle_count;
  logic                          idle;

  always_ff @(posedge host_clk or negedge monitor_rst_n)
    if (!monitor_rst_n) begin
      activity_last <= 1'b0;
      idle_count    <= '0;
      idle          <= 1'b1;
    end else begin
      activity_last <= activity;
      if (activity != activity_last) begin
        idle_count <= '0;
        idle       <= 1'b0;
      end else if (idle_count == $bits(idle_count)'(IDLE_LIMIT - 1)) begin
        idle <= 1'b1;
      end else begin
        idle_count <= idle_count + 1'b1;
      end
    end

  // settling after relock
  logic [$clog2(SETTLE_LIMIT)-1:0] settle_count;

  always_ff @(posedge host_clk or negedge monitor_rst_n)
    if (!monitor_rst_n) begin
      reference_lost    <= 1'b1;
      reference_settled <= 1'b0;
      settle_count      <= '0;
    end else begin
      reference_lost <= idle || !lock;
      if (idle || !lock || restart_settle) begin
        settle_count      <= '0;
        reference_settled <= 1'b0;
      end else if (settle_count == $bits(settle_count)'(SETTLE_LIMIT - 1)) begin
        reference_settled <= 1'b1;
      end else begin
        settle_count <= settle_count + 1'b1;
      end
    end

endmodule
