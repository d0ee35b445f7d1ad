# Clock targets inside the device. The pin clocks (ref_clk_p, osc_25m,
# rgmii_rxc) are constrained in pins.lpf. nextpnr would derive these from the
# PLL and divider settings, so they are stated to catch a wrong setting.

# reference side
FREQUENCY NET "edge_clk" 300 MHZ;
FREQUENCY NET "port_clk" 150 MHZ;
FREQUENCY NET "engine_clk" 37.5 MHZ;

# oscillator side
FREQUENCY NET "host_clk" 125 MHZ;
FREQUENCY NET "host_clk_90" 125 MHZ;
