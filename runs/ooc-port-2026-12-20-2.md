# Out-of-context port run 2, 2026-12-20

`make ooc-port` now runs with the floorplan's fixed sites (the edge-clock
bridge and synchronizer at X0/Y46, the CLKDIVF at X126/Y46/CLKDIV1, port A's
bridge memories at the left end of row Y 22 and the reference sample at
X2/Y11/SLICEA.FF0) and reports the phase-check sample point after routing. The
out-of-context top now drives the phase check's result to a pin (`led[0]`),
because without a load yosys removed the whole check, and with it the flop
whose site and sample point we want to see. nextpnr-0.11.1, static placer, port
clock at 200 MHz. Seed 1 ran through the target, and seeds 2 and 3 with the
same nextpnr command by hand.

## Result

The port clock misses 200 MHz on all three seeds. It would meet the 150 MHz of
the full design.

| Seed | port_clk achieved | Target | Worst path |
|---|---|---|---|
| run 1 (before), seed 1 | 217.96 MHz | 200 MHz | bridge look-ahead and start check |
| seed 1 | 184.84 MHz | 200 MHz | port reset into the reference sample |
| seed 2 | 179.21 MHz | 200 MHz | same |
| seed 3 | 195.35 MHz | 200 MHz | same |

The worst path is new. The port's power-on reset synchronizer and the inverter
after it are placed near the die centre on every seed, and the inverter's
output reaches the LSR of the reference sample, which is now kept and bound
next to the reference pin:

```
Info:   clk-to-q  0.40  0.40 Source timing.por_sync.meta_TRELLIS_FF_DI.Q
Info:      logic  0.18  0.96 Source timing.por_sync.meta_TRELLIS_FF_DI_Q_LUT4_D.F
Info:    routing  4.17  5.12 Net timing.por_sync.meta_TRELLIS_FF_DI_Q_LUT4_D_Z (59,44) -> (2,11)
Info:      setup  0.29  5.41 Source timing.reference_sync.meta_TRELLIS_FF_Q.LSR
Info: 0.86 ns logic, 4.55 ns routing
```

Run 1 passed only because the phase check was not in the netlist. The
reference sample feeds only the phase check's comparison, so a sample flop
without reset, or a reset register beside it, would remove the path. That is
an RTL change and was not tried. The flow's fixed site stays, because it keeps
the sample point still.

## Sample point and gearbox clocks

The sample point hardly moves between seeds, because both ends of each path
are at fixed sites:

| Seed | Reference route ns | Clock insertion ns | Sample point ns | Margin ns (0.88 required) |
|---|---|---|---|---|
| 1 | 0.407 | 5.124 | 4.717 | 1.384 |
| 2 | 0.401 | 5.124 | 4.723 | 1.390 |
| 3 | 0.401 | 5.124 | 4.723 | 1.390 |

Of the 5.124 ns insertion, 5.17 ns is the route from the CLKDIVF on the right
edge to the port clock's DCCA, and the PLL's feedback route takes 0.70 ns off.
At port A's clock gearbox (X0/Y14) the port clock arrives 5.17 ns after the
edge clock in nextpnr's figures, more than one 3.33 ns edge-clock period. The
delays through the bridge, synchronizer, divider and DCCA are not in nextpnr's
timing data and are taken as zero.

Run 2 (seed 1) used 168 LUT, 268 flip-flops, 4 EBR and 10 IOLOGIC. No hold
violation was reported. The crossings into the port clock were 0.92 ns from
the engine clock and 2.38 ns from the host clock.

## Not checked

The ODDRX2F handover from the port clock to the edge clock is not timed by
nextpnr, and the 5.17 ns lag above has not been compared with the device's
own figures.
