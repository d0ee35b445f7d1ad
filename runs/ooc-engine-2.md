# Engine out of context, full copy halved

The full copy of each sequencer now holds one SECDED word per descriptor, the
repeat count and the frequency word, in a 512 x 72 memory. The other fields
come from the decision record, and a host read rebuilds the descriptor from
decision copy 0 and the full record. The check for a miscorrected segment moved
from the full copy outputs to the `start` and `last` fields of the registered
current record. We ran `make ooc-engine` (`synth_ecp5 -nowidelut`, then
`nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer
static --seed 1`, `clk` at 50 MHz) on the committed engine as the baseline and
again on the changed one.

## Baseline

The baseline netlist and its routed result are the same as run 2 of the first
out-of-context record. The worst path still starts at the full copy, runs
through the SECDED decode and the `start + length` carry chain of the field
check, and ends at the enable of a state register.

```
Info: 	              DP16KD:     152/    208    73%
Info: ⌁   group RAM pre-spacer utilisation 73.08% (target 70.00%)
Info: Max frequency for clock 'clk': 51.08 MHz (PASS at 50.00 MHz)
Info:   clk-to-q  4.26  4.26 Source g_channel[3].u_sequencer.g_full[0].u_full.g_wide.g_slice[1].u_block.DOB4
Info: 7.63 ns logic, 11.94 ns routing
```

The static placer converged in 548 iterations.

## Halved full copy

Synthesis gives 8 PDPW16KD per sequencer in place of 10. The sequencer alone
(one channel, `synth_ecp5 -nowidelut`, outside the make target) went from
2,514 LUT4, 123 CCU2C and 860 FF to 2,399 LUT4, 126 CCU2C and 921 FF. The
extra flip-flops mostly hold the two words of a host read.

Placement did not finish. With 144 EBR the RAM group sits just under the
placer's density target, one spacer is inserted, and the RAM overlap stayed at
27.8% from about iteration 650 on. We stopped nextpnr at iteration 8,706, after
31 minutes.

```
Info: 	              DP16KD:     144/    208    69%
Info: ⌁   group RAM pre-spacer utilisation 69.23% (target 70.00%)
Info: ⌁   group RAM inserted a total of 1 spacers
Info: overlap: COMB=0.6%, FF=0.0%, RAM=27.8%, MUL=0.0%
Info: iter=8706 steplen=1.887437 a=4355.989746 penalty=[8207.49, 8207.49, 8207.49, 8207.49]
```

| Netlist | EBR per channel | EBR | LUT4 | CCU2C | FF | Placement | Fmax routed |
|---|---|---|---|---|---|---|---|
| Baseline | 10 sequencer + 28 other | 152 | 21,016 | 2,638 | 11,171 | 548 iterations | 51.08 MHz |
| Halved full copy | 8 sequencer + 28 other | 144 | 20,765 | 2,656 | 11,415 | stalled at RAM overlap 27.8% | not routed |

## Not done

The changed engine has no timing figure and no critical path, because seed 1
never left the static placer. The stall shows that EBR use below the 70%
target does not by itself make the static placer converge, so the fall in EBR
must not be taken as a fix for the stalled seeds of the full design. Other
seeds and the HeAP placer were not tried on this netlist.
