// Generic clock divider by an even ratio
module awg_cell_clock_divider #(
  parameter int RATIO = 4
) (
  input  logic clk,
  input  logic rst_n,
  output logic divided_clk
);

  logic [$clog2(RATIO)-1:0] count;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      count       <= '0;
      divided_clk <= 1'b0;
    end else begin
      count <= (count == RATIO - 1) ? '0 : count + 1'b1;
      if (count == RATIO / 2 - 1 || count == RATIO - 1) divided_clk <= ~divided_clk;
    end

endmodule
