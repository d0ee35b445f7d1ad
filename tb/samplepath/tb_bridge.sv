// Self-checking bridge test: rows written ahead of the port, gaps of missing
// rows over stale ones, and a restart of the time base in a new epoch
`timescale 1ns / 1ps

module tb_bridge;

  localparam int L = 128;

  logic             clk = 1'b0, port_clk = 1'b0, port_rst_n = 1'b0;
  logic             hold = 1'b0;
  logic             row_valid = 1'b0;
  logic [15:0]      row_time = '0;
  logic [2:0]       row_epoch = '0;
  logic [1:0][63:0] row_samples = '0;
  logic [15:0]      time_base = '0;
  logic [2:0]       epoch = '0;
  logic             time_running = 1'b0;
  logic             local_clock = 1'b0;
  logic [1:0][15:0] sample;
  logic             underflow;

  always #13.333 clk = !clk;
  always #3.333 port_clk = !port_clk;

  awg_bridge dut (.*);

  function automatic logic [15:0] code(input logic [15:0] moment, input int channel, input logic [2:0] era);
    return moment ^ 16'(channel << 14) ^ 16'(era << 11) ^ 16'h5A5A;
  endfunction

  // rows present by time, for the current epoch
  bit written [65536];
  int errors = 0, checked = 0, underflows = 0, expected_underflows = 0;
  int skip_first = -1, skip_last = -1;

  // port time base, held at zero while stopped
  always @(posedge port_clk)
    time_base <= time_running ? time_base + 16'd1 : 16'd0;

  task automatic run_time_base(input int cycles);
    @(negedge port_clk);
    time_running = 1'b1;
    repeat (cycles) @(negedge port_clk);
    time_running = 1'b0;
  endtask

  // engine rows, one per engine cycle, L ahead of the time base
  int row_next = 0;
  always @(posedge clk) begin
    row_valid <= 1'b0;
    if (time_running && row_next * 4 < time_base + 2 * L) begin
      logic [15:0]  moment;
      logic [127:0] flat;
      moment = 16'(row_next * 4 + L);
      if (!(row_next >= skip_first && row_next <= skip_last)) begin
        row_valid   <= 1'b1;
        row_time    <= moment;
        row_epoch   <= epoch;
        for (int channel = 0; channel < 2; channel++)
          for (int lane = 0; lane < 4; lane++)
            flat[64*channel + 16*lane +: 16] = code(moment + 16'(lane), channel, epoch);
        row_samples <= flat;
        for (int lane = 0; lane < 4; lane++) written[moment + lane] = 1'b1;
      end
      row_next++;
    end
  end

  // The sample is for time_base - 2. A miss after a hit owes one underflow
  // pulse.
  bit previous_hit = 1'b0;

  always @(posedge port_clk) begin
    #0.5;
    if (underflow) underflows++;
    if (time_running && time_base >= 3) begin
      logic [15:0] moment;
      logic        due, hit;
      moment = time_base - 16'd2;
      due = moment >= L;
      hit = due && written[moment];
      for (int channel = 0; channel < 2; channel++)
        if (sample[channel] !== (hit ? code(moment, channel, epoch) : 16'd0)) begin
          if (errors < 10) $display("tb_bridge: time %0d channel %0d sample %h", moment, channel, sample[channel]);
          errors++;
        end
      if (due && !hit && previous_hit) expected_underflows++;
      previous_hit = hit;
      checked++;
    end else previous_hit = 1'b0;
  end

  initial begin
    repeat (3) @(negedge port_clk);
    port_rst_n = 1'b1;

    skip_first = 700;
    skip_last  = 703;
    run_time_base(4000);

    repeat (20) @(negedge port_clk);
    epoch = 3'd1;
    foreach (written[i]) written[i] = 1'b0;
    row_next = 0;
    skip_first = 500;
    skip_last  = 500;
    run_time_base(3000);

    repeat (10) @(negedge port_clk);
    if (underflows != expected_underflows) begin
      $display("tb_bridge: %0d underflow pulses, expected %0d", underflows, expected_underflows);
      errors++;
    end
    $display("tb_bridge: %0d samples checked, %0d underflow pulses, %0d errors", checked, underflows, errors);
    if (errors != 0 || checked < 6000 || expected_underflows != 2) $fatal(1, "tb_bridge: FAIL");
    $finish;
  end

endmodule
