// Row realign: the lanes of a row come from the word issued at its own entry
// and from the word of the previous entry, shifted by their anchor phases.
// The previous word only moves on an entry, and a flush forgets it.
module awg_realign (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        entry,
  input  logic        valid,
  input  logic [1:0]  phase,
  input  logic [63:0] word,
  output logic [63:0] row,
  output logic [3:0]  covered
);

  logic [63:0] previous_word;
  logic        previous_valid;
  logic [1:0]  previous_phase;
  logic [3:0]  current_lanes, previous_lanes;

  assign current_lanes  = valid ? 4'b1111 << phase : 4'b0000;
  assign previous_lanes = previous_valid && !flush ? ~(4'b1111 << previous_phase) : 4'b0000;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      previous_valid <= 1'b0;
      previous_phase <= '0;
    end else if (entry) begin
      previous_valid <= valid;
      previous_phase <= phase;
    end else if (flush) begin
      previous_valid <= 1'b0;
    end

  always_ff @(posedge clk)
    if (entry) previous_word <= word;

  // Lanes at or above the phase take the current word, lanes below the
  // previous phase take the tail of the previous word.
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [1:0] current_lane, previous_lane;

    assign current_lane  = 2'(lane) - phase;
    assign previous_lane = 2'(lane) - previous_phase;

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        row[16*lane +: 16] <= '0;
        covered[lane]      <= 1'b0;
      end else if (current_lanes[lane]) begin
        row[16*lane +: 16] <= word[16*current_lane +: 16];
        covered[lane]      <= 1'b1;
      end else if (previous_lanes[lane]) begin
        row[16*lane +: 16] <= previous_word[16*previous_lane +: 16];
        covered[lane]      <= 1'b1;
      end else begin
        row[16*lane +: 16] <= '0;
        covered[lane]      <= 1'b0;
      end
  end

endmodule
