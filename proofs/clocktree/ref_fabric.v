// Reference pin into PLL_REF and into fabric
module ref_fabric (
    input  wire ref_clk_p,
    input  wire osc_25m,
    output wire [3:0] led
);

    wire ref_edge, ref_engine, ref_lock;
    wire host_clock, host_lock;

    // PLL_REF: 150 MHz in, VCO 600 MHz, 300 MHz edge and 37.5 MHz engine
    (* FREQUENCY_PIN_CLKI="150" *)
    (* FREQUENCY_PIN_CLKOP="300" *)
    (* FREQUENCY_PIN_CLKOS="37.5" *)
    (* ICP_CURRENT="12" *) (* LPF_RESISTOR="8" *) (* MFG_ENABLE_FILTEROPAMP="1" *) (* MFG_GMCREF_SEL="2" *)
    EHXPLLL #(
        .CLKI_DIV(1), .CLKFB_DIV(2), .FEEDBK_PATH("CLKOP"),
        .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(2), .CLKOP_CPHASE(1), .CLKOP_FPHASE(0),
        .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(16), .CLKOS_CPHASE(1), .CLKOS_FPHASE(0)
    ) pll_ref (
        .CLKI(ref_clk_p), .CLKFB(ref_edge), .RST(1'b0), .STDBY(1'b0),
        .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
        .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0),
        .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(ref_edge), .CLKOS(ref_engine), .LOCK(ref_lock)
    );

    // PLL_HOST: 25 MHz in, VCO 500 MHz, 125 MHz
    (* FREQUENCY_PIN_CLKI="25" *)
    (* FREQUENCY_PIN_CLKOP="125" *)
    (* ICP_CURRENT="12" *) (* LPF_RESISTOR="8" *) (* MFG_ENABLE_FILTEROPAMP="1" *) (* MFG_GMCREF_SEL="2" *)
    EHXPLLL #(
        .CLKI_DIV(1), .CLKFB_DIV(5), .FEEDBK_PATH("CLKOP"),
        .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(4), .CLKOP_CPHASE(2), .CLKOP_FPHASE(0)
    ) pll_host (
        .CLKI(osc_25m), .CLKFB(host_clock), .RST(1'b0), .STDBY(1'b0),
        .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
        .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0),
        .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(host_clock), .LOCK(host_lock)
    );

    // reference-clocked toggle, for the phase check and the activity monitor
    reg reference_toggle = 1'b0;
    always @(posedge ref_clk_p) reference_toggle <= !reference_toggle;

    // loss monitor on the host clock
    reg [2:0] toggle_sync = 3'd0;
    reg [5:0] idle_count = 6'd0;
    reg reference_lost = 1'b0;
    always @(posedge host_clock) begin
        toggle_sync <= {toggle_sync[1:0], reference_toggle};
        if (toggle_sync[2] != toggle_sync[1])
            idle_count <= 6'd0;
        else if (idle_count != 6'd63)
            idle_count <= idle_count + 6'd1;
        reference_lost <= idle_count == 6'd63;
    end

    // phase check of the engine clock against the reference
    reg engine_phase = 1'b0;
    always @(posedge ref_engine) engine_phase <= reference_toggle;

    assign led = {engine_phase, reference_lost, ref_lock, host_lock};

endmodule
