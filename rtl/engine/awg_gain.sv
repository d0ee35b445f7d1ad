// Mixer, gain, offset and saturation of one row, three cycles deep.
// Every lane uses two multipliers, the NCO mix and the gain. Lanes that no
// run covers bypass both and leave as zero, as does every lane of a
// disabled channel.
module awg_gain (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             enable,
  input  logic             mix_enable,
  input  logic [15:0]      gain,
  input  logic [15:0]      offset,
  input  logic [3:0]       covered,
  input  logic [63:0]      row,
  input  logic [3:0][15:0] cosine,
  output logic [63:0]      samples
);

  logic [3:0] covered_q, covered_r;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      covered_q <= '0;
      covered_r <= '0;
    end else begin
      covered_q <= covered;
      covered_r <= covered_q;
    end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic signed [15:0] sample, sample_q, mixed;
    logic signed [31:0] mix_product, gain_product;
    logic signed [15:0] mix_rounded;
    logic signed [17:0] scaled;
    logic signed [18:0] shifted;

    assign sample = row[16*lane +: 16];

    // mix
    always_ff @(posedge clk) begin
      sample_q    <= sample;
      mix_product <= sample * $signed(cosine[lane]);
    end

    assign mix_rounded = 16'((mix_product + 32'sd16384) >>> 15);
    assign mixed       = mix_enable ? mix_rounded : sample_q;

    // gain
    always_ff @(posedge clk)
      gain_product <= mixed * $signed(gain);

    assign scaled  = 18'((gain_product + 32'sd8192) >>> 14);
    assign shifted = 19'(scaled) + 19'($signed(offset));

    // offset and saturation
    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n)
        samples[16*lane +: 16] <= '0;
      else if (!enable || !covered_r[lane])
        samples[16*lane +: 16] <= '0;
      else if (shifted > 19'sd32767)
        samples[16*lane +: 16] <= 16'h7FFF;
      else if (shifted < -19'sd32768)
        samples[16*lane +: 16] <= 16'h8000;
      else
        samples[16*lane +: 16] <= shifted[15:0];
  end

endmodule
