# Release 2.0 run

`make -k -j8 full TOPTB_JOBS=6 COVERAGE_JOBS=6` from a clean checkout of commit
3fb6d71 with an empty build folder and an empty HOME, on 2026-12-21, with
yosys 0.69, nextpnr-0.11.1 (static placer), Verilator 5.046 and Icarus 13.
`FULL_TIME_LIMIT=7200` raised the per-seed time bound of `flow/full_pnr.sh`
from 3,600 s, because the machine was shared with a CI run; no seed came near
it. The target synthesizes the design once, places, routes and packs seeds 2,
1, 3 and 4 side by side, and runs the rate run, the long group of the
top-level bench, the NCO metrics, line coverage, the netlist smoke test, the
full-depth trace run and the four-state run.

Release 2.0 adds the readout-state branch (source bits 9 to 11, the state
register and its pending state, the readout pins in bank 6 and the wider
trigger-stream entry) and the fixes since release 1.0: the hold order through
the engine's synchronizer, the bus crossing at hold, the words count at hold,
the bridge's invalidation at each hold and the SDRAM scheduler that decides
each transfer a cycle ahead.

## Full-size seeds

Every seed left the placer, was routed and packed into a bitstream, and every
seed meets every clock with no hold violation. The host clock, which missed on
seeds 1 and 4 in release 1.0 (`runs/release-1.0.md`), now has 8% to 15% of
margin. The engine clock's worst path runs from a decision copy's block RAM
through the boundary's record select, which the readout branch lengthened, so
it is 3 to 4 MHz below release 1.0's.

| Seed | host_clk (125) | port_clk (150.01) | engine_clk (37.5) | rgmii_rxc (125) | Hold | Longest synchronizer | Result |
|---|---|---|---|---|---|---|---|
| 2 | 139.31 | 206.48 | 52.52 | 188.43 | none | 1.53 ns, `hold_sync` | pass, packed |
| 1 | 140.49 | 200.96 | 53.21 | 179.89 | none | 1.41 ns, `running_host_sync` | pass, packed |
| 3 | 143.25 | 188.22 | 53.09 | 185.49 | none | 1.72 ns, `hold_sync` | pass, packed |
| 4 | 135.15 | 184.43 | 52.05 | 179.57 | none | 1.97 ns, `hold_sync` | pass, packed |

Every synchronizer is within the shorter of its two clock periods (8.00 or
6.67 ns). The phase check's sample point lay 4.76 to 4.87 ns after the
reference's rising edge, 1.42 to 1.53 ns from the nearer edge against the
0.80 ns required. Resource use is the same on every seed.

| Resource | Used | Available | Release 1.0 |
|---|---|---|---|
| LUT | 35,527 | 83,640 | 34,640 |
| FF | 16,613 | 83,640 | 16,330 |
| EBR | 159 | 208 | 159 |
| MULT18 | 48 | 156 | 48 |
| PLL | 3 | 4 | 3 |
| IO | 103 | 365 | 100 |

```
seed 2: port_timing.reference_sync.meta_TRELLIS_FF_Q at X2/Y45/SLICEA.FF0: data 1.944 ns,
        clock insertion 0.104 ns, sample 4.826 ns after the rising edge, margin 1.493 ns  pass
seed 2: hold_sync   1  $glbnet$host_clk -> $glbnet$engine_clk   1.53  8.00
Gearbox                      Site              Edge clock ns  Port clock ns  Port lag ns
dac_a_clk_p$tr_io$IOL        X0/Y14/IOLOGICA          -0.046          0.104        0.150
dac_b_clk_p$tr_io$IOL        X126/Y14/IOLOGICA         -0.046          0.104        0.150
```

![Placement of seed 2](release-2.0.png)

## Sequencer size

`make size-sequencer` on the release commit synthesizes one channel's
sequencer with the same script at release 1.0 (22b126c) and now, for four
channels. The readout branch is within a tenth of the sequencer on every count
and adds no EBR.

| Cell | Release 1.0 | Release 2.0 | Growth |
|---|---|---|---|
| LUT4 | 10,044 | 10,712 | 6.7% |
| LUT4 with carry (CCU2C as two) | 11,068 | 11,736 | 6.0% |
| TRELLIS_FF | 3,708 | 3,840 | 3.6% |
| EBR | 32 | 32 | 0 |

## Out of context

| Unit | Clock and margin | MHz | Run |
|---|---|---|---|
| engine | engine clock, 50 MHz | 53.68 (seed 1) | `runs/readout-review-1.md`, the release's engine RTL |
| port logic | port_clk, 200 MHz | 254.32 (seed 1) | `make ooc-port` on 3fb6d71 |
| host port with trace store | host_clk, 166 MHz | 177.56, 169.26, 174.31, 170.71 (seeds 1 to 4) | `runs/ooc-host-3.md`; `rtl/host` and `rtl/trace` are unchanged since |

## Simulation and checks

| Target | Result |
|---|---|
| `make rate-run` | 1,897,183 engine cycles, 1,700,003 rows, 0 bridge underflows and 0 missing entries while running on four channels, with 352,259, 357,258, 354,195 and 313,226 branch jumps on channels 0 to 3, each state landed 74,117 to 91,362 times, 775,427 strobes (625,169 at the 4-cycle spacing) and 0 overruns |
| `make nco-metrics` | phase error across hops 3.835e-4 rad (pi/8192) over 6,373 hops, worst spur -74.35 dBc, both met |
| `make coverage` | 97.3% of 2,949 RTL lines, but 5 runs of the top-level CI group failed to start (below) |
| `make gatesim` | the synthesized netlist locks, answers over RGMII, loads the case and matches every sample, 18 checks passed |
| `make test-top-long` | 125 passed, 0 failed, 2,081 s on 6 jobs, among them the 20 seeds of `resets_first_frame`, the readout seeds and planted rows, and the gearbox lag steps, which give 133 reference cycles inside the window and fail as expected past it |
| `make trace-full` | 65,536 packets, 16,777,216 words compared, 0 wrong, 0 FIFO drops, 113,176 refreshes, all 32,768 rows written and read, read back by 795.5 ms simulated, 1,333 s wall |
| `make test-xstate` | 33 checks passed, control outputs known from every reset's release and from the PHY reset's, and the copies without the LED reset or with the PHY count running up fail |

The coverage bench was built without the readout pins' define that
`mk/toptb.mk` sets, so the five readout cases of the CI group (`readout_latency`,
`readout_latency_w3`, `readout_steps`, `readout_overrun` and
`handlers_rejoin_three_deep`) stopped as unable to run under coverage, and the
coverage target ignored failed runs. Both are fixed in 2642c18, after the
release. `make coverage COVERAGE_JOBS=6` on 2642c18 gave 97.3% of 2,949 lines
again, with 43 top-level, 86 engine, 29 host and 24 trace runs passed and none
failed. The same five cases pass in `make
test-top` on the release commit. The four-state run prints two Icarus
warnings of a `unique case` with an unknown select in the SDRAM controller at
0 and 101 ns, before the first reset, which the run does not count.

`make full` ended with exit status 0 after 2,681 s.
