// PHY management and reset pins, management idle
module awg_host_pins (
  input  logic phy_reset_n,

  output logic mdc,
  inout  wire  mdio,
  output logic phy_rst_n
);

  assign mdc       = 1'b0;
  assign phy_rst_n = phy_reset_n;

  /* verilator lint_off PINCONNECTEMPTY */
  TRELLIS_IO #(.DIR("BIDIR")) mdio_buffer (.B(mdio), .I(1'b0), .T(1'b1), .O());
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
