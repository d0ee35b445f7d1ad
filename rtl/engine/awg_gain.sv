// Mixer, gain, offset and saturation of one row, four cycles deep.
// Every lane forms a * cos - b * sin in two multipliers side by side,
// saturates it and scales it in a third. The in-phase row a is the lead's and
// the quadrature row b the partner's, or zero outside a pair. Lanes that no run
// covers leave as the idle level (the offset while paired, else zero), and a
// row whose entry found the channel gated leaves as zero.
module awg_gain (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             enable,       // the row's entry found the clock gate open
  input  logic             mix_enable,
  input  logic             paired,
  input  logic             follow,       // own sample is the quadrature one
  input  logic [15:0]      gain,
  input  logic [15:0]      offset,
  input  logic [3:0]       covered,
  input  logic [63:0]      in_phase,
  input  logic [63:0]      quadrature,
  input  logic [3:0][15:0] sine,
  input  logic [3:0][15:0] cosine,
  output logic [63:0]      samples
);

  logic [3:0]  covered_q, covered_r, covered_s;
  logic        paired_q;
  logic [15:0] offset_q;

  // A pairs or offset write lands in its register in its own cycle, but the
  // row that leaves next keeps the old level, so both are taken a cycle late.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      paired_q <= 1'b0;
      offset_q <= '0;
    end else begin
      paired_q <= paired;
      offset_q <= offset;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      covered_q <= '0;
      covered_r <= '0;
      covered_s <= '0;
    end else begin
      covered_q <= covered;
      covered_r <= covered_q;
      covered_s <= covered_r;
    end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic signed [15:0] a, b, own_q, mixed;
    logic signed [31:0] cosine_product, sine_product, gain_product;
    logic signed [31:0] difference;
    logic signed [16:0] mix_rounded;
    logic signed [17:0] scaled;
    logic signed [18:0] shifted;

    assign a = in_phase[16*lane +: 16];
    assign b = quadrature[16*lane +: 16];

    // products
    always_ff @(posedge clk) begin
      own_q          <= follow ? b : a;
      cosine_product <= a * $signed(cosine[lane]);
      sine_product   <= b * $signed(sine[lane]);
    end

    // The difference reaches 2,147,434,496 after rounding, which still fits
    // 32 bits, but its quotient needs 17 before the saturation.
    assign difference  = cosine_product - sine_product + 32'sd16384;
    assign mix_rounded = 17'(difference >>> 15);

    always_ff @(posedge clk)
      if (!mix_enable)                 mixed <= own_q;
      else if (mix_rounded > 17'sd32767)  mixed <= 16'sh7FFF;
      else if (mix_rounded < -17'sd32768) mixed <= 16'sh8000;
      else                             mixed <= mix_rounded[15:0];

    // gain
    always_ff @(posedge clk)
      gain_product <= mixed * $signed(gain);

    assign scaled  = 18'((gain_product + 32'sd8192) >>> 14);
    assign shifted = 19'(scaled) + 19'($signed(offset_q));

    // Offset and saturation. The row register has no reset, because the
    // bridge and the trace take it beside a valid bit that the reset clears
    // between edges, and a partly cleared row must never go out as valid.
    // The enable is cleared in reset, so the row is zero from the first edge.
    always_ff @(posedge clk)
      if (!enable)
        samples[16*lane +: 16] <= '0;
      else if (!covered_s[lane])
        samples[16*lane +: 16] <= paired_q ? offset_q : '0;
      else if (shifted > 19'sd32767)
        samples[16*lane +: 16] <= 16'h7FFF;
      else if (shifted < -19'sd32768)
        samples[16*lane +: 16] <= 16'h8000;
      else
        samples[16*lane +: 16] <= shifted[15:0];
  end

endmodule
