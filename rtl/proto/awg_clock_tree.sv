// PLLs, edge-clock bridge and port dividers
module awg_clock_tree (
  input  logic ref_clk,
  input  logic osc_clk,

  input  logic select_local,
  input  logic edge_stop,
  input  logic divider_reset,
  input  logic align,

  output logic engine_clk,
  output logic host_clk,
  output logic host_clk_90,
  output logic edge_clk,
  output logic port_clk,
  output logic ref_lock,
  output logic local_lock,
  output logic host_lock
);

  logic ref_edge, local_edge, bridge_edge;

  // PLL_REF, VCO 600 MHz from the 150 MHz reference
  (* FREQUENCY_PIN_CLKI = "150" *)
  (* FREQUENCY_PIN_CLKOP = "300" *)
  (* FREQUENCY_PIN_CLKOS = "37.5" *)
  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *) (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
  /* verilator lint_off PINCONNECTEMPTY */
  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(2), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(2), .CLKOP_CPHASE(1), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(16), .CLKOS_CPHASE(15), .CLKOS_FPHASE(0)
  ) pll_ref (
    .CLKI(ref_clk), .CLKFB(ref_edge), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
    .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(ref_edge), .CLKOS(engine_clk), .CLKOS2(), .CLKOS3(),
    .LOCK(ref_lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // PLL_LOC, VCO 600 MHz from the oscillator. It is pinned to the lower left
  // corner because the bridge takes only the PLLs of its own side.
  (* BEL = "X2/Y94/EHXPLL_LL" *)
  (* FREQUENCY_PIN_CLKI = "25" *)
  (* FREQUENCY_PIN_CLKOP = "300" *)
  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *) (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
  /* verilator lint_off PINCONNECTEMPTY */
  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(12), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(2), .CLKOP_CPHASE(1), .CLKOP_FPHASE(0)
  ) pll_local (
    .CLKI(osc_clk), .CLKFB(local_edge), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
    .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(local_edge), .CLKOS(), .CLKOS2(), .CLKOS3(),
    .LOCK(local_lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // PLL_HOST, VCO 500 MHz, CLKOS one VCO cycle (90 degrees) after CLKOP
  (* FREQUENCY_PIN_CLKI = "25" *)
  (* FREQUENCY_PIN_CLKOP = "125" *)
  (* FREQUENCY_PIN_CLKOS = "125" *)
  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *) (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
  /* verilator lint_off PINCONNECTEMPTY */
  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(5), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(4), .CLKOP_CPHASE(3), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(4), .CLKOS_CPHASE(4), .CLKOS_FPHASE(0)
  ) pll_host (
    .CLKI(osc_clk), .CLKFB(host_clk), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
    .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(host_clk), .CLKOS(host_clk_90), .CLKOS2(), .CLKOS3(),
    .LOCK(host_lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Edge clock select, switched only while the edge clock is stopped. The bridge
  // reaches both sides through one BRGECLKSYNC, so one STOP serves both ports,
  // and nextpnr places every CLKDIVF of the bridged clock on one site, so one
  // divider gives the port clock of both sides.
  ECLKBRIDGECS edge_bridge (
    .CLK0(ref_edge), .CLK1(local_edge), .SEL(select_local), .ECSOUT(bridge_edge)
  );

  ECLKSYNCB edge_sync (.ECLKI(bridge_edge), .STOP(edge_stop), .ECLKO(edge_clk));

  CLKDIVF #(.DIV("2.0")) divider (
    .CLKI(edge_clk), .RST(divider_reset), .ALIGNWD(align), .CDIVX(port_clk)
  );

endmodule
