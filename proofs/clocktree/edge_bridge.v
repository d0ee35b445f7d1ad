// Edge-clock tree of both DAC ports, with the bridge between PLL_REF and PLL_LOC
module edge_bridge (
    input  wire ref_clk_p,
    input  wire osc_25m,
    output wire dac_a_clk_p,
    output wire dac_a_d_p,
    output wire dac_b_clk_p,
    output wire dac_b_d_p,
    output wire [1:0] led
);

    wire ref_edge, ref_engine, ref_lock;
    wire loc_edge, loc_lock;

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

    // PLL_LOC: 25 MHz in, VCO 600 MHz, 300 MHz edge.
    // It must sit on the left with PLL_REF, because a bridge selects only between
    // clocks of its own side. The oscillator reaches it through fabric routing.
`ifndef LOC_RIGHT
    (* BEL="X2/Y94/EHXPLL_LL" *)
`endif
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

    // synchronization sequence
    reg [7:0] sequence_count = 8'd0;
    reg select_local = 1'b0;
    reg stop_edge = 1'b1;
    reg divider_reset = 1'b1;
    reg align_word = 1'b0;
    always @(posedge ref_engine) begin
        sequence_count <= sequence_count + 8'd1;
        select_local <= !ref_lock;
        stop_edge <= sequence_count[7:4] == 4'd1;
        divider_reset <= sequence_count[7:4] == 4'd2;
        align_word <= sequence_count == 8'd200;
    end

    // bridge and edge clocks
    wire bridge_edge;
    ECLKBRIDGECS bridge (.CLK0(ref_edge), .CLK1(loc_edge), .SEL(select_local), .ECSOUT(bridge_edge));

    wire left_edge, right_edge, left_port, right_port;
`ifdef PER_SIDE_SYNC
    ECLKSYNCB left_sync (.ECLKI(bridge_edge), .STOP(stop_edge), .ECLKO(left_edge));
    ECLKSYNCB right_sync (.ECLKI(bridge_edge), .STOP(stop_edge), .ECLKO(right_edge));
`else
    wire edge_clock;
    ECLKSYNCB edge_sync (.ECLKI(bridge_edge), .STOP(stop_edge), .ECLKO(edge_clock));
    assign left_edge = edge_clock;
    assign right_edge = edge_clock;
`endif

`ifdef PER_SIDE_SYNC
    `define TWO_DIVIDERS
`endif
`ifdef PER_SIDE_DIVIDER
    `define TWO_DIVIDERS
`endif

    // port clocks
`ifdef TWO_DIVIDERS
    CLKDIVF #(.DIV("2.0")) left_divider (.CLKI(left_edge), .RST(divider_reset), .ALIGNWD(align_word), .CDIVX(left_port));
    CLKDIVF #(.DIV("2.0")) right_divider (.CLKI(right_edge), .RST(divider_reset), .ALIGNWD(align_word), .CDIVX(right_port));
`else
    // One divider serves both ports because nextpnr puts every CLKDIVF of one edge-clock net on the same site.
    wire port_clock;
    CLKDIVF #(.DIV("2.0")) port_divider (.CLKI(edge_clock), .RST(divider_reset), .ALIGNWD(align_word), .CDIVX(port_clock));
    assign left_port = port_clock;
    assign right_port = port_clock;
`endif

    // port A gearboxes, bank 7
    reg [3:0] left_word = 4'd0;
    always @(posedge left_port) left_word <= left_word + 4'd1;
    ODDRX2F left_data (.SCLK(left_port), .ECLK(left_edge), .RST(divider_reset),
        .D0(left_word[0]), .D1(left_word[1]), .D2(left_word[2]), .D3(left_word[3]), .Q(dac_a_d_p));
    ODDRX2F left_clock (.SCLK(left_port), .ECLK(left_edge), .RST(divider_reset),
        .D0(1'b1), .D1(1'b0), .D2(1'b1), .D3(1'b0), .Q(dac_a_clk_p));

    // port B gearboxes, bank 2
    reg [3:0] right_word = 4'd0;
    always @(posedge right_port) right_word <= right_word + 4'd1;
    ODDRX2F right_data (.SCLK(right_port), .ECLK(right_edge), .RST(divider_reset),
        .D0(right_word[0]), .D1(right_word[1]), .D2(right_word[2]), .D3(right_word[3]), .Q(dac_b_d_p));
    ODDRX2F right_clock (.SCLK(right_port), .ECLK(right_edge), .RST(divider_reset),
        .D0(1'b1), .D1(1'b0), .D2(1'b1), .D3(1'b0), .Q(dac_b_clk_p));

    assign led = {loc_lock, ref_lock};

endmodule
