# hold_skew pins and clock, inputs and outputs scattered over four sides
FREQUENCY PORT "osc_25m" 25 MHZ;
LOCATE COMP "osc_25m" SITE "A18";
IOBUF PORT "osc_25m" IO_TYPE=LVCMOS33;
LOCATE COMP "din[0]" SITE "C11";
LOCATE COMP "dout[0]" SITE "P31";
LOCATE COMP "din[1]" SITE "C2";
LOCATE COMP "dout[1]" SITE "E19";
LOCATE COMP "din[2]" SITE "H27";
LOCATE COMP "dout[2]" SITE "A19";
LOCATE COMP "din[3]" SITE "C28";
LOCATE COMP "dout[3]" SITE "R1";
LOCATE COMP "din[4]" SITE "AB2";
LOCATE COMP "dout[4]" SITE "B16";
LOCATE COMP "din[5]" SITE "AB30";
LOCATE COMP "dout[5]" SITE "E22";
LOCATE COMP "din[6]" SITE "P1";
LOCATE COMP "dout[6]" SITE "N6";
LOCATE COMP "din[7]" SITE "F8";
LOCATE COMP "dout[7]" SITE "H5";
LOCATE COMP "din[8]" SITE "F22";
LOCATE COMP "dout[8]" SITE "A3";
LOCATE COMP "din[9]" SITE "AB27";
LOCATE COMP "dout[9]" SITE "D8";
LOCATE COMP "din[10]" SITE "C14";
LOCATE COMP "dout[10]" SITE "N29";
LOCATE COMP "din[11]" SITE "P28";
LOCATE COMP "dout[11]" SITE "B17";
LOCATE COMP "din[12]" SITE "A25";
LOCATE COMP "dout[12]" SITE "A23";
LOCATE COMP "din[13]" SITE "A17";
LOCATE COMP "dout[13]" SITE "D26";
LOCATE COMP "din[14]" SITE "Y4";
LOCATE COMP "dout[14]" SITE "F18";
LOCATE COMP "din[15]" SITE "N3";
LOCATE COMP "dout[15]" SITE "D15";
