# Engine out of context, first runs

We synthesized `awg_engine` with the prototype cell set (`rtl/cells/ecp5/`) and
placed and routed it alone with `make ooc-engine`, that is
`synth_ecp5 -nowidelut` and then `nextpnr-ecp5 --85k --package CABGA756
--speed 8 --out-of-context --placer static --seed 1`, with `clk` constrained to
50 MHz. The engine runs at 37.5 MHz, and the extra third is kept as margin for
the full device.

## Attempt 0: waveform banks lost in synthesis

The first netlist held only 16 DP16KD and 40 PDPW16KD. The DP16KD declaration
that we cut from the installed simulation models was read with
`--empty-blackboxes`, and without a `blackbox` attribute `read_slang` kept it as
an empty module. Every waveform bank output was then undriven (1,728 warnings
of the form `u_fetch.a_rdata [N] is used but has no driver`) and the banks were
swept away. We stopped nextpnr during placement. The flow now marks the cut
declaration `(* blackbox *)`, and the netlist has all 112 DP16KD.

## Attempt 1: half-cycle paths around the descriptor memories

```
Info: Max frequency for clock 'clk': 31.31 MHz (FAIL at 50.00 MHz)    (placed)
ERROR: Max frequency for clock 'clk': 32.23 MHz (FAIL at 50.00 MHz)   (routed)
Info: Critical path report for clock 'clk' (negedge -> posedge):
Info:   clk-to-q  0.74  0.74 Source g_channel[3].u_sequencer.g_full[0].u_full...u_block.DOA7
Info:      setup  0.00  15.52 Source g_channel[3].u_sequencer.stack_end_next_..._TRELLIS_FF_Q_1.DI
Info: 3.76 ns logic, 11.75 ns routing
```

The worst path starts at the full copy of channel 3, runs through the SECDED
decode of the low half, the `repeat - 2` subtraction and the stack shift, and
ends at a stack register. Its 15.5 ns would fit a whole cycle of 20 ns. It
fails because the prototype `awg_cell_sram_1r1w` runs its output register on
the falling edge of the read clock, so every path from a descriptor memory
output into a rising-edge register has half a cycle, 10 ns at 50 MHz and
13.3 ns at 37.5 MHz. The same holds for paths from rising-edge registers into
the read address and enable pins. About 600 endpoints fail, with slack from
-0.5 ns to -5.5 ns, all in these half-cycle groups. The decision loop itself
(decision memory output, syndrome, candidate select and back into the read
address pins) runs falling edge to falling edge and does not appear among the
failing paths.

| Run | Netlist | LUT4 (logic + carry) | FF | EBR | MULT18 | Fmax placed | Fmax routed |
|---|---|---|---|---|---|---|---|
| 0 | banks lost | 19,985 | 8,839 | 56 | 48 | not placed | not routed |
| 1 | complete | 25,975 | 11,154 | 152 | 48 | 31.31 MHz | 32.23 MHz |

The sequencer alone (one channel, `synth_ecp5 -nowidelut`) takes 2,401 LUT4,
120 CCU2C, 858 FF and 10 PDPW16KD.

## Not done

No restructured attempt has been run, so 50 MHz is not met and the engine also
misses 37.5 MHz in this configuration. The next attempt has two options. The
first is to give the one-cycle cell a rising-edge output register in the
prototype set, which puts the array access time back on the decision loop. The
second is to keep the falling-edge read and move every use of a descriptor
memory output other than the address loop behind a rising-edge register. That
needs the push count and the first-word fields one cycle later than now. Only
seed 1 was run, and hold was not reported separately.
