// Single-edge stand-ins for the RGMII DDR registers, for out-of-context builds
//
// nextpnr places IDDRX1F and ODDRX1F only on I/O sites, which an
// out-of-context build has none of. These stand-ins keep the pin layer's
// fabric registers and their loads, and sample on the rising edge only, so no
// half-cycle path appears that the device's I/O registers would not have.
// Q1 takes the previous sample and ODDRX1F ORs its inputs, so that no input
// is constant or merged away.

module IDDRX1F (
  input  wire D,
  input  wire SCLK,
  input  wire RST,
  output reg  Q0,
  output reg  Q1
);

  always @(posedge SCLK)
    if (RST) {Q0, Q1} <= 2'b00;
    else     {Q0, Q1} <= {D, Q0};

endmodule

module ODDRX1F (
  input  wire SCLK,
  input  wire RST,
  input  wire D0,
  input  wire D1,
  output reg  Q
);

  always @(posedge SCLK)
    if (RST) Q <= 1'b0;
    else     Q <= D0 | D1;

endmodule
