// Trace store: packer and SDRAM controller on the host clock
module awg_trace #(
  parameter int INIT_CYCLES = 25_000
) (
  input  logic        clk,
  input  logic        rst_n,

  // trace FIFO read side
  output logic        trace_read,
  input  logic [71:0] trace_data,
  input  logic        trace_empty,

  // host port
  input  logic        readback_request,
  input  logic [15:0] readback_packet,
  output logic        readback_ready,
  output logic        readback_valid,
  output logic [31:0] readback_data,
  output logic        readback_last,
  output logic        readback_refused,
  input  logic        capture_start,
  input  logic        capture_stop,
  output logic        capture_running,
  output logic        capture_full,
  output logic [23:0] capture_packets,

  // to awg_sdram_pins
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  output logic [3:0]  sdram_dqm,
  output logic [31:0] sdram_dq_out,
  output logic        sdram_dq_oe,
  input  logic [31:0] sdram_dq_in
);

  logic        pack_enable, pack_discard, pack_restart, pack_flush, pack_flushed;
  logic        word_valid, word_room;
  logic [31:0] word_data;

  awg_trace_packer packer (
    .clk, .rst_n,
    .enable(pack_enable), .discard(pack_discard), .restart(pack_restart), .flush(pack_flush), .flushed(pack_flushed),
    .fifo_read(trace_read), .fifo_data(trace_data), .fifo_empty(trace_empty),
    .word_room, .word_valid, .word_data
  );

  awg_sdram #(.INIT_CYCLES(INIT_CYCLES)) controller (
    .clk, .rst_n,
    .word_valid, .word_data, .word_room,
    .records_waiting(!trace_empty),
    .pack_enable, .pack_discard, .pack_restart, .pack_flush, .pack_flushed,
    .readback_request, .readback_packet, .readback_ready, .readback_valid,
    .readback_data, .readback_last, .readback_refused,
    .capture_start, .capture_stop, .capture_running, .capture_full, .capture_packets,
    .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq_out, .sdram_dq_oe, .sdram_dq_in
  );

endmodule
