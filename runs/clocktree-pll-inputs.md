# Clock-tree proof: oscillator into two PLLs, reference into PLL and fabric

Run with `make proof-clocktree`, designs `proofs/clocktree/osc_fanout.v` and `ref_fabric.v`.

The ECP5-85 has four PLLs, one per corner. The Trellis PLL tiles list which pads have a dedicated
route into each. No top pin reaches two PLLs that way, so one oscillator pin serves two PLLs by one
dedicated route and one fabric route.

| PLL | Dedicated pads in CABGA756 |
|---|---|
| upper left (PLL_REF) | C5 ULC_GPLL0T_IN, P6 PCLKT7_0, N6 PCLKT7_1, B3 ULC_GPLL1T_IN, A17 PCLKT0_1, C17 PCLKT0_0 |
| upper right (PLL_HOST) | C28 URC_GPLL0T_IN, P27 PCLKT2_0, N27 PCLKT2_1, B29 URC_GPLL1T_IN, E17 PCLKT1_1, A18 PCLKT1_0 |
| lower left (PLL_LOC) | AD1 LLC_GPLL0T_IN, R7 PCLKT6_0, P5 PCLKT6_1 |

With the oscillator on A18 (PCLKT1_0, bank 1) both PLLs lock in place and route. PLL_HOST takes
the dedicated route (`W1_REFCLK1 W1_JREFCLK1_6`), PLL_LOC the fabric route (`N1_REFCLK0 N1_JREFCLK0_0`).
Pins B29 and C17 were also tried outside the make target, and both route. C17 reaches the upper-right PLL only through
fabric (`W1_REFCLK0 W1_JREFCLK0_0`).

PLL_HOST gives 125 MHz on CLKOP, 125 MHz at 90 degrees on CLKOS and a 125 MHz copy on CLKOS2 with
`DPHASE_SOURCE ENABLED` and PHASESTEP from a flip-flop. The configuration shows `enum: DPHASE_SOURCE ENABLED`.

| Proof | Result | Report line |
|---|---|---|
| `osc_fanout` | works | `placed PLL 'pll_host' at bel 'X125/Y4/EHXPLL_UR'`, `Max frequency for clock 'host_clock': 757.00 MHz (PASS at 125.00 MHz)` |
| `ref_fabric` | works | `arc: E1_REFCLK1 E1_JREFCLK1_3` (dedicated input kept), `Max frequency for clock 'ref_clk_p$TRELLIS_IO_IN': 1154.73 MHz (PASS at 150.01 MHz)` |

In `ref_fabric` the reference pad drives PLL_REF and also clocks a toggle flip-flop, which a host-clock
synchronizer (loss monitor) and an engine-clock flip-flop (phase check) sample. The pad's fabric branch
is not promoted to a global in this small design, so it runs on general routing.

Not checked: input jitter through the fabric route into PLL_LOC, lock on hardware, and whether
the CPHASE and FPHASE values give exactly 90 degrees (they follow the ecppll convention at VCO 500 MHz).
