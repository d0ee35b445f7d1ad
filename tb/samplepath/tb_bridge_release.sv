// Bridge over many releases, with the engine late with the first rows of a run
// and after long holds
`timescale 1ns / 1ps

module tb_bridge_release;

  localparam string BENCH = "tb_bridge_release";
  localparam bit HOLD_AT_START = 1'b1;
  localparam int FIRST_EPOCH = 3;
  localparam int LONG_HOLDS = 16;
  localparam int RUNS = 17 + LONG_HOLDS;

  // Engine timing: the row of entry k is written once the time base reaches
  // 4k + ENTRY_DELAY, rows already in the pipeline go on for IN_FLIGHT engine
  // cycles after the hold, and a synchronization holds for SYNC_CYCLES.
  localparam int ENTRY_DELAY = 40;
  localparam int IN_FLIGHT   = 9;
  localparam int SYNC_CYCLES = 24;

  // Holds of 484 to 499 engine cycles, after which the engine's first rows
  // come only once checking has started. A sweep left running through the
  // hold after its last row in flight meets the row the port reads after a
  // hold of about 491 cycles.
  localparam int LONG_HOLD = 484;

  `include "bridge_bench.svh"

  // codes carry the run, so a row of an earlier run shows as a mismatch
  function automatic logic [15:0] code(input logic [15:0] moment, input int channel);
    return moment ^ 16'(channel << 14) ^ 16'(run << 9) ^ 16'h5A5A;
  endfunction

  // engine rows
  int entry_next = 0, entry_last = -1, in_flight = 0;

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

  // One run of the time base: the engine takes entries first to last, and the
  // port runs until the last row has been read and a little more. The
  // synchronization then raises hold and the port reset together.
  task automatic run_once(input int first, input int last, input int hold_cycles);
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
    repeat (hold_cycles) @(negedge clk);
    in_flight = 0;
    epoch = epoch + 3'd1;
    run++;
  endtask

  // Run 0 starts with its first entry and leaves rows up to time 1,412 in its
  // epoch. Every later run is short, takes its first entry six entries late
  // and ends near row 130, so rows 32 to 37 of run 0 stay in the memory, and
  // the runs 8 and 16 releases later are in the same epoch again. Runs 17 to
  // 32 follow the long holds and take their first entry at 40.
  initial begin
    repeat (SYNC_CYCLES) @(negedge clk);
    run_once(0, 320, SYNC_CYCLES);
    for (int later = 1; later < 16; later++) run_once(6, 100, SYNC_CYCLES);
    run_once(6, 100, LONG_HOLD);
    for (int extra = 1; extra < LONG_HOLDS; extra++) run_once(40, 100, LONG_HOLD + extra);
    run_once(40, 100, SYNC_CYCLES);

    repeat (10) @(negedge port_clk);
    check_underflows();
    $display("tb_bridge_release: %0d runs, %0d samples checked, %0d old samples, %0d underflow pulses, %0d errors",
             RUNS, checked, stale, underflows, errors);
    if (errors != 0 || expected_underflows != RUNS) $fatal(1, "tb_bridge_release: FAIL");
    $finish;
  end

endmodule
