// Clock-enable buffer, related and unrelated crossings
module clock_relations (
    input  wire ref_clk_p,
    input  wire osc_25m,
    input  wire rst_n,
    output wire dac_a_clk_p,
    output wire dac_a_frame_p,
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

    // engine and its gated copy
    reg channel_enable = 1'b0;
    wire channel_clock;
    DCCA channel_gate (.CLKI(ref_engine), .CE(channel_enable), .CLKO(channel_clock));

    reg [7:0] engine_count = 8'd0;
    always @(posedge ref_engine) begin
        engine_count <= engine_count + 8'd1;
        channel_enable <= engine_count[7:2] != 6'd0;
    end

    // both directions across the gate
    reg [7:0] channel_word = 8'd0;
    reg [7:0] engine_return = 8'd0;
    always @(posedge channel_clock) channel_word <= channel_word * 8'd13 + engine_count * engine_count;
    always @(posedge ref_engine) engine_return <= channel_word * channel_word + 8'd7;

    // two dividers on two edge clocks of the same PLL output
    wire edge_a, edge_b, port_a, port_b;
    ECLKSYNCB sync_a (.ECLKI(ref_edge), .STOP(1'b0), .ECLKO(edge_a));
    ECLKSYNCB sync_b (.ECLKI(ref_edge), .STOP(1'b0), .ECLKO(edge_b));
    CLKDIVF #(.DIV("2.0")) divider_a (.CLKI(edge_a), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(port_a));
    CLKDIVF #(.DIV("2.0")) divider_b (.CLKI(edge_b), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(port_b));

    // The comparison goes through three multipliers, far longer than one 150 MHz period.
    reg [15:0] time_base_a = 16'd0, time_base_b = 16'd0;
    reg time_base_match = 1'b0;
    always @(posedge port_a) time_base_a <= time_base_a + 16'd1;
    always @(posedge port_b) begin
        time_base_b <= time_base_b + 16'd1;
        time_base_match <= time_base_a * time_base_a * time_base_a * time_base_a == time_base_b;
    end
    ODDRX2F gear_a (.SCLK(port_a), .ECLK(edge_a), .RST(1'b0),
        .D0(time_base_a[0]), .D1(time_base_a[1]), .D2(time_base_a[2]), .D3(time_base_a[3]), .Q(dac_a_clk_p));
    ODDRX2F gear_b (.SCLK(port_b), .ECLK(edge_b), .RST(1'b0),
        .D0(time_base_b[0]), .D1(time_base_b[1]), .D2(time_base_b[2]), .D3(time_base_b[3]), .Q(dac_a_frame_p));

    // engine to host, unrelated, again longer than one 125 MHz period
    reg [15:0] engine_wide = 16'd0;
    reg [15:0] host_sample = 16'd0;
    always @(posedge ref_engine) engine_wide <= {engine_return, engine_count};
    always @(posedge host_clock) host_sample <= engine_wide * engine_wide * engine_wide * engine_wide;

    assign led = {^host_sample, time_base_match, ^engine_return, ref_lock & host_lock & rst_n};

endmodule
