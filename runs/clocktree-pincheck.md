# Pin plan placed by nextpnr

Run with `make pincheck`: `proofs/clocktree/pin_top.v` (every top-level port, tied to counters) with
`constraints/pins.lpf`. nextpnr packs, places and routes it with no warning, and `flow/pinplan.py
--check-placed` compares the routed JSON with the plan: `all 100 ports placed on their planned pins`.
The clocks close in this design (`'$glbnet$ref_clk_p$TRELLIS_IO_IN': 376.22 MHz (PASS at 150.01 MHz)`).

nextpnr does not guard the LVDS rules. A one-output test placed an LVDS output on F4 (a C pin of bank 7)
and on C17 (bank 0) with no error or warning, so the checks in `flow/pinplan.py` are the only guard.
With `--override 'dac_b_d_p[0]=C17'` the script stops with exit status 1:

```
pinplan: pin plan check failed:
  pin C17 used by rgmii_rxc, dac_b_d_p[0]
  dac_b_d_p[0]: LVDS needs 2.5 V, bank 0 of C17 is at 3.3 V
  dac_b_d_p[0]: LVDS on C17 in bank 0, true LVDS is on the left and right banks only
  dac_b_d_p[0]: C17 is in bank 0, DAC port B belongs in bank 2
```

`make pinplan` repeats that case each time and fails if the script accepts it. A routed JSON of another
design (`edge_bridge`) given to `--check-placed` fails with `trig_p: planned C4, placed at None`.

Not checked: the I/O timing of the DAC, RGMII and SDRAM interfaces, drive strength and slew settings,
and the board's VCCIO wiring.

Rerun after the three readout pairs were placed in bank 6 (R4, P2 and N1) and added to `pin_top.v`:
`all 103 ports placed on their planned pins`, with no warning in the nextpnr log. `awg_top` does not
have the readout ports yet, and nextpnr ignores the constraints of a port that the netlist lacks without
a warning, which a two-port design with the three readout constraints added showed.
