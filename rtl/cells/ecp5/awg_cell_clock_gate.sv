// Prototype clock gate on a DCCA global clock buffer
module awg_cell_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  DCCA u_buffer (
    .CLKI (clk),
    .CE   (enable | test_enable),
    .CLKO (gated_clk)
  );

endmodule
