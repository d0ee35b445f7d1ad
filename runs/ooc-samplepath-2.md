# Sample path and bridge out of context, second run

`make ooc-bridge ooc-samplepath` with the same tools, settings and seed as the
first run (Yosys 0.69, nextpnr-0.11.1, static placer, seed 1, engine clock at
50 MHz and port clock at 200 MHz).

## Bridge

The first run closed the bridge by reading its EBR on the falling edge of the
port clock. In the full design that left half a port cycle for the read
address, and the port clock failed (`runs/full-2026-12-20-1.md`). The
dual-clock SRAM cell now has a `READ_LATENCY` parameter. At 2 the prototype
wrapper reads on the rising edge with the block's output register, and the
bridge takes the row straight from that register into the tag check, in place
of its own row register. The address is still registered from `time_base + 2`,
so the row meets its expected tag in the same cycle as before and the read
side keeps its fixed delay of two port cycles. `tb_bridge` checks that delay
sample by sample on both wrapper sets.

Every port clock path is now rising edge to rising edge. The worst one starts
at the output register, whose clock-to-output is 0.74 ns against 4.26 ns for
the array alone:

```
Info: Critical path report for clock 'port_clk' (posedge -> posedge):
Info:   clk-to-q  0.74  0.74 Source u_buffer.g_wide.g_slice[3].u_block.DOA8
Info:      setup  0.00  4.14 Source sample_TRELLIS_FF_Q_27.DI
Info: 1.46 ns logic, 2.68 ns routing
Info: Max frequency for clock 'port_clk': 241.37 MHz (PASS at 200.00 MHz)
```

| Attempt | Read path | port_clk | LUT | FF | EBR |
|---|---|---|---|---|---|
| 3 (first run) | falling-edge read, output register, row register in fabric | 231.96 MHz | 147 | 202 | 4 |
| 4 | rising-edge read, output register used as the row register | 241.37 MHz | 147 | 65 | 4 |

## Sample path

The NCO table is now the ROM cell `awg_cell_rom_nco`. The generic cell is a
case statement in a function, and the prototype cell is the initialized array
with two read ports that the engine held before, so the figures are those of
the first run. Each channel uses 24 EBR for the waveform and 4 for the NCO.

```
Info: 	              DP16KD:      28/    208    13%
Info: 	          MULT18X18D:      12/    156     7%
Info: 	          TRELLIS_FF:    1807/  83640     2%
Info: 	        TRELLIS_COMB:    3410/  83640     4%
Info: Max frequency for clock 'clk': 116.67 MHz (PASS at 50.00 MHz)
```

## Not checked

Hold is not reported by nextpnr unless it fails, and none was reported. Only
seed 1 was run. The generic ROM cell was not synthesized for logic, so its
size as gates is not known.
