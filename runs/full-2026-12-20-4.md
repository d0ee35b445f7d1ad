# Full-size run 4, 2026-12-20

The whole design as in run 3, now with every block RAM and the port clock's
primitives bound before placement (`constraints/floorplan.tsv`, applied by
`flow/floorplan.py`), each seed bounded in time, and the phase-check sample
point, the gearbox clocks and every synchronizer's skew taken from the routed
delays (`flow/post_route.py`). Yosys 0.69 (`read_slang`, `synth_ecp5
-nowidelut`), nextpnr-0.11.1 with the static placer, `ecppack`. The netlist is
synthesized from the RTL of commit 7d428ed. `make full-seeds` ran twice, both
times on seeds 2, 1, 3 and 4 side by side. In the first pass the reference
sample sat at X2/Y11 and crossings were bounded per clock pair. The second pass
is the committed flow.

## Cause and fix

In run 3 the static placer never legalized seeds 1, 3 and 4, with a block RAM
overlap of 15 to 23%. Its RAM group (159 of 208 sites) sat near the placer's
70% density target and its overlap stopped falling. We now bind every DP16KD
before placement, by unit: each channel to two rows of the half whose DAC port
carries it, each port's bridge to the end of row Y 22 next to its pins, the
host port to the middle of row Y 22 and the trace store to the lower right.
The RAM group then has nothing to move, and all four seeds left the placer
after 519 to 524 iterations. A seed now takes about 16 minutes, in place of 30
to 40.

```
floorplan: channel 0: 36 cells bound
Info: overlap: COMB=14.3%, FF=4.0%, RAM=0.0%, MUL=0.0%      (seed 1, first pass)
Info: SA placement time 230.53s                              (seed 2, second pass)
Info: Router1 time 373.20s
```

The first pass failed the phase-check sample point on every seed. With the
flop next to the reference pin, its 0.40 ns route against a 0.10 ns clock
insertion put the sample 0.30 ns before the reference's rising edge, inside
the 0.88 ns of assumed allowances that the flow then required. The flop now
sits at X2/Y45, where its
route is 1.9 to 2.05 ns, and the sample falls 1.39 to 1.53 ns from the nearest
edge.

```
port_timing.reference_sync.meta_TRELLIS_FF_Q at X2/Y11/SLICEA.FF0: data 0.414 ns, clock insertion 0.104 ns,
  sample 6.356 ns after the rising edge, margin 0.310 ns  FAIL                   (first pass, seed 2)
port_timing.reference_sync.meta_TRELLIS_FF_Q at X2/Y45/SLICEA.FF0: data 1.905 ns, clock insertion 0.104 ns,
  sample 4.865 ns after the rising edge, margin 1.532 ns  pass                   (second pass, seed 2)
```

The first pass also held every clock pair to the shorter of its two periods,
and the port-to-engine pair failed at 7.03 to 7.70 ns against 6.67 ns. That
path is the trigger FIFO's storage read into the engine clock, which the gray
pointer's two-flop delay protects, so it needs only the capture period. The
report now takes the shorter period only for each synchronizer's routed skew
(source flop to first stage), which is what a gray word needs, and keeps the
capture period for the worst path of each clock pair.

## Seeds, second pass

| Seed | Placer iterations | engine_clk | port_clk | host_clk | rgmii_rxc | Hold | Worst synchronizer | Sample point, margin | Bitstream |
|---|---|---|---|---|---|---|---|---|---|
| 2 | 521 | 57.12 | 166.61 | 109.43 fail | 145.24 | none | 1.44 ns of 8.00 | 4.865 ns, 1.532 ns | packed |
| 1 | 521 | 56.36 | 173.52 | 106.87 fail | 153.61 | none | 1.67 ns of 8.00 | 4.865 ns, 1.532 ns | packed |
| 3 | 521 | 56.84 | 169.64 | 105.04 fail | 144.05 | none | 1.65 ns of 8.00 | 4.722 ns, 1.389 ns | packed |
| 4 | 524 | 54.22 | 156.32 | 99.02 fail | 149.25 | none | 1.70 ns of 6.67 | 4.865 ns, 1.532 ns | packed |

Clock figures are in MHz, against 37.5, 150.01, 125 and 125 MHz. The host
clock fails on every seed, so every seed is reported as failed and no release
bitstream exists. On seeds 1, 2 and 4 the worst host path lies inside the
loader as in run 3 (12 or 13 LUT levels, 2.56 to 2.73 ns logic and 6.6 to
7.4 ns routing). On seed 3 it runs from the trace store's controller at
(108,72) to the loader's `capture_target` at (64,25), with one 3.98 ns route
across the die, because the floorplan keeps the trace store by the SDRAM pins
and the host port under the RGMII pins:

```
Info:   clk-to-q  0.40  0.40 Source trace_store.controller.pack_restart_TRELLIS_FF_Q_DI_...
Info:    routing  3.98  5.17 Net trace_store.controller.pack_restart_... (108,72) -> (73,25)
Info: 1.65 ns logic, 7.86 ns routing
```
 Every other check passed on every seed. The
worst-clock-pair delays were 7.05 ns from the port clock into the engine clock
(bound 26.67 ns) and 5.94 ns from the host clock into the engine clock (bound
26.67 ns) on seed 2. The port clock reaches both ports' gearboxes 0.15 ns
after their edge clock in nextpnr's figures on every seed.

| Run | Seeds placed | host_clk | port_clk | engine_clk | Sample point margin |
|---|---|---|---|---|---|
| 3 (no floorplan) | 1 of 4 (seed 2) | 107.87 | 163.45 | 55.66 | not measured |
| 4, first pass | 4 of 4 | 100.05 to 104.83 | 150.31 to 171.38 | 56.38 to 57.53 | 0.297 to 0.310 ns, fail |
| 4, second pass | 4 of 4 | 99.02 to 109.43 | 156.32 to 173.52 | 54.22 to 57.12 | 1.389 to 1.532 ns, pass |

![Placement of seed 2, second pass](full-2026-12-20-4.png)

## Third pass, on the merged tree

The branch was then brought onto the tree that adds the three-way phase check
(pass, wrong phase, refused over 64 samples) and the bridge and sequencer
changes, and `make full-seeds` ran once more on seeds 2, 1, 3 and 4 with the
margin `M`. The netlist grew to 34,488 LUTs and still uses 159 block RAMs, and
the floorplan applied unchanged.

| Seed | Placer iterations | engine_clk | port_clk | host_clk | rgmii_rxc | Hold | Worst synchronizer | Sample point, margin |
|---|---|---|---|---|---|---|---|---|
| 2 | 521 | 54.07 | 170.39 | 96.93 fail | 147.60 | none | 1.67 ns of 8.00 | 4.865 ns, 1.532 ns |
| 1 | 523 | 56.40 | 168.27 | 100.20 fail | 137.01 | none | 1.68 ns of 8.00 | 4.826 ns, 1.493 ns |
| 3 | 521 | 55.60 | 171.32 | 101.02 fail | 133.26 | none | 1.67 ns of 8.00 | 4.826 ns, 1.493 ns |
| 4 | 522 | 56.49 | 161.47 | 97.87 fail | 140.21 | none | 2.14 ns of 8.00 | 4.865 ns, 1.532 ns |

Besides the host clock, every seed now fails one new check. The phase check's
pass and refusal reach their host-clock synchronizers through a LUT, because
each is the AND of two flops (`seen_expected && !seen_other` and
`seen_expected && seen_other`), and a synchronizer fed through logic can
capture a glitch:

```
clock_unit.pass_sync                            1  logic
clock_unit.refuse_sync                          1  logic
problem: synchronizer clock_unit.pass_sync is fed through logic
```

Registering both in the port clock before they cross would clear it. All four
seeds packed a bitstream.

## Not run or not checked

The sample point leaves out the delays through PLL_REF, the bridge, the
synchronizer, the divider and the DCCA, which nextpnr's timing data does not
give. Both passes required 0.88 ns of assumed allowances. The flow now
requires the clocking document's margin `M` (0.80 ns, also assumed), which
changes no verdict here, because every margin is either below 0.80 ns or above
0.88 ns. The synchronizer
skew uses a 0.40 ns clock-to-output taken from nextpnr's path reports, because
the Python API gives no cell delays. The gearbox figures show no difference
between the two sides, so the die-wide edge-clock wire is either short or not
in nextpnr's model, and the gearbox window was not derived here. Only the
worst path of each clock and clock pair was read.
