// DAC port receiver. It samples every pin half a bit time after each edge of
// the port's clock pair, finds the frame pattern 1100 and rebuilds the two
// codes of each port cycle. Each decoded cycle is stamped with the port's time
// base, the reference cycle and the time at which its bit time 0 began.
`timescale 1ps / 1ps

module dac_receiver #(
  parameter realtime SAMPLE_DELAY = 833.0
) (
  input  logic [7:0]  data,
  input  logic        frame,
  input  logic        clock,
  input  logic [15:0] time_base,
  input  longint      reference_cycles,
  input  longint      reference_edge
);

  // last decoded port cycle
  logic [15:0] low_code = '0;
  logic [15:0] high_code = '0;
  logic [15:0] label = '0;
  longint      cycle_reference = 0;
  longint      cycle_time = 0;
  longint      cycle_phase = 0;
  int unsigned cycles = 0;
  int unsigned framing_errors = 0;
  int unsigned unknown_bits = 0;

  // bit history, index 3 newest
  logic [7:0]  data_bits [4];
  logic [3:0]  frame_bits = '0;
  logic [3:0]  clock_bits = '0;
  longint      start_times [4];
  longint      start_references [4];
  longint      start_edges [4];
  logic [15:0] start_labels [4];
  bit          aligned = 1'b0;
  int          since_frame = 0;

  longint      edge_time;
  longint      last_edge_time = 0;
  longint      edge_reference;
  longint      edge_reference_time;
  logic [15:0] edge_label;

  initial
    for (int k = 0; k < 4; k++) data_bits[k] = '0;

  always @(clock) begin
    edge_time = longint'($realtime);
    edge_reference = reference_cycles;
    edge_reference_time = reference_edge;
    edge_label = time_base;

    // a stopped clock is not a framing error
    if (edge_time - last_edge_time > 3000) begin
      aligned = 1'b0;
      since_frame = 0;
    end
    last_edge_time = edge_time;
    #(SAMPLE_DELAY);

    if ($isunknown({data, frame, clock})) unknown_bits = unknown_bits + 1;
    for (int k = 0; k < 3; k++) begin
      data_bits[k] = data_bits[k + 1];
      start_times[k] = start_times[k + 1];
      start_references[k] = start_references[k + 1];
      start_edges[k] = start_edges[k + 1];
      start_labels[k] = start_labels[k + 1];
    end
    data_bits[3] = data;
    frame_bits = {frame === 1'b1, frame_bits[3:1]};
    clock_bits = {clock === 1'b1, clock_bits[3:1]};
    start_times[3] = edge_time;
    start_references[3] = edge_reference;
    start_edges[3] = edge_reference_time;
    start_labels[3] = edge_label;
    since_frame = since_frame + 1;

    // frame 1100 and clock 1010 in bit times 0 to 3
    if (frame_bits == 4'b0011 && clock_bits == 4'b0101) begin
      if (aligned && since_frame != 4) begin
        framing_errors = framing_errors + 1;
        if ($test$plusargs("framing_trace")) $display("%m: frame after %0d bits at %0t", since_frame, $realtime);
      end
      for (int i = 0; i < 8; i++) begin
        low_code[i]      = data_bits[0][i];
        low_code[i + 8]  = data_bits[1][i];
        high_code[i]     = data_bits[2][i];
        high_code[i + 8] = data_bits[3][i];
      end
      label = start_labels[0];
      cycle_reference = start_references[0];
      cycle_time = start_times[0];
      cycle_phase = start_times[0] - start_edges[0];
      aligned = 1'b1;
      since_frame = 0;
      cycles = cycles + 1;
    end else if (aligned && since_frame >= 4) begin
      framing_errors = framing_errors + 1;
      if ($test$plusargs("framing_trace"))
        $display("%m: no frame at %0t, frame bits %b clock bits %b", $realtime, frame_bits, clock_bits);
      aligned = 1'b0;
    end
  end

endmodule
