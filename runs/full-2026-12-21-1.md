# Full-size run 6, 2026-12-21: readout branch and the SDRAM scheduler

One pass of `make full-seeds` on f5d4468, which adds the readout-state
branch (sequencer, trigger stream and the three readout pins), the hold order
through `hold_sync`, the bridge's restart on hold and the SDRAM scheduler that
decides each transfer a cycle ahead. Yosys 0.69 and nextpnr-0.11.1 with the
static placer, seeds 2, 1, 3 and 4 side by side, with the time bound of
`flow/full_pnr.sh` raised to 7,200 s by `FULL_TIME_LIMIT` because the machine
was shared. Every seed left the placer, was routed and packed.

## Result

Every seed meets every clock with no hold violation. The host clock, which
missed on seeds 1 and 4 in release 1.0 (`runs/release-1.0.md`) on the SDRAM
scheduler, now has 5.5% to 13.8% of margin. The engine clock fell from about
56 to about 52.5 MHz, still 40% above 37.5 MHz. Its worst path now runs from a
decision copy's block RAM output through the boundary's record select, which
the readout branch lengthened.

| Seed | host_clk (125) | port_clk (150.01) | engine_clk (37.5) | rgmii_rxc (125) | Longest synchronizer | Sample point margin | Result |
|---|---|---|---|---|---|---|---|
| 2 | 131.89 | 195.62 | 52.62 | 191.57 | 1.54 ns (`hold_sync`) | 1.532 ns | pass |
| 1 | 142.25 | 189.11 | 52.70 | 175.50 | 1.72 ns (`hold_sync`) | 1.389 ns | pass |
| 3 | 141.32 | 192.20 | 52.15 | 182.92 | 1.51 ns (`hold_sync`) | 1.350 ns | pass |
| 4 | 140.73 | 206.48 | 52.51 | 176.12 | 1.77 ns (`hold_sync`) | 1.493 ns | pass |

Every synchronizer is within the shorter of its two clock periods (8.00 or
6.67 ns). The sample margin is the phase check's, against the 0.80 ns required.

```
seed 2: Resource  Used    Available
        LUT       35381   83640
        FF        16599   83640
        EBR       159     208
        IO        103     365
seed 2: engine_clk  Source engine.g_channel[0].u_sequencer.g_copy[0].u_decision...DOB15
        Sink   engine.g_channel[0].u_sequencer.chosen_LUT4_Z_35_...   7.32 ns logic, 11.68 ns routing
```

The design grew by 741 LUTs and 269 flip-flops against release 1.0, and the
three readout pairs bring the I/O count to 103. The EBR count is unchanged.

![Placement of seed 2](full-2026-12-21-1.png)

## Not checked

This run is not a release run: it was made from a worktree, not from a clean
checkout, and the simulations of `make full` were not run with it. The
readout pins' input registers have no routed sample-point report, as the
trigger's have none either.
