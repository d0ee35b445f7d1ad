// Speed bridge from the engine rows to one DAC port's two channels.
// Every row is written at its time, a quarter of row_time modulo 512, with a
// tag of its valid bit, epoch and upper time bits. The port reads the row of
// its own time base and sends a lane of it only when the tag matches, so a
// late or missing row gives zero and one underflow pulse per run of misses.
module awg_bridge
  import awg_pkg::*;
(
  input  logic            clk,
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

  // write side
  assign write_entry.valid    = 1'b1;
  assign write_entry.epoch    = row_epoch;
  assign write_entry.time_tag = row_time[15 -: TIME_TAG_BITS];
  assign write_entry.samples  = row_samples;

  // The memory reads with its output register (latency 2), because the
  // array's own clock-to-output leaves no room for the tag check at the port
  // rate. The address is registered from two ahead of the time base, which
  // holds while the time base counts and is checked against nothing
  // otherwise.
  logic [15:0]             ahead;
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
    .write_enable  (row_valid),
    .write_address (row_time[2 +: ADDRESS_BITS]),
    .write_data    (write_entry),
    .read_clk      (port_clk),
    .read_enable   (1'b1),
    .read_address  (read_address),
    .read_data     (read_entry)
  );

  // Checking starts when the time base passes L after a restart, because no
  // row can be due before then.
  logic started, checking;

  assign checking = time_running && (started || ahead == 16'(LATENCY));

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
    if (!port_rst_n) begin
      underflow <= 1'b0;
      matched   <= 1'b0;
    end else begin
      underflow <= expect_r.checking && !hit && matched;
      matched   <= hit;
    end

  for (genvar channel = 0; channel < 2; channel++) begin : g_channel
    logic [63:0] row;

    assign row = read_entry.samples[channel];

    always_ff @(posedge port_clk or negedge port_rst_n)
      if (!port_rst_n) sample[channel] <= '0;
      else             sample[channel] <= hit ? row[16*expect_r.lane +: 16] : 16'd0;
  end

endmodule
