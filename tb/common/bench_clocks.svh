// Reference, oscillator and PHY receive clock of the top-level benches

  // imported, because Icarus takes no package-qualified call as a statement
  import ecp5_sim::set_reference;

  function automatic real fraction(input string name, input int unsigned count);
    return real'(ecp5_sim::draw(name, count, 1000000)) / 1.0e6;
  endfunction

  function automatic int unsigned pick(input string name, input int unsigned count, input int unsigned range);
    return ecp5_sim::draw(name, count, range);
  endfunction

  // Reference, 150 MHz with a static offset of up to 45 ppm and a 5 ppm wander
  bit      reference_on = 1'b1;
  real     reference_ppm, reference_wander_period;
  realtime reference_next = 0;
  longint  reference_cycles = 0;
  longint  reference_edge = 0;
  longint  reference_last_edge = 0;

  initial begin
    reference_ppm = 90.0 * fraction("tb.reference", 0) - 45.0;
    reference_wander_period = 20.0e6 + 40.0e6 * fraction("tb.reference", 1);
    #(6666.0 * fraction("tb.reference", 2));
    reference_next = $realtime;
    forever begin
      if (!reference_on) begin
        wait (reference_on);
        reference_next = $realtime;
      end
      reference_next = reference_next + 3333.333
                       / (1.0 + 1.0e-6 * (reference_ppm + 5.0 * $sin(6.2832 * $realtime / reference_wander_period)));
      #(reference_next - $realtime);
      if (reference_on) ref_clk_p = !ref_clk_p;
    end
  end

  always @(ref_clk_p) begin
    set_reference(ref_clk_p);
    reference_last_edge = longint'($realtime);
    if (ref_clk_p) begin
      reference_cycles++;
      reference_edge = longint'($realtime);
    end
  end

  // Oscillator, 25 MHz with its own offset and wander. Stopping it takes
  // PLL_HOST out of lock, which is the only source of the monitor reset
  // besides power-on.
  bit      oscillator_on = 1'b1;
  real     oscillator_ppm, oscillator_wander_period;
  realtime oscillator_next = 0;

  initial begin
    oscillator_ppm = 90.0 * fraction("tb.oscillator", 0) - 45.0;
    oscillator_wander_period = 20.0e6 + 40.0e6 * fraction("tb.oscillator", 1);
    #(40000.0 * fraction("tb.oscillator", 2));
    oscillator_next = $realtime;
    forever begin
      if (!oscillator_on) begin
        wait (oscillator_on);
        oscillator_next = $realtime;
      end
      oscillator_next = oscillator_next + 20000.0
                        / (1.0 + 1.0e-6 * (oscillator_ppm + 5.0 * $sin(6.2832 * $realtime / oscillator_wander_period)));
      #(oscillator_next - $realtime);
      if (oscillator_on) osc_25m = !osc_25m;
    end
  end

  // PHY receive clock, 125 MHz within 80 ppm and wandering by 20 ppm, so its
  // phase against the host clock moves through every value within a run
  bit      rgmii_on = 1'b1;
  real     rgmii_ppm, rgmii_wander_period;
  realtime rgmii_next = 0;

  initial begin
    rgmii_ppm = 160.0 * fraction("tb.rgmii", 0) - 80.0;
    rgmii_wander_period = 5.0e6 + 20.0e6 * fraction("tb.rgmii", 2);
    #(8000.0 * fraction("tb.rgmii", 1));
    rgmii_next = $realtime;
    forever begin
      if (!rgmii_on) begin
        wait (rgmii_on);
        rgmii_next = $realtime;
      end
      rgmii_next = rgmii_next + 4000.0
                   / (1.0 + 1.0e-6 * (rgmii_ppm + 20.0 * $sin(6.2832 * $realtime / rgmii_wander_period)));
      #(rgmii_next - $realtime);
      if (rgmii_on) rgmii_rxc = !rgmii_rxc;
    end
  end
