# Out-of-context port run 2, 2026-12-20

`make ooc-port` now applies the floorplan's fixed sites that exist in a
one-port top (port A's bridge memories at the left end of row Y 22, the
edge-clock bridge and synchronizer at X0/Y46 and the reference sample) and
reports the phase-check sample point after routing. The out-of-context top
now drives the phase check's result to a pin (`led[0]`), because without a
load yosys removed the whole check, and with it the flop whose site and sample
point we want to see. nextpnr-0.11.1, static placer, port clock at 200 MHz.
Seed 1 ran through the target, and seeds 2 and 3 with the same nextpnr command
by hand.

## Cause and fix

The first attempt also bound the CLKDIVF to the full design's site on the
right edge (X126/Y46) and the reference sample next to its pin (X2/Y11). It
missed 200 MHz on all three seeds (184.84, 179.21 and 195.35 MHz). In this
one-port top the packer puts the port clock's DCCA on the left (X3/Y46), so the
divider's output crossed the die (5.17 ns), and the port's reset inverter,
placed near the die centre, reached the LSR of the kept reference sample at
X2/Y11 over a 4.17 ns route:

```
Info:   clk-to-q  0.40  0.40 Source timing.por_sync.meta_TRELLIS_FF_DI.Q
Info:      logic  0.18  0.96 Source timing.por_sync.meta_TRELLIS_FF_DI_Q_LUT4_D.F
Info:    routing  4.17  5.12 Net timing.por_sync.meta_TRELLIS_FF_DI_Q_LUT4_D_Z (59,44) -> (2,11)
Info:      setup  0.29  5.41 Source timing.reference_sync.meta_TRELLIS_FF_Q.LSR
Info: 0.86 ns logic, 4.55 ns routing
```

The target now leaves the divider to the packer (the full design checks it at
X126/Y46 together with its DCCA at X123/Y46), and the reference sample is at
X2/Y45, its site in the full design. All three seeds then pass, and the worst
path is again inside the bridge's read side, as in run 1.

| Run | Seed | port_clk achieved | Target | Worst path |
|---|---|---|---|---|
| run 1 | 1 | 217.96 MHz | 200 MHz | bridge look-ahead and start check (no phase check) |
| first attempt | 1, 2, 3 | 184.84, 179.21, 195.35 MHz | 200 MHz | port reset into the reference sample |
| this run | 1 | 203.25 MHz | 200 MHz | bridge look-ahead into `started` |
| this run | 2 | 212.72 MHz | 200 MHz | bridge memory output into `sample` |
| this run | 3 | 211.15 MHz | 200 MHz | bridge look-ahead into `started` |

```
Info:   clk-to-q  0.40  0.40 Source port.bridge.ahead_LUT4_Z_D_TRELLIS_FF_Q.Q
Info:      setup  0.00  4.92 Source port.bridge.started_TRELLIS_FF_Q.DI
Info: Max frequency for clock   '$glbnet$port_clk': 203.25 MHz (PASS at 200.00 MHz)
```

Seed 1 used 168 LUT, 268 flip-flops, 4 EBR and 10 IOLOGIC. No seed reported a
hold violation. On seed 1 the crossings into the port clock were 0.92 ns from
the engine clock and 2.55 ns from the host clock.

## Sample point

| Seed | Reference route ns | Clock insertion ns | Sample point ns | Margin ns (0.88 then required, `M` 0.80 now) |
|---|---|---|---|---|
| 1 | 1.944 | 0.104 | 4.826 | 1.493 |
| 2 | 2.087 | 0.104 | 4.683 | 1.350 |
| 3 | 1.944 | 0.104 | 4.826 | 1.493 |

The clock insertion and the gearbox figures (port clock 0.15 ns behind the edge
clock) match the full design's, because the packer places this top's divider
and DCCA on the left as a pair, as it places the full design's on the right.

## Not checked

The ODDRX2F handover from the port clock to the edge clock is not timed by
nextpnr. The delays through the bridge, synchronizer, divider and DCCA are not
in nextpnr's timing data and are taken as zero.
