// Behavioural DDR I/O registers for the host port testbench
`timescale 1ps / 1ps

// Input DDR: the pair of the rising sample and the falling sample after it
// is presented together on the next rising edge.
module IDDRX1F (
  input  wire D,
  input  wire SCLK,
  input  wire RST,
  output reg  Q0,
  output reg  Q1
);

  reg first, second;

  initial begin
    first  = 1'b0;
    second = 1'b0;
    Q0     = 1'b0;
    Q1     = 1'b0;
  end

  always @(posedge SCLK or posedge RST)
    if (RST) begin
      first <= 1'b0;
      Q0    <= 1'b0;
      Q1    <= 1'b0;
    end else begin
      Q0    <= first;
      Q1    <= second;
      first <= D;
    end

  always @(negedge SCLK or posedge RST)
    if (RST) second <= 1'b0;
    else     second <= D;

endmodule

// Output DDR: D0 drives the pin while SCLK is high and D1 while it is low,
// both taken on the rising edge.
module ODDRX1F (
  input  wire SCLK,
  input  wire RST,
  input  wire D0,
  input  wire D1,
  output wire Q
);

  reg high, low;

  initial begin
    high = 1'b0;
    low  = 1'b0;
  end

  always @(posedge SCLK or posedge RST)
    if (RST) begin
      high <= 1'b0;
      low  <= 1'b0;
    end else begin
      high <= D0;
      low  <= D1;
    end

  assign Q = SCLK ? high : low;

endmodule
