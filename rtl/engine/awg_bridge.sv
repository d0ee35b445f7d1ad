// Speed bridge from the engine rows to one DAC port's two channels.
// Every row is written at its time, a quarter of row_time modulo 512, with a
// tag of its valid bit, epoch and upper time bits. The port reads the row of
// its own time base and sends a lane of it only when the tag matches, so a
// late or missing row gives zero and one underflow pulse per run of misses.
// In every cycle without a row the write side invalidates the row that would
// have come next, so no row outlives a lap of the 16-bit time base. A hold
// parks that invalidation at the row of time L, the first the port checks
// after its restart, and it sets off from there as the hold ends, so a run
// never reads a row written before its hold.
module awg_bridge
  import awg_pkg::*;
(
  input  logic            clk,
  input  logic            hold,
  input  logic            row_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]     row_time,      // a multiple of 4
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [2:0]      row_epoch,
  input  logic [1:0][63:0] row_samples,

  input  logic            port_clk,
  input  logic            port_rst_n,
  input  logic [15:0]     time_base,
  input  logic [2:0]      epoch,
  input  logic            time_running,
  input  logic            local_clock,
  output logic [1:0][15:0] sample,
  output logic            underflow
);

  localparam int ADDRESS_BITS = $clog2(BRIDGE_ROWS);
  localparam int TIME_TAG_BITS = 16 - ADDRESS_BITS - 2;

  typedef struct packed {
    logic                     valid;
    logic [2:0]               epoch;
    logic [TIME_TAG_BITS-1:0] time_tag;
    logic [1:0][63:0]         samples;
  } entry_t;

  entry_t write_entry, read_entry;

  // Row register, with no reset. The engine reset clears row_valid between
  // engine edges, so the row and hold are registered before the memory and
  // the write address is chosen from the registered valid bit. A reset at an
  // edge then leaves a row whole at its own address or marked invalid. The
  // samples and label come from registers that no reset clears.
  logic                     row_taken, hold_taken;
  logic [13:0]              time_taken;
  logic [2:0]               epoch_taken;
  logic [1:0][63:0]         samples_taken;

  always_ff @(posedge clk) begin
    row_taken     <= row_valid;
    hold_taken    <= hold;
    time_taken    <= row_time[15:2];
    epoch_taken   <= row_epoch;
    samples_taken <= row_samples;
  end

  // Write side. The scrub address follows the last row at one row per cycle,
  // the pace of the rows themselves, so it only reaches rows the port has
  // already read. It stays at the first row of a run for as long as hold is
  // high and leaves it when hold falls, a few cycles after the port's time
  // base restarts. The port reaches row L / 4 + k at 4k + L - 2, so the sweep
  // leads it by about L / 4 rows less those few cycles until the new run's
  // rows take over.
  // We park the sweep rather than let it run through the hold. Running, it
  // came round onto the row the port reads after a hold of about 480 cycles
  // (plus multiples of 512), and then kept in step with it, and the ECP5
  // blocks give unknown data for a read of a row the other clock writes.
  localparam logic [ADDRESS_BITS-1:0] FIRST_ROW = ADDRESS_BITS'(LATENCY / 4);

  logic [ADDRESS_BITS-1:0] write_address, scrub_address;

  assign write_address = row_taken ? time_taken[ADDRESS_BITS-1:0] : scrub_address;

  always_ff @(posedge clk)
    scrub_address <= hold_taken ? FIRST_ROW : write_address + 1'b1;

  assign write_entry.valid    = row_taken;
  assign write_entry.epoch    = epoch_taken;
  assign write_entry.time_tag = time_taken[13 -: TIME_TAG_BITS];
  assign write_entry.samples  = samples_taken;

  // The memory reads with its output register (latency 2), because the
  // array's own clock-to-output leaves no room for the tag check at the port
  // rate. The address is registered from two ahead of the time base, which
  // holds while the time base counts and is checked against nothing
  // otherwise.
  // Bits 10:2 of ahead are the row address, which is read a cycle earlier
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0]             ahead;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [ADDRESS_BITS-1:0] read_address;

  assign ahead = time_base + 16'd1;

  always_ff @(posedge port_clk)
    read_address <= 9'((time_base + 16'd2) >> 2);

  awg_cell_sram_1r1w_2clk #(
    .ADDR_WIDTH   (ADDRESS_BITS),
    .DATA_WIDTH   ($bits(entry_t)),
    .READ_LATENCY (2)
  ) u_buffer (
    .write_clk     (clk),
    .write_enable  (1'b1),
    .write_address (write_address),
    .write_data    (write_entry),
    .read_clk      (port_clk),
    .read_enable   (1'b1),
    .read_address  (read_address),
    .read_data     (read_entry)
  );

  // Checking starts when the time base passes L after a restart, because no
  // row can be due before then. No row is due while the port clock comes
  // from the local clock either, and local_clock changes only in port reset.
  logic started, checking;

  // The start compare takes the time base itself, because ahead's adder in
  // front of it made the longest port-clock path.
  assign checking = time_running && !local_clock && (started || time_base == 16'(LATENCY - 1));

  always_ff @(posedge port_clk or negedge port_rst_n)
    if (!port_rst_n) started <= 1'b0;
    else             started <= checking;

  // expected tag, two stages to meet the row
  typedef struct packed {
    logic                     checking;
    logic [2:0]               epoch;
    logic [TIME_TAG_BITS-1:0] time_tag;
    logic [1:0]               lane;
  } expect_t;

  expect_t expect_q, expect_r;

  always_ff @(posedge port_clk or negedge port_rst_n)
    if (!port_rst_n) begin
      expect_q <= '0;
      expect_r <= '0;
    end else begin
      expect_q <= {checking, epoch, ahead[15 -: TIME_TAG_BITS], ahead[1:0]};
      expect_r <= expect_q;
    end

  // tag check and lane select
  logic hit, matched;

  assign hit = expect_r.checking && read_entry.valid && read_entry.epoch == expect_r.epoch
            && read_entry.time_tag == expect_r.time_tag;

  always_ff @(posedge port_clk or negedge port_rst_n)
    if (!port_rst_n) matched <= 1'b0;
    else             matched <= hit;

  // The underflow pulse has no reset, because the port's count loads under it
  // and a port reset between edges could leave that count partly loaded. It
  // is low from the first edge of a port reset.
  always_ff @(posedge port_clk)
    underflow <= expect_r.checking && !hit && matched;

`ifndef SYNTHESIS
  // Old rows. A hit must read a row written since the port reset last ended
  // and less than a lap of the memory before, and never while on the local
  // clock. Every row written is stamped with counts of port cycles and port
  // resets, and the stamp follows the read pipeline.
  longint port_cycles, port_runs;
  longint written_at [BRIDGE_ROWS];
  longint written_in [BRIDGE_ROWS];
  longint stamp_word, stamp_read, run_word, run_read;
  logic [ADDRESS_BITS-1:0] address_word, address_read;

  initial begin
    port_cycles = 0;
    port_runs = 0;
  end

  always @(posedge port_clk) port_cycles <= port_cycles + 1;
  always @(posedge port_rst_n) port_runs <= port_runs + 1;

  always @(posedge clk)
    if (row_taken) begin
      written_at[write_address] <= port_cycles;
      written_in[write_address] <= port_runs;
    end

  always @(posedge port_clk) begin
    stamp_word   <= written_at[read_address];
    stamp_read   <= stamp_word;
    run_word     <= written_in[read_address];
    run_read     <= run_word;
    address_word <= read_address;
    address_read <= address_word;
    if (hit && local_clock)
      $error("%m: row %0d taken on the local clock", address_read);
    if (hit && run_read != port_runs)
      $error("%m: row %0d taken after a port reset that followed its write", address_read);
    if (hit && port_cycles - stamp_read >= 4 * BRIDGE_ROWS)
      $error("%m: row %0d taken %0d port cycles after its write", address_read, port_cycles - stamp_read);
  end
`endif

  for (genvar channel = 0; channel < 2; channel++) begin : g_channel
    logic [63:0] row;

    assign row = read_entry.samples[channel];

    always_ff @(posedge port_clk or negedge port_rst_n)
      if (!port_rst_n) sample[channel] <= '0;
      else             sample[channel] <= hit ? row[16*expect_r.lane +: 16] : 16'd0;
  end

endmodule
