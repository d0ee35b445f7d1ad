# Sample path and bridge out of context

Both units were synthesized with `synth_ecp5 -nowidelut` on the prototype cell
set and placed and routed alone with `nextpnr-ecp5 --85k --package CABGA756
--speed 8 --out-of-context --placer static --seed 1` (`make ooc-samplepath
ooc-bridge`). The sample path is one channel and closes at 50 MHz, a third
above the 37.5 MHz engine clock. The bridge read side closes at 200 MHz, a
third above the 150 MHz port clock.

## Sample path

The sample path closed on the first attempt with a wide margin. Its worst path
is the NCO accumulator, a split-lane select feeding two 32-bit adds back into
the phase register. The fetch, SECDED, crossfade and mixer stages are each a
cycle or two deep and never showed.

```
Info: 	              DP16KD:      28/    208    13%
Info: 	          MULT18X18D:      12/    156     7%
Info: 	          TRELLIS_FF:    1807/  83640     2%
Info: 	        TRELLIS_COMB:    3410/  83640     4%
Info: Max frequency for clock 'clk': 116.67 MHz (PASS at 50.00 MHz)
```

The table of the NCO grew from 1,024 to 2,048 entries during the work, which
makes one copy two blocks. Written as a case statement, every lane gets its
own copy and the channel needs 8 blocks. The ROM is now an initialized array
with two read ports, so two lanes share a copy and the channel needs 4 blocks
(waveform 24, NCO 4).

A first synthesis with the DP16KD declaration cut from the installed models
lost all 24 waveform blocks, because the cut drops the blackbox attribute and
yosys-slang then elaborates the declaration as an empty module. The flow now
passes `--blackboxed-module DP16KD`.

## Bridge

| Attempt | Read path | Worst path | port_clk |
|---|---|---|---|
| 1 | tag check and lane select straight off the EBR | EBR clock-to-output 4.26 ns, then 3 LUTs | 139.0 MHz, fail |
| 2 | row held one cycle in fabric before the check, read one cycle ahead | EBR to that register, 4.26 + 0.94 ns | 192.3 MHz, fail |
| 3 | as 2, EBR read side on the falling edge with its output register | tag check into the sample register | 232.0 MHz, pass |

The EBR read without its output register takes 4.26 ns from the clock, which
leaves 0.74 ns at 200 MHz for routing and setup, so no fabric register can
take the row at that rate. In attempt 3 the wrapper of the dual-clock SRAM
clocks the read side on the inverted port clock with `REGMODE` set to
`OUTREG`. The data still lands one rising edge after the address, as in the
generic cell, but comes out of the output register. The read address and the
row register become half-cycle paths, which nextpnr times as
posedge-to-negedge paths (a small test with a multiplier in front of an
inverted EBR read reports such a path and halves its frequency). The bridge
registers the read address from `time_base + 2`, so the address path holds no
logic.

```
Info: 	              DP16KD:       4/    208     1%
Info: 	          TRELLIS_FF:     202/  83640     0%
Info: 	        TRELLIS_COMB:     147/  83640     0%
Info: Max frequency for clock 'port_clk': 231.96 MHz (PASS at 200.00 MHz)
```

## Not checked

nextpnr reports no hold figures, so hold is unchecked. Out of context the
bridge write side has no register-to-register path (`Clock 'clk' has no
interior paths`), so the engine-to-EBR write timing is only seen in the full
build. The figures are from seed 1 alone.
