// Bridge over many releases, with the engine late with the first rows of a run
`timescale 1ns / 1ps

module tb_bridge_release;

  localparam int L = 128;
  localparam int RUNS = 17;
  localparam int FIRST_EPOCH = 3;

  // Engine timing: the row of entry k is written once the time base reaches
  // 4k + ENTRY_DELAY, rows already in the pipeline go on for IN_FLIGHT engine
  // cycles after the hold, and a synchronization holds for SYNC_CYCLES.
  localparam int ENTRY_DELAY = 40;
  localparam int IN_FLIGHT   = 9;
  localparam int SYNC_CYCLES = 24;

  logic             clk = 1'b0, port_clk = 1'b0, port_rst_n = 1'b0;
  logic             hold = 1'b1;
  logic             row_valid = 1'b0;
  logic [15:0]      row_time = '0;
  logic [2:0]       row_epoch = '0;
  logic [1:0][63:0] row_samples = '0;
  logic [15:0]      time_base = '0;
  logic [2:0]       epoch = 3'(FIRST_EPOCH);
  logic             time_running = 1'b0;
  logic             local_clock = 1'b0;
  logic [1:0][15:0] sample;
  logic             underflow;

  always #13.333 clk = !clk;
  always #3.333 port_clk = !port_clk;

  awg_bridge dut (.*);

  // codes carry the run, so a row of an earlier run shows as a mismatch
  function automatic logic [15:0] code(input logic [15:0] moment, input int channel, input int run);
    return moment ^ 16'(channel << 14) ^ 16'(run << 9) ^ 16'h5A5A;
  endfunction

  // rows written in the current run, by time
  bit written [65536];
  int run = 0;
  int errors = 0, checked = 0, stale = 0, underflows = 0, expected_underflows = 0;

  always @(posedge port_clk)
    time_base <= time_running ? time_base + 16'd1 : 16'd0;

  // engine rows
  int entry_next = 0, entry_last = -1, in_flight = 0;

  task automatic write_row(input int entry);
    logic [15:0]  moment;
    logic [127:0] flat;
    moment = 16'(entry * 4 + L);
    row_valid <= 1'b1;
    row_time  <= moment;
    row_epoch <= epoch;
    for (int channel = 0; channel < 2; channel++)
      for (int lane = 0; lane < 4; lane++)
        flat[64*channel + 16*lane +: 16] = code(moment + 16'(lane), channel, run);
    row_samples <= flat;
    for (int lane = 0; lane < 4; lane++) written[moment + lane] = 1'b1;
  endtask

  always @(posedge clk) begin
    row_valid <= 1'b0;
    if (!hold && time_running && entry_next <= entry_last && time_base >= 16'(4 * entry_next + ENTRY_DELAY)) begin
      write_row(entry_next);
      entry_next++;
    end else if (hold && in_flight > 0 && entry_next <= entry_last) begin
      write_row(entry_next);
      entry_next++;
      in_flight--;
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
        if (sample[channel] !== (hit ? code(moment, channel, run) : 16'd0)) begin
          if (errors < 12)
            $display("tb_bridge_release: run %0d epoch %0d time %0d channel %0d sample %h, expected %h",
                     run, epoch, moment, channel, sample[channel], hit ? code(moment, channel, run) : 16'd0);
          errors++;
          if (!hit) stale++;
        end
      if (due && !hit && previous_hit) expected_underflows++;
      previous_hit = hit;
      checked++;
    end else previous_hit = 1'b0;
  end

  // One run of the time base: the engine takes entries first to last, and the
  // port runs until the last row has been read and a little more. The
  // synchronization then raises hold and the port reset together.
  task automatic run_once(input int first, input int last);
    foreach (written[i]) written[i] = 1'b0;
    entry_next = first;
    entry_last = last;
    @(negedge port_clk);
    port_rst_n = 1'b1;
    time_running = 1'b1;
    hold = 1'b0;
    while (time_base < 16'(4 * last + L + 40)) @(negedge port_clk);

    in_flight = IN_FLIGHT;
    entry_last = last + IN_FLIGHT;
    hold = 1'b1;
    port_rst_n = 1'b0;
    time_running = 1'b0;
    repeat (SYNC_CYCLES) @(negedge clk);
    in_flight = 0;
    epoch = epoch + 3'd1;
    run++;
  endtask

  // Run 0 starts with its first entry and leaves rows up to time 1,412 in its
  // epoch. Every later run is short, takes its first entry six entries late
  // and ends near row 130, so rows 32 to 37 of run 0 stay in the memory, and
  // the runs 8 and 16 releases later are in the same epoch again.
  initial begin
    repeat (SYNC_CYCLES) @(negedge clk);
    run_once(0, 320);
    for (int later = 1; later < RUNS; later++) run_once(6, 100);

    repeat (10) @(negedge port_clk);
    if (underflows != expected_underflows) begin
      $display("tb_bridge_release: %0d underflow pulses, expected %0d", underflows, expected_underflows);
      errors++;
    end
    $display("tb_bridge_release: %0d runs, %0d samples checked, %0d old samples, %0d underflow pulses, %0d errors",
             RUNS, checked, stale, underflows, errors);
    if (errors != 0 || expected_underflows != RUNS) $fatal(1, "tb_bridge_release: FAIL");
    $finish;
  end

endmodule
