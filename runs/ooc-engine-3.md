# Engine out of context, block RAM bound by channel

The engine with the halved full copy had stalled in the static placer at a RAM
overlap of 27.8% (`runs/ooc-engine-2.md`). We now bind every DP16KD before
placement with `flow/floorplan.py`, using the four channel regions of
`constraints/floorplan.tsv`: channels 0 and 1 in the left half, rows Y 22 and
46 and rows Y 70 and 82, channels 2 and 3 in the same rows of the right half.
The netlist is the engine of commit 7d428ed, synthesized by
`make ooc-engine` (`synth_ecp5 -nowidelut`), and placed and routed by the same
target with nextpnr-0.11.1, `--out-of-context --placer static --seed 1`, `clk`
at 50 MHz. The same nextpnr command, run once by hand before the target took
it, gave the same iteration count and the same figures.

## Cause and fix

The static placer moves every group towards a 70% density target and
legalizes once the overlap is small. The RAM group sat just under that target
(144 of 208, one spacer), and its overlap never fell. With all 144 memories
bound, the RAM overlap is zero from the first iteration and the logic groups
converge on their own.

```
floorplan: channel 0: 36 cells bound          (one line per channel)
Info: overlap: COMB=9.9%, FF=2.6%, RAM=0.0%, MUL=0.0%
Info: iter=507 steplen=0.972252 a=255.882599 penalty=[28.12, 28.12, 28.12, 28.12]
Info: Max frequency for clock 'clk': 56.26 MHz (PASS at 50.00 MHz)
Info: 7.16 ns logic, 10.61 ns routing
```

The worst path starts at channel 2's decision copy (clock-to-output 4.26 ns),
runs through 12 LUT levels of the descriptor choice and a carry chain, and ends
at the sequencer's `entered` state, 17.77 ns in all.

| Netlist | Block RAM | Placement | Fmax routed |
|---|---|---|---|
| Halved full copy, free (run 2) | placed by the static placer | stalled at RAM overlap 27.8% | not routed |
| Halved full copy, bound (this run) | bound by channel region | converged after 507 iterations | 56.26 MHz |

Synthesis gave 20,693 LUT4, 2,662 CCU2C, 11,415 flip-flops, 112 DP16KD,
32 PDPW16KD and 48 MULT18X18D. Placement took 214 s of simulated annealing
refinement after the static placer, and routing 205 s. No hold violation was
reported.

## Not done

Only seed 1 was run. The out-of-context engine has no I/O, so its channel
regions sit beside nothing, and this figure says nothing about the paths to
the ports.
