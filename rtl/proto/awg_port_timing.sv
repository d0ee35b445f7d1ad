// Port domain: reset, time base and the phase check against the reference
module awg_port_timing #(
  parameter logic REF_PHASE = 1'b1
) (
  input  logic        port_clk,
  input  logic        monitor_rst_n,
  input  logic        port_reset,

  input  logic        ref_clk,
  input  logic        check_request,
  output logic        check_done,
  output logic        check_pass,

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

  // phase check, 16 samples of the reference on the port clock
  logic       check_request_sync, reference_sample, check_matched;
  logic [4:0] check_count;

  awg_sync_bit request_sync   (.clk(port_clk), .rst_n(port_por_n), .d(check_request), .q(check_request_sync));
  awg_sync_bit reference_sync (.clk(port_clk), .rst_n(port_por_n), .d(ref_clk),       .q(reference_sample));

  // check_pass settles a cycle before check_done rises
  always_ff @(posedge port_clk or negedge port_por_n)
    if (!port_por_n) begin
      check_count   <= '0;
      check_matched <= 1'b1;
      check_done    <= 1'b0;
    end else if (!check_request_sync) begin
      check_count   <= '0;
      check_matched <= 1'b1;
      check_done    <= 1'b0;
    end else if (check_count != 5'd16) begin
      check_count   <= check_count + 1'b1;
      check_matched <= check_matched && reference_sample == REF_PHASE;
    end else begin
      check_done <= 1'b1;
    end

  assign check_pass = check_matched;

endmodule
