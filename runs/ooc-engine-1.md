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

The sequencer alone (one channel, `synth_ecp5 -nowidelut`) took 2,401 LUT4,
120 CCU2C, 858 FF and 10 PDPW16KD in this run.

## Attempt 2: rising-edge cells

The prototype `awg_cell_sram_1r1w` now registers its output on the rising edge, so every descriptor
memory path has a whole cycle again and the array access time of 4.26 ns sits at the start of the
decision loop. This netlist also has the descriptor clearing after reset and the field check on the
full record. The flow and seed are as before.

```
Info: Max frequency for clock 'clk': 49.58 MHz (FAIL at 50.00 MHz)    (placed)
Info: Max frequency for clock 'clk': 51.08 MHz (PASS at 50.00 MHz)    (routed)
Info: Critical path report for clock 'clk' (posedge -> posedge):
Info:   clk-to-q  4.26  4.26 Source g_channel[3].u_sequencer.g_full[0].u_full.g_wide.g_slice[1].u_block.DOB4
Info:      setup  0.00  19.58 Source channel_state_LUT4_Z_3_D_TRELLIS_FF_Q.CE
Info: 7.63 ns logic, 11.94 ns routing
```

The worst path no longer belongs to the decision loop. It starts at the low half of the full copy of
channel 3, runs through the SECDED decode, the carry chain of the `start + length` check and the
cancel of a bad full record, and ends at the enable of a sequencer state register. That is 23 logic
stages with 0.42 ns of slack. The decision loop (decision copy output, syndrome, candidate select and
back into the read address pins) is shorter and does not appear in the report, so it needed no change.
All 152 EBR are in place, and the sequencer memories map to 40 PDPW16KD as before.

| Run | Netlist | LUT4 | CCU2C | FF | EBR | MULT18 | Fmax placed | Fmax routed |
|---|---|---|---|---|---|---|---|---|
| 0 | banks lost | 19,985 (logic + carry) | | 8,839 | 56 | 48 | not placed | not routed |
| 1 | falling-edge descriptor reads | 25,975 (logic + carry) | | 11,154 | 152 | 48 | 31.31 MHz | 32.23 MHz |
| 2 | rising-edge reads, clearing, field check | 21,016 | 2,638 | 11,171 | 152 | 48 | 49.58 MHz | 51.08 MHz |

nextpnr counts 27,494 TRELLIS_COMB for run 2. Placement and routing took 36 minutes on one core.

## Not done

Only seed 1 was run, and hold was not reported separately, because nextpnr-ecp5 prints no hold
figure for this run. The 0.42 ns of slack belongs to one seed and one placement, and the full device
will add its own routing, so the field check is the first path to move if the engine misses
37.5 MHz in the top. The figures of run 2 include the sample path and NCO cells as they stood in the
working tree at the time of the run.
