// Prototype clock divider on an EHXPLLL, output at the input frequency / RATIO
module awg_cell_clock_divider #(
  parameter int RATIO = 4
) (
  input  logic clk,
  input  logic rst_n,
  output logic divided_clk
);

  // CLKOP_DIV of 4 * RATIO puts the VCO at four times the input clock, which
  // is inside its 400 to 800 MHz range for inputs from 100 to 200 MHz.
  localparam int OUTPUT_DIVIDE = 4 * RATIO;

  logic feedback;
  logic unused_secondary, unused_secondary2, unused_secondary3;
  logic unused_lock, unused_internal_lock, unused_reference, unused_internal_feedback;

  assign divided_clk = feedback;

  EHXPLLL #(
    .CLKI_DIV         (RATIO),
    .CLKFB_DIV        (1),
    .CLKOP_DIV        (OUTPUT_DIVIDE),
    .CLKOP_ENABLE     ("ENABLED"),
    .CLKOP_CPHASE     (OUTPUT_DIVIDE - 1),
    .CLKOP_FPHASE     (0),
    .FEEDBK_PATH      ("CLKOP"),
    .OUTDIVIDER_MUXA  ("DIVA"),
    .PLLRST_ENA       ("ENABLED"),
    .STDBY_ENABLE     ("DISABLED"),
    .DPHASE_SOURCE    ("DISABLED"),
    .INTFB_WAKE       ("DISABLED")
  ) u_pll (
    .CLKI         (clk),
    .CLKFB        (feedback),
    .RST          (!rst_n),
    .STDBY        (1'b0),
    .PHASESEL0    (1'b0),
    .PHASESEL1    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .PLLWAKESYNC  (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (feedback),
    .CLKOS        (unused_secondary),
    .CLKOS2       (unused_secondary2),
    .CLKOS3       (unused_secondary3),
    .LOCK         (unused_lock),
    .INTLOCK      (unused_internal_lock),
    .REFCLK       (unused_reference),
    .CLKINTFB     (unused_internal_feedback)
  );

endmodule
