# ref_fabric pins and clocks
FREQUENCY PORT "ref_clk_p" 150 MHZ;
FREQUENCY PORT "osc_25m" 25 MHZ;

LOCATE COMP "ref_clk_p" SITE "C5";
IOBUF PORT "ref_clk_p" IO_TYPE=LVDS;
LOCATE COMP "osc_25m" SITE "A18";
IOBUF PORT "osc_25m" IO_TYPE=LVCMOS33;

LOCATE COMP "led[0]" SITE "A24";
LOCATE COMP "led[1]" SITE "C24";
LOCATE COMP "led[2]" SITE "D24";
LOCATE COMP "led[3]" SITE "F24";
IOBUF PORT "led[0]" IO_TYPE=LVCMOS33;
IOBUF PORT "led[1]" IO_TYPE=LVCMOS33;
IOBUF PORT "led[2]" IO_TYPE=LVCMOS33;
IOBUF PORT "led[3]" IO_TYPE=LVCMOS33;
