// Behavioural DCCA and EHXPLLL for the wrapper testbench only
`timescale 1ns / 1ps

// The buffer is glitch-free, so we model it as sampling CE while CLKI is low.
module DCCA (
  input  CLKI,
  input  CE,
  output CLKO
);

  reg enable_latched = 1'b0;

  always @(CLKI or CE)
    if (!CLKI) enable_latched = CE;

  assign CLKO = CLKI & enable_latched;

endmodule

// Integer division with CLKOP feedback only. CLKOP starts on a rising edge of
// CLKI a drawn number of input cycles after RST falls, and LOCK rises then.
module EHXPLLL #(
  parameter integer CLKI_DIV = 1,
  parameter integer CLKFB_DIV = 1,
  parameter integer CLKOP_DIV = 8,
  parameter integer CLKOS_DIV = 8,
  parameter integer CLKOS2_DIV = 8,
  parameter integer CLKOS3_DIV = 8,
  parameter CLKOP_ENABLE = "ENABLED",
  parameter CLKOS_ENABLE = "DISABLED",
  parameter CLKOS2_ENABLE = "DISABLED",
  parameter CLKOS3_ENABLE = "DISABLED",
  parameter integer CLKOP_CPHASE = 0,
  parameter integer CLKOS_CPHASE = 0,
  parameter integer CLKOS2_CPHASE = 0,
  parameter integer CLKOS3_CPHASE = 0,
  parameter integer CLKOP_FPHASE = 0,
  parameter integer CLKOS_FPHASE = 0,
  parameter integer CLKOS2_FPHASE = 0,
  parameter integer CLKOS3_FPHASE = 0,
  parameter FEEDBK_PATH = "CLKOP",
  parameter CLKOP_TRIM_POL = "RISING",
  parameter integer CLKOP_TRIM_DELAY = 0,
  parameter CLKOS_TRIM_POL = "RISING",
  parameter integer CLKOS_TRIM_DELAY = 0,
  parameter OUTDIVIDER_MUXA = "DIVA",
  parameter OUTDIVIDER_MUXB = "DIVB",
  parameter OUTDIVIDER_MUXC = "DIVC",
  parameter OUTDIVIDER_MUXD = "DIVD",
  parameter PLL_LOCK_MODE = 0,
  parameter PLL_LOCK_DELAY = 200,
  parameter STDBY_ENABLE = "DISABLED",
  parameter REFIN_RESET = "DISABLED",
  parameter SYNC_ENABLE = "DISABLED",
  parameter INT_LOCK_STICKY = "ENABLED",
  parameter DPHASE_SOURCE = "DISABLED",
  parameter PLLRST_ENA = "DISABLED",
  parameter INTFB_WAKE = "DISABLED"
) (
  input  CLKI, CLKFB, PHASESEL1, PHASESEL0, PHASEDIR, PHASESTEP, PHASELOADREG,
  input  STDBY, PLLWAKESYNC, RST, ENCLKOP, ENCLKOS, ENCLKOS2, ENCLKOS3,
  output CLKOP, CLKOS, CLKOS2, CLKOS3, LOCK, INTLOCK, REFCLK, CLKINTFB
);

  initial
    if (FEEDBK_PATH != "CLKOP" || CLKFB_DIV != 1 || CLKI_DIV % 2 != 0)
      $fatal(1, "EHXPLLL model: only CLKOP feedback and an even CLKI_DIV are modelled");

  integer count = 0;
  integer lock_cycles;
  reg     locked = 1'b0;
  reg     output_clock = 1'b0;

  initial lock_cycles = 20 + $urandom_range(40);

  always @(posedge CLKI or posedge RST)
    if (RST) begin
      count        <= 0;
      locked       <= 1'b0;
      output_clock <= 1'b0;
    end else if (!locked) begin
      count <= count + 1;
      if (count == lock_cycles) begin
        locked       <= 1'b1;
        count        <= 0;
        output_clock <= 1'b1;
      end
    end else begin
      count <= count == CLKI_DIV - 1 ? 0 : count + 1;
      if (count == CLKI_DIV / 2 - 1 || count == CLKI_DIV - 1) output_clock <= !output_clock;
    end

  assign CLKOP    = output_clock;
  assign CLKOS    = 1'b0;
  assign CLKOS2   = 1'b0;
  assign CLKOS3   = 1'b0;
  assign LOCK     = locked;
  assign INTLOCK  = locked;
  assign REFCLK   = CLKI;
  assign CLKINTFB = 1'b0;

endmodule
