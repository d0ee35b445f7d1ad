# Clock-tree proof: edge-clock bridge for both DAC ports

Run with `make proof-clocktree` (nextpnr-0.11.1, Yosys 0.69, Trellis database as installed), design
`proofs/clocktree/edge_bridge.v` with `edge_bridge.lpf`, outputs in `build/clocktree/edge_bridge*/`.

We wanted PLL_REF (150 MHz LVDS on C5, the ULC_GPLL0T_IN pin of bank 7) and PLL_LOC (25 MHz from the
top) to meet in an ECLKBRIDGECS, with an ECLKSYNCB and a CLKDIVF per side. That arrangement does not
build. The bridge selects only between clocks of its own side, because the Trellis ECLK_L and ECLK_R
muxes feed the bridge inputs only from that side's two corner PLLs, its PCLK pins and fabric. Its output
reaches the two sides through one BRGECLKSYNC and the bridge wires (`W2_JECLK1 <- W2_JBRGECLK1`,
`E2_JECLK1 <- E2_JBRGECLK1`), so there is one STOP for both sides, not one each. nextpnr also puts every
CLKDIVF of one edge-clock net on the same site, so a second divider on the bridged clock cannot be placed.

What builds is one bridge on the left between PLL_REF (upper left) and PLL_LOC (pinned to the lower left),
one BRGECLKSYNC with STOP from a flip-flop, and one CLKDIVF (DIV 2.0, RST and ALIGNWD from flip-flops)
whose output reaches the ODDRX2F of both banks on the primary clock network. The bitstream packs.

| Variant | Result | Report line |
|---|---|---|
| bridge, one ECLKSYNCB, one CLKDIVF (`edge_bridge`) | works | `Promoted 'edge_clock' to bank 7 ECLK1.` and `bank 2 ECLK1.`, `Max frequency for clock '$glbnet$left_port': 733.68 MHz (PASS at 150.01 MHz)` |
| ECLKSYNCB per side after the bridge (`edge_bridge_per_side_sync`) | fails | `ERROR: Cell 'right_sync' cannot be bound to bel 'X0/Y46/BRGECLKSYNC1' since it is already bound to cell 'left_sync'` |
| CLKDIVF per side on the bridged clock (`edge_bridge_per_side_divider`) | fails | `ERROR: failed to route bank 2 ECLK1 to X126/Y46/CLKDIV1.CLKI` |
| PLL_LOC on its dedicated top input, upper right (`edge_bridge_loc_right`) | fails | `ERROR: Unable to route edge clock source 'loc_edge' to pin 'bridge.CLK1' using dedicated routing.` |

Placement of the working variant: PLL_REF `X1/Y4/EHXPLL_UL`, PLL_LOC `X2/Y94/EHXPLL_LL`, bridge
`X0/Y46/ECLKBRIDGECS1`, ECLKSYNCB `X0/Y46/BRGECLKSYNC1`, CLKDIVF `X126/Y46/CLKDIV1` (nextpnr takes the
right-side divider of ECLK1), edge-clock buffers `X0/Y46/ECLKBUF1` and `X126/Y46/ECLKBUF1`. The reference
pad enters PLL_REF on its dedicated input (`E1_REFCLK1 E1_JREFCLK1_3`), the oscillator enters PLL_LOC
through fabric (`N1_REFCLK1 N1_JREFCLK1_0`).

nextpnr never writes the bridge mode. Its configuration has `enum: BRGECLKSYNC1.MODE ECLKSYNCB` but no
`ECLKBRIDGECS1.MODE`, which stays at the database default NONE. A public hardware note reports that an
ECP5 bridge at NONE passes CLK0 whatever SEL is, which we have not checked. The proof adds
`enum: ECLKBRIDGECS1.MODE ECLKBRIDGECS` to the ECLK_L tile before `ecppack`, and `ecpunpack` reads the
setting back from the bitstream.

Not checked: any hardware behaviour, glitch-free switching of the bridge (it is a plain mux), the
phase between ECLK and the port clock at the right-side gearboxes (nextpnr does not time that relation),
and the STOP, RST and ALIGNWD sequence itself.
