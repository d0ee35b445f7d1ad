# Release 1.0 run

`make -k -j8 full TOPTB_JOBS=6 COVERAGE_JOBS=6` from a clean checkout of commit
22b126c with an empty build folder and an empty HOME, on 2026-12-21, with
yosys 0.69, nextpnr-0.11.1 (static placer), Verilator 5.046 and Icarus 13.
The target synthesizes the design once, places, routes and packs seeds 2, 1,
3 and 4 side by side, and runs the rate run, the long group of the top-level
bench, the NCO metrics, line coverage, the netlist smoke test, the full-depth
trace run and the four-state run.

## Full-size seeds

Every seed left the placer, was routed and packed into a bitstream. Seeds 2
(the committed one) and 3 meet every clock with no hold violation. Seeds 1 and
4 miss the host clock by 0.50 and 0.61 MHz on paths inside the SDRAM
controller's scheduler (`runs/full-2026-12-20-5.md`, `runs/ooc-2026-12-21.md`).
The figures equal those of the third pass of run 5 on 3b293d3, whose netlist
is the same.

| Seed | host_clk (125) | port_clk (150.01) | engine_clk (37.5) | rgmii_rxc (125) | Hold | Result |
|---|---|---|---|---|---|---|
| 2 | 133.10 | 194.89 | 56.00 | 196.85 | none | pass, packed |
| 1 | 124.50 | 193.65 | 55.73 | 216.08 | none | fail, host clock, packed |
| 3 | 129.52 | 186.99 | 57.41 | 189.25 | none | pass, packed |
| 4 | 124.39 | 198.14 | 55.47 | 194.36 | none | fail, host clock, packed |

The edge clock (300 MHz) and the 90 degree host clock drive only I/O
primitives, which nextpnr does not time. Resource use is the same on every
seed.

| Resource | Used | Available |
|---|---|---|
| LUT | 34,640 | 83,640 |
| FF | 16,330 | 83,640 |
| EBR | 159 | 208 |
| MULT18 | 48 | 156 |
| PLL | 3 | 4 |
| IO | 100 | 365 |

## Crossings and sample point, seed 2

Every synchronizer is inside its bound, the shorter of its capture and source
periods.

```
Synchronizer                                 Bits  Source -> capture                     Delay ns  Bound ns
hold_sync                                       1  $glbnet$host_clk -> $glbnet$engine_clk     1.90  8.00
trace_fifo.read_sync                           10  $glbnet$host_clk -> $glbnet$engine_clk     1.37  8.00
trigger_stream.write_sync                       4  $glbnet$port_clk -> $glbnet$engine_clk     1.38  6.67
underflow_b_sync                               16  $glbnet$port_clk -> $glbnet$host_clk     1.14  6.67
port_timing.reference_sync.meta_TRELLIS_FF_Q at X2/Y45/SLICEA.FF0: data 1.905 ns, clock insertion 0.104 ns,
  sample 4.865 ns after the rising edge, margin 1.532 ns  pass
Gearbox                      Site              Edge clock ns  Port clock ns  Port lag ns
dac_a_clk_p$tr_io$IOL        X0/Y14/IOLOGICA          -0.046          0.104        0.150
dac_b_clk_p$tr_io$IOL        X126/Y14/IOLOGICA         -0.046          0.104        0.150
```

The longest synchronizer on every seed was `hold_sync`, at 1.90, 1.51, 1.45
and 1.99 ns on seeds 2, 1, 3 and 4, against 8 ns. An earlier version of this
record gave 1.90 to 2.16 ns, which is the range of run 5's passes and not of
this run. The figures here come from a second `make full-seeds` of 22b126c
made on 2026-12-21, whose clock figures and sample points equal those above. The sample point lay 4.72 to 4.87 ns after the reference's rising edge on
the four seeds, 1.39 to 1.53 ns from the nearer edge against the 0.80 ns
required. The gearbox lag of 0.150 ns at both ports is nextpnr's figure, which
holds no delay for the bridge wire, divider or DCCA (clocking document,
"Gearbox window").

![Placement of seed 2](release-1.0.png)

## Simulation and checks

| Target | Result |
|---|---|
| `make rate-run` | 1,597,181 engine cycles, 1,400,003 rows, 0 bridge underflows and 0 missing entries while running on four channels |
| `make nco-metrics` | phase error across hops 3.835e-4 rad (pi/8192), worst spur -74.35 dBc, both met |
| `make coverage` | 96.9% of 2,779 RTL lines (35 top, 58 engine, 29 host and 21 trace runs) |
| `make gatesim` | the synthesized netlist locks, answers over RGMII, loads the case and matches every sample, 18 checks passed |
| `make test-top-long` | 79 passed, 1 failed: `resets_seeds` seed 62, the listed miss (a frame in the first receive cycle after an `rst_n` host reset gets no answer), 1,228 s on 6 jobs. The gearbox lag steps past the window failed as expected |
| `make trace-full` | 65,536 packets, 16,777,216 words compared, 0 wrong, 0 FIFO drops, 113,176 refreshes, all 32,768 rows written and read, capture filled in 210.6 ms and read back by 795.5 ms simulated, 1,556 s wall |
| `make test-xstate` | 29 checks passed, control outputs known at 584,956 samples from the `rst_n` release and after every reset's release, and the copy without the LED reset fails |

`make full` ended with exit status 2 after 1,791 s, because `full-seeds`
reports seeds 1 and 4 as failed and `test-top-long` has its listed miss. Every
other target passed.

## Not run or not checked

Only the worst path of each clock was read. One top-level coverage run ended
without writing its counters, and its lines count as missed. The gearbox lag,
the I/O delays and the bridge mode's effect cannot be checked without a board.
