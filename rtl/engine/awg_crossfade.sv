// Crossfade of a new word with the continuation of the segment it follows.
// Each lane takes the difference of the two samples, scales it by the exact
// window weight in one multiplier and adds it back to the old sample with
// floor rounding. The result is ready two cycles after the words.
module awg_crossfade (
  input  logic        clk,
  input  logic        blend,
  input  logic [1:0]  window,
  input  logic [1:0]  blend_word,
  input  logic [63:0] primary,
  input  logic [63:0] continuation,
  output logic [63:0] word
);

  logic        blend_q;
  logic [63:0] primary_q, continuation_q;

  always_ff @(posedge clk) begin
    blend_q        <= blend;
    primary_q      <= primary;
    continuation_q <= continuation;
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic signed [15:0] new_sample, old_sample;
    logic signed [16:0] difference;
    logic        [4:0]  odd;
    logic signed [15:0] weight;
    logic signed [32:0] product;
    logic signed [15:0] delta;

    assign new_sample = primary[16*lane +: 16];
    assign old_sample = continuation[16*lane +: 16];
    assign difference = 17'(new_sample) - 17'(old_sample);

    // weight (2s + 1) * 16384 / 4W, with s = 4 * blend_word + lane
    assign odd = {blend_word, 2'(lane), 1'b1};
    always_comb
      case (window)
        2'd1:    weight = 16'(odd) << 12;
        2'd2:    weight = 16'(odd) << 11;
        default: weight = 16'(odd) << 10;
      endcase

    always_ff @(posedge clk)
      product <= difference * weight;

    assign delta = 16'((product + 33'sd16384) >>> 15);

    always_ff @(posedge clk)
      word[16*lane +: 16] <= blend_q ? continuation_q[16*lane +: 16] + delta
                                     : primary_q[16*lane +: 16];
  end

endmodule
