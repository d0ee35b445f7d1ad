// Self-check of the clocking models and the DAC receiver on a bare port
`timescale 1ps / 1ps

module primitives_check;

  int passed = 0;
  int failed = 0;

  task automatic check(bit condition, string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  // reference and oscillator
  logic reference = 1'b0;
  logic oscillator = 1'b0;
  bit   reference_on = 1'b1;
  longint reference_cycles = 0;
  longint reference_edge = 0;

  initial forever begin
    #3333.3;
    if (reference_on) reference = !reference;
  end

  initial forever #20000.0 oscillator = !oscillator;

  always @(posedge reference) begin
    reference_cycles++;
    reference_edge = longint'($realtime);
  end

  always @(reference) ecp5_sim::reference_level = reference;

  // clock tree of one port
  logic edge_ref, edge_loc, engine_clk, lock_ref, lock_loc;
  logic select_loc = 1'b0;
  logic stop = 1'b1;
  logic divider_reset = 1'b1;
  logic align = 1'b0;
  logic edge_clk, port_edge, port_clk;

  EHXPLLL #(.CLKI_DIV(1), .CLKFB_DIV(2), .CLKOP_DIV(2), .CLKOS2_DIV(16), .CLKOS2_ENABLE("ENABLED"))
    pll_ref (.CLKI(reference), .CLKFB(1'b0), .RST(1'b0), .CLKOP(edge_ref), .CLKOS2(engine_clk), .LOCK(lock_ref),
             .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
             .STDBY(1'b0), .PLLWAKESYNC(1'b0), .ENCLKOP(1'b1), .ENCLKOS(1'b1), .ENCLKOS2(1'b1), .ENCLKOS3(1'b1),
             .CLKOS(), .CLKOS3(), .INTLOCK(), .REFCLK(), .CLKINTFB());

  EHXPLLL #(.CLKI_DIV(1), .CLKFB_DIV(12), .CLKOP_DIV(2))
    pll_loc (.CLKI(oscillator), .CLKFB(1'b0), .RST(1'b0), .CLKOP(edge_loc), .LOCK(lock_loc),
             .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
             .STDBY(1'b0), .PLLWAKESYNC(1'b0), .ENCLKOP(1'b1), .ENCLKOS(1'b1), .ENCLKOS2(1'b1), .ENCLKOS3(1'b1),
             .CLKOS(), .CLKOS2(), .CLKOS3(), .INTLOCK(), .REFCLK(), .CLKINTFB());

  ECLKBRIDGECS bridge (.CLK0(edge_ref), .CLK1(edge_loc), .SEL(select_loc), .ECSOUT(edge_clk));
  ECLKSYNCB sync (.ECLKI(edge_clk), .STOP(stop), .ECLKO(port_edge));
  CLKDIVF divider (.CLKI(port_edge), .RST(divider_reset), .ALIGNWD(align), .CDIVX(port_clk));

  // count 0, 1, 2, ... on both codes, inverted on the upper one
  logic [15:0] count = '0;
  logic [15:0] time_base = '0;

  always @(posedge port_clk) begin
    count <= count + 16'd1;
    time_base <= time_base + 16'd1;
  end

  logic [7:0] data;
  logic frame_pin, clock_pin;

  for (genvar i = 0; i < 8; i++) begin : lanes
    ODDRX2F serializer (.SCLK(port_clk), .ECLK(port_edge), .RST(1'b0),
                        .D0(count[i]), .D1(count[i + 8]), .D2(~count[i]), .D3(~count[i + 8]), .Q(data[i]));
  end
  ODDRX2F frame_serializer (.SCLK(port_clk), .ECLK(port_edge), .RST(1'b0),
                            .D0(1'b1), .D1(1'b1), .D2(1'b0), .D3(1'b0), .Q(frame_pin));
  ODDRX2F clock_serializer (.SCLK(port_clk), .ECLK(port_edge), .RST(1'b0),
                            .D0(1'b1), .D1(1'b0), .D2(1'b1), .D3(1'b0), .Q(clock_pin));

  dac_receiver receiver (.data, .frame(frame_pin), .clock(clock_pin), .time_base,
                         .reference_cycles, .reference_edge);

  // decoded stream
  int unsigned decoded = 0;
  int unsigned sequence_errors = 0;
  logic [15:0] previous_code;
  longint phase_low = 1 << 40;
  longint phase_high = -1;

  always @(receiver.cycles) begin
    if (decoded > 0 && receiver.low_code != previous_code + 16'd1) sequence_errors++;
    if (receiver.high_code != ~receiver.low_code) sequence_errors++;
    previous_code = receiver.low_code;
    phase_low = receiver.cycle_phase < phase_low ? receiver.cycle_phase : phase_low;
    phase_high = receiver.cycle_phase > phase_high ? receiver.cycle_phase : phase_high;
    decoded++;
  end

  // port clock samples of the reference
  int unsigned ref_high = 0;
  int unsigned ref_low = 0;
  always @(posedge port_clk)
    if (reference) ref_high++;
    else ref_low++;

  task automatic restart_port();
    stop = 1'b1;
    divider_reset = 1'b1;
    #50000;
    divider_reset = 1'b0;
    #30000;
    stop = 1'b0;
    #100000;
    decoded = 0;
    sequence_errors = 0;
    phase_low = 1 << 40;
    phase_high = -1;
    ref_high = 0;
    ref_low = 0;
  endtask

  initial begin
    wait (lock_ref && lock_loc);
    check($realtime > 2.0e6 && $realtime < 13.0e6, "lock time between 2 and 12 us");

    // steady stream on the reference
    restart_port();
    #2.0e6;
    check(decoded > 290 && sequence_errors == 0 && receiver.framing_errors == 0, "decoded stream");
    check(phase_high - phase_low < 50, "fixed phase against the reference");
    check(ref_high == 0 || ref_low == 0, "divider phase fixed between slips");

    // one slip moves the port clock by half a reference cycle
    if (ref_high > 0) begin
      align = 1'b1;
      #20000 align = 1'b0;
      ref_high = 0;
      ref_low = 0;
      #100000;
      check(ref_high == 0 && ref_low > 0, "ALIGNWD slip");
    end else begin
      align = 1'b1;
      #20000 align = 1'b0;
      ref_high = 0;
      ref_low = 0;
      #100000;
      check(ref_low == 0 && ref_high > 0, "ALIGNWD slip");
    end

    // reference loss: lock falls, the select moves to the oscillator PLL
    reference_on = 1'b0;
    #2.5e6;
    check(!lock_ref, "lock falls without reference");
    select_loc = 1'b1;
    restart_port();
    #1.0e6;
    check(decoded > 140 && sequence_errors == 0, "stream on the oscillator PLL");

    // relock
    reference_on = 1'b1;
    wait (lock_ref);
    select_loc = 1'b0;
    restart_port();
    #1.0e6;
    check(decoded > 140 && sequence_errors == 0, "stream after relock");

    $display("primitives: %0d passed, %0d failed, simulated %0.1f us", passed, failed, $realtime / 1.0e6);
    $display("RESULT %s", failed > 0 ? "FAIL" : "PASS");
    if (failed > 0) $fatal(1, "primitives check failed");
    $finish;
  end

  initial begin
    #100.0e6;
    $display("FAIL primitives check timed out");
    $display("RESULT FAIL");
    $fatal(1, "watchdog");
  end

endmodule
