// One oscillator pin into PLL_LOC and PLL_HOST
module osc_fanout (
    input  wire osc_25m,
    output wire [3:0] led
);

    wire loc_edge, loc_lock;
    wire host_clock, host_quadrature, host_shifted, host_lock;

    // PLL_LOC: 25 MHz in, VCO 600 MHz, 300 MHz edge
    (* BEL="X2/Y94/EHXPLL_LL" *)
    (* FREQUENCY_PIN_CLKI="25" *)
    (* FREQUENCY_PIN_CLKOP="300" *)
    (* ICP_CURRENT="12" *) (* LPF_RESISTOR="8" *) (* MFG_ENABLE_FILTEROPAMP="1" *) (* MFG_GMCREF_SEL="2" *)
    EHXPLLL #(
        .CLKI_DIV(1), .CLKFB_DIV(12), .FEEDBK_PATH("CLKOP"),
        .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(2), .CLKOP_CPHASE(1), .CLKOP_FPHASE(0)
    ) pll_loc (
        .CLKI(osc_25m), .CLKFB(loc_edge), .RST(1'b0), .STDBY(1'b0),
        .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
        .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0),
        .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(loc_edge), .LOCK(loc_lock)
    );

    // phase step controls
    reg [2:0] phase_step_count = 3'd0;
    reg phase_step = 1'b0;
    always @(posedge host_clock) begin
        phase_step_count <= phase_step_count + 3'd1;
        phase_step <= phase_step_count[2];
    end

    // PLL_HOST: 25 MHz in, VCO 500 MHz, 125 MHz with 90 degree and adjustable copies.
    // PHASESEL selects CLKOS2 for the dynamic step (01 is CLKOS2 in the hardware encoding).
    (* FREQUENCY_PIN_CLKI="25" *)
    (* FREQUENCY_PIN_CLKOP="125" *)
    (* FREQUENCY_PIN_CLKOS="125" *)
    (* FREQUENCY_PIN_CLKOS2="125" *)
    (* ICP_CURRENT="12" *) (* LPF_RESISTOR="8" *) (* MFG_ENABLE_FILTEROPAMP="1" *) (* MFG_GMCREF_SEL="2" *)
    EHXPLLL #(
        .CLKI_DIV(1), .CLKFB_DIV(5), .FEEDBK_PATH("CLKOP"), .DPHASE_SOURCE("ENABLED"),
        .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(4), .CLKOP_CPHASE(2), .CLKOP_FPHASE(0),
        .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(4), .CLKOS_CPHASE(3), .CLKOS_FPHASE(0),
        .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(4), .CLKOS2_CPHASE(2), .CLKOS2_FPHASE(0)
    ) pll_host (
        .CLKI(osc_25m), .CLKFB(host_clock), .RST(1'b0), .STDBY(1'b0),
        .PHASESEL0(1'b1), .PHASESEL1(1'b0), .PHASEDIR(1'b0), .PHASESTEP(phase_step),
        .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0),
        .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(host_clock), .CLKOS(host_quadrature), .CLKOS2(host_shifted), .LOCK(host_lock)
    );

    // one flop per clock to keep every output in use
    reg edge_toggle = 1'b0, quadrature_toggle = 1'b0, shifted_toggle = 1'b0;
    always @(posedge loc_edge) edge_toggle <= !edge_toggle;
    always @(posedge host_quadrature) quadrature_toggle <= !quadrature_toggle;
    always @(posedge host_shifted) shifted_toggle <= !shifted_toggle;

    assign led = {edge_toggle & loc_lock, quadrature_toggle, shifted_toggle, host_lock};

endmodule
